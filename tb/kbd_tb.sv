// ============================================================================
// kbd_tb.sv : self-checking testbench of the detector subsystem
// ============================================================================

`timescale 1ns/1ps

module kbd_tb;

  import kbd_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // about three times the longest run's length
  localparam real WATCHDOG_NS     = 30000.0;
  localparam real RESET_MIN_NS    = 160000.0;
  localparam real RESET_CONFIG_NS = 300000.0;
  localparam int  STALL_CYCLES    = 4000;
  localparam int  READY_CYCLES    = 2000;
  localparam int  MEASURE_FIRST   = 64;
  localparam int  MEASURE_LAST    = 320;

  // crossing bounds: CTRL write to the core, core change to the registers,
  // reset release to both copies
  localparam real CONFIG_NS  = 30.0;
  localparam real STATUS_NS  = 30.0;
  localparam real REFRESH_NS = 40.0;

  // a vector moves the core's VECCNT two clk cycles after its rx transfer
  localparam int  COUNT_DELAY_CYCLES = 2;

  // Uncontended latency from the rx transfer to the first edge the LLR word
  // is offered. The engine's channel read and rotation, its search, and its
  // LLR formation each fit one 96-cycle vector slot, since the first and the
  // last overlap the search, and the spine adds at most 5 cycles each way.
  localparam int  LATENCY_LIMIT = 5 + 3 * 96 + 5;

  // a vector may still be taken in cycles n to n + 2 of a set request
  localparam int  SET_REQUEST_CYCLES = 3;

  // the QR unit takes one matrix every 16 cycles
  localparam int  MATRIX_CYCLES = 16;

  // Cycles without work after which every gated clock of the core must be
  // stopped, with room for added pipeline stages
  localparam int  QUIET_AFTER_CYCLES = 100;
  localparam int  QUIET_HOLD_CYCLES  = 200;

  string       test_name    = "workload";
  int          seed         = 1;
  real         period_ns    = 0.709;
  logic [31:0] random_state = 32'h1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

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

  // hclk starts at a phase drawn from the seed and then drifts against clk
  initial begin : fabric_clock
    int run_seed;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    #(0.05 + real'(random_seed(run_seed, 3) % 1900) / 1000.0);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         hresetn;

  // outputs are judged from the end of the first core reset on, because
  // before it the design may start in any state
  logic         judging   = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [39:0]  scan_in   = '0;
  logic [39:0]  scan_out;

  logic         rx_valid;
  logic         rx_ready;
  logic [115:0] rx_data;
  int           rx_tag;
  logic         ch_valid;
  logic         ch_ready;
  logic [111:0] ch_data;
  int           ch_tag;
  logic         llr_valid;
  logic         llr_ready;
  logic [159:0] llr_data;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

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
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ==========================================================================
  // Drivers, monitors and checkers
  // ==========================================================================

  kbd_tb_stream_driver #(.WIDTH(RX_W), .STREAM(1)) u_rx (
    .clk   (clk),
    .valid (rx_valid),
    .data  (rx_data),
    .tag   (rx_tag),
    .ready (rx_ready)
  );

  kbd_tb_stream_driver #(.WIDTH(CH_W), .STREAM(2)) u_ch (
    .clk   (clk),
    .valid (ch_valid),
    .data  (ch_data),
    .tag   (ch_tag),
    .ready (ch_ready)
  );

  kbd_tb_llr_sink u_llr (
    .clk       (clk),
    .rst_n     (rst_n),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_ready (llr_ready)
  );

  kbd_tb_scoreboard u_score (
    .clk       (clk),
    .enable    (judging),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data)
  );

  kbd_tb_latency u_latency (
    .clk       (clk),
    .enable    (judging),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready)
  );

  kbd_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  kbd_tb_port_checker u_ports (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .rx_ready  (rx_ready),
    .ch_ready  (ch_ready),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [STIM_W-1:0] stim           [0:STIM_DEPTH-1];
  logic [LLR_W-1:0]  expected_llr   [0:LLR_DEPTH-1];
  logic [RX_W-1:0]   vector_word    [0:LLR_DEPTH-1];
  logic [31:0]       expected_count [0:3];

  string case_name    = "";
  int    case_lines   = 0;
  int    case_vectors = 0;
  int    case_beats   = 0;

  // clip groups of a case: clip value and the tags of its vectors
  int    group_clip[$];
  int    group_first[$];
  int    group_size[$];

  task automatic load_case(string name);
    logic [3:0] kind;
    case_name    = name;
    case_lines   = 0;
    case_vectors = 0;
    case_beats   = 0;
    group_clip.delete();
    group_first.delete();
    group_size.delete();
    for (int n = 0; n < STIM_DEPTH; n++) begin
      stim[n] = '0;
    end
    $readmemh({"tests/cases/", name, "_stim.hex"}, stim);
    $readmemh({"tests/cases/", name, "_llr.hex"}, expected_llr);
    $readmemh({"tests/cases/", name, "_count.hex"}, expected_count);

    forever begin
      if (case_lines == STIM_DEPTH) begin
        fail($sformatf("case %s has no end line", name));
        finish_run();
      end
      kind = stim[case_lines][STIM_KIND_LSB +: 4];
      if (kind == KIND_END) begin
        break;
      end
      case (kind)
        KIND_VECTOR: begin
          vector_word[case_vectors] = stim[case_lines][RX_W-1:0];
          if (group_size.size() > 0) begin
            group_size[group_size.size() - 1]++;
          end
          case_vectors++;
        end
        KIND_CHANNEL: begin
          case_beats++;
        end
        KIND_CLIP: begin
          group_clip.push_back(int'(stim[case_lines][4:0]));
          group_first.push_back(case_vectors);
          group_size.push_back(0);
        end
        KIND_CORE_RESET: begin
        end
        default: begin
          fail($sformatf("case %s line %0d: unknown kind %h", name, case_lines, kind));
          finish_run();
        end
      endcase
      case_lines++;
    end
    $display("case %s: %0d lines, %0d vectors, %0d beats", name, case_lines, case_vectors, case_beats);
  endtask

  function automatic int clip_group(int clip);
    for (int g = 0; g < group_clip.size(); g++) begin
      if (group_clip[g] == clip) begin
        return g;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Transfers seen at the ports
  // ==========================================================================

  // Sets opened at the port, and for each vector the number of sets opened
  // before it in the case. A vector taken on the other side of a set than
  // the case puts it can only be checked for its subcarrier and symbol.
  int     port_sets           = 0;
  int     vector_sets [0:LLR_DEPTH-1];
  int     unchecked_vectors   = 0;

  logic   port_set_open       = 1'b0;
  int     ch_waiting          = 0;
  logic   rx_first_seen       = 1'b0;
  logic   rx_first_taken      = 1'b0;
  logic   ch_first_seen       = 1'b0;
  logic   ch_first_taken      = 1'b0;
  int     vectors_since_reset = 0;
  int     words_since_reset   = 0;
  int     words_total         = 0;
  int     vectors_in_fabric_reset = 0;
  int     words_in_fabric_reset   = 0;
  longint cycle               = 0;
  longint measure_start       = 0;
  longint measure_end         = 0;
  real    measure_start_ns    = 0.0;
  real    measure_end_ns      = 0.0;

  // entry n is the time the core's vector count became n after its reset
  real    count_change_ns[$];

  // Matrix rate of a set whose columns are offered back to back. The check
  // of a set stops at the first cycle without a column offered, at a
  // malformed matrix, and while run is 0 or rst_n is low.
  logic   control_run         = 1'b1;
  logic   rate_check_on       = 1'b0;
  longint set_first_cycle     = 0;
  int     set_beats           = 0;
  int     matrix_subcarrier   = 0;
  int     rate_sets           = 0;
  int     rate_matrices       = 0;
  int     rate_margin         = MATRIX_CYCLES;

  function automatic void check_matrix_rate();
    int matrix;
    int margin;
    if (!port_set_open) begin
      rate_check_on   = control_run;
      set_first_cycle = cycle;
      set_beats       = 0;
    end
    if (ch_column(ch_data) != set_beats % 4 ||
        (set_beats % 4 != 0 && ch_subcarrier(ch_data) != matrix_subcarrier)) begin
      rate_check_on = 1'b0;
    end
    matrix_subcarrier = ch_subcarrier(ch_data);

    if (rate_check_on && set_beats > 0 && set_beats % 4 == 0) begin
      matrix = set_beats / 4;
      margin = int'(set_first_cycle + longint'(MATRIX_CYCLES * matrix) - cycle);
      if (matrix == 1) begin
        rate_sets++;
      end
      rate_matrices++;
      if (margin < rate_margin) begin
        rate_margin = margin;
      end
      if (margin < 0) begin
        fail($sformatf("matrix %0d of a set (subcarrier %0d) taken %0d cycles after the set's first column, later than %0d per matrix",
                       matrix, matrix_subcarrier, cycle - set_first_cycle, MATRIX_CYCLES));
      end
    end
    set_beats++;
  endfunction

  always @(posedge clk) begin
    logic  same_side;
    string taken_side;
    string case_side;

    cycle++;

    // first cycle each ready is high after a core reset
    if (judging && rst_n && rx_ready === 1'b1 && !rx_first_seen) begin
      rx_first_seen  = 1'b1;
      rx_first_taken = rx_valid;
    end
    if (judging && rst_n && ch_ready === 1'b1 && !ch_first_seen) begin
      ch_first_seen  = 1'b1;
      ch_first_taken = ch_valid;
    end

    // vectors: never inside a set, nor from cycle n + 3 of a set request
    if (judging && rx_valid && rx_ready === 1'b1) begin
      if (port_set_open) begin
        fail($sformatf("vector %0d (subcarrier %0d) accepted while an estimate set is open",
                       rx_tag, rx_subcarrier(rx_data)));
      end else if (ch_waiting >= SET_REQUEST_CYCLES) begin
        fail($sformatf("vector %0d accepted in cycle n + %0d of a set request", rx_tag, ch_waiting));
      end
      same_side = (vector_sets[rx_tag] == port_sets);
      if (!same_side) begin
        unchecked_vectors++;
        taken_side = (vector_sets[rx_tag] < port_sets) ? "after" : "before";
        case_side  = (vector_sets[rx_tag] < port_sets) ? "before" : "after";
        $display("note: vector %0d taken %s the set that the case puts %s it, so only its subcarrier and symbol are checked",
                 rx_tag, taken_side, case_side);
      end
      u_score.push(expected_llr[rx_tag], same_side, rx_tag);
      vectors_since_reset++;
      count_change_ns.push_back($realtime + real'(COUNT_DELAY_CYCLES) * period_ns);
      if (!hresetn) begin
        vectors_in_fabric_reset++;
      end
    end

    // matrix rate, before the set state moves
    if (rst_n !== 1'b1 || !control_run || (port_set_open && !ch_valid)) begin
      rate_check_on = 1'b0;
    end
    if (judging && ch_valid && ch_ready === 1'b1) begin
      check_matrix_rate();
    end

    // a set opens with any column and closes with a last mark
    if (judging && ch_valid && ch_ready === 1'b1) begin
      if (!port_set_open) begin
        port_sets++;
      end
      port_set_open = !ch_data[CH_LAST_BIT];
    end
    if (ch_valid && ch_ready !== 1'b1 && !port_set_open) begin
      ch_waiting++;
    end else begin
      ch_waiting = 0;
    end

    // steady-state window of the LLR stream
    if (judging && llr_valid === 1'b1 && llr_ready) begin
      words_since_reset++;
      words_total++;
      if (!hresetn) begin
        words_in_fabric_reset++;
      end
      if (words_total == MEASURE_FIRST) begin
        measure_start    = cycle;
        measure_start_ns = $realtime;
      end
      if (words_total == MEASURE_LAST) begin
        measure_end    = cycle;
        measure_end_ns = $realtime;
      end
    end
  end

  // ==========================================================================
  // Register accesses seen at the bus
  // ==========================================================================

  real core_release_ns   = 0.0;
  real fabric_release_ns = 0.0;

  always @(posedge hresetn) begin
    fabric_release_ns = $realtime;
  end

  // Each data phase runs from the edge that ends its address phase to the
  // edge where hready is high.
  logic        bus_data_phase     = 1'b0;
  logic        bus_write          = 1'b0;
  logic [11:0] bus_address        = '0;
  logic [2:0]  bus_size           = '0;
  real         bus_phase_start_ns = 0.0;
  real         ctrl_write_ns      = 0.0;
  event        ctrl_write_opened;

  // VECCNT reads checked against the vector count at the port
  logic count_reads_on     = 1'b0;
  logic count_zero_allowed = 1'b1;
  int   count_reads        = 0;
  int   count_zero_reads   = 0;
  real  count_age_ns       = 0.0;

  // A value other than 0 must be one that the core held at some time from
  // the status bound before the data phase to its end.
  function automatic void check_count_read(logic [31:0] value, real start_ns, real end_ns);
    int  latest;
    real left_ns;
    count_reads++;
    latest = count_change_ns.size() - 1;
    if (value == 0 && count_zero_allowed) begin
      count_zero_reads++;
      return;
    end
    if (longint'(value) > longint'(latest) || count_change_ns[value] > end_ns) begin
      fail($sformatf("VECCNT read %0d, a count the core had not reached by the end of the data phase (%0d vectors taken)",
                     value, latest));
      return;
    end
    if (int'(value) < latest) begin
      left_ns = start_ns - count_change_ns[value + 1];
      if (left_ns > count_age_ns) begin
        count_age_ns = left_ns;
      end
      if (left_ns > STATUS_NS) begin
        fail($sformatf("VECCNT read %0d, a count the core left %0.1f ns before the data phase, beyond the %0.0f ns bound",
                       value, left_ns, STATUS_NS));
      end
    end
  endfunction

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      bus_data_phase = 1'b0;
    end else if (hready === 1'b1) begin
      if (bus_data_phase && hresp === 1'b0 && bus_size == HSIZE_WORD) begin
        if (bus_write && bus_address == REG_CTRL) begin
          ctrl_write_ns = $realtime;
        end
        if (!bus_write && bus_address == REG_VECCNT && count_reads_on) begin
          check_count_read(hrdata, bus_phase_start_ns, $realtime);
        end
      end
      bus_data_phase     = hsel && htrans[1];
      bus_write          = hwrite;
      bus_address        = haddr;
      bus_size           = hsize;
      bus_phase_start_ns = $realtime;
      if (bus_data_phase && bus_write && bus_address == REG_CTRL) begin
        -> ctrl_write_opened;
      end
    end
  end

  // ==========================================================================
  // Idle core
  // ==========================================================================

  // The core is idle when rx_ready is high, which also shows that the last
  // set is written, and no vector, column or LLR word is offered, queued or
  // in flight. Counted at the falling edge, so that a valid rising at one
  // edge ends the idle time before the next.
  always @(negedge clk) begin
    if (!judging || rst_n !== 1'b1 || rx_ready !== 1'b1 || rx_valid || ch_valid ||
        llr_valid !== 1'b0 || port_set_open || u_rx.pending() != 0 || u_ch.pending() != 0 ||
        u_score.pending() != 0) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    core_quiet = (quiet_cycles >= QUIET_AFTER_CYCLES);
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic int draw(int range);
    random_state = random_next(random_state);
    return int'(random_state % range);
  endfunction

  task automatic finish_run();
    $display("vectors %0d, LLR words %0d, matched %0d, values unchecked %0d, lost in resets %0d",
             u_rx.transferred, u_score.received, u_score.matched, unchecked_vectors, u_score.flushed);
    $display("uncontended latency %0d to %0d cycles over %0d vectors, limit %0d",
             u_latency.minimum, u_latency.maximum, u_latency.samples, LATENCY_LIMIT);
    $display("matrix rate checked on %0d matrices in %0d sets, least margin %0d cycles",
             rate_matrices, rate_sets, rate_margin);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (rx_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited == READY_CYCLES) begin
        fail($sformatf("rx_ready still low %0d cycles after reset", READY_CYCLES));
        finish_run();
      end
    end
  endtask

  // Words still expected when the core reset ends were lost with it.
  task automatic core_reset(int cycles, real phase_ns);
    int lost;
    #(phase_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(real'(draw(1000)) * period_ns / 1000.0);
    lost = u_score.flush();
    u_latency.flush();
    port_set_open       = 1'b0;
    rx_first_seen       = 1'b0;
    ch_first_seen       = 1'b0;
    vectors_since_reset = 0;
    words_since_reset   = 0;
    rst_n = 1'b1;
    core_release_ns = $realtime;
    count_change_ns.delete();
    count_change_ns.push_back($realtime);
    $display("core reset of %0d cycles released at %0.3f ns, %0d LLR words lost", cycles, $realtime, lost);
  endtask

  // Transfers are still taken in the first edges after rst_n falls, and
  // lost, so words meant to be held through a reset wait for this.
  task automatic wait_ports_closed();
    while (rst_n !== 1'b0) begin
      @(posedge clk);
    end
    while (u_ports.core_low <= u_ports.core_grace) begin
      @(posedge clk);
    end
  endtask

  task automatic fabric_reset(int cycles, real phase_ns);
    u_ahb.fabric_reset(cycles, phase_ns);
    control_run = 1'b1;
    $display("fabric reset of %0d cycles released at %0.3f ns", cycles, $realtime);
  endtask

  function automatic real random_phase(real span_ns);
    return real'(draw(1000)) * span_ns / 1000.0;
  endfunction

  task automatic start_up();
    u_ahb.hold_cycles = FABRIC_RESET_CYCLES + draw(8);
    repeat (CORE_RESET_CYCLES + draw(8)) @(posedge clk);
    #(random_phase(period_ns));
    rst_n               = 1'b1;
    judging             = 1'b1;
    core_release_ns     = $realtime;
    count_change_ns.delete();
    count_change_ns.push_back($realtime);
    vectors_since_reset = 0;
    words_since_reset   = 0;
    words_total         = 0;
    wait_ready();
  endtask

  task automatic drain();
    int idle;
    int progress;
    int last_progress;
    idle          = 0;
    last_progress = -1;
    forever begin
      @(posedge clk);
      if (u_rx.pending() == 0 && !rx_valid && u_ch.pending() == 0 && !ch_valid &&
          u_score.pending() == 0) begin
        break;
      end
      progress = u_rx.transferred + u_ch.transferred + u_score.received;
      if (progress != last_progress) begin
        last_progress = progress;
        idle          = 0;
      end else begin
        idle++;
        if (idle == STALL_CYCLES) begin
          fail($sformatf("no progress for %0d cycles: %0d vectors and %0d columns waiting, %0d LLR words expected, rx_ready %b ch_ready %b llr_valid %b",
                         STALL_CYCLES, u_rx.pending(), u_ch.pending(), u_score.pending(),
                         rx_ready, ch_ready, llr_valid));
          finish_run();
        end
      end
    end
  endtask

  // Every run ends with the core idle, and its gated clocks stopped.
  task automatic check_quiet();
    int waited;
    waited = 0;
    while (!core_quiet) begin
      @(posedge clk);
      waited++;
      if (waited == QUIET_AFTER_CYCLES + STALL_CYCLES) begin
        fail("the core never became idle at the end of the run");
        return;
      end
    end
    repeat (QUIET_HOLD_CYCLES) @(posedge clk);
    if (quiet_gate_edges != 0) begin
      fail($sformatf("%0d gated clock edges while the core was idle", quiet_gate_edges));
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic error;
    u_ahb.read(address, value, error);
    if (error) begin
      fail($sformatf("read of 0x%03h gave an ERROR response", address));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic error;
    if (address == REG_CTRL) begin
      control_run = value[0];
    end
    u_ahb.write(address, value, error);
    if (error) begin
      fail($sformatf("write of 0x%03h gave an ERROR response", address));
    end
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: expected 0x%08h, read 0x%08h", name, expected, value));
    end
  endtask

  task automatic expect_response(logic write, logic [11:0] address, logic [2:0] size,
                                 logic error_expected);
    ahb_result_t result;
    int id;
    id = u_ahb.expect_transfer(write, address, 32'hFFFF_FFFF, size, error_expected, '0, '0);
    u_ahb.wait_result(id, result);
  endtask

  function automatic void burst_beat(logic [1:0] trans, logic write, logic [11:0] address,
                                     logic [31:0] value, logic [31:0] expected);
    ahb_command_t command;
    command          = u_ahb.command_word(write, address, value, HSIZE_WORD);
    command.trans    = trans;
    command.check    = 1'b1;
    command.expected = expected;
    void'(u_ahb.issue(command));
  endfunction

  task automatic set_control(int clip, logic run);
    write_register(REG_CTRL, (32'(clip) << 8) | 32'(run));
    #(CONFIG_NS);
  endtask

  function automatic logic [31:0] status_word(logic set_open);
    return 32'h0000_FF01 | (32'(set_open) << 1);
  endfunction

  task automatic check_counters(logic [31:0] errors, int vectors, int words, int matrices);
    #(STATUS_NS);
    expect_register("ERRCNT", REG_ERRCNT, errors);
    expect_register("VECCNT", REG_VECCNT, 32'(vectors));
    expect_register("LLRCNT", REG_LLRCNT, 32'(words));
    expect_register("MATCNT", REG_MATCNT, 32'(matrices));
    expect_register("STATUS", REG_STATUS, status_word(port_set_open));
  endtask

  task automatic check_case_counters();
    check_counters(expected_count[0], int'(expected_count[1]), int'(expected_count[2]),
                   int'(expected_count[3]));
    if (vectors_since_reset != int'(expected_count[1]) || words_since_reset != int'(expected_count[2])) begin
      fail($sformatf("case %s: %0d vectors and %0d LLR words at the ports, the case counts %0d and %0d",
                     case_name, vectors_since_reset, words_since_reset, expected_count[1], expected_count[2]));
    end
  endtask

  // ==========================================================================
  // Case player
  // ==========================================================================

  // boundary of a set: 0 drained first, 1 the last vector offered with the
  // first column, 2 the last vector offered one cycle after it
  int   boundary_modes  = 1;
  logic isolate_vectors = 1'b0;
  logic reset_in_flight = 1'b0;
  int   pushed_sets     = 0;

  // LLR port held off while a set arrives, so that vectors accepted before
  // the set are still waiting inside when its columns are offered
  localparam int STALL_AT_SET_CYCLES = 1200;

  logic stall_at_sets = 1'b0;

  task automatic stall_llr(int cycles);
    int percent;
    percent = u_llr.ready_percent;
    u_llr.set_ready(0);
    fork
      begin
        repeat (cycles) @(posedge clk);
        u_llr.set_ready(percent);
      end
    join_none
  endtask

  task automatic push_vector(int tag);
    @(negedge clk);
    vector_sets[tag] = pushed_sets;
    u_rx.push(vector_word[tag], tag);
  endtask

  // The first column of a set is queued at a falling edge, so that the
  // cycle it is offered in is known, and the rest of the set at once.
  task automatic push_beat(logic [CH_W-1:0] word, logic opens);
    if (opens) begin
      @(negedge clk);
      pushed_sets++;
    end
    u_ch.push(word, u_ch.pushed);
  endtask

  // Called at a falling edge, so that the vector is offered at the next
  // rising edge, or as soon as the vector ahead of it is taken.
  task automatic push_promptly(int tag);
    int gap;
    gap = u_rx.gap_percent;
    u_rx.set_gap(0);
    vector_sets[tag] = pushed_sets;
    u_rx.push(vector_word[tag], tag);
    while (u_rx.offered < u_rx.pushed) begin
      @(posedge clk);
    end
    u_rx.set_gap(gap);
  endtask

  task automatic wait_rx_empty();
    while (u_rx.pending() != 0 || rx_valid) begin
      @(posedge clk);
    end
  endtask

  // A closed set is written only once rx_ready rises again, and a core
  // reset before that would abandon its last words.
  task automatic wait_set_written();
    int waited;
    waited = 0;
    while (!port_set_open && rx_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited == READY_CYCLES) begin
        fail($sformatf("rx_ready still low %0d cycles after the set's last column", READY_CYCLES));
        finish_run();
      end
    end
  endtask

  task automatic wait_ch_empty();
    while (u_ch.pending() != 0 || ch_valid) begin
      @(posedge clk);
    end
  endtask

  // The last vector before a set goes out with the set's first column, or
  // one cycle after it, in a cycle where rx_ready has been steady high.
  task automatic offer_at_boundary(int tag, logic [CH_W-1:0] word, int delay);
    int taken_before;
    int gap;
    gap = u_rx.gap_percent;
    u_rx.set_gap(0);
    drain();
    do begin
      @(negedge clk);
    end while (rx_ready !== 1'b1);
    taken_before = u_rx.transferred;
    vector_sets[tag] = pushed_sets;
    pushed_sets++;
    u_ch.push(word, u_ch.pushed);
    if (delay > 0) begin
      @(negedge clk);
    end
    u_rx.push(vector_word[tag], tag);
    @(posedge clk);
    u_rx.set_gap(gap);
    if (delay == 0) begin
      fork
        check_taken_with_column(tag, taken_before);
      join_none
    end
  endtask

  task automatic check_taken_with_column(int tag, int taken_before);
    @(posedge clk);
    #(0.001);
    if (u_rx.transferred == taken_before) begin
      fail($sformatf("vector %0d, offered in the cycle the set's first column rose, was not taken then", tag));
    end
  endtask

  task automatic play_case(string name);
    logic [STIM_W-1:0] line_word;
    logic [3:0]        kind;
    logic [3:0]        next_kind;
    logic              set_pushed;
    int                vector_tag;
    int                held_tag;
    int                first_offer;
    int                mode;

    load_case(name);
    set_pushed  = 1'b0;
    vector_tag  = 0;
    held_tag    = -1;
    first_offer = -1;

    for (int line = 0; line < case_lines; line++) begin
      line_word = stim[line];
      kind      = line_word[STIM_KIND_LSB +: 4];
      next_kind = stim[line + 1][STIM_KIND_LSB +: 4];
      mode      = (boundary_modes == 0) ? 0 : (pushed_sets % 3);
      case (kind)

        KIND_VECTOR: begin
          // the first vector after a set follows its first column by a cycle
          if (first_offer >= 0) begin
            do begin
              @(negedge clk);
            end while (u_ch.offered <= first_offer);
            first_offer = -1;
            push_promptly(vector_tag);
          end else if (isolate_vectors) begin
            drain();
            push_vector(vector_tag);
          end else if (next_kind == KIND_CHANNEL && !set_pushed && mode != 0) begin
            held_tag = vector_tag;
          end else begin
            push_vector(vector_tag);
          end
          vector_tag++;
        end

        KIND_CHANNEL: begin
          if (!set_pushed) begin
            first_offer = u_ch.pushed;
            if (held_tag >= 0) begin
              offer_at_boundary(held_tag, line_word[CH_W-1:0], mode - 1);
              held_tag = -1;
            end else begin
              wait_rx_empty();
              wait_ch_empty();
              if (stall_at_sets) begin
                stall_llr(STALL_AT_SET_CYCLES);
              end
              push_beat(line_word[CH_W-1:0], 1'b1);
            end
          end else begin
            push_beat(line_word[CH_W-1:0], 1'b0);
          end
          set_pushed = !line_word[CH_LAST_BIT];
        end

        KIND_CLIP: begin
          drain();
          set_control(int'(line_word[4:0]), 1'b1);
        end

        KIND_CORE_RESET: begin
          wait_ch_empty();
          wait_set_written();
          if (reset_in_flight) begin
            reset_during_traffic();
          end else begin
            drain();
            core_reset(CORE_RESET_CYCLES, random_phase(period_ns));
          end
          set_pushed = 1'b0;
          wait_ready();
        end

        default: begin
        end
      endcase
    end
    drain();
  endtask

  // Asserts rst_n in the middle of a cycle that carries a vector transfer,
  // and an LLR word too where one comes in time, with words in flight.
  task automatic reset_during_traffic();
    int waited;
    waited = 0;
    while (waited < 600 && !(rx_valid && rx_ready === 1'b1 && llr_valid === 1'b1 && llr_ready &&
                             u_score.pending() > 2)) begin
      @(negedge clk);
      waited++;
    end
    while (waited < 1200 && !(rx_valid && rx_ready === 1'b1 && u_score.pending() > 2)) begin
      @(negedge clk);
      waited++;
    end
    fork
      core_reset(CORE_RESET_CYCLES, 0.0);
      fabric_side_in_core_reset();
    join
  endtask

  // The fabric side answers while the core is in reset, and the status
  // registers hold their values.
  task automatic fabric_side_in_core_reset();
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [31:0] status;
    logic [31:0] pattern;
    pattern = 32'h0BAD_F00D ^ random_next(random_state);
    wait_hclk(2);
    expect_register("ID in a core reset", REG_ID, ID_VALUE);
    write_register(REG_SCRATCH, pattern);
    expect_register("SCRATCH in a core reset", REG_SCRATCH, pattern);
    read_register(REG_VECCNT, first_count);
    read_register(REG_STATUS, status);
    wait_hclk(6);
    read_register(REG_VECCNT, second_count);
    if (rst_n === 1'b0 && first_count !== second_count) begin
      fail($sformatf("VECCNT changed from %0d to %0d while the core was in reset", first_count, second_count));
    end
    if (rst_n === 1'b0 && status[0] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h in a core reset: core ready should hold its value 1", status));
    end
  endtask

  // ==========================================================================
  // Helpers for the reset runs
  // ==========================================================================

  task automatic send_set();
    for (int line = 0; line < case_beats; line++) begin
      push_beat(stim[line][CH_W-1:0], line == 0);
    end
  endtask

  task automatic send_group(int clip, int count);
    int group;
    group = clip_group(clip);
    if (group < 0) begin
      fail($sformatf("case %s has no vectors for clip %0d", case_name, clip));
      finish_run();
    end
    for (int n = 0; n < count; n++) begin
      push_vector(group_first[group] + (n % group_size[group]));
    end
  endtask

  // The first transfer is queued before the release, so the master puts it
  // on the bus in the first cycle after hresetn rises.
  task automatic fabric_reset_with_access();
    ahb_result_t result;
    int id;
    int background;
    background = u_ahb.background_percent;
    u_ahb.background_percent = 0;
    fork
      fabric_reset(FABRIC_RESET_CYCLES + draw(4), random_phase(HCLK_PERIOD_NS));
      begin
        wait_hclk(2);
        id = u_ahb.expect_transfer(1'b0, REG_SCRATCH, '0, HSIZE_WORD, 1'b0, 32'h0, 32'hFFFF_FFFF);
        void'(u_ahb.expect_transfer(1'b0, REG_CTRL, '0, HSIZE_WORD, 1'b0, CTRL_DEFAULT, 32'hFFFF_FFFF));
        void'(u_ahb.expect_transfer(1'b0, REG_ID, '0, HSIZE_WORD, 1'b0, ID_VALUE, 32'hFFFF_FFFF));
      end
    join
    u_ahb.wait_result(id, result);
    u_ahb.drain();
    u_ahb.background_percent = background;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real figure;
    u_rx.set_gap(0);
    u_ch.set_gap(0);
    u_llr.set_ready(100);
    boundary_modes = 0;
    start_up();
    play_case("workload");
    if (measure_end == 0) begin
      fail("the workload ended before the measuring window");
    end else begin
      figure = real'(MEASURE_LAST - MEASURE_FIRST) /
               (real'(measure_end - measure_start) * period_ns) * 1000.0;
      $display("steady state: %0d LLR words in %0d cycles", MEASURE_LAST - MEASURE_FIRST,
               measure_end - measure_start);
      $display("FIGURE mvectors_per_s %0.2f", figure);
      $display("FIGURE steady_start_ns %0.1f", measure_start_ns);
      $display("FIGURE steady_end_ns %0.1f", measure_end_ns);
    end
    check_case_counters();
  endtask

  task automatic run_random();
    u_rx.set_gap(30);
    u_ch.set_gap(25);
    u_llr.set_ready(55);
    u_ahb.idle_percent       = 20;
    u_ahb.background_percent = 30;
    start_up();
    play_case($sformatf("random_%0d", seed));
    u_ahb.background_percent = 0;
    u_ahb.drain();
    check_case_counters();
  endtask

  task automatic run_sets();
    u_rx.set_gap(10);
    u_llr.set_ready(80);
    stall_at_sets = 1'b1;
    start_up();
    play_case("sets");
    check_case_counters();
  endtask

  task automatic run_malformed();
    u_rx.set_gap(10);
    u_ch.set_gap(20);
    u_llr.set_ready(80);
    boundary_modes = 0;
    start_up();
    play_case("malformed");
    check_case_counters();

    // the column-order count stops at 255, and no matrix completes
    for (int beat = 0; beat <= SATURATING_BEATS; beat++) begin
      push_beat({beat == SATURATING_BEATS, beat == 0, 2'd1, 12'd16, 96'(beat * 32'h9E37_79B9)}, beat == 0);
    end
    wait_ch_empty();
    wait_set_written();
    check_counters({expected_count[0][31:24], expected_count[0][23:16] + 8'd1, 8'hFF, expected_count[0][7:0]},
                   vectors_since_reset, words_since_reset, int'(expected_count[3]));
  endtask

  localparam int SATURATING_BEATS = 300;

  task automatic run_clip();
    u_llr.set_ready(100);
    isolate_vectors = 1'b1;
    boundary_modes  = 0;
    start_up();
    play_case("clip");
    check_case_counters();
    if (u_latency.samples == 0) begin
      fail("no uncontended vector was measured");
    end
  endtask

  // A set whose matrices all belong to one engine, sent at the column
  // port's full rate, then vectors back to back while llr_ready walks
  // through every short stall pattern.
  task automatic run_pressure();
    u_rx.set_gap(0);
    u_ch.set_gap(0);
    u_llr.set_patterns();
    boundary_modes = 0;
    start_up();
    play_case("pressure");
    check_case_counters();
  endtask

  // Channels at every scale exponent and a weak one whose distances clamp,
  // with enough vectors for every candidate list to wrap.
  task automatic run_extremes();
    u_rx.set_gap(0);
    u_ch.set_gap(10);
    u_llr.set_ready(70);
    boundary_modes = 0;
    start_up();
    play_case("extremes");
    check_case_counters();
  endtask

  task automatic run_core_reset();
    int last_beat;
    int waited;
    u_rx.set_gap(5);
    u_llr.set_ready(90);
    boundary_modes  = 0;
    reset_in_flight = 1'b1;
    start_up();
    play_case("reset");
    check_counters(expected_count[0], vectors_since_reset, words_since_reset, int'(expected_count[3]));

    // a column taken in the cycle rst_n falls is lost with its set, and a
    // set held at the port through the reset is taken once ch_ready rises
    load_case("clip");
    reset_in_flight = 1'b0;
    send_set();
    last_beat = u_ch.pushed - 1;
    waited    = 0;
    while (!(ch_valid && ch_tag == last_beat && ch_ready === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited == STALL_CYCLES) begin
        fail("the set's last column was never taken");
        finish_run();
      end
    end
    fork
      core_reset(CORE_RESET_CYCLES, 0.0);
      begin
        wait_ports_closed();
        send_set();
        send_group(31, 16);
      end
    join
    wait_ready();
    drain();
    if (!ch_first_taken) begin
      fail("the column held through the core reset was not offered when ch_ready first rose");
    end
    check_counters('0, vectors_since_reset, words_since_reset, case_beats / 4);

    // the core takes its configuration again after its own reset, and a
    // vector held through the reset is taken in the first ready cycle
    set_control(7, 1'b1);
    fork
      core_reset(CORE_RESET_CYCLES, random_phase(period_ns));
      begin
        wait_ports_closed();
        send_group(7, 16);
      end
    join
    drain();
    if (!rx_first_taken) begin
      fail("the vector held through the core reset was not taken when rx_ready first rose");
    end
    check_counters('0, 16, 16, 0);
    expect_register("CTRL after the core reset", REG_CTRL, 32'h0000_0701);
  endtask

  task automatic run_fabric_reset();
    int matrices;
    u_rx.set_gap(15);
    u_llr.set_ready(85);
    u_ahb.background_percent = 30;
    boundary_modes = 0;
    start_up();

    // resets in mid-traffic, each followed by an access in its first cycle
    fork
      play_case("workload");
      begin
        for (int round = 0; round < 2; round++) begin
          write_register(REG_SCRATCH, 32'h5A5A_A5A5);
          while (u_rx.transferred < 120 + 120 * round) begin
            @(posedge clk);
          end
          fabric_reset_with_access();
        end
      end
    join
    if (vectors_in_fabric_reset == 0 || words_in_fabric_reset == 0) begin
      fail($sformatf("core traffic stopped in the fabric resets: %0d vectors and %0d LLR words moved",
                     vectors_in_fabric_reset, words_in_fabric_reset));
    end
    u_ahb.background_percent = 0;
    u_ahb.drain();
    check_case_counters();
    matrices = int'(expected_count[3]);

    // the reset values reach the core: run 1 restarts it with clip 31
    load_case("clip");
    send_set();
    drain();
    set_control(7, 1'b1);
    send_group(7, 16);
    drain();
    set_control(7, 1'b0);
    send_group(31, 16);
    repeat (100) @(posedge clk);
    if (u_rx.pending() != 16) begin
      fail("vectors were accepted with CTRL.run at 0");
    end
    fabric_reset(FABRIC_RESET_CYCLES, random_phase(HCLK_PERIOD_NS));
    drain();
    expect_register("CTRL after the fabric reset", REG_CTRL, CTRL_DEFAULT);
    check_counters('0, vectors_since_reset, words_since_reset, matrices + case_beats / 4);
  endtask

  task automatic run_ahb();
    u_llr.set_ready(100);
    u_ahb.background_percent = 20;
    u_ahb.idle_percent       = 10;
    boundary_modes = 0;
    start_up();

    // reset values
    #(REFRESH_NS);
    expect_register("ID", REG_ID, ID_VALUE);
    expect_register("CTRL", REG_CTRL, CTRL_DEFAULT);
    expect_register("SCRATCH", REG_SCRATCH, 32'h0);
    check_counters('0, 0, 0, 0);

    // scratch patterns, each read right behind its write
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      void'(u_ahb.expect_transfer(1'b1, REG_SCRATCH, 32'h1 << bit_index, HSIZE_WORD, 1'b0, '0, '0));
      void'(u_ahb.expect_transfer(1'b0, REG_SCRATCH, '0, HSIZE_WORD, 1'b0, 32'h1 << bit_index, 32'hFFFF_FFFF));
    end
    void'(u_ahb.expect_transfer(1'b1, REG_SCRATCH, 32'hA5A5_5A5A, HSIZE_WORD, 1'b0, '0, '0));
    void'(u_ahb.expect_transfer(1'b0, REG_SCRATCH, '0, HSIZE_WORD, 1'b0, 32'hA5A5_5A5A, 32'hFFFF_FFFF));
    u_ahb.drain();

    // incrementing bursts with a busy cycle, reads then writes
    u_ahb.idle_percent = 0;
    burst_beat(HTRANS_NONSEQ, 1'b0, REG_ID, '0, ID_VALUE);
    burst_beat(HTRANS_SEQ, 1'b0, REG_CTRL, '0, CTRL_DEFAULT);
    burst_beat(HTRANS_BUSY, 1'b0, REG_STATUS, '0, '0);
    burst_beat(HTRANS_SEQ, 1'b0, REG_STATUS, '0, status_word(1'b0));
    burst_beat(HTRANS_SEQ, 1'b0, REG_ERRCNT, '0, '0);
    burst_beat(HTRANS_SEQ, 1'b0, REG_VECCNT, '0, '0);
    burst_beat(HTRANS_SEQ, 1'b0, REG_LLRCNT, '0, '0);
    burst_beat(HTRANS_SEQ, 1'b0, REG_MATCNT, '0, '0);
    burst_beat(HTRANS_SEQ, 1'b0, REG_SCRATCH, '0, 32'hA5A5_5A5A);
    burst_beat(HTRANS_NONSEQ, 1'b1, REG_LLRCNT, 32'hFFFF_FFFF, '0);
    burst_beat(HTRANS_SEQ, 1'b1, REG_MATCNT, 32'hFFFF_FFFF, '0);
    burst_beat(HTRANS_BUSY, 1'b1, REG_SCRATCH, 32'h0F0F_0F0F, '0);
    burst_beat(HTRANS_SEQ, 1'b1, REG_SCRATCH, 32'h3C3C_C3C3, '0);
    u_ahb.drain();
    u_ahb.idle_percent = 10;
    expect_register("SCRATCH after a burst", REG_SCRATCH, 32'h3C3C_C3C3);
    write_register(REG_SCRATCH, 32'hA5A5_5A5A);

    // read-only registers ignore writes
    for (int address = int'(REG_ID); address <= int'(REG_MATCNT); address += 4) begin
      if (12'(address) != REG_CTRL) begin
        expect_response(1'b1, 12'(address), HSIZE_WORD, 1'b0);
      end
    end
    expect_register("ID after a write", REG_ID, ID_VALUE);
    check_counters('0, 0, 0, 0);

    // transfer sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != int'(HSIZE_WORD)) begin
        expect_response(1'b0, REG_ID, 3'(size), 1'b1);
        expect_response(1'b1, REG_SCRATCH, 3'(size), 1'b1);
        expect_response(1'b1, REG_CTRL, 3'(size), 1'b1);
        expect_response(1'b0, REG_SCRATCH, 3'(size), 1'b1);
      end
    end
    expect_register("SCRATCH after refused writes", REG_SCRATCH, 32'hA5A5_5A5A);
    expect_register("CTRL after refused writes", REG_CTRL, CTRL_DEFAULT);

    // unmapped and unaligned addresses
    for (int address = 'h020; address < 'h1000; address += 'h0F4) begin
      expect_response(1'b0, 12'(address), HSIZE_WORD, 1'b1);
      expect_response(1'b1, 12'(address), HSIZE_WORD, 1'b1);
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_response(1'b0, REG_ID + 12'(offset), HSIZE_WORD, 1'b1);
      expect_response(1'b1, REG_SCRATCH + 12'(offset), HSIZE_WORD, 1'b1);
    end
    expect_response(1'b0, 12'hFFC, HSIZE_WORD, 1'b1);
    expect_register("SCRATCH after unmapped writes", REG_SCRATCH, 32'hA5A5_5A5A);

    // unused control bits
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register("CTRL after all ones", REG_CTRL, 32'h0000_1F01);
    write_register(REG_CTRL, 32'h0000_0000);
    expect_register("CTRL after zero", REG_CTRL, 32'h0000_0000);
    set_control(31, 1'b1);

    // run at 0 holds both readies, also inside an open set
    load_case("clip");
    for (int line = 0; line < 4; line++) begin
      push_beat(stim[line][CH_W-1:0], line == 0);
    end
    wait_ch_empty();
    #(STATUS_NS);
    expect_register("STATUS with a set open", REG_STATUS, status_word(1'b1));
    set_control(31, 1'b0);
    for (int line = 4; line < case_beats; line++) begin
      push_beat(stim[line][CH_W-1:0], 1'b0);
    end
    repeat (100) @(posedge clk);
    if (u_ch.pending() != case_beats - 4 || !ch_valid) begin
      fail("columns were accepted with CTRL.run at 0");
    end
    expect_register("STATUS with run at 0", REG_STATUS, status_word(1'b1));
    set_control(31, 1'b1);
    wait_ch_empty();
    send_group(31, 16);
    drain();
    set_control(31, 1'b0);
    send_group(31, 8);
    repeat (100) @(posedge clk);
    if (u_rx.pending() != 8) begin
      fail("vectors were accepted with CTRL.run at 0");
    end
    set_control(31, 1'b1);
    drain();
    check_counters('0, 24, 24, case_beats / 4);
  endtask

  // Both resets at their minimum length, alone and together. Each assertion
  // comes a further step after a CTRL write, with vectors in flight, so that
  // it falls in each cycle of a crossing transfer.
  localparam int  RESET_STEPS   = 48;
  localparam real RESET_STEP_NS = 0.7;

  task automatic run_reset_min();
    int clips[5] = '{0, 1, 7, 16, 30};
    int clip;
    int kind;
    int core_cycles;
    u_rx.set_gap(5);
    u_llr.set_ready(90);
    u_ahb.background_percent = 20;
    boundary_modes = 0;
    start_up();
    load_case("clip");
    send_set();
    drain();
    wait_set_written();
    clip = 31;

    for (int step = 0; step < RESET_STEPS; step++) begin
      for (kind = 0; kind < 3; kind++) begin

        // the fabric reset brings clip 31, so vectors in flight use it
        if (kind != 0 && clip != 31) begin
          drain();
          clip = 31;
          set_control(clip, 1'b1);
        end
        write_register(REG_SCRATCH, 32'(step * 3 + kind + 1));
        send_group(clip, 8);
        while (u_rx.pending() > 8 - draw(4)) begin
          @(posedge clk);
        end
        write_register(REG_CTRL, (32'(clip) << 8) | 32'h1);
        #(real'(step) * RESET_STEP_NS + random_phase(period_ns));

        core_cycles = CORE_RESET_CYCLES + ((step % 2 == 1) ? 24 : 0);
        case (kind)
          0: core_reset(CORE_RESET_CYCLES, 0.0);
          1: fabric_reset(FABRIC_RESET_CYCLES, 0.0);
          default: begin
            fork
              core_reset(core_cycles, 0.0);
              fabric_reset(FABRIC_RESET_CYCLES, 0.0);
            join
          end
        endcase

        // the configuration arrives again, or the reset values after hresetn
        wait_ready();
        if (kind != 0) begin
          clip = 31;
          expect_register("CTRL after hresetn", REG_CTRL, CTRL_DEFAULT);
          expect_register("SCRATCH after hresetn", REG_SCRATCH, 32'h0);
        end else begin
          expect_register("CTRL after rst_n", REG_CTRL, (32'(clip) << 8) | 32'h1);
          expect_register("SCRATCH after rst_n", REG_SCRATCH, 32'(step * 3 + kind + 1));
        end
        #(REFRESH_NS);
        send_group(clip, 8);
        drain();
        #(STATUS_NS);
        expect_register("VECCNT after the reset", REG_VECCNT, 32'(vectors_since_reset));
        expect_register("LLRCNT after the reset", REG_LLRCNT, 32'(words_since_reset));
        expect_register("STATUS after the reset", REG_STATUS, status_word(1'b0));

        clip = clips[(step * 3 + kind) % 5];
        set_control(clip, 1'b1);
      end
    end
  endtask

  // ==========================================================================
  // Configuration and status across single resets
  // ==========================================================================

  localparam int READY_RESETS    = 40;
  localparam int HELD_RESETS     = 8;
  localparam int LATE_RESETS     = 60;
  localparam int COUNT_RESETS    = 40;
  localparam int HELD_CYCLES     = 4000;
  localparam int LATE_CYCLES     = 1000;
  localparam int OFFERED_VECTORS = 64;

  localparam logic [31:0] CTRL_STOP = 32'h0000_1F00;

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // vectors flowing before a reset, with more still offered behind them
  task automatic start_vectors();
    send_group(31, OFFERED_VECTORS);
    repeat (draw(24)) @(posedge clk);
  endtask

  // vectors taken after from_ns, with more still offered
  task automatic expect_no_vectors(real from_ns, int cycles, string condition);
    int  taken;
    real first_ns;
    real last_ns;
    taken = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (rx_valid && rx_ready === 1'b1 && $realtime > from_ns) begin
        if (taken == 0) begin
          first_ns = $realtime;
        end
        last_ns = $realtime;
        taken++;
      end
    end
    if (taken > 0) begin
      fail($sformatf("%0d vectors taken %s, %0.1f to %0.1f ns after the CTRL write's data phase",
                     taken, condition, first_ns - ctrl_write_ns, last_ns - ctrl_write_ns));
    end
    if (!rx_valid) begin
      fail($sformatf("no vector left offered at the end of the window %s", condition));
    end
  endtask

  task automatic resume_vectors();
    int taken_before;
    int waited;
    taken_before = u_rx.transferred;
    set_control(31, 1'b1);
    waited = 0;
    while (u_rx.transferred == taken_before && u_rx.pending() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == READY_CYCLES) begin
        fail($sformatf("no vector taken %0d cycles after CTRL.run was written to 1", READY_CYCLES));
        finish_run();
      end
    end
    drain();
  endtask

  // clk edges from the release of rst_n until rx_ready is high after one
  task automatic measure_reset_to_ready();
    int cycles;
    int most;
    int least;
    most  = 0;
    least = READY_CYCLES;
    for (int reset = 0; reset < READY_RESETS; reset++) begin
      repeat (1 + draw(8)) @(posedge clk);
      core_reset(CORE_RESET_CYCLES + draw(16), random_phase(HCLK_PERIOD_NS));
      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
        @(negedge clk);
      end while (rx_ready !== 1'b1 && cycles < READY_CYCLES);
      if (rx_ready !== 1'b1) begin
        fail($sformatf("rx_ready still low %0d cycles after reset", READY_CYCLES));
        finish_run();
      end
      most  = (cycles > most) ? cycles : most;
      least = (cycles < least) ? cycles : least;
    end
    $display("rst_n release to rx_ready: %0d to %0d clk cycles over %0d core resets", least, most,
             READY_RESETS);
    $display("FIGURE reset_to_ready_clk_max %0d", most);
  endtask

  // CTRL.run written to 0 while rst_n is low, with vectors offered
  task automatic stop_in_core_reset(int cycles, int offset);
    start_vectors();
    #(random_phase(HCLK_PERIOD_NS));
    fork
      core_reset(cycles, 0.0);
      begin
        repeat (offset) @(posedge clk);
        write_register(REG_CTRL, CTRL_STOP);
        if (rst_n !== 1'b0) begin
          fail("the CTRL write ended after the core reset");
        end
      end
    join
    expect_no_vectors(core_release_ns, HELD_CYCLES,
                      $sformatf("after a core reset of %0d cycles with CTRL.run written to 0 %0d cycles into it",
                                cycles, offset));
    expect_register("CTRL after the core reset", REG_CTRL, CTRL_STOP);
    resume_vectors();
  endtask

  // rst_n falls inside the data phase of a CTRL write that sets run to 0.
  // Only some phases of the crossing's handshake hold a word from before the
  // write at that point, so the run repeats it many times.
  task automatic stop_before_core_reset(real delay_ns);
    start_vectors();
    fork
      write_register(REG_CTRL, CTRL_STOP);
      begin
        @(ctrl_write_opened);
        #(delay_ns);
        core_reset(CORE_RESET_CYCLES, 0.0);
      end
    join
    expect_no_vectors(ctrl_write_ns + CONFIG_NS, LATE_CYCLES,
                      $sformatf("later than %0.0f ns after a CTRL write with rst_n falling %0.1f ns into its data phase",
                                CONFIG_NS, delay_ns));
    resume_vectors();
  endtask

  // VECCNT read soon after each fabric reset, and again once both copies
  // must be refreshed, with vectors flowing throughout
  task automatic counts_after_fabric_resets();
    logic [31:0] value;
    logic        feeding;
    feeding        = 1'b1;
    count_reads_on = 1'b1;
    fork
      while (feeding) begin
        if (u_rx.pending() < 8) begin
          send_group(31, 1);
        end else begin
          @(negedge clk);
        end
      end
      begin
        for (int reset = 0; reset < COUNT_RESETS; reset++) begin
          repeat (4 + draw(12)) @(posedge hclk);
          fabric_reset(FABRIC_RESET_CYCLES, random_phase(HCLK_PERIOD_NS));
          wait_until(fabric_release_ns + 10.0 + random_phase(10.0));
          count_zero_allowed = 1'b1;
          read_register(REG_VECCNT, value);
          wait_until(fabric_release_ns + REFRESH_NS);
          count_zero_allowed = 1'b0;
          read_register(REG_VECCNT, value);
        end
        feeding = 1'b0;
      end
    join
    count_reads_on = 1'b0;
    $display("VECCNT read %0d times after %0d fabric resets, %0d reads of 0, oldest count %0.1f ns behind the core, bound %0.0f ns",
             count_reads, COUNT_RESETS, count_zero_reads, count_age_ns, STATUS_NS);
  endtask

  // Follows the minimum-length resets in the same run, with the clip case's
  // set still written, because the bench is held to twelve runs.
  task automatic run_reset_config();
    int cycles;
    int offset;
    drain();
    u_rx.set_gap(0);
    u_llr.set_ready(100);
    u_ahb.background_percent = 0;
    set_control(31, 1'b1);

    measure_reset_to_ready();

    // run at 0 written in the core reset, the extremes first
    for (int reset = 0; reset < HELD_RESETS; reset++) begin
      if (reset == 0) begin
        cycles = 72;
        offset = 30;
      end else if (reset == 1) begin
        cycles = 272;
        offset = 10;
      end else begin
        cycles = 72 + draw(201);
        offset = 10 + draw(21);
      end
      stop_in_core_reset(cycles, offset);
    end

    // rst_n falling 0.2 to 1.2 ns into the data phase of the write
    for (int reset = 0; reset < LATE_RESETS; reset++) begin
      stop_before_core_reset(0.2 + real'(reset % 6) * 0.2);
    end

    counts_after_fabric_resets();
    drain();
    check_counters('0, vectors_since_reset, words_since_reset, 0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    real limit_ns;
    limit_ns = WATCHDOG_NS;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "reset_min") begin
      limit_ns = RESET_MIN_NS + RESET_CONFIG_NS;
    end
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_run();
  end

  always @(posedge clk) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  initial begin : run_sequence
    for (int n = 0; n < LLR_DEPTH; n++) begin
      vector_sets[n] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state    = random_seed(seed, 0);
    u_latency.limit = LATENCY_LIMIT;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "sets":         run_sets();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_min": begin
        run_reset_min();
        run_reset_config();
      end
      "ahb":          run_ahb();
      "malformed":    run_malformed();
      "clip":         run_clip();
      "pressure":     run_pressure();
      "extremes":     run_extremes();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    check_quiet();
    finish_run();
  end

endmodule
