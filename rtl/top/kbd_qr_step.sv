// ============================================================================
// kbd_qr_step.sv : one Gram-Schmidt column step on the stream
// ============================================================================

module kbd_qr_step #(
  parameter int K          = 0,
  parameter int N_W        = 34,
  parameter int NEXT_W     = 34,
  parameter int IN_W       = 40,
  parameter int DEPTH_IN   = 0,
  parameter int DEPTH_OUT  = 46,
  parameter int DEPTH_R    = 46,
  parameter int T_ROOT     = 0,
  parameter int T_SCALE    = 25,
  parameter int T_RHO      = 29,
  parameter int T_UPDATE   = 36,
  parameter int T_SQUARE   = 40,
  parameter int T_EXPONENT = 32,
  parameter int T_DIAGONAL = 36
) (
  input  logic               clk,
  input  logic [3:0]         phase,
  input  logic [3:0]         phase_next,

  // stream
  input  logic [IN_W-1:0]    line_in,
  output logic [39:0]        line_out,

  // frame values
  input  logic [N_W-1:0]     n_in,
  input  logic [1:0]         exponent,
  output logic [NEXT_W-1:0]  n_next,

  // shared normalizer
  output logic signed [19:0] scale_v_i,
  output logic signed [19:0] scale_v_q,
  output logic [30:0]        scale_inverse,
  input  logic signed [9:0]  scale_q_i,
  input  logic signed [9:0]  scale_q_q,

  // shared complex multipliers
  output logic signed [9:0]  rho_q_i,
  output logic signed [9:0]  rho_q_q,
  output logic signed [19:0] rho_x_i,
  output logic signed [19:0] rho_x_q,
  input  logic signed [29:0] rho_p_i,
  input  logic signed [29:0] rho_p_q,
  output logic signed [9:0]  update_q_i,
  output logic signed [9:0]  update_q_q,
  output logic signed [27:0] update_x_i,
  output logic signed [27:0] update_x_q,
  input  logic signed [38:0] update_p_i,
  input  logic signed [38:0] update_p_q,

  // shared squarer
  output logic signed [19:0] square_v_i,
  output logic signed [19:0] square_v_q,
  input  logic [39:0]        square_power
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // M columns lie right of column K. Slot 4j + a is at depth d in cycle
  // 4j + a + d, so a tap at depth T - 4K sees column K at time T.
  localparam int ITERATIONS   = (N_W + 3) / 4;
  localparam int ROOT_W       = 2 * ITERATIONS;
  localparam int R_W          = (N_W + 1) / 2;
  localparam int T_INVERSE    = T_ROOT + ITERATIONS;
  localparam int M            = 3 - K;
  localparam int OPERATIONS   = (M > 0) ? 4 * M : 1;
  localparam int DEPTH_SCALE  = T_SCALE - 4 * K;
  localparam int DEPTH_Q      = DEPTH_SCALE + 4;
  localparam int DEPTH_RHO    = T_RHO - 4 * K - 4;
  localparam int DEPTH_UPDATE = (K < 3) ? T_UPDATE - 4 * K - 1 : DEPTH_SCALE + 3;
  localparam int DEPTH_SQUARE = T_SQUARE - 4 * K - 4;
  localparam int DEPTH_Q_HEAD = (DEPTH_Q <= DEPTH_UPDATE) ? DEPTH_Q : DEPTH_UPDATE;
  localparam int T_R_WRITE    = 4 * K + DEPTH_R - 1;

  function automatic logic [3:0] at(int t);
    return 4'(t % 16);
  endfunction

  logic [3:0] rho_step;
  logic [3:0] update_step;
  logic [3:0] q_next;
  logic [3:0] rho_next;
  logic [3:0] update_next;
  logic [3:0] square_next;
  logic [3:0] r_next;
  logic       q_write;
  logic [1:0] q_index;
  logic       rho_active;
  logic       rho_first;
  logic [1:0] rho_column;
  logic       update_write;
  logic       square_active;
  logic       square_first;
  logic       r_write;
  logic [1:0] r_index;

  assign rho_step    = phase - at(T_RHO);
  assign update_step = phase - at(T_UPDATE);

  assign q_next      = phase_next - at(T_SCALE + 3);
  assign rho_next    = phase_next - at(T_RHO + 3);
  assign update_next = phase_next - at(T_UPDATE + 3);
  assign square_next = phase_next - at(T_SQUARE + 3);
  assign r_next      = phase_next - at(T_R_WRITE);

  // Write enables and accumulator controls are decoded a cycle ahead from
  // the next phase, so that they leave registers.
  always_ff @(posedge clk) begin
    q_write       <= (q_next < 4'd4);
    q_index       <= q_next[1:0];
    rho_active    <= (rho_next < 4'(OPERATIONS));
    rho_first     <= (rho_next[1:0] == 2'd0);
    rho_column    <= rho_next[3:2];
    update_write  <= (K < 3) && (update_next < 4'(OPERATIONS));
    square_active <= (square_next < 4'd4);
    square_first  <= (square_next == 4'd0);
    r_write       <= (K < 3) ? (r_next < 4'd4) : (r_next == 4'd0);
    r_index       <= r_next[1:0];
  end

  // ==========================================================================
  // Slot formats
  // ==========================================================================

  // The first step carries the 12-bit estimates and scales them by 16.
  function automatic logic signed [19:0] part_i(logic [IN_W-1:0] slot);
    if (IN_W == 24) begin
      return 20'(signed'(slot[11:0])) <<< 4;
    end
    return signed'(slot[19:0]);
  endfunction

  function automatic logic signed [19:0] part_q(logic [IN_W-1:0] slot);
    if (IN_W == 24) begin
      return 20'(signed'(slot[23:12])) <<< 4;
    end
    return signed'(slot[IN_W-1:IN_W-20]);
  endfunction

  // The stream holds odd depths inverted. The kit's flops have an inverting
  // output only, and with the register polarity kept as written, a plain
  // shift register needs an inverter after every flop, while an inverting
  // one chains output to input. flip gives the true value of a depth.
  function automatic logic [IN_W-1:0] flip_head(int d, logic [IN_W-1:0] stored);
    return (d % 2 == 1) ? ~stored : stored;
  endfunction

  function automatic logic [39:0] flip_tail(int d, logic [39:0] stored);
    return (d % 2 == 1) ? ~stored : stored;
  endfunction

  // sat_11(round_(12+e)(rho))
  function automatic logic [10:0] round_offdiagonal(logic signed [27:0] value, logic [1:0] e);
    logic signed [28:0] sum;
    logic signed [28:0] shifted;
    sum     = 29'(value) + (29'(1) <<< (11 + e));
    shifted = sum >>> (12 + e);
    if (shifted > 29'sd1023) begin
      return 11'h3FF;
    end
    if (shifted < -29'sd1024) begin
      return 11'h400;
    end
    return shifted[10:0];
  endfunction

  // ==========================================================================
  // Root and reciprocal
  // ==========================================================================

  logic [ROOT_W-1:0] root;
  logic [R_W-1:0]    root_hold;
  logic [30:0]       inverse;
  logic              root_start;
  logic              root_finish;
  logic              inverse_start;
  logic              inverse_finish;

  always_ff @(posedge clk) begin
    root_start     <= (phase_next == at(T_ROOT));
    root_finish    <= (phase_next == at(T_INVERSE - 1));
    inverse_start  <= (phase_next == at(T_INVERSE));
    inverse_finish <= (phase_next == at(T_INVERSE + 15));
  end

  kbd_qr_isqrt #(
    .N_W    (N_W)
  ) u_isqrt (
    .clk    (clk),
    .start  (root_start),
    .finish (root_finish),
    .n      (n_in),
    .root   (root)
  );

  kbd_qr_reciprocal #(
    .R_W     (R_W)
  ) u_reciprocal (
    .clk     (clk),
    .start   (inverse_start),
    .finish  (inverse_finish),
    .r       (root[R_W-1:0]),
    .inverse (inverse)
  );

  always_ff @(posedge clk) begin
    if (phase == at(T_INVERSE + 15)) begin
      root_hold <= root[R_W-1:0];
    end
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  // head keeps the input format up to the update tap, tail the 40-bit one
  logic [IN_W-1:0] head [DEPTH_IN+1:DEPTH_UPDATE];
  logic [39:0]     tail [DEPTH_UPDATE+1:DEPTH_OUT];

  logic [IN_W-1:0] scale_slot;
  logic [IN_W-1:0] rho_slot;
  logic [IN_W-1:0] update_slot;
  logic [39:0]     square_slot;
  logic [39:0]     r_before;
  logic [39:0]     widened;
  logic [39:0]     q_slot;
  logic [79:0]     r_chunks;
  logic [39:0]     r_slot;
  logic [39:0]     updated;

  // true values at the taps
  assign scale_slot  = flip_head(DEPTH_SCALE, head[DEPTH_SCALE]);
  assign rho_slot    = flip_head(DEPTH_RHO, head[DEPTH_RHO]);
  assign update_slot = flip_head(DEPTH_UPDATE, head[DEPTH_UPDATE]);
  assign square_slot = flip_tail(DEPTH_SQUARE, tail[DEPTH_SQUARE]);
  assign r_before    = flip_tail(DEPTH_R - 1, tail[DEPTH_R-1]);

  assign widened = 40'(update_slot);
  assign q_slot  = {20'b0, scale_q_q, scale_q_i};
  assign r_slot  = {r_chunks[20 * r_index +: 20], r_before[19:0]};

  always_ff @(posedge clk) begin
    head[DEPTH_IN+1] <= ~line_in;
    for (int d = DEPTH_IN + 2; d <= DEPTH_UPDATE; d++) begin
      head[d] <= ~head[d-1];
    end

    if (update_write) begin
      tail[DEPTH_UPDATE+1] <= flip_tail(DEPTH_UPDATE + 1, updated);
    end else if (q_write && DEPTH_Q == DEPTH_UPDATE + 1) begin
      tail[DEPTH_UPDATE+1] <= flip_tail(DEPTH_UPDATE + 1, q_slot);
    end else begin
      tail[DEPTH_UPDATE+1] <= flip_tail(DEPTH_UPDATE + 1, widened);
    end
    for (int d = DEPTH_UPDATE + 2; d <= DEPTH_OUT; d++) begin
      tail[d] <= ~tail[d-1];
    end

    if (q_write && DEPTH_Q <= DEPTH_UPDATE) begin
      head[DEPTH_Q_HEAD] <= flip_head(DEPTH_Q_HEAD, IN_W'(q_slot));
    end

    if (r_write) begin
      tail[DEPTH_R] <= flip_tail(DEPTH_R, r_slot);
    end
  end

  // the stream leaves in the polarity of its depth
  assign line_out = tail[DEPTH_OUT];

  // ==========================================================================
  // Normalizer operands
  // ==========================================================================

  assign scale_v_i     = part_i(scale_slot);
  assign scale_v_q     = part_q(scale_slot);
  assign scale_inverse = inverse;

  // ==========================================================================
  // Diagonal entry
  // ==========================================================================

  logic [1:0]   exponent_hold;
  logic [11:0]  r_diagonal;
  logic [R_W:0] r_rounded;

  assign r_rounded = ((R_W+1)'(root_hold) + ((R_W+1)'(1) << (3 + exponent_hold))) >> (4 + exponent_hold);

  always_ff @(posedge clk) begin
    if (phase == at(T_EXPONENT)) begin
      exponent_hold <= exponent;
    end
    if (phase == at(T_DIAGONAL)) begin
      r_diagonal <= r_rounded[11:0];
    end
  end

  // ==========================================================================
  // Projections
  // ==========================================================================

  generate
    if (K < 3) begin : g_project

      logic signed [9:0]  q_i [4];
      logic signed [9:0]  q_q [4];
      logic signed [27:0] rho_i [M];
      logic signed [27:0] rho_q [M];
      logic [21:0]        r_offdiagonal [M];
      logic [NEXT_W-1:0]  power_sum;

      logic [1:0]         update_column;
      logic [3:0]         complete_step;
      logic [1:0]         complete_column;
      logic signed [27:0] complete_i;
      logic signed [27:0] complete_q;
      logic [21:0]        rounded;
      logic signed [22:0] round_i;
      logic signed [22:0] round_q;
      logic signed [19:0] base_i;
      logic signed [19:0] base_q;
      logic signed [19:0] new_i;
      logic signed [19:0] new_q;

      assign update_column   = update_step[3:2];
      assign complete_step   = phase - at(T_RHO + 7);
      assign complete_column = complete_step[3:2];

      // q is held for one frame, which the schedule keeps long enough for
      // both the projections and the updates
      always_ff @(posedge clk) begin
        if (q_write) begin
          q_i[q_index] <= scale_q_i;
          q_q[q_index] <= scale_q_q;
        end
      end

      // rho = q^H v
      assign rho_q_i = q_i[rho_step[1:0]];
      assign rho_q_q = q_q[rho_step[1:0]];
      assign rho_x_i = part_i(rho_slot);
      assign rho_x_q = part_q(rho_slot);

      for (genvar j = 0; j < M; j++) begin : g_rho
        always_ff @(posedge clk) begin
          if (rho_active && rho_column == 2'(j)) begin
            if (rho_first) begin
              rho_i[j] <= 28'(rho_p_i);
              rho_q[j] <= 28'(rho_p_q);
            end else begin
              rho_i[j] <= rho_i[j] + 28'(rho_p_i);
              rho_q[j] <= rho_q[j] + 28'(rho_p_q);
            end
          end
        end
      end

      // off-diagonal entries, one rounder for every column, a cycle after
      // each rho completes
      always_ff @(posedge clk) begin
        complete_i <= rho_i[0];
        complete_q <= rho_q[0];
        for (int j = 1; j < M; j++) begin
          if (complete_column == 2'(j)) begin
            complete_i <= rho_i[j];
            complete_q <= rho_q[j];
          end
        end
      end

      assign rounded = {round_offdiagonal(complete_q, exponent_hold), round_offdiagonal(complete_i, exponent_hold)};

      for (genvar j = 0; j < M; j++) begin : g_offdiagonal
        always_ff @(posedge clk) begin
          if (phase == at(T_RHO + 4 * j + 8)) begin
            r_offdiagonal[j] <= rounded;
          end
        end
      end

      always_comb begin
        r_chunks       = '0;
        r_chunks[11:0] = r_diagonal;
        for (int j = 0; j < M; j++) begin
          r_chunks[12 + 22 * j +: 22] = r_offdiagonal[j];
        end
      end

      // v_j = v_j - round_16(q rho)
      assign update_q_i = q_i[update_step[1:0]];
      assign update_q_q = q_q[update_step[1:0]];

      always_comb begin
        update_x_i = rho_i[0];
        update_x_q = rho_q[0];
        for (int j = 1; j < M; j++) begin
          if (update_column == 2'(j)) begin
            update_x_i = rho_i[j];
            update_x_q = rho_q[j];
          end
        end
      end

      assign round_i      = 23'((update_p_i + 39'sd32768) >>> 16);
      assign round_q      = 23'((update_p_q + 39'sd32768) >>> 16);
      assign base_i       = part_i(update_slot);
      assign base_q       = part_q(update_slot);
      assign new_i        = 20'(base_i - round_i);
      assign new_q        = 20'(base_q - round_q);
      assign updated = {new_q, new_i};

      // norm of the next column
      assign square_v_i = signed'(square_slot[19:0]);
      assign square_v_q = signed'(square_slot[39:20]);

      always_ff @(posedge clk) begin
        if (square_active) begin
          if (square_first) begin
            power_sum <= NEXT_W'(square_power);
          end else begin
            power_sum <= power_sum + NEXT_W'(square_power);
          end
        end
      end

      assign n_next = power_sum;

    end else begin : g_last

      assign rho_q_i      = '0;
      assign rho_q_q      = '0;
      assign rho_x_i      = '0;
      assign rho_x_q      = '0;
      assign update_q_i   = '0;
      assign update_q_q   = '0;
      assign update_x_i   = '0;
      assign update_x_q   = '0;
      assign square_v_i   = '0;
      assign square_v_q   = '0;
      assign n_next       = '0;
      assign updated      = '0;

      always_comb begin
        r_chunks       = '0;
        r_chunks[11:0] = r_diagonal;
      end

    end
  endgenerate

endmodule
