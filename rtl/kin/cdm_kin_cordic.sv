// Iterative CORDIC for cosine and sine of an angle per turn.
// The load folds the quadrant out of the angle and does step 0, and each
// following cycle does one shift-add step. The result is rounded to Q2.14
// and turned back by the quadrant when the next load starts.
module cdm_kin_cordic (
  input  logic               clk,
  input  logic               gate_clk,
  input  logic               gate_enable,
  input  logic               test_enable,
  input  logic               load,
  input  logic               run,
  input  logic               capture,
  input  logic        [15:0] angle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // start vector 2^18 / K, with K the gain of 16 steps
  localparam logic signed [19:0] X_START = 20'sd159188;
  localparam logic signed [18:0] ATAN_FIRST = 19'sd131072;

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [18:0] z;
  logic        [1:0]  quadrant;
  logic        [3:0]  step;

  logic signed [18:0] z_start;
  logic               start_up;
  logic               step_up;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [18:0] atan_step;

  // residual within 45 degrees, in 2^-20 turn
  assign z_start = {angle[13], angle[13:0], 4'd0};
  assign start_up = ~z_start[18];

  assign step_up = ~z[18];
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_comb begin
    case (step)
      4'd1:    atan_step = 19'sd77376;
      4'd2:    atan_step = 19'sd40884;
      4'd3:    atan_step = 19'sd20753;
      4'd4:    atan_step = 19'sd10417;
      4'd5:    atan_step = 19'sd5213;
      4'd6:    atan_step = 19'sd2607;
      4'd7:    atan_step = 19'sd1304;
      4'd8:    atan_step = 19'sd652;
      4'd9:    atan_step = 19'sd326;
      4'd10:   atan_step = 19'sd163;
      4'd11:   atan_step = 19'sd81;
      4'd12:   atan_step = 19'sd41;
      4'd13:   atan_step = 19'sd20;
      4'd14:   atan_step = 19'sd10;
      default: atan_step = 19'sd5;
    endcase
  end

  // one step, with carry-select adders to fit the shifter and adder in a cycle
  logic [19:0] x_next;
  logic [19:0] y_next;
  logic [18:0] z_next;

  cdm_kin_add_select #(.WIDTH(20)) u_x_step (
    .a        (x),
    .b        (y_shifted),
    .invert   (step_up),
    .carry_in (step_up),
    .sum      (x_next)
  );

  cdm_kin_add_select #(.WIDTH(20)) u_y_step (
    .a        (y),
    .b        (x_shifted),
    .invert   (!step_up),
    .carry_in (!step_up),
    .sum      (y_next)
  );

  cdm_kin_add_select #(.WIDTH(19)) u_z_step (
    .a        (z),
    .b        (atan_step),
    .invert   (step_up),
    .carry_in (step_up),
    .sum      (z_next)
  );

  // Load with step 0, then one step a cycle. The step count is kept here
  // rather than taken from the sequencer, so that its register can be placed
  // next to the shifters it selects.
  logic step_clk;

  cdm_clock_gate u_step_gate (
    .clk         (gate_clk),
    .enable      (gate_enable && (load || run)),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load) begin
      step <= 4'd1;
      x <= X_START;
      y <= start_up ? X_START : -X_START;
      z <= start_up ? z_start - ATAN_FIRST : z_start + ATAN_FIRST;
      quadrant <= angle[15:14] + {1'b0, angle[13]};
    end else begin
      step <= step + 4'd1;
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // Round to Q2.14, ties away from zero, and turn by the quadrant. One adder
  // does the round-up and the negation, because -round(v) is ~v[19:4] plus
  // the inverse of the round-up bit.
  logic               x_round_up;
  logic               y_round_up;
  logic               swap;
  logic               cosine_negate;
  logic               sine_negate;
  logic signed [19:0] cosine_source;
  logic signed [19:0] sine_source;
  logic               cosine_round_up;
  logic               sine_round_up;
  logic        [15:0] cosine_next;
  logic        [15:0] sine_next;

  assign x_round_up = x[3] & (~x[19] | (|x[2:0]));
  assign y_round_up = y[3] & (~y[19] | (|y[2:0]));

  assign swap = quadrant[0];
  assign cosine_negate = quadrant[0] ^ quadrant[1];
  assign sine_negate = quadrant[1];
  assign cosine_source = swap ? y : x;
  assign sine_source = swap ? x : y;
  assign cosine_round_up = swap ? y_round_up : x_round_up;
  assign sine_round_up = swap ? x_round_up : y_round_up;

  cdm_kin_add_select #(.WIDTH(16)) u_cosine_round (
    .a        (16'd0),
    .b        (cosine_source[19:4]),
    .invert   (cosine_negate),
    .carry_in (cosine_negate ^ cosine_round_up),
    .sum      (cosine_next)
  );

  cdm_kin_add_select #(.WIDTH(16)) u_sine_round (
    .a        (16'd0),
    .b        (sine_source[19:4]),
    .invert   (sine_negate),
    .carry_in (sine_negate ^ sine_round_up),
    .sum      (sine_next)
  );

  logic output_clk;

  cdm_clock_gate u_output_gate (
    .clk         (gate_clk),
    .enable      (gate_enable && capture),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cosine <= cosine_next;
    sine <= sine_next;
  end

endmodule
