// ============================================================================
// kbd_engine.sv : K-best detector engine partition
// ============================================================================

module kbd_engine
  import kbd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // received vectors
  input  logic                       vec_valid,
  output logic                       vec_ready,
  input  logic [RX_W-1:0]            vec_data,

  // QR words
  input  logic                       qr_valid,
  output logic                       qr_ready,
  input  logic [QR_ADDR_W-1:0]       qr_addr,
  input  logic [QR_W-1:0]            qr_data,

  // LLRs
  output logic                       llr_valid,
  input  logic                       llr_ready,
  output logic [LLR_WORD_W-1:0]      llr_data,

  // configuration and status
  input  logic [CLIP_W-1:0]          cfg_clip,
  output logic                       sts_ready,
  output logic                       sts_vec_credit,
  output logic                       sts_qr_credit,
  output logic                       sts_rd_idle,

  // test
  input  logic                       scan_en,
  input  logic [ENG_SCAN_CHAINS-1:0] scan_in,
  output logic [ENG_SCAN_CHAINS-1:0] scan_out
);

  localparam int RANK_W = $clog2(K);

  logic                                 rst_n_reg;
  (* keep *) logic                      port_rst_n;
  logic                                 engine_vec_ready;
  logic                                 engine_qr_ready;
  logic                                 engine_llr_valid;
  logic                                 engine_sts_ready;
  logic                                 engine_sts_vec_credit;
  logic                                 engine_sts_qr_credit;
  logic                                 engine_sts_rd_idle;

  logic                                 vec_avail;
  logic [RX_W-1:0]                      vec_head;
  logic                                 vec_pop;
  logic                                 qr_avail;
  logic [QR_ADDR_W-1:0]                 qr_head_addr;
  logic [QR_W-1:0]                      qr_head_data;
  logic                                 qr_pop;

  logic                                 read_req;
  logic [QR_ADDR_W-1:0]                 read_addr;
  logic                                 read_ack;
  logic                                 read_waiting;
  logic                                 beat_valid;
  logic [1:0]                           beat_index;
  logic [CHAN_DATA_W-1:0]               beat_data;

  logic                                 pend_valid;
  logic [NUM_REAL_LAYERS-1:0][Z_W-1:0]  pend_z;
  logic [QR_W-QR_RDIAG_LSB-1:0]         pend_rq;
  logic [SUBC_W-1:0]                    pend_subc;
  logic [SYMBOL_W-1:0]                  pend_symbol;
  logic [SHIFT_W-1:0]                   pend_shift;
  logic                                 take;
  logic                                 slot_free;

  logic                                 search_enable;
  logic                                 search_clk;
  logic                                 res_valid;
  logic [K-1:0]                         res_live;
  logic [K-1:0][PD_W-1:0]               res_pd;
  logic [K-1:0][RANK_W-1:0]             res_rank;
  logic [K-1:0][SYM_W-1:0]              res_sym;
  logic [K-1:0][20:0]                   res_path;
  logic [SUBC_W-1:0]                    res_subc;
  logic [SYMBOL_W-1:0]                  res_symbol;
  logic [SHIFT_W-1:0]                   res_shift;
  logic [EXP_W-1:0]                     res_exp;
  logic [2*NUM_LAYERS-1:0]              res_perm;

  logic                                 llr_idle;
  logic                                 llr_busy;
  logic                                 llr_clk;
  logic                                 entry_valid;
  logic [RANK_W-1:0]                    entry_index;
  logic [CAND_DATA_W-1:0]               entry_data;
  logic                                 word_full;
  logic                                 word_push;
  logic [LLR_WORD_W-1:0]                word_data;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n is registered once before any logic or clock gate enable uses it,
  // because the search clock gate is clocked ahead of the flops. The port
  // flops then enter reset one edge late, so the handshake and status ports
  // are masked to keep them idle from the cycle after the first low edge.
  // The mask has its own register, kept apart from the reset tree, because
  // the ports have only half the period inside the engine.
  always_ff @(posedge clk) begin
    rst_n_reg  <= rst_n;
    port_rst_n <= rst_n;
  end

  assign vec_ready      = engine_vec_ready && port_rst_n;
  assign qr_ready       = engine_qr_ready && port_rst_n;
  assign llr_valid      = engine_llr_valid && port_rst_n;
  assign sts_ready      = engine_sts_ready && port_rst_n;
  assign sts_vec_credit = engine_sts_vec_credit && port_rst_n;
  assign sts_qr_credit  = engine_sts_qr_credit && port_rst_n;
  assign sts_rd_idle    = engine_sts_rd_idle || !port_rst_n;

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  kbd_eng_in u_eng_in (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .vec_valid      (vec_valid),
    .vec_ready      (engine_vec_ready),
    .vec_data       (vec_data),
    .qr_valid       (qr_valid),
    .qr_ready       (engine_qr_ready),
    .qr_addr        (qr_addr),
    .qr_data        (qr_data),
    .vec_avail      (vec_avail),
    .vec_head       (vec_head),
    .vec_pop        (vec_pop),
    .qr_avail       (qr_avail),
    .qr_head_addr   (qr_head_addr),
    .qr_head_data   (qr_head_data),
    .qr_pop         (qr_pop),
    .read_waiting   (read_waiting),
    .sts_ready      (engine_sts_ready),
    .sts_vec_credit (engine_sts_vec_credit),
    .sts_qr_credit  (engine_sts_qr_credit),
    .sts_rd_idle    (engine_sts_rd_idle)
  );

  // ==========================================================================
  // Channel store and Q^H y
  // ==========================================================================

  kbd_chan_store u_chan_store (
    .clk         (clk),
    .rst_n       (rst_n_reg),
    .write_valid (qr_avail),
    .write_addr  (qr_head_addr),
    .write_data  (qr_head_data),
    .write_done  (qr_pop),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .read_ack    (read_ack),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_data   (beat_data)
  );

  kbd_qhy u_qhy (
    .clk          (clk),
    .rst_n        (rst_n_reg),
    .vec_avail    (vec_avail),
    .vec_head     (vec_head),
    .vec_pop      (vec_pop),
    .read_req     (read_req),
    .read_addr    (read_addr),
    .read_ack     (read_ack),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .read_waiting (read_waiting),
    .take         (take),
    .pend_valid   (pend_valid),
    .pend_z       (pend_z),
    .pend_rq      (pend_rq),
    .pend_subc    (pend_subc),
    .pend_symbol  (pend_symbol),
    .pend_shift   (pend_shift)
  );

  // ==========================================================================
  // Search
  // ==========================================================================

  // Gates are held open in reset so that the synchronous reset reaches
  // every flop behind them.
  kbd_clock_gate u_search_gate (
    .clk     (clk),
    .enable  (search_enable || !rst_n_reg),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  kbd_search u_search (
    .clk         (search_clk),
    .rst_n       (rst_n_reg),
    .pend_valid  (pend_valid),
    .pend_z      (pend_z),
    .pend_rq     (pend_rq),
    .pend_subc   (pend_subc),
    .pend_symbol (pend_symbol),
    .pend_shift  (pend_shift),
    .slot_free   (slot_free),
    .take        (take),
    .gate_enable (search_enable),
    .res_valid   (res_valid),
    .res_live    (res_live),
    .res_pd      (res_pd),
    .res_rank    (res_rank),
    .res_sym     (res_sym),
    .res_path    (res_path),
    .res_subc    (res_subc),
    .res_symbol  (res_symbol),
    .res_shift   (res_shift),
    .res_exp     (res_exp),
    .res_perm    (res_perm)
  );

  // ==========================================================================
  // Candidate list and LLRs
  // ==========================================================================

  kbd_cand_list u_cand_list (
    .clk         (clk),
    .rst_n       (rst_n_reg),
    .take        (take),
    .slot_free   (slot_free),
    .res_valid   (res_valid),
    .res_live    (res_live),
    .res_pd      (res_pd),
    .res_rank    (res_rank),
    .res_sym     (res_sym),
    .res_path    (res_path),
    .res_subc    (res_subc),
    .res_symbol  (res_symbol),
    .res_shift   (res_shift),
    .res_exp     (res_exp),
    .res_perm    (res_perm),
    .llr_idle    (llr_idle),
    .entry_valid (entry_valid),
    .entry_index (entry_index),
    .entry_data  (entry_data)
  );

  kbd_clock_gate u_llr_gate (
    .clk     (clk),
    .enable  (llr_busy || !rst_n_reg),
    .scan_en (scan_en),
    .gclk    (llr_clk)
  );

  kbd_llr u_llr (
    .clk         (llr_clk),
    .rst_n       (rst_n_reg),
    .cfg_clip    (cfg_clip),
    .entry_valid (entry_valid),
    .entry_index (entry_index),
    .entry_data  (entry_data),
    .idle        (llr_idle),
    .busy        (llr_busy),
    .word_full   (word_full),
    .word_push   (word_push),
    .word_data   (word_data)
  );

  kbd_eng_out u_eng_out (
    .clk       (clk),
    .rst_n     (rst_n_reg),
    .word_push (word_push),
    .word_data (word_data),
    .word_full (word_full),
    .llr_valid (engine_llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data)
  );

endmodule
