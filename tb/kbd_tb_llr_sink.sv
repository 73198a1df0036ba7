// ============================================================================
// kbd_tb_llr_sink.sv : LLR port backpressure and handshake rules
// ============================================================================

`timescale 1ns/1ps

module kbd_tb_llr_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         llr_valid,
  input  logic [159:0] llr_data,
  output logic         llr_ready
);

  import kbd_tb_pkg::*;

  int          ready_percent = 100;
  logic [31:0] random_state  = 32'h1;

  logic         stalled      = 1'b0;
  logic [159:0] stalled_data = '0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, 7);
    llr_ready = 1'b1;
  end

  function automatic void set_ready(int percent);
    ready_percent = percent;
  endfunction

  // ==========================================================================
  // Backpressure
  // ==========================================================================

  always @(posedge clk) begin
    random_state = random_next(random_state);
    llr_ready <= (random_state % 100) < ready_percent;
  end

  // ==========================================================================
  // Valid held until taken
  // ==========================================================================

  // A word that was offered and not taken must still be offered, unchanged,
  // unless the core reset came in between.
  always @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      if (stalled && llr_valid !== 1'b1) begin
        fail("llr_valid fell before the word was taken");
      end else if (stalled && llr_data !== stalled_data) begin
        fail($sformatf("llr_data changed while stalled: was %s, now %s",
                       llr_text(stalled_data), llr_text(llr_data)));
      end
      stalled      <= (llr_valid === 1'b1) && !llr_ready;
      stalled_data <= llr_data;
    end
  end

endmodule
