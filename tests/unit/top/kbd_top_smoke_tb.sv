// ============================================================================
// kbd_top_smoke_tb.sv : whole top against a generated case
// ============================================================================

`timescale 1ps/1ps

module kbd_top_smoke_tb;

  import kbd_pkg::*;

  localparam int CLK_HALF_PS  = 354;
  localparam int HCLK_HALF_PS = 1000;
  localparam int STIM_DEPTH   = 4096;

  localparam logic [3:0] KIND_CHANNEL    = 4'h1;
  localparam logic [3:0] KIND_VECTOR     = 4'h2;
  localparam logic [3:0] KIND_CLIP       = 4'h3;
  localparam logic [3:0] KIND_CORE_RESET = 4'h4;
  localparam logic [3:0] KIND_END        = 4'hF;

  logic                       clk = 1'b0;
  logic                       hclk = 1'b0;
  logic                       rst_n;
  logic                       hresetn;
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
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
  // Case files
  // ==========================================================================

  logic [127:0]          stim [STIM_DEPTH];
  logic [LLR_WORD_W-1:0] llr_expected [STIM_DEPTH];
  logic [31:0]           counts [4];

  string name;
  int    errors;
  int    llr_ready_pct;
  int    vectors_sent;
  int    llr_next;
  int    llr_checked;
  int    llr_skip;
  logic  reset_done = 1'b0;
  real   llr_time [STIM_DEPTH];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // AHB-Lite master, inputs set and outputs read at the falling edge
  // ==========================================================================

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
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
    if (hresp) fail($sformatf("access to %03h answered ERROR", addr));
  endtask

  // ==========================================================================
  // LLR sink
  // ==========================================================================

  initial begin
    llr_ready = 1'b0;
    forever begin
      @(negedge clk);
      llr_ready = ($urandom_range(99) < llr_ready_pct);
      if (llr_valid && llr_ready && reset_done) begin
        if (llr_skip > 0) begin
          llr_skip--;
        end else if (llr_next >= vectors_sent) begin
          fail($sformatf("unexpected LLR word %h", llr_data));
        end else begin
          if (llr_data !== llr_expected[llr_next]) begin
            fail($sformatf("LLR word %0d is %h, expected %h", llr_next, llr_data, llr_expected[llr_next]));
          end
          llr_time[llr_next] = $realtime;
          llr_next++;
          llr_checked++;
        end
      end
    end
  end

  // ==========================================================================
  // Control outputs known once reset has acted
  // ==========================================================================

  always @(negedge clk) begin
    if (reset_done) begin
      if ($isunknown({rx_ready, ch_ready, llr_valid, hreadyout, hresp, scan_out})) begin
        fail("a control output is unknown");
      end
      if (llr_valid && $isunknown(llr_data)) fail("LLR word unknown");
    end
  end

  // ==========================================================================
  // Stimulus in port order
  // ==========================================================================

  // Transfers of one port go back to back, and a transfer on the other port
  // waits until they have all been accepted.
  task automatic play();
    int line;
    line = 0;
    while (stim[line][127:124] != KIND_END) begin
      logic [3:0] kind;
      kind = stim[line][127:124];
      case (kind)
        KIND_CHANNEL: begin
          @(negedge clk);
          ch_valid = 1'b1;
          ch_data  = stim[line][CH_W-1:0];
          while (!ch_ready) @(negedge clk);
          @(posedge clk);
          #1;
          ch_valid = 1'b0;
          line++;
        end
        KIND_VECTOR: begin
          @(negedge clk);
          rx_valid = 1'b1;
          rx_data  = stim[line][RX_W-1:0];
          while (!rx_ready) @(negedge clk);
          vectors_sent++;
          @(posedge clk);
          #1;
          rx_valid = 1'b0;
          line++;
        end
        KIND_CLIP: begin
          logic [31:0] rdata;
          while (llr_next < vectors_sent) @(negedge clk);
          ahb_access(1'b1, REG_CTRL, {19'd0, stim[line][4:0], 8'h01}, rdata);
          repeat (200) @(negedge clk);
          line++;
        end
        KIND_CORE_RESET: begin
          check_counts(1'b0);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (32) @(negedge clk);
          llr_skip = 0;
          llr_next = vectors_sent;
          rst_n    = 1'b1;
          line++;
        end
        default: begin
          fail($sformatf("unknown line %0d kind %h", line, kind));
          line++;
        end
      endcase
    end
  endtask

  task automatic check_counts(input logic final_check);
    logic [31:0] value;
    int          wait_cycles;
    wait_cycles = 0;
    while (llr_next < vectors_sent && wait_cycles < 200000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (llr_next < vectors_sent) fail($sformatf("%0d LLR words missing", vectors_sent - llr_next));
    repeat (200) @(negedge clk);
    if (final_check) begin
      ahb_access(1'b0, REG_ERRCNT, '0, value);
      if (value != counts[0]) fail($sformatf("ERRCNT %08h, expected %08h", value, counts[0]));
      ahb_access(1'b0, REG_VECCNT, '0, value);
      if (value != counts[1]) fail($sformatf("VECCNT %0d, expected %0d", value, counts[1]));
      ahb_access(1'b0, REG_LLRCNT, '0, value);
      if (value != counts[2]) fail($sformatf("LLRCNT %0d, expected %0d", value, counts[2]));
      ahb_access(1'b0, REG_MATCNT, '0, value);
      if (value != counts[3]) fail($sformatf("MATCNT %0d, expected %0d", value, counts[3]));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int unsigned seed;
    longint      start_cycle;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    if (!$value$plusargs("llr_ready_pct=%d", llr_ready_pct)) llr_ready_pct = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({"tests/cases/", name, "_stim.hex"}, stim);
    $readmemh({"tests/cases/", name, "_llr.hex"}, llr_expected);
    $readmemh({"tests/cases/", name, "_count.hex"}, counts);
    errors       = 0;
    vectors_sent = 0;
    llr_next     = 0;
    llr_checked  = 0;
    llr_skip     = 0;
    rx_valid     = 1'b0;
    rx_data      = '0;
    ch_valid     = 1'b0;
    ch_data      = '0;
    hsel         = 1'b0;
    htrans       = 2'b00;
    haddr        = '0;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hwdata       = '0;
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    repeat (40) @(negedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(negedge clk);
    reset_done = 1'b1;

    play();
    check_counts(1'b1);

    // output rate over the middle half of the words
    if (llr_checked >= 64) begin
      int first;
      int last;
      first = llr_checked / 4;
      last  = 3 * llr_checked / 4;
      $display("LLR rate %0.1f M words/s over words %0d to %0d", (last - first) * 1.0e6 /
               (llr_time[last] - llr_time[first]), first, last);
    end
    $display("%0d LLR words checked, %0d errors", llr_checked, errors);
    if (errors == 0 && llr_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
