// ============================================================================
// kbd_tb_stream_driver.sv : valid/ready source with random gaps
// ============================================================================

`timescale 1ns/1ps

module kbd_tb_stream_driver #(
  parameter int WIDTH  = 116,
  parameter int STREAM = 0
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output int               tag,
  input  logic             ready
);

  import kbd_tb_pkg::*;

  // ==========================================================================
  // Queue and knobs
  // ==========================================================================

  logic [WIDTH-1:0] words[$];
  int               tags[$];

  int          gap_percent   = 0;
  bit          hold_idle     = 1'b0;
  int          pushed        = 0;
  int          transferred   = 0;
  int          offered       = 0;
  logic [31:0] random_state  = 32'h1;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, STREAM);
    valid = 1'b0;
    data  = '0;
    tag   = -1;
  end

  // ==========================================================================
  // Test interface
  // ==========================================================================

  function automatic void push(logic [WIDTH-1:0] word, int word_tag);
    words.push_back(word);
    tags.push_back(word_tag);
    pushed++;
  endfunction

  function automatic int pending();
    return words.size();
  endfunction

  function automatic void set_gap(int percent);
    gap_percent = percent;
  endfunction

  // Between words the data lines carry noise, unless a run asks them to hold
  // the last word, as the registers of a sending stage do
  function automatic void set_hold_idle(bit hold);
    hold_idle = hold;
  endfunction

  // ==========================================================================
  // Offer and transfer
  // ==========================================================================

  // A word stays offered until it is taken, across a reset too, so that the
  // first cycle in which ready rises always carries a transfer.
  always @(posedge clk) begin
    logic busy;
    logic [31:0] draw;

    busy = valid;
    if (valid && ready) begin
      void'(words.pop_front());
      void'(tags.pop_front());
      transferred++;
      busy = 1'b0;
    end

    if (!busy) begin
      random_state = random_next(random_state);
      draw = random_state;
      if (words.size() > 0 && (draw % 100) >= gap_percent) begin
        valid <= 1'b1;
        data  <= words[0];
        tag   <= tags[0];
        offered++;
      end else begin
        valid <= 1'b0;
        if (!hold_idle) begin
          data <= WIDTH'({(WIDTH + 31) / 32 {random_next(draw)}});
        end
        tag   <= -1;
      end
    end
  end

endmodule
