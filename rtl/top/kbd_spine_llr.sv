// ============================================================================
// kbd_spine_llr.sv : gathers engine LLR words in dispatch order
// ============================================================================

module kbd_spine_llr
  import kbd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   rst_mid_n,
  input  logic [3:0]                             rst_row_n,
  input  logic                                   rst_foot_n,

  // dispatch order
  input  logic                                   order_valid,
  input  logic [2:0]                             order_engine,
  output logic                                   order_pop,

  // engine outputs
  input  logic [NUM_ENGINES-1:0]                 llr_valid,
  output logic [NUM_ENGINES-1:0]                 llr_ready,
  input  logic [NUM_ENGINES-1:0][LLR_WORD_W-1:0] llr_data,

  // to the output stage
  output logic                                   out_valid,
  output logic [LLR_WORD_W-1:0]                  out_data,
  input  logic                                   out_free
);

  // entries of the output stage
  localparam int OUT_DEPTH = 2;
  localparam int CREDIT_W  = $clog2(OUT_DEPTH + 1);

  logic                       head_valid;
  logic [2:0]                 head_engine;
  logic                       issue;
  logic                       waiting;
  logic [CREDIT_W-1:0]        credit;
  logic [NUM_ENGINES-1:0]     grant;

  logic [NUM_ENGINES-1:0]     send;
  logic [3:0]                 row_valid;
  logic [3:0][LLR_WORD_W-1:0] row_data;
  logic [3:0]                 row_clk;

  logic                       mid_valid;
  logic [LLR_WORD_W-1:0]      mid_data;
  logic                       mid_clk;
  logic                       foot_valid;
  logic [LLR_WORD_W-1:0]      foot_data;
  logic                       foot_clk;

  // ==========================================================================
  // Grant issue at the middle
  // ==========================================================================

  // The head of the order queue is registered, and is not valid in the
  // cycle after a pop. Grants are at least four cycles apart, so the gap
  // costs nothing.
  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      head_valid  <= 1'b0;
      head_engine <= '0;
    end else begin
      head_valid  <= order_valid & ~issue;
      head_engine <= order_engine;
    end
  end

  // One grant is outstanding at a time, to the engine at the head of the
  // dispatch order, so words reach the output in that order without a
  // buffer per engine. The next grant goes out as the word passes the middle.
  assign issue     = head_valid & (~waiting | mid_valid) & (credit != '0);
  assign order_pop = issue;

  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      waiting <= 1'b0;
      credit  <= CREDIT_W'(OUT_DEPTH);
      grant   <= '0;
    end else begin
      if (issue) begin
        waiting <= 1'b1;
      end else if (mid_valid) begin
        waiting <= 1'b0;
      end
      credit <= credit - CREDIT_W'(issue) + CREDIT_W'(out_free);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        grant[e] <= issue & (head_engine == 3'(e));
      end
    end
  end

  // ==========================================================================
  // Row stage, first level of the gather
  // ==========================================================================

  assign send = llr_valid & llr_ready;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [LLR_WORD_W-1:0] data_q;

    // ready held from the grant until the word is sent
    always_ff @(posedge clk) begin
      if (!rst_row_n[r]) begin
        llr_ready[2*r +: 2] <= '0;
        row_valid[r]        <= 1'b0;
      end else begin
        llr_ready[2*r +: 2] <= (llr_ready[2*r +: 2] & ~llr_valid[2*r +: 2]) | grant[2*r +: 2];
        row_valid[r]        <= |send[2*r +: 2];
      end
    end

    kbd_clock_gate u_row_gate (
      .clk       (clk),
      .enable    ((|send[2*r +: 2]) | ~rst_row_n[r]),
      .scan_en   (scan_en),
      .gclk      (row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      data_q <= send[2*r+1] ? llr_data[2*r+1] : llr_data[2*r];
    end

    assign row_data[r] = data_q;
  end

  // ==========================================================================
  // Middle stage, second level of the gather
  // ==========================================================================

  kbd_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    ((|row_valid) | ~rst_mid_n),
    .scan_en   (scan_en),
    .gclk      (mid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= |row_valid;
    end
  end

  always_ff @(posedge mid_clk) begin
    mid_data <= ({LLR_WORD_W{row_valid[0]}} & row_data[0])
              | ({LLR_WORD_W{row_valid[1]}} & row_data[1])
              | ({LLR_WORD_W{row_valid[2]}} & row_data[2])
              | ({LLR_WORD_W{row_valid[3]}} & row_data[3]);
  end

  // ==========================================================================
  // Foot register
  // ==========================================================================

  kbd_clock_gate u_foot_gate (
    .clk       (clk),
    .enable    (mid_valid | ~rst_foot_n),
    .scan_en   (scan_en),
    .gclk      (foot_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_foot_n) begin
      foot_valid <= 1'b0;
    end else begin
      foot_valid <= mid_valid;
    end
  end

  always_ff @(posedge foot_clk) begin
    foot_data <= mid_data;
  end

  assign out_valid = foot_valid;
  assign out_data  = foot_data;

endmodule
