// Slow and stop thresholds of the eight links, held until the next start
module cdm_kin_thresholds (
  input  logic               clk,
  input  logic               gate_clk,
  input  logic               gate_enable,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               clear,
  input  logic               term_valid,
  input  logic               term_last,
  input  logic signed [17:0] term,
  input  logic signed [15:0] base_slow,
  input  logic signed [15:0] base_stop,
  output logic        [255:0] thresholds,
  output logic               thr_valid
);

  logic               valid_q;
  logic               last_q;
  logic signed [17:0] term_q;
  logic signed [18:0] slow_sum;
  logic signed [18:0] stop_sum;
  logic signed [15:0] slow;
  logic signed [15:0] stop;
  logic               shift_clk;

  // rounded speed times stopping time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= term_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= term_last;
    term_q <= term;
  end

  // add the bases and saturate
  assign slow_sum = 19'(term_q) + 19'(base_slow);
  assign stop_sum = 19'(term_q) + 19'(base_stop);
  assign slow = (slow_sum > 19'sd32767) ? 16'sh7fff : ((slow_sum < -19'sd32768) ? 16'sh8000 : slow_sum[15:0]);
  assign stop = (stop_sum > 19'sd32767) ? 16'sh7fff : ((stop_sum < -19'sd32768) ? 16'sh8000 : stop_sum[15:0]);

  // links arrive in order 0 to 7, so they shift in from the top
  cdm_clock_gate u_shift_gate (
    .clk         (gate_clk),
    .enable      (gate_enable && valid_q),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    thresholds <= {stop, slow, thresholds[255:32]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_valid <= 1'b0;
    end else if (clear) begin
      thr_valid <= 1'b0;
    end else if (valid_q && last_q) begin
      thr_valid <= 1'b1;
    end
  end

endmodule
