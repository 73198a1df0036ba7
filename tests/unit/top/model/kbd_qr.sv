// ============================================================================
// kbd_qr.sv : behavioural QR unit for the top's unit benches
// ============================================================================

// Assembles four columns per subcarrier with the real unit's error rules and
// emits the columns themselves as the word, after a fixed latency.
module kbd_qr
  import kbd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ch_valid,
  output logic              ch_ready,
  input  logic [CH_W-1:0]   ch_data,
  output logic              qr_valid,
  input  logic              qr_ready,
  output logic [SUBC_W-1:0] qr_subcarrier,
  output logic              qr_last,
  output logic [QR_W-1:0]   qr_word,
  output logic              column_error,
  output logic              partial_drop,
  output logic              busy
);

  typedef struct packed {
    logic              last;
    logic [SUBC_W-1:0] subcarrier;
    logic [QR_W-1:0]   word;
    int unsigned       due;
  } matrix_t;

  matrix_t           pending [$];
  int unsigned       now;
  int unsigned       latency;
  logic [1:0]        expected;
  logic [SUBC_W-1:0] subcarrier;
  logic [CH_W-1:0]   columns [4];

  initial begin
    now = 0;
    if (!$value$plusargs("qr_latency=%d", latency)) latency = 10;
  end

  always @(posedge clk) begin
    logic column_bad;
    logic partial_bad;
    column_bad  = 1'b0;
    partial_bad = 1'b0;
    now++;
    if (!rst_n || scan_en) begin
      pending.delete();
      expected = 2'd0;
    end else begin
      if (qr_valid && qr_ready) void'(pending.pop_front());
      if (ch_valid && ch_ready) begin
        logic [1:0] column;
        column = ch_data[CH_COLUMN_LSB +: 2];
        if (column != expected || (column != 0 && ch_data[CH_SUBC_LSB +: SUBC_W] != subcarrier)) begin
          column_bad = 1'b1;
          expected   = 2'd0;
        end
        if (column == expected) begin
          columns[column] = ch_data;
          if (column == 0) subcarrier = ch_data[CH_SUBC_LSB +: SUBC_W];
          expected = column + 2'd1;
          if (column == 3) begin
            matrix_t matrix;
            matrix.last       = ch_data[CH_LAST_BIT];
            matrix.subcarrier = subcarrier;
            matrix.word       = {64'h0, columns[3], columns[2], columns[1], columns[0]};
            matrix.due        = now + latency;
            pending.push_back(matrix);
          end
        end
        if (ch_data[CH_LAST_BIT] && expected != 0) begin
          partial_bad = 1'b1;
          expected    = 2'd0;
        end
      end
    end
    column_error  <= column_bad;
    partial_drop  <= partial_bad;
    ch_ready      <= rst_n && (pending.size() < 3);
    qr_valid      <= rst_n && (pending.size() > 0) && (pending[0].due <= now + 1);
    qr_subcarrier <= (pending.size() > 0) ? pending[0].subcarrier : '0;
    qr_word       <= (pending.size() > 0) ? pending[0].word : '0;
    qr_last       <= (pending.size() > 0) ? pending[0].last : 1'b0;
    busy          <= rst_n && ((pending.size() != 0) || (expected != 0));
  end

endmodule
