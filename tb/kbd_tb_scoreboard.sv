// ============================================================================
// kbd_tb_scoreboard.sv : in-order check of LLR words
// ============================================================================

`timescale 1ns/1ps

module kbd_tb_scoreboard (
  input  logic         clk,
  input  logic         enable,
  input  logic         llr_valid,
  input  logic         llr_ready,
  input  logic [159:0] llr_data
);

  import kbd_tb_pkg::*;

  // ==========================================================================
  // Expected words in acceptance order
  // ==========================================================================

  logic [159:0] expected_words[$];
  logic         check_values[$];
  int           tags[$];

  int received = 0;
  int matched  = 0;
  int flushed  = 0;

  function automatic void push(logic [159:0] word, logic check_llrs, int tag);
    expected_words.push_back(word);
    check_values.push_back(check_llrs);
    tags.push_back(tag);
  endfunction

  function automatic int pending();
    return expected_words.size();
  endfunction

  // Words still queued when the core reset ends were in flight and are lost.
  function automatic int flush();
    int lost;
    lost = expected_words.size();
    flushed += lost;
    expected_words.delete();
    check_values.delete();
    tags.delete();
    return lost;
  endfunction

  // ==========================================================================
  // Compare
  // ==========================================================================

  always @(posedge clk) begin
    logic [159:0] expected;
    logic         check_llrs;
    int           tag;

    if (enable && llr_valid === 1'b1 && llr_ready) begin
      received++;
      if (expected_words.size() == 0) begin
        fail($sformatf("unexpected LLR word: %s", llr_text(llr_data)));
      end else begin
        expected   = expected_words.pop_front();
        check_llrs = check_values.pop_front();
        tag        = tags.pop_front();
        if (llr_data[159:144] !== expected[159:144]) begin
          fail($sformatf("LLR word out of order for vector %0d: expected %s, got %s",
                         tag, llr_text(expected), llr_text(llr_data)));
        end else if (check_llrs && llr_data !== expected) begin
          fail($sformatf("LLR values differ for vector %0d: expected %s, got %s",
                         tag, llr_text(expected), llr_text(llr_data)));
          for (int n = 0; n < NUM_LLRS; n++) begin
            if (llr_data[6*n +: 6] !== expected[6*n +: 6]) begin
              $display("      llr %0d: expected %0d, got %0d", n,
                       $signed(expected[6*n +: 6]), $signed(llr_data[6*n +: 6]));
            end
          end
        end else begin
          matched++;
        end
      end
    end
  end

endmodule
