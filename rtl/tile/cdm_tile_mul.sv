// 18 x 18 signed multiplier, operand registers and two pipeline stages.
// Radix-4 Booth recoding of op_b_reg gives nine partial products. The first stage reduces them
// with carry-save adders to a sum row and a carry row, and the second stage adds the two rows.
module cdm_tile_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] operand_a,
  input  logic signed [17:0] operand_b,
  output logic signed [35:0] product
);

  logic signed [17:0] op_a_reg;
  logic signed [17:0] op_b_reg;
  logic [71:0]        stage1_reg;
  logic signed [35:0] stage2_reg;

  // three rows to two, modulo 2^36
  function automatic logic [71:0] compress(logic [35:0] a, logic [35:0] b, logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Booth digits
  // A row is kept to its 19 bits with the sign bit inverted, and the constant row adds the
  // -2^18 of every row once, so that no row is sign-extended to the full width.
  localparam logic [35:0] SIGN_OFFSET = 36'hAAAAC0000;

  logic [18:0] recoded;
  logic [35:0] partial [0:8];
  logic [35:0] negation;

  assign recoded = {op_b_reg, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic [2:0]         digit;
    logic signed [18:0] magnitude;
    logic               negative;
    logic [18:0]        row;

    assign digit = recoded[2 * i +: 3];
    assign negative = digit[2] & ~(digit[1] & digit[0]);

    always_comb begin
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 19'(op_a_reg);
        3'b011, 3'b100: magnitude = 19'(op_a_reg) <<< 1;
        default: magnitude = '0;
      endcase
    end

    // a negative digit takes the inverted row here and its +1 in the negation row
    assign row = negative ? ~magnitude : magnitude;
    assign partial[i] = 36'({~row[18], row[17:0]}) << (2 * i);
    assign negation[2 * i] = negative;
    assign negation[2 * i + 1] = 1'b0;
  end

  assign negation[35:18] = SIGN_OFFSET[35:18];

  // carry-save tree, ten rows to seven, five, four, three and two
  logic [71:0] level1 [0:2];
  logic [71:0] level2 [0:1];
  logic [71:0] level3;
  logic [71:0] level4;
  logic [71:0] level5;

  assign level1[0] = compress(partial[0], partial[1], partial[2]);
  assign level1[1] = compress(partial[3], partial[4], partial[5]);
  assign level1[2] = compress(partial[6], partial[7], partial[8]);
  assign level2[0] = compress(level1[0][35:0], level1[0][71:36], level1[1][35:0]);
  assign level2[1] = compress(level1[1][71:36], level1[2][35:0], level1[2][71:36]);
  assign level3 = compress(level2[0][35:0], level2[0][71:36], negation);
  assign level4 = compress(level2[1][35:0], level2[1][71:36], level3[35:0]);
  assign level5 = compress(level4[35:0], level4[71:36], level3[71:36]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_a_reg <= '0;
      op_b_reg <= '0;
      stage1_reg <= '0;
      stage2_reg <= '0;
    end else begin
      op_a_reg <= operand_a;
      op_b_reg <= operand_b;
      stage1_reg <= level5;
      stage2_reg <= $signed(stage1_reg[71:36] + stage1_reg[35:0]);
    end
  end

  assign product = stage2_reg;

endmodule
