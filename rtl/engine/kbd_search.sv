// ============================================================================
// kbd_search.sv : breadth-first K-best search over eight real layers
// ============================================================================

module kbd_search
  import kbd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // next vector's context
  input  logic                                  pend_valid,
  input  logic [NUM_REAL_LAYERS-1:0][Z_W-1:0]   pend_z,
  input  logic [QR_W-QR_RDIAG_LSB-1:0]          pend_rq,
  input  logic [SUBC_W-1:0]                     pend_subc,
  input  logic [SYMBOL_W-1:0]                   pend_symbol,
  input  logic [SHIFT_W-1:0]                    pend_shift,
  input  logic                                  slot_free,
  output logic                                  take,
  output logic                                  gate_enable,

  // final survivors of a vector
  output logic                                  res_valid,
  output logic [K-1:0]                          res_live,
  output logic [K-1:0][PD_W-1:0]                res_pd,
  output logic [K-1:0][$clog2(K)-1:0]           res_rank,
  output logic [K-1:0][SYM_W-1:0]               res_sym,
  output logic [K-1:0][20:0]                    res_path,
  output logic [SUBC_W-1:0]                     res_subc,
  output logic [SYMBOL_W-1:0]                   res_symbol,
  output logic [SHIFT_W-1:0]                    res_shift,
  output logic [EXP_W-1:0]                      res_exp,
  output logic [2*NUM_LAYERS-1:0]               res_perm
);

  localparam int PARENTS  = K / 4;
  localparam int RANK_W   = $clog2(K);
  localparam int RQ_W     = QR_W - QR_RDIAG_LSB;
  localparam int OFF_POS  = QR_ROFF_LSB - QR_RDIAG_LSB;
  localparam int EXP_POS  = QR_EXP_LSB - QR_RDIAG_LSB;
  localparam int PERM_POS = QR_PERM_LSB - QR_RDIAG_LSB;

  // sequencer
  logic                                   active;
  logic                                   pre_layer;
  logic [2:0]                             layer;
  logic [3:0]                             cycle;
  logic                                   next_new;
  logic                                   prep_new;
  logic                                   start;

  // context of the vector in search
  logic [NUM_REAL_LAYERS-1:0][Z_W-1:0]    ctx_z;
  logic [RQ_W-1:0]                        ctx_rq;
  logic [SUBC_W-1:0]                      ctx_subc;
  logic [SYMBOL_W-1:0]                    ctx_symbol;
  logic [SHIFT_W-1:0]                     ctx_shift;

  // layer tables
  logic [RDIAG_W-1:0]                     prep_diag;
  logic [11:0]                            prep_couple;
  logic [Z_W-1:0]                         prep_z;
  logic [Z_W-1:0]                         prep_root;
  logic [7:2][11:0]                       coef;
  logic [14:0]                            coef_sum;
  logic [7:0][14:0]                       couple_table;
  logic [7:0][15:0]                       level_table;
  logic [16:0]                            base;

  logic [RDIAG_W-1:0]                     raw_diag;
  logic [11:0]                            raw_couple;
  logic [Z_W-1:0]                         raw_z;
  logic [7:2][11:0]                       raw_coef;

  // survivors, and their paths in two copies by layer parity
  logic [K-1:0]                           surv_live;
  logic [K-1:0][PD_W-1:0]                 surv_pd;
  logic [K-1:0][RANK_W-1:0]               surv_rank;
  logic [K-1:0][SYM_W-1:0]                surv_sym;
  logic [K-1:0][16:0]                     surv_b;
  logic [1:0][K-1:0][20:0]                path;

  // expansion and selection
  logic                                   issue_valid;
  logic [1:0]                             issue_group;
  logic                                   child_valid;
  logic [1:0]                             child_group;
  logic [PARENTS-1:0]                     child_live;
  logic [PARENTS-1:0][7:0][PD_W-1:0]      child_pd;
  logic                                   next_valid;
  logic [1:0]                             next_group;
  logic [PARENTS-1:0][16:0]               next_bracket;
  logic [PARENTS-1:0][20:0]               next_path;
  logic                                   select_valid;
  logic [K-1:0]                           sel_live;
  logic [K-1:0][PD_W-1:0]                 sel_pd;
  logic [K-1:0][RANK_W-1:0]               sel_rank;
  logic [K-1:0][SYM_W-1:0]                sel_sym;
  logic [K-1:0][16:0]                     sel_b;

  // ==========================================================================
  // Layer sequencer
  // ==========================================================================

  // Each layer takes twelve cycles. Groups of K/4 parents issue in cycles 0
  // to 3 and the survivors are written at the end of cycle 11. Cycles 9 to
  // 11 also prepare the next layer's tables. From idle, a vector starts with
  // those three cycles alone.
  assign start       = !active && pend_valid && slot_free;
  assign gate_enable = active || (pend_valid && slot_free);
  assign prep_new    = pre_layer || (layer == 3'd0 && pend_valid && slot_free);
  assign take        = active && (cycle == 4'd11) && next_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      pre_layer <= 1'b0;
      layer     <= '0;
      cycle     <= '0;
      next_new  <= 1'b0;
    end else if (!active) begin
      if (start) begin
        active    <= 1'b1;
        pre_layer <= 1'b1;
        cycle     <= 4'd9;
      end
    end else begin
      cycle <= (cycle == 4'd11) ? 4'd0 : cycle + 1'b1;
      if (cycle == 4'd9) begin
        next_new <= prep_new;
      end
      if (cycle == 4'd11) begin
        if (pre_layer) begin
          pre_layer <= 1'b0;
          layer     <= 3'd7;
        end else if (layer != 3'd0) begin
          layer <= layer - 1'b1;
        end else if (next_new) begin
          layer <= 3'd7;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Vector context
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (take) begin
      ctx_z      <= pend_z;
      ctx_rq     <= pend_rq;
      ctx_subc   <= pend_subc;
      ctx_symbol <= pend_symbol;
      ctx_shift  <= pend_shift;
    end
  end

  // ==========================================================================
  // Layer tables
  // ==========================================================================

  // Coefficients for the next layer n: R_nn for its own children, and for
  // the b that its children carry into layer n - 1, row n - 1 of Rr from
  // column n on. Column n couples the child's own symbol and the rest form
  // the parent's bracket.
  always_comb begin
    raw_diag   = '0;
    raw_couple = '0;
    raw_z      = '0;
    raw_coef   = '0;
    if (prep_new) begin
      raw_diag = pend_rq[RDIAG_W * (NUM_LAYERS - 1) +: RDIAG_W];
      raw_z    = pend_z[NUM_REAL_LAYERS-2];
    end else begin
      for (int n = 0; n < NUM_REAL_LAYERS - 1; n++) begin
        if (int'(layer) == n + 1) begin
          raw_diag = ctx_rq[RDIAG_W * (n / 2) +: RDIAG_W];
          if (n >= 1) begin
            raw_couple = rr_element(ctx_rq, n - 1, n);
            raw_z      = ctx_z[n-1];
            for (int col = n + 1; col < NUM_REAL_LAYERS; col++) begin
              raw_coef[col] = rr_element(ctx_rq, n - 1, col);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && cycle == 4'd9) begin
      prep_diag   <= raw_diag;
      prep_couple <= raw_couple;
      prep_z      <= raw_z;
      prep_root   <= pend_z[NUM_REAL_LAYERS-1];
      coef        <= raw_coef;
    end
    if (active && cycle == 4'd10) begin
      for (int m = 0; m < 8; m++) begin
        level_table[m]  <= 16'((7 - 2 * m) * signed'({1'b0, prep_diag}));
        couple_table[m] <= 15'((7 - 2 * m) * signed'(prep_couple));
      end
      coef_sum <= 15'(signed'(coef[2])) + 15'(signed'(coef[3])) + 15'(signed'(coef[4]))
                + 15'(signed'(coef[5])) + 15'(signed'(coef[6])) + 15'(signed'(coef[7]));
    end
    if (active && cycle == 4'd11) begin
      base <= 17'(signed'(prep_z) + 7 * signed'(coef_sum));
    end
  end

  // ==========================================================================
  // Survivors
  // ==========================================================================

  // A new vector starts from a single root with b = z(7), so the other
  // K - 1 entries are written invalid with defined fields. The list shifts
  // by one group as each group issues, so the issuing group always sits at
  // the bottom.
  always_ff @(posedge clk) begin
    if (take) begin
      surv_live <= K'(1);
      surv_pd   <= '0;
      surv_rank <= '0;
      surv_sym  <= '0;
      surv_b    <= '0;
      surv_b[0] <= 17'(signed'(prep_root));
    end else if (select_valid) begin
      surv_live <= sel_live;
      surv_pd   <= sel_pd;
      surv_rank <= sel_rank;
      surv_sym  <= sel_sym;
      surv_b    <= sel_b;
    end else if (issue_valid) begin
      for (int k = 0; k < K - PARENTS; k++) begin
        surv_live[k] <= surv_live[k+PARENTS];
        surv_pd[k]   <= surv_pd[k+PARENTS];
        surv_rank[k] <= surv_rank[k+PARENTS];
        surv_sym[k]  <= surv_sym[k+PARENTS];
        surv_b[k]    <= surv_b[k+PARENTS];
      end
    end
  end

  // Paths, by rank. Layer i reads the copy written by layer i + 1 and
  // writes the other one. The root's empty path is written when the vector
  // is taken.
  always_ff @(posedge clk) begin
    if (next_valid) begin
      for (int j = 0; j < PARENTS; j++) begin
        path[layer[0]][PARENTS*int'(next_group)+j] <= next_path[j];
      end
    end
    if (take) begin
      path[0][0] <= '0;
    end
  end

  // ==========================================================================
  // Expansion and selection
  // ==========================================================================

  assign issue_valid = active && !pre_layer && (cycle < 4'd4);
  assign issue_group = cycle[1:0];

  kbd_expand u_expand (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_valid   (issue_valid),
    .issue_group   (issue_group),
    .layer         (layer),
    .parent_live   (surv_live[PARENTS-1:0]),
    .parent_pd     (surv_pd[PARENTS-1:0]),
    .parent_rank   (surv_rank[PARENTS-1:0]),
    .parent_sym    (surv_sym[PARENTS-1:0]),
    .parent_b      (surv_b[PARENTS-1:0]),
    .path_table    (path[!layer[0]]),
    .level_table   (level_table),
    .coef          (coef),
    .base          (base),
    .child_valid   (child_valid),
    .child_group   (child_group),
    .child_live    (child_live),
    .child_pd      (child_pd),
    .next_valid    (next_valid),
    .next_group    (next_group),
    .next_bracket  (next_bracket),
    .next_path     (next_path)
  );

  kbd_merge_sort u_merge_sort (
    .clk            (clk),
    .rst_n          (rst_n),
    .child_valid    (child_valid),
    .child_group    (child_group),
    .child_live     (child_live),
    .child_pd       (child_pd),
    .parent_bracket (next_bracket),
    .couple_table   (couple_table),
    .select_valid   (select_valid),
    .surv_live      (sel_live),
    .surv_pd        (sel_pd),
    .surv_rank      (sel_rank),
    .surv_sym       (sel_sym),
    .surv_b         (sel_b)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  assign res_valid  = select_valid && (layer == 3'd0);
  assign res_live   = sel_live;
  assign res_pd     = sel_pd;
  assign res_rank   = sel_rank;
  assign res_sym    = sel_sym;
  assign res_path   = path[0];
  assign res_subc   = ctx_subc;
  assign res_symbol = ctx_symbol;
  assign res_shift  = ctx_shift;
  assign res_exp    = ctx_rq[EXP_POS +: EXP_W];
  assign res_perm   = ctx_rq[PERM_POS +: 2*NUM_LAYERS];

  // ==========================================================================
  // Rr from the QR word
  // ==========================================================================

  // Rr[row][col] for row < col, from R_kj with k = row / 2 and j = col / 2
  function automatic logic [11:0] rr_element(input logic [RQ_W-1:0] rq, input int row, input int col);
    int                 k;
    int                 j;
    int                 pair;
    logic [ROFF_W-1:0]  real_part;
    logic [ROFF_W-1:0]  imag_part;
    k = row / 2;
    j = col / 2;
    if (j == k) begin
      return '0;
    end
    pair      = k * (7 - k) / 2 + (j - k - 1);
    real_part = rq[OFF_POS + 2 * ROFF_W * pair +: ROFF_W];
    imag_part = rq[OFF_POS + 2 * ROFF_W * pair + ROFF_W +: ROFF_W];
    case ({row % 2 == 1, col % 2 == 1})
      2'b00:   return 12'(signed'(real_part));
      2'b01:   return 12'(-signed'(imag_part));
      2'b10:   return 12'(signed'(imag_part));
      default: return 12'(signed'(real_part));
    endcase
  endfunction

endmodule
