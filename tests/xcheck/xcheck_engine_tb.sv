// ============================================================================
// xcheck_engine_tb.sv : engine control outputs known after reset
// ============================================================================

`timescale 1ps/1ps

module xcheck_engine_tb;

  import kbd_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 200;
  localparam int REPORTED     = 10;

  logic                       clk   = 1'b0;
  logic                       rst_n = 1'b0;

  logic                       vec_ready;
  logic                       qr_ready;
  logic                       llr_valid;
  logic [LLR_WORD_W-1:0]      llr_data;
  logic                       sts_ready;
  logic                       sts_vec_credit;
  logic                       sts_qr_credit;
  logic                       sts_rd_idle;
  logic [ENG_SCAN_CHAINS-1:0] scan_out;

  bit                         watching;
  int                         errors;
  int                         samples;

  // 709 ps core clock
  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  // Idle inputs: no vector or QR word offered, LLR sink ready
  kbd_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vec_valid      (1'b0),
    .vec_ready      (vec_ready),
    .vec_data       ('0),
    .qr_valid       (1'b0),
    .qr_ready       (qr_ready),
    .qr_addr        ('0),
    .qr_data        ('0),
    .llr_valid      (llr_valid),
    .llr_ready      (1'b1),
    .llr_data       (llr_data),
    .cfg_clip       (CLIP_W'(31)),
    .sts_ready      (sts_ready),
    .sts_vec_credit (sts_vec_credit),
    .sts_qr_credit  (sts_qr_credit),
    .sts_rd_idle    (sts_rd_idle),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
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

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      check("vec_ready", vec_ready);
      check("qr_ready", qr_ready);
      check("llr_valid", llr_valid);
      check("sts_ready", sts_ready);
      check("sts_vec_credit", sts_vec_credit);
      check("sts_qr_credit", sts_qr_credit);
      check("sts_rd_idle", sts_rd_idle);
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // rst_n is synchronous at the engine's port, so it changes just after a
  // rising edge. The first reset starts from the all-X state, the second
  // from a running engine.
  task automatic hold_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  initial begin
    hold_reset();
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("%0t ps: sts_ready %b, vec_ready %b, qr_ready %b after reset",
             $time, sts_ready, vec_ready, qr_ready);

    #1 hold_reset();
    repeat (WATCH_CYCLES) @(posedge clk);

    $display("%0d samples of 7 control outputs, %0d unknown", samples, errors);
    if (errors != 0 || samples == 0) begin
      $display("XCHECK FAIL");
      $error("control output unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
