// ============================================================================
// kbd_qr.sv : sorted QR decomposition of the channel estimates
// ============================================================================

module kbd_qr
  import kbd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // channel columns
  input  logic              ch_valid,
  output logic              ch_ready,
  input  logic [CH_W-1:0]   ch_data,

  // QR words
  output logic              qr_valid,
  input  logic              qr_ready,
  output logic [SUBC_W-1:0] qr_subcarrier,
  output logic              qr_last,
  output logic [QR_W-1:0]   qr_word,

  // status
  output logic              column_error,
  output logic              partial_drop,
  output logic              busy
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // A matrix streams as 16 complex entries, one a cycle, with sorted column
  // k in slots 4k to 4k+3. Times count from the cycle in which slot 0 leaves
  // the collector, and slot s sits at stream depth d in cycle s + d. Step k
  // starts its root at T_ROOT, scales column k from T_SCALE, projects the
  // columns right of it from T_RHO and updates them from T_UPDATE. Each
  // shared unit serves the steps in windows that do not meet modulo 16:
  //
  //   unit          step 0        step 1        step 2         step 3
  //   normalizer    25 to 28      77 to 80      129 to 132     181 to 184
  //   multiply A    29 to 40                    137 to 140
  //   multiply B    36 to 47                    144 to 147
  //   multiply C                  81 to 96
  //   squarer       40 to 43      93 to 96      148 to 151
  //
  // Each q is held for one frame from T_SCALE + 4, which covers its last
  // update only while T_UPDATE + 4M - 4 <= T_SCALE + 19 (M columns right).

  localparam int T_ROOT [4]     = '{0, 47, 100, 155};
  localparam int T_SCALE [4]    = '{25, 77, 129, 181};
  localparam int T_RHO [4]      = '{29, 81, 137, 0};
  localparam int T_UPDATE [4]   = '{36, 89, 144, 0};
  localparam int T_SQUARE [4]   = '{40, 93, 148, 0};
  localparam int T_EXPONENT [4] = '{32, 80, 132, 176};
  localparam int T_DIAGONAL [4] = '{36, 87, 140, 184};
  localparam int DEPTH_R [4]    = '{47, 91, 139, 174};
  localparam int DEPTH [5]      = '{0, 47, 91, 139, 176};

  // the output register takes slot s in cycle 176 + s
  localparam int FRAMES     = 12;
  localparam int LAST_FRAME = FRAMES - 1;

  function automatic logic owns(logic [3:0] phase, int start, int length);
    logic [3:0] since;
    since = phase - 4'(start % 16);
    return since < 4'(length);
  endfunction

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================

  logic       pipe_clk;
  logic       frame_clk;
  logic       advance;
  logic       stall;
  logic       running;
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic       out_valid;

  logic [FRAMES-1:0] meta_valid;
  logic              meta_last [FRAMES];
  logic [11:0]       meta_subcarrier [FRAMES];
  logic [7:0]        meta_perm [FRAMES];
  logic [1:0]        meta_exponent [FRAMES];

  logic        frame_valid;
  logic        frame_last;
  logic [11:0] frame_subcarrier;
  logic [7:0]  frame_perm;
  logic [1:0]  frame_exponent;
  logic [33:0] first_norm;
  logic [23:0] next_slot;
  logic        collect_busy;

  // The output register takes the next word over a whole frame, starting
  // while the previous word may still wait. Slot 0 of that word is copied
  // as it is overwritten, and the stream holds at phase 1 until the word
  // leaves. The hold then rests on registered state alone, and keeps qr_ready
  // off the clock gates.
  assign stall   = meta_valid[LAST_FRAME] && phase == 4'd1 && out_valid;
  assign running = frame_valid || (meta_valid != '0);

  // An idle stream stops at phase 15, so that the next matrix enters at once.
  assign advance = !rst_n || ((running || phase != 4'd15) && !stall);

  kbd_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  kbd_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (!rst_n || (advance && phase == 4'd15)),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  assign phase_next = rst_n ? phase + 4'd1 : 4'd0;

  always_ff @(posedge pipe_clk) begin
    phase <= phase_next;
  end

  // ==========================================================================
  // Collector
  // ==========================================================================

  kbd_qr_collect u_collect (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (ch_valid),
    .in_ready         (ch_ready),
    .in_data          (ch_data),
    .column_error     (column_error),
    .partial_drop     (partial_drop),
    .phase            (phase),
    .advance          (advance),
    .slot             (next_slot),
    .frame_valid      (frame_valid),
    .frame_last       (frame_last),
    .frame_subcarrier (frame_subcarrier),
    .frame_perm       (frame_perm),
    .frame_exponent   (frame_exponent),
    .first_norm       (first_norm),
    .busy             (collect_busy)
  );

  // ==========================================================================
  // Frame values
  // ==========================================================================

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[FRAMES-2:0], frame_valid};
    end
  end

  // odd positions hold the values inverted, as the stream does
  always_ff @(posedge frame_clk) begin
    meta_last[0]       <= frame_last;
    meta_subcarrier[0] <= frame_subcarrier;
    meta_perm[0]       <= frame_perm;
    meta_exponent[0]   <= frame_exponent;
    for (int f = 1; f < FRAMES; f++) begin
      meta_last[f]       <= ~meta_last[f-1];
      meta_subcarrier[f] <= ~meta_subcarrier[f-1];
      meta_perm[f]       <= ~meta_perm[f-1];
      meta_exponent[f]   <= ~meta_exponent[f-1];
    end
  end

  logic [1:0] step_exponent [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      step_exponent[k] = meta_exponent[T_EXPONENT[k] / 16];
      if ((T_EXPONENT[k] / 16) % 2 == 1) begin
        step_exponent[k] = ~step_exponent[k];
      end
    end
  end

  // ==========================================================================
  // Column steps
  // ==========================================================================

  logic [23:0] line_head;
  logic [39:0] line [1:4];
  logic [33:0] norm_1;
  logic [35:0] norm_2;
  logic [37:0] norm_3;

  logic signed [19:0] scale_v_i [4];
  logic signed [19:0] scale_v_q [4];
  logic [30:0]        scale_inverse [4];
  logic signed [9:0]  scale_q_i;
  logic signed [9:0]  scale_q_q;

  logic signed [9:0]  rho_q_i [4];
  logic signed [9:0]  rho_q_q [4];
  logic signed [19:0] rho_x_i [4];
  logic signed [19:0] rho_x_q [4];
  logic signed [9:0]  update_q_i [4];
  logic signed [9:0]  update_q_q [4];
  logic signed [27:0] update_x_i [4];
  logic signed [27:0] update_x_q [4];

  logic signed [19:0] square_v_i [4];
  logic signed [19:0] square_v_q [4];
  logic [39:0]        square_power;

  logic signed [29:0] a_p_i;
  logic signed [29:0] a_p_q;
  logic signed [38:0] b_p_i;
  logic signed [38:0] b_p_q;
  logic signed [38:0] c_p_i;
  logic signed [38:0] c_p_q;

  always_ff @(posedge pipe_clk) begin
    line_head <= next_slot;
  end

  kbd_qr_step #(
    .K          (0),
    .N_W        (34),
    .NEXT_W     (34),
    .IN_W       (24),
    .DEPTH_IN   (DEPTH[0]),
    .DEPTH_OUT  (DEPTH[1]),
    .DEPTH_R    (DEPTH_R[0]),
    .T_ROOT     (T_ROOT[0]),
    .T_SCALE    (T_SCALE[0]),
    .T_RHO      (T_RHO[0]),
    .T_UPDATE   (T_UPDATE[0]),
    .T_SQUARE   (T_SQUARE[0]),
    .T_EXPONENT (T_EXPONENT[0]),
    .T_DIAGONAL (T_DIAGONAL[0])
  ) u_step_0 (
    .clk           (pipe_clk),
    .phase         (phase),
    .phase_next    (phase_next),
    .line_in       (line_head),
    .line_out      (line[1]),
    .n_in          (first_norm),
    .exponent      (step_exponent[0]),
    .n_next        (norm_1),
    .scale_v_i     (scale_v_i[0]),
    .scale_v_q     (scale_v_q[0]),
    .scale_inverse (scale_inverse[0]),
    .scale_q_i     (scale_q_i),
    .scale_q_q     (scale_q_q),
    .rho_q_i       (rho_q_i[0]),
    .rho_q_q       (rho_q_q[0]),
    .rho_x_i       (rho_x_i[0]),
    .rho_x_q       (rho_x_q[0]),
    .rho_p_i       (a_p_i),
    .rho_p_q       (a_p_q),
    .update_q_i    (update_q_i[0]),
    .update_q_q    (update_q_q[0]),
    .update_x_i    (update_x_i[0]),
    .update_x_q    (update_x_q[0]),
    .update_p_i    (b_p_i),
    .update_p_q    (b_p_q),
    .square_v_i    (square_v_i[0]),
    .square_v_q    (square_v_q[0]),
    .square_power  (square_power)
  );

  kbd_qr_step #(
    .K          (1),
    .N_W        (34),
    .NEXT_W     (36),
    .IN_W       (40),
    .DEPTH_IN   (DEPTH[1]),
    .DEPTH_OUT  (DEPTH[2]),
    .DEPTH_R    (DEPTH_R[1]),
    .T_ROOT     (T_ROOT[1]),
    .T_SCALE    (T_SCALE[1]),
    .T_RHO      (T_RHO[1]),
    .T_UPDATE   (T_UPDATE[1]),
    .T_SQUARE   (T_SQUARE[1]),
    .T_EXPONENT (T_EXPONENT[1]),
    .T_DIAGONAL (T_DIAGONAL[1])
  ) u_step_1 (
    .clk           (pipe_clk),
    .phase         (phase),
    .phase_next    (phase_next),
    .line_in       (line[1]),
    .line_out      (line[2]),
    .n_in          (norm_1),
    .exponent      (step_exponent[1]),
    .n_next        (norm_2),
    .scale_v_i     (scale_v_i[1]),
    .scale_v_q     (scale_v_q[1]),
    .scale_inverse (scale_inverse[1]),
    .scale_q_i     (scale_q_i),
    .scale_q_q     (scale_q_q),
    .rho_q_i       (rho_q_i[1]),
    .rho_q_q       (rho_q_q[1]),
    .rho_x_i       (rho_x_i[1]),
    .rho_x_q       (rho_x_q[1]),
    .rho_p_i       (30'(c_p_i)),
    .rho_p_q       (30'(c_p_q)),
    .update_q_i    (update_q_i[1]),
    .update_q_q    (update_q_q[1]),
    .update_x_i    (update_x_i[1]),
    .update_x_q    (update_x_q[1]),
    .update_p_i    (c_p_i),
    .update_p_q    (c_p_q),
    .square_v_i    (square_v_i[1]),
    .square_v_q    (square_v_q[1]),
    .square_power  (square_power)
  );

  kbd_qr_step #(
    .K          (2),
    .N_W        (36),
    .NEXT_W     (38),
    .IN_W       (40),
    .DEPTH_IN   (DEPTH[2]),
    .DEPTH_OUT  (DEPTH[3]),
    .DEPTH_R    (DEPTH_R[2]),
    .T_ROOT     (T_ROOT[2]),
    .T_SCALE    (T_SCALE[2]),
    .T_RHO      (T_RHO[2]),
    .T_UPDATE   (T_UPDATE[2]),
    .T_SQUARE   (T_SQUARE[2]),
    .T_EXPONENT (T_EXPONENT[2]),
    .T_DIAGONAL (T_DIAGONAL[2])
  ) u_step_2 (
    .clk           (pipe_clk),
    .phase         (phase),
    .phase_next    (phase_next),
    .line_in       (line[2]),
    .line_out      (line[3]),
    .n_in          (norm_2),
    .exponent      (step_exponent[2]),
    .n_next        (norm_3),
    .scale_v_i     (scale_v_i[2]),
    .scale_v_q     (scale_v_q[2]),
    .scale_inverse (scale_inverse[2]),
    .scale_q_i     (scale_q_i),
    .scale_q_q     (scale_q_q),
    .rho_q_i       (rho_q_i[2]),
    .rho_q_q       (rho_q_q[2]),
    .rho_x_i       (rho_x_i[2]),
    .rho_x_q       (rho_x_q[2]),
    .rho_p_i       (a_p_i),
    .rho_p_q       (a_p_q),
    .update_q_i    (update_q_i[2]),
    .update_q_q    (update_q_q[2]),
    .update_x_i    (update_x_i[2]),
    .update_x_q    (update_x_q[2]),
    .update_p_i    (b_p_i),
    .update_p_q    (b_p_q),
    .square_v_i    (square_v_i[2]),
    .square_v_q    (square_v_q[2]),
    .square_power  (square_power)
  );

  kbd_qr_step #(
    .K          (3),
    .N_W        (38),
    .NEXT_W     (38),
    .IN_W       (40),
    .DEPTH_IN   (DEPTH[3]),
    .DEPTH_OUT  (DEPTH[4]),
    .DEPTH_R    (DEPTH_R[3]),
    .T_ROOT     (T_ROOT[3]),
    .T_SCALE    (T_SCALE[3]),
    .T_RHO      (T_RHO[3]),
    .T_UPDATE   (T_UPDATE[3]),
    .T_SQUARE   (T_SQUARE[3]),
    .T_EXPONENT (T_EXPONENT[3]),
    .T_DIAGONAL (T_DIAGONAL[3])
  ) u_step_3 (
    .clk           (pipe_clk),
    .phase         (phase),
    .phase_next    (phase_next),
    .line_in       (line[3]),
    .line_out      (line[4]),
    .n_in          (norm_3),
    .exponent      (step_exponent[3]),
    .n_next        (),
    .scale_v_i     (scale_v_i[3]),
    .scale_v_q     (scale_v_q[3]),
    .scale_inverse (scale_inverse[3]),
    .scale_q_i     (scale_q_i),
    .scale_q_q     (scale_q_q),
    .rho_q_i       (rho_q_i[3]),
    .rho_q_q       (rho_q_q[3]),
    .rho_x_i       (rho_x_i[3]),
    .rho_x_q       (rho_x_q[3]),
    .rho_p_i       ('0),
    .rho_p_q       ('0),
    .update_q_i    (update_q_i[3]),
    .update_q_q    (update_q_q[3]),
    .update_x_i    (update_x_i[3]),
    .update_x_q    (update_x_q[3]),
    .update_p_i    ('0),
    .update_p_q    ('0),
    .square_v_i    (square_v_i[3]),
    .square_v_q    (square_v_q[3]),
    .square_power  (square_power)
  );

  // ==========================================================================
  // Shared units
  // ==========================================================================

  // owners, decoded a cycle ahead
  logic [1:0] scale_owner;
  logic [1:0] square_owner;
  logic       a_step0;
  logic       b_step0;
  logic       c_rho;

  always_ff @(posedge pipe_clk) begin
    scale_owner  <= 2'd0;
    square_owner <= 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (owns(phase_next, T_SCALE[k], 4)) begin
        scale_owner <= 2'(k);
      end
    end
    for (int k = 1; k < 3; k++) begin
      if (owns(phase_next, T_SQUARE[k], 4)) begin
        square_owner <= 2'(k);
      end
    end
    a_step0 <= owns(phase_next, T_RHO[0], 12);
    b_step0 <= owns(phase_next, T_UPDATE[0], 12);
    c_rho   <= owns(phase_next, T_RHO[1], 8);
  end

  // q = round_22(v * inverse) for every step
  kbd_qr_normalize u_normalize (
    .clk     (pipe_clk),
    .v_i     (scale_v_i[scale_owner]),
    .v_q     (scale_v_q[scale_owner]),
    .inverse (scale_inverse[scale_owner]),
    .q_i     (scale_q_i),
    .q_q     (scale_q_q)
  );

  // A: projections of steps 0 and 2
  kbd_qr_multiply #(
    .X_W       (19)
  ) u_multiply_a (
    .clk       (pipe_clk),
    .conjugate (1'b1),
    .q_i       (a_step0 ? rho_q_i[0] : rho_q_i[2]),
    .q_q       (a_step0 ? rho_q_q[0] : rho_q_q[2]),
    .x_i       (a_step0 ? 19'(rho_x_i[0]) : 19'(rho_x_i[2])),
    .x_q       (a_step0 ? 19'(rho_x_q[0]) : 19'(rho_x_q[2])),
    .p_i       (a_p_i),
    .p_q       (a_p_q)
  );

  // B: updates of steps 0 and 2
  kbd_qr_multiply #(
    .X_W       (28)
  ) u_multiply_b (
    .clk       (pipe_clk),
    .conjugate (1'b0),
    .q_i       (b_step0 ? update_q_i[0] : update_q_i[2]),
    .q_q       (b_step0 ? update_q_q[0] : update_q_q[2]),
    .x_i       (b_step0 ? update_x_i[0] : update_x_i[2]),
    .x_q       (b_step0 ? update_x_q[0] : update_x_q[2]),
    .p_i       (b_p_i),
    .p_q       (b_p_q)
  );

  // C: projections and updates of step 1
  kbd_qr_multiply #(
    .X_W       (28)
  ) u_multiply_c (
    .clk       (pipe_clk),
    .conjugate (c_rho),
    .q_i       (c_rho ? rho_q_i[1] : update_q_i[1]),
    .q_q       (c_rho ? rho_q_q[1] : update_q_q[1]),
    .x_i       (c_rho ? 28'(rho_x_i[1]) : update_x_i[1]),
    .x_q       (c_rho ? 28'(rho_x_q[1]) : update_x_q[1]),
    .p_i       (c_p_i),
    .p_q       (c_p_q)
  );

  // norms of the next columns
  kbd_qr_square u_square (
    .clk   (pipe_clk),
    .v_i   (square_v_i[square_owner]),
    .v_q   (square_v_q[square_owner]),
    .power (square_power)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [39:0]          word_slot [16];
  logic [39:0]          out_slot [16];
  logic [79:0]          r_bits [4];
  logic [QR_W-1:0]      word;
  logic [PERM_W*4-1:0]  word_perm;
  logic [EXP_W-1:0]     word_exponent;
  logic                 load_done;

  // Each slot register has its own clock gate in place of a load enable,
  // and holds the complement so that the word leaves from inverting outputs.
  for (genvar s = 0; s < 16; s++) begin : g_out
    logic        slot_clk;
    logic [39:0] slot_data;

    kbd_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (advance && meta_valid[LAST_FRAME] && phase == 4'(s)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= ~line[4];
    end

    assign word_slot[s] = ~slot_data;
  end

  assign load_done = advance && meta_valid[LAST_FRAME] && phase == 4'd15;

  // copy of slot 0 for a word that still waits
  logic        hold_load;
  logic        hold_clk;
  logic [39:0] held_slot;
  logic        use_held;

  assign hold_load = advance && meta_valid[LAST_FRAME] && phase == 4'd0 && out_valid;

  kbd_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_slot <= word_slot[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_held <= 1'b0;
    end else if (hold_load) begin
      use_held <= 1'b1;
    end else if (load_done) begin
      use_held <= 1'b0;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      out_slot[s] = word_slot[s];
    end
    if (use_held) begin
      out_slot[0] = held_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_done) begin
      out_valid <= 1'b1;
    end else if (qr_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      qr_subcarrier <= ~meta_subcarrier[LAST_FRAME];
      qr_last       <= ~meta_last[LAST_FRAME];
      word_perm     <= ~meta_perm[LAST_FRAME];
      word_exponent <= {2'b00, ~meta_exponent[LAST_FRAME]};
    end
  end

  // word fields: q in bits 19:0 of each slot, R of column k in bits 39:20
  // of slots 4k to 4k+3
  always_comb begin
    word = '0;
    for (int k = 0; k < 4; k++) begin
      r_bits[k] = {out_slot[4*k+3][39:20], out_slot[4*k+2][39:20], out_slot[4*k+1][39:20], out_slot[4*k][39:20]};
    end
    for (int s = 0; s < 16; s++) begin
      word[QR_Q_LSB + 2*Q_W*s +: 2*Q_W] = out_slot[s][19:0];
    end
    for (int k = 0; k < 4; k++) begin
      word[QR_RDIAG_LSB + RDIAG_W*k +: RDIAG_W] = r_bits[k][11:0];
    end
    word[QR_ROFF_LSB + 0*2*ROFF_W +: 2*ROFF_W] = r_bits[0][33:12];
    word[QR_ROFF_LSB + 1*2*ROFF_W +: 2*ROFF_W] = r_bits[0][55:34];
    word[QR_ROFF_LSB + 2*2*ROFF_W +: 2*ROFF_W] = r_bits[0][77:56];
    word[QR_ROFF_LSB + 3*2*ROFF_W +: 2*ROFF_W] = r_bits[1][33:12];
    word[QR_ROFF_LSB + 4*2*ROFF_W +: 2*ROFF_W] = r_bits[1][55:34];
    word[QR_ROFF_LSB + 5*2*ROFF_W +: 2*ROFF_W] = r_bits[2][33:12];
    word[QR_EXP_LSB +: EXP_W]                  = word_exponent;
    word[QR_PERM_LSB +: 4*PERM_W]              = word_perm;
  end

  assign qr_word  = word;
  assign qr_valid = out_valid && rst_n;

  // busy rises the cycle after a column is taken and falls once the last
  // word has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (ch_valid && ch_ready) || collect_busy || running || out_valid;
    end
  end

endmodule
