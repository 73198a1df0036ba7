// ============================================================================
// observe_llr_former.sv : candidate list and former as the engine reads them
// ============================================================================

module observe_llr_former
  import kbd_pkg::*;
#(
  localparam int RANK_W = $clog2(K)
)
(
  input  logic                           clk,
  input  logic                           rst_n_reg,
  input  logic                           scan_en,
  input  logic [CLIP_W-1:0]              cfg_clip,
  input  logic                           take,
  input  logic                           res_valid,
  input  logic [K-1:0]                   res_live,
  input  logic [K-1:0][PD_W-1:0]         res_pd,
  input  logic [K-1:0][RANK_W-1:0]       res_rank,
  input  logic [K-1:0][SYM_W-1:0]        res_sym,
  input  logic [K-1:0][20:0]             res_path,
  input  logic [SUBC_W-1:0]              res_subc,
  input  logic [SYMBOL_W-1:0]            res_symbol,
  input  logic [SHIFT_W-1:0]             res_shift,
  input  logic [EXP_W-1:0]               res_exp,
  input  logic [2*NUM_LAYERS-1:0]        res_perm,
  input  logic                           word_full,
  output logic                           slot_free,
  output logic                           word_push,
  output logic [LLR_WORD_W-1:0]          word_seen
);

  logic                  llr_idle;
  logic                  llr_busy;
  logic [LLR_WORD_W-1:0] word_data;
  logic                  started;

  llr_former u_former (.*);

  // the output buffer takes word_data only with word_push
  assign word_seen = word_push ? word_data : '0;

  // reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n_reg);
    end
  end

endmodule
