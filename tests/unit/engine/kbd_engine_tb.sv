// ============================================================================
// kbd_engine_tb.sv : unit testbench of the detector engine
// ============================================================================

`timescale 1ps / 1ps

module kbd_engine_tb;
  import kbd_pkg::*;

  localparam int CASES        = 200;
  localparam int HALF_LOW_PS  = 355;
  localparam int HALF_HIGH_PS = 354;
  localparam int REPEATS      = 48;
  localparam int WATCHDOG     = 2_000_000;

  logic                       clk;
  logic                       rst_n;
  logic                       vec_valid;
  logic                       vec_ready;
  logic [RX_W-1:0]            vec_data;
  logic                       qr_valid;
  logic                       qr_ready;
  logic [QR_ADDR_W-1:0]       qr_addr;
  logic [QR_W-1:0]            qr_data;
  logic                       llr_valid;
  logic                       llr_ready;
  logic [LLR_WORD_W-1:0]      llr_data;
  logic [CLIP_W-1:0]          cfg_clip;
  logic                       sts_ready;
  logic                       sts_vec_credit;
  logic                       sts_qr_credit;
  logic                       sts_rd_idle;
  logic [ENG_SCAN_CHAINS-1:0] scan_out;

  logic [QR_W-1:0]            unit_case [0:3*CASES-1];
  logic [LLR_WORD_W-1:0]      expected [$];
  longint                     out_cycle [$];
  int                         cycle;
  int                         sent;
  int                         received;
  int                         checked;
  int                         errors;
  int                         vec_credits;
  int                         qr_credits;
  bit                         backpressure;
  bit                         stall;
  bit                         corrupt;
  bit                         judged;

  // ==========================================================================
  // Clock, device and output checker
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #HALF_LOW_PS clk = 1'b1;
      #HALF_HIGH_PS clk = 1'b0;
    end
  end

  kbd_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .qr_valid       (qr_valid),
    .qr_ready       (qr_ready),
    .qr_addr        (qr_addr),
    .qr_data        (qr_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .cfg_clip       (cfg_clip),
    .sts_ready      (sts_ready),
    .sts_vec_credit (sts_vec_credit),
    .sts_qr_credit  (sts_qr_credit),
    .sts_rd_idle    (sts_rd_idle),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d words received", cycle, received, sent);
      $finish;
    end
    if (sts_vec_credit) begin
      vec_credits <= vec_credits + 1;
    end
    if (sts_qr_credit) begin
      qr_credits <= qr_credits + 1;
    end
    if (judged && rst_n && (vec_ready || qr_ready) && !sts_ready) begin
      $error("ready raised before sts_ready");
      errors <= errors + 1;
    end
    if (judged && rst_n && $isunknown({vec_ready, qr_ready, llr_valid, sts_ready, sts_vec_credit,
                             sts_qr_credit, sts_rd_idle})) begin
      $error("control output unknown after reset");
      errors <= errors + 1;
    end
    if (scan_out != '0) begin
      $error("scan_out not low");
      errors <= errors + 1;
    end
    if (judged && llr_valid && llr_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected LLR word %h", llr_data);
        errors <= errors + 1;
      end else begin
        if (llr_data !== expected[0]) begin
          $error("LLR word %0d: got %h, expected %h", received, llr_data, expected[0]);
          errors <= errors + 1;
        end
        void'(expected.pop_front());
      end
      out_cycle.push_back(cycle);
      received <= received + 1;
      checked  <= checked + 1;
    end
  end

  // random backpressure when asked for
  always @(negedge clk) begin
    llr_ready <= stall ? 1'b0 : backpressure ? ($urandom_range(0, 9) < 3) : 1'b1;
  end

  // ==========================================================================
  // Port tasks
  // ==========================================================================

  task automatic write_qr(input logic [QR_ADDR_W-1:0] addr, input logic [QR_W-1:0] data);
    @(negedge clk);
    qr_valid = 1'b1;
    qr_addr  = addr;
    qr_data  = data;
    do @(posedge clk); while (!qr_ready);
    @(negedge clk);
    qr_valid = 1'b0;
  endtask

  task automatic send_vector(input logic [RX_W-1:0] data, input logic [LLR_WORD_W-1:0] result);
    @(negedge clk);
    vec_valid = 1'b1;
    vec_data  = data;
    do @(posedge clk); while (!vec_ready);
    expected.push_back(corrupt ? ~result : result);
    sent = sent + 1;
    @(negedge clk);
    vec_valid = 1'b0;
  endtask

  // back-to-back vectors: valid stays high between transfers
  task automatic stream_vectors(input int first_case[$]);
    int index;
    index = 0;
    @(negedge clk);
    while (index < first_case.size()) begin
      vec_valid = 1'b1;
      vec_data  = unit_case[3*first_case[index]+1][RX_W-1:0];
      @(posedge clk);
      if (vec_ready) begin
        expected.push_back(unit_case[3*first_case[index]+2][LLR_WORD_W-1:0]);
        sent  = sent + 1;
        index = index + 1;
      end
      @(negedge clk);
    end
    vec_valid = 1'b0;
  endtask

  task automatic drain();
    while (received < sent) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic load_case(input int c);
    write_qr(unit_case[3*c+1][RX_SUBC_LSB+3 +: QR_ADDR_W], unit_case[3*c]);
  endtask

  // steady-state spacing of the last n words
  task automatic check_interval(input string name, input int n);
    int first;
    first = out_cycle.size() - n;
    for (int w = first + 1; w < out_cycle.size(); w++) begin
      if (out_cycle[w] - out_cycle[w-1] != VECTOR_CYCLES) begin
        $error("%s: words %0d and %0d are %0d cycles apart", name, w - 1, w,
               out_cycle[w] - out_cycle[w-1]);
        errors = errors + 1;
      end
    end
    $display("%s: %0d words, %0d cycles from first to last", name, n,
             out_cycle[out_cycle.size()-1] - out_cycle[first]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int     batch[$];
    bit     used[512];
    int     clip_values[$];
    bit     done[CASES];
    int     addr;
    int     clip;
    int     start_cycle;
    int     ready_cycles;
    string  case_file;

    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/engine_unit.hex";
    end
    $readmemh(case_file, unit_case);
    if (unit_case[3*CASES-1] === 'x) begin
      $display("BENCH FAIL engine_unit.hex not read");
      $finish;
    end

    cycle        = 0;
    sent         = 0;
    received     = 0;
    checked      = 0;
    errors       = 0;
    vec_credits  = 0;
    qr_credits   = 0;
    backpressure = 1'b0;
    stall        = 1'b0;
    rst_n        = 1'b0;
    vec_valid    = 1'b0;
    qr_valid     = 1'b0;
    vec_data     = '0;
    qr_addr      = '0;
    qr_data      = '0;
    cfg_clip     = 5'd31;

    // reset: outputs are judged once the first edge has acted
    judged    = 1'b0;
    llr_ready = 1'b0;
    @(posedge clk);
    @(negedge clk);
    judged = 1'b1;
    repeat (8) begin
      @(negedge clk);
      if (vec_ready || qr_ready || sts_ready) begin
        $error("ready or sts_ready high in reset");
        errors = errors + 1;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    ready_cycles = 0;
    while (!vec_ready) begin
      @(posedge clk);
      ready_cycles = ready_cycles + 1;
    end
    $display("ready %0d cycles after reset", ready_cycles);

    // one case at a time
    for (int c = 0; c < CASES; c++) begin
      cfg_clip = unit_case[3*c+1][RX_W +: CLIP_W];
      load_case(c);
      start_cycle = cycle;
      send_vector(unit_case[3*c+1][RX_W-1:0], unit_case[3*c+2][LLR_WORD_W-1:0]);
      drain();
    end
    $display("FIGURE engine_latency_cycles %0d", out_cycle[out_cycle.size()-1] - start_cycle);
    $display("single cases: %0d words, %0d errors", received, errors);

    // streams of cases that share a clip value and use distinct addresses
    for (int c = 0; c < CASES; c++) begin
      clip = unit_case[3*c+1][RX_W +: CLIP_W];
      if (!(clip inside {clip_values})) begin
        clip_values.push_back(clip);
      end
    end
    foreach (clip_values[v]) begin
      while (1) begin
        batch.delete();
        foreach (used[a]) begin
          used[a] = 1'b0;
        end
        for (int c = 0; c < CASES; c++) begin
          addr = unit_case[3*c+1][RX_SUBC_LSB+3 +: QR_ADDR_W];
          if (!done[c] && unit_case[3*c+1][RX_W +: CLIP_W] == clip_values[v] && !used[addr]) begin
            batch.push_back(c);
            used[addr] = 1'b1;
            done[c]    = 1'b1;
          end
        end
        if (batch.size() == 0) begin
          break;
        end
        cfg_clip = clip_values[v];
        foreach (batch[b]) begin
          load_case(batch[b]);
        end
        stream_vectors(batch);
        drain();
        if (batch.size() >= 8) begin
          check_interval($sformatf("stream clip %0d", clip_values[v]), batch.size() - 2);
        end
      end
    end

    // one case repeated: throughput, then a full candidate list behind
    // random backpressure
    batch.delete();
    for (int r = 0; r < REPEATS; r++) begin
      batch.push_back(7);
    end
    cfg_clip = unit_case[3*7+1][RX_W +: CLIP_W];
    load_case(7);
    start_cycle = cycle;
    stream_vectors(batch);
    drain();
    check_interval("repeated case", REPEATS - 2);
    $display("FIGURE engine_cycles_per_vector %0d",
             (out_cycle[out_cycle.size()-1] - out_cycle[out_cycle.size()-1-(REPEATS-4)]) / (REPEATS - 4));

    backpressure = 1'b1;
    stream_vectors(batch);
    @(negedge clk);
    backpressure = 1'b0;
    drain();

    // LLR port held off until the candidate list and every buffer around it
    // are full, so vec_ready stays low. Held are the slots, the input
    // buffer, the pending context, the LLR former's word, the skid and the
    // output register.
    batch.delete();
    for (int r = 0; r < CAND_SLOTS + ENG_VEC_DEPTH + 8; r++) begin
      batch.push_back(7);
    end
    stall = 1'b1;
    fork
      stream_vectors(batch);
      begin
        while (vec_ready || (cycle - start_cycle) < 200) begin
          if (vec_ready) begin
            start_cycle = cycle;
          end
          @(posedge clk);
        end
      end
    join_any
    $display("held off: %0d vectors accepted, %0d queued", sent - received, expected.size());
    if (sent - received != CAND_SLOTS + ENG_VEC_DEPTH + 4) begin
      $error("%0d vectors held, expected %0d", sent - received, CAND_SLOTS + ENG_VEC_DEPTH + 4);
      errors = errors + 1;
    end
    stall = 1'b0;
    wait fork;
    drain();

    // reset in mid-traffic: queued words are dropped, the stored channel
    // words survive, and a vector sent in the first cycle of vec_ready is
    // detected
    batch.delete();
    for (int r = 0; r < 12; r++) begin
      batch.push_back(7);
    end
    fork
      stream_vectors(batch);
      begin
        repeat (700) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    vec_valid = 1'b0;
    @(posedge clk);
    repeat (4) begin
      @(negedge clk);
      if (vec_ready || qr_ready || llr_valid || sts_ready) begin
        $error("ready, llr_valid or sts_ready high in reset");
        errors = errors + 1;
      end
    end
    expected.delete();
    received = 0;
    sent     = 0;
    rst_n       = 1'b1;
    vec_credits = 0;
    vec_valid   = 1'b1;
    vec_data    = unit_case[3*7+1][RX_W-1:0];
    ready_cycles = 0;
    do begin
      @(posedge clk);
      ready_cycles = ready_cycles + 1;
    end while (!vec_ready);
    expected.push_back(unit_case[3*7+2][LLR_WORD_W-1:0]);
    sent = 1;
    @(negedge clk);
    vec_valid = 1'b0;
    drain();
    $display("after reset: vector taken %0d cycles after release", ready_cycles);

    // credits and idle
    if (vec_credits != sent) begin
      $error("%0d vector credits for %0d vectors", vec_credits, sent);
      errors = errors + 1;
    end
    if (!sts_rd_idle) begin
      $error("sts_rd_idle low when idle");
      errors = errors + 1;
    end
    $display("%0d words checked, %0d QR credits, %0d cycles", checked, qr_credits, cycle);

    if (errors == 0 && received == sent && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
