// ============================================================================
// kbd_eng_out.sv : LLR output register and skid buffer
// ============================================================================

module kbd_eng_out
  import kbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // from the LLR former
  input  logic                  word_push,
  input  logic [LLR_WORD_W-1:0] word_data,
  output logic                  word_full,

  // LLR port
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [LLR_WORD_W-1:0] llr_data
);

  logic                  skid_valid;
  logic [LLR_WORD_W-1:0] skid_data;
  logic                  main_free;

  // The port is driven straight from the output register. The former may
  // push whenever the skid register is empty, and every push also loads the
  // skid register, so that llr_ready steers only the output register.
  assign main_free = !llr_valid || llr_ready;
  assign word_full = skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      llr_valid  <= skid_valid || word_push;
      skid_valid <= skid_valid && word_push;
    end else if (word_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      llr_data <= skid_valid ? skid_data : word_data;
    end
    if (word_push) begin
      skid_data <= word_data;
    end
  end

endmodule
