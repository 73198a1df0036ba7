// ============================================================================
// kbd_eng_tb.sv : port testbench of the detector engine
// ============================================================================

`timescale 1ns/1ps

module kbd_eng_tb;

  import kbd_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  QR_W         = 512;
  localparam int  QR_ADDR_W    = 9;
  localparam int  QR_PORT_W    = QR_ADDR_W + QR_W;
  localparam int  CLIP_LSB     = 116;
  localparam int  VEC_DEPTH    = 2;
  localparam int  QR_DEPTH     = 2;
  localparam int  RESET_CYCLES = 8;
  localparam real WATCHDOG_NS  = 60000.0;
  localparam int  STALL_CYCLES = 4000;

  localparam int  QUIET_AFTER_CYCLES = 100;
  localparam int  QUIET_HOLD_CYCLES  = 200;

  localparam string UNIT_FILE  = "tests/cases/engine_unit.hex";
  localparam int    UNIT_CASES = 200;
  localparam int    MAX_CASES  = 256;

  string       test_name    = "stream";
  int          seed         = 1;
  real         period_ns    = 0.709;
  logic [31:0] random_state = 32'h1;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clk = 1'b0;

  initial begin : core_clock
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 rst_n   = 1'b0;
  logic                 judging = 1'b0;

  logic                 vec_valid;
  logic                 vec_ready;
  logic [RX_W-1:0]      vec_data;
  int                   vec_tag;
  logic                 qr_valid;
  logic                 qr_ready;
  logic [QR_PORT_W-1:0] qr_word;
  int                   qr_tag;
  logic                 llr_valid;
  logic                 llr_ready = 1'b0;
  logic [LLR_W-1:0]     llr_data;
  logic [4:0]           cfg_clip  = 5'd31;
  logic                 sts_ready;
  logic                 sts_vec_credit;
  logic                 sts_qr_credit;
  logic                 sts_rd_idle;
  logic [7:0]           scan_out;

  kbd_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .qr_valid       (qr_valid),
    .qr_ready       (qr_ready),
    .qr_addr        (qr_word[QR_W +: QR_ADDR_W]),
    .qr_data        (qr_word[QR_W-1:0]),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .cfg_clip       (cfg_clip),
    .sts_ready      (sts_ready),
    .sts_vec_credit (sts_vec_credit),
    .sts_qr_credit  (sts_qr_credit),
    .sts_rd_idle    (sts_rd_idle),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Sources
  // ==========================================================================

  kbd_tb_stream_driver #(.WIDTH(RX_W), .STREAM(11)) u_vec (
    .clk   (clk),
    .valid (vec_valid),
    .data  (vec_data),
    .tag   (vec_tag),
    .ready (vec_ready)
  );

  kbd_tb_stream_driver #(.WIDTH(QR_PORT_W), .STREAM(12)) u_qr (
    .clk   (clk),
    .valid (qr_valid),
    .data  (qr_word),
    .tag   (qr_tag),
    .ready (qr_ready)
  );

  // ==========================================================================
  // Case file
  // ==========================================================================

  // three lines a case: QR word, vector with its clip above it, LLR word
  logic [QR_W-1:0]  unit_case [0:3*MAX_CASES-1];
  logic [LLR_W-1:0] vector_expected [0:4095];
  int               vector_count = 0;
  int               case_count   = 0;

  function automatic logic [QR_W-1:0] case_word(int c);
    return unit_case[3*c];
  endfunction

  function automatic int case_clip(int c);
    return int'(unit_case[3*c+1][CLIP_LSB +: 5]);
  endfunction

  // A case moved to another address keeps its LLRs, because the channel
  // word and the samples are unchanged, and the LLR word copies the new
  // subcarrier.
  function automatic logic [RX_W-1:0] case_vector(int c, int address);
    logic [RX_W-1:0] vector;
    vector = unit_case[3*c+1][RX_W-1:0];
    vector[RX_SUBC_LSB + 3 +: QR_ADDR_W] = QR_ADDR_W'(address);
    return vector;
  endfunction

  function automatic logic [LLR_W-1:0] case_llr(int c, int address);
    logic [LLR_W-1:0] word;
    word = unit_case[3*c+2][LLR_W-1:0];
    word[LLR_SUBC_LSB + 3 +: QR_ADDR_W] = QR_ADDR_W'(address);
    return word;
  endfunction

  // ==========================================================================
  // Transfers, credits and reset rules
  // ==========================================================================

  logic [LLR_W-1:0] expected_words[$];
  int               expected_tags[$];

  longint cycle           = 0;
  int     vectors_taken   = 0;
  int     words_taken     = 0;
  int     words_received  = 0;
  int     words_lost      = 0;
  int     vec_credits     = 0;
  int     qr_credits      = 0;
  int     vec_outstanding = 0;
  int     qr_outstanding  = 0;
  int     reset_low       = 0;
  longint qr_taken_cycle [0:4095];
  longint vec_taken_cycle[0:4095];

  always @(posedge clk) begin
    logic [LLR_W-1:0] expected;
    int               tag;

    cycle++;

    // LLR words in acceptance order
    if (judging && llr_valid === 1'b1 && llr_ready) begin
      words_received++;
      if (expected_words.size() == 0) begin
        fail($sformatf("unexpected LLR word: %s", llr_text(llr_data)));
      end else begin
        expected = expected_words.pop_front();
        tag      = expected_tags.pop_front();
        if (llr_data !== expected) begin
          fail($sformatf("LLR word of vector %0d: expected %s, got %s", tag,
                         llr_text(expected), llr_text(llr_data)));
        end
      end
    end

    // Every word taken holds a buffer entry until its credit comes back.
    if (judging && sts_vec_credit === 1'b1) begin
      vec_credits++;
      vec_outstanding--;
    end
    if (judging && sts_qr_credit === 1'b1) begin
      qr_credits++;
      qr_outstanding--;
    end
    if (judging && vec_valid && vec_ready === 1'b1) begin
      vectors_taken++;
      vec_outstanding++;
      vec_taken_cycle[vec_tag] = cycle;
      expected_words.push_back(vector_expected[vec_tag]);
      expected_tags.push_back(vec_tag);
    end
    if (judging && qr_valid && qr_ready === 1'b1) begin
      words_taken++;
      qr_outstanding++;
      qr_taken_cycle[qr_tag] = cycle;
    end
    if (judging && rst_n && (vec_outstanding < 0 || vec_outstanding > VEC_DEPTH)) begin
      fail($sformatf("%0d vectors taken without a credit back, the buffer holds %0d",
                     vec_outstanding, VEC_DEPTH));
    end
    if (judging && rst_n && (qr_outstanding < 0 || qr_outstanding > QR_DEPTH)) begin
      fail($sformatf("%0d QR words taken without a credit back, the buffer holds %0d",
                     qr_outstanding, QR_DEPTH));
    end

    // Reset acts at the first edge where rst_n is low. Words not yet out
    // are lost, and the buffers start empty.
    if (rst_n) begin
      reset_low = 0;
    end else begin
      reset_low++;
      if (reset_low == 1) begin
        words_lost += expected_words.size();
        expected_words.delete();
        expected_tags.delete();
        vec_outstanding = 0;
        qr_outstanding  = 0;
      end else if (judging) begin
        if (vec_ready !== 1'b0 || qr_ready !== 1'b0 || llr_valid !== 1'b0) begin
          fail($sformatf("in reset: vec_ready %b, qr_ready %b, llr_valid %b", vec_ready, qr_ready, llr_valid));
        end
        if (sts_vec_credit !== 1'b0 || sts_qr_credit !== 1'b0 || sts_rd_idle !== 1'b1 || sts_ready !== 1'b0) begin
          fail($sformatf("in reset: sts_vec_credit %b, sts_qr_credit %b, sts_rd_idle %b, sts_ready %b",
                         sts_vec_credit, sts_qr_credit, sts_rd_idle, sts_ready));
        end
      end
    end

    if (judging && rst_n && $isunknown({vec_ready, qr_ready, llr_valid, sts_ready, sts_vec_credit,
                                        sts_qr_credit, sts_rd_idle})) begin
      fail("control output unknown after reset");
    end
  end

  // ==========================================================================
  // LLR backpressure
  // ==========================================================================

  int   ready_percent = 100;
  logic llr_held      = 1'b0;

  function automatic int draw(int range);
    random_state = random_next(random_state);
    return int'(random_state % range);
  endfunction

  always @(posedge clk) begin
    llr_ready <= !llr_held && (draw(100) < ready_percent);
  end

  // Long holds back the words up into the engine, so that a new word is
  // formed while the last one still waits at the port and vec_ready falls.
  logic llr_holds_on = 1'b0;

  initial begin : llr_holds
    forever begin
      wait (llr_holds_on);
      repeat (200 + draw(600)) @(posedge clk);
      llr_held = llr_holds_on;
      repeat (100 + draw(300)) @(posedge clk);
      llr_held = 1'b0;
    end
  end

  // ==========================================================================
  // Idle engine
  // ==========================================================================

  // Idle means no word offered, queued or in flight for 100 cycles, which
  // the clock-gate monitor reads.
  always @(negedge clk) begin
    if (!judging || rst_n !== 1'b1 || vec_valid || qr_valid || u_vec.pending() != 0 ||
        u_qr.pending() != 0 || expected_words.size() != 0 || llr_valid !== 1'b0 ||
        sts_rd_idle !== 1'b1) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    core_quiet = (quiet_cycles >= QUIET_AFTER_CYCLES);
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic finish_run();
    $display("vectors %0d, QR words %0d, LLR words %0d, lost in resets %0d, credits %0d and %0d",
             vectors_taken, words_taken, words_received, words_lost, vec_credits, qr_credits);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  task automatic reset_engine(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_engine_ready();
    int waited;
    waited = 0;
    while (sts_ready !== 1'b1 || vec_ready !== 1'b1 || qr_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited == STALL_CYCLES) begin
        fail("the engine did not become ready after reset");
        finish_run();
      end
    end
  endtask

  task automatic start_up();
    repeat (RESET_CYCLES) @(posedge clk);
    judging = 1'b1;
    reset_engine(RESET_CYCLES);
    wait_engine_ready();
  endtask

  task automatic send_word(int address, logic [QR_W-1:0] word);
    u_qr.push({QR_ADDR_W'(address), word}, u_qr.pushed);
  endtask

  task automatic send_vector(int c, int address);
    vector_expected[vector_count] = case_llr(c, address);
    u_vec.push(case_vector(c, address), vector_count);
    vector_count++;
  endtask

  // Words have been written once every QR credit is back.
  task automatic drain();
    int idle;
    int progress;
    int last_progress;
    idle          = 0;
    last_progress = -1;
    forever begin
      @(posedge clk);
      if (u_vec.pending() == 0 && !vec_valid && u_qr.pending() == 0 && !qr_valid &&
          expected_words.size() == 0 && qr_outstanding == 0) begin
        break;
      end
      progress = vectors_taken + words_taken + words_received + qr_credits;
      if (progress != last_progress) begin
        last_progress = progress;
        idle          = 0;
      end else begin
        idle++;
        if (idle == STALL_CYCLES) begin
          fail($sformatf("no progress for %0d cycles: %0d vectors and %0d QR words waiting, %0d LLR words expected",
                         STALL_CYCLES, u_vec.pending(), u_qr.pending(), expected_words.size()));
          finish_run();
        end
      end
    end
  endtask

  task automatic check_quiet();
    int waited;
    waited = 0;
    while (!core_quiet) begin
      @(posedge clk);
      waited++;
      if (waited == QUIET_AFTER_CYCLES + STALL_CYCLES) begin
        fail("the engine never became idle at the end of the run");
        return;
      end
    end
    repeat (QUIET_HOLD_CYCLES) @(posedge clk);
    if (quiet_gate_edges != 0) begin
      fail($sformatf("%0d gated clock edges while the engine was idle", quiet_gate_edges));
    end
  endtask

  function automatic int next_case(int c, int clip);
    int n;
    n = c;
    do begin
      n = (n + 1) % case_count;
    end while (case_clip(n) != clip);
    return n;
  endfunction

  task automatic load_cases(string path, int count);
    foreach (unit_case[n]) begin
      unit_case[n] = 'x;
    end
    $readmemh(path, unit_case);
    if ($isunknown(unit_case[3*count-1])) begin
      fail($sformatf("%s was not read", path));
      finish_run();
    end
    case_count = count;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Words and vectors offered back to back while the LLR port is held off
  // at random, so that both readies fall with their buffers full, then a
  // reset in mid-traffic. The store keeps its words through the reset.
  localparam int STREAM_VECTORS = 40;

  task automatic run_stream();
    int c;
    int address[STREAM_VECTORS];
    int used[STREAM_VECTORS];
    ready_percent = 35;
    load_cases(UNIT_FILE, UNIT_CASES);
    start_up();

    c = 0;
    for (int n = 0; n < STREAM_VECTORS; n++) begin
      c          = next_case(c, 31);
      used[n]    = c;
      address[n] = (n * 13 + 5) % 512;
      send_word(address[n], case_word(c));
    end
    for (int n = 0; n < STREAM_VECTORS; n++) begin
      send_vector(used[n], address[n]);
    end
    drain();
    if (vec_credits != vectors_taken || qr_credits != words_taken) begin
      fail($sformatf("%0d vector credits for %0d vectors and %0d QR credits for %0d words",
                     vec_credits, vectors_taken, qr_credits, words_taken));
    end

    for (int n = 0; n < STREAM_VECTORS; n++) begin
      send_vector(used[n], address[n]);
    end
    while (words_received < STREAM_VECTORS + STREAM_VECTORS / 4) begin
      @(posedge clk);
    end
    reset_engine(RESET_CYCLES);
    wait_engine_ready();
    if (words_lost == 0) begin
      fail("no LLR word was in flight at the reset");
    end
    ready_percent = 100;
    for (int n = 0; n < STREAM_VECTORS / 2; n++) begin
      send_vector(used[n], address[n]);
    end
    drain();
  endtask

  // Two QR words back to back, the second one to the vector's address, and
  // the vector at a swept offset, so that its store read falls while words
  // still wait. A vector taken in the same cycle as the second word or
  // later must use that word, so there the old word is another case's.
  // Where the vector may come first, old and new words are the same.
  localparam int COLLIDE_FIRST = -6;
  localparam int COLLIDE_LAST  = 14;

  task automatic run_collide();
    int   c;
    int   other;
    int   trial;
    int   address;
    int   vector_tag;
    int   second_tag;
    logic after_second;
    ready_percent = 100;
    u_qr.set_gap(0);
    u_vec.set_gap(0);
    load_cases(UNIT_FILE, UNIT_CASES);
    start_up();

    c     = 0;
    trial = 0;
    for (int offset = COLLIDE_FIRST; offset <= COLLIDE_LAST; offset++) begin
      for (int wait_second = 0; wait_second < 2; wait_second++) begin
        c            = next_case(c, 31);
        other        = next_case(c, 31);
        address      = 64 + 3 * trial;
        after_second = (wait_second == 1) && (offset >= 0);
        trial++;

        // old words
        send_word(address, after_second ? case_word(other) : case_word(c));
        send_word(address + 256, case_word(other));
        drain();

        @(negedge clk);
        if (offset < 0) begin
          send_vector(c, address);
          repeat (-offset) @(negedge clk);
        end
        send_word(address + 256, case_word(other));
        second_tag = u_qr.pushed;
        send_word(address, case_word(c));
        if (offset >= 0) begin
          while (after_second && u_qr.transferred <= second_tag) begin
            @(negedge clk);
          end
          repeat (offset) @(negedge clk);
          send_vector(c, address);
        end
        vector_tag = vector_count - 1;
        drain();

        if (after_second && vec_taken_cycle[vector_tag] < qr_taken_cycle[second_tag]) begin
          fail($sformatf("trial %0d: the vector was taken before the word it should follow", trial));
        end
      end
    end
    $display("%0d trials of a read meeting waiting QR words", trial);
  endtask

  // Words at addresses that differ only in the bank bit, written in both
  // orders, then read back. A write to one bank must leave the other alone.
  task automatic run_banks();
    int c;
    int low;
    int high;
    int first;
    int second;
    int lows[6] = '{0, 1, 37, 128, 200, 255};
    ready_percent = 60;
    load_cases(UNIT_FILE, UNIT_CASES);
    start_up();

    c = 0;
    foreach (lows[n]) begin
      for (int order = 0; order < 2; order++) begin
        first  = next_case(c, 31);
        second = next_case(first, 31);
        c      = second;
        low    = lows[n];
        high   = lows[n] + 256;
        if (order == 0) begin
          send_word(high, case_word(first));
          drain();
          send_word(low, case_word(second));
          drain();
          send_vector(first, high);
          send_vector(second, low);
        end else begin
          send_word(low, case_word(first));
          drain();
          send_word(high, case_word(second));
          drain();
          send_vector(first, low);
          send_vector(second, high);
        end
        drain();
      end
    end

    // clip magnitudes 0 to 30, one vector at a time
    for (int clip = 0; clip < 31; clip++) begin
      c        = next_case(c, clip);
      cfg_clip = 5'(clip);
      send_word(300, case_word(c));
      drain();
      send_vector(c, 300);
      drain();
    end
    cfg_clip = 5'd31;
  endtask

  // Sixteen words, then four rounds of vectors back to back with the LLR
  // port always ready. The engine must take one vector every 96 cycles.
  localparam int WORKLOAD_CASES     = 64;
  localparam int WORKLOAD_ADDRESSES = 16;
  localparam int VECTOR_CYCLES      = 96;

  task automatic run_workload();
    int   first;
    int   last;
    real  interval;
    ready_percent = 100;
    u_qr.set_gap(0);
    u_vec.set_gap(0);

    // The spine's port registers hold their last word between transfers.
    // Sign-off takes the power activity from this run, and noise on the
    // idle data lines added 1.2 mW and 0.24% of drop at the input buffers.
    u_qr.set_hold_idle(1'b1);
    u_vec.set_hold_idle(1'b1);
    load_cases("tests/cases/engine_workload.hex", WORKLOAD_CASES);
    start_up();

    for (int address = 0; address < WORKLOAD_ADDRESSES; address++) begin
      send_word(address, case_word(address));
    end
    drain();
    first = vector_count + WORKLOAD_ADDRESSES;
    for (int c = 0; c < WORKLOAD_CASES; c++) begin
      send_vector(c, c % WORKLOAD_ADDRESSES);
    end
    drain();

    // the first round fills the buffer, so the rate is taken from the rest
    last     = vector_count - 1;
    interval = real'(vec_taken_cycle[last] - vec_taken_cycle[first]) / real'(last - first);
    $display("steady state: %0d vectors in %0d cycles, %0.2f cycles each", last - first,
             vec_taken_cycle[last] - vec_taken_cycle[first], interval);
    $display("FIGURE mvectors_per_s %0.2f", 1000.0 / (interval * period_ns));
    $display("FIGURE steady_start_ns %0.1f", real'(vec_taken_cycle[first]) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(vec_taken_cycle[last]) * period_ns);
    if (interval > real'(VECTOR_CYCLES)) begin
      fail($sformatf("one vector every %0.2f cycles, slower than one every %0d", interval, VECTOR_CYCLES));
    end
  endtask

  // Groups of 32 cases share a clip magnitude, which changes only while the
  // engine is idle. While a group's vectors run, the next group's words go
  // to addresses that no waiting vector reads, with random gaps on both
  // ports and the LLR port held off at random, now and then for hundreds
  // of cycles.
  localparam int RANDOM_CASES = 256;
  localparam int GROUP_CASES  = 32;

  task automatic run_random();
    int groups;
    int address[RANDOM_CASES];
    int order[GROUP_CASES];
    int pool[$];
    int pick;
    int swap;
    groups        = RANDOM_CASES / GROUP_CASES;
    ready_percent = 40 + draw(50);
    u_qr.set_gap(draw(40));
    u_vec.set_gap(draw(40));
    load_cases($sformatf("tests/cases/engine_random_%0d.hex", seed), RANDOM_CASES);
    start_up();
    llr_holds_on = 1'b1;

    // addresses of group g are distinct and equal g modulo 3
    for (int g = 0; g < groups; g++) begin
      pool.delete();
      for (int a = g % 3; a < 512; a += 3) begin
        pool.push_back(a);
      end
      for (int n = 0; n < GROUP_CASES; n++) begin
        pick = draw(pool.size());
        address[GROUP_CASES*g+n] = pool[pick];
        pool.delete(pick);
      end
    end

    for (int n = 0; n < GROUP_CASES; n++) begin
      send_word(address[n], case_word(n));
    end
    drain();

    for (int g = 0; g < groups; g++) begin
      cfg_clip = 5'(case_clip(GROUP_CASES * g));
      for (int n = 0; n < GROUP_CASES; n++) begin
        order[n] = GROUP_CASES * g + n;
      end
      for (int n = GROUP_CASES - 1; n > 0; n--) begin
        pick        = draw(n + 1);
        swap        = order[n];
        order[n]    = order[pick];
        order[pick] = swap;
      end
      foreach (order[n]) begin
        send_vector(order[n], address[order[n]]);
      end
      if (g + 1 < groups) begin
        for (int n = GROUP_CASES * (g + 1); n < GROUP_CASES * (g + 2); n++) begin
          send_word(address[n], case_word(n));
        end
      end
      drain();
    end
    llr_holds_on = 1'b0;
    cfg_clip     = 5'd31;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  always @(posedge clk) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  initial begin : run_sequence
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, 10);
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "random":   run_random();
      "stream":   run_stream();
      "collide":  run_collide();
      "banks":    run_banks();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    check_quiet();
    finish_run();
  end

endmodule
