// Carry-select adder and subtractor, split in two halves for a short carry path
module cdm_kin_add_select #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  output logic [WIDTH-1:0] sum
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [WIDTH-1:0] operand;
  logic [LOW:0]     low_sum;
  logic [HIGH-1:0]  high_sum_carry;
  logic [HIGH-1:0]  high_sum_plain;

  assign operand = subtract ? ~b : b;
  assign low_sum = {1'b0, a[LOW-1:0]} + {1'b0, operand[LOW-1:0]} + {{LOW{1'b0}}, subtract};
  assign high_sum_carry = a[WIDTH-1:LOW] + operand[WIDTH-1:LOW] + {{(HIGH-1){1'b0}}, 1'b1};
  assign high_sum_plain = a[WIDTH-1:LOW] + operand[WIDTH-1:LOW];
  assign sum = {low_sum[LOW] ? high_sum_carry : high_sum_plain, low_sum[LOW-1:0]};

endmodule
