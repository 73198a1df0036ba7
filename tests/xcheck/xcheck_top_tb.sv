// ============================================================================
// xcheck_top_tb.sv : top control outputs known after reset
// ============================================================================

`timescale 1ps/1ps

module xcheck_top_tb;

  import kbd_pkg::*;

  localparam int CORE_RESET_CYCLES   = 32;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int WATCH_CYCLES        = 400;
  localparam int REPORTED            = 10;

  logic                       clk     = 1'b0;
  logic                       hclk    = 1'b0;
  logic                       rst_n   = 1'b0;
  logic                       hresetn = 1'b0;

  logic                       rx_ready;
  logic                       ch_ready;
  logic                       llr_valid;
  logic [LLR_WORD_W-1:0]      llr_data;
  logic                       hreadyout;
  logic                       hresp;
  logic [31:0]                hrdata;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  bit                         core_watch;
  bit                         fabric_watch;
  int                         errors;
  int                         samples;

  // 709 ps core clock, 2 ns fabric clock
  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  always begin
    #1000 hclk = 1'b1;
    #1000 hclk = 1'b0;
  end

  // Idle inputs: no stream offered, LLR sink ready, AHB-Lite IDLE
  kbd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .rx_valid  (1'b0),
    .rx_ready  (rx_ready),
    .rx_data   ('0),
    .ch_valid  (1'b0),
    .ch_ready  (ch_ready),
    .ch_data   ('0),
    .llr_valid (llr_valid),
    .llr_ready (1'b1),
    .llr_data  (llr_data),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    ('0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (errors < REPORTED) begin
        $display("%0t ps: %s is %b", $time, name, value);
      end
      errors++;
    end
  endtask

  // Each domain's outputs are watched from the first release of its own
  // reset onwards, through the later resets of either domain.
  always @(negedge clk) begin
    if (core_watch) begin
      samples++;
      check("rx_ready", rx_ready);
      check("ch_ready", ch_ready);
      check("llr_valid", llr_valid);
    end
  end

  always @(negedge hclk) begin
    if (fabric_watch) begin
      samples++;
      check("hreadyout", hreadyout);
      check("hresp", hresp);
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // rst_n is released at an arbitrary point of the clk cycle, hresetn just
  // after a rising edge of hclk.
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #200 rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #1 hresetn = 1'b1;
  endtask

  initial begin
    fork
      begin
        core_reset();
        core_watch = 1'b1;
      end
      begin
        fabric_reset();
        fabric_watch = 1'b1;
      end
    join
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("%0t ps: rx_ready %b, ch_ready %b after both resets", $time, rx_ready, ch_ready);

    // Each reset alone
    #1 core_reset();
    repeat (WATCH_CYCLES) @(posedge clk);
    #1 fabric_reset();
    repeat (WATCH_CYCLES) @(posedge clk);

    $display("%0d samples of 5 control outputs, %0d unknown", samples, errors);
    if (errors != 0 || samples == 0) begin
      $display("XCHECK FAIL");
      $error("control output unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
