// Signed 16 x 16 multiplier, two stages between its input and output registers
module cdm_kin_mul16 (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [23:0] high_q;
  logic signed [23:0] low_q;
  logic signed [23:0] high;
  logic signed [23:0] low;

  // operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // split on the upper and lower byte of b
  assign high = a_q * $signed(b_q[15:8]);
  // the low byte is unsigned, and a times 255 still fits 24 bits
  assign low = 24'(a_q * $signed({1'b0, b_q[7:0]}));

  always_ff @(posedge clk) begin
    high_q <= high;
    low_q <= low;
  end

  // recombine
  always_ff @(posedge clk) begin
    product <= {high_q, 8'd0} + {{8{low_q[23]}}, low_q};
  end

endmodule
