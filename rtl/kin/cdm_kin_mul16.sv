// Signed 16 x 16 multiplier, two stages between its input and output registers
module cdm_kin_mul16 (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [35:0] wide_product;

  // The tile's Booth multiplier has the same three register stages. An array
  // multiplier in the first stage missed the slow corner by about 1 ns.
  cdm_tile_mul u_booth (
    .clk       (clk),
    .rst_n     (1'b1),
    .operand_a (18'(a)),
    .operand_b (18'(b)),
    .product   (wide_product)
  );

  assign product = wide_product[31:0];

endmodule
