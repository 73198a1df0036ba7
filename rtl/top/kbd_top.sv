// ============================================================================
// kbd_top.sv : K-best detector subsystem, eight engines and spine
// ============================================================================

module kbd_top
  import kbd_pkg::*;
(
  // clocks, resets and test
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // received vectors
  input  logic                       rx_valid,
  output logic                       rx_ready,
  input  logic [RX_W-1:0]            rx_data,

  // channel estimates
  input  logic                       ch_valid,
  output logic                       ch_ready,
  input  logic [CH_W-1:0]            ch_data,

  // LLRs
  output logic                       llr_valid,
  input  logic                       llr_ready,
  output logic [LLR_WORD_W-1:0]      llr_data,

  // AHB-Lite slave
  input  logic                       hsel,
  input  logic [HADDR_W-1:0]         haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic [31:0]                hrdata
);

  // resets
  logic                                   core_rst_n;
  logic                                   rst_mid_n;
  logic [3:0]                             rst_row_n;
  logic                                   rst_hop_n;
  logic                                   rst_foot_n;
  logic                                   hrst_n;

  // configuration and status
  logic [CFG_W-1:0]                       cfg_word_h;
  logic [CFG_W-1:0]                       cfg_word_c;
  logic                                   cfg_seen;
  logic                                   run;
  logic [CLIP_W-1:0]                      clip;
  logic [STATUS_W-1:0]                    status_word_c;
  logic [STATUS_W-1:0]                    status_word_h;
  logic                                   ports_live;
  logic                                   ports_live_next;

  // vector path
  logic                                   accept_allow;
  logic [NUM_ENGINES-1:0]                 dispatch_valid;
  logic [RX_W-1:0]                        dispatch_data;
  logic [NUM_ENGINES-1:0]                 vec_credit_return;
  logic                                   rx_empty;
  logic                                   vec_credits_full;
  logic                                   vector_taken;
  logic                                   read_idle;
  logic                                   vec_overrun;
  logic [NUM_ENGINES-1:0]                 engine_ready;

  // dispatch order
  logic                                   order_valid;
  logic [2:0]                             order_engine;
  logic                                   order_pop;

  // channel and QR path
  logic                                   column_valid;
  logic                                   column_ready;
  logic [CH_W-1:0]                        column_data;
  logic                                   qr_out_valid;
  logic                                   qr_out_ready;
  logic [SUBC_W-1:0]                      qr_out_subcarrier;
  logic [QR_W-1:0]                        qr_out_word;
  logic                                   qr_busy;
  logic                                   column_error;
  logic                                   partial_error;
  logic                                   qr_credits_full;
  logic                                   matrix_sent;
  logic                                   qr_overrun;
  logic                                   set_open;
  logic                                   mark_error;

  // LLR path
  logic                                   gather_valid;
  logic [LLR_WORD_W-1:0]                  gather_data;
  logic                                   out_free;
  logic                                   llr_sent;

  // engine ports
  logic [NUM_ENGINES-1:0]                 vec_valid;
  logic [NUM_ENGINES-1:0]                 vec_ready;
  logic [3:0][RX_W-1:0]                   vec_data;
  logic [3:0][CLIP_W-1:0]                 row_clip;
  logic [NUM_ENGINES-1:0]                 qr_valid;
  logic [NUM_ENGINES-1:0]                 qr_ready;
  logic [3:0][QR_ADDR_W-1:0]              qr_addr;
  logic [3:0][QR_W-1:0]                   qr_data;
  logic [NUM_ENGINES-1:0]                 eng_llr_valid;
  logic [NUM_ENGINES-1:0]                 eng_llr_ready;
  logic [NUM_ENGINES-1:0][LLR_WORD_W-1:0] eng_llr_data;
  logic [NUM_ENGINES-1:0]                 sts_ready;
  logic [NUM_ENGINES-1:0]                 sts_vec_credit;
  logic [NUM_ENGINES-1:0]                 sts_qr_credit;
  logic [NUM_ENGINES-1:0]                 sts_rd_idle;
  logic [3:0][ENG_SCAN_CHAINS-1:0]        pair_scan;

  // ==========================================================================
  // Core reset, synchronizer then a pipeline along the spine
  // ==========================================================================

  kbd_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  kbd_rst_pipe u_rst_mid (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_mid_n)
  );

  kbd_rst_pipe u_rst_row_0 (
    .clk       (clk),
    .rst_in_n  (rst_mid_n),
    .rst_out_n (rst_row_n[0])
  );

  kbd_rst_pipe u_rst_row_1 (
    .clk       (clk),
    .rst_in_n  (rst_mid_n),
    .rst_out_n (rst_row_n[1])
  );

  kbd_rst_pipe u_rst_row_2 (
    .clk       (clk),
    .rst_in_n  (rst_mid_n),
    .rst_out_n (rst_row_n[2])
  );

  kbd_rst_pipe u_rst_row_3 (
    .clk       (clk),
    .rst_in_n  (rst_mid_n),
    .rst_out_n (rst_row_n[3])
  );

  kbd_rst_pipe u_rst_hop (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_hop_n)
  );

  kbd_rst_pipe u_rst_foot (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_foot_n)
  );

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  kbd_reset_sync u_fabric_rst_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

  // ==========================================================================
  // Register file and clock crossing
  // ==========================================================================

  kbd_regfile u_regfile (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hrst_n      (hrst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .cfg_word    (cfg_word_h),
    .status_word (status_word_h)
  );

  kbd_cdc u_cdc (
    .scan_en       (scan_en),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .cfg_word_h    (cfg_word_h),
    .status_word_h (status_word_h),
    .clk           (clk),
    .rst_n         (rst_foot_n),
    .status_word_c (status_word_c),
    .cfg_word_c    (cfg_word_c),
    .cfg_seen      (cfg_seen)
  );

  assign run  = cfg_word_c[0];
  assign clip = cfg_word_c[CFG_W-1:1];

  // The status unit holds the port release, so it takes the reset straight
  // from the synchronizer and the port readies fall four edges after rst_n.
  kbd_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .engine_ready    (engine_ready),
    .cfg_seen        (cfg_seen),
    .ports_live      (ports_live),
    .ports_live_next (ports_live_next),
    .vector_taken    (vector_taken),
    .llr_sent        (llr_sent),
    .matrix_sent     (matrix_sent),
    .mark_error      (mark_error),
    .column_error    (column_error),
    .partial_error   (partial_error),
    .overrun         (vec_overrun | qr_overrun),
    .set_open        (set_open),
    .status_word     (status_word_c)
  );

  // ==========================================================================
  // Vector input and spine
  // ==========================================================================

  kbd_rx_in u_rx_in (
    .clk             (clk),
    .rst_n           (rst_mid_n),
    .scan_en         (scan_en),
    .ports_live_next (ports_live_next),
    .accept_allow    (accept_allow),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .dispatch_valid  (dispatch_valid),
    .dispatch_data   (dispatch_data),
    .credit_return   (vec_credit_return),
    .order_valid     (order_valid),
    .order_engine    (order_engine),
    .order_pop       (order_pop),
    .port_empty      (rx_empty),
    .credits_full    (vec_credits_full),
    .vector_taken    (vector_taken)
  );

  kbd_spine_vec u_spine_vec (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_mid_n      (rst_mid_n),
    .rst_row_n      (rst_row_n),
    .dispatch_valid (dispatch_valid),
    .dispatch_data  (dispatch_data),
    .cfg_clip       (clip),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .row_clip       (row_clip),
    .vec_ready      (vec_ready),
    .sts_ready      (sts_ready),
    .sts_vec_credit (sts_vec_credit),
    .sts_rd_idle    (sts_rd_idle),
    .engine_ready   (engine_ready),
    .credit_return  (vec_credit_return),
    .read_idle      (read_idle),
    .overrun        (vec_overrun)
  );

  // ==========================================================================
  // Channel estimates, QR unit and QR spine
  // ==========================================================================

  kbd_set_ctrl u_set_ctrl (
    .clk              (clk),
    .scan_en          (scan_en),
    .ports_live_next  (ports_live_next),
    .run              (run),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .ch_data          (ch_data),
    .column_valid     (column_valid),
    .column_ready     (column_ready),
    .column_data      (column_data),
    .accept_allow     (accept_allow),
    .rx_empty         (rx_empty),
    .vec_credits_full (vec_credits_full),
    .read_idle        (read_idle),
    .qr_busy          (qr_busy),
    .qr_credits_full  (qr_credits_full),
    .set_open         (set_open),
    .mark_error       (mark_error)
  );

  // The QR unit's last-word flag is not needed, because the set ends on
  // the unit's busy status and the returned credits.
  kbd_qr u_qr (
    .clk           (clk),
    .rst_n         (rst_hop_n),
    .scan_en       (scan_en),
    .ch_valid      (column_valid),
    .ch_ready      (column_ready),
    .ch_data       (column_data),
    .qr_valid      (qr_out_valid),
    .qr_ready      (qr_out_ready),
    .qr_subcarrier (qr_out_subcarrier),
    .qr_last       (),
    .qr_word       (qr_out_word),
    .column_error  (column_error),
    .partial_drop  (partial_error),
    .busy          (qr_busy)
  );

  kbd_spine_qr u_spine_qr (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_hop_n       (rst_hop_n),
    .rst_mid_n       (rst_mid_n),
    .rst_row_n       (rst_row_n),
    .word_valid      (qr_out_valid),
    .word_ready      (qr_out_ready),
    .word_subcarrier (qr_out_subcarrier),
    .word_data       (qr_out_word),
    .qr_valid        (qr_valid),
    .qr_addr         (qr_addr),
    .qr_data         (qr_data),
    .qr_ready        (qr_ready),
    .sts_qr_credit   (sts_qr_credit),
    .credits_full    (qr_credits_full),
    .word_sent       (matrix_sent),
    .overrun         (qr_overrun)
  );

  // ==========================================================================
  // LLR gather and output
  // ==========================================================================

  kbd_spine_llr u_spine_llr (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_mid_n    (rst_mid_n),
    .rst_row_n    (rst_row_n),
    .rst_foot_n   (rst_foot_n),
    .order_valid  (order_valid),
    .order_engine (order_engine),
    .order_pop    (order_pop),
    .llr_valid    (eng_llr_valid),
    .llr_ready    (eng_llr_ready),
    .llr_data     (eng_llr_data),
    .out_valid    (gather_valid),
    .out_data     (gather_data),
    .out_free     (out_free)
  );

  kbd_llr_out u_llr_out (
    .clk             (clk),
    .scan_en         (scan_en),
    .ports_live_next (ports_live_next),
    .in_valid        (gather_valid),
    .in_data         (gather_data),
    .out_free        (out_free),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_sent        (llr_sent)
  );

  // ==========================================================================
  // Engines, row r holds engine 2r (R0) and engine 2r+1 (MY)
  // ==========================================================================

  kbd_engine u_eng_0 (
    .clk            (clk),
    .rst_n          (rst_row_n[0]),
    .vec_valid      (vec_valid[0]),
    .vec_ready      (vec_ready[0]),
    .vec_data       (vec_data[0]),
    .qr_valid       (qr_valid[0]),
    .qr_ready       (qr_ready[0]),
    .qr_addr        (qr_addr[0]),
    .qr_data        (qr_data[0]),
    .llr_valid      (eng_llr_valid[0]),
    .llr_ready      (eng_llr_ready[0]),
    .llr_data       (eng_llr_data[0]),
    .cfg_clip       (row_clip[0]),
    .sts_ready      (sts_ready[0]),
    .sts_vec_credit (sts_vec_credit[0]),
    .sts_qr_credit  (sts_qr_credit[0]),
    .sts_rd_idle    (sts_rd_idle[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (pair_scan[0])
  );

  kbd_engine u_eng_1 (
    .clk            (clk),
    .rst_n          (rst_row_n[0]),
    .vec_valid      (vec_valid[1]),
    .vec_ready      (vec_ready[1]),
    .vec_data       (vec_data[0]),
    .qr_valid       (qr_valid[1]),
    .qr_ready       (qr_ready[1]),
    .qr_addr        (qr_addr[0]),
    .qr_data        (qr_data[0]),
    .llr_valid      (eng_llr_valid[1]),
    .llr_ready      (eng_llr_ready[1]),
    .llr_data       (eng_llr_data[1]),
    .cfg_clip       (row_clip[0]),
    .sts_ready      (sts_ready[1]),
    .sts_vec_credit (sts_vec_credit[1]),
    .sts_qr_credit  (sts_qr_credit[1]),
    .sts_rd_idle    (sts_rd_idle[1]),
    .scan_en        (scan_en),
    .scan_in        (pair_scan[0]),
    .scan_out       (scan_out[7:0])
  );

  kbd_engine u_eng_2 (
    .clk            (clk),
    .rst_n          (rst_row_n[1]),
    .vec_valid      (vec_valid[2]),
    .vec_ready      (vec_ready[2]),
    .vec_data       (vec_data[1]),
    .qr_valid       (qr_valid[2]),
    .qr_ready       (qr_ready[2]),
    .qr_addr        (qr_addr[1]),
    .qr_data        (qr_data[1]),
    .llr_valid      (eng_llr_valid[2]),
    .llr_ready      (eng_llr_ready[2]),
    .llr_data       (eng_llr_data[2]),
    .cfg_clip       (row_clip[1]),
    .sts_ready      (sts_ready[2]),
    .sts_vec_credit (sts_vec_credit[2]),
    .sts_qr_credit  (sts_qr_credit[2]),
    .sts_rd_idle    (sts_rd_idle[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (pair_scan[1])
  );

  kbd_engine u_eng_3 (
    .clk            (clk),
    .rst_n          (rst_row_n[1]),
    .vec_valid      (vec_valid[3]),
    .vec_ready      (vec_ready[3]),
    .vec_data       (vec_data[1]),
    .qr_valid       (qr_valid[3]),
    .qr_ready       (qr_ready[3]),
    .qr_addr        (qr_addr[1]),
    .qr_data        (qr_data[1]),
    .llr_valid      (eng_llr_valid[3]),
    .llr_ready      (eng_llr_ready[3]),
    .llr_data       (eng_llr_data[3]),
    .cfg_clip       (row_clip[1]),
    .sts_ready      (sts_ready[3]),
    .sts_vec_credit (sts_vec_credit[3]),
    .sts_qr_credit  (sts_qr_credit[3]),
    .sts_rd_idle    (sts_rd_idle[3]),
    .scan_en        (scan_en),
    .scan_in        (pair_scan[1]),
    .scan_out       (scan_out[15:8])
  );

  kbd_engine u_eng_4 (
    .clk            (clk),
    .rst_n          (rst_row_n[2]),
    .vec_valid      (vec_valid[4]),
    .vec_ready      (vec_ready[4]),
    .vec_data       (vec_data[2]),
    .qr_valid       (qr_valid[4]),
    .qr_ready       (qr_ready[4]),
    .qr_addr        (qr_addr[2]),
    .qr_data        (qr_data[2]),
    .llr_valid      (eng_llr_valid[4]),
    .llr_ready      (eng_llr_ready[4]),
    .llr_data       (eng_llr_data[4]),
    .cfg_clip       (row_clip[2]),
    .sts_ready      (sts_ready[4]),
    .sts_vec_credit (sts_vec_credit[4]),
    .sts_qr_credit  (sts_qr_credit[4]),
    .sts_rd_idle    (sts_rd_idle[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (pair_scan[2])
  );

  kbd_engine u_eng_5 (
    .clk            (clk),
    .rst_n          (rst_row_n[2]),
    .vec_valid      (vec_valid[5]),
    .vec_ready      (vec_ready[5]),
    .vec_data       (vec_data[2]),
    .qr_valid       (qr_valid[5]),
    .qr_ready       (qr_ready[5]),
    .qr_addr        (qr_addr[2]),
    .qr_data        (qr_data[2]),
    .llr_valid      (eng_llr_valid[5]),
    .llr_ready      (eng_llr_ready[5]),
    .llr_data       (eng_llr_data[5]),
    .cfg_clip       (row_clip[2]),
    .sts_ready      (sts_ready[5]),
    .sts_vec_credit (sts_vec_credit[5]),
    .sts_qr_credit  (sts_qr_credit[5]),
    .sts_rd_idle    (sts_rd_idle[5]),
    .scan_en        (scan_en),
    .scan_in        (pair_scan[2]),
    .scan_out       (scan_out[23:16])
  );

  kbd_engine u_eng_6 (
    .clk            (clk),
    .rst_n          (rst_row_n[3]),
    .vec_valid      (vec_valid[6]),
    .vec_ready      (vec_ready[6]),
    .vec_data       (vec_data[3]),
    .qr_valid       (qr_valid[6]),
    .qr_ready       (qr_ready[6]),
    .qr_addr        (qr_addr[3]),
    .qr_data        (qr_data[3]),
    .llr_valid      (eng_llr_valid[6]),
    .llr_ready      (eng_llr_ready[6]),
    .llr_data       (eng_llr_data[6]),
    .cfg_clip       (row_clip[3]),
    .sts_ready      (sts_ready[6]),
    .sts_vec_credit (sts_vec_credit[6]),
    .sts_qr_credit  (sts_qr_credit[6]),
    .sts_rd_idle    (sts_rd_idle[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (pair_scan[3])
  );

  kbd_engine u_eng_7 (
    .clk            (clk),
    .rst_n          (rst_row_n[3]),
    .vec_valid      (vec_valid[7]),
    .vec_ready      (vec_ready[7]),
    .vec_data       (vec_data[3]),
    .qr_valid       (qr_valid[7]),
    .qr_ready       (qr_ready[7]),
    .qr_addr        (qr_addr[3]),
    .qr_data        (qr_data[3]),
    .llr_valid      (eng_llr_valid[7]),
    .llr_ready      (eng_llr_ready[7]),
    .llr_data       (eng_llr_data[7]),
    .cfg_clip       (row_clip[3]),
    .sts_ready      (sts_ready[7]),
    .sts_vec_credit (sts_vec_credit[7]),
    .sts_qr_credit  (sts_qr_credit[7]),
    .sts_rd_idle    (sts_rd_idle[7]),
    .scan_en        (scan_en),
    .scan_in        (pair_scan[3]),
    .scan_out       (scan_out[31:24])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains 32 to 39 belong to the top's own flip-flops, which are stitched
  // after synthesis.
  assign scan_out[TOP_SCAN_CHAINS-1:32] = '0;

endmodule
