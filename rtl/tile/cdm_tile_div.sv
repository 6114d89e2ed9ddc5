// Pipelined clamped divider, quotient = round(4096 * numerator * 2^exponent / divisor), 0 to 4096.
// The divisor is cut to 18 significant bits and the numerator aligned to it, then 13 restoring
// steps run two to a cycle. The result appears 9 cycles after the operands.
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

  logic [36:0]        a_numerator;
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
      a_numerator <= numerator[36:0];
      a_exponent <= exponent;
      a_divisor <= divisor;
      a_divisor_length <= divisor_length;
      a_numerator_length <= numerator_length;
      a_zero <= (divisor == '0);
      a_negative <= numerator[37];
    end
  end

  // Alignment of both operands. A negative numerator only needs its flag, because the result is
  // then forced to zero, so the numerator is shifted as an unsigned value. A zero numerator is
  // never a high clamp, however far it would be shifted.
  logic signed [7:0] divisor_shift;
  logic signed [7:0] align;
  logic [17:0]       divisor_mantissa;
  logic [18:0]       dividend;

  always_comb begin
    divisor_shift = $signed({2'b00, a_divisor_length}) - 8'sd18;
    align = 8'(a_exponent) - divisor_shift;
    if (divisor_shift >= 0) begin
      divisor_mantissa = 18'(a_divisor >> divisor_shift);
    end else begin
      divisor_mantissa = 18'(a_divisor << (-divisor_shift));
    end
    if (align > 8'sd18) begin
      dividend = '0;
    end else if (align >= 0) begin
      dividend = 19'(a_numerator << align);
    end else begin
      dividend = 19'(a_numerator >> (-align));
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
      b_divisor <= divisor_mantissa;
      b_zero <= a_zero;
      b_negative <= a_negative;
      b_above <= (a_numerator_length != 6'd0)
               & (($signed({2'b00, a_numerator_length}) + align) > 8'sd18);
    end
  end

  // restoring steps, two per stage, the last step with the rounding
  logic [18:0] remainder [0:6];
  logic [12:0] bits [0:6];
  logic [17:0] stage_divisor [0:6];
  logic        stage_zero [0:6];
  logic        stage_negative [0:6];
  logic        stage_above [0:6];

  assign remainder[0] = b_remainder;
  assign bits[0] = '0;
  assign stage_divisor[0] = b_divisor;
  assign stage_zero[0] = b_zero;
  assign stage_negative[0] = b_negative;
  assign stage_above[0] = b_above | (b_remainder >= 19'(b_divisor));

  // one subtractor a step: its borrow tells whether the divisor fits
  for (genvar g = 0; g < 6; g++) begin : g_stage
    logic [18:0] shifted_high;
    logic [19:0] trial_high;
    logic        fits_high;
    logic [18:0] remainder_high;
    logic [18:0] shifted_low;
    logic [19:0] trial_low;
    logic        fits_low;

    assign shifted_high = remainder[g] << 1;
    assign trial_high = {1'b0, shifted_high} - {2'b00, stage_divisor[g]};
    assign fits_high = ~trial_high[19];
    assign remainder_high = fits_high ? trial_high[18:0] : shifted_high;
    assign shifted_low = remainder_high << 1;
    assign trial_low = {1'b0, shifted_low} - {2'b00, stage_divisor[g]};
    assign fits_low = ~trial_low[19];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[g+1] <= '0;
        bits[g+1] <= '0;
        stage_divisor[g+1] <= '0;
        stage_zero[g+1] <= 1'b0;
        stage_negative[g+1] <= 1'b0;
        stage_above[g+1] <= 1'b0;
      end else begin
        remainder[g+1] <= fits_low ? trial_low[18:0] : shifted_low;
        bits[g+1] <= {bits[g][10:0], fits_high, fits_low};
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
    last_remainder = remainder[6] << 1;
    last_bits = bits[6] << 1;
    if (last_remainder >= 19'(stage_divisor[6])) begin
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
      zero <= stage_zero[6];
      below <= ~stage_zero[6] & stage_negative[6];
      above <= ~stage_zero[6] & ~stage_negative[6] & stage_above[6];
      if (stage_zero[6] | stage_negative[6]) begin
        quotient <= '0;
      end else if (stage_above[6]) begin
        quotient <= 13'd4096;
      end else begin
        quotient <= rounded[12:0];
      end
    end
  end

endmodule
