// Shift chain that moves one step per edge of its window clock
module cdm_tile_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [WIDTH-1:0]             data_in,
  output logic [DEPTH-1:0][WIDTH-1:0]  stages
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages[0] <= data_in;
      for (int k = 1; k < DEPTH; k++) begin
        stages[k] <= stages[k-1];
      end
    end
  end

endmodule
