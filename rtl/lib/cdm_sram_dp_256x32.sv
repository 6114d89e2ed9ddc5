// Two-port SRAM, writes on port A (hclk), reads on port B (clk)
module cdm_sram_dp_256x32 (
  input  logic        write_clk,
  input  logic        write_srst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_srst_n,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_pin;
  logic [7:0]  write_address_pin;
  logic [31:0] write_data_pin;
  logic        read_pin;
  logic [7:0]  read_address_pin;
  logic [31:0] data_out;

  // port A pin registers
  always_ff @(posedge write_clk) begin
    if (!write_srst_n) begin
      write_pin <= 1'b0;
    end else begin
      write_pin <= write_enable;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address_pin <= write_address;
    write_data_pin    <= write_data;
  end

  // port B pin registers
  always_ff @(posedge read_clk) begin
    if (!read_srst_n) begin
      read_pin <= 1'b0;
    end else begin
      read_pin <= read_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    read_address_pin <= read_address;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (write_clk),
    .A_MEN       (write_pin),
    .A_WEN       (write_pin),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_pin),
    .A_DIN       (write_data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (read_clk),
    .B_MEN       (read_pin),
    .B_WEN       (1'b0),
    .B_REN       (read_pin),
    .B_ADDR      (read_address_pin),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (data_out),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // read capture
  always_ff @(posedge read_clk) begin
    read_data <= data_out;
  end

endmodule
