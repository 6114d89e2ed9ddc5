// Pipelined integer square root: root = floor(sqrt(radicand)), two root bits a stage, 9 stages
module cdm_tile_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] radicand,
  output logic [17:0] root
);

  logic [19:0] remainder [0:9];
  logic [17:0] partial [0:9];
  logic [35:0] pending [0:9];

  assign remainder[0] = '0;
  assign partial[0] = '0;
  assign pending[0] = radicand;

  for (genvar g = 0; g < 9; g++) begin : g_stage
    localparam int KNOWN = 2 * g + 2;

    logic [21:0] shifted_high;
    logic [22:0] difference_high;
    logic        fits_high;
    logic [19:0] remainder_high;
    logic [17:0] partial_high;
    logic [21:0] shifted_low;
    logic [22:0] difference_low;
    logic        fits_low;
    logic [21:0] remainder_low;

    // one subtractor a step: its borrow tells whether the trial fits
    assign shifted_high = {remainder[g], pending[g][35:34]};
    assign difference_high = {1'b0, shifted_high} - {3'b000, partial[g], 2'b01};
    assign fits_high = ~difference_high[22];
    assign remainder_high = 20'(fits_high ? difference_high[21:0] : shifted_high);
    assign partial_high = {partial[g][16:0], fits_high};

    assign shifted_low = {remainder_high, pending[g][33:32]};
    assign difference_low = {1'b0, shifted_low} - {3'b000, partial_high, 2'b01};
    assign fits_low = ~difference_low[22];
    assign remainder_low = fits_low ? difference_low[21:0] : shifted_low;

    // after k root bits the remainder is at most 2 x root, so k + 1 bits hold it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[g+1] <= '0;
        partial[g+1] <= '0;
        pending[g+1] <= '0;
      end else begin
        remainder[g+1] <= 20'(remainder_low[KNOWN:0]);
        partial[g+1] <= {partial_high[16:0], fits_low};
        pending[g+1] <= pending[g] << 4;
      end
    end
  end

  assign root = partial[9];

endmodule
