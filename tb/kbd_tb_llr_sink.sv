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

  // fixed stall patterns: low for 1 to PATTERN_LOW cycles, then high for 1
  // to PATTERN_HIGH cycles, every pair in turn
  localparam int PATTERN_LOW  = 6;
  localparam int PATTERN_HIGH = 3;

  logic        patterned     = 1'b0;
  int          pattern_index = 0;
  int          pattern_step  = 0;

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
    patterned     = 1'b0;
  endfunction

  function automatic void set_patterns();
    patterned     = 1'b1;
    pattern_index = 0;
    pattern_step  = 0;
  endfunction

  function automatic logic pattern_ready();
    int low;
    int high;
    low  = 1 + pattern_index % PATTERN_LOW;
    high = 1 + (pattern_index / PATTERN_LOW) % PATTERN_HIGH;
    pattern_step++;
    if (pattern_step == low + high) begin
      pattern_step = 0;
      pattern_index++;
    end
    return pattern_step == 0 || pattern_step > low;
  endfunction

  // ==========================================================================
  // Backpressure
  // ==========================================================================

  always @(posedge clk) begin
    random_state = random_next(random_state);
    if (patterned) begin
      llr_ready <= pattern_ready();
    end else begin
      llr_ready <= (random_state % 100) < ready_percent;
    end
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
