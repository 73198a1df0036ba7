// ============================================================================
// kbd_engine.sv : behavioural engine for the top's unit benches
// ============================================================================

// Stands in for the partition in the unit benches of the top. It keeps the
// port protocol of the real engine (input buffers, credits, read-idle status,
// one vector at a time) and reports, instead of LLRs, the channel word that
// each vector read, so that the bench can check ordering.
module kbd_engine
  import kbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  vec_valid,
  output logic                  vec_ready,
  input  logic [RX_W-1:0]       vec_data,
  input  logic                  qr_valid,
  output logic                  qr_ready,
  input  logic [QR_ADDR_W-1:0]  qr_addr,
  input  logic [QR_W-1:0]       qr_data,
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [LLR_WORD_W-1:0] llr_data,
  input  logic [CLIP_W-1:0]     cfg_clip,
  output logic                  sts_ready,
  output logic                  sts_vec_credit,
  output logic                  sts_qr_credit,
  output logic                  sts_rd_idle,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  int unsigned busy_min;
  int unsigned busy_max;
  int unsigned ready_delay;
  int unsigned read_delay;
  int unsigned write_delay;

  logic [RX_W-1:0]           vec_queue [$];
  logic [QR_W+QR_ADDR_W-1:0] qr_queue [$];
  logic [LLR_WORD_W-1:0]     out_queue [$];
  logic [QR_W-1:0]           store [512];

  int unsigned  ready_count;
  int unsigned  busy;
  int unsigned  write_wait;
  int unsigned  read_wait;
  logic         reading;
  logic         searching;
  logic [RX_W-1:0] read_vector;
  logic [RX_W-1:0] search_vector;
  logic [QR_W-1:0] search_word;
  logic         vec_credit;
  logic         qr_credit;
  logic         reset_seen = 1'b0;

  initial begin
    if (!$value$plusargs("engine_busy_min=%d", busy_min)) busy_min = 20;
    if (!$value$plusargs("engine_busy_max=%d", busy_max)) busy_max = 40;
    if (!$value$plusargs("engine_ready_delay=%d", ready_delay)) ready_delay = 3;
    if (!$value$plusargs("engine_read_delay=%d", read_delay)) read_delay = 2;
    if (!$value$plusargs("engine_write_delay=%d", write_delay)) write_delay = 3;
  end

  assign scan_out = scan_in & {8{scan_en}} & 8'h00;

  always @(posedge clk) begin
    vec_credit = 1'b0;
    qr_credit  = 1'b0;
    if (!rst_n) begin
      reset_seen = 1'b1;
      vec_queue.delete();
      qr_queue.delete();
      out_queue.delete();
      ready_count = 0;
      busy        = 0;
      write_wait  = 0;
      read_wait   = 0;
      reading     = 1'b0;
      searching   = 1'b0;
    end else begin
      if (ready_count <= ready_delay) ready_count++;

      if (llr_valid && llr_ready) void'(out_queue.pop_front());

      if (vec_valid) begin
        if (!vec_ready && reset_seen) $error("%m: vector arrived while not ready");
        vec_queue.push_back(vec_data);
      end
      if (qr_valid) begin
        if (!qr_ready && reset_seen) $error("%m: QR word arrived while not ready");
        qr_queue.push_back({qr_addr, qr_data});
      end

      // channel-store write
      if (qr_queue.size() > 0) begin
        if (write_wait + 1 >= write_delay) begin
          logic [QR_W+QR_ADDR_W-1:0] word;
          word = qr_queue.pop_front();
          store[word[QR_W +: QR_ADDR_W]] = word[QR_W-1:0];
          qr_credit  = 1'b1;
          write_wait = 0;
        end else begin
          write_wait++;
        end
      end

      // channel-store read, some cycles after the entry leaves the buffer
      if (reading) begin
        if (read_wait + 1 >= read_delay) begin
          search_word   = store[read_vector[RX_SUBC_LSB+3 +: 9]];
          search_vector = read_vector;
          searching     = 1'b1;
          reading       = 1'b0;
          busy          = $urandom_range(busy_max, busy_min);
        end else begin
          read_wait++;
        end
      end
      if (!reading && !searching && vec_queue.size() > 0) begin
        read_vector = vec_queue.pop_front();
        vec_credit  = 1'b1;
        reading     = 1'b1;
        read_wait   = 0;
      end

      // result: symbol, subcarrier, 64 bits of the channel word, clip, vector
      if (searching) begin
        if (busy > 0) begin
          busy--;
        end else if (out_queue.size() < 8) begin
          out_queue.push_back({search_vector[RX_SYMBOL_LSB +: 4],
                               search_vector[RX_SUBC_LSB +: 12],
                               search_word[63:0], cfg_clip, search_vector[74:0]});
          searching = 1'b0;
        end
      end
    end

    sts_vec_credit <= vec_credit;
    sts_qr_credit  <= qr_credit;
    sts_ready      <= rst_n && (ready_count > ready_delay);
    sts_rd_idle    <= rst_n && (vec_queue.size() == 0) && !reading;
    vec_ready      <= rst_n && (vec_queue.size() < ENG_VEC_DEPTH);
    qr_ready       <= rst_n && (qr_queue.size() < ENG_QR_DEPTH);
    llr_valid      <= rst_n && (out_queue.size() > 0);
    llr_data       <= (out_queue.size() > 0) ? out_queue[0] : '0;
  end

endmodule
