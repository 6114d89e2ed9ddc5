// Drops 14 fraction bits to nearest, ties away from zero, and adds an integer
module cdm_kin_round (
  input  logic signed [33:0] sum,
  input  logic signed [15:0] addend,
  output logic signed [19:0] result
);

  logic round_up;

  assign round_up = sum[13] & (~sum[33] | (|sum[12:0]));
  assign result = sum[33:14] + {{4{addend[15]}}, addend} + {19'd0, round_up};

endmodule
