// ============================================================================
// kbd_top_unit_tb.sv : spine, ordering and reset bench of the top
// ============================================================================

`timescale 1ps/1ps

module kbd_top_unit_tb;

  import kbd_pkg::*;

  localparam int CLK_HALF_PS  = 354;
  localparam int HCLK_HALF_PS = 1000;
  localparam int LATENCY_MAX  = 5;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  logic                       clk = 1'b0;
  logic                       hclk = 1'b0;
  logic                       rst_n;
  logic                       hresetn;
  logic                       test_mode = 1'b0;
  logic                       scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic                       rx_valid;
  logic                       rx_ready;
  logic [RX_W-1:0]            rx_data;
  logic                       ch_valid;
  logic                       ch_ready;
  logic [CH_W-1:0]            ch_data;
  logic                       llr_valid;
  logic                       llr_ready;
  logic [LLR_WORD_W-1:0]      llr_data;

  logic                       hsel;
  logic [HADDR_W-1:0]         haddr;
  logic [1:0]                 htrans;
  logic                       hwrite;
  logic [2:0]                 hsize;
  logic [31:0]                hwdata;
  logic                       hreadyout;
  logic                       hresp;
  logic [31:0]                hrdata;

  always #(CLK_HALF_PS) clk = ~clk;
  always #(HCLK_HALF_PS) hclk = ~hclk;

  kbd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .ch_valid  (ch_valid),
    .ch_ready  (ch_ready),
    .ch_data   (ch_data),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test;
  int unsigned seed;
  int          errors;
  longint      cycle;

  // channel words as the engines must see them, by port order
  logic [63:0] channel [4096];
  logic        channel_known [4096];
  logic [CH_W-1:0] set_beats [$];

  // expected LLR words in dispatch order, and a mask of checked bits
  logic [LLR_WORD_W-1:0] expected [$];
  logic [LLR_WORD_W-1:0] expected_mask [$];

  logic [CLIP_W-1:0] clip_now;
  logic              clip_known;
  int unsigned       vector_serial;
  int unsigned       vectors_taken;
  int unsigned       llrs_taken;
  int unsigned       matrices_written;
  int unsigned       mark_errors;
  int unsigned       llr_ready_pct;
  int unsigned       rx_valid_pct;
  logic              set_between;
  logic              set_first_seen;
  logic              set_requested;
  longint            request_cycle;
  logic              flush_scoreboard;
  logic              fields_only;
  logic              reset_done;

  int                latency_count [3];
  int                latency_worst [3];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin
    errors        = 0;
    cycle         = 0;
    vector_serial = 0;
    vectors_taken = 0;
    llrs_taken    = 0;
    matrices_written = 0;
    mark_errors   = 0;
    clip_now      = 5'd31;
    clip_known    = 1'b1;
    set_between   = 1'b1;
    set_first_seen = 1'b0;
    set_requested  = 1'b0;
    request_cycle  = 0;
    flush_scoreboard = 1'b0;
    llr_ready_pct = 100;
    rx_valid_pct  = 100;
    for (int i = 0; i < 4096; i++) begin
      channel[i]       = '0;
      channel_known[i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      latency_count[i] = 0;
      latency_worst[i] = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // from the edge at which the slave samples.
  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) @(negedge hclk);
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b1, addr, wdata, rdata, error);
    if (error) fail($sformatf("write to %03h answered ERROR", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    ahb_access(1'b0, addr, '0, rdata, error);
    if (error) fail($sformatf("read of %03h answered ERROR", addr));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // released just after a rising edge of hclk, as AHB-Lite requires
  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Received vectors
  // ==========================================================================

  logic [RX_W-1:0] rx_queue [$];

  function automatic logic [RX_W-1:0] make_vector(input logic [11:0] subcarrier, input logic [3:0] symbol);
    logic [RX_W-1:0] vector;
    vector = '0;
    vector[31:0]   = vector_serial;
    vector[95:32]  = {$urandom, $urandom};
    vector[RX_SUBC_LSB +: 12]   = subcarrier;
    vector[RX_SYMBOL_LSB +: 4]  = symbol;
    vector[RX_SHIFT_LSB +: 4]   = 4'($urandom);
    vector_serial++;
    return vector;
  endfunction

  // expected word of an accepted vector, from the channel seen by port order
  task automatic expect_vector(input logic [RX_W-1:0] vector);
    logic [11:0]           subcarrier;
    logic [LLR_WORD_W-1:0] word;
    logic [LLR_WORD_W-1:0] mask;
    subcarrier = vector[RX_SUBC_LSB +: 12];
    word = {vector[RX_SYMBOL_LSB +: 4], subcarrier, channel[subcarrier], clip_now, vector[74:0]};
    mask = '1;
    if (!channel_known[subcarrier]) mask[143:80] = '0;
    if (!clip_known) mask[79:75] = '0;
    if (fields_only) mask[LLR_SUBC_LSB-1:0] = '0;
    expected.push_back(word);
    expected_mask.push_back(mask);
  endtask

  initial begin
    logic held;
    held     = 1'b0;
    rx_valid = 1'b0;
    rx_data  = '0;
    forever begin
      @(negedge clk);
      if (rx_queue.size() > 0 && (held || $urandom_range(99) < rx_valid_pct)) begin
        rx_valid = 1'b1;
        rx_data  = rx_queue[0];
      end else begin
        rx_valid = 1'b0;
      end
      held = rx_valid & ~rx_ready;
      if (rx_valid && rx_ready) begin
        if (!set_between) fail("vector accepted while an estimate set is open");
        if (set_requested && cycle >= request_cycle + 3) fail("vector accepted three cycles after a set request");
        stamp_vector();
        expect_vector(rx_data);
        vectors_taken++;
        void'(rx_queue.pop_front());
      end
    end
  end

  // ==========================================================================
  // Channel estimates
  // ==========================================================================

  logic [CH_W-1:0] ch_queue [$];

  function automatic logic [CH_W-1:0] make_column(input logic [11:0] subcarrier, input logic [1:0] column,
                                                  input logic first, input logic last);
    logic [CH_W-1:0] beat;
    beat = {first, last, column, subcarrier, 32'($urandom), 32'($urandom), 32'($urandom)};
    beat[CH_FIRST_BIT] = first;
    beat[CH_LAST_BIT]  = last;
    return beat;
  endfunction

  // one well-formed set over the given subcarriers
  task automatic queue_set(input int count, input logic [11:0] base, input int stride);
    for (int m = 0; m < count; m++) begin
      for (int c = 0; c < 4; c++) begin
        ch_queue.push_back(make_column(12'(base + m * stride), 2'(c), (m == 0 && c == 0),
                                       (m == count - 1 && c == 3)));
      end
    end
  endtask

  // The shadow channel takes a set's complete matrices when its last column
  // is accepted, because no vector can pass between its first and last.
  task automatic take_beat(input logic [CH_W-1:0] beat);
    if (set_between) begin
      set_between = 1'b0;
      if (!beat[CH_FIRST_BIT]) mark_errors++;
    end else if (beat[CH_FIRST_BIT]) begin
      mark_errors++;
    end
    set_beats.push_back(beat);
    if (beat[CH_LAST_BIT]) begin
      logic [1:0]  next_column;
      logic [11:0] subcarrier;
      logic [63:0] low;
      next_column = 0;
      foreach (set_beats[i]) begin
        logic [1:0] column;
        column = set_beats[i][CH_COLUMN_LSB +: 2];
        if (column != next_column || (column != 0 && set_beats[i][CH_SUBC_LSB +: 12] != subcarrier)) begin
          next_column = 0;
        end
        if (column == next_column) begin
          if (column == 0) begin
            subcarrier = set_beats[i][CH_SUBC_LSB +: 12];
            low = set_beats[i][63:0];
          end
          next_column = column + 1;
          if (column == 3) begin
            channel[subcarrier]       = low;
            channel_known[subcarrier] = 1'b1;
            matrices_written++;
          end
        end
      end
      set_beats.delete();
      set_between = 1'b1;
    end
  endtask

  initial begin
    ch_valid = 1'b0;
    ch_data  = '0;
    forever begin
      @(negedge clk);
      if (ch_queue.size() > 0) begin
        ch_valid = 1'b1;
        ch_data  = ch_queue[0];
      end else begin
        ch_valid = 1'b0;
      end
      if (ch_valid && set_between && !set_requested) begin
        set_requested = 1'b1;
        request_cycle = cycle;
      end
      if (ch_valid && ch_ready) begin
        set_requested = 1'b0;
        take_beat(ch_data);
        void'(ch_queue.pop_front());
      end
    end
  end

  // ==========================================================================
  // LLR sink and scoreboard
  // ==========================================================================

  initial begin
    llr_ready = 1'b0;
    forever begin
      @(negedge clk);
      llr_ready = ($urandom_range(99) < llr_ready_pct);
      if (llr_valid && llr_ready && reset_done) begin
        llrs_taken++;
        if (flush_scoreboard) begin
          // words left over from before a reset are not checked
        end else if (expected.size() == 0) begin
          fail($sformatf("unexpected LLR word %h", llr_data));
        end else begin
          logic [LLR_WORD_W-1:0] word;
          logic [LLR_WORD_W-1:0] mask;
          word = expected.pop_front();
          mask = expected_mask.pop_front();
          if (((llr_data ^ word) & mask) != '0) begin
            fail($sformatf("LLR word %h, expected %h (mask %h)", llr_data, word, mask));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Latency checks
  // ==========================================================================

  // Each path is timed from the cycle a word is at its source to the cycle
  // it is held at its destination, and must take at most LATENCY_MAX cycles
  // when nothing else is queued ahead of it.
  typedef struct {
    logic [QR_W-1:0] data;
    longint          start;
    logic            clear;
  } stamp_t;

  stamp_t rx_stamps [$];
  stamp_t qr_stamps [$];
  stamp_t llr_stamps [$];
  logic [NUM_ENGINES-1:0] engine_llr_seen;
  logic                   qr_out_seen;

  task automatic record_latency(input int path, input longint start, input logic clear, input string name);
    int latency;
    latency = int'(cycle - start);
    if (clear) begin
      latency_count[path]++;
      if (latency > latency_worst[path]) latency_worst[path] = latency;
      if (latency > LATENCY_MAX) fail($sformatf("%s latency %0d cycles", name, latency));
    end
  endtask

  task automatic stamp_vector();
    stamp_t stamp;
    stamp.data  = QR_W'(rx_data);
    stamp.start = cycle;
    stamp.clear = dut.u_rx_in.port_empty && !dut.u_rx_in.order_full
                  && dut.u_rx_in.credit_nonzero[rx_data[RX_SUBC_LSB +: 3]];
    rx_stamps.push_back(stamp);
  endtask

  always @(negedge clk) begin
    stamp_t stamp;

    // QR word, from its first cycle in the output register
    if (dut.u_qr.qr_valid && !qr_out_seen) begin
      stamp.data  = dut.u_qr.qr_word;
      stamp.start = cycle;
      stamp.clear = dut.u_qr.qr_ready;
      qr_stamps.push_back(stamp);
    end
    qr_out_seen <= dut.u_qr.qr_valid && !dut.u_qr.qr_ready;

    // engine inputs, held in the engine's input register a cycle later
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (dut.vec_valid[e]) begin
        foreach (rx_stamps[i]) begin
          if (rx_stamps[i].data[RX_W-1:0] == dut.vec_data[e/2]) begin
            record_latency(0, rx_stamps[i].start - 1, rx_stamps[i].clear, "vector");
            rx_stamps.delete(i);
            break;
          end
        end
      end
      if (dut.qr_valid[e]) begin
        foreach (qr_stamps[i]) begin
          if (qr_stamps[i].data == dut.qr_data[e/2]) begin
            record_latency(1, qr_stamps[i].start - 1, qr_stamps[i].clear, "QR word");
            qr_stamps.delete(i);
            break;
          end
        end
      end

      // engine output register
      if (dut.eng_llr_valid[e] && !engine_llr_seen[e]) begin
        stamp.data  = QR_W'(dut.eng_llr_data[e]);
        stamp.start = cycle;
        stamp.clear = dut.eng_llr_ready[e] && llr_ready_pct == 100
                      && !dut.u_llr_out.llr_valid;
        llr_stamps.push_back(stamp);
      end
      engine_llr_seen[e] <= dut.eng_llr_valid[e] && !dut.eng_llr_ready[e];
    end

    // LLR port
    if (llr_valid && !dut.u_llr_out.skid_valid) begin
      foreach (llr_stamps[i]) begin
        if (llr_stamps[i].data[LLR_WORD_W-1:0] == llr_data) begin
          record_latency(2, llr_stamps[i].start, llr_stamps[i].clear, "LLR word");
          llr_stamps.delete(i);
          break;
        end
      end
    end
  end

  // ==========================================================================
  // Spacing of words into the LLR output stage
  // ==========================================================================

  // The gather keeps one grant outstanding, so words reach the output stage
  // at least four cycles apart, which the stage's two registers rely on.
  int llr_gap;

  always @(posedge clk) begin
    if (!rst_n) begin
      llr_gap <= 4;
    end else if (dut.u_llr_out.in_valid) begin
      if (llr_gap < 4) begin
        $error("LLR words into the output stage %0d cycles apart", llr_gap);
      end
      llr_gap <= 1;
    end else if (llr_gap < 4) begin
      llr_gap <= llr_gap + 1;
    end
  end

  // ==========================================================================
  // Control outputs known once reset has acted
  // ==========================================================================

  initial begin
    reset_done = 1'b0;
    @(posedge rst_n);
    repeat (8) @(posedge clk);
    reset_done = 1'b1;
  end

  always @(negedge clk) begin
    if (reset_done) begin
      if ($isunknown({rx_ready, ch_ready, llr_valid, hreadyout, hresp, scan_out})) begin
        fail("a control output is unknown");
      end
      if (llr_valid && $isunknown(llr_data[LLR_WORD_W-1:LLR_SUBC_LSB])) begin
        fail("LLR word fields unknown");
      end
    end
  end

  initial begin
    engine_llr_seen = '0;
    qr_out_seen     = 1'b0;
  end

  // The port sees a column's last mark before it can take another one.
  logic ch_ready_last = 1'b0;

  always @(negedge clk) begin
    if (ch_ready === 1'b1 && ch_ready_last === 1'b1) begin
      fail("ch_ready high in two consecutive cycles");
    end
    ch_ready_last = ch_ready;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while ((rx_queue.size() > 0 || ch_queue.size() > 0 || expected.size() > 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) fail($sformatf("traffic did not drain: %0d vectors, %0d beats, %0d words left",
                                      rx_queue.size(), ch_queue.size(), expected.size()));
  endtask

  task automatic wait_core_ready(input int limit);
    int count;
    count = 0;
    while (!dut.ports_live && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) fail("core ports never left reset");
    $display("core ports live %0d cycles after the wait began", count);
  endtask

  task automatic queue_vectors(input int count, input logic ordered);
    logic [11:0] subcarrier;
    subcarrier = 12'($urandom);
    for (int i = 0; i < count; i++) begin
      if (ordered) begin
        subcarrier = subcarrier + 1;
      end else begin
        subcarrier = 12'($urandom);
      end
      rx_queue.push_back(make_vector(subcarrier, 4'(i)));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    // let the status word cross, twice over
    repeat (200) @(posedge clk);
    ahb_read(REG_VECCNT, value);
    if (value != vectors_taken) fail($sformatf("VECCNT %0d, expected %0d", value, vectors_taken));
    ahb_read(REG_LLRCNT, value);
    if (value != llrs_taken) fail($sformatf("LLRCNT %0d, expected %0d", value, llrs_taken));
    ahb_read(REG_MATCNT, value);
    if (value != matrices_written) fail($sformatf("MATCNT %0d, expected %0d", value, matrices_written));
    ahb_read(REG_ERRCNT, value);
    if (value[7:0] != mark_errors) fail($sformatf("mark errors %0d, expected %0d", value[7:0], mark_errors));
    if (value[31:24] != 0) fail($sformatf("spine overruns %0d", value[31:24]));
    ahb_read(REG_STATUS, value);
    if (value[0] != 1'b1 || value[15:8] != 8'hFF) fail($sformatf("STATUS %08h", value));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_latency();
    // one word at a time, nothing queued ahead
    queue_set(4, 12'h040, 1);
    wait_idle(5000);
    for (int i = 0; i < 16; i++) begin
      rx_queue.push_back(make_vector(12'h040 + 12'(i % 4), 4'(i)));
      wait_idle(5000);
      repeat (10) @(posedge clk);
    end
  endtask

  task automatic run_traffic();
    llr_ready_pct = 70;
    rx_valid_pct  = 80;
    queue_set(32, 12'h000, 1);
    wait_idle(20000);
    for (int round = 0; round < 6; round++) begin
      queue_vectors(60, round[0]);
      repeat ($urandom_range(200, 20)) @(posedge clk);
      queue_set($urandom_range(6, 1), 12'($urandom_range(24)), 1);
      queue_vectors(40, 1'b1);
      wait_idle(40000);
    end
  endtask

  task automatic run_sets();
    llr_ready_pct = 50;
    queue_set(80, 12'h000, 1);
    wait_idle(20000);
    // vectors on a subcarrier just before and after its set rewrites it
    for (int round = 0; round < 12; round++) begin
      logic [11:0] subcarrier;
      subcarrier = 12'($urandom_range(64));
      // the engine is kept busy, so the last of these waits for its read
      for (int i = 0; i < 4; i++) rx_queue.push_back(make_vector(subcarrier, 4'(i)));
      while (rx_queue.size() > 0) @(negedge clk);
      queue_set(2, subcarrier, 8);
      repeat ($urandom_range(3)) @(posedge clk);
      rx_queue.push_back(make_vector(subcarrier, 4'd3));
      rx_queue.push_back(make_vector(12'(subcarrier + 8), 4'd4));
      wait_idle(20000);

      // a vector offered in the cycle that ch_valid first rises
      rx_queue.push_back(make_vector(subcarrier, 4'd5));
      queue_set(1, subcarrier, 1);
      rx_queue.push_back(make_vector(subcarrier, 4'd6));
      wait_idle(20000);

      // two sets back to back while vectors wait
      queue_vectors(6, 1'b1);
      queue_set(2, subcarrier, 8);
      queue_set(2, 12'(subcarrier + 1), 8);
      queue_vectors(6, 1'b1);
      wait_idle(20000);
    end
  endtask

  task automatic run_malformed();
    // first column without its mark, and a first mark inside an open set
    ch_queue.push_back(make_column(12'h010, 2'd0, 1'b0, 1'b0));
    ch_queue.push_back(make_column(12'h010, 2'd1, 1'b1, 1'b0));
    ch_queue.push_back(make_column(12'h010, 2'd2, 1'b0, 1'b0));
    ch_queue.push_back(make_column(12'h010, 2'd3, 1'b0, 1'b1));
    // a last mark on a partial matrix
    ch_queue.push_back(make_column(12'h011, 2'd0, 1'b1, 1'b0));
    ch_queue.push_back(make_column(12'h011, 2'd1, 1'b0, 1'b1));
    // columns out of order
    ch_queue.push_back(make_column(12'h012, 2'd0, 1'b1, 1'b0));
    ch_queue.push_back(make_column(12'h012, 2'd2, 1'b0, 1'b0));
    queue_set(1, 12'h013, 1);
    wait_idle(5000);
    ch_queue.push_back(make_column(12'h012, 2'd3, 1'b0, 1'b1));
    wait_idle(5000);
    queue_vectors(20, 1'b0);
    rx_queue.push_back(make_vector(12'h010, 4'd0));
    rx_queue.push_back(make_vector(12'h013, 4'd0));
    wait_idle(20000);
  endtask

  // Reset in the middle of traffic, then a transfer offered in the first
  // cycle that each ready rises.
  task automatic run_core_reset();
    llr_ready_pct = 60;
    queue_set(16, 12'h000, 1);
    wait_idle(20000);
    for (int round = 0; round < 4; round++) begin
      queue_vectors(40, 1'b1);
      if (round[0]) queue_set(4, 12'h000, 1);
      repeat ($urandom_range(300, 20)) @(posedge clk);
      flush_scoreboard = 1'b1;
      core_reset(32);
      rx_queue.delete();
      ch_queue.delete();
      expected.delete();
      expected_mask.delete();
      rx_stamps.delete();
      qr_stamps.delete();
      llr_stamps.delete();
      if (!set_between) begin
        // words of an abandoned set may or may not have been written
        foreach (set_beats[i]) channel_known[set_beats[i][CH_SUBC_LSB +: 12]] = 1'b0;
        set_beats.delete();
        set_between = 1'b1;
      end
      vectors_taken    = 0;
      llrs_taken       = 0;
      matrices_written = 0;
      mark_errors      = 0;
      // words of a closed set may still have been in flight
      for (int i = 0; i < 4096; i++) channel_known[i] = 1'b0;
      @(posedge clk);
      while (rx_valid) @(posedge clk);
      flush_scoreboard = 1'b0;
      rx_queue.push_back(make_vector(12'h001, 4'd0));
      ch_queue.push_back(make_column(12'h001, 2'd0, 1'b1, 1'b0));
      ch_queue.push_back(make_column(12'h001, 2'd1, 1'b0, 1'b0));
      ch_queue.push_back(make_column(12'h001, 2'd2, 1'b0, 1'b0));
      ch_queue.push_back(make_column(12'h001, 2'd3, 1'b0, 1'b1));
      wait_core_ready(1000);
      wait_idle(20000);
      rx_queue.push_back(make_vector(12'h001, 4'd1));
      wait_idle(20000);
    end
  endtask

  // Fabric reset alone leaves the core running, and an access in the first
  // cycle after its release is answered once the domain is out of reset.
  task automatic run_fabric_reset();
    logic [31:0] value;
    logic        error;
    llr_ready_pct = 80;
    clip_known    = 1'b0;
    queue_set(16, 12'h000, 1);
    wait_idle(20000);
    for (int round = 0; round < 3; round++) begin
      queue_vectors(80, 1'b1);
      repeat ($urandom_range(200, 20)) @(posedge hclk);
      fabric_reset(16);
      ahb_access(1'b0, REG_ID, '0, value, error);
      if (error || value != ID_VALUE) fail($sformatf("ID after fabric reset %08h", value));
      ahb_access(1'b0, REG_CTRL, '0, value, error);
      if (error || value != 32'h0000_1F01) fail($sformatf("CTRL after fabric reset %08h", value));
      wait_idle(40000);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // checks only subcarrier and symbol, for a run on the real engine
    fields_only = $test$plusargs("fields_only");
    void'($urandom(seed));

    rst_n   = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    wait_core_ready(2000);

    ahb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %08h", value));
    if (test != "fabric_reset") begin
      ahb_write(REG_CTRL, 32'h0000_1101);
      clip_known = 1'b0;
      repeat (100) @(posedge clk);
      clip_now   = 5'd17;
      clip_known = 1'b1;
    end

    case (test)
      "latency":      run_latency();
      "traffic":      run_traffic();
      "sets":         run_sets();
      "malformed":    run_malformed();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    wait_idle(40000);
    if (test != "fabric_reset") check_counters();

    $display("latency vector %0d words, worst %0d cycles", latency_count[0], latency_worst[0]);
    $display("latency QR     %0d words, worst %0d cycles", latency_count[1], latency_worst[1]);
    $display("latency LLR    %0d words, worst %0d cycles", latency_count[2], latency_worst[2]);
    if (test == "latency" && (latency_count[0] == 0 || latency_count[1] == 0 || latency_count[2] == 0)) begin
      fail("a latency path was never measured");
    end
    $display("%0d vectors, %0d LLR words, %0d matrices, %0d errors", vectors_taken, llrs_taken,
             matrices_written, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
