// ============================================================================
// kbd_slot_tb.sv : one whole slot, estimates first, against the model
// ============================================================================

`timescale 1ns/1ps

module kbd_slot_tb;

  import kbd_tb_pkg::*;

  // ==========================================================================
  // Slot settings
  // ==========================================================================

  localparam int     SLOT_LINES   = 65536;
  localparam int     SLOT_VECTORS = 49152;
  localparam longint SLOT_LIMIT   = 705000;
  localparam longint WATCHDOG     = 1000000;
  localparam int     STALL_CYCLES = 20000;

  string case_folder = "build/slot";
  real   period_ns   = 0.709;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;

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

  initial begin : fabric_clock
    #(0.37);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         hresetn;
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (40'h0),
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
    .enable    (rst_n),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data)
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

  // ==========================================================================
  // Slot case
  // ==========================================================================

  logic [STIM_W-1:0] stim         [0:SLOT_LINES-1];
  logic [LLR_W-1:0]  expected_llr [0:SLOT_VECTORS-1];

  int     vectors       = 0;
  int     beats         = 0;
  longint cycle         = 0;
  longint first_column  = 0;
  longint last_word     = 0;

  always @(posedge clk) begin
    cycle++;
    if (rx_valid && rx_ready === 1'b1) begin
      u_score.push(expected_llr[rx_tag], 1'b1, rx_tag);
    end
    if (ch_valid && ch_ready === 1'b1 && first_column == 0) begin
      first_column = cycle;
    end
    if (rst_n && llr_valid === 1'b1 && llr_ready) begin
      last_word = cycle;
    end
  end

  task automatic finish_slot();
    $display("slot: %0d columns, %0d vectors, %0d LLR words checked", u_ch.transferred,
             u_rx.transferred, u_score.matched);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in the slot", error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG) @(posedge clk);
    fail($sformatf("watchdog: the slot did not end within %0d cycles", WATCHDOG));
    finish_slot();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run_slot
    logic [3:0] kind;
    int         idle;
    int         progress;
    int         last_progress;

    void'($value$plusargs("cases=%s", case_folder));
    for (int n = 0; n < SLOT_LINES; n++) begin
      stim[n] = '0;
    end
    $readmemh({case_folder, "/slot_stim.hex"}, stim);
    $readmemh({case_folder, "/slot_llr.hex"}, expected_llr);

    u_llr.set_ready(100);
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;

    // columns first, vectors once the last column is in
    for (int line = 0; line < SLOT_LINES; line++) begin
      kind = stim[line][STIM_KIND_LSB +: 4];
      if (kind == KIND_END) begin
        break;
      end else if (kind == KIND_CHANNEL) begin
        u_ch.push(stim[line][CH_W-1:0], beats);
        beats++;
      end else if (kind == KIND_VECTOR) begin
        if (vectors == 0) begin
          while (u_ch.transferred < beats) begin
            @(posedge clk);
          end
          @(negedge clk);
        end
        u_rx.push(stim[line][RX_W-1:0], vectors);
        vectors++;
      end else begin
        fail($sformatf("slot case line %0d: kind %h is not expected in a slot", line, kind));
        finish_slot();
      end
    end
    if (vectors == 0 || beats == 0) begin
      fail($sformatf("no slot case in %s", case_folder));
      finish_slot();
    end

    idle          = 0;
    last_progress = -1;
    while (u_score.matched + error_count < vectors) begin
      @(posedge clk);
      progress = u_rx.transferred + u_ch.transferred + u_score.received;
      if (progress != last_progress) begin
        last_progress = progress;
        idle          = 0;
      end else begin
        idle++;
        if (idle == STALL_CYCLES) begin
          fail($sformatf("no progress for %0d cycles", STALL_CYCLES));
          finish_slot();
        end
      end
      if (error_count >= ERROR_LIMIT) begin
        finish_slot();
      end
    end

    $display("FIGURE slot_cycles %0d", last_word - first_column);
    if (last_word - first_column > SLOT_LIMIT) begin
      fail($sformatf("the slot took %0d cycles from the first column to the last LLR word, limit %0d",
                     last_word - first_column, SLOT_LIMIT));
    end
    finish_slot();
  end

endmodule
