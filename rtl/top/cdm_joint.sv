// Joint interface with staged words and shadow registers.
// The handshake and the word count run on the pins. A word that is taken is
// registered with its index and written into the staged words one cycle
// later, so joint_valid drives only a few flip-flops. The shadow registers
// load at launch, the cycle after the tick is accepted, once the last word
// before the tick has been written.
module cdm_joint (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         joint_valid,
  input  logic [31:0]  joint_data,
  input  logic         joint_tick,
  output logic         joint_ready,

  output logic         tick,
  input  logic         begin_cycle,
  input  logic         launch,
  output logic         incomplete,
  output logic [111:0] angles,
  output logic [111:0] rates,
  output logic [127:0] speeds
);

  // handshake and word count
  logic [3:0] count;
  logic       take;

  assign take = joint_valid & joint_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick        <= 1'b0;
      count       <= 4'd0;
      joint_ready <= 1'b0;
      incomplete  <= 1'b0;
    end else begin
      tick <= joint_tick;

      if (tick) begin
        count       <= {3'd0, take};
        joint_ready <= 1'b1;
      end else if (take) begin
        count       <= count + 4'd1;
        joint_ready <= (count != 4'd10);
      end else begin
        joint_ready <= (count != 4'd11);
      end

      if (begin_cycle) begin
        incomplete <= (count != 4'd11);
      end
    end
  end

  // pin registers of a taken word
  logic        write_valid;
  logic [3:0]  write_index;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= tick ? 4'd0 : count;
    write_data  <= joint_data;
  end

  // staged words
  logic [31:0] words [11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 11; w++) begin
        words[w] <= '0;
      end
    end else if (write_valid) begin
      words[write_index] <= write_data;
    end
  end

  // shadow set, loaded at the start of a servo cycle
  logic shadow_clock;

  cdm_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (launch | ~rst_n),
    .test_enable (test_mode | scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      angles <= '0;
      rates  <= '0;
      speeds <= '0;
    end else begin
      for (int j = 0; j < 7; j++) begin
        angles[16 * j +: 16] <= words[j][15:0];
        rates[16 * j +: 16]  <= words[j][31:16];
      end
      for (int k = 0; k < 4; k++) begin
        speeds[32 * k +: 32] <= words[7 + k];
      end
    end
  end

endmodule
