// ============================================================================
// observe_overrun_path.sv : spines, port release and engine port rules
// ============================================================================

module observe_overrun_path
  import kbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_seen,
  input  logic                   accept_allow,
  input  logic                   rx_valid,
  input  logic [RX_W-1:0]        rx_data,
  input  logic                   order_pop,
  input  logic                   llr_sent,
  input  logic                   mark_error,
  input  logic                   column_error,
  input  logic                   partial_error,
  input  logic                   set_open,
  input  logic [CLIP_W-1:0]      clip,
  input  logic                   qr_out_valid,
  input  logic [SUBC_W-1:0]      qr_out_subcarrier,
  input  logic [QR_W-1:0]        qr_out_word,
  input  logic [NUM_ENGINES-1:0] sts_rd_idle,
  input  logic [NUM_ENGINES-1:0] wake,
  input  logic [NUM_ENGINES-1:0] vec_free,
  input  logic [NUM_ENGINES-1:0] qr_free,
  output logic [7:0]             overrun_count
);

  logic [STATUS_W-1:0]       status_word_c;
  logic                      ports_live;
  logic                      rx_ready;
  logic                      order_valid;
  logic [2:0]                order_engine;
  logic                      rx_empty;
  logic                      vec_credits_full;
  logic [NUM_ENGINES-1:0]    vec_valid;
  logic [NUM_ENGINES-1:0]    engine_ready;
  logic                      read_idle;
  logic                      qr_out_ready;
  logic [NUM_ENGINES-1:0]    qr_valid;
  logic                      qr_credits_full;
  logic [3:0][RX_W-1:0]      vec_data;
  logic [3:0][CLIP_W-1:0]    row_clip;
  logic [3:0][QR_ADDR_W-1:0] qr_addr;
  logic [3:0][QR_W-1:0]      qr_data;
  logic [3:0]                rst_row_n;
  logic [NUM_ENGINES-1:0]    vec_ready;
  logic [NUM_ENGINES-1:0]    qr_ready;
  logic [NUM_ENGINES-1:0]    sts_ready;
  logic [NUM_ENGINES-1:0]    sts_vec_credit;
  logic [NUM_ENGINES-1:0]    sts_qr_credit;
  logic                      started;
  logic [1:0]                past_low;

  overrun_path u_path (.*);

  // The mutated statement writes overrun_count alone, and no other register
  // reads it, so its field of the status word is the only output compared.
  assign overrun_count = status_word_c[STATUS_W-1 -: 8];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    engine_port_model u_engine (
      .clk            (clk),
      .rst_n          (rst_row_n[e/2]),
      .vec_valid      (vec_valid[e]),
      .qr_valid       (qr_valid[e]),
      .vec_ready      (vec_ready[e]),
      .qr_ready       (qr_ready[e]),
      .sts_ready      (sts_ready[e]),
      .sts_vec_credit (sts_vec_credit[e]),
      .sts_qr_credit  (sts_qr_credit[e]),
      .wake           (wake[e]),
      .vec_free       (vec_free[e]),
      .qr_free        (qr_free[e])
    );
  end

  // Reset in the first cycle, and every reset at least two cycles long, far
  // less than the minimum length of rst_n. After a reset of one cycle the
  // port release still sees the engines ready from before it.
  always_ff @(posedge clk) begin
    started  <= 1'b1;
    past_low <= {past_low[0], !core_rst_n};
  end

  always_comb begin
    if (!started || past_low == 2'b01) begin
      assume (!core_rst_n);
    end
  end

  // QR words come only from columns taken while the ports are live
  always_comb begin
    if (qr_out_valid) begin
      assume (ports_live);
    end
  end

endmodule
