// Reset synchronizer with an extra clocked copy for SRAM pin registers
module cdm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic srst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Stage 3 has no asynchronous reset on purpose. Its output is a synchronous
  // clear, so it must change only on clk to keep the SRAM pin registers clean.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // scan controls both resets directly
  assign rst_n_out  = test_mode ? rst_n_in : stage2;
  assign srst_n_out = test_mode ? rst_n_in : stage3;

endmodule
