// ============================================================================
// kbd_spine_vec.sv : vector bus and status return along the spine
// ============================================================================

module kbd_spine_vec
  import kbd_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               rst_mid_n,
  input  logic [3:0]                         rst_row_n,

  // from dispatch
  input  logic [NUM_ENGINES-1:0]             dispatch_valid,
  input  logic [RX_W-1:0]                    dispatch_data,
  input  logic [CLIP_W-1:0]                  cfg_clip,

  // to the engines, one data word per row
  output logic [NUM_ENGINES-1:0]             vec_valid,
  output logic [3:0][RX_W-1:0]               vec_data,
  output logic [3:0][CLIP_W-1:0]             row_clip,

  // engine status
  input  logic [NUM_ENGINES-1:0]             vec_ready,
  input  logic [NUM_ENGINES-1:0]             sts_ready,
  input  logic [NUM_ENGINES-1:0]             sts_vec_credit,
  input  logic [NUM_ENGINES-1:0]             sts_rd_idle,

  // returned status at the middle
  output logic [NUM_ENGINES-1:0]             engine_ready,
  output logic [NUM_ENGINES-1:0]             credit_return,
  output logic                               read_idle,
  output logic                               overrun
);

  logic                   mid_load;
  logic                   mid_clk;
  logic [NUM_ENGINES-1:0] mid_valid;
  logic [RX_W-1:0]        mid_data;
  logic [CLIP_W-1:0]      mid_clip;
  logic [3:0]             row_load;
  logic [3:0]             row_clk;

  logic [NUM_ENGINES-1:0] row_ready;
  logic [NUM_ENGINES-1:0] row_credit;
  logic [NUM_ENGINES-1:0] row_idle;
  logic [3:0]             row_overrun;
  logic [NUM_ENGINES-1:0] mid_idle;

  // ==========================================================================
  // Middle register
  // ==========================================================================

  assign mid_load = (|dispatch_valid) | ~rst_mid_n;

  kbd_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (mid_load),
    .scan_en   (scan_en),
    .gclk      (mid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge mid_clk) begin
    mid_data <= dispatch_data;
  end

  always_ff @(posedge clk) begin
    mid_clip <= cfg_clip;
  end

  // ==========================================================================
  // Row registers
  // ==========================================================================

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [RX_W-1:0] data_q;

    assign row_load[r] = mid_valid[2*r] | mid_valid[2*r+1] | ~rst_row_n[r];

    kbd_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load[r]),
      .scan_en   (scan_en),
      .gclk      (row_clk[r])
    );

    always_ff @(posedge clk) begin
      if (!rst_row_n[r]) begin
        vec_valid[2*r +: 2] <= '0;
      end else begin
        vec_valid[2*r +: 2] <= mid_valid[2*r +: 2];
      end
    end

    always_ff @(posedge row_clk[r]) begin
      data_q <= mid_data;
    end

    assign vec_data[r] = data_q;

    always_ff @(posedge clk) begin
      row_clip[r] <= mid_clip;
    end

    // status return, row stage
    always_ff @(posedge clk) begin
      if (!rst_row_n[r]) begin
        row_ready[2*r +: 2]  <= '0;
        row_credit[2*r +: 2] <= '0;
        row_idle[2*r +: 2]   <= '0;
        row_overrun[r]       <= 1'b0;
      end else begin
        row_ready[2*r +: 2]  <= sts_ready[2*r +: 2];
        row_credit[2*r +: 2] <= sts_vec_credit[2*r +: 2];
        row_idle[2*r +: 2]   <= sts_rd_idle[2*r +: 2];
        row_overrun[r]       <= |(vec_valid[2*r +: 2] & ~vec_ready[2*r +: 2]);
      end
    end
  end

  // ==========================================================================
  // Status return, middle stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_mid_n) begin
      engine_ready  <= '0;
      credit_return <= '0;
      mid_idle      <= '0;
      overrun       <= 1'b0;
    end else begin
      engine_ready  <= row_ready;
      credit_return <= row_credit;
      mid_idle      <= row_idle;
      overrun       <= |row_overrun;
    end
  end

  assign read_idle = &mid_idle;

endmodule
