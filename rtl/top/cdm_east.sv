// East output registers, flags and fault bits
module cdm_east (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         start,
  input  logic         outputs_clear,
  input  logic         pose0_solved,
  input  logic         all_solved,
  input  logic         thr_valid,
  input  logic [255:0] thresholds,
  input  logic [127:0] current_minimum,
  input  logic [127:0] all_minimum,
  output logic         cycle_done,

  input  logic         overrun,
  input  logic         incomplete,
  input  logic         count_fault,
  input  logic         geometry_fault,
  input  logic         obstacle_fault,
  input  logic         configured,

  output logic [127:0] east_cur_dist,
  output logic [7:0]   east_cur_slow,
  output logic [7:0]   east_cur_stop,
  output logic         east_cur_valid,
  output logic [127:0] east_all_dist,
  output logic [7:0]   east_all_slow,
  output logic [7:0]   east_all_stop,
  output logic         east_all_valid,
  output logic [3:0]   east_fault
);

  // one update of each kind per servo cycle
  logic current_done;
  logic all_done;
  logic current_update;
  logic all_update;

  assign current_update = pose0_solved & thr_valid & ~current_done;
  assign all_update     = all_solved & thr_valid & ~all_done & current_done;
  assign cycle_done     = all_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_done <= 1'b1;
      all_done     <= 1'b1;
    end else if (start) begin
      current_done <= 1'b0;
      all_done     <= 1'b0;
    end else begin
      current_done <= current_done | current_update;
      all_done     <= all_done | all_update;
    end
  end

  // flags
  logic [7:0] current_slow;
  logic [7:0] current_stop;
  logic [7:0] all_slow;
  logic [7:0] all_stop;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      current_slow[l] = $signed(current_minimum[16 * l +: 16]) < $signed(thresholds[32 * l +: 16]);
      current_stop[l] = $signed(current_minimum[16 * l +: 16]) < $signed(thresholds[32 * l + 16 +: 16]);
      all_slow[l]     = $signed(all_minimum[16 * l +: 16]) < $signed(thresholds[32 * l +: 16]);
      all_stop[l]     = $signed(all_minimum[16 * l +: 16]) < $signed(thresholds[32 * l + 16 +: 16]);
    end
  end

  // current-pose outputs
  logic current_clock;

  cdm_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_update | outputs_clear | ~rst_n),
    .test_enable (test_mode | scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock or negedge rst_n) begin
    if (!rst_n) begin
      east_cur_dist  <= '0;
      east_cur_slow  <= '0;
      east_cur_stop  <= '0;
      east_cur_valid <= 1'b0;
    end else if (outputs_clear) begin
      east_cur_dist  <= '0;
      east_cur_slow  <= '0;
      east_cur_stop  <= '0;
      east_cur_valid <= 1'b0;
    end else begin
      east_cur_dist  <= current_minimum;
      east_cur_slow  <= current_slow;
      east_cur_stop  <= current_stop;
      east_cur_valid <= 1'b1;
    end
  end

  // all-pose outputs
  logic all_clock;

  cdm_clock_gate u_all_gate (
    .clk         (clk),
    .enable      (all_update | outputs_clear | ~rst_n),
    .test_enable (test_mode | scan_en),
    .gated_clk   (all_clock)
  );

  always_ff @(posedge all_clock or negedge rst_n) begin
    if (!rst_n) begin
      east_all_dist  <= '0;
      east_all_slow  <= '0;
      east_all_stop  <= '0;
      east_all_valid <= 1'b0;
    end else if (outputs_clear) begin
      east_all_dist  <= '0;
      east_all_slow  <= '0;
      east_all_stop  <= '0;
      east_all_valid <= 1'b0;
    end else begin
      east_all_dist  <= all_minimum;
      east_all_slow  <= all_slow;
      east_all_stop  <= all_stop;
      east_all_valid <= 1'b1;
    end
  end

  // faults
  logic obstacle_fault_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obstacle_fault_taken <= 1'b0;
      east_fault           <= 4'b1000;
    end else begin
      if (all_update) begin
        obstacle_fault_taken <= obstacle_fault;
      end
      east_fault <= {~configured, configured & (count_fault | geometry_fault | obstacle_fault_taken), incomplete, overrun};
    end
  end

endmodule
