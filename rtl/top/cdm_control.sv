// Compute side of the commit and the servo-cycle control.
// A commit is copied from the staged registers once its request has been
// seen for a few cycles with the fabric side ready, and is applied at the
// next accepted tick, which also swaps the selected banks and returns the
// acknowledge. After the compute reset the toggles are loaded from the
// fabric side, and the bank bits too when the fabric side is ready, before
// the compute side reports itself ready.
module cdm_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         commit_request,
  input  logic         bridge_request,
  input  logic         fabric_ready,
  input  logic [1:0]   fabric_bank,
  input  logic [1:0]   commit_select,
  input  logic         staged_run,
  input  logic [7:0]   staged_obstacle_count,
  input  logic [3:0]   staged_tool,
  input  logic [15:0]  staged_base_slow,
  input  logic [15:0]  staged_base_stop,
  input  logic [15:0]  staged_t_stop,
  input  logic [111:0] staged_brake_coef,

  output logic         commit_acknowledge,
  output logic         compute_ready,
  output logic         bridge_request_sync,
  output logic         fabric_ready_sync,
  output logic         realign,

  output logic [7:0]   cfg_obstacle_count,
  output logic [3:0]   cfg_tool,
  output logic [15:0]  cfg_base_slow,
  output logic [15:0]  cfg_base_stop,
  output logic [15:0]  cfg_t_stop,
  output logic [111:0] cfg_brake_coef,

  input  logic         tick,
  input  logic         cycle_done,
  output logic         begin_cycle,
  output logic         launch,
  output logic         start,
  output logic         outputs_clear,
  output logic         configured,
  output logic         running,
  output logic         overrun,
  output logic         geometry_bank,
  output logic         obstacle_bank,
  output logic         link_bank
);

  // fabric-side toggles and levels
  logic       commit_request_sync;
  logic [1:0] fabric_bank_sync;

  cdm_sync #(
    .WIDTH (5)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({commit_request, bridge_request, fabric_ready, fabric_bank}),
    .sync_out ({commit_request_sync, bridge_request_sync, fabric_ready_sync, fabric_bank_sync})
  );

  // realign after the compute reset
  logic [2:0] align_count;

  assign realign = (align_count == 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_count   <= 3'd0;
      compute_ready <= 1'b0;
    end else begin
      if (align_count != 3'd7) begin
        align_count <= align_count + 3'd1;
      end
      compute_ready <= (align_count == 3'd7);
    end
  end

  // The copy waits three cycles and the swap four more, so a fabric reset
  // that clears the staged registers under the copy is seen before any use.
  logic       commit_seen;
  logic [2:0] commit_age;
  logic       copy_enable;
  logic       armed;

  assign commit_seen = (commit_request_sync != commit_acknowledge) & fabric_ready_sync & compute_ready;
  assign copy_enable = commit_seen & (commit_age == 3'd3);
  assign armed       = commit_seen & (commit_age == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_age <= 3'd0;
    end else if (!commit_seen) begin
      commit_age <= 3'd0;
    end else if (commit_age != 3'd7) begin
      commit_age <= commit_age + 3'd1;
    end
  end

  // configuration copy
  logic         copy_clock;
  logic [1:0]   copy_select;
  logic         copy_run;
  logic [7:0]   copy_obstacle_count;
  logic [3:0]   copy_tool;
  logic [15:0]  copy_base_slow;
  logic [15:0]  copy_base_stop;
  logic [15:0]  copy_t_stop;
  logic [111:0] copy_brake_coef;

  cdm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (test_mode | scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_select         <= commit_select;
    copy_run            <= staged_run;
    copy_obstacle_count <= staged_obstacle_count;
    copy_tool           <= staged_tool;
    copy_base_slow      <= staged_base_slow;
    copy_base_stop      <= staged_base_stop;
    copy_t_stop         <= staged_t_stop;
    copy_brake_coef     <= staged_brake_coef;
  end

  // tick acceptance
  logic accepted;
  logic apply;
  logic run;
  logic cfg_run;
  logic stop_cycle;

  assign accepted    = tick & compute_ready & ~running;
  assign apply       = accepted & armed;
  assign run         = apply ? copy_run : cfg_run;
  assign begin_cycle = accepted & (configured | apply) & run;
  assign stop_cycle  = accepted & (configured | apply) & ~run;

  // applied configuration
  logic applied_clock;

  cdm_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (test_mode | scan_en),
    .gated_clk   (applied_clock)
  );

  always_ff @(posedge applied_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run            <= 1'b0;
      cfg_obstacle_count <= '0;
      cfg_tool           <= '0;
      cfg_base_slow      <= '0;
      cfg_base_stop      <= '0;
      cfg_t_stop         <= '0;
      cfg_brake_coef     <= '0;
    end else begin
      cfg_run            <= copy_run;
      cfg_obstacle_count <= copy_obstacle_count;
      cfg_tool           <= copy_tool;
      cfg_base_slow      <= copy_base_slow;
      cfg_base_stop      <= copy_base_stop;
      cfg_t_stop         <= copy_t_stop;
      cfg_brake_coef     <= copy_brake_coef;
    end
  end

  // servo-cycle state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
      configured         <= 1'b0;
      running            <= 1'b0;
      launch             <= 1'b0;
      start              <= 1'b0;
      outputs_clear      <= 1'b0;
      overrun            <= 1'b0;
    end else begin
      if (realign) begin
        commit_acknowledge <= commit_request_sync;
      end else if (apply) begin
        commit_acknowledge <= ~commit_acknowledge;
      end

      if (apply) begin
        configured <= 1'b1;
      end

      if (begin_cycle) begin
        running <= 1'b1;
      end else if (cycle_done) begin
        running <= 1'b0;
      end

      // The joint words reach their shadow registers at the launch edge,
      // so the kinematics starts a cycle later. The east clear leaves
      // through a register because it fans out to every east output.
      launch <= begin_cycle;
      start <= launch;
      outputs_clear <= stop_cycle;

      if (tick && compute_ready && running) begin
        overrun <= 1'b1;
      end else if (begin_cycle) begin
        overrun <= 1'b0;
      end
    end
  end

  // Bank bits. No reset clears them, so that they survive both resets in
  // any order and overlap. After the compute reset they are loaded from the
  // fabric side only when the fabric side is ready, since a fabric side in
  // reset or not yet realigned has no copy to give; the compute side then
  // keeps its own, and the fabric side loads it when it realigns.
  always_ff @(posedge clk) begin
    if (realign && fabric_ready_sync) begin
      geometry_bank <= fabric_bank_sync[0];
      obstacle_bank <= fabric_bank_sync[1];
    end else if (apply) begin
      geometry_bank <= geometry_bank ^ copy_select[0];
      obstacle_bank <= obstacle_bank ^ copy_select[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      link_bank <= 1'b0;
    end else if (begin_cycle) begin
      link_bank <= ~link_bank;
    end
  end

endmodule
