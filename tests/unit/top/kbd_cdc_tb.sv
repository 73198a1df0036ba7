// ============================================================================
// kbd_cdc_tb.sv : handshake words across clocks under resets
// ============================================================================

`timescale 1ps/1ps

module kbd_cdc_tb;

  localparam int CLK_HALF_PS    = 354;
  localparam int HCLK_HALF_PS   = 1000;
  localparam int CORE_RESET     = 32;
  localparam int FABRIC_RESET   = 16;
  localparam int WIDTH          = 32;
  localparam int HALF           = WIDTH / 2;
  localparam int FRESH_LIMIT_PS = 40_000;
  localparam int CHANGE_LIMIT_PS = 30_000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic core_rst_n;
  logic fabric_rst_n;
  logic test_mode = 1'b0;
  int   hclk_phase_ps;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    hclk_phase_ps = $urandom_range(1999);
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  initial begin
    #(1);
    #(hclk_phase_ps);
    forever #(HCLK_HALF_PS) hclk = ~hclk;
  end

  kbd_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  kbd_reset_sync u_fabric_rst (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // ==========================================================================
  // Links
  // ==========================================================================

  logic [HALF-1:0]  down_count;
  logic [HALF-1:0]  up_count;
  logic [WIDTH-1:0] down_word;
  logic [WIDTH-1:0] up_word;
  logic             down_seen;
  logic             up_seen;

  // Each word is a counter and its complement, so a torn word shows. The
  // sending counters run on through their own side's reset.
  always @(posedge hclk) down_count <= down_count + 1'b1;
  always @(posedge clk) up_count <= up_count + 1'b1;

  kbd_cdc_link #(
    .WIDTH       (WIDTH),
    .RESET_VALUE ({{HALF{1'b1}}, {HALF{1'b0}}})
  ) u_down (
    .scan_en   (1'b0),
    .src_clk   (hclk),
    .src_rst_n (fabric_rst_n),
    .src_word  ({~down_count, down_count}),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_word  (down_word),
    .dst_seen  (down_seen)
  );

  kbd_cdc_link #(
    .WIDTH       (WIDTH),
    .RESET_VALUE ({{HALF{1'b1}}, {HALF{1'b0}}})
  ) u_up (
    .scan_en   (1'b0),
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_word  ({~up_count, up_count}),
    .dst_clk   (hclk),
    .dst_rst_n (fabric_rst_n),
    .dst_word  (up_word),
    .dst_seen  (up_seen)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  int down_updates;
  int up_updates;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  logic [WIDTH-1:0] down_last;
  logic [WIDTH-1:0] up_last;
  logic             checking;
  logic             core_rst_q;
  logic             fabric_rst_q;

  always @(negedge clk) begin
    if (checking) begin
      if (down_word[WIDTH-1:HALF] != ~down_word[HALF-1:0]) fail($sformatf("torn word %h at clk", down_word));
      if (down_word != down_last) down_updates++;
      if (!core_rst_n && !core_rst_q && down_seen) fail("word seen while the receiver is in reset");
    end
    down_last  <= down_word;
    core_rst_q <= core_rst_n;
  end

  always @(negedge hclk) begin
    if (checking) begin
      if (up_word[WIDTH-1:HALF] != ~up_word[HALF-1:0]) fail($sformatf("torn word %h at hclk", up_word));
      if (up_word != up_last) up_updates++;
      if (!fabric_rst_n && !fabric_rst_q && up_seen) fail("word seen while the receiver is in reset");
    end
    up_last      <= up_word;
    fabric_rst_q <= fabric_rst_n;
  end

  // The first word that a receiver takes after its own reset must have been
  // loaded after the release. A word carries the sending counter at its load,
  // so it is compared with the counter when the receiver's reset rose.
  logic [HALF-1:0] down_mark;
  logic [HALF-1:0] up_mark;
  logic            down_seen_q;
  logic            up_seen_q;
  int              first_words;

  always @(posedge core_rst_n) down_mark = down_count;
  always @(posedge fabric_rst_n) up_mark = up_count;

  always @(negedge clk) begin
    if (checking && down_seen && !down_seen_q) begin
      first_words++;
      if (HALF'(down_word[HALF-1:0] - down_mark) >= HALF'(1 << (HALF - 1)))
        fail($sformatf("first word to clk after its reset was loaded %0d hclk cycles before the release",
                       HALF'(down_mark - down_word[HALF-1:0])));
    end
    down_seen_q <= down_seen;
  end

  always @(negedge hclk) begin
    if (checking && up_seen && !up_seen_q) begin
      first_words++;
      if (HALF'(up_word[HALF-1:0] - up_mark) >= HALF'(1 << (HALF - 1)))
        fail($sformatf("first word to hclk after its reset was loaded %0d clk cycles before the release",
                       HALF'(up_mark - up_word[HALF-1:0])));
    end
    up_seen_q <= up_seen;
  end

  // A captured word must have been held stable for a whole receiver cycle,
  // which is what the bound of one core period on the word's paths gives.
  realtime          down_change;
  realtime          up_change;
  logic [WIDTH-1:0] down_held;
  logic [WIDTH-1:0] up_held;

  // a change seen at a falling edge was made at the rising edge before it
  always @(negedge hclk) begin
    if (u_down.held !== down_held) down_change = $realtime - HCLK_HALF_PS;
    down_held = u_down.held;
  end

  always @(negedge clk) begin
    if (u_up.held !== up_held) up_change = $realtime - CLK_HALF_PS;
    up_held = u_up.held;
  end

  always @(posedge clk) begin
    if (checking && u_down.capture && ($realtime - down_change) < 2 * CLK_HALF_PS) begin
      fail($sformatf("word to clk captured %0t after it changed", $realtime - down_change));
    end
  end

  always @(posedge hclk) begin
    if (checking && u_up.capture && ($realtime - up_change) < 2 * HCLK_HALF_PS) begin
      fail($sformatf("word to hclk captured %0t after it changed", $realtime - up_change));
    end
  end

  // A change at a sender reaches the receiver's copy when the next word
  // loaded after it is captured, so the delay of a capture is counted from
  // the load before the captured one. Loads that a reset cut off are left
  // out.
  realtime down_load [2];
  realtime up_load [2];
  realtime reset_end;
  realtime down_worst;
  realtime up_worst;

  always @(posedge hclk) begin
    if (u_down.reload) begin
      down_load[0] = down_load[1];
      down_load[1] = $realtime;
    end
  end

  always @(posedge clk) begin
    if (u_up.reload) begin
      up_load[0] = up_load[1];
      up_load[1] = $realtime;
    end
    if (!core_rst_n || !fabric_rst_n) reset_end = $realtime;
  end

  always @(posedge clk) begin
    if (checking && u_down.capture && down_load[0] > reset_end) begin
      if ($realtime - down_load[0] > down_worst) down_worst = $realtime - down_load[0];
    end
  end

  always @(posedge hclk) begin
    if (checking && u_up.capture && up_load[0] > reset_end) begin
      if ($realtime - up_load[0] > up_worst) up_worst = $realtime - up_load[0];
    end
  end

  // After a reset rises at its port, each receiver must take a word that
  // the sender loaded after that point within the bound.
  task automatic check_fresh();
    logic [HALF-1:0] down_mark;
    logic [HALF-1:0] up_mark;
    logic            down_ok;
    logic            up_ok;
    down_mark = down_count;
    up_mark   = up_count;
    down_ok   = 1'b0;
    up_ok     = 1'b0;
    fork
      begin
        #(FRESH_LIMIT_PS);
      end
      begin
        while (!(down_ok && up_ok)) begin
          @(negedge clk);
          down_ok = down_ok | (down_seen && HALF'(down_word[HALF-1:0] - down_mark) < HALF'(1 << (HALF - 1)));
          up_ok   = up_ok | (up_seen && HALF'(up_word[HALF-1:0] - up_mark) < HALF'(1 << (HALF - 1)));
        end
      end
    join_any
    disable fork;
    if (!down_ok) fail("no fresh word reached clk after reset");
    if (!up_ok) fail("no fresh word reached hclk after reset");
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic pulse_core(input int offset);
    repeat (offset) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric(input int offset);
    repeat (offset) @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (FABRIC_RESET) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  initial begin
    errors       = 0;
    down_worst   = 0;
    up_worst     = 0;
    reset_end    = 0;
    down_load    = '{0, 0};
    up_load      = '{0, 0};
    down_updates = 0;
    up_updates   = 0;
    first_words  = 0;
    checking     = 1'b0;
    down_count   = $urandom;
    up_count     = $urandom;
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    #(100_000);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    #(1);
    checking = 1'b1;
    check_fresh();

    // offsets cover every cycle of a transfer in both clocks
    for (int offset = 0; offset < 24; offset++) begin
      // sender of the down link and receiver of the up link
      @(posedge u_down.req);
      pulse_fabric(offset % 12);
      check_fresh();

      // receiver of the down link and sender of the up link
      @(posedge u_down.req);
      pulse_core(offset);
      check_fresh();

      // both, overlapping at a random distance
      @(posedge u_up.req);
      fork
        pulse_core(offset);
        pulse_fabric($urandom_range(11));
      join
      check_fresh();
    end

    $display("%0d words to clk, %0d words to hclk, %0d errors", down_updates, up_updates, errors);
    $display("change to copy: %0t to clk, %0t to hclk", down_worst, up_worst);
    $display("%0d first words after a receiver reset", first_words);
    if (down_worst > CHANGE_LIMIT_PS || up_worst > CHANGE_LIMIT_PS) fail("a change took too long to cross");
    if (down_updates < 100 || up_updates < 100) fail("too few words crossed");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
