// ============================================================================
// kbd_spine_qr.sv : QR word bus and channel-store credits
// ============================================================================

module kbd_spine_qr
  import kbd_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          rst_hop_n,
  input  logic                          rst_mid_n,
  input  logic [3:0]                    rst_row_n,

  // from the QR unit's output register
  input  logic                          word_valid,
  output logic                          word_ready,
  input  logic [SUBC_W-1:0]             word_subcarrier,
  input  logic [QR_W-1:0]               word_data,

  // to the engines, one word per row
  output logic [NUM_ENGINES-1:0]        qr_valid,
  output logic [3:0][QR_ADDR_W-1:0]     qr_addr,
  output logic [3:0][QR_W-1:0]          qr_data,

  // engine status
  input  logic [NUM_ENGINES-1:0]        qr_ready,
  input  logic [NUM_ENGINES-1:0]        sts_qr_credit,

  // state for the estimate-set control and counters
  output logic                          credits_full,
  output logic                          word_sent,
  output logic                          overrun
);

  localparam int CREDIT_W = $clog2(ENG_QR_DEPTH + 1);

  logic [2:0]             engine;
  logic                   take;
  logic [NUM_ENGINES-1:0] take_engine;

  logic [CREDIT_W-1:0]    credit [NUM_ENGINES];
  logic [CREDIT_W-1:0]    credit_next [NUM_ENGINES];
  logic                   ready_next;
  logic [NUM_ENGINES-1:0] credit_at_depth;

  logic                   hop_clk;
  logic [NUM_ENGINES-1:0] hop_valid;
  logic [QR_ADDR_W-1:0]   hop_addr;
  logic [QR_W-1:0]        hop_data;

  logic                   mid_clk;
  logic [NUM_ENGINES-1:0] mid_valid;
  logic [QR_ADDR_W-1:0]   mid_addr;
  logic [QR_W-1:0]        mid_data;
  logic [3:0]             row_clk;

  logic [NUM_ENGINES-1:0] row_credit;
  logic [3:0]             row_overrun;
  logic [NUM_ENGINES-1:0] mid_credit;
  logic                   mid_overrun;
  logic [NUM_ENGINES-1:0] hop_credit;

  // ==========================================================================
  // Hop register beside the QR unit, with the credits
  // ==========================================================================

  assign engine    = word_subcarrier[2:0];
  assign take      = word_valid & word_ready;
  assign word_sent = take;

  always_comb begin
    take_engine = '0;
    take_engine[engine] = take;
  end

  // Ready is registered and high while every engine holds a credit, so that
  // the QR unit's output register and the credit counters meet only through
  // flops. A word then also waits for a credit of another engine, which in
  // subcarrier order comes back long before the next word.
  always_comb begin
    ready_next = 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_next[e] = credit[e] - CREDIT_W'(take_engine[e]) + CREDIT_W'(hop_credit[e]);
      if (credit_next[e] == '0) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hop_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= ready_next;
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_hop_n) begin
        credit[e] <= CREDIT_W'(ENG_QR_DEPTH);
      end else begin
        credit[e] <= credit_next[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_at_depth[e] = (credit[e] == CREDIT_W'(ENG_QR_DEPTH));
    end
  end

  assign credits_full = &credit_at_depth;

  // The hop register loads whenever a word is offered, taken or not, which
  // keeps the credit lookup off the clock gate's enable. A word that was not
  // taken is offered again, and only hop_valid marks a transfer.
  kbd_clock_gate u_hop_gate (
    .clk       (clk),
    .enable    (word_valid | ~rst_hop_n),
    .scan_en   (scan_en),
    .gclk      (hop_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_hop_n) begin
      hop_valid <= '0;
    end else begin
      hop_valid <= take_engine;
    end
  end

  always_ff @(posedge hop_clk) begin
    hop_addr <= word_subcarrier[SUBC_W-1:3];
    hop_data <= word_data;
  end

  // ==========================================================================
  // Middle register
  // ==========================================================================

  kbd_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    ((|hop_valid) | ~rst_mid_n),
    .scan_en   (scan_en),
    .gclk      (mid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= hop_valid;
    end
  end

  always_ff @(posedge mid_clk) begin
    mid_addr <= hop_addr;
    mid_data <= hop_data;
  end

  // ==========================================================================
  // Row registers
  // ==========================================================================

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [QR_ADDR_W-1:0] addr_q;
    logic [QR_W-1:0]      data_q;

    kbd_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (mid_valid[2*r] | mid_valid[2*r+1] | ~rst_row_n[r]),
      .scan_en   (scan_en),
      .gclk      (row_clk[r])
    );

    always_ff @(posedge clk) begin
      if (!rst_row_n[r]) begin
        qr_valid[2*r +: 2] <= '0;
      end else begin
        qr_valid[2*r +: 2] <= mid_valid[2*r +: 2];
      end
    end

    always_ff @(posedge row_clk[r]) begin
      addr_q <= mid_addr;
      data_q <= mid_data;
    end

    assign qr_addr[r] = addr_q;
    assign qr_data[r] = data_q;

    // credit return, row stage
    always_ff @(posedge clk) begin
      if (!rst_row_n[r]) begin
        row_credit[2*r +: 2] <= '0;
        row_overrun[r]       <= 1'b0;
      end else begin
        row_credit[2*r +: 2] <= sts_qr_credit[2*r +: 2];
        row_overrun[r]       <= |(qr_valid[2*r +: 2] & ~qr_ready[2*r +: 2]);
      end
    end
  end

  // ==========================================================================
  // Credit return, middle and hop stages
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      mid_credit  <= '0;
      mid_overrun <= 1'b0;
    end else begin
      mid_credit  <= row_credit;
      mid_overrun <= |row_overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hop_n) begin
      hop_credit <= '0;
      overrun    <= 1'b0;
    end else begin
      hop_credit <= mid_credit;
      overrun    <= mid_overrun;
    end
  end

endmodule
