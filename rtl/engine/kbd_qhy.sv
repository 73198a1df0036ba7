// ============================================================================
// kbd_qhy.sv : channel word prefetch and z = Q^H y
// ============================================================================

module kbd_qhy
  import kbd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // vector buffer head
  input  logic                             vec_avail,
  input  logic [RX_W-1:0]                  vec_head,
  output logic                             vec_pop,

  // channel store read
  output logic                             read_req,
  output logic [QR_ADDR_W-1:0]             read_addr,
  input  logic                             read_ack,
  input  logic                             beat_valid,
  input  logic [1:0]                       beat_index,
  input  logic [CHAN_DATA_W-1:0]           beat_data,
  output logic                             read_waiting,

  // context for the search
  input  logic                             take,
  output logic                             pend_valid,
  output logic [NUM_REAL_LAYERS-1:0][Z_W-1:0] pend_z,
  output logic [QR_W-QR_RDIAG_LSB-1:0]     pend_rq,
  output logic [SUBC_W-1:0]                pend_subc,
  output logic [SYMBOL_W-1:0]              pend_symbol,
  output logic [SHIFT_W-1:0]               pend_shift
);

  localparam int RQ_W     = QR_W - QR_RDIAG_LSB;
  localparam int Q_BITS   = QR_RDIAG_LSB;
  localparam int EXP_POS  = QR_EXP_LSB - QR_RDIAG_LSB;
  localparam int PROD_W   = Q_W + SAMPLE_W;
  localparam int ACC_W    = PROD_W + 3;
  localparam int ROUND_W  = ACC_W + 1;

  logic                        active;
  logic [4*2*SAMPLE_W-1:0]     y;
  logic [Q_BITS-1:0]           q;
  logic [EXP_W-1:0]            exponent;

  logic                        mac_run;
  logic [3:0]                  step;

  logic                        m1_valid;
  logic [1:0]                  m1_layer;
  logic                        m1_first;
  logic                        m1_last;
  logic signed [Q_W-1:0]       m1_q_i;
  logic signed [Q_W-1:0]       m1_q_q;
  logic signed [SAMPLE_W-1:0]  m1_y_i;
  logic signed [SAMPLE_W-1:0]  m1_y_q;

  logic                        m2_valid;
  logic [1:0]                  m2_layer;
  logic                        m2_first;
  logic                        m2_last;
  logic signed [3:0][Q_W+5:0]  m2_high;
  logic signed [3:0][Q_W+6:0]  m2_low;

  logic                        m3_valid;
  logic [1:0]                  m3_layer;
  logic                        m3_first;
  logic                        m3_last;
  logic signed [3:0][PROD_W-1:0] m3_prod;

  logic                        m4_done;
  logic [1:0]                  m4_layer;
  logic signed [ACC_W-1:0]     acc_i;
  logic signed [ACC_W-1:0]     acc_q;

  logic                        m5_valid;
  logic [1:0]                  m5_layer;
  logic signed [ROUND_W-1:0]   m5_i;
  logic signed [ROUND_W-1:0]   m5_q;

  logic signed [ROUND_W-1:0]   half;
  logic signed [ROUND_W-1:0]   shifted_i;
  logic signed [ROUND_W-1:0]   shifted_q;
  logic signed [ACC_W-1:0]     sum_i;
  logic signed [ACC_W-1:0]     sum_q;

  // ==========================================================================
  // Vector and channel word
  // ==========================================================================

  assign vec_pop      = !active && !pend_valid && vec_avail;
  assign read_addr    = pend_subc[SUBC_W-1:3];
  assign read_waiting = read_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_req   <= 1'b0;
      mac_run    <= 1'b0;
      step       <= '0;
      pend_valid <= 1'b0;
    end else begin
      if (vec_pop) begin
        active   <= 1'b1;
        read_req <= 1'b1;
      end
      if (read_ack) begin
        read_req <= 1'b0;
      end
      if (active && beat_valid && beat_index == 2'd3) begin
        mac_run <= 1'b1;
        step    <= '0;
      end
      if (mac_run) begin
        step <= step + 1'b1;
        if (step == 4'd15) begin
          mac_run <= 1'b0;
        end
      end
      if (m5_valid && m5_layer == 2'd3) begin
        active     <= 1'b0;
        pend_valid <= 1'b1;
      end
      if (take) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // The vector's own fields stay in place as the pending context's metadata
  // until the search takes it, because no new vector is popped before then.
  always_ff @(posedge clk) begin
    if (vec_pop) begin
      y           <= vec_head[4*2*SAMPLE_W-1:0];
      pend_subc   <= vec_head[RX_SUBC_LSB +: SUBC_W];
      pend_symbol <= vec_head[RX_SYMBOL_LSB +: SYMBOL_W];
      pend_shift  <= vec_head[RX_SHIFT_LSB +: SHIFT_W];
    end
    if (active && beat_valid) begin
      case (beat_index)
        2'd0: q[127:0] <= beat_data;
        2'd1: q[255:128] <= beat_data;
        2'd2: begin
          q[Q_BITS-1:256] <= beat_data[Q_BITS-257:0];
          pend_rq[127-(Q_BITS-256):0] <= beat_data[127:Q_BITS-256];
        end
        default: pend_rq[RQ_W-1:128-(Q_BITS-256)] <= beat_data;
      endcase
    end
  end

  assign exponent = pend_rq[EXP_POS +: EXP_W];

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================

  // operands, one antenna of one layer a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= mac_run;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_layer <= step[3:2];
    m1_first <= (step[1:0] == 2'd0);
    m1_last  <= (step[1:0] == 2'd3);
    m1_q_i   <= q[2*Q_W*step +: Q_W];
    m1_q_q   <= q[2*Q_W*step+Q_W +: Q_W];
    m1_y_i   <= y[2*SAMPLE_W*step[1:0] +: SAMPLE_W];
    m1_y_q   <= y[2*SAMPLE_W*step[1:0]+SAMPLE_W +: SAMPLE_W];
  end

  // Each product is split at bit 6 of the sample to keep the multiplier
  // within one cycle.
  always_ff @(posedge clk) begin
    m2_layer   <= m1_layer;
    m2_first   <= m1_first;
    m2_last    <= m1_last;
    m2_high[0] <= m1_q_i * $signed(m1_y_i[SAMPLE_W-1:6]);
    m2_high[1] <= m1_q_q * $signed(m1_y_q[SAMPLE_W-1:6]);
    m2_high[2] <= m1_q_i * $signed(m1_y_q[SAMPLE_W-1:6]);
    m2_high[3] <= m1_q_q * $signed(m1_y_i[SAMPLE_W-1:6]);
    m2_low[0]  <= m1_q_i * $signed({1'b0, m1_y_i[5:0]});
    m2_low[1]  <= m1_q_q * $signed({1'b0, m1_y_q[5:0]});
    m2_low[2]  <= m1_q_i * $signed({1'b0, m1_y_q[5:0]});
    m2_low[3]  <= m1_q_q * $signed({1'b0, m1_y_i[5:0]});
  end

  always_ff @(posedge clk) begin
    m3_layer <= m2_layer;
    m3_first <= m2_first;
    m3_last  <= m2_last;
    for (int n = 0; n < 4; n++) begin
      m3_prod[n] <= PROD_W'(signed'(m2_high[n]) * 64) + PROD_W'(signed'(m2_low[n]));
    end
  end

  // conj(q) * y
  assign sum_i = ACC_W'(signed'(m3_prod[0])) + ACC_W'(signed'(m3_prod[1]));
  assign sum_q = ACC_W'(signed'(m3_prod[2])) - ACC_W'(signed'(m3_prod[3]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_done <= 1'b0;
    end else begin
      m4_done <= m3_valid && m3_last;
    end
    m4_layer <= m3_layer;
    if (m3_valid) begin
      acc_i <= m3_first ? sum_i : acc_i + sum_i;
      acc_q <= m3_first ? sum_q : acc_q + sum_q;
    end
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  assign half = ROUND_W'(1) <<< (7 + exponent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m5_valid <= 1'b0;
    end else begin
      m5_valid <= m4_done;
    end
    m5_layer <= m4_layer;
    m5_i     <= ROUND_W'(acc_i) + half;
    m5_q     <= ROUND_W'(acc_q) + half;
  end

  assign shifted_i = m5_i >>> (8 + exponent);
  assign shifted_q = m5_q >>> (8 + exponent);

  always_ff @(posedge clk) begin
    if (m5_valid) begin
      pend_z[2*m5_layer]   <= saturate_z(shifted_i);
      pend_z[2*m5_layer+1] <= saturate_z(shifted_q);
    end
  end

  function automatic logic [Z_W-1:0] saturate_z(input logic signed [ROUND_W-1:0] value);
    if (value > ROUND_W'(signed'((1 << (Z_W - 1)) - 1))) begin
      return Z_W'((1 << (Z_W - 1)) - 1);
    end else if (value < -ROUND_W'(signed'(1 << (Z_W - 1)))) begin
      return Z_W'(1 << (Z_W - 1));
    end
    return value[Z_W-1:0];
  endfunction

endmodule
