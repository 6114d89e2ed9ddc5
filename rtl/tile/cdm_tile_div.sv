// Pipelined clamped divider: quotient = round(4096 * numerator * 2^exponent / divisor) in [0, 4096].
// The divisor is cut to 18 significant bits and the numerator aligned to it, then 13 restoring
// steps run one to a cycle. The result appears 16 cycles after the operands.
module cdm_tile_div (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [37:0] numerator,
  input  logic signed [5:0]  exponent,
  input  logic [35:0]        divisor,
  output logic [12:0]        quotient,
  output logic               below,
  output logic               above,
  output logic               zero
);

  // operand lengths
  logic [5:0] divisor_length;
  logic [5:0] numerator_length;

  always_comb begin
    divisor_length = '0;
    numerator_length = '0;
    for (int b = 0; b < 36; b++) begin
      if (divisor[b]) begin
        divisor_length = 6'(b + 1);
      end
    end
    for (int b = 0; b < 37; b++) begin
      if (numerator[b]) begin
        numerator_length = 6'(b + 1);
      end
    end
  end

  logic signed [37:0] a_numerator;
  logic signed [5:0]  a_exponent;
  logic [35:0]        a_divisor;
  logic [5:0]         a_divisor_length;
  logic [5:0]         a_numerator_length;
  logic               a_zero;
  logic               a_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_numerator <= '0;
      a_exponent <= '0;
      a_divisor <= '0;
      a_divisor_length <= '0;
      a_numerator_length <= '0;
      a_zero <= 1'b0;
      a_negative <= 1'b0;
    end else begin
      a_numerator <= numerator;
      a_exponent <= exponent;
      a_divisor <= divisor;
      a_divisor_length <= divisor_length;
      a_numerator_length <= numerator_length;
      a_zero <= (divisor == '0);
      a_negative <= numerator[37];
    end
  end

  // alignment of both operands, shift amounts first
  logic signed [7:0] divisor_shift;
  logic signed [7:0] align;
  logic [17:0]       divisor_mantissa;

  always_comb begin
    divisor_shift = $signed({2'b00, a_divisor_length}) - 8'sd18;
    align = 8'(a_exponent) - divisor_shift;
    if (divisor_shift >= 0) begin
      divisor_mantissa = 18'(a_divisor >> divisor_shift);
    end else begin
      divisor_mantissa = 18'(a_divisor << (-divisor_shift));
    end
  end

  logic signed [37:0] s_numerator;
  logic signed [7:0]  s_align;
  logic               s_overflow;
  logic [17:0]        s_divisor;
  logic               s_zero;
  logic               s_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_numerator <= '0;
      s_align <= '0;
      s_overflow <= 1'b0;
      s_divisor <= '0;
      s_zero <= 1'b0;
      s_negative <= 1'b0;
    end else begin
      s_numerator <= a_numerator;
      s_align <= align;
      s_overflow <= ($signed({2'b00, a_numerator_length}) + align) > 8'sd18;
      s_divisor <= divisor_mantissa;
      s_zero <= a_zero;
      s_negative <= a_negative;
    end
  end

  logic [18:0] dividend;

  always_comb begin
    if (s_align > 8'sd18) begin
      dividend = '0;
    end else if (s_align >= 0) begin
      dividend = 19'(s_numerator << s_align);
    end else begin
      dividend = 19'(s_numerator >>> (-s_align));
    end
  end

  logic [18:0] b_remainder;
  logic [17:0] b_divisor;
  logic        b_zero;
  logic        b_negative;
  logic        b_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_remainder <= '0;
      b_divisor <= '0;
      b_zero <= 1'b0;
      b_negative <= 1'b0;
      b_above <= 1'b0;
    end else begin
      b_remainder <= dividend;
      b_divisor <= s_divisor;
      b_zero <= s_zero;
      b_negative <= s_negative;
      b_above <= s_overflow;
    end
  end

  // restoring steps, one per stage, the last stage with the rounding
  logic [18:0] remainder [0:12];
  logic [12:0] bits [0:12];
  logic [17:0] stage_divisor [0:12];
  logic        stage_zero [0:12];
  logic        stage_negative [0:12];
  logic        stage_above [0:12];

  assign remainder[0] = b_remainder;
  assign bits[0] = '0;
  assign stage_divisor[0] = b_divisor;
  assign stage_zero[0] = b_zero;
  assign stage_negative[0] = b_negative;
  assign stage_above[0] = b_above | (b_remainder >= 19'(b_divisor));

  for (genvar g = 0; g < 12; g++) begin : g_stage
    logic [18:0] shifted;
    logic        fits;

    assign shifted = remainder[g] << 1;
    assign fits = (shifted >= 19'(stage_divisor[g]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[g+1] <= '0;
        bits[g+1] <= '0;
        stage_divisor[g+1] <= '0;
        stage_zero[g+1] <= 1'b0;
        stage_negative[g+1] <= 1'b0;
        stage_above[g+1] <= 1'b0;
      end else begin
        remainder[g+1] <= fits ? shifted - 19'(stage_divisor[g]) : shifted;
        bits[g+1] <= {bits[g][11:0], fits};
        stage_divisor[g+1] <= stage_divisor[g];
        stage_zero[g+1] <= stage_zero[g];
        stage_negative[g+1] <= stage_negative[g];
        stage_above[g+1] <= stage_above[g];
      end
    end
  end

  logic [18:0] last_remainder;
  logic [12:0] last_bits;
  logic [13:0] rounded;

  always_comb begin
    last_remainder = remainder[12] << 1;
    last_bits = bits[12] << 1;
    if (last_remainder >= 19'(stage_divisor[12])) begin
      last_bits[0] = 1'b1;
    end
    rounded = (14'(last_bits) + 14'd1) >> 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
      below <= 1'b0;
      above <= 1'b0;
      zero <= 1'b0;
    end else begin
      zero <= stage_zero[12];
      below <= ~stage_zero[12] & stage_negative[12];
      above <= ~stage_zero[12] & ~stage_negative[12] & stage_above[12];
      if (stage_zero[12] | stage_negative[12]) begin
        quotient <= '0;
      end else if (stage_above[12]) begin
        quotient <= 13'd4096;
      end else begin
        quotient <= rounded[12:0];
      end
    end
  end

endmodule
