// AHB-Lite slave and fabric side of the compute crossings.
// Staged configuration registers and the inactive-bank writes live here.
// Geometry writes, link readback word 0 and CYCLE_COUNT reads go through a
// request toggle to the compute side and hold the bus with wait states. A
// commit toggles its own request, and writes to the committed windows are
// refused until the acknowledge comes back.
module cdm_ahb_slave (
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         srst_n,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         commit_acknowledge,
  input  logic         bridge_acknowledge,
  input  logic         compute_ready,
  input  logic [1:0]   compute_bank,
  input  logic [6:0]   compute_status,
  input  logic [127:0] readback_hold,
  input  logic [15:0]  count_hold,

  output logic         fabric_ready,
  output logic [1:0]   fabric_bank,
  output logic         commit_request,
  output logic [1:0]   commit_select,
  output logic         cfg_run,
  output logic [7:0]   cfg_obstacle_count,
  output logic [3:0]   cfg_tool,
  output logic [15:0]  cfg_base_slow,
  output logic [15:0]  cfg_base_stop,
  output logic [15:0]  cfg_t_stop,
  output logic [111:0] cfg_brake_coef,

  output logic         bridge_request,
  output logic [1:0]   bridge_kind,
  output logic [6:0]   bridge_address,
  output logic [31:0]  bridge_data,

  output logic [3:0]   obstacle_write,
  output logic [7:0]   obstacle_address,
  output logic [31:0]  obstacle_data
);

  localparam logic [1:0] BRIDGE_GEOMETRY = 2'd0;
  localparam logic [1:0] BRIDGE_CAPSULE  = 2'd1;
  localparam logic [1:0] BRIDGE_COUNT    = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ERROR1,
    ERROR2,
    BRIDGE_START,
    BRIDGE_WAIT,
    BRIDGE_DONE
  } state_t;

  typedef enum logic [2:0] {
    KIND_REGISTER,
    KIND_ZERO,
    KIND_OBSTACLE,
    KIND_READBACK,
    KIND_BRIDGE
  } kind_t;

  // compute-side levels
  logic        commit_acknowledge_sync;
  logic        bridge_acknowledge_sync;
  logic        compute_ready_sync;
  logic [1:0]  compute_bank_sync;
  logic [6:0]  compute_status_sync;

  cdm_sync #(
    .WIDTH (12)
  ) u_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .async_in ({commit_acknowledge, bridge_acknowledge, compute_ready, compute_bank, compute_status}),
    .sync_out ({commit_acknowledge_sync, bridge_acknowledge_sync, compute_ready_sync, compute_bank_sync, compute_status_sync})
  );

  // realign after the fabric reset
  logic [2:0] align_count;
  logic       realign;

  assign realign = (align_count == 3'd2) & compute_ready_sync;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      align_count  <= 3'd0;
      fabric_ready <= 1'b0;
    end else begin
      if (align_count != 3'd2 || realign) begin
        if (align_count != 3'd5) begin
          align_count <= align_count + 3'd1;
        end
      end
      fabric_ready <= (align_count == 3'd5);
    end
  end

  logic ready;

  assign ready = fabric_ready & compute_ready_sync;

  // address phase decode
  logic        transfer;
  logic        aligned;
  logic [5:0]  offset;
  logic        in_registers;
  logic        in_geometry;
  logic        in_readback;
  logic        in_obstacles;

  assign transfer     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign aligned      = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign offset       = ahb_haddr[7:2];
  assign in_registers = (ahb_haddr[15:8] == 8'h00) & (offset <= 6'd16);
  assign in_geometry  = (ahb_haddr[15:9] == 7'h02);
  assign in_readback  = (ahb_haddr[15:10] == 6'h04);
  assign in_obstacles = (ahb_haddr[15:11] == 5'h04);

  state_t      state;
  kind_t       data_kind;
  logic        data_write;
  logic [13:0] data_address;
  logic        commit_pending;

  logic        commit_now;
  logic        write_blocked;

  assign commit_now    = (state == DATA) & data_write & (data_kind == KIND_REGISTER) & (data_address[5:0] == 6'd0);
  assign write_blocked = commit_pending | commit_now | ~ready;

  // transfer classification
  state_t next_accept;
  kind_t  accept_kind;
  logic   accept_bridge_kind_count;

  always_comb begin
    next_accept = ERROR1;
    accept_kind = KIND_ZERO;
    accept_bridge_kind_count = 1'b0;
    if (aligned) begin
      if (in_registers) begin
        accept_kind = KIND_REGISTER;
        if (ahb_hwrite) begin
          if (offset == 6'd2) begin
            next_accept = DATA;
          end else if (offset != 6'd1 && offset != 6'd3 && !write_blocked) begin
            next_accept = DATA;
          end
        end else if (offset == 6'd3) begin
          accept_kind = KIND_BRIDGE;
          accept_bridge_kind_count = 1'b1;
          if (ready) begin
            next_accept = BRIDGE_START;
          end
        end else begin
          next_accept = DATA;
        end
      end else if (in_geometry) begin
        if (!ahb_hwrite) begin
          next_accept = DATA;
        end else if (!write_blocked) begin
          accept_kind = KIND_BRIDGE;
          next_accept = BRIDGE_START;
        end
      end else if (in_readback) begin
        if (!ahb_hwrite) begin
          if (ahb_haddr[3:2] != 2'b00) begin
            accept_kind = KIND_READBACK;
            next_accept = DATA;
          end else if (ready) begin
            accept_kind = KIND_BRIDGE;
            next_accept = BRIDGE_START;
          end
        end
      end else if (in_obstacles) begin
        if (!ahb_hwrite) begin
          next_accept = DATA;
        end else if (!write_blocked) begin
          accept_kind = KIND_OBSTACLE;
          next_accept = DATA;
        end
      end
    end
  end

  // bridge handshake
  logic bridge_match;
  logic bridge_match_seen;
  logic bridge_done;
  logic bridge_lost;

  assign bridge_match = (bridge_acknowledge_sync == bridge_request) & compute_ready_sync;
  assign bridge_done  = (state == BRIDGE_WAIT) & bridge_match & bridge_match_seen;
  assign bridge_lost  = (state == BRIDGE_WAIT) & ~compute_ready_sync;

  // data phase state
  logic accept_now;

  assign accept_now = (state == IDLE) | (state == DATA) | (state == ERROR2) | (state == BRIDGE_DONE);

  // The reset branch answers a transfer with ERROR instead of dropping it,
  // because hreadyout is high during reset and the master sees the phase.
  // A transfer still in its wait states ends with the two-cycle ERROR too.
  always_ff @(posedge hclk) begin
    if (!srst_n) begin
      if (state == ERROR1) begin
        state         <= ERROR2;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else if (state == BRIDGE_START || state == BRIDGE_WAIT) begin
        state         <= ERROR1;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else begin
        if (transfer) begin
          state <= ERROR1;
        end else begin
          state <= IDLE;
        end
        ahb_hreadyout <= ~transfer;
        ahb_hresp     <= transfer;
      end
      data_kind         <= KIND_ZERO;
      data_write        <= 1'b0;
      bridge_match_seen <= 1'b0;
    end else begin
      bridge_match_seen <= (state == BRIDGE_WAIT) & bridge_match;
      case (state)
        ERROR1: begin
          state         <= ERROR2;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end
        BRIDGE_START: begin
          state <= BRIDGE_WAIT;
        end
        BRIDGE_WAIT: begin
          if (bridge_lost) begin
            state     <= ERROR1;
            ahb_hresp <= 1'b1;
          end else if (bridge_done) begin
            state         <= BRIDGE_DONE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          if (transfer) begin
            state         <= next_accept;
            ahb_hreadyout <= (next_accept == DATA);
            ahb_hresp     <= (next_accept == ERROR1);
            data_kind     <= accept_kind;
            data_write    <= ahb_hwrite;
          end else begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!srst_n) begin
      data_address <= '0;
    end else if (accept_now && transfer) begin
      data_address <= ahb_haddr[15:2];
    end
  end

  // obstacle writes, port A
  logic register_write;
  logic obstacle_now;

  assign register_write = (state == DATA) & data_write & (data_kind == KIND_REGISTER);
  assign obstacle_now   = (state == DATA) & data_write & (data_kind == KIND_OBSTACLE);

  always_comb begin
    obstacle_write = 4'b0000;
    obstacle_write[data_address[1:0]] = obstacle_now;
  end

  assign obstacle_address = {~fabric_bank[1], data_address[8:2]};
  assign obstacle_data    = ahb_hwdata;

  // Staged registers. They take the clocked reset, so that a read whose
  // data phase is under way when hresetn falls still carries their value.
  always_ff @(posedge hclk) begin
    if (!srst_n) begin
      commit_select      <= 2'b00;
      cfg_run            <= 1'b1;
      cfg_obstacle_count <= '0;
      cfg_tool           <= '0;
      cfg_base_slow      <= '0;
      cfg_base_stop      <= '0;
      cfg_t_stop         <= '0;
      cfg_brake_coef     <= '0;
    end else if (register_write) begin
      case (data_address[5:0])
        6'd0: commit_select <= ahb_hwdata[1:0];
        6'd4: cfg_run <= ahb_hwdata[0];
        6'd5: cfg_obstacle_count <= ahb_hwdata[7:0];
        6'd6: cfg_tool <= ahb_hwdata[3:0];
        6'd7: cfg_base_slow <= ahb_hwdata[15:0];
        6'd8: cfg_base_stop <= ahb_hwdata[15:0];
        6'd9: cfg_t_stop <= ahb_hwdata[15:0];
        6'd10: cfg_brake_coef[15:0] <= ahb_hwdata[15:0];
        6'd11: cfg_brake_coef[31:16] <= ahb_hwdata[15:0];
        6'd12: cfg_brake_coef[47:32] <= ahb_hwdata[15:0];
        6'd13: cfg_brake_coef[63:48] <= ahb_hwdata[15:0];
        6'd14: cfg_brake_coef[79:64] <= ahb_hwdata[15:0];
        6'd15: cfg_brake_coef[95:80] <= ahb_hwdata[15:0];
        6'd16: cfg_brake_coef[111:96] <= ahb_hwdata[15:0];
        default: ;
      endcase
    end
  end

  // commit handshake
  logic commit_match;
  logic commit_match_seen;
  logic commit_done;
  logic commit_lost;
  logic fault_seen_clear;
  logic [3:0] fault_seen;

  assign commit_match = commit_pending & (commit_acknowledge_sync == commit_request) & compute_ready_sync;
  assign commit_done  = commit_match & commit_match_seen;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request    <= 1'b0;
      commit_pending    <= 1'b0;
      commit_match_seen <= 1'b0;
      commit_lost       <= 1'b0;
    end else begin
      commit_match_seen <= commit_match;
      if (realign) begin
        commit_request <= commit_acknowledge_sync;
      end else if (commit_now) begin
        commit_request <= ~commit_request;
      end

      if (commit_now) begin
        commit_pending <= 1'b1;
      end else if (commit_done || (commit_pending && !compute_ready_sync)) begin
        commit_pending <= 1'b0;
      end

      if (commit_pending && !compute_ready_sync) begin
        commit_lost <= 1'b1;
      end else if (register_write && data_address[5:0] == 6'd2 && ahb_hwdata[0]) begin
        commit_lost <= 1'b0;
      end
    end
  end

  assign fault_seen_clear = register_write & (data_address[5:0] == 6'd2);

  always_ff @(posedge hclk) begin
    if (!srst_n) begin
      fault_seen <= 4'b0000;
    end else if (fault_seen_clear) begin
      fault_seen <= (fault_seen & ~ahb_hwdata[7:4]) | compute_status_sync[5:2];
    end else begin
      fault_seen <= fault_seen | compute_status_sync[5:2];
    end
  end

  // Bank bits, copied from the compute side when the fabric side realigns
  // after its reset, which waits for the compute side to be ready. No reset
  // clears them, so that one copy survives both resets in any order.
  always_ff @(posedge hclk) begin
    if (realign) begin
      fabric_bank <= compute_bank_sync;
    end else if (commit_done) begin
      fabric_bank <= fabric_bank ^ commit_select;
    end
  end

  // bridge request
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_request <= 1'b0;
    end else if (realign) begin
      bridge_request <= bridge_acknowledge_sync;
    end else if (state == BRIDGE_START) begin
      bridge_request <= ~bridge_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept_now && transfer) begin
      bridge_address <= in_readback ? {1'b0, ahb_haddr[9:4]} : ahb_haddr[8:2];
      if (accept_bridge_kind_count) begin
        bridge_kind <= BRIDGE_COUNT;
      end else if (in_readback) begin
        bridge_kind <= BRIDGE_CAPSULE;
      end else begin
        bridge_kind <= BRIDGE_GEOMETRY;
      end
    end
    if (state == BRIDGE_START) begin
      bridge_data <= ahb_hwdata;
    end
  end

  // readback copies
  logic [127:0] readback_copy;
  logic [15:0]  count_copy;
  logic         take_capsule;
  logic         take_count;

  assign take_capsule = bridge_done & (bridge_kind == BRIDGE_CAPSULE);
  assign take_count   = bridge_done & (bridge_kind == BRIDGE_COUNT);

  // The copies take the clocked reset, so that a read that has ended its
  // wait states when hresetn falls still carries its data.
  always_ff @(posedge hclk) begin
    if (!srst_n) begin
      readback_copy <= '0;
      count_copy    <= '0;
    end else begin
      if (take_capsule) begin
        readback_copy <= readback_hold;
      end
      if (take_count) begin
        count_copy <= count_hold;
      end
    end
  end

  // read data
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'h0;
    case (data_address[5:0])
      6'd0: register_data = {30'h0, commit_select};
      6'd1: register_data = {20'h0, compute_status_sync[5:2], 1'b0, compute_status_sync[6], fabric_bank, compute_status_sync[1:0], ready, commit_pending};
      6'd2: register_data = {24'h0, fault_seen, 3'b000, commit_lost};
      6'd3: register_data = {16'h0, count_copy};
      6'd4: register_data = {31'h0, cfg_run};
      6'd5: register_data = {24'h0, cfg_obstacle_count};
      6'd6: register_data = {28'h0, cfg_tool};
      6'd7: register_data = {16'h0, cfg_base_slow};
      6'd8: register_data = {16'h0, cfg_base_stop};
      6'd9: register_data = {16'h0, cfg_t_stop};
      6'd10: register_data = {16'h0, cfg_brake_coef[15:0]};
      6'd11: register_data = {16'h0, cfg_brake_coef[31:16]};
      6'd12: register_data = {16'h0, cfg_brake_coef[47:32]};
      6'd13: register_data = {16'h0, cfg_brake_coef[63:48]};
      6'd14: register_data = {16'h0, cfg_brake_coef[79:64]};
      6'd15: register_data = {16'h0, cfg_brake_coef[95:80]};
      6'd16: register_data = {16'h0, cfg_brake_coef[111:96]};
      default: register_data = 32'h0;
    endcase
  end

  always_comb begin
    ahb_hrdata = 32'h0;
    if (!data_write) begin
      if (data_kind == KIND_REGISTER) begin
        ahb_hrdata = register_data;
      end else if (data_kind == KIND_READBACK || (data_kind == KIND_BRIDGE && bridge_kind == BRIDGE_CAPSULE)) begin
        ahb_hrdata = readback_copy[32 * data_address[1:0] +: 32];
      end else if (data_kind == KIND_BRIDGE && bridge_kind == BRIDGE_COUNT) begin
        ahb_hrdata = {16'h0, count_copy};
      end
    end
  end

endmodule
