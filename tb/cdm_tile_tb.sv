// Self-checking testbench of one solver tile, driven from tests/cases/
`timescale 1ns/1ps

module cdm_tile_tb;

  localparam int MAX_WORDS   = 16384;
  localparam int MAX_RESULTS = 32768;
  localparam int CREDITS     = 4;
  localparam int PAIR_CYCLES = 5;

  // Generous bound on the time from a word's entry to its last result, so the
  // watchdog never fires on a slow but working tile.
  localparam int DRAIN_CYCLES = 400;

  // A dropped link word gives its credit back at once, within a few cycles
  localparam int CREDIT_CYCLES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   tile_id = 2'd0;
  logic         feed_valid = 1'b0;
  logic         feed_kind = 1'b0;
  logic [127:0] feed_data = '0;
  logic         feed_ready;
  logic         res_valid;
  logic [2:0]   res_link;
  logic [2:0]   res_pose;
  logic [15:0]  res_clear;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  cdm_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_id    (tile_id),
    .feed_valid (feed_valid),
    .feed_kind  (feed_kind),
    .feed_data  (feed_data),
    .feed_ready (feed_ready),
    .res_valid  (res_valid),
    .res_link   (res_link),
    .res_pose   (res_pose),
    .res_clear  (res_clear),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case files
  // feed entry: [127:0] data, [128] kind, [135:132] idle cycles before the word
  // result entry: [15:0] clearance, [18:16] pose, [21:19] link
  // entry 0 of each file is a header: word or result count in [15:0],
  // and in the feed file the tile number in [17:16]
  logic [135:0] feed_words [MAX_WORDS + 1];
  logic [23:0]  expected [MAX_RESULTS + 1];

  string test_name;
  int    seed;
  real   period_ns;
  int    word_count;
  int    result_count;
  int    errors;
  int    credits;
  int    words_sent;
  int    ready_pulses;
  int    results_seen;
  int    result_base;
  bit    checking;
  bit    in_reset;
  bit    after_reset;
  longint cycle;
  longint first_word_cycle;
  longint last_result_cycle;
  longint first_result_cycle;
  int    obstacle_words;
  int    kept_links;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.3529;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change shortly after the edge, so the design never races the bench
  task automatic clk_edge();
    @(posedge clk);
    #0.5;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // result and credit monitor
  // scan_out is not checked: once the chains are stitched it shows each chain's last flip-flop,
  // and in the test-mode phase some chains end on registers that keep their value in the reset.
  always @(posedge clk) begin
    // flip-flops take the reset at the first edge, so the check starts after it
    if (in_reset && cycle > 1) begin
      if (res_valid !== 1'b0 || feed_ready !== 1'b0 || {res_link, res_pose, res_clear} !== '0) begin
        fail($sformatf("outputs not cleared around the reset: res_valid %b feed_ready %b link %0d pose %0d clearance %0d",
                       res_valid, feed_ready, res_link, res_pose, $signed(res_clear)));
      end
    end else if (!in_reset) begin
      if (feed_ready === 1'b1) begin
        ready_pulses++;
        if (credits >= CREDITS) begin
          fail("feed_ready returned a credit for a word that was never sent");
        end else begin
          credits++;
        end
      end else if (feed_ready !== 1'b0) begin
        fail($sformatf("feed_ready is %b", feed_ready));
      end
      if (res_valid === 1'b1) begin
        check_result();
      end else if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b", res_valid));
      end else begin
        check_quiet();
      end
    end
  end

  task automatic check_result();
    logic [23:0] want;
    quiet_value = {res_link, res_pose, res_clear};
    if (after_reset) begin
      fail($sformatf("result link %0d pose %0d clearance %0d for a pair lost in the reset",
                     res_link, res_pose, $signed(res_clear)));
      return;
    end
    if (!checking) begin
      return;
    end
    if (results_seen >= result_count) begin
      fail($sformatf("extra result link %0d pose %0d clearance %0d", res_link, res_pose, $signed(res_clear)));
      return;
    end
    want = expected[results_seen + 1];
    if ({res_link, res_pose, res_clear} !== want[21:0]) begin
      fail($sformatf("result %0d: got link %0d pose %0d clearance %0d, model link %0d pose %0d clearance %0d",
                     results_seen, res_link, res_pose, $signed(res_clear),
                     want[21:19], want[18:16], $signed(want[15:0])));
    end
    if (results_seen == 0) begin
      first_result_cycle = cycle;
    end
    results_seen++;
    last_result_cycle = cycle;
  endtask

  // Result fields hold between results and clear with the reset, so a
  // stray change is seen even when no result is claimed.
  logic [21:0] quiet_value;
  task automatic check_quiet();
    if ({res_link, res_pose, res_clear} !== quiet_value) begin
      fail($sformatf("result outputs changed without res_valid: link %0d pose %0d clearance %0d",
                     res_link, res_pose, $signed(res_clear)));
    end
  endtask

  // word driver
  task automatic send_word(input int index);
    logic [135:0] entry;
    entry = feed_words[index + 1];
    repeat (int'(entry[135:132])) begin
      clk_edge();
    end
    while (credits == 0) begin
      clk_edge();
    end
    feed_valid <= 1'b1;
    feed_kind  <= entry[128];
    feed_data  <= entry[127:0];
    credits--;
    words_sent++;
    if (entry[128] && obstacle_words == 0) begin
      first_word_cycle = cycle;
    end
    if (entry[128]) begin
      obstacle_words++;
    end else if (entry[114:113] == tile_id) begin
      kept_links++;
    end
    clk_edge();
    feed_valid <= 1'b0;
    feed_kind  <= 1'b0;
    feed_data  <= '0;
  endtask

  task automatic apply_reset(input int cycles);
    in_reset = 1'b1;
    quiet_value = '0;
    rst_n <= 1'b0;
    repeat (cycles) begin
      clk_edge();
    end
    @(negedge clk);
    rst_n <= 1'b1;
    // outputs stay low in the first cycle after the release
    clk_edge();
    clk_edge();
    #0.1;
    in_reset = 1'b0;
    credits = CREDITS;
  endtask

  // Reset asserted between edges, in a cycle chosen by the caller. The
  // outputs must clear at once, because the reset is asynchronous.
  task automatic reset_now(input int cycles, input string when);
    checking = 1'b0;
    in_reset = 1'b1;
    quiet_value = '0;
    #1.0;
    rst_n = 1'b0;
    #0.2;
    if (res_valid !== 1'b0 || feed_ready !== 1'b0 || {res_link, res_pose, res_clear} !== '0) begin
      fail($sformatf("outputs not cleared as the reset asserts %s: res_valid %b feed_ready %b link %0d pose %0d clearance %0d",
                     when, res_valid, feed_ready, res_link, res_pose, $signed(res_clear)));
    end
    repeat (cycles) begin
      clk_edge();
    end
    @(negedge clk);
    rst_n <= 1'b1;
    clk_edge();
    clk_edge();
    #0.1;
    in_reset = 1'b0;
    credits = CREDITS;
  endtask

  // Waits for a cycle in which the output is high, at most limit cycles
  task automatic wait_output_high(input bit pick_result, input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (pick_result ? (res_valid === 1'b1) : (feed_ready === 1'b1)) begin
        return;
      end
      clk_edge();
    end
    fail($sformatf("no %s within %0d cycles before the reset", pick_result ? "result" : "credit", limit));
  endtask

  // Headers are cleared first, so a missing file shows as a zero count
  // also on a two-state simulator.
  task automatic load_case(input string name);
    feed_words[0] = '0;
    expected[0] = '0;
    $readmemh({"tests/cases/tile_", name, "_feed.hex"}, feed_words);
    $readmemh({"tests/cases/tile_", name, "_results.hex"}, expected);
    if ($isunknown(feed_words[0]) || $isunknown(expected[0])
        || feed_words[0][15:0] == 16'd0 || expected[0][15:0] == 16'd0) begin
      fail($sformatf("case files tile_%s_*.hex missing or without header", name));
      $finish;
    end
    word_count = int'(feed_words[0][15:0]);
    result_count = int'(expected[0][15:0]);
    tile_id = feed_words[0][17:16];
  endtask

  task automatic restart_counts();
    results_seen = 0;
    quiet_value = '0;
    check_quiet();
    obstacle_words = 0;
    kept_links = 0;
  endtask

  task automatic wait_for_drain(input int expected_total);
    int idle;
    idle = 0;
    while (results_seen < expected_total && idle < DRAIN_CYCLES) begin
      clk_edge();
      idle++;
    end
    if (results_seen < expected_total) begin
      fail($sformatf("only %0d of %0d results arrived", results_seen, expected_total));
    end
    // no extra results after the stream
    repeat (DRAIN_CYCLES / 4) begin
      clk_edge();
    end
    if (credits != CREDITS) begin
      fail($sformatf("%0d of %0d credits returned after the stream", credits, CREDITS));
    end
  endtask

  // Pairs caught by a reset give no result, so the feed stays idle for as
  // long as the slowest of them could take and any result fails.
  task automatic check_lost_pairs(input int round);
    int lost;
    lost = 2 * obstacle_words - results_seen;
    $display("tile: reset %0d dropped %0d pairs", round, lost);
    if (lost <= 0) begin
      fail($sformatf("reset %0d found no pair in flight", round));
    end
    after_reset = 1'b1;
    repeat (DRAIN_CYCLES) begin
      clk_edge();
    end
    after_reset = 1'b0;
  endtask

  task automatic stream(input int from, input int to);
    for (int index = from; index < to; index++) begin
      send_word(index);
    end
  endtask

  // Sustained throughput: every pair and every kept link word takes one
  // window of PAIR_CYCLES, and the latency is left out by counting from the
  // first result.
  task automatic check_throughput(input bit strict);
    longint span;
    longint bound;
    span = last_result_cycle - first_result_cycle;
    bound = longint'(PAIR_CYCLES) * (result_count + kept_links);
    if (strict) begin
      $display("FIGURE cycles %0d", last_result_cycle - first_word_cycle);
    end
    $display("tile: first result %0d cycles after the first obstacle word, %0d results in %0d cycles",
             first_result_cycle - first_word_cycle, result_count, span);
    if (strict && span > bound) begin
      fail($sformatf("%0d results took %0d cycles, at most %0d expected", result_count, span, bound));
    end
  endtask

  // A second case file streamed after a reset
  task automatic run_phase(input string name);
    load_case(name);
    $display("tile: phase %s, tile %0d, %0d words, %0d results", name, tile_id, word_count, result_count);
    apply_reset(4);
    restart_counts();
    checking = 1'b1;
    stream(0, word_count);
    wait_for_drain(result_count);
  endtask

  task automatic send_foreign(input int count);
    int waited;
    logic [127:0] word;
    for (int n = 0; n < count; n++) begin
      waited = 0;
      while (credits == 0) begin
        if (waited == CREDIT_CYCLES) begin
          fail("no credit back for a link word of another tile");
          return;
        end
        clk_edge();
        waited++;
      end
      word = {$urandom, $urandom, $urandom, $urandom};
      word[114:113] = tile_id + 2'(1 + $urandom_range(0, 2));
      feed_valid <= 1'b1;
      feed_kind  <= 1'b0;
      feed_data  <= word;
      credits--;
      words_sent++;
      clk_edge();
      feed_valid <= 1'b0;
      feed_data  <= '0;
      repeat ($urandom_range(0, 2)) begin
        clk_edge();
      end
    end
  endtask

  task automatic wait_credits(input string when);
    for (int waited = 0; waited < CREDIT_CYCLES && credits != CREDITS; waited++) begin
      clk_edge();
    end
    if (credits != CREDITS) begin
      fail($sformatf("%0d of %0d credits back %s", credits, CREDITS, when));
    end
  endtask

  // With test_mode high the tile takes its reset straight from the pin and
  // must still run. Only link words of other tiles are sent, because in test
  // mode every clock gate is open and the window registers load in every cycle.
  task automatic test_mode_phase();
    int pulses_at_start;
    $display("tile: phase test_mode, tile %0d", tile_id);
    test_mode = 1'b1;
    apply_reset(2);
    pulses_at_start = ready_pulses;
    send_foreign(3 * CREDITS);
    wait_credits("after the first words in test mode");
    send_foreign(1);
    wait_output_high(1'b0, CREDIT_CYCLES);
    reset_now(1, "in test mode with feed_ready high");
    checking = 1'b1;
    send_foreign(3 * CREDITS);
    wait_credits("after a reset in test mode");
    $display("tile: %0d ready pulses in test mode", ready_pulses - pulses_at_start);
    test_mode = 1'b0;
  endtask

  initial begin
    errors = 0;
    credits = 0;
    words_sent = 0;
    ready_pulses = 0;
    results_seen = 0;
    checking = 1'b0;
    in_reset = 1'b1;
    after_reset = 1'b0;
    cycle = 0;
    obstacle_words = 0;
    kept_links = 0;
    quiet_value = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_case(test_name);
    $display("tile: test %s, tile %0d, %0d words, %0d results", test_name, tile_id, word_count, result_count);

    apply_reset(4);
    checking = 1'b1;

    if (test_name == "reset") begin
      // Part of the stream and a reset with pairs in flight, three times:
      // in a cycle with a result out, in a cycle with a credit returned and
      // after a random wait. Then the whole stream again.
      int cut;
      int wait_cycles;
      for (int round = 0; round < 3; round++) begin
        cut = word_count / 2 + int'($urandom_range(0, 7));
        stream(0, cut);
        if (round == 0) begin
          wait_output_high(1'b1, DRAIN_CYCLES);
          reset_now(3, "with res_valid high");
        end else if (round == 1) begin
          wait_output_high(1'b0, DRAIN_CYCLES);
          reset_now(1, "with feed_ready high");
        end else begin
          wait_cycles = int'($urandom_range(0, 40));
          repeat (wait_cycles) begin
            clk_edge();
          end
          reset_now(3, "after a random wait");
        end
        $display("tile: reset %0d after %0d words and %0d results", round, cut, results_seen);
        check_lost_pairs(round);
        restart_counts();
        checking = 1'b1;
      end
    end

    stream(0, word_count);
    wait_for_drain(result_count);
    if (test_name == "workload" || test_name == "poses") begin
      check_throughput(test_name == "workload");
    end
    if (test_name == "margin") begin
      run_phase("ties");
    end else if (test_name == "reset") begin
      test_mode_phase();
    end
    $display("tile: %0d words sent, %0d ready pulses, %0d results checked", words_sent, ready_pulses, results_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog: test %s did not finish", test_name);
    $finish;
  end

endmodule
