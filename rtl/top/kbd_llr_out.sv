// ============================================================================
// kbd_llr_out.sv : LLR port register and skid register
// ============================================================================

module kbd_llr_out
  import kbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  ports_live_next,

  // from the gather, always accepted
  input  logic                  in_valid,
  input  logic [LLR_WORD_W-1:0] in_data,
  output logic                  out_free,

  // LLR port
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [LLR_WORD_W-1:0] llr_data,
  output logic                  llr_sent
);

  logic                  ports_live;
  logic                  send;
  logic                  main_load;
  logic                  skid_load;
  logic                  skid_valid;
  logic [LLR_WORD_W-1:0] skid_data;
  logic                  main_clk;
  logic                  skid_clk;

  // ==========================================================================
  // Port register and skid register
  // ==========================================================================

  // own copy of the port release
  always_ff @(posedge clk) begin
    ports_live <= ports_live_next;
  end

  // llr_ready arrives late in the cycle, so it feeds only the D inputs of
  // llr_valid, out_free and llr_sent. The port register reloads only while
  // llr_valid is low, which keeps llr_ready off both clock-gate enables.
  assign send      = llr_valid & llr_ready;
  assign main_load = ~llr_valid & (skid_valid | in_valid);
  assign skid_load = in_valid & (llr_valid | skid_valid);

  // The gather holds a credit for each register, so an arriving word always
  // finds room. out_free and llr_sent are equal flops, because the gather
  // and the status unit that read them stand far apart.
  always_ff @(posedge clk) begin
    if (!ports_live) begin
      llr_valid  <= 1'b0;
      skid_valid <= 1'b0;
      out_free   <= 1'b0;
      llr_sent   <= 1'b0;
    end else begin
      llr_valid  <= main_load | (llr_valid & ~llr_ready);
      skid_valid <= skid_load | (skid_valid & llr_valid);
      out_free   <= send;
      llr_sent   <= send;
    end
  end

  kbd_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (main_clk)
  );

  kbd_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    llr_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
