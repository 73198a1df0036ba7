// ============================================================================
// observe_spine_llr.sv : LLR spine from a reset state
// ============================================================================

module observe_spine_llr
  import kbd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   rst_mid_n,
  input  logic [3:0]                             rst_row_n,
  input  logic                                   rst_foot_n,
  input  logic                                   order_valid,
  input  logic [2:0]                             order_engine,
  output logic                                   order_pop,
  input  logic [NUM_ENGINES-1:0]                 llr_valid,
  output logic [NUM_ENGINES-1:0]                 llr_ready,
  input  logic [NUM_ENGINES-1:0][LLR_WORD_W-1:0] llr_data,
  output logic                                   out_valid,
  output logic [LLR_WORD_W-1:0]                  out_data,
  input  logic                                   out_free
);

  logic started;

  kbd_spine_llr u_spine (.*);

  // every reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_mid_n && rst_row_n == '0 && !rst_foot_n);
    end
  end

endmodule
