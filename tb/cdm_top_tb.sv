// Self-checking testbench of the top level, driven from tests/cases/
`timescale 1ns/1ps

module cdm_top_tb;

  // case file layout, shared with tests/gen_cases.py
  localparam int CONFIGURATIONS = 15;
  localparam int CONFIG_WORDS   = 1024;
  localparam int OBSTACLE_BASE  = 512;
  localparam int JOINT_SETS     = 9;
  localparam int JOINT_WORDS    = 16;
  localparam int EXPECT_WORDS   = 512;
  localparam int MAX_EXPECT     = 144;

  localparam int CONFIG_WORKLOAD = 0;
  localparam int CONFIG_MOVED    = 1;
  localparam int CONFIG_EMPTY    = 2;
  localparam int CONFIG_SINGLE   = 3;
  localparam int CONFIG_EXTREME  = 4;
  localparam int CONFIG_RANGE    = 5;
  localparam int CONFIG_SMALL_A  = 6;
  localparam int CONFIG_SMALL_B  = 7;
  localparam int CONFIG_BOUNDARY = 8;
  localparam int CONFIG_BOUNDARY_ALL = 9;
  localparam int CONFIG_TURNS_A  = 10;
  localparam int CONFIG_TURNS_B  = 11;
  localparam int CONFIG_TURNS_C  = 12;
  localparam int CONFIG_ABOVE    = 13;
  localparam int CONFIG_DIRECTED = 14;
  localparam int JOINTS_MIXED    = 8;
  localparam int INCOMPLETE_WORDS = 6;

  // register map
  localparam logic [15:0] COMMIT         = 16'h0000;
  localparam logic [15:0] STATUS         = 16'h0004;
  localparam logic [15:0] EVENTS         = 16'h0008;
  localparam logic [15:0] CYCLE_COUNT    = 16'h000C;
  localparam logic [15:0] ENABLE         = 16'h0010;
  localparam logic [15:0] OBSTACLE_COUNT = 16'h0014;
  localparam logic [15:0] TOOL           = 16'h0018;
  localparam logic [15:0] BASE_SLOW      = 16'h001C;
  localparam logic [15:0] BASE_STOP      = 16'h0020;
  localparam logic [15:0] T_STOP         = 16'h0024;
  localparam logic [15:0] BRAKE_COEF1    = 16'h0028;
  localparam logic [15:0] GEOMETRY_BASE  = 16'h0400;
  localparam logic [15:0] READBACK_BASE  = 16'h1000;
  localparam logic [15:0] OBSTACLE_WINDOW = 16'h2000;

  localparam int COMMIT_PENDING = 0;
  localparam int READY          = 1;
  localparam int CONFIGURED     = 2;
  localparam int RUNNING        = 3;
  localparam int GEOMETRY_BANK  = 4;
  localparam int OBSTACLE_BANK  = 5;
  localparam int KINEMATICS_BUSY = 6;

  localparam int FAULT_OVERRUN    = 0;
  localparam int FAULT_INCOMPLETE = 1;
  localparam int FAULT_RANGE      = 2;
  localparam int FAULT_UNCONFIGURED = 3;

  // limits from the specification
  localparam int CURRENT_DEADLINE = 1800;
  localparam int ALL_DEADLINE     = 16000;
  localparam int COMMIT_SETUP     = 16;
  localparam real HCLK_PERIOD     = 20.0;
  localparam real RST_N_MINIMUM   = 80.0;
  localparam real HRESETN_MINIMUM = 40.0;
  localparam int KINEMATICS_CYCLES = 1044;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         joint_valid = 1'b0;
  logic [31:0]  joint_data = '0;
  logic         joint_tick = 1'b0;
  logic         joint_ready;
  logic [127:0] east_cur_dist;
  logic [7:0]   east_cur_slow;
  logic [7:0]   east_cur_stop;
  logic         east_cur_valid;
  logic [127:0] east_all_dist;
  logic [7:0]   east_all_slow;
  logic [7:0]   east_all_stop;
  logic         east_all_valid;
  logic [3:0]   east_fault;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [95:0]  scan_in = '0;
  logic [95:0]  scan_out;

  // a single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  cdm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .joint_valid    (joint_valid),
    .joint_data     (joint_data),
    .joint_tick     (joint_tick),
    .joint_ready    (joint_ready),
    .east_cur_dist  (east_cur_dist),
    .east_cur_slow  (east_cur_slow),
    .east_cur_stop  (east_cur_stop),
    .east_cur_valid (east_cur_valid),
    .east_all_dist  (east_all_dist),
    .east_all_slow  (east_all_slow),
    .east_all_stop  (east_all_stop),
    .east_all_valid (east_all_valid),
    .east_fault     (east_fault),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case data
  logic [31:0] configs [CONFIGURATIONS * CONFIG_WORDS];
  logic [31:0] joints [JOINT_SETS * JOINT_WORDS];
  logic [31:0] expect_words [(MAX_EXPECT + 1) * EXPECT_WORDS];
  int          expect_count;

  string  test_name;
  int     seed;
  real    period_ns;
  real    hclk_offset;
  int     errors;
  longint cycle;
  longint hcycle;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.3529;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    int hclk_seed;
    if (!$value$plusargs("seed=%d", hclk_seed)) begin
      hclk_seed = 1;
    end
    hclk_offset = real'((hclk_seed * 773) % 2000) / 100.0;
    #(hclk_offset);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // Inputs change shortly after the edge, so the design never races the bench
  task automatic clk_edge();
    @(posedge clk);
    #0.5;
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #1.0;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (test %s, clk cycle %0d, time %0t)", message, test_name, cycle, $time);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // AHB-Lite master, pipelined

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int AHB_WAIT_LIMIT = 400;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t   ahb_queue [$];
  logic [31:0] ahb_rdata [$];
  logic        ahb_error [$];
  bit          ahb_timed_out;

  task automatic ahb_drive(input transfer_t transfer);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= NONSEQ;
    ahb_haddr  <= transfer.address;
    ahb_hwrite <= transfer.write;
  endtask

  task automatic ahb_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_haddr  <= '0;
    ahb_hwrite <= 1'b0;
  endtask

  // Outputs are sampled mid-cycle, where they equal their value at the next
  // rising edge.
  logic [31:0] sampled_hrdata;
  logic        sampled_hresp;
  logic        sampled_first_error;
  int          sampled_cycles;

  // sampled_cycles is the length of the phase in hclk cycles, and
  // sampled_first_error tells that the cycle before the last was the first
  // cycle of an ERROR response.
  task automatic ahb_wait_ready();
    int waits;
    logic ready;
    waits = 0;
    sampled_first_error = 1'b0;
    do begin
      @(negedge hclk);
      sampled_first_error = waits > 0 && sampled_hresp === 1'b1;
      ready = ahb_hready;
      sampled_hrdata = ahb_hrdata;
      sampled_hresp = ahb_hresp;
      hclk_edge();
      waits++;
      if (waits > AHB_WAIT_LIMIT && !ahb_timed_out) begin
        ahb_timed_out = 1'b1;
        fail("HREADYOUT stayed low");
      end
    end while (ready !== 1'b1 && waits <= AHB_WAIT_LIMIT);
    sampled_cycles = waits;
  endtask

  // Runs the queued transfers back to back, one read word and one response
  // per transfer in ahb_rdata and ahb_error.
  bit ahb_abort = 1'b0;
  bit ahb_busy = 1'b0;
  int ahb_aborted = 0;

  task automatic ahb_run();
    int count;
    count = ahb_queue.size();
    ahb_busy = 1'b1;
    ahb_rdata.delete();
    ahb_error.delete();
    hclk_edge();
    ahb_drive(ahb_queue[0]);
    for (int index = 0; index < count; index++) begin
      ahb_wait_ready();
      if (index > 0) begin
        ahb_rdata.push_back(sampled_hrdata);
        ahb_error.push_back(sampled_hresp);
      end
      ahb_hwdata <= ahb_queue[index].write ? ahb_queue[index].data : '0;
      if (ahb_abort) begin
        // a reset test stops the traffic after the transfer in flight
        ahb_idle();
        count = index + 1;
        ahb_aborted += ahb_queue.size() - index - 1;
      end else if (index + 1 < count) begin
        ahb_drive(ahb_queue[index + 1]);
      end else begin
        ahb_idle();
      end
    end
    ahb_wait_ready();
    ahb_rdata.push_back(sampled_hrdata);
    ahb_error.push_back(sampled_hresp);
    ahb_hwdata <= '0;
    ahb_queue.delete();
    while (ahb_error.size() < count) begin
      ahb_error.push_back(1'b1);
      ahb_rdata.push_back('0);
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output logic error);
    ahb_queue.push_back('{write: 1'b1, address: address, data: data});
    ahb_run();
    error = ahb_error[0];
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    ahb_queue.push_back('{write: 1'b0, address: address, data: 32'd0});
    ahb_run();
    data = ahb_rdata[0];
    error = ahb_error[0];
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic error;
    ahb_write(address, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h got ERROR", data, address));
    end
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data, input string why);
    logic error;
    ahb_write(address, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("write to %h was accepted, ERROR expected (%s)", address, why));
    end
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_read(address, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want,
                             input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, want & mask, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    read_ok(STATUS, data);
  endtask

  // data-phase tracking for the checks below
  logic        data_phase_read = 1'b0;
  logic [15:0] ahb_haddr_data = '0;
  always @(posedge hclk) begin
    if (ahb_hready === 1'b1) begin
      data_phase_read <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
      ahb_haddr_data  <= ahb_haddr;
    end
  end

  // AHB response rules, every hclk cycle outside the fabric reset
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;
  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("HREADYOUT or HRESP unknown");
      end
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(previous_hresp === 1'b1 && previous_hreadyout === 1'b0)) begin
        fail("ERROR response without its first cycle");
      end
      if (previous_hresp === 1'b1 && previous_hreadyout === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        fail("ERROR response without its second cycle");
      end
      if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1 && data_phase_read && ahb_hrdata !== 32'd0
          && ((ahb_haddr_data >= GEOMETRY_BASE && ahb_haddr_data < READBACK_BASE)
              || (ahb_haddr_data >= OBSTACLE_WINDOW && ahb_haddr_data < OBSTACLE_WINDOW + 16'h0800))) begin
        fail($sformatf("read of the write-only window at %h returned %h", ahb_haddr_data, ahb_hrdata));
      end
    end
    previous_hresp <= ahb_hresp;
    previous_hreadyout <= ahb_hreadyout;
  end

  // The fabric side takes hresetn on the second rising hclk edge after the
  // fall; a data phase that ends before that edge still carries its data.
  // From that edge on, after every edge at which no transfer is sampled or
  // waiting, the slave outputs hold their reset values. The check reads
  // them at the following edge, which sees the values of the cycle before.
  bit fabric_reset_seen = 1'b0;
  int fabric_reset_edges = 0;
  bit fabric_quiet_in_reset = 1'b0;
  always @(posedge hclk) begin
    if (fabric_quiet_in_reset && {ahb_hreadyout, ahb_hresp, ahb_hrdata} !== {1'b1, 1'b0, 32'd0}) begin
      fail($sformatf("hreadyout %b hresp %b hrdata %h in the fabric reset with no transfer, 1 0 0 expected",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
    fabric_quiet_in_reset <= fabric_reset_seen && hresetn === 1'b0 && fabric_reset_edges >= 1
                             && ahb_hreadyout === 1'b1 && !(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
    fabric_reset_edges <= (hresetn === 1'b0) ? fabric_reset_edges + 1 : 0;
    if (hresetn === 1'b1) begin
      fabric_reset_seen <= 1'b1;
    end
  end

  // case data access

  function automatic logic [31:0] config_word(input int number, input int index);
    return configs[number * CONFIG_WORDS + index];
  endfunction

  function automatic int find_expect(input int geometry, input int registers, input int obstacles, input int joint_set);
    logic [31:0] key;
    key = {8'(joint_set), 8'(obstacles), 8'(registers), 8'(geometry)};
    for (int index = 1; index <= expect_count; index++) begin
      if (expect_words[index * EXPECT_WORDS + 265] == key) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic logic [127:0] expect_capsule(input int index, input int capsule);
    return {expect_words[index * EXPECT_WORDS + 4 * capsule + 3], expect_words[index * EXPECT_WORDS + 4 * capsule + 2],
            expect_words[index * EXPECT_WORDS + 4 * capsule + 1], expect_words[index * EXPECT_WORDS + 4 * capsule]};
  endfunction

  // east output groups: {dist, slow, stop, valid}
  typedef logic [144:0] east_t;

  function automatic east_t expect_current(input int index);
    int base;
    base = index * EXPECT_WORDS;
    return {expect_words[base + 259], expect_words[base + 258], expect_words[base + 257], expect_words[base + 256],
            expect_words[base + 264][7:0], expect_words[base + 264][15:8], 1'b1};
  endfunction

  function automatic east_t expect_all(input int index);
    int base;
    base = index * EXPECT_WORDS;
    return {expect_words[base + 263], expect_words[base + 262], expect_words[base + 261], expect_words[base + 260],
            expect_words[base + 264][23:16], expect_words[base + 264][31:24], 1'b1};
  endfunction

  // East outputs hold between updates. A group may change only to the value
  // that the bench announced, once, inside the announced window.
  east_t  current_shown = '0;
  east_t  current_next = '0;
  east_t  current_other = '0;
  bit     current_either = 1'b0;
  bit     current_took_other = 1'b0;
  bit     current_pending = 1'b0;
  longint current_due;
  east_t  all_shown = '0;
  east_t  all_next = '0;
  east_t  all_other = '0;
  bit     all_either = 1'b0;
  bit     all_took_other = 1'b0;
  bit     all_pending = 1'b0;
  longint all_due;
  logic [3:0] fault_shown = 4'b0000;
  logic [3:0] fault_next = 4'b0000;
  bit     fault_pending = 1'b0;
  longint fault_due;
  bit     fault_free = 1'b1;
  longint tick_cycle;
  longint current_latency;
  longint all_latency;
  longint worst_current = 0;
  longint worst_all = 0;
  bit     in_compute_reset = 1'b1;

  wire east_t current_port = {east_cur_dist, east_cur_slow, east_cur_stop, east_cur_valid};
  wire east_t all_port = {east_all_dist, east_all_slow, east_all_stop, east_all_valid};

  // scan_out is not checked here: once the chains are stitched it shows each chain's last
  // flip-flop, and some chains end on registers that the compute reset does not clear.
  always @(posedge clk) begin
    // Flip-flops take the reset at the first edge, so the check starts after it.
    if (in_compute_reset && cycle > 1) begin
      if (current_port !== '0 || all_port !== '0) begin
        fail("east outputs not cleared in the compute reset");
      end
      if (joint_ready !== 1'b0) begin
        fail("joint_ready high in the compute reset");
      end
    end else if (!in_compute_reset) begin
      if (current_port !== current_shown) begin
        if (current_pending && current_either && current_port === current_other) begin
          current_shown = current_other;
          current_took_other = 1'b1;
          current_pending = 1'b0;
        end else if (current_pending && current_port === current_next) begin
          current_shown = current_next;
          current_pending = 1'b0;
          current_latency = cycle - tick_cycle;
          if (current_latency > worst_current) begin
            worst_current = current_latency;
          end
        end else begin
          fail($sformatf("east_cur changed to dist %h slow %h stop %h valid %b, expected dist %h slow %h stop %h valid %b%s",
                         east_cur_dist, east_cur_slow, east_cur_stop, east_cur_valid,
                         current_pending ? current_next[144:17] : current_shown[144:17],
                         current_pending ? current_next[16:9] : current_shown[16:9],
                         current_pending ? current_next[8:1] : current_shown[8:1],
                         current_pending ? current_next[0] : current_shown[0],
                         current_pending ? "" : " (no update due)"));
          current_shown = current_port;
        end
      end
      if (all_port !== all_shown) begin
        if (all_pending && all_either && all_port === all_other) begin
          all_shown = all_other;
          all_took_other = 1'b1;
          all_pending = 1'b0;
        end else if (all_pending && all_port === all_next) begin
          all_shown = all_next;
          all_pending = 1'b0;
          all_latency = cycle - tick_cycle;
          if (all_latency > worst_all) begin
            worst_all = all_latency;
          end
        end else begin
          fail($sformatf("east_all changed to dist %h slow %h stop %h valid %b, expected dist %h slow %h stop %h valid %b%s",
                         east_all_dist, east_all_slow, east_all_stop, east_all_valid,
                         all_pending ? all_next[144:17] : all_shown[144:17],
                         all_pending ? all_next[16:9] : all_shown[16:9],
                         all_pending ? all_next[8:1] : all_shown[8:1],
                         all_pending ? all_next[0] : all_shown[0],
                         all_pending ? "" : " (no update due)"));
          all_shown = all_port;
        end
      end
      if (current_pending && cycle > current_due) begin
        fail($sformatf("east_cur not updated within %0d cycles of the tick", current_due - tick_cycle));
        current_pending = 1'b0;
      end
      if (all_pending && cycle > all_due) begin
        fail($sformatf("east_all not updated within %0d cycles of the tick", all_due - tick_cycle));
        all_pending = 1'b0;
      end
    end
    if (!fault_free) begin
      if (east_fault !== fault_shown) begin
        if (fault_pending && east_fault === fault_next) begin
          fault_shown = fault_next;
          fault_pending = 1'b0;
        end else begin
          fail($sformatf("east_fault changed to %b, expected %b", east_fault,
                         fault_pending ? fault_next : fault_shown));
          fault_shown = east_fault;
        end
      end
      if (fault_pending && cycle > fault_due) begin
        fail($sformatf("east_fault did not reach %b in time, still %b", fault_next, east_fault));
        fault_pending = 1'b0;
      end
    end
  end

  task automatic expect_fault(input logic [3:0] value, input int allowed_cycles);
    if (fault_pending) begin
      fault_shown = fault_next;
    end
    fault_pending = (value !== fault_shown);
    fault_next = value;
    fault_due = cycle + allowed_cycles;
  endtask

  task automatic wait_fault_settled();
    while (fault_pending) begin
      clk_edge();
    end
  endtask

  // bench's view of the applied configuration
  int applied_geometry = -1;
  int applied_registers = -1;
  int applied_obstacles = -1;
  int staged_registers = -1;
  int pending_registers = -1;
  bit pending_geometry = 1'b0;
  bit pending_obstacles = 1'b0;
  int geometry_bank_holds [2] = '{-1, -1};
  int obstacle_bank_holds [2] = '{-1, -1};
  bit active_geometry_bank = 1'b0;
  bit active_obstacle_bank = 1'b0;
  bit commit_pending = 1'b0;
  bit configured = 1'b0;
  bit run_enabled = 1'b1;
  logic [3:0] faults = 4'b1000;
  int cycles_since_reset = 0;
  int last_expect = -1;
  bit commit_lost = 1'b0;
  int last_joint_set = -1;

  // configuration writes

  task automatic write_registers(input int number);
    ahb_queue.push_back('{write: 1'b1, address: ENABLE, data: 32'd1});
    ahb_queue.push_back('{write: 1'b1, address: OBSTACLE_COUNT, data: config_word(number, 139)});
    ahb_queue.push_back('{write: 1'b1, address: TOOL, data: config_word(number, 128)});
    ahb_queue.push_back('{write: 1'b1, address: BASE_SLOW, data: config_word(number, 136)});
    ahb_queue.push_back('{write: 1'b1, address: BASE_STOP, data: config_word(number, 137)});
    ahb_queue.push_back('{write: 1'b1, address: T_STOP, data: config_word(number, 138)});
    for (int coefficient = 0; coefficient < 7; coefficient++) begin
      ahb_queue.push_back('{write: 1'b1, address: BRAKE_COEF1 + 16'(4 * coefficient),
                            data: config_word(number, 129 + coefficient)});
    end
    ahb_run();
    foreach (ahb_error[index]) begin
      if (ahb_error[index] !== 1'b0) begin
        fail($sformatf("staged register write %0d of configuration %0d got ERROR", index, number));
      end
    end
    staged_registers = number;
  endtask

  // used words only: 0 to 43 and 64 to 127
  task automatic write_geometry(input int number);
    geometry_bank_holds[!active_geometry_bank] = -1;
    for (int word = 0; word < 128; word++) begin
      if (word < 44 || word >= 64) begin
        write_ok(GEOMETRY_BASE + 16'(4 * word), config_word(number, word));
      end
    end
    geometry_bank_holds[!active_geometry_bank] = number;
  endtask

  bit tolerate_errors = 1'b0;

  task automatic write_obstacles(input int number, input int first, input int count);
    obstacle_bank_holds[!active_obstacle_bank] = -1;
    for (int obstacle = first; obstacle < first + count; obstacle++) begin
      for (int part = 0; part < 4; part++) begin
        ahb_queue.push_back('{write: 1'b1, address: OBSTACLE_WINDOW + 16'(16 * obstacle + 4 * part),
                              data: config_word(number, OBSTACLE_BASE + 4 * obstacle + part)});
      end
      if (ahb_queue.size() >= 32 || obstacle == first + count - 1) begin
        ahb_run();
        foreach (ahb_error[index]) begin
          if (ahb_error[index] !== 1'b0 && !tolerate_errors) begin
            fail($sformatf("obstacle write of configuration %0d got ERROR", number));
          end
        end
        if (ahb_abort) begin
          break;
        end
      end
    end
    if (first == 0 && !tolerate_errors && !ahb_abort) begin
      obstacle_bank_holds[!active_obstacle_bank] = number;
    end
  endtask

  task automatic commit(input bit geometry, input bit obstacles);
    write_ok(COMMIT, {30'd0, obstacles, geometry});
    commit_pending = 1'b1;
    pending_geometry = geometry;
    pending_obstacles = obstacles;
    pending_registers = staged_registers;
  endtask

  task automatic apply_commit();
    if (pending_geometry) begin
      active_geometry_bank = !active_geometry_bank;
    end
    if (pending_obstacles) begin
      active_obstacle_bank = !active_obstacle_bank;
    end
    applied_geometry = geometry_bank_holds[active_geometry_bank];
    applied_obstacles = obstacle_bank_holds[active_obstacle_bank];
    applied_registers = pending_registers;
    commit_pending = 1'b0;
    configured = 1'b1;
    faults[FAULT_UNCONFIGURED] = 1'b0;
  endtask

  // full configuration: registers, both banks, commit
  task automatic configure(input int number);
    write_registers(number);
    write_geometry(number);
    write_obstacles(number, 0, int'(config_word(number, 139)));
    commit(1'b1, 1'b1);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[READY] !== 1'b1 && polls < 40);
    if (status[READY] !== 1'b1) begin
      fail("STATUS.READY did not rise");
    end
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[COMMIT_PENDING] === 1'b1 && polls < 200);
    if (status[COMMIT_PENDING] !== 1'b0) begin
      fail("COMMIT_PENDING did not clear after the tick");
    end
  endtask

  // joint interface

  // At most 11 words between registered ticks. The tick is registered at
  // the pin, so it restarts the count one edge after the bench drives it.
  int  words_in_set = 0;
  logic tick_registered = 1'b0;
  always @(posedge clk) begin
    if (in_compute_reset) begin
      words_in_set = 0;
      tick_registered = 1'b0;
    end else begin
      if (tick_registered) begin
        words_in_set = (joint_valid && joint_ready === 1'b1) ? 1 : 0;
      end else if (joint_valid && joint_ready === 1'b1) begin
        if (words_in_set >= 11) begin
          fail("a twelfth joint word was taken before the tick");
        end
        words_in_set++;
      end
      tick_registered = joint_tick;
    end
  end

  // A word beyond the set, offered straight after the last one, which the
  // block must not take.
  task automatic offer_extra_word(input int cycles);
    joint_valid <= 1'b1;
    joint_data  <= 32'hDEAD_BEEF;
    repeat (cycles) begin
      clk_edge();
    end
    joint_valid <= 1'b0;
    joint_data  <= '0;
  endtask

  task automatic send_joint_words(input int set, input int count, input bit hold = 1'b0);
    int waits;
    logic ready;
    clk_edge();
    for (int index = 0; index < count; index++) begin
      joint_valid <= 1'b1;
      joint_data  <= joints[JOINT_WORDS * set + index];
      waits = 0;
      do begin
        @(negedge clk);
        ready = joint_ready;
        clk_edge();
        waits++;
      end while (ready !== 1'b1 && waits < 4000);
      if (waits >= 4000) begin
        fail("joint_ready stayed low");
      end
    end
    if (!hold) begin
      joint_valid <= 1'b0;
      joint_data  <= '0;
    end
  endtask

  // A tick at the pin; tick_cycle is the edge that registers it.
  task automatic pulse_tick();
    joint_tick <= 1'b1;
    clk_edge();
    tick_cycle = cycle - 1;
    joint_tick <= 1'b0;
  endtask

  // Expected outcome of an accepted tick, for the bench's own model
  task automatic accepted_tick(input int joint_set, input bit complete);
    int index;
    if (commit_pending) begin
      apply_commit();
    end
    if (!configured || !run_enabled) begin
      expect_fault(faults, 24);
      return;
    end
    faults[FAULT_OVERRUN] = 1'b0;
    faults[FAULT_INCOMPLETE] = !complete;
    expect_fault(faults, 24);
    index = find_expect(applied_geometry, applied_registers, applied_obstacles, joint_set);
    if (index < 0) begin
      fail($sformatf("no expected servo cycle for geometry %0d registers %0d obstacles %0d joints %0d",
                     applied_geometry, applied_registers, applied_obstacles, joint_set));
      return;
    end
    announce(index);
  endtask

  task automatic announce(input int index);
    current_either = 1'b0;
    all_either = 1'b0;
    current_took_other = 1'b0;
    all_took_other = 1'b0;
    current_next = expect_current(index);
    all_next = expect_all(index);
    current_pending = (current_next !== current_shown);
    all_pending = (all_next !== all_shown);
    current_due = tick_cycle + CURRENT_DEADLINE;
    all_due = tick_cycle + ALL_DEADLINE;
    last_expect = index;
    cycles_since_reset++;
  endtask


  // One servo cycle: joint words, tick, both updates, then the end of the
  // cycle as STATUS shows it.
  task automatic servo_cycle(input int joint_set);
    send_joint_words(joint_set, 11);
    repeat (2) begin
      clk_edge();
    end
    pulse_tick();
    accepted_tick(joint_set, 1'b1);
    last_joint_set = joint_set;
    wait_cycle_end();
  endtask

  // A servo cycle in which STATUS is read without pause, so that the
  // length of KINEMATICS_BUSY is seen within the synchronizer's lag and one
  // read on either edge.
  task automatic busy_cycle_polled(input int joint_set);
    logic [31:0] status;
    longint rise;
    longint fall;
    int polls;
    int tolerance;
    send_joint_words(joint_set, 11);
    repeat (2) begin
      clk_edge();
    end
    pulse_tick();
    accepted_tick(joint_set, 1'b1);
    last_joint_set = joint_set;
    rise = -1;
    fall = -1;
    polls = 0;
    while (fall < 0 && polls < 4000) begin
      read_status(status);
      polls++;
      if (status[KINEMATICS_BUSY] === 1'b1 && rise < 0) begin
        rise = cycle;
      end else if (status[KINEMATICS_BUSY] === 1'b0 && rise >= 0) begin
        fall = cycle;
      end
    end
    tolerance = int'(8.0 * HCLK_PERIOD / period_ns) + 2;
    if (rise < 0 || fall < 0) begin
      fail("STATUS.KINEMATICS_BUSY did not rise and fall in a servo cycle");
    end else if (fall - rise < KINEMATICS_CYCLES - tolerance || fall - rise > KINEMATICS_CYCLES + tolerance) begin
      fail($sformatf("STATUS.KINEMATICS_BUSY high for %0d clk cycles, expected %0d within %0d",
                     fall - rise, KINEMATICS_CYCLES, tolerance));
    end
    wait_cycle_end();
  endtask

  task automatic tick_and_wait(input int joint_set);
    pulse_tick();
    accepted_tick(joint_set, 1'b1);
    wait_cycle_end();
  endtask

  task automatic wait_cycle_end();
    logic [31:0] status;
    int polls;
    while (current_pending || all_pending) begin
      clk_edge();
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[RUNNING] === 1'b1 && polls < 2000);
    if (status[RUNNING] !== 1'b0) begin
      fail("STATUS.RUNNING did not clear");
    end
  endtask

  // Link readback of the last complete set. The set that was complete
  // before the latest tick is old_index, the one after it new_index. A read
  // that spans the change may return either, but every capsule whole.
  task automatic check_readback(input int old_index, input int new_index);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [127:0] capsule;
    int old_mismatches;
    int new_mismatches;
    int mixed;
    read_ok(CYCLE_COUNT, count_before);
    old_mismatches = 0;
    new_mismatches = 0;
    mixed = 0;
    for (int number = 0; number < 64; number++) begin
      for (int part = 0; part < 4; part++) begin
        ahb_queue.push_back('{write: 1'b0, address: READBACK_BASE + 16'(16 * number + 4 * part), data: 32'd0});
      end
      ahb_run();
      foreach (ahb_error[part]) begin
        if (ahb_error[part] !== 1'b0) begin
          fail($sformatf("readback of capsule %0d word %0d got ERROR", number, part));
        end
      end
      capsule = {ahb_rdata[3], ahb_rdata[2], ahb_rdata[1], ahb_rdata[0]};
      if (old_index < 0 || capsule !== expect_capsule(old_index, number)) begin
        old_mismatches++;
      end
      if (capsule !== expect_capsule(new_index, number)) begin
        new_mismatches++;
        if (new_mismatches == 1) begin
          $display("tb: readback capsule %0d is %h, model %h", number, capsule, expect_capsule(new_index, number));
        end
      end
      if ((old_index < 0 || capsule !== expect_capsule(old_index, number)) && capsule !== expect_capsule(new_index, number)) begin
        mixed++;
      end
    end
    read_ok(CYCLE_COUNT, count_after);
    if (count_after[15:0] !== 16'(cycles_since_reset) && count_after[15:0] !== 16'(cycles_since_reset - 1)) begin
      fail($sformatf("CYCLE_COUNT %0d, expected %0d or %0d", count_after, cycles_since_reset - 1, cycles_since_reset));
    end
    if (count_before !== count_after) begin
      $display("tb: readback spanned a link set change (count %0d to %0d)", count_before, count_after);
      if (mixed != 0) begin
        fail($sformatf("%0d capsules match neither link set across the change", mixed));
      end
    end else if (count_after[15:0] == 16'(cycles_since_reset) && new_mismatches != 0) begin
      fail($sformatf("%0d of 64 capsules differ from the model in the link readback", new_mismatches));
    end else if (count_after[15:0] != 16'(cycles_since_reset) && old_mismatches != 0) begin
      fail($sformatf("%0d of 64 capsules differ from the previous set in the link readback", old_mismatches));
    end
  endtask

  // Pose 0 of the readback while the kinematics writes the next set. The
  // window must still show the previous complete set, old_index.
  task automatic check_readback_early(input int old_index);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [127:0] capsule;
    int mismatches;
    read_ok(CYCLE_COUNT, count_before);
    mismatches = 0;
    for (int number = 0; number < 8; number++) begin
      for (int part = 0; part < 4; part++) begin
        ahb_queue.push_back('{write: 1'b0, address: READBACK_BASE + 16'(16 * number + 4 * part), data: 32'd0});
      end
      ahb_run();
      capsule = {ahb_rdata[3], ahb_rdata[2], ahb_rdata[1], ahb_rdata[0]};
      if (capsule !== expect_capsule(old_index, number)) begin
        mismatches++;
        if (mismatches == 1) begin
          $display("tb: early readback capsule %0d is %h, previous set %h", number, capsule,
                   expect_capsule(old_index, number));
        end
      end
    end
    read_ok(CYCLE_COUNT, count_after);
    if (count_before !== count_after || count_after[15:0] !== 16'(cycles_since_reset - 1)) begin
      fail($sformatf("early readback: CYCLE_COUNT %0d then %0d, %0d expected while pose 7 is not written",
                     count_before, count_after, cycles_since_reset - 1));
    end else if (mismatches != 0) begin
      fail($sformatf("%0d of 8 pose-0 capsules differ from the previous set while the next one is written",
                     mismatches));
    end
  endtask

  // resets

  task automatic compute_reset_pulse(input real length);
    rst_n = 1'b0;
    in_compute_reset = 1'b1;
    current_shown = '0;
    all_shown = '0;
    current_pending = 1'b0;
    all_pending = 1'b0;
    fault_free = 1'b1;
    fault_pending = 1'b0;
    joint_valid <= 1'b0;
    #(length);
    rst_n = 1'b1;
    compute_reset_model();
    // the logic leaves reset on the second edge
    clk_edge();
    clk_edge();
    #0.1;
    in_compute_reset = 1'b0;
    repeat (3) begin
      clk_edge();
    end
    fault_shown = 4'b1000;
    fault_free = 1'b0;
  endtask

  task automatic compute_reset_model();
    configured = 1'b0;
    faults = 4'b1000;
    cycles_since_reset = 0;
    if (commit_pending) begin
      commit_pending = 1'b0;
      commit_lost = 1'b1;
    end
  endtask


  // A swept transfer stays on the bus through the fall, so that its address
  // phase can be sampled in the reset.
  logic hreadyout_at_fall;

  task automatic fabric_reset_pulse(input real length, input bit keep_bus = 1'b0);
    hreadyout_at_fall = ahb_hreadyout;
    hresetn = 1'b0;
    if (!keep_bus) begin
      ahb_idle();
    end
    #(length);
    hresetn = 1'b1;
    staged_registers = -1;
    commit_lost = 1'b0;
    commit_pending = 1'b0;
  endtask

  // every register at its reset value after a fabric reset
  task automatic check_fabric_reset_values();
    read_expect(ENABLE, 32'hFFFF_FFFF, 32'd1, "ENABLE after the fabric reset");
    read_expect(OBSTACLE_COUNT, 32'hFFFF_FFFF, 32'd0, "OBSTACLE_COUNT after the fabric reset");
    read_expect(TOOL, 32'hFFFF_FFFF, 32'd0, "TOOL after the fabric reset");
    read_expect(BASE_SLOW, 32'hFFFF_FFFF, 32'd0, "BASE_SLOW after the fabric reset");
    read_expect(BASE_STOP, 32'hFFFF_FFFF, 32'd0, "BASE_STOP after the fabric reset");
    read_expect(T_STOP, 32'hFFFF_FFFF, 32'd0, "T_STOP after the fabric reset");
    read_expect(BRAKE_COEF1 + 16'd24, 32'hFFFF_FFFF, 32'd0, "BRAKE_COEF7 after the fabric reset");
    read_expect(COMMIT, 32'hFFFF_FFFF, 32'd0, "COMMIT after the fabric reset");
    read_expect(EVENTS, 32'h0000_0001, 32'd0, "EVENTS after the fabric reset");
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[READY] !== 1'b1 || status[CONFIGURED] !== configured || status[COMMIT_PENDING] !== commit_pending
        || status[GEOMETRY_BANK] !== active_geometry_bank || status[OBSTACLE_BANK] !== active_obstacle_bank
        || status[11:8] !== east_fault || status[31:12] !== '0 || status[7] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, expected ready 1 configured %b pending %b banks %b%b fault %b", what, status,
                     configured, commit_pending, active_obstacle_bank, active_geometry_bank, east_fault));
    end
  endtask

  // power-on: both resets, released one after the other
  task automatic power_on();
    logic [31:0] status;
    hresetn = 1'b0;
    rst_n = 1'b0;
    in_compute_reset = 1'b1;
    repeat (6) begin
      hclk_edge();
    end
    #(3.1);
    hresetn = 1'b1;
    #(period_ns * 1.3);
    rst_n = 1'b1;
    clk_edge();
    clk_edge();
    #0.1;
    in_compute_reset = 1'b0;
    repeat (3) begin
      clk_edge();
    end
    fault_shown = 4'b1000;
    fault_free = 1'b0;
    wait_ready();
    // the bank bits have no reset value
    read_status(status);
    active_geometry_bank = status[GEOMETRY_BANK];
    active_obstacle_bank = status[OBSTACLE_BANK];
  endtask

  // Staged registers, the geometry and the obstacles of one configuration,
  // applied at a tick with the given joint set.
  task automatic configure_and_run(input int number, input int joint_set);
    configure(number);
    servo_cycle(joint_set);
    wait_commit_done();
  endtask

  // tests

  // a tick while a servo cycle runs: ignored, apart from the overrun fault
  task automatic early_tick();
    pulse_tick();
    faults[FAULT_OVERRUN] = 1'b1;
    expect_fault(faults, 24);
  endtask

  // A servo cycle with live traffic, as the MCU would run it: the next
  // joint set goes out while the tiles work, and the link set is read back
  // once pose 7 has been written.
  task automatic busy_cycle(input int joint_set, input int next_set, input int previous_expect);
    int this_expect;
    pulse_tick();
    accepted_tick(joint_set, 1'b1);
    this_expect = last_expect;
    fork
      send_joint_words(next_set, 11);
      begin
        // pose 0 of the new set is written by then, pose 7 is not
        repeat (160) begin
          clk_edge();
        end
        if (previous_expect >= 0) begin
          check_readback_early(previous_expect);
        end
        while (cycle < tick_cycle + 1100) begin
          clk_edge();
        end
        check_readback(previous_expect, this_expect);
      end
    join
  endtask

  task automatic test_workload();
    longint first_tick;
    longint last_update;
    int previous;
    configure(CONFIG_WORKLOAD);
    send_joint_words(0, 11);
    repeat (2) begin
      clk_edge();
    end
    first_tick = cycle;
    previous = -1;
    for (int step = 0; step < 4; step++) begin
      busy_cycle(step, step + 1, previous);
      previous = last_expect;
      if (step == 1) begin
        // obstacles move: the new set goes into the inactive bank
        write_obstacles(CONFIG_MOVED, 0, 128);
        commit(1'b0, 1'b1);
      end
      wait_cycle_end();
      if (step == 0) begin
        check_status("after the first workload cycle");
      end
    end
    last_update = cycle;
    check_status("after the workload");
    $display("FIGURE current_flags_cycles %0d", worst_current);
    $display("FIGURE all_flags_cycles %0d", worst_all);
    $display("FIGURE cycles %0d", last_update - first_tick);
  endtask

  // AHB traffic while the compute side works
  task automatic test_traffic();
    logic [31:0] data;
    logic error;
    int old_expect;
    int new_expect;
    configure(CONFIG_SMALL_A);
    servo_cycle(0);
    wait_commit_done();
    check_status("after the first commit");
    busy_cycle_polled(0);

    // geometry, registers and obstacles of B while A computes
    send_joint_words(1, 11);
    pulse_tick();
    accepted_tick(1, 1'b1);
    old_expect = last_expect;
    repeat (10) begin
      hclk_edge();
    end
    read_expect(STATUS, 32'h0000_000F, 32'h0000_000E, "STATUS while running");
    write_registers(CONFIG_SMALL_B);
    write_geometry(CONFIG_SMALL_B);
    write_obstacles(CONFIG_SMALL_B, 0, 3);
    read_expect(TOOL, 32'hFFFF_FFFF, config_word(CONFIG_SMALL_B, 128), "TOOL staged");
    read_expect(BASE_SLOW, 32'hFFFF_FFFF, config_word(CONFIG_SMALL_B, 136), "BASE_SLOW staged");
    read_expect(BRAKE_COEF1 + 16'd12, 32'hFFFF_FFFF, config_word(CONFIG_SMALL_B, 132), "BRAKE_COEF4 staged");
    read_expect(GEOMETRY_BASE + 16'd8, 32'hFFFF_FFFF, 32'd0, "geometry window read");
    read_expect(OBSTACLE_WINDOW + 16'd4, 32'hFFFF_FFFF, 32'd0, "obstacle window read");
    ahb_write(STATUS, 32'hFFFF_FFFF, error);
    if (error !== 1'b1) fail("write to STATUS accepted");
    ahb_write(CYCLE_COUNT, 32'd5, error);
    if (error !== 1'b1) fail("write to CYCLE_COUNT accepted");
    ahb_write(READBACK_BASE + 16'd32, 32'd5, error);
    if (error !== 1'b1) fail("write to the link readback window accepted");
    ahb_read(16'h0800, data, error);
    if (error !== 1'b1) fail("read of an unmapped address accepted");
    ahb_read(16'h3000, data, error);
    if (error !== 1'b1) fail("read of an unmapped address accepted");
    // a pipelined mix of reads and writes
    ahb_queue.push_back('{write: 1'b0, address: TOOL, data: 32'd0});
    ahb_queue.push_back('{write: 1'b1, address: BRAKE_COEF1 + 16'd24, data: config_word(CONFIG_SMALL_B, 135)});
    ahb_queue.push_back('{write: 1'b0, address: BRAKE_COEF1 + 16'd24, data: 32'd0});
    ahb_queue.push_back('{write: 1'b1, address: 16'h0100, data: 32'd1});
    ahb_queue.push_back('{write: 1'b0, address: T_STOP, data: 32'd0});
    ahb_run();
    if (ahb_error[0] !== 1'b0 || ahb_rdata[0] !== config_word(CONFIG_SMALL_B, 128)) fail("pipelined read of TOOL");
    if (ahb_error[1] !== 1'b0 || ahb_error[2] !== 1'b0 || ahb_rdata[2] !== config_word(CONFIG_SMALL_B, 135)) begin
      fail("pipelined write and read of BRAKE_COEF7");
    end
    if (ahb_error[3] !== 1'b1) fail("pipelined write to an unmapped register accepted");
    if (ahb_error[4] !== 1'b0 || ahb_rdata[4] !== config_word(CONFIG_SMALL_B, 138)) fail("pipelined read of T_STOP");
    send_joint_words(2, 11);
    wait_cycle_end();
    check_readback(-1, old_expect);

    // B applies at the next tick, geometry included
    commit(1'b1, 1'b1);
    write_refused(TOOL, 32'd3, "commit pending");
    repeat (30) begin
      clk_edge();
    end
    pulse_tick();
    accepted_tick(2, 1'b1);
    wait_commit_done();
    send_joint_words(3, 11);
    wait_cycle_end();
    check_status("after commit B");

    // readback across a tick: start just before it, so pose 7 lands inside
    old_expect = last_expect;
    new_expect = find_expect(applied_geometry, applied_registers, applied_obstacles, 3);
    fork
      begin
        repeat (300) begin
          clk_edge();
        end
        pulse_tick();
        accepted_tick(3, 1'b1);
      end
      check_readback(old_expect, new_expect);
    join
    // the readback above may span the change, so it only checks whole capsules
    check_readback(old_expect, last_expect);
    wait_cycle_end();
    check_readback(old_expect, last_expect);
  endtask

  // A tick at a chosen distance from the end of the COMMIT data phase.
  // Returns the distance in clk cycles (negative: tick first).
  task automatic commit_near_tick(input bit geometry, input bit obstacles, input int delay, input real nudge,
                                  input int joint_set, output longint distance);
    realtime commit_end;
    realtime tick_time;
    int old_index;
    int new_index;
    int saved_geometry;
    int saved_obstacles;
    int saved_registers;
    logic [31:0] status;
    bit applied;
    saved_geometry = applied_geometry;
    saved_obstacles = applied_obstacles;
    saved_registers = applied_registers;
    #(nudge);
    fork
      begin
        commit(geometry, obstacles);
        commit_end = $realtime;
      end
      begin
        repeat (delay) begin
          clk_edge();
        end
        pulse_tick();
        tick_time = $realtime;
      end
    join
    distance = longint'((tick_time - commit_end) / period_ns);
    // both outcomes, decided below from COMMIT_PENDING
    old_index = find_expect(saved_geometry, saved_registers, saved_obstacles, joint_set);
    begin
      bit geometry_bank;
      bit obstacle_bank;
      geometry_bank = geometry ? !active_geometry_bank : active_geometry_bank;
      obstacle_bank = obstacles ? !active_obstacle_bank : active_obstacle_bank;
      new_index = find_expect(geometry_bank_holds[geometry_bank], pending_registers, obstacle_bank_holds[obstacle_bank],
                              joint_set);
    end
    if (old_index < 0 || new_index < 0) begin
      fail("no expected servo cycle for a commit near a tick");
      return;
    end
    cycles_since_reset++;
    current_next = expect_current(new_index);
    all_next = expect_all(new_index);
    current_other = expect_current(old_index);
    all_other = expect_all(old_index);
    current_either = 1'b1;
    all_either = 1'b1;
    current_took_other = 1'b0;
    all_took_other = 1'b0;
    current_pending = 1'b1;
    all_pending = 1'b1;
    current_due = tick_cycle + CURRENT_DEADLINE;
    all_due = tick_cycle + ALL_DEADLINE;
    faults[FAULT_OVERRUN] = 1'b0;
    faults[FAULT_INCOMPLETE] = 1'b0;
    fault_next = faults;
    repeat (400) begin
      clk_edge();
    end
    read_status(status);
    applied = !status[COMMIT_PENDING];
    if (distance >= COMMIT_SETUP && !applied) begin
      fail($sformatf("a commit %0d cycles before the tick was not applied", distance));
    end
    if (applied) begin
      apply_commit();
    end
    wait_cycle_end();
    if (current_took_other === applied || all_took_other === applied) begin
      fail($sformatf("commit %0d cycles from the tick: pending %b, current pose %s, all poses %s", distance,
                     !applied, current_took_other ? "old" : "new", all_took_other ? "old" : "new"));
    end
    last_expect = applied ? new_index : old_index;
    current_either = 1'b0;
    all_either = 1'b0;
    if (!applied) begin
      // the commit waits for the next tick
      send_joint_words(joint_set, 11);
      pulse_tick();
      accepted_tick(joint_set, 1'b1);
      wait_cycle_end();
    end
    wait_commit_done();
  endtask

  task automatic test_commit();
    logic error;
    bit accepted;
    int refused;
    int last_accepted;
    longint distance;
    configure(CONFIG_SMALL_A);
    servo_cycle(0);
    wait_commit_done();
    // B's geometry sits in the inactive bank, so a wrong geometry swap shows
    write_geometry(CONFIG_SMALL_B);
    write_obstacles(CONFIG_SMALL_B, 0, 3);

    // a write right behind the COMMIT write is already refused
    ahb_queue.push_back('{write: 1'b1, address: COMMIT, data: 32'd2});
    ahb_queue.push_back('{write: 1'b1, address: TOOL, data: 32'd9});
    ahb_queue.push_back('{write: 1'b1, address: OBSTACLE_WINDOW, data: 32'h0101_0101});
    ahb_queue.push_back('{write: 1'b1, address: GEOMETRY_BASE + 16'd68, data: 32'h0404_0404});
    ahb_run();
    if (ahb_error[0] !== 1'b0) fail("COMMIT write refused");
    if (ahb_error[1] !== 1'b1 || ahb_error[2] !== 1'b1 || ahb_error[3] !== 1'b1) begin
      fail($sformatf("writes behind COMMIT answered %b%b%b, ERROR expected", ahb_error[1], ahb_error[2], ahb_error[3]));
    end
    commit_pending = 1'b1;
    pending_geometry = 1'b0;
    pending_obstacles = 1'b1;
    pending_registers = staged_registers;
    check_status("commit pending");
    read_expect(EVENTS, 32'h0000_0001, 32'd0, "EVENTS with a commit pending");

    write_refused(COMMIT, 32'd1, "a second commit while one is pending");
    write_refused(ENABLE, 32'd1, "commit pending");

    // every write is refused from COMMIT to acknowledge, through the tick
    send_joint_words(1, 11);
    fork
      begin
        repeat (60) begin
          clk_edge();
        end
        pulse_tick();
        accepted_tick(1, 1'b1);
      end
      begin
        accepted = 1'b0;
        refused = 0;
        for (int attempt = 0; attempt < 200 && !accepted; attempt++) begin
          case (attempt % 3)
            0: ahb_write(TOOL, 32'd9, error);
            1: ahb_write(OBSTACLE_WINDOW + 16'd16, 32'h0101_0101, error);
            default: ahb_write(GEOMETRY_BASE + 16'd68, 32'h0404_0404, error);
          endcase
          if (error === 1'b0) begin
            accepted = 1'b1;
            last_accepted = attempt % 3;
          end else begin
            refused++;
          end
        end
        $display("tb: %0d writes refused between COMMIT and its acknowledge", refused);
        if (!accepted) begin
          fail("writes still refused long after the tick");
        end
      end
    join
    wait_cycle_end();
    read_expect(TOOL, 32'hFFFF_FFFF, (accepted && last_accepted == 0) ? 32'd9 : config_word(CONFIG_SMALL_A, 128),
                "TOOL after refused writes");

    // Restore a clean state: A everywhere, B in the inactive banks.
    if (commit_pending) begin
      servo_cycle(2);
      wait_commit_done();
    end
    write_registers(CONFIG_SMALL_A);
    write_geometry(CONFIG_SMALL_A);
    write_obstacles(CONFIG_SMALL_A, 0, 3);
    commit(1'b1, 1'b1);
    servo_cycle(2);
    wait_commit_done();
    write_geometry(CONFIG_SMALL_B);
    write_obstacles(CONFIG_SMALL_B, 0, 3);
    check_status("before the tick sweep");

    // Commits in each cycle around a tick, obstacles only, alternating. The
    // clocks are asynchronous, so the delay is steered until each distance
    // from -6 to 24 cycles has been seen.
    begin
      bit seen [-8:28];
      int delay;
      int tries;
      int missing;
      foreach (seen[index]) begin
        seen[index] = 1'b0;
      end
      tries = 0;
      for (int target = -6; target <= 24; target++) begin
        delay = target + 8;
        for (int attempt = 0; attempt < 5 && !seen[target]; attempt++) begin
          send_joint_words(tries % 8, 11);
          commit_near_tick(1'b0, 1'b1, delay < 0 ? 0 : delay, real'(attempt) * 3.1, tries % 8, distance);
          tries++;
          if (distance >= -8 && distance <= 28) begin
            seen[distance] = 1'b1;
          end
          delay += int'(target - distance);
        end
      end
      missing = 0;
      for (int target = -6; target <= 24; target++) begin
        missing += !seen[target];
      end
      $display("tb: %0d commits around a tick, %0d of 31 distances from -6 to 24 cycles not reached", tries, missing);
      for (int target = -6; target <= 24; target++) begin
        if (!seen[target]) begin
          $display("tb: no commit %0d cycles before a tick", target);
        end
      end
    end

    // back to A's obstacles, then a commit that selects no bank, which
    // changes only the registers
    if (applied_obstacles != CONFIG_SMALL_A) begin
      if (obstacle_bank_holds[!active_obstacle_bank] != CONFIG_SMALL_A) begin
        write_obstacles(CONFIG_SMALL_A, 0, 3);
      end
      commit(1'b0, 1'b1);
      servo_cycle(3);
      wait_commit_done();
    end
    write_registers(CONFIG_SMALL_B);
    commit(1'b0, 1'b0);
    servo_cycle(4);
    wait_commit_done();
    check_status("after a register-only commit");
  endtask

  // Traffic of one kind for the reset sweeps: each crosses between the clocks
  task automatic reset_traffic(input int kind, input int step);
    logic [31:0] data;
    logic error;
    tolerate_errors = 1'b1;
    case (kind)
      0: ahb_read(CYCLE_COUNT, data, error);
      1: ahb_write(GEOMETRY_BASE + 16'd200, 32'h5A5A_5A5A, error);
      2: begin
        ahb_write(COMMIT, 32'd0, error);
        if (error === 1'b0) begin
          commit_pending = 1'b1;
          pending_geometry = 1'b0;
          pending_obstacles = 1'b0;
          pending_registers = staged_registers;
        end
      end
      3: ahb_read(READBACK_BASE + 16'(16 * (step % 64)), data, error);
      5: begin
        // back-to-back register reads, so a read is in its data phase in every cycle
        for (int index = 0; index < 24; index++) begin
          ahb_queue.push_back('{write: 1'b0, address: (index % 3 == 2) ? EVENTS : STATUS, data: 32'd0});
        end
        ahb_run();
      end
      default: write_obstacles(CONFIG_SMALL_B, 0, 3);
    endcase
    tolerate_errors = 1'b0;
  endtask

  // Stop the traffic, then wait for the bus to go idle
  task automatic stop_traffic();
    ahb_abort = 1'b1;
    while (ahb_busy) begin
      hclk_edge();
    end
    ahb_abort = 1'b0;
  endtask

  // compute reset alone at its minimum length, swept over the handshakes
  task automatic test_reset_compute();
    logic [31:0] data;
    logic error;
    int position;
    int kind;
    int joint_set;
    configure(CONFIG_SMALL_A);
    servo_cycle(0);
    wait_commit_done();
    for (int step = 0; step < 75; step++) begin
      kind = step % 5;
      position = step / 5 * 2 + seed % 2;
      joint_set = step % 8;
      send_joint_words(joint_set, 11);
      if (kind == 2) begin
        write_registers(CONFIG_SMALL_A);
      end
      fork
        reset_traffic(kind, step);
        begin
          // in every clk cycle of the transfer, over the seeds
          repeat (position) begin
            clk_edge();
          end
          #(period_ns * 0.37);
          fork
            compute_reset_pulse(RST_N_MINIMUM);
            begin
              // a joint word in the first cycle after the release
              #(RST_N_MINIMUM + 0.01);
              send_joint_words(joint_set, 11);
            end
          join
        end
      join
      // an access right after the reset: refused until READY, then exact
      ahb_read(CYCLE_COUNT, data, error);
      if (error === 1'b0 && data !== 32'd0) begin
        fail($sformatf("CYCLE_COUNT %0d right after a compute reset", data));
      end
      wait_ready();
      check_status("after a compute reset");
      read_expect(EVENTS, 32'h0000_0001, {31'd0, commit_lost}, "COMMIT_LOST after a compute reset");
      if (commit_lost) begin
        write_ok(EVENTS, 32'd1);
        read_expect(EVENTS, 32'h0000_0001, 32'd0, "COMMIT_LOST after clearing");
        commit_lost = 1'b0;
      end
      read_expect(CYCLE_COUNT, 32'hFFFF_FFFF, 32'd0, "CYCLE_COUNT after a compute reset");
      if (step % 10 == 3) begin
        // not configured: a tick starts nothing
        pulse_tick();
        repeat (200) begin
          clk_edge();
        end
        read_expect(STATUS, 32'h0000_0F0C, 32'h0000_0800, "a tick while not configured");
        send_joint_words(joint_set, 11);
      end
      // obstacles of B may be half written, so the active bank stays A
      write_registers(CONFIG_SMALL_A);
      commit(1'b0, 1'b0);
      repeat (COMMIT_SETUP + 4) begin
        clk_edge();
      end
      pulse_tick();
      accepted_tick(joint_set, 1'b1);
      if (step % 8 == 7) begin
        wait_cycle_end();
        wait_commit_done();
        check_readback(-1, last_expect);
      end else begin
        while (current_pending) begin
          clk_edge();
        end
        wait_commit_done();
      end
    end
    wait_cycle_end();
    check_status("after the compute reset sweep");
  endtask

  // fabric reset alone at its minimum length
  task automatic test_reset_fabric();
    logic [31:0] data;
    logic error;
    int kind;
    int joint_set;
    real offset;
    longint released;
    bit early;
    int first_cycle_checks;
    first_cycle_checks = 0;
    configure(CONFIG_SMALL_A);
    servo_cycle(0);
    wait_commit_done();
    write_registers(CONFIG_SMALL_A);
    for (int step = 0; step < 60; step++) begin
      kind = (step >= 48) ? 5 : ((step % 4 == 3) ? 4 : step % 4);
      joint_set = step % 8;
      send_joint_words(joint_set, 11);
      pulse_tick();
      accepted_tick(joint_set, 1'b1);
      fork
        reset_traffic(kind, step);
        begin
          // before, at and after an hclk edge, in every cycle of the transfer
          hclk_edge();
          repeat (step / 4 % 12) begin
            hclk_edge();
          end
          offset = HCLK_PERIOD - 1.5 - real'(step % 4) * 0.8;
          #(offset);
          ahb_abort = 1'b1;
          fabric_reset_pulse(HRESETN_MINIMUM);
          released = hcycle;
          stop_traffic();
          // Transfers in the two edges after the release are refused. A
          // bridge write still in flight can hold the bus past them.
          early = (hcycle == released);
          ahb_read(TOOL, data, error);
          if (early && error !== 1'b1) begin
            fail("a read in the first cycle after the fabric reset was accepted");
          end
          first_cycle_checks += early;
          ahb_read(STATUS, data, error);
          if (error !== 1'b0) begin
            fail("a STATUS read after the fabric reset got ERROR");
          end
        end
      join
      wait_ready();
      check_fabric_reset_values();
      // the compute side kept its configuration and its cycle
      wait_cycle_end();
      check_status("after a fabric reset");
      // A cancelled commit never comes back, and the reset makes none, so
      // the tick of the next step still finds A.
      obstacle_bank_holds[!active_obstacle_bank] = -1;
      write_registers(CONFIG_SMALL_A);
      if (step % 6 == 5) begin
        write_obstacles(CONFIG_SMALL_B, 0, 3);
        commit(1'b0, 1'b1);
        servo_cycle(step % 8);
        wait_commit_done();
        write_obstacles(CONFIG_SMALL_A, 0, 3);
        commit(1'b0, 1'b1);
        servo_cycle((step + 1) % 8);
        wait_commit_done();
      end
    end
    $display("tb: %0d of 60 fabric resets followed by an access in the first cycle", first_cycle_checks);
    if (first_cycle_checks < 24) begin
      fail("too few accesses right after the fabric reset");
    end
    check_status("after the fabric reset sweep");
  endtask

  // both resets from a random state, in any order and overlap
  task automatic test_reset_both();
    logic [31:0] status;
    int start;
    int joint_set;
    real lead;
    configure(CONFIG_SMALL_A);
    servo_cycle(0);
    wait_commit_done();
    for (int step = 0; step < 24; step++) begin
      start = int'($urandom_range(0, 1200));
      lead = real'($urandom_range(0, 600)) / 10.0 - 30.0;
      joint_set = step % 8;
      send_joint_words(joint_set, 11);
      pulse_tick();
      accepted_tick(joint_set, 1'b1);
      fork
        begin
          repeat (start / 4) begin
            clk_edge();
          end
          reset_traffic(step % 5, step);
        end
        begin
          repeat (start) begin
            clk_edge();
          end
          if (lead >= 0.0) begin
            fork
              fabric_reset_pulse(HRESETN_MINIMUM);
              begin
                #(lead);
                compute_reset_pulse(RST_N_MINIMUM);
              end
            join
          end else begin
            fork
              compute_reset_pulse(RST_N_MINIMUM);
              begin
                #(-lead);
                fabric_reset_pulse(HRESETN_MINIMUM);
              end
            join
          end
          stop_traffic();
        end
      join
      wait_ready();
      // the banks agree on both sides, whichever they are
      read_status(status);
      active_geometry_bank = status[GEOMETRY_BANK];
      active_obstacle_bank = status[OBSTACLE_BANK];
      commit_lost = 1'b0;
      check_status("after both resets");
      check_fabric_reset_values();
      write_ok(EVENTS, 32'h0000_00F1);
      configure(CONFIG_SMALL_A);
      joint_set = (step + 3) % 8;
      send_joint_words(joint_set, 11);
      tick_and_wait(joint_set);
      wait_commit_done();
      check_status("after recovery from both resets");
    end
  endtask

  // six overlaps of the two resets
  function automatic string overlap_name(input int order);
    case (order)
      0: return "rst_n released first";
      1: return "hresetn released first";
      2: return "rst_n inside hresetn";
      3: return "hresetn inside rst_n";
      4: return "rst_n first, released together";
      default: return "hresetn first, released together";
    endcase
  endfunction

  // times in ns from the first fall
  task automatic overlapping_resets(input int order);
    real compute_start;
    real compute_length;
    real fabric_start;
    real fabric_length;
    case (order)
      0: begin compute_start = 0.0;  compute_length = 81.0;  fabric_start = 20.0; fabric_length = 100.0; end
      1: begin compute_start = 20.0; compute_length = 101.0; fabric_start = 0.0;  fabric_length = 60.0;  end
      2: begin compute_start = 20.0; compute_length = 81.0;  fabric_start = 0.0;  fabric_length = 120.0; end
      3: begin compute_start = 0.0;  compute_length = 101.0; fabric_start = 20.0; fabric_length = 60.0;  end
      4: begin compute_start = 0.0;  compute_length = 101.0; fabric_start = 20.0; fabric_length = 81.0;  end
      default: begin compute_start = 20.0; compute_length = 81.0; fabric_start = 0.0; fabric_length = 101.0; end
    endcase
    fork
      begin
        #(compute_start);
        compute_reset_pulse(compute_length);
      end
      begin
        #(fabric_start);
        fabric_reset_pulse(fabric_length);
      end
    join
    // transfers up to the third edge after the release get ERROR
    repeat (3) begin
      hclk_edge();
    end
  endtask

  // A hung bus is freed with both resets, so that the checks after it
  // still run on a known configuration.
  task automatic recover_with_both_resets();
    logic [31:0] status;
    overlapping_resets(0);
    wait_ready();
    read_status(status);
    active_geometry_bank = status[GEOMETRY_BANK];
    active_obstacle_bank = status[OBSTACLE_BANK];
    configure(CONFIG_SMALL_A);
    repeat (COMMIT_SETUP + 4) begin
      clk_edge();
    end
    servo_cycle(0);
    wait_commit_done();
  endtask

  // We read only capsules whose word 0 is not zero, so that a read of
  // zeros always shows.
  function automatic int nonzero_capsule(input int index, input int from);
    for (int step = 0; step < 64; step++) begin
      if (expect_capsule(index, (from + step) % 64) [31:0] != 32'd0) begin
        return (from + step) % 64;
      end
    end
    return from % 64;
  endfunction

  function automatic string response_name(input logic error, input logic first_error);
    if (error !== 1'b1) begin
      return "OKAY";
    end
    return (first_error === 1'b1) ? string'("ERROR") : string'("ERROR in one cycle");
  endfunction

  // Words 1 to 3 come from the capsule that the last word 0 read kept
  task automatic check_kept_capsule(input int capsule, input string what);
    logic [127:0] want;
    want = expect_capsule(last_expect, capsule);
    for (int part = 1; part < 4; part++) begin
      read_expect(READBACK_BASE + 16'(16 * capsule + 4 * part), 32'hFFFF_FFFF, want[32 * part +: 32],
                  $sformatf("%s, word %0d of capsule %0d", what, part, capsule));
    end
  endtask

  // Both banks swap at a commit, then both resets overlap. The banks in
  // use must come through, and the next servo cycle must run on them.
  task automatic test_banks_through_resets();
    logic [31:0] swapped_from;
    logic [31:0] status;
    int number;
    for (int order = 0; order < 6; order++) begin
      number = (order % 2 == 0) ? CONFIG_SMALL_B : CONFIG_SMALL_A;
      read_status(swapped_from);
      write_registers(number);
      write_geometry(number);
      write_obstacles(number, 0, 3);
      commit(1'b1, 1'b1);
      repeat (COMMIT_SETUP + 4) begin
        clk_edge();
      end
      servo_cycle(order);
      wait_commit_done();
      read_status(status);
      if (status[GEOMETRY_BANK] === swapped_from[GEOMETRY_BANK]
          || status[OBSTACLE_BANK] === swapped_from[OBSTACLE_BANK]) begin
        fail($sformatf("COMMIT 3 left the banks at %b%b", status[OBSTACLE_BANK], status[GEOMETRY_BANK]));
      end
      check_status("after the swap");

      // a new clock phase for each order
      #(real'(order) * 3.7);
      overlapping_resets(order);
      wait_ready();
      check_status($sformatf("both resets, %s", overlap_name(order)));

      // the former inactive banks hold the other set, so the outputs tell
      // the banks apart
      write_registers(number);
      commit(1'b0, 1'b0);
      repeat (COMMIT_SETUP + 4) begin
        clk_edge();
      end
      servo_cycle((order + 1) % 8);
      wait_commit_done();
      check_status($sformatf("servo cycle after both resets, %s", overlap_name(order)));

      // after a failed order the next one starts from the banks as they are
      read_status(status);
      active_geometry_bank = status[GEOMETRY_BANK];
      active_obstacle_bank = status[OBSTACLE_BANK];
    end
  endtask

  // A fabric reset in the wait states of a word 0 read: that read ends with
  // ERROR, and the next word 0 read is served as usual.
  task automatic test_word0_after_fabric_reset();
    logic [31:0] data;
    logic error;
    int capsule;
    int depth;
    int idle;
    servo_cycle(0);
    capsule = 0;
    for (int index = 0; index < 6; index++) begin
      depth = 2 + index % 3;
      idle = (index < 3) ? 0 : 2000;
      capsule = nonzero_capsule(last_expect, capsule + 7);
      fork
        ahb_read(READBACK_BASE + 16'(16 * capsule), data, error);
        begin
          // the address phase starts at the next edge
          @(posedge hclk);
          #(HCLK_PERIOD * real'(depth + 1) + 9.0);
          fabric_reset_pulse(HRESETN_MINIMUM + 10.0 * real'(depth - 2));
        end
      join
      if (error !== 1'b1 || sampled_first_error !== 1'b1) begin
        fail($sformatf("word 0 read, hresetn low %0d cycles into its wait states: %s with %h, ERROR expected",
                       depth, response_name(error, sampled_first_error), data));
      end
      repeat (3) begin
        hclk_edge();
      end
      wait_ready();
      repeat (idle) begin
        hclk_edge();
      end

      capsule = nonzero_capsule(last_expect, capsule + 7);
      ahb_read(READBACK_BASE + 16'(16 * capsule), data, error);
      if (sampled_cycles > AHB_WAIT_LIMIT) begin
        fail($sformatf("word 0 read of capsule %0d hung, %0d cycles after hresetn fell %0d cycles into a word 0 read",
                       capsule, idle, depth));
        recover_with_both_resets();
        continue;
      end
      if (error !== 1'b0 || sampled_cycles < 8 || sampled_cycles > 11
          || data !== expect_capsule(last_expect, capsule) [31:0]) begin
        fail($sformatf("word 0 read of capsule %0d, %0d cycles after a fabric reset: %s, %0d wait states, %s",
                       capsule, idle, response_name(error, sampled_first_error), sampled_cycles - 1,
                       $sformatf("data %h, expected OKAY in 7 to 10 with %h", data,
                                 expect_capsule(last_expect, capsule) [31:0])));
      end else begin
        check_kept_capsule(capsule, "read after a fabric reset");
      end
    end
    check_status("after word 0 reads across fabric resets");
  endtask

  // Start of a reset sweep over one kind of transfer: the reference
  // transfer that has just ended without a reset must end OKAY, its data
  // phase gives the sweep's length in hclk cycles, and the counts start at
  // zero
  task automatic start_sweep(input string what, input logic error, output int cycles,
                             output int points, output int failures, output int refused);
    cycles = sampled_cycles;
    if (error !== 1'b0) begin
      fail($sformatf("%s without a reset got ERROR", what));
    end
    points = 0;
    failures = 0;
    refused = 0;
  endtask

  // hresetn falls at swept points of one transfer, from its address phase
  // to its end: a staged register read, a CYCLE_COUNT read, a geometry
  // write and a word 0 read
  localparam logic [31:0] SLOW_PROBE = 32'h0000_A5C3;

  task automatic test_fabric_reset_in_transfer();
    logic [31:0] data;
    logic [31:0] want;
    logic [15:0] address;
    logic error;
    logic [31:0] geometry_data;
    int geometry_word;
    int capsule;
    int cycles;
    int points;
    int failures;
    int refused;
    bit has_wait_states;
    bit waiting;
    string what;
    string outcome;
    servo_cycle(1);
    // B's geometry waits in the inactive bank; the swept write puts B's
    // own word back, at a word where A differs
    geometry_word = 0;
    while (geometry_word < 127
           && config_word(CONFIG_SMALL_A, geometry_word) == config_word(CONFIG_SMALL_B, geometry_word)) begin
      geometry_word++;
    end
    geometry_data = config_word(CONFIG_SMALL_B, geometry_word);
    write_geometry(CONFIG_SMALL_B);
    capsule = 0;

    for (int kind = 0; kind < 4; kind++) begin
      has_wait_states = kind != 0;
      case (kind)
        0: what = "BASE_SLOW read";
        1: what = "CYCLE_COUNT read";
        2: what = "geometry write";
        default: what = "word 0 read";
      endcase

      // reference transfer, for the length of the data phase
      capsule = nonzero_capsule(last_expect, capsule + 5);
      case (kind)
        0: begin
          write_ok(BASE_SLOW, SLOW_PROBE);
          ahb_read(BASE_SLOW, data, error);
        end
        1: ahb_read(CYCLE_COUNT, data, error);
        2: ahb_write(GEOMETRY_BASE + 16'(4 * geometry_word), geometry_data, error);
        default: ahb_read(READBACK_BASE + 16'(16 * capsule), data, error);
      endcase
      start_sweep(what, error, cycles, points, failures, refused);
      for (real offset = 1.5; offset < HCLK_PERIOD * real'(cycles + 1) + 3.0; offset += 3.0) begin
        capsule = nonzero_capsule(last_expect, capsule + 5);
        case (kind)
          0: begin
            write_ok(BASE_SLOW, SLOW_PROBE);
            address = BASE_SLOW;
            want = SLOW_PROBE;
          end
          1: begin
            address = CYCLE_COUNT;
            want = 32'(16'(cycles_since_reset));
          end
          2: begin
            address = GEOMETRY_BASE + 16'(4 * geometry_word);
            want = geometry_data;
          end
          default: begin
            address = READBACK_BASE + 16'(16 * capsule);
            want = expect_capsule(last_expect, capsule) [31:0];
          end
        endcase
        fork
          if (kind == 2) begin
            ahb_write(address, geometry_data, error);
          end else begin
            ahb_read(address, data, error);
          end
          begin
            // offset from the edge before the address phase
            @(posedge hclk);
            #(offset);
            fabric_reset_pulse(HRESETN_MINIMUM + 5.0 * real'(points % 5), 1'b1);
          end
        join
        points++;
        refused += error === 1'b1;
        // sampled in the reset, or caught in its wait states
        waiting = has_wait_states && (offset < HCLK_PERIOD || hreadyout_at_fall === 1'b0);
        if (sampled_cycles > AHB_WAIT_LIMIT) begin
          fail($sformatf("%s, hresetn falling %0.1f ns after the edge before its address phase: hung", what, offset));
          return;
        end
        if ((error === 1'b1 && sampled_first_error !== 1'b1) || (waiting && error !== 1'b1)
            || (kind != 2 && error === 1'b0 && data !== want)) begin
          failures++;
          if (failures == 1) begin
            outcome = response_name(error, sampled_first_error);
            if (kind != 2) begin
              outcome = $sformatf("%s with %h", outcome, data);
            end
            fail($sformatf("%s, hresetn falling %0.1f ns after the edge before its address phase: %s, expected %s",
                           what, offset, outcome,
                           waiting ? string'("the two-cycle ERROR") : $sformatf("ERROR or OKAY with %h", want)));
          end
        end
        repeat (3) begin
          hclk_edge();
        end
        wait_ready();
      end
      $display("tb: %s, %0d fabric resets from its address phase to its end: %0d ERROR, %0d failed",
               what, points, refused, failures);

      if (kind == 2) begin
        // the active bank kept A, and B's copy holds only its own words
        servo_cycle(2);
        write_registers(CONFIG_SMALL_B);
        commit(1'b1, 1'b0);
        repeat (COMMIT_SETUP + 4) begin
          clk_edge();
        end
        servo_cycle(3);
        wait_commit_done();
      end
    end
    check_status("after fabric resets in transfers");
  endtask

  // a commit and one servo cycle, so that CYCLE_COUNT reads 1
  task automatic count_one_cycle(input int joint_set);
    commit(1'b0, 1'b0);
    repeat (COMMIT_SETUP + 4) begin
      clk_edge();
    end
    servo_cycle(joint_set);
    wait_commit_done();
  endtask

  // rst_n falls at swept points of a word 0 or CYCLE_COUNT read, with
  // CYCLE_COUNT at 1 before each
  task automatic test_compute_reset_in_read();
    logic [31:0] data;
    logic [31:0] want;
    logic [15:0] address;
    logic error;
    int capsule;
    int cycles;
    int points;
    int failures;
    int refused;
    string what;
    write_registers(CONFIG_SMALL_A);
    compute_reset_pulse(RST_N_MINIMUM + 1.0);
    wait_ready();
    count_one_cycle(5);
    capsule = 0;

    for (int kind = 0; kind < 2; kind++) begin
      what = (kind == 0) ? "word 0 read" : "CYCLE_COUNT read";
      capsule = nonzero_capsule(last_expect, capsule + 3);
      ahb_read((kind == 0) ? READBACK_BASE + 16'(16 * capsule) : CYCLE_COUNT, data, error);
      start_sweep(what, error, cycles, points, failures, refused);
      // Every point needs a servo cycle of its own, so the two seeds share
      // one 2 ns grid, 4 ns apart each.
      for (real offset = 1.0 + 2.0 * real'(seed % 2); offset < HCLK_PERIOD * real'(cycles);
           offset += 4.0) begin
        capsule = nonzero_capsule(last_expect, capsule + 3);
        address = (kind == 0) ? READBACK_BASE + 16'(16 * capsule) : CYCLE_COUNT;
        want = (kind == 0) ? expect_capsule(last_expect, capsule) [31:0] : 32'd1;
        fork
          ahb_read(address, data, error);
          begin
            // offset from the edge that samples the address
            @(posedge hclk);
            #(HCLK_PERIOD + offset);
            compute_reset_pulse(RST_N_MINIMUM + 1.0 + real'((points * 7) % 21));
          end
        join
        points++;
        refused += error === 1'b1;
        if (sampled_cycles > AHB_WAIT_LIMIT) begin
          fail($sformatf("%s, rst_n falling %0.1f ns into its data phase: hung", what, offset));
          return;
        end
        if ((error === 1'b1 && sampled_first_error !== 1'b1) || (error === 1'b0 && data !== want)) begin
          failures++;
          if (failures == 1) begin
            fail($sformatf("%s, rst_n falling %0.1f ns into %0d data cycles: %s with %h, expected ERROR or OKAY with %h",
                           what, offset, cycles, response_name(error, sampled_first_error), data, want));
          end
        end else if (kind == 0 && error === 1'b0) begin
          check_kept_capsule(capsule, "word 0 read across a compute reset");
        end
        wait_ready();
        count_one_cycle(5);
      end
      $display("tb: %s, %0d compute resets in its data phase of %0d cycles: %0d ERROR, %0d failed",
               what, points, cycles, refused, failures);
    end
    check_status("after compute resets in reads");
  endtask

  // a servo cycle in which the range fault takes a new value
  task automatic range_cycle(input int joint_set, input bit range, input int allowed_cycles);
    send_joint_words(joint_set, 11);
    repeat (COMMIT_SETUP + 4) begin
      clk_edge();
    end
    pulse_tick();
    accepted_tick(joint_set, 1'b1);
    wait_fault_settled();
    faults[FAULT_RANGE] = range;
    expect_fault(faults, allowed_cycles);
    wait_cycle_end();
    wait_fault_settled();
    wait_commit_done();
  endtask

  task automatic test_faults();
    logic [31:0] events;
    // not configured after power-on: a tick starts nothing
    check_status("after power-on");
    send_joint_words(0, 11);
    pulse_tick();
    repeat (300) begin
      clk_edge();
    end
    read_expect(STATUS, 32'h0000_0F0C, 32'h0000_0800, "a tick without a commit");

    configure(CONFIG_SMALL_A);
    servo_cycle(0);
    wait_commit_done();

    // overrun: a second tick while the cycle runs is ignored
    send_joint_words(1, 11);
    pulse_tick();
    accepted_tick(1, 1'b1);
    repeat (400) begin
      clk_edge();
    end
    send_joint_words(2, 11);
    early_tick();
    // the ignored tick restarts the word count
    send_joint_words(2, 11);
    wait_cycle_end();
    check_status("after an overrun");
    tick_and_wait(2);

    // a twelfth word waits for the tick, then the incomplete joint set
    send_joint_words(4, 11, 1'b1);
    offer_extra_word(30);
    tick_and_wait(4);
    send_joint_words(5, INCOMPLETE_WORDS);
    repeat (3) begin
      clk_edge();
    end
    pulse_tick();
    accepted_tick(JOINTS_MIXED, 1'b0);
    wait_cycle_end();
    check_status("after an incomplete joint set");
    servo_cycle(6);
    read_expect(EVENTS, 32'h0000_00F0, 32'h0000_00B0, "FAULT_SEEN");
    write_ok(EVENTS, 32'h0000_00F0);
    read_expect(EVENTS, 32'h0000_00F0, 32'h0000_0000, "FAULT_SEEN after clearing");

    // RUN clear: a tick starts nothing and clears both valid flags
    write_ok(ENABLE, 32'd0);
    commit(1'b0, 1'b0);
    repeat (COMMIT_SETUP + 4) begin
      clk_edge();
    end
    send_joint_words(1, 11);
    pulse_tick();
    apply_commit();
    run_enabled = 1'b0;
    current_next = '0;
    all_next = '0;
    current_pending = 1'b1;
    all_pending = 1'b1;
    current_due = tick_cycle + 20;
    all_due = tick_cycle + 20;
    repeat (300) begin
      clk_edge();
    end
    wait_commit_done();
    read_expect(STATUS, 32'h0000_0008, 32'd0, "RUNNING with RUN clear");
    write_ok(ENABLE, 32'd1);
    commit(1'b0, 1'b0);
    run_enabled = 1'b1;
    servo_cycle(1);
    wait_commit_done();

    // an obstacle with bits [127:112] set is out of range at the all-pose update
    write_obstacles(CONFIG_SMALL_A, 0, 3);
    write_ok(OBSTACLE_WINDOW + 16'd28, config_word(CONFIG_SMALL_A, OBSTACLE_BASE + 7) | 32'h8000_0000);
    commit(1'b0, 1'b1);
    range_cycle(3, 1'b1, ALL_DEADLINE);
    write_obstacles(CONFIG_SMALL_A, 0, 3);
    commit(1'b0, 1'b1);
    range_cycle(5, 1'b0, ALL_DEADLINE);

    // geometry out of range, found within 2,000 cycles of the swap
    configure(CONFIG_RANGE);
    range_cycle(2, 1'b1, 2000);
    configure(CONFIG_SMALL_A);
    range_cycle(3, 1'b0, 2000);

    // more than 128 obstacles: the feeder sends 128
    write_registers(CONFIG_WORKLOAD);
    write_ok(OBSTACLE_COUNT, 32'd200);
    write_geometry(CONFIG_WORKLOAD);
    write_obstacles(CONFIG_WORKLOAD, 0, 128);
    commit(1'b1, 1'b1);
    send_joint_words(7, 11);
    repeat (2) begin
      clk_edge();
    end
    pulse_tick();
    accepted_tick(7, 1'b1);
    faults[FAULT_RANGE] = 1'b1;
    expect_fault(faults, 30);
    wait_cycle_end();
    wait_commit_done();
    check_status("with 200 obstacles");
  endtask

  // 0, 1 and 128 obstacles, degenerate and full-range capsules, ticks as
  // early as the end of each cycle allows
  task automatic test_obstacles();
    configure(CONFIG_EMPTY);
    servo_cycle(0);
    wait_commit_done();
    servo_cycle(1);
    configure(CONFIG_SINGLE);
    servo_cycle(2);
    wait_commit_done();
    servo_cycle(3);
    configure(CONFIG_EXTREME);
    servo_cycle(4);
    wait_commit_done();
    check_readback(-1, last_expect);
    // thresholds that equal a minimum: no flag at equality
    configure(CONFIG_BOUNDARY);
    servo_cycle(0);
    wait_commit_done();
    configure(CONFIG_BOUNDARY_ALL);
    servo_cycle(0);
    wait_commit_done();
    // thresholds one above a minimum, with high base bits set
    configure(CONFIG_ABOVE);
    servo_cycle(0);
    wait_commit_done();
    // base orientations with every quarter-turn code, and arms whose
    // endpoints round a negative tie, checked through the readback
    configure(CONFIG_TURNS_A);
    servo_cycle(0);
    wait_commit_done();
    check_readback(-1, last_expect);
    configure(CONFIG_TURNS_B);
    servo_cycle(1);
    wait_commit_done();
    check_readback(-1, last_expect);
    configure(CONFIG_TURNS_C);
    servo_cycle(2);
    wait_commit_done();
    check_readback(-1, last_expect);
    servo_cycle(3);
    check_readback(-1, last_expect);
    // directed pairs: point links, a short link and a tie in y
    configure(CONFIG_DIRECTED);
    servo_cycle(0);
    wait_commit_done();
    check_status("after extreme capsules");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":      test_workload();
      "traffic":       test_traffic();
      "commit":        test_commit();
      "reset_compute": begin
        test_reset_compute();
        test_compute_reset_in_read();
      end
      "reset_fabric": begin
        test_reset_fabric();
        test_word0_after_fabric_reset();
        test_fabric_reset_in_transfer();
      end
      "reset_both": begin
        test_reset_both();
        test_banks_through_resets();
      end
      "faults":        test_faults();
      "obstacles":     test_obstacles();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    hcycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh("tests/cases/top_configs.hex", configs);
    $readmemh("tests/cases/top_joints.hex", joints);
    $readmemh("tests/cases/top_expect.hex", expect_words);
    if ($isunknown(expect_words[0]) || $isunknown(configs[139]) || $isunknown(joints[0])) begin
      fail("case files missing");
      $finish;
    end
    expect_count = int'(expect_words[0]);
    $display("tb: test %s seed %0d, %0d expected servo cycles, hclk offset %0.2f ns", test_name, seed,
             expect_count, hclk_offset);
    power_on();
    run_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog: no run needs more than 400,000 clk cycles
  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL watchdog: test %s did not finish", test_name);
    $finish;
  end

endmodule
