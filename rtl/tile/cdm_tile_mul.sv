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
  logic signed [71:0] stage1_reg;
  logic signed [35:0] stage2_reg;

  // Booth digits
  logic [18:0]        recoded;
  logic signed [35:0] partial [0:8];
  logic [35:0]        row [0:13];

  assign recoded = {op_b_reg, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic [2:0]         digit;
    logic signed [18:0] multiple;

    assign digit = recoded[2 * i +: 3];

    always_comb begin
      case (digit)
        3'b001, 3'b010: multiple = 19'(op_a_reg);
        3'b011: multiple = 19'(op_a_reg) <<< 1;
        3'b100: multiple = -(19'(op_a_reg) <<< 1);
        3'b101, 3'b110: multiple = -19'(op_a_reg);
        default: multiple = '0;
      endcase
    end

    assign partial[i] = 36'(multiple) <<< (2 * i);
  end

  // carry-save tree, nine rows to two
  for (genvar i = 0; i < 9; i++) begin : g_row
    assign row[i] = partial[i];
  end

  for (genvar i = 0; i < 7; i++) begin : g_compress
    localparam int A = (i < 3) ? 3 * i : ((i < 5) ? 9 + 2 * (i - 3) : ((i == 5) ? 13 : 15));
    if (i < 3) begin : g_first
      cdm_tile_mul_csa u_csa (.a(row[A]), .b(row[A + 1]), .c(row[A + 2]), .sum(row[9 + 2 * i - 0]), .carry(row[10 + 2 * i]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_a_reg <= '0;
      op_b_reg <= '0;
      stage1_reg <= '0;
      stage2_reg <= '0;
    end else begin
      op_a_reg <= operand_a;
      op_b_reg <= operand_b;
      stage1_reg <= {high_sum, low_sum};
      stage2_reg <= stage1_reg[71:36] + stage1_reg[35:0];
    end
  end

  assign product = stage2_reg;

endmodule
