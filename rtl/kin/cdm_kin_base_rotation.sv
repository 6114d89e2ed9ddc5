// Base orientation Rz(90 kz) Ry(90 ky) Rx(90 kx), entry (row, column) at bit 16 (3 row + column)
module cdm_kin_base_rotation (
  input  logic [5:0]   codes,
  output logic [143:0] rotation
);

  logic [1:0]  kx;
  logic [1:0]  ky;
  logic [1:0]  kz;
  logic [17:0] turn_z;
  logic [17:0] turn_y;
  logic [1:0]  cosine_z;
  logic [1:0]  sine_z;
  logic [1:0]  minus_sine_z;

  assign kx = codes[1:0];
  assign ky = codes[3:2];
  assign kz = codes[5:4];

  // quarter turn about z, entries 0, 1 or -1 in two bits
  assign cosine_z = kz[0] ? 2'b00 : (kz[1] ? 2'b11 : 2'b01);
  assign sine_z = kz[0] ? (kz[1] ? 2'b11 : 2'b01) : 2'b00;
  assign minus_sine_z = kz[0] ? (kz[1] ? 2'b01 : 2'b11) : 2'b00;

  assign turn_z = {2'b01, 2'b00, 2'b00,
                   2'b00, cosine_z, sine_z,
                   2'b00, minus_sine_z, cosine_z};

  // quarter turns about y, then about x, as signed column swaps
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      turn_y[6 * row + 2 +: 2] = turn_z[6 * row + 2 +: 2];
      case (ky)
        2'd0: begin
          turn_y[6 * row +: 2] = turn_z[6 * row +: 2];
          turn_y[6 * row + 4 +: 2] = turn_z[6 * row + 4 +: 2];
        end
        2'd1: begin
          turn_y[6 * row +: 2] = -turn_z[6 * row + 4 +: 2];
          turn_y[6 * row + 4 +: 2] = turn_z[6 * row +: 2];
        end
        2'd2: begin
          turn_y[6 * row +: 2] = -turn_z[6 * row +: 2];
          turn_y[6 * row + 4 +: 2] = -turn_z[6 * row + 4 +: 2];
        end
        default: begin
          turn_y[6 * row +: 2] = turn_z[6 * row + 4 +: 2];
          turn_y[6 * row + 4 +: 2] = -turn_z[6 * row +: 2];
        end
      endcase
    end
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      rotation[48 * row +: 16] = {turn_y[6 * row +: 2], 14'd0};
      case (kx)
        2'd0: begin
          rotation[48 * row + 16 +: 16] = {turn_y[6 * row + 2 +: 2], 14'd0};
          rotation[48 * row + 32 +: 16] = {turn_y[6 * row + 4 +: 2], 14'd0};
        end
        2'd1: begin
          rotation[48 * row + 16 +: 16] = {turn_y[6 * row + 4 +: 2], 14'd0};
          rotation[48 * row + 32 +: 16] = {2'b00 - turn_y[6 * row + 2 +: 2], 14'd0};
        end
        2'd2: begin
          rotation[48 * row + 16 +: 16] = {2'b00 - turn_y[6 * row + 2 +: 2], 14'd0};
          rotation[48 * row + 32 +: 16] = {2'b00 - turn_y[6 * row + 4 +: 2], 14'd0};
        end
        default: begin
          rotation[48 * row + 16 +: 16] = {2'b00 - turn_y[6 * row + 4 +: 2], 14'd0};
          rotation[48 * row + 32 +: 16] = {turn_y[6 * row + 2 +: 2], 14'd0};
        end
      endcase
    end
  end

endmodule
