// Compute side of the request channel, the geometry port and its range check.
// A fabric request is captured two cycles after it is seen and executed
// three cycles later, so a fabric reset that changes the held fields is
// always noticed first. Geometry writes and the range check use the cycles
// in which the kinematics does not read. A readback reads both SRAMs of the
// last complete link bank and holds the capsule for the fabric side.
module cdm_geom_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         bridge_request_sync,
  input  logic         fabric_ready_sync,
  input  logic         compute_ready,
  input  logic         realign,
  input  logic [1:0]   bridge_kind,
  input  logic [6:0]   bridge_address,
  input  logic [31:0]  bridge_data,
  output logic         bridge_acknowledge,
  output logic [127:0] readback_hold,
  output logic [15:0]  count_hold,

  input  logic         start,
  input  logic         geometry_bank,
  input  logic         geom_rd,
  input  logic [6:0]   geom_addr,
  input  logic [31:0]  geom_read_data,
  output logic         geom_enable,
  output logic         geom_write,
  output logic [7:0]   geom_address,
  output logic [31:0]  geom_write_data,
  output logic         geometry_fault,

  input  logic         link_bank,
  input  logic         set_done,
  output logic         readback_read,
  output logic         readback_bank,
  output logic [5:0]   readback_address,
  input  logic         readback_grant,
  input  logic [255:0] link_read_data
);

  localparam logic [1:0] BRIDGE_GEOMETRY = 2'd0;
  localparam logic [1:0] BRIDGE_CAPSULE  = 2'd1;

  // request qualification
  logic       seen;
  logic [2:0] age;

  assign seen = (bridge_request_sync != bridge_acknowledge) & fabric_ready_sync & compute_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      age <= 3'd0;
    end else if (!seen) begin
      age <= 3'd0;
    end else if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  logic [1:0]  kind;
  logic [6:0]  address;

  always_ff @(posedge clk) begin
    if (seen && age == 3'd2) begin
      kind            <= bridge_kind;
      address         <= bridge_address;
      geom_write_data <= bridge_data;
    end
  end

  // execution
  logic       execute;
  logic       write_ready;
  logic       write_go;
  logic       read_issued;
  logic       read_bank;
  logic [2:0] read_delay;
  logic       finish;

  assign execute  = seen & (age >= 3'd5);
  assign write_go = write_ready & ~geom_rd;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_ready   <= 1'b0;
      readback_read <= 1'b0;
      read_issued   <= 1'b0;
      read_delay    <= 3'b000;
    end else begin
      write_ready   <= execute & (kind == BRIDGE_GEOMETRY) & ~write_go & ~finish;
      readback_read <= execute & (kind == BRIDGE_CAPSULE) & ~read_issued & ~(readback_read & readback_grant);
      // A request withdrawn by a fabric reset ends the read as its finish
      // would, so that the next request issues its own.
      if (readback_read && readback_grant) begin
        read_issued <= 1'b1;
        read_bank   <= readback_bank;
      end else if (finish || !seen) begin
        read_issued <= 1'b0;
      end
      read_delay <= {read_delay[1:0], readback_read & readback_grant};
    end
  end

  always_comb begin
    finish = 1'b0;
    if (execute) begin
      case (kind)
        BRIDGE_GEOMETRY: finish = write_go;
        BRIDGE_CAPSULE: finish = read_delay[2];
        default: finish = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else if (realign) begin
      bridge_acknowledge <= bridge_request_sync;
    end else if (finish) begin
      bridge_acknowledge <= ~bridge_acknowledge;
    end
  end

  // link sets and readback
  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      readback_bank <= 1'b0;
      cycle_count   <= '0;
    end else if (set_done) begin
      readback_bank <= link_bank;
      cycle_count   <= cycle_count + 16'd1;
    end
  end

  assign readback_address = address[5:0];

  // The fabric side copies the hold registers after it sees the acknowledge
  // toggle, which can be after the compute side has entered reset, so no
  // reset clears them: they hold from the acknowledge until the next finish.
  logic hold_clock;

  cdm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_mode | scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (kind == BRIDGE_CAPSULE) begin
      readback_hold <= read_bank ? link_read_data[255:128] : link_read_data[127:0];
    end
    count_hold <= cycle_count;
  end

  // range check of the active geometry bank
  logic       check_bank;
  logic [6:0] check_address;
  logic       check_go;
  logic       checking;
  logic       pass_error;
  logic [2:0] tag_valid;
  logic [6:0] tag_address [3];
  logic       restart;
  logic       word_bad;
  logic       pass_fault;

  assign restart  = (check_bank != geometry_bank);
  assign check_go = checking & ~geom_rd & ~write_ready & ~restart;

  // A swap clears the result in the cycle in which the new bank becomes
  // active. The register clears a cycle later, so the output is masked by
  // the bank comparison; without the mask the east fault register saw the
  // old bank's result together with the configured flag of the same apply.
  assign geometry_fault = pass_fault & ~restart;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      check_bank     <= 1'b0;
      checking       <= 1'b1;
      check_address  <= 7'd0;
      tag_valid      <= 3'b000;
      pass_error     <= 1'b0;
      pass_fault     <= 1'b0;
    end else begin
      check_bank <= geometry_bank;
      if (restart || start) begin
        checking      <= 1'b1;
        check_address <= 7'd0;
      end else if (check_go) begin
        checking      <= (check_address != 7'd127);
        check_address <= (check_address == 7'd43) ? 7'd64 : check_address + 7'd1;
      end

      tag_valid <= restart ? 3'b000 : {tag_valid[1:0], check_go};

      if (restart) begin
        pass_error     <= 1'b0;
        pass_fault     <= 1'b0;
      end else if (start) begin
        pass_error <= 1'b0;
      end else if (tag_valid[2]) begin
        if (tag_address[2] == 7'd127) begin
          pass_fault     <= pass_error | word_bad;
          pass_error     <= 1'b0;
        end else begin
          pass_error <= pass_error | word_bad;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_address[0] <= check_address;
    tag_address[1] <= tag_address[0];
    tag_address[2] <= tag_address[1];
  end

  // word rules of the kinematics section
  logic [15:0] low;
  logic [15:0] high;
  logic        low_13;
  logic        high_13;
  logic        low_12;
  logic        high_12;

  assign low     = geom_read_data[15:0];
  assign high    = geom_read_data[31:16];
  assign low_13  = (low[15:12] == 4'h0) | (low[15:12] == 4'hF);
  assign high_13 = (high[15:12] == 4'h0) | (high[15:12] == 4'hF);
  assign low_12  = (low[15:11] == 5'h00) | (low[15:11] == 5'h1F);
  assign high_12 = (high[15:11] == 5'h00) | (high[15:11] == 5'h1F);

  always_comb begin
    if (tag_address[2] == 7'd0) begin
      word_bad = ~(low_13 & high_13);
    end else if (tag_address[2] == 7'd1) begin
      word_bad = ~low_13 | (geom_read_data[31:22] != 10'h0);
    end else if (tag_address[2] < 7'd16) begin
      if (tag_address[2][0]) begin
        word_bad = ~low_12 | (geom_read_data[31:18] != 14'h0);
      end else begin
        word_bad = ~(low_12 & high_12);
      end
    end else if (tag_address[2][1:0] == 2'd3) begin
      word_bad = (geom_read_data[31:15] != 17'h0);
    end else begin
      word_bad = ~(low_12 & high_12);
    end
  end

  // geometry port, kinematics first
  assign geom_enable = geom_rd | write_go | check_go;
  assign geom_write  = write_go;

  always_comb begin
    if (geom_rd) begin
      geom_address = {geometry_bank, geom_addr};
    end else if (write_ready) begin
      geom_address = {~geometry_bank, address};
    end else begin
      geom_address = {geometry_bank, check_address};
    end
  end

endmodule
