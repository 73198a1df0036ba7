// ============================================================================
// kbd_eng_in.sv : engine input buffers, readies and credits
// ============================================================================

module kbd_eng_in
  import kbd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // vector port
  input  logic                 vec_valid,
  output logic                 vec_ready,
  input  logic [RX_W-1:0]      vec_data,

  // QR word port
  input  logic                 qr_valid,
  output logic                 qr_ready,
  input  logic [QR_ADDR_W-1:0] qr_addr,
  input  logic [QR_W-1:0]      qr_data,

  // vector buffer head
  output logic                 vec_avail,
  output logic [RX_W-1:0]      vec_head,
  input  logic                 vec_pop,

  // QR buffer head
  output logic                 qr_avail,
  output logic [QR_ADDR_W-1:0] qr_head_addr,
  output logic [QR_W-1:0]      qr_head_data,
  input  logic                 qr_pop,

  // status
  input  logic                 read_waiting,
  output logic                 sts_ready,
  output logic                 sts_vec_credit,
  output logic                 sts_qr_credit,
  output logic                 sts_rd_idle
);

  logic                        vec_push;
  logic                        vec_empty;
  logic                        vec_full_next;
  logic                        qr_push;
  logic                        qr_empty;
  logic                        qr_full_next;
  logic [QR_ADDR_W+QR_W-1:0]   qr_head;

  // ==========================================================================
  // Readies
  // ==========================================================================

  // readies from flops
  always_ff @(posedge clk) begin
    vec_ready <= rst_n && !vec_full_next;
    qr_ready  <= rst_n && !qr_full_next;
  end

  assign vec_push  = vec_valid && vec_ready;
  assign qr_push   = qr_valid && qr_ready;

  // ==========================================================================
  // Buffers
  // ==========================================================================

  kbd_fifo #(
    .WIDTH (RX_W),
    .DEPTH (ENG_VEC_DEPTH)
  ) u_vec_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (vec_push),
    .push_data (vec_data),
    .pop       (vec_pop),
    .head      (vec_head),
    .empty     (vec_empty),
    .full_next (vec_full_next)
  );

  kbd_fifo #(
    .WIDTH (QR_ADDR_W + QR_W),
    .DEPTH (ENG_QR_DEPTH)
  ) u_qr_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (qr_push),
    .push_data ({qr_addr, qr_data}),
    .pop       (qr_pop),
    .head      (qr_head),
    .empty     (qr_empty),
    .full_next (qr_full_next)
  );

  assign vec_avail    = !vec_empty;
  assign qr_avail     = !qr_empty;
  assign qr_head_addr = qr_head[QR_W +: QR_ADDR_W];
  assign qr_head_data = qr_head[QR_W-1:0];

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ready      <= 1'b0;
      sts_vec_credit <= 1'b0;
      sts_qr_credit  <= 1'b0;
      sts_rd_idle    <= 1'b1;
    end else begin
      sts_ready      <= 1'b1;
      sts_vec_credit <= vec_pop;
      sts_qr_credit  <= qr_pop;
      sts_rd_idle    <= vec_empty && !vec_push && !read_waiting;
    end
  end

endmodule
