// ============================================================================
// kbd_common_tb.sv : unit testbench of the shared wrappers
// ============================================================================

`timescale 1ps / 1ps

module kbd_common_tb;

  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       sync_in;
  logic       sync_async_q;
  logic       sync_plain_q;
  logic       reset_out;
  logic       gate_enable;
  logic       scan_en;
  logic       gclk;
  logic       fifo_push;
  logic [7:0] fifo_data;
  logic       fifo_pop;
  logic [7:0] fifo_head;
  logic       fifo_empty;
  logic       fifo_full_next;
  int         gated_edges;
  int         errors;

  initial begin
    clk = 1'b0;
    forever begin
      #500 clk = 1'b1;
      #500 clk = 1'b0;
    end
  end

  // ==========================================================================
  // Devices
  // ==========================================================================

  kbd_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_sync_async (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_in),
    .q     (sync_async_q)
  );

  kbd_sync #(
    .ASYNC_CLEAR (1'b0),
    .CLEAR_VALUE (1'b1)
  ) u_sync_plain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_in),
    .q     (sync_plain_q)
  );

  kbd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_out)
  );

  kbd_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  kbd_fifo #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (fifo_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full_next (fifo_full_next)
  );

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic expect_bit(input string name, input logic value, input logic wanted);
    if (value !== wanted) begin
      $error("%s is %b, expected %b", name, value, wanted);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors      = 0;
    gated_edges = 0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    gate_enable = 1'b0;
    sync_in     = 1'b1;
    fifo_push   = 1'b0;
    fifo_pop    = 1'b0;
    fifo_data   = '0;
    rst_n       = 1'b0;
    repeat (3) @(negedge clk);

    // clears, and two edges through each synchronizer
    expect_bit("async synchronizer in reset", sync_async_q, 1'b0);
    expect_bit("plain synchronizer in reset", sync_plain_q, 1'b1);
    rst_n   = 1'b1;
    sync_in = 1'b0;
    @(negedge clk);
    expect_bit("plain synchronizer after one edge", sync_plain_q, 1'b1);
    @(negedge clk);
    expect_bit("plain synchronizer after two edges", sync_plain_q, 1'b0);
    sync_in = 1'b1;
    @(negedge clk);
    expect_bit("async synchronizer after one edge", sync_async_q, 1'b0);
    @(negedge clk);
    expect_bit("async synchronizer after two edges", sync_async_q, 1'b1);

    // reset synchronizer: asserted at once into the first stages, released
    // after four edges, bypassed in test mode
    repeat (4) @(negedge clk);
    expect_bit("reset released", reset_out, 1'b1);
    #200 rst_n = 1'b0;
    #10 expect_bit("async clear between edges", u_reset_sync.sync_stage[1], 1'b0);
    @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    expect_bit("reset out after the plain flops", reset_out, 1'b0);
    expect_bit("async synchronizer cleared", sync_async_q, 1'b0);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    expect_bit("reset held for three edges", reset_out, 1'b0);
    @(negedge clk);
    expect_bit("reset released on the fourth edge", reset_out, 1'b1);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    #1 expect_bit("test mode bypass", reset_out, 1'b0);
    rst_n = 1'b1;
    #1 expect_bit("test mode bypass release", reset_out, 1'b1);
    test_mode = 1'b0;

    // clock gate: enable and scan enable open it
    gated_edges = 0;
    repeat (4) @(negedge clk);
    expect_bit("gate closed", gated_edges == 0, 1'b1);
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    expect_bit("gate open", gated_edges == 4, 1'b1);
    gate_enable = 1'b0;
    scan_en     = 1'b1;
    repeat (2) @(negedge clk);
    expect_bit("gate open in scan", gated_edges == 6, 1'b1);
    scan_en = 1'b0;

    // FIFO: order, full_next and simultaneous push and pop
    fifo_push = 1'b1;
    fifo_data = 8'h11;
    #1 expect_bit("full_next after one push", fifo_full_next, 1'b0);
    @(negedge clk);
    fifo_data = 8'h22;
    #1 expect_bit("full_next after two pushes", fifo_full_next, 1'b1);
    @(negedge clk);
    fifo_push = 1'b0;
    fifo_pop  = 1'b1;
    expect_bit("first head", fifo_head == 8'h11, 1'b1);
    fifo_push = 1'b1;
    fifo_data = 8'h33;
    #1 expect_bit("full_next with push and pop", fifo_full_next, 1'b1);
    @(negedge clk);
    fifo_push = 1'b0;
    expect_bit("second head", fifo_head == 8'h22, 1'b1);
    @(negedge clk);
    expect_bit("third head", fifo_head == 8'h33, 1'b1);
    @(negedge clk);
    fifo_pop = 1'b0;
    expect_bit("empty", fifo_empty, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
