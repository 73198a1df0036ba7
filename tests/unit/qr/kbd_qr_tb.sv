// ============================================================================
// kbd_qr_tb.sv : unit testbench of the sorted QR unit
// ============================================================================

`timescale 1ps / 1ps

module kbd_qr_tb;

  localparam int MAX_CASES = 2000;
  localparam int PERIOD    = 709;

  // ==========================================================================
  // Cases and settings
  // ==========================================================================

  logic [511:0] cases [2 * MAX_CASES];
  string        test;
  string        case_file;
  int           count;
  int           seed;
  bit           corrupt;
  int           corrupt_bit;
  int           gap_percent;
  int           stall_percent;
  int           errors;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/qr_unit.hex";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 200;
    end
    $readmemh(case_file, cases, 0, 2 * count - 1);
    if (!$value$plusargs("test=%s", test)) begin
      test = "sustained";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    corrupt = $test$plusargs("corrupt");
    corrupt_bit = $urandom_range(511);
    errors = 0;
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ch_valid;
  logic         ch_ready;
  logic [111:0] ch_data;
  logic         qr_valid;
  logic         qr_ready;
  logic [11:0]  qr_subcarrier;
  logic         qr_last;
  logic [511:0] qr_word;
  logic         column_error;
  logic         partial_drop;
  logic         busy;

  kbd_qr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_data       (ch_data),
    .qr_valid      (qr_valid),
    .qr_ready      (qr_ready),
    .qr_subcarrier (qr_subcarrier),
    .qr_last       (qr_last),
    .qr_word       (qr_word),
    .column_error  (column_error),
    .partial_drop  (partial_drop),
    .busy          (busy)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ==========================================================================
  // Beats and expected words
  // ==========================================================================

  typedef struct packed {
    logic [11:0]  subcarrier;
    logic         last;
    logic [511:0] word;
  } expected_t;

  logic [111:0] beats [$];
  expected_t    expected [$];
  int           sent_beats;
  int           words;
  int           held_words;
  int           column_errors;
  int           partial_drops;
  longint       word_cycle [$];
  longint       beat_cycle [$];
  longint       release_cycle;
  longint       cycle = 0;

  function automatic logic [111:0] beat(int index, int column, int subcarrier, bit first, bit last);
    return {last, first, 2'(column), 12'(subcarrier), cases[2 * index][96 * column +: 96]};
  endfunction

  // one whole matrix and its word
  task automatic matrix(int index, int subcarrier, bit first, bit last);
    for (int c = 0; c < 4; c++) begin
      beats.push_back(beat(index, c, subcarrier, first && c == 0, last && c == 3));
    end
    expected.push_back({12'(subcarrier), last, cases[2 * index + 1] ^ (corrupt ? 512'(1) << corrupt_bit : 512'(0))});
    corrupt = 1'b0;
  endtask

  // ==========================================================================
  // Drivers and checker
  // ==========================================================================

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // channel side, with random gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      ch_valid <= 1'b0;
    end else if (!(ch_valid && !ch_ready)) begin
      if (ch_valid) begin
        void'(beats.pop_front());
        sent_beats <= sent_beats + 1;
        beat_cycle.push_back(cycle);
      end
      if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
        ch_valid <= 1'b1;
        ch_data  <= beats[0];
      end else begin
        ch_valid <= 1'b0;
      end
    end
  end

  // word side, with random stalls
  always @(posedge clk) begin
    qr_ready <= ($urandom_range(99) >= stall_percent);
    if (rst_n && qr_valid && qr_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected word for subcarrier %0d", qr_subcarrier);
        errors++;
      end else begin
        if (qr_word !== expected[0].word || qr_subcarrier !== expected[0].subcarrier || qr_last !== expected[0].last) begin
          $display("ERROR: word %0d subcarrier %0d last %0d, expected subcarrier %0d last %0d", words,
                   qr_subcarrier, qr_last, expected[0].subcarrier, expected[0].last);
          $display("  got      %0128h", qr_word);
          $display("  expected %0128h", expected[0].word);
          errors++;
        end
        void'(expected.pop_front());
      end
      words <= words + 1;
      word_cycle.push_back(cycle);
      if (dut.use_held) begin
        held_words <= held_words + 1;
      end
    end
    if (rst_n && column_error) begin
      column_errors <= column_errors + 1;
    end
    if (rst_n && partial_drop) begin
      partial_drops <= partial_drops + 1;
    end
  end

  // no unknown control outputs once reset has acted
  always @(posedge clk) begin
    if (cycle > 4 && $isunknown({ch_ready, qr_valid, column_error, partial_drop, busy})) begin
      $display("ERROR: unknown control output");
      errors++;
    end
  end

  // busy from the cycle after a column is taken until every word has left,
  // and low soon after
  int since_beat;
  int since_word;

  always @(posedge clk) begin
    if (!rst_n || (ch_valid && ch_ready)) begin
      since_beat <= 0;
    end else begin
      since_beat <= since_beat + 1;
    end
    if (!rst_n || (qr_valid && qr_ready)) begin
      since_word <= 0;
    end else begin
      since_word <= since_word + 1;
    end
    if (rst_n && beats.size() == 0 && expected.size() != 0 && since_beat >= 1 && !busy) begin
      $display("ERROR: busy low with %0d words outstanding", expected.size());
      errors++;
    end
    if (rst_n && beats.size() == 0 && expected.size() == 0 && !(qr_valid && qr_ready) && since_beat > 16 && since_word > 2 && busy) begin
      $display("ERROR: busy high with nothing outstanding");
      errors++;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic reset(int length);
    #1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((beats.size() != 0 || expected.size() != 0 || busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: %0d beats and %0d words still outstanding", beats.size(), expected.size());
      errors++;
    end
  endtask

  task automatic run_sustained();
    longint first_cycle;
    real    per_matrix;
    gap_percent   = 0;
    stall_percent = 0;
    first_cycle   = cycle;
    for (int i = 0; i < count; i++) begin
      matrix(i, i, i == 0, i == count - 1);
    end
    drain(20000);
    $display("latency of the first word: %0d cycles after its last column", word_cycle[0] - beat_cycle[3]);
    per_matrix = real'(word_cycle[count - 1] - word_cycle[20]) / real'(count - 21);
    $display("FIGURE cycles_per_matrix %0.2f", per_matrix);
    if (per_matrix > 16.0) begin
      $display("ERROR: %0.2f cycles per matrix, more than 16", per_matrix);
      errors++;
    end
  endtask

  // A word still waiting when the next one starts must leave with its own
  // slot 0, which the unit has copied aside by then.
  task automatic run_random();
    gap_percent   = 40;
    stall_percent = 60;
    for (int i = 0; i < count; i++) begin
      matrix(i, $urandom_range(4095), i == 0, i == count - 1);
    end
    drain(60000);
    $display("%0d words left with the copied slot 0", held_words);
    if (held_words == 0) begin
      $display("ERROR: no word left with the copied slot 0");
      errors++;
    end
  endtask

  // order errors, subcarrier changes and partial matrices between good ones
  task automatic run_malformed();
    gap_percent   = 20;
    stall_percent = 30;
    matrix(10, 100, 1, 0);

    beats.push_back(beat(11, 0, 101, 0, 0));
    beats.push_back(beat(11, 1, 101, 0, 0));
    beats.push_back(beat(11, 3, 101, 0, 0));
    matrix(12, 102, 0, 0);

    beats.push_back(beat(13, 0, 103, 0, 0));
    beats.push_back(beat(13, 1, 103, 0, 0));
    matrix(14, 104, 0, 0);

    beats.push_back(beat(15, 0, 105, 0, 0));
    beats.push_back(beat(15, 1, 99, 0, 0));
    beats.push_back(beat(15, 2, 105, 0, 0));
    beats.push_back(beat(15, 3, 105, 0, 0));
    matrix(15, 105, 0, 0);

    beats.push_back(beat(16, 0, 106, 0, 0));
    beats.push_back(beat(16, 1, 106, 0, 1));
    matrix(17, 107, 1, 0);

    beats.push_back(beat(18, 2, 108, 0, 1));
    beats.push_back(beat(19, 0, 109, 1, 1));

    beats.push_back(beat(20, 0, 110, 1, 0));
    matrix(20, 110, 0, 0);

    beats.push_back(beat(21, 3, 111, 0, 0));
    matrix(22, 112, 0, 1);
    drain(20000);
    if (column_errors != 8 || partial_drops != 3) begin
      $display("ERROR: %0d column errors and %0d partial matrices, expected 8 and 3", column_errors, partial_drops);
      errors++;
    end
  endtask

  // A reset in mid-traffic drops everything in flight. The first column
  // after it is offered in the first cycle out of reset.
  task automatic run_reset();
    gap_percent   = 30;
    stall_percent = 50;
    for (int i = 0; i < 40; i++) begin
      matrix(i, i, i == 0, 0);
    end
    repeat (300 + $urandom_range(200)) @(posedge clk);
    #1;
    rst_n = 1'b0;
    beats.delete();
    expected.delete();
    repeat (32) @(posedge clk);
    if (ch_ready || qr_valid) begin
      $display("ERROR: ready or valid high in reset");
      errors++;
    end
    for (int i = 40; i < 80; i++) begin
      matrix(i, i, i == 40, i == 79);
    end
    #1;
    beat_cycle.delete();
    release_cycle = cycle;
    rst_n         = 1'b1;
    ch_valid      = 1'b1;
    ch_data       = beats[0];
    drain(20000);
    if (beat_cycle[0] != release_cycle) begin
      $display("ERROR: first column after reset taken %0d cycles late", beat_cycle[0] - release_cycle);
      errors++;
    end
  endtask

  initial begin
    sent_beats    = 0;
    words         = 0;
    held_words    = 0;
    column_errors = 0;
    partial_drops = 0;
    gap_percent   = 0;
    stall_percent = 0;
    rst_n         = 1'b0;
    ch_valid      = 1'b0;
    ch_data       = '0;
    qr_ready      = 1'b0;
    reset(32);
    repeat (3) @(posedge clk);

    case (test)
      "sustained": run_sustained();
      "random":    run_random();
      "malformed": run_malformed();
      "reset":     run_reset();
      default: begin
        $display("ERROR: unknown test %s", test);
        errors++;
      end
    endcase

    $display("%0d words checked, %0d column errors, %0d partial matrices", words, column_errors, partial_drops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
