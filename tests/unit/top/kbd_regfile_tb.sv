// ============================================================================
// kbd_regfile_tb.sv : AHB-Lite accesses, errors and fabric reset
// ============================================================================

`timescale 1ps/1ps

module kbd_regfile_tb;

  import kbd_pkg::*;

  localparam int HCLK_HALF_PS = 1000;

  localparam int STS_ENG_LSB = 2;
  localparam int STS_VEC_LSB = 10;
  localparam int STS_LLR_LSB = 42;
  localparam int STS_MAT_LSB = 74;
  localparam int STS_ERR_LSB = 106;

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic                hclk = 1'b0;
  logic                hresetn;
  logic                hrst_n;
  logic                test_mode = 1'b0;
  logic                hsel;
  logic [HADDR_W-1:0]  haddr;
  logic [1:0]          htrans;
  logic                hwrite;
  logic [2:0]          hsize;
  logic [31:0]         hwdata;
  logic                hreadyout;
  logic                hresp;
  logic [31:0]         hrdata;
  logic [CFG_W-1:0]    cfg_word;
  logic [STATUS_W-1:0] status_word;

  always #(HCLK_HALF_PS) hclk = ~hclk;

  kbd_reset_sync u_rst_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

  kbd_regfile dut (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hrst_n      (hrst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .cfg_word    (cfg_word),
    .status_word (status_word)
  );

  // ==========================================================================
  // Master
  // ==========================================================================

  typedef struct {
    logic        active;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    logic        error_first;
    int          wait_cycles;
  } transfer_t;

  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic transfer_t make(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                     input logic [2:0] size = 3'd2);
    transfer_t transfer;
    transfer.active      = 1'b1;
    transfer.write       = write;
    transfer.addr        = addr;
    transfer.size        = size;
    transfer.wdata       = wdata;
    transfer.rdata       = '0;
    transfer.error       = 1'b0;
    transfer.error_first = 1'b0;
    transfer.wait_cycles = 0;
    return transfer;
  endfunction

  // Back-to-back transfers, each address phase in the previous data phase.
  // Outputs of a cycle are set at its falling edge from the ready of the
  // cycle before, and the ready of the cycle is read there too.
  task automatic run(ref transfer_t list [$], input int idle_pct = 0);
    int next;
    int data;
    logic issued_idle;
    next = 0;
    data = -1;
    while (next < list.size() || data >= 0) begin
      @(negedge hclk);
      cycle++;
      issued_idle = (idle_pct > 0) && ($urandom_range(99) < idle_pct);
      if (next < list.size() && !issued_idle) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = list[next].addr;
        hwrite = list[next].write;
        hsize  = list[next].size;
      end else begin
        hsel   = $urandom_range(1);
        htrans = 2'b00;
        haddr  = 12'($urandom);
        hwrite = $urandom_range(1);
        hsize  = 3'($urandom);
      end
      if (data >= 0) begin
        hwdata = list[data].wdata;
      end else begin
        hwdata = $urandom;
      end
      if (hreadyout) begin
        if (data >= 0) begin
          list[data].rdata = hrdata;
          list[data].error = hresp;
        end
        if (next < list.size() && !issued_idle) begin
          data = next;
          next++;
        end else begin
          data = -1;
        end
      end else if (data >= 0) begin
        list[data].wait_cycles++;
        if (hresp) list[data].error_first = 1'b1;
      end else begin
        fail("wait state outside a data phase");
      end
    end
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic check_read(input transfer_t transfer, input logic [31:0] value);
    if (transfer.error) fail($sformatf("read of %03h answered ERROR", transfer.addr));
    if (transfer.rdata != value) fail($sformatf("read of %03h gave %08h, expected %08h", transfer.addr,
                                                transfer.rdata, value));
  endtask

  task automatic check_okay(input transfer_t transfer);
    if (transfer.error) fail($sformatf("access to %03h answered ERROR", transfer.addr));
    if (transfer.wait_cycles != 0) fail($sformatf("access to %03h took %0d wait states", transfer.addr,
                                                  transfer.wait_cycles));
  endtask

  task automatic check_error(input transfer_t transfer);
    if (!transfer.error || !transfer.error_first || transfer.wait_cycles != 1) begin
      fail($sformatf("access to %03h size %0d: error %b, first cycle %b, %0d wait states", transfer.addr,
                     transfer.size, transfer.error, transfer.error_first, transfer.wait_cycles));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_map();
    transfer_t list [$];
    list.push_back(make(1'b0, REG_ID, '0));
    list.push_back(make(1'b0, REG_CTRL, '0));
    list.push_back(make(1'b0, REG_SCRATCH, '0));
    list.push_back(make(1'b1, REG_CTRL, 32'hFFFF_FEFE));
    list.push_back(make(1'b0, REG_CTRL, '0));
    list.push_back(make(1'b1, REG_SCRATCH, 32'hDEAD_BEEF));
    list.push_back(make(1'b0, REG_SCRATCH, '0));
    list.push_back(make(1'b1, REG_ID, 32'h0));
    list.push_back(make(1'b0, REG_ID, '0));
    list.push_back(make(1'b1, REG_CTRL, 32'h0000_0A01));
    list.push_back(make(1'b0, REG_CTRL, '0));
    list.push_back(make(1'b0, REG_STATUS, '0));
    list.push_back(make(1'b0, REG_ERRCNT, '0));
    list.push_back(make(1'b0, REG_VECCNT, '0));
    list.push_back(make(1'b0, REG_LLRCNT, '0));
    list.push_back(make(1'b0, REG_MATCNT, '0));
    run(list);
    foreach (list[i]) check_okay(list[i]);
    check_read(list[0], ID_VALUE);
    check_read(list[1], 32'h0000_1F01);
    check_read(list[2], 32'h0);
    check_read(list[4], 32'h0000_1E00);
    check_read(list[6], 32'hDEAD_BEEF);
    check_read(list[8], ID_VALUE);
    check_read(list[10], 32'h0000_0A01);
    check_read(list[11], {16'd0, status_word[STS_ENG_LSB +: 8], 6'd0, status_word[1], status_word[0]});
    check_read(list[12], status_word[STS_ERR_LSB +: 32]);
    check_read(list[13], status_word[STS_VEC_LSB +: 32]);
    check_read(list[14], status_word[STS_LLR_LSB +: 32]);
    check_read(list[15], status_word[STS_MAT_LSB +: 32]);
    if (cfg_word != {5'd10, 1'b1}) fail($sformatf("configuration word %b", cfg_word));
  endtask

  task automatic test_errors();
    transfer_t list [$];
    list.push_back(make(1'b0, REG_ID, '0, 3'd0));
    list.push_back(make(1'b0, REG_ID, '0, 3'd1));
    list.push_back(make(1'b1, REG_SCRATCH, 32'h1234_5678, 3'd1));
    list.push_back(make(1'b0, REG_ID, '0, 3'd3));
    list.push_back(make(1'b0, 12'h020, '0));
    list.push_back(make(1'b1, 12'h100, 32'h1));
    list.push_back(make(1'b0, 12'h002, '0));
    list.push_back(make(1'b0, 12'hFFC, '0));
    list.push_back(make(1'b0, REG_SCRATCH, '0));
    list.push_back(make(1'b0, REG_ID, '0));
    run(list);
    for (int i = 0; i < 8; i++) check_error(list[i]);
    check_okay(list[8]);
    check_okay(list[9]);
    check_read(list[8], 32'hDEAD_BEEF);
    check_read(list[9], ID_VALUE);
  endtask

  // random accesses with idle cycles between, against a register model
  task automatic test_random();
    transfer_t   list [$];
    logic [31:0] ctrl;
    logic [31:0] scratch;
    ctrl    = 32'h0000_0A01;
    scratch = 32'hDEAD_BEEF;
    for (int i = 0; i < 400; i++) begin
      logic [11:0] addr;
      addr = 12'($urandom_range(9) * 4);
      if ($urandom_range(9) == 0) addr = 12'($urandom);
      list.push_back(make($urandom_range(1), addr, $urandom, ($urandom_range(7) == 0) ? 3'($urandom) : 3'd2));
    end
    run(list, 30);
    foreach (list[i]) begin
      logic bad;
      bad = (list[i].addr > 12'h01C) || (list[i].addr[1:0] != 0) || (list[i].size != 3'd2);
      if (bad) begin
        check_error(list[i]);
      end else begin
        check_okay(list[i]);
        if (list[i].write) begin
          if (list[i].addr == REG_CTRL) ctrl = {19'd0, list[i].wdata[12:8], 7'd0, list[i].wdata[0]};
          if (list[i].addr == REG_SCRATCH) scratch = list[i].wdata;
        end else if (list[i].addr == REG_CTRL) begin
          check_read(list[i], ctrl);
        end else if (list[i].addr == REG_SCRATCH) begin
          check_read(list[i], scratch);
        end else if (list[i].addr == REG_ID) begin
          check_read(list[i], ID_VALUE);
        end
      end
    end
  endtask

  // An access offered in the first cycle after hresetn rises waits until the
  // rest of the domain is out of reset, and then completes.
  task automatic test_reset(input logic with_write);
    transfer_t list [$];
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (16) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    list.push_back(make(with_write, REG_SCRATCH, 32'h0BAD_F00D));
    list.push_back(make(1'b0, REG_SCRATCH, '0));
    list.push_back(make(1'b0, REG_CTRL, '0));
    run(list);
    if (list[0].error || list[0].wait_cycles == 0 || list[0].wait_cycles > 4) begin
      fail($sformatf("first access after reset: error %b, %0d wait states", list[0].error, list[0].wait_cycles));
    end
    check_read(list[1], with_write ? 32'h0BAD_F00D : 32'h0);
    check_read(list[2], 32'h0000_1F01);
    if (!with_write) check_read(list[0], 32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int unsigned seed;
    errors = 0;
    cycle  = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    status_word = {$urandom, $urandom, $urandom, $urandom, $urandom};
    hsel    = 1'b0;
    htrans  = 2'b00;
    haddr   = '0;
    hwrite  = 1'b0;
    hsize   = 3'd2;
    hwdata  = '0;
    hresetn = 1'b0;
    repeat (16) @(posedge hclk);
    #1;
    hresetn = 1'b1;

    test_reset(1'b0);
    test_map();
    test_errors();
    test_random();
    test_reset(1'b1);
    test_reset(1'b0);
    test_map();

    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(64'd50_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
