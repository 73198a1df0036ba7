// ============================================================================
// engine_port_model.sv : engine buffers and credits as the interface allows
// ============================================================================

// Each choice input picks, cycle by cycle, one behaviour that the engine's
// port rules allow, so the proof covers every engine that keeps them.
module engine_port_model
  import kbd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic vec_valid,
  input  logic qr_valid,
  output logic vec_ready,
  output logic qr_ready,
  output logic sts_ready,
  output logic sts_vec_credit,
  output logic sts_qr_credit,

  // choices
  input  logic wake,
  input  logic vec_free,
  input  logic qr_free
);

  localparam int COUNT_W = $clog2(ENG_VEC_DEPTH + ENG_QR_DEPTH + 1);

  logic               live;
  logic [COUNT_W-1:0] vec_held;
  logic [COUNT_W-1:0] qr_held;

  assign vec_ready      = live && vec_held < COUNT_W'(ENG_VEC_DEPTH);
  assign qr_ready       = live && qr_held < COUNT_W'(ENG_QR_DEPTH);
  assign sts_ready      = live;
  assign sts_vec_credit = live && vec_free && vec_held != '0;
  assign sts_qr_credit  = live && qr_free && qr_held != '0;

  // buffers empty and ports idle from the edge where rst_n is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live     <= 1'b0;
      vec_held <= '0;
      qr_held  <= '0;
    end else begin
      live     <= live || wake;
      vec_held <= vec_held + COUNT_W'(vec_valid && vec_ready) - COUNT_W'(sts_vec_credit);
      qr_held  <= qr_held + COUNT_W'(qr_valid && qr_ready) - COUNT_W'(sts_qr_credit);
    end
  end

endmodule
