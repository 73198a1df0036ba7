// ============================================================================
// kbd_chan_pair.sv : one facing pair of channel-store macros
// ============================================================================

module kbd_chan_pair
  import kbd_pkg::*;
(
  input  logic                   clk,

  // macro controls, shared by every pair
  input  logic [1:0]             bank_ce,
  input  logic                   write_en,
  input  logic [CHAN_ADDR_W-1:0] addr,

  // write chain, moving west
  input  logic                   stage_shift_next,
  input  logic [CHAN_DATA_W-1:0] stage_in,
  output logic [CHAN_DATA_W-1:0] stage_out,

  // read chain, moving east
  input  logic                   read_bank_load,
  input  logic                   read_bank_next,
  input  logic                   chain_load_next,
  input  logic                   chain_shift_next,
  input  logic [CHAN_DATA_W-1:0] chain_in,
  output logic [CHAN_DATA_W-1:0] chain_out
);

  logic [CHAN_DATA_W-1:0] bank0_rdata;
  logic [CHAN_DATA_W-1:0] bank1_rdata;
  logic [CHAN_DATA_W-1:0] bank0_out;
  logic [CHAN_DATA_W-1:0] bank1_out;
  logic                   stage_shift;
  logic                   read_bank;
  logic                   chain_load;
  logic                   chain_shift;

  // Chain controls
  // Each pair keeps its own copy of the enables beside the 128 registers
  // that they load, because the strips between the store and the datapath
  // hold no cells and a shared enable could not be buffered across them.
  always_ff @(posedge clk) begin
    stage_shift <= stage_shift_next;
    chain_load  <= chain_load_next;
    chain_shift <= chain_shift_next;
    if (read_bank_load) begin
      read_bank <= read_bank_next;
    end
  end

  // write staging
  always_ff @(posedge clk) begin
    if (stage_shift) begin
      stage_out <= stage_in;
    end
  end

  // macros
  kbd_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (write_en),
    .addr  (addr),
    .wdata (stage_out),
    .rdata (bank0_rdata)
  );

  kbd_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (write_en),
    .addr  (addr),
    .wdata (stage_out),
    .rdata (bank1_rdata)
  );

  // Output registers load every cycle. The macro holds rd_out while its
  // enable is low, so the word stays put until the chain takes it.
  always_ff @(posedge clk) begin
    bank0_out <= bank0_rdata;
    bank1_out <= bank1_rdata;
  end

  // bank mux and read chain
  always_ff @(posedge clk) begin
    if (chain_load) begin
      chain_out <= read_bank ? bank1_out : bank0_out;
    end else if (chain_shift) begin
      chain_out <= chain_in;
    end
  end

endmodule
