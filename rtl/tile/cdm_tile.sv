// Solver tile: clearance of two link capsules against every broadcast obstacle capsule.
// A job (a pair, or a kept link word) enters the pipeline at the start of every window of II
// cycles. Each step of a pair issues its products on fixed slots of the multiplier pool, slot n on
// multiplier n mod MULTIPLIERS in phase n div MULTIPLIERS, and every later event of the job
// happens at a fixed offset from its start, so all control is a compare of the window phase.
module cdm_tile #(
  parameter int MULTIPLIERS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_id,
  input  logic         feed_valid,
  input  logic         feed_kind,
  input  logic [127:0] feed_data,
  output logic         feed_ready,
  output logic         res_valid,
  output logic [2:0]   res_link,
  output logic [2:0]   res_pose,
  output logic [15:0]  res_clear,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Schedule

  localparam int SLOTS = 30;
  localparam int II = (SLOTS + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int DIV_LATENCY = 16;
  localparam int SQRT_LATENCY = 18;

  function automatic int issue_at(int ready, int slot);
    return ready + ((((slot / MULTIPLIERS) - ready) % II) + II) % II;
  endfunction

  function automatic int done_at(int ready, int first, int count);
    int latest;
    latest = 0;
    for (int n = first; n < first + count; n++) begin
      if (issue_at(ready, n) > latest) begin
        latest = issue_at(ready, n);
      end
    end
    return latest + 4;
  endfunction

  function automatic int divide_at(int earliest, int taken_a, int taken_b);
    int cycle;
    cycle = earliest;
    while (((cycle % II) == taken_a) || ((cycle % II) == taken_b)) begin
      cycle++;
    end
    return cycle;
  endfunction

  localparam int C1 = done_at(0, 0, 8);
  localparam int CE = done_at(0, 8, 2);
  localparam int R2 = C1 + 2;
  localparam int C2 = done_at(R2, 10, 4);
  localparam int R3 = C2 + 2;
  localparam int C3 = done_at(R3, 14, 4);
  localparam int I1 = divide_at(C3 + 1, -1, -1);
  localparam int R4 = I1 + DIV_LATENCY + 1;
  localparam int C4 = done_at(R4, 18, 3);
  localparam int R5 = C4 + 1;
  localparam int C5 = done_at(R5, 21, 3);
  localparam int I2 = divide_at(C5 + 1, I1 % II, -1);
  localparam int R6 = I2 + DIV_LATENCY + 1;
  localparam int C6 = done_at(R6, 24, 3);
  localparam int I3 = divide_at(C6 + 1, I1 % II, I2 % II);
  localparam int R7 = I3 + DIV_LATENCY + 1;
  localparam int C7 = done_at(R7, 27, 3);
  localparam int SUM = C7 + 7;
  localparam int OUT = C7 + 8 + SQRT_LATENCY;
  localparam int CHAIN = OUT / II + 1;
  localparam int RING = (II + C7 + 1) / (2 * II) + 1;
  localparam int RING_BITS = (RING > 8) ? 4 : ((RING > 4) ? 3 : ((RING > 2) ? 2 : 1));

  function automatic int slot_ready(int slot);
    if (slot < 10) return 0;
    if (slot < 14) return R2;
    if (slot < 18) return R3;
    if (slot < 21) return R4;
    if (slot < 24) return R5;
    if (slot < 27) return R6;
    return R7;
  endfunction

  // stage of a window chain, written at the end of cycle written, that holds the job at cycle read
  function automatic int stage_of(int written, int read);
    return (read - written - 1) / II;
  endfunction

  function automatic int depth_of(int written, int read);
    return stage_of(written, read) + 1;
  endfunction

  function automatic logic [1:0] axis_next(logic [1:0] axis);
    return (axis == 2'd2) ? 2'd0 : axis + 2'd1;
  endfunction

  function automatic logic [17:0] length_bound(logic signed [16:0] dx, logic signed [16:0] dy,
                                               logic signed [16:0] dz);
    logic [16:0] mx;
    logic [16:0] my;
    logic [16:0] mz;
    logic [16:0] largest;
    logic [18:0] total;
    mx = dx[16] ? 17'(-dx) : 17'(dx);
    my = dy[16] ? 17'(-dy) : 17'(dy);
    mz = dz[16] ? 17'(-dz) : 17'(dz);
    largest = (mx > my) ? mx : my;
    largest = (largest > mz) ? largest : mz;
    total = 19'(mx) + 19'(my) + 19'(mz) + 19'(largest) + 19'd1;
    return total[18:1];
  endfunction

  // Pin registers

  logic         feed_valid_q;
  logic         feed_kind_q;
  logic [117:0] feed_data_q;
  logic [1:0]   tile_id_q;
  logic         feed_ready_q;
  logic         res_valid_q;
  logic [2:0]   res_link_q;
  logic [2:0]   res_pose_q;
  logic [15:0]  res_clear_q;

  logic         pop;
  logic [2:0]   credits_owed;
  logic [2:0]   credits_due;
  logic         result_fire;
  logic [2:0]   result_link;
  logic [2:0]   result_pose;
  logic [15:0]  result_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
      feed_kind_q <= 1'b0;
      feed_data_q <= '0;
      tile_id_q <= '0;
      feed_ready_q <= 1'b0;
      res_valid_q <= 1'b0;
      res_link_q <= '0;
      res_pose_q <= '0;
      res_clear_q <= '0;
    end else begin
      feed_valid_q <= feed_valid;
      feed_kind_q <= feed_kind;
      feed_data_q <= feed_data[117:0];
      tile_id_q <= tile_id;
      feed_ready_q <= (credits_due != 3'd0);
      res_valid_q <= result_fire;
      if (result_fire) begin
        res_link_q <= result_link;
        res_pose_q <= result_pose;
        res_clear_q <= result_clear;
      end
    end
  end

  assign feed_ready = feed_ready_q;
  assign res_valid = res_valid_q;
  assign res_link = res_link_q;
  assign res_pose = res_pose_q;
  assign res_clear = res_clear_q;

  // chains are stitched after placement
  assign scan_out = '0;

  // Input buffer

  // Link words of the other tiles are dropped at the pin register and give
  // their credit back at once, so they never cost a window. Four entries hide
  // the credit round trip through the feeder.
  localparam int ENTRIES = 4;

  logic foreign;
  logic push;

  assign foreign = feed_valid_q & ~feed_kind_q & (feed_data_q[114:113] != tile_id_q);
  assign push = feed_valid_q & ~foreign;

  // A pop and a dropped word can fall in one cycle, so credits wait in a
  // counter and leave one a cycle.
  assign credits_due = credits_owed + 3'(pop) + 3'(foreign);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= credits_due - 3'(credits_due != 3'd0);
    end
  end

  logic [118:0] buffer_entry [0:ENTRIES-1];
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_tail;
  logic [2:0]   buffer_count;
  logic [118:0] head;

  assign head = buffer_entry[buffer_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        buffer_entry[k] <= '0;
      end
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_entry[buffer_tail] <= {feed_kind_q, feed_data_q};
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  // Dispatch at the window boundary

  logic [2:0]  phase;
  logic        boundary;
  logic        head_valid;
  logic        head_obstacle;
  logic        head_set;
  logic        dispatch_link;
  logic        dispatch_pair;
  logic        second_pair;
  logic        current_set;
  logic [7:0]  in_flight [0:1];
  logic [RING_BITS-1:0] ring_write;

  assign boundary = (phase == 3'(II - 1));
  assign head_valid = (buffer_count != 3'd0);
  assign head_obstacle = head[118];
  assign head_set = head[115];
  assign dispatch_link = boundary & head_valid & ~head_obstacle
                       & (in_flight[head_set] == 8'd0);
  assign dispatch_pair = boundary & head_valid & head_obstacle;
  assign pop = dispatch_link | (dispatch_pair & second_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      second_pair <= 1'b0;
      current_set <= 1'b0;
      ring_write <= '0;
    end else begin
      phase <= boundary ? 3'd0 : phase + 3'd1;
      if (dispatch_pair) begin
        second_pair <= ~second_pair;
      end
      if (dispatch_link) begin
        current_set <= head_set;
      end
      if (dispatch_pair & second_pair) begin
        ring_write <= (ring_write == RING_BITS'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
    end
  end

  // Job control chain, one element per window

  logic                 ctrl_valid [0:CHAIN-1];
  logic                 ctrl_link [0:CHAIN-1];
  logic [1:0]           ctrl_select [0:CHAIN-1];
  logic [RING_BITS-1:0] ctrl_ring [0:CHAIN-1];
  logic                 busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHAIN; k++) begin
        ctrl_valid[k] <= 1'b0;
        ctrl_link[k] <= 1'b0;
        ctrl_select[k] <= '0;
        ctrl_ring[k] <= '0;
      end
    end else if (boundary) begin
      ctrl_valid[0] <= dispatch_link | dispatch_pair;
      ctrl_link[0] <= dispatch_link;
      ctrl_select[0] <= dispatch_link ? {head[115], head[112]} : {current_set, second_pair};
      ctrl_ring[0] <= ring_write;
      for (int k = 1; k < CHAIN; k++) begin
        ctrl_valid[k] <= ctrl_valid[k-1];
        ctrl_link[k] <= ctrl_link[k-1];
        ctrl_select[k] <= ctrl_select[k-1];
        ctrl_ring[k] <= ctrl_ring[k-1];
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int k = 0; k < CHAIN; k++) begin
      busy = busy | ctrl_valid[k];
    end
  end

  // pairs in flight per link set, so that a link word never overwrites a set in use
  logic result_set;

  assign result_set = ctrl_select[OUT / II][1];

  for (genvar set = 0; set < 2; set++) begin : g_in_flight
    logic entering;
    logic leaving;

    assign entering = dispatch_pair & (current_set == set);
    assign leaving = result_fire & (result_set == set);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[set] <= '0;
      end else begin
        in_flight[set] <= in_flight[set] + 8'(entering) - 8'(leaving);
      end
    end
  end

  // Clock gates

  logic test_enable;
  logic datapath_clk;
  logic link_clk;
  logic obstacle_clk;
  logic link_late_write;
  logic obstacle_late_write;

  assign test_enable = test_mode | scan_en;

  cdm_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  cdm_clock_gate u_gate_link (
    .clk         (clk),
    .enable      (dispatch_link | link_late_write),
    .test_enable (test_enable),
    .gated_clk   (link_clk)
  );

  cdm_clock_gate u_gate_obstacle (
    .clk         (clk),
    .enable      ((dispatch_pair & ~second_pair) | obstacle_late_write),
    .test_enable (test_enable),
    .gated_clk   (obstacle_clk)
  );

  // Link register sets, index {set, slot}

  logic signed [15:0] link_p [0:3][0:2];
  logic signed [16:0] link_d [0:3][0:2];
  logic [14:0]        link_radius [0:3];
  logic [2:0]         link_pose [0:3];
  logic [1:0]         link_major [0:3];
  logic [33:0]        link_a [0:3];
  logic [17:0]        link_h [0:3][0:2];
  logic [17:0]        link_bound [0:3];

  logic signed [16:0] head_d [0:2];
  logic [16:0]        head_magnitude [0:2];
  logic [1:0]         head_major;
  logic [1:0]         head_select;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      head_d[c] = 17'($signed(head[48 + 16 * c +: 16])) - 17'($signed(head[16 * c +: 16]));
      head_magnitude[c] = head_d[c][16] ? 17'(-head_d[c]) : 17'(head_d[c]);
    end
    if ((head_magnitude[0] >= head_magnitude[1]) && (head_magnitude[0] >= head_magnitude[2])) begin
      head_major = 2'd0;
    end else if (head_magnitude[1] >= head_magnitude[2]) begin
      head_major = 2'd1;
    end else begin
      head_major = 2'd2;
    end
  end

  assign head_select = {head[115], head[112]};

  // terms of the link job, written once its products are summed
  localparam int LINK_LATE = C1 + 1;

  logic [1:0]         late_select;
  logic [3:0][34:0]   combine1;
  logic [2:0][17:0]   link_h_next;
  logic [5:0]         link_h_shift;

  assign late_select = ctrl_select[LINK_LATE / II];
  assign link_late_write = (phase == 3'(LINK_LATE % II)) & ctrl_valid[LINK_LATE / II]
                         & ctrl_link[LINK_LATE / II];

  cdm_tile_normalize #(.WIDTH(35), .COUNT(3)) u_norm_link (
    .values    (combine1[2:0]),
    .mantissas (link_h_next),
    .shift     (link_h_shift)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 3; c++) begin
          link_p[l][c] <= '0;
          link_d[l][c] <= '0;
          link_h[l][c] <= '0;
        end
        link_radius[l] <= '0;
        link_pose[l] <= '0;
        link_major[l] <= '0;
        link_a[l] <= '0;
        link_bound[l] <= '0;
      end
    end else begin
      if (dispatch_link) begin
        for (int c = 0; c < 3; c++) begin
          link_p[head_select][c] <= $signed(head[16 * c +: 16]);
          link_d[head_select][c] <= head_d[c];
        end
        link_radius[head_select] <= head[110:96];
        link_pose[head_select] <= head[117:115];
        link_major[head_select] <= head_major;
      end
      if (link_late_write) begin
        for (int c = 0; c < 3; c++) begin
          link_h[late_select][c] <= link_h_next[c];
        end
        link_a[late_select] <= combine1[3][33:0];
        link_bound[late_select] <= length_bound(link_d[late_select][0], link_d[late_select][1],
                                                link_d[late_select][2]);
      end
    end
  end

  // Obstacle ring

  logic signed [15:0] ring_p [0:RING-1][0:2];
  logic signed [16:0] ring_d [0:RING-1][0:2];
  logic [14:0]        ring_radius [0:RING-1];
  logic [33:0]        ring_e [0:RING-1];
  logic [17:0]        ring_bound [0:RING-1];

  logic [35:0]          capture [0:SLOTS-1];
  logic [RING_BITS-1:0] square_ring;
  logic                 square_second;

  assign square_ring = ctrl_ring[CE / II];
  assign square_second = ctrl_select[CE / II][0];
  assign obstacle_late_write = (phase == 3'(CE % II)) & ctrl_valid[CE / II] & ~ctrl_link[CE / II];

  always_ff @(posedge obstacle_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < RING; o++) begin
        for (int c = 0; c < 3; c++) begin
          ring_p[o][c] <= '0;
          ring_d[o][c] <= '0;
        end
        ring_radius[o] <= '0;
        ring_e[o] <= '0;
        ring_bound[o] <= '0;
      end
    end else begin
      if (dispatch_pair & ~second_pair) begin
        for (int c = 0; c < 3; c++) begin
          ring_p[ring_write][c] <= $signed(head[16 * c +: 16]);
          ring_d[ring_write][c] <= head_d[c];
        end
        ring_radius[ring_write] <= head[110:96];
      end
      if (obstacle_late_write) begin
        if (square_second) begin
          ring_e[square_ring] <= ring_e[square_ring] + capture[8][33:0];
        end else begin
          ring_e[square_ring] <= capture[8][33:0] + capture[9][33:0];
          ring_bound[square_ring] <= length_bound(ring_d[square_ring][0], ring_d[square_ring][1],
                                                  ring_d[square_ring][2]);
        end
      end
    end
  end

  // Window chains of the pair values

  localparam int GQ_WRITE = R2 - 1;
  localparam int P_WRITE = R3 - 1;
  localparam int T0_WRITE = I1 + DIV_LATENCY;
  localparam int S_WRITE = I2 + DIV_LATENCY;
  localparam int T2_WRITE = I3 + DIV_LATENCY;

  localparam int GQ_DEPTH = depth_of(GQ_WRITE, C3);
  localparam int V2_DEPTH = depth_of(C4, C7);
  localparam int S_DEPTH = depth_of(S_WRITE, C7);
  localparam int RSUM_DEPTH = depth_of(C7, OUT);

  // g0, g1, q0, q1 and the two shifts
  logic [81:0]                    gq_next;
  logic [GQ_DEPTH-1:0][81:0]      gq_chain;
  logic [35:0]                    p_next;
  logic [0:0][35:0]               p_chain;
  logic [12:0]                    t0_next;
  logic [0:0][12:0]               t0_chain;
  logic [53:0]                    v2_next;
  logic [V2_DEPTH-1:0][53:0]      v2_chain;
  logic [13:0]                    s_next;
  logic [S_DEPTH-1:0][13:0]       s_chain;
  logic [50:0]                    w_next;
  logic [S_DEPTH-1:0][50:0]       w_chain;
  logic [12:0]                    t2_next;
  logic [0:0][12:0]               t2_chain;
  logic [53:0]                    c_next;
  logic [0:0][53:0]               c_chain;
  logic [16:0]                    rsum_next;
  logic [RSUM_DEPTH-1:0][16:0]    rsum_chain;

  cdm_tile_delay #(.WIDTH(82), .DEPTH(GQ_DEPTH)) u_gq_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(GQ_WRITE % II)),
    .data_in (gq_next), .stages (gq_chain)
  );

  cdm_tile_delay #(.WIDTH(36), .DEPTH(1)) u_p_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(P_WRITE % II)),
    .data_in (p_next), .stages (p_chain)
  );

  cdm_tile_delay #(.WIDTH(13), .DEPTH(1)) u_t0_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(T0_WRITE % II)),
    .data_in (t0_next), .stages (t0_chain)
  );

  cdm_tile_delay #(.WIDTH(54), .DEPTH(V2_DEPTH)) u_v2_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(C4 % II)),
    .data_in (v2_next), .stages (v2_chain)
  );

  cdm_tile_delay #(.WIDTH(14), .DEPTH(S_DEPTH)) u_s_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(S_WRITE % II)),
    .data_in (s_next), .stages (s_chain)
  );

  cdm_tile_delay #(.WIDTH(51), .DEPTH(S_DEPTH)) u_w_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(S_WRITE % II)),
    .data_in (w_next), .stages (w_chain)
  );

  cdm_tile_delay #(.WIDTH(13), .DEPTH(1)) u_t2_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(T2_WRITE % II)),
    .data_in (t2_next), .stages (t2_chain)
  );

  cdm_tile_delay #(.WIDTH(54), .DEPTH(1)) u_c_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(C7 % II)),
    .data_in (c_next), .stages (c_chain)
  );

  cdm_tile_delay #(.WIDTH(17), .DEPTH(RSUM_DEPTH)) u_rsum_chain (
    .clk (datapath_clk), .rst_n (rst_n), .shift (phase == 3'(C7 % II)),
    .data_in (rsum_next), .stages (rsum_chain)
  );

  // Slot operands

  logic signed [17:0] slot_a [0:SLOTS-1];
  logic signed [17:0] slot_b [0:SLOTS-1];

  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    localparam int ISSUE = issue_at(slot_ready(n), n);
    localparam int ELEMENT = ISSUE / II;

    logic [1:0]           select;
    logic [RING_BITS-1:0] obstacle;
    logic [1:0]           major;
    logic [1:0]           axis_i;
    logic [1:0]           axis_j;
    logic signed [16:0]   d1 [0:2];
    logic signed [16:0]   d2 [0:2];
    logic signed [16:0]   r [0:2];

    assign select = ctrl_select[ELEMENT];
    assign obstacle = ctrl_ring[ELEMENT];
    assign major = link_major[select];
    assign axis_i = axis_next(major);
    assign axis_j = axis_next(axis_i);

    always_comb begin
      for (int c = 0; c < 3; c++) begin
        d1[c] = link_d[select][c];
        d2[c] = ring_d[obstacle][c];
        r[c] = 17'(ring_p[obstacle][c]) - 17'(link_p[select][c]);
      end
    end

    if (n < 4) begin : g_cross_d2
      // pair: (d2 x d1)_i and _j, link job: the squares of d1 and d1i d1j
      always_comb begin
        if (ctrl_link[ELEMENT]) begin
          slot_a[n] = 18'(d1[(n == 3) ? axis_i : n]);
          slot_b[n] = 18'(d1[(n == 3) ? axis_j : n]);
        end else begin
          case (n)
            0: begin
              slot_a[n] = 18'(d2[axis_j]);
              slot_b[n] = 18'(d1[major]);
            end
            1: begin
              slot_a[n] = 18'(d2[major]);
              slot_b[n] = 18'(d1[axis_j]);
            end
            2: begin
              slot_a[n] = 18'(d2[major]);
              slot_b[n] = 18'(d1[axis_i]);
            end
            default: begin
              slot_a[n] = 18'(d2[axis_i]);
              slot_b[n] = 18'(d1[major]);
            end
          endcase
        end
      end
    end else if (n < 8) begin : g_cross_r
      always_comb begin
        case (n)
          4: begin
            slot_a[n] = 18'(r[axis_j]);
            slot_b[n] = 18'(d1[major]);
          end
          5: begin
            slot_a[n] = 18'(r[major]);
            slot_b[n] = 18'(d1[axis_j]);
          end
          6: begin
            slot_a[n] = 18'(r[major]);
            slot_b[n] = 18'(d1[axis_i]);
          end
          default: begin
            slot_a[n] = 18'(r[axis_i]);
            slot_b[n] = 18'(d1[major]);
          end
        endcase
        if (ctrl_link[ELEMENT]) begin
          slot_a[n] = '0;
        end
      end
    end else if (n < 10) begin : g_square_e
      // first pair squares x and y, second pair squares z
      always_comb begin
        if (select[0]) begin
          slot_a[n] = (n == 8) ? 18'(d2[2]) : '0;
        end else begin
          slot_a[n] = 18'(d2[n - 8]);
        end
        slot_b[n] = slot_a[n];
      end
    end else if (n < 14) begin : g_metric
      localparam int STAGE = stage_of(GQ_WRITE, ISSUE);
      always_comb begin
        slot_a[n] = $signed(gq_chain[STAGE][(((n == 10) || (n == 12)) ? 0 : 18) +: 18]);
        case (n)
          10: slot_b[n] = $signed(link_h[select][0]);
          11: slot_b[n] = $signed(link_h[select][1]);
          12: slot_b[n] = $signed(link_h[select][1]);
          default: slot_b[n] = $signed(link_h[select][2]);
        endcase
      end
    end else if (n < 18) begin : g_ratio
      localparam int STAGE = stage_of(GQ_WRITE, ISSUE);
      localparam int OFFSET = (n - 14) * 18;
      always_comb begin
        slot_a[n] = $signed(gq_chain[STAGE][OFFSET +: 18]);
        slot_b[n] = $signed(p_chain[0][(((n == 14) || (n == 16)) ? 0 : 18) +: 18]);
      end
    end else if (n < 21) begin : g_obstacle_point
      always_comb begin
        slot_a[n] = $signed({5'd0, t0_chain[0]});
        slot_b[n] = 18'(d2[n - 18]);
      end
    end else if (n < 24) begin : g_project_link
      localparam int STAGE = stage_of(C4, ISSUE);
      always_comb begin
        slot_a[n] = $signed(v2_chain[STAGE][(n - 21) * 18 +: 18]);
        slot_b[n] = 18'(d1[n - 21]);
      end
    end else if (n < 27) begin : g_project_obstacle
      localparam int STAGE = stage_of(S_WRITE, ISSUE);
      always_comb begin
        slot_a[n] = 18'($signed(w_chain[STAGE][(n - 24) * 17 +: 17]));
        slot_b[n] = 18'(d2[n - 24]);
      end
    end else begin : g_closest
      localparam int STAGE = stage_of(S_WRITE, ISSUE);
      always_comb begin
        if (s_chain[STAGE][13]) begin
          slot_a[n] = $signed({5'd0, t2_chain[0]});
          slot_b[n] = 18'(d2[n - 27]);
        end else begin
          slot_a[n] = $signed({5'd0, s_chain[STAGE][12:0]});
          slot_b[n] = 18'(d1[n - 27]);
        end
      end
    end
  end

  // Multiplier pool and product capture

  logic signed [35:0] pool_product [0:MULTIPLIERS-1];

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_mul
    logic signed [17:0] operand_a;
    logic signed [17:0] operand_b;

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      for (int slot_phase = 0; slot_phase < II; slot_phase++) begin
        if ((slot_phase * MULTIPLIERS + k < SLOTS) && (phase == 3'(slot_phase))) begin
          operand_a = slot_a[slot_phase * MULTIPLIERS + k];
          operand_b = slot_b[slot_phase * MULTIPLIERS + k];
        end
      end
    end

    cdm_tile_mul u_mul (
      .clk       (datapath_clk),
      .rst_n     (rst_n),
      .operand_a (operand_a),
      .operand_b (operand_b),
      .product   (pool_product[k])
    );
  end

  for (genvar n = 0; n < SLOTS; n++) begin : g_capture
    localparam int TAKE = (issue_at(slot_ready(n), n) + 3) % II;
    localparam bit ROUNDED = ((n >= 18) && (n < 21)) || (n >= 27);

    logic signed [35:0] product;
    logic signed [35:0] taken;

    assign product = pool_product[n % MULTIPLIERS];

    // t and s products go to half-LSB points, rounded half away from zero
    if (ROUNDED) begin : g_round
      assign taken = product[35] ? -((-product + 36'sd1024) >>> 11) : (product + 36'sd1024) >>> 11;
    end else begin : g_plain
      assign taken = product;
    end

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[n] <= '0;
      end else if (phase == 3'(TAKE)) begin
        capture[n] <= taken;
      end
    end
  end

  // Cross products, link terms, metric and line-line ratio

  logic [1:0] combine1_select;
  logic [1:0] combine1_major;
  logic [34:0] square_by_axis [0:2];

  assign combine1_select = ctrl_select[C1 / II];
  assign combine1_major = link_major[combine1_select];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      square_by_axis[c] = capture[c][34:0];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      combine1 <= '0;
    end else if (phase == 3'(C1 % II)) begin
      if (ctrl_link[C1 / II]) begin
        combine1[0] <= square_by_axis[combine1_major] + square_by_axis[axis_next(combine1_major)];
        combine1[1] <= capture[3][34:0];
        combine1[2] <= square_by_axis[combine1_major]
                     + square_by_axis[axis_next(axis_next(combine1_major))];
        combine1[3] <= capture[0][34:0] + capture[1][34:0] + capture[2][34:0];
      end else begin
        combine1[0] <= capture[0][34:0] - capture[1][34:0];
        combine1[1] <= capture[2][34:0] - capture[3][34:0];
        combine1[2] <= capture[4][34:0] - capture[5][34:0];
        combine1[3] <= capture[6][34:0] - capture[7][34:0];
      end
    end
  end

  logic [1:0][17:0] g_mantissa;
  logic [5:0]       g_shift;
  logic [1:0][17:0] q_mantissa;
  logic [5:0]       q_shift;

  cdm_tile_normalize #(.WIDTH(35), .COUNT(2)) u_norm_g (
    .values    (combine1[1:0]),
    .mantissas (g_mantissa),
    .shift     (g_shift)
  );

  cdm_tile_normalize #(.WIDTH(35), .COUNT(2)) u_norm_q (
    .values    (combine1[3:2]),
    .mantissas (q_mantissa),
    .shift     (q_shift)
  );

  assign gq_next = {q_shift[4:0], g_shift[4:0], q_mantissa[1], q_mantissa[0], g_mantissa[1],
                    g_mantissa[0]};

  logic [1:0][35:0] combine2;
  logic [1:0][17:0] p_mantissa;
  logic [5:0]       p_shift;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      combine2 <= '0;
    end else if (phase == 3'(C2 % II)) begin
      combine2[0] <= capture[10] + capture[11];
      combine2[1] <= capture[12] + capture[13];
    end
  end

  cdm_tile_normalize #(.WIDTH(36), .COUNT(2)) u_norm_p (
    .values    (combine2),
    .mantissas (p_mantissa),
    .shift     (p_shift)
  );

  assign p_next = {p_mantissa[1], p_mantissa[0]};

  logic [35:0]       ratio_den;
  logic [35:0]       ratio_num;
  logic signed [5:0] ratio_exponent;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_den <= '0;
      ratio_num <= '0;
      ratio_exponent <= '0;
    end else if (phase == 3'(C3 % II)) begin
      ratio_den <= capture[14] + capture[15];
      ratio_num <= capture[16] + capture[17];
      ratio_exponent <= 6'(gq_chain[stage_of(GQ_WRITE, C3)][81:77])
                      - 6'(gq_chain[stage_of(GQ_WRITE, C3)][76:72]);
    end
  end

  // Divider, shared by t0, s and t2

  logic signed [37:0] divide_numerator;
  logic signed [5:0]  divide_exponent;
  logic [35:0]        divide_divisor;
  logic [12:0]        quotient;
  logic               quotient_below;
  logic               quotient_above;
  logic               quotient_zero;
  logic [35:0]        project_link_sum;
  logic [35:0]        project_obstacle_sum;

  always_comb begin
    divide_numerator = '0;
    divide_exponent = '0;
    divide_divisor = '0;
    if (phase == 3'(I1 % II)) begin
      divide_numerator = -38'($signed(ratio_num));
      divide_exponent = ratio_exponent;
      divide_divisor = ratio_den;
    end else if (phase == 3'(I2 % II)) begin
      divide_numerator = 38'($signed(project_link_sum));
      divide_exponent = -6'sd1;
      divide_divisor = 36'(link_a[ctrl_select[I2 / II]]);
    end else if (phase == 3'(I3 % II)) begin
      divide_numerator = 38'($signed(project_obstacle_sum));
      divide_exponent = 6'sd0;
      divide_divisor = 36'(ring_e[ctrl_ring[I3 / II]]);
    end
  end

  cdm_tile_div u_div (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .numerator (divide_numerator),
    .exponent  (divide_exponent),
    .divisor   (divide_divisor),
    .quotient  (quotient),
    .below     (quotient_below),
    .above     (quotient_above),
    .zero      (quotient_zero)
  );

  assign t0_next = quotient;
  assign t2_next = quotient;

  // Obstacle point, projection on the link, endpoint branch

  logic [1:0]           point_select;
  logic [RING_BITS-1:0] point_ring;

  assign point_select = ctrl_select[C4 / II];
  assign point_ring = ctrl_ring[C4 / II];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      v2_next[18 * c +: 18] = (18'(17'(ring_p[point_ring][c]) - 17'(link_p[point_select][c])) <<< 1)
                            + capture[18 + c][17:0];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      project_link_sum <= '0;
      project_obstacle_sum <= '0;
    end else begin
      if (phase == 3'(C5 % II)) begin
        project_link_sum <= capture[21] + capture[22] + capture[23];
      end
      if (phase == 3'(C6 % II)) begin
        project_obstacle_sum <= capture[24] + capture[25] + capture[26];
      end
    end
  end

  logic [1:0]           end_select;
  logic [RING_BITS-1:0] end_ring;
  logic                 endpoint_branch;

  assign end_select = ctrl_select[S_WRITE / II];
  assign end_ring = ctrl_ring[S_WRITE / II];
  assign endpoint_branch = quotient_below | quotient_above | quotient_zero;
  assign s_next = {endpoint_branch, quotient};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      w_next[17 * c +: 17] = 17'(link_p[end_select][c])
                           + (quotient_above ? link_d[end_select][c] : 17'sd0)
                           - 17'(ring_p[end_ring][c]);
    end
  end

  // Closest points, squared distance, square root and clearance

  logic [1:0]           close_select;
  logic [RING_BITS-1:0] close_ring;
  logic                 close_endpoint;
  logic [17:0]          margin;

  assign close_select = ctrl_select[C7 / II];
  assign close_ring = ctrl_ring[C7 / II];
  assign close_endpoint = s_chain[stage_of(S_WRITE, C7)][13];
  assign margin = ((link_bound[close_select] + ring_bound[close_ring]) >> 13) + 18'd2;
  assign rsum_next = 17'(link_radius[close_select]) + 17'(ring_radius[close_ring]) + 17'(margin);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (close_endpoint) begin
        c_next[18 * c +: 18] = capture[27 + c][17:0]
                             - (18'($signed(w_chain[stage_of(S_WRITE, C7)][17 * c +: 17])) <<< 1);
      end else begin
        c_next[18 * c +: 18] = v2_chain[stage_of(C4, C7)][18 * c +: 18] - capture[27 + c][17:0];
      end
    end
  end

  logic signed [17:0] square_operand;
  logic signed [35:0] square_product;
  logic [35:0]        square [0:2];
  logic [35:0]        distance_sum;
  logic [17:0]        root;

  always_comb begin
    square_operand = '0;
    for (int c = 0; c < 3; c++) begin
      if (phase == 3'((C7 + 1 + c) % II)) begin
        square_operand = $signed(c_chain[0][18 * c +: 18]);
      end
    end
  end

  cdm_tile_mul u_square (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .operand_a (square_operand),
    .operand_b (square_operand),
    .product   (square_product)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        square[c] <= '0;
      end
      distance_sum <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (phase == 3'((C7 + 4 + c) % II)) begin
          square[c] <= square_product;
        end
      end
      if (phase == 3'(SUM % II)) begin
        distance_sum <= square[0] + square[1] + square[2];
      end
    end
  end

  cdm_tile_sqrt u_sqrt (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .radicand (distance_sum),
    .root     (root)
  );

  logic signed [18:0] clearance;
  logic [1:0]         result_select;

  assign result_select = ctrl_select[OUT / II];
  assign clearance = 19'(root[17:1]) - 19'(rsum_chain[stage_of(C7, OUT)]);
  assign result_fire = (phase == 3'(OUT % II)) & ctrl_valid[OUT / II] & ~ctrl_link[OUT / II];
  assign result_link = {tile_id_q, result_select[0]};
  assign result_pose = link_pose[result_select];

  always_comb begin
    if (clearance > 19'sd32767) begin
      result_clear = 16'h7FFF;
    end else if (clearance < -19'sd32768) begin
      result_clear = 16'h8000;
    end else begin
      result_clear = clearance[15:0];
    end
  end

endmodule
