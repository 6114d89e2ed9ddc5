// Common-exponent rounding of a vector to 18-bit signed mantissas
module cdm_tile_normalize #(
  parameter int WIDTH = 36,
  parameter int COUNT = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  output logic [COUNT-1:0][17:0]      mantissas,
  output logic [5:0]                  shift
);

  logic [WIDTH-1:0] pattern;
  logic [6:0]       length;

  // significant bits of the largest magnitude, without the sign
  always_comb begin
    pattern = '0;
    for (int n = 0; n < COUNT; n++) begin
      pattern = pattern | (values[n] ^ {WIDTH{values[n][WIDTH-1]}});
    end
    length = '0;
    for (int b = 0; b < WIDTH; b++) begin
      if (pattern[b]) begin
        length = 7'(b + 1);
      end
    end
    shift = (length > 7'd16) ? 6'(length - 7'd16) : 6'd0;
  end

  // round half away from zero: a negative tie rounds down
  for (genvar n = 0; n < COUNT; n++) begin : g_round
    logic signed [WIDTH-1:0] value;
    logic signed [WIDTH:0]   halved;
    logic                    sticky;
    logic                    tie_negative;
    logic signed [WIDTH:0]   rounded;

    assign value = $signed(values[n]);

    always_comb begin
      if (shift == 6'd0) begin
        halved = (WIDTH+1)'(value) <<< 1;
        sticky = 1'b0;
      end else begin
        halved = (WIDTH+1)'(value >>> (shift - 6'd1));
        sticky = |(values[n] & ((WIDTH'(1) << (shift - 6'd1)) - WIDTH'(1)));
      end
      tie_negative = value[WIDTH-1] & halved[0] & ~sticky;
      rounded = (halved + (WIDTH+1)'(1) - (WIDTH+1)'(tie_negative)) >>> 1;
    end

    assign mantissas[n] = rounded[17:0];
  end

endmodule
