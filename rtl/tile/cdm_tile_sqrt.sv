// Pipelined integer square root: root = floor(sqrt(radicand)), one root bit a stage, 18 stages
module cdm_tile_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] radicand,
  output logic [17:0] root
);

  logic [21:0] remainder [0:18];
  logic [17:0] partial [0:18];
  logic [35:0] pending [0:18];

  assign remainder[0] = '0;
  assign partial[0] = '0;
  assign pending[0] = radicand;

  for (genvar g = 0; g < 18; g++) begin : g_stage
    logic [21:0] shifted;
    logic [21:0] trial;
    logic        fits;

    assign shifted = {remainder[g][19:0], pending[g][35:34]};
    assign trial = {2'b00, partial[g], 2'b01};
    assign fits = (shifted >= trial);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[g+1] <= '0;
        partial[g+1] <= '0;
        pending[g+1] <= '0;
      end else begin
        remainder[g+1] <= fits ? shifted - trial : shifted;
        partial[g+1] <= {partial[g][16:0], fits};
        pending[g+1] <= pending[g] << 2;
      end
    end
  end

  assign root = partial[18];

endmodule
