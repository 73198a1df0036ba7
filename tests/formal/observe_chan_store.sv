// ============================================================================
// observe_chan_store.sv : channel store as the engine reads it
// ============================================================================

module observe_chan_store
  import kbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_valid,
  input  logic [QR_ADDR_W-1:0]   write_addr,
  input  logic [QR_W-1:0]        write_data,
  output logic                   write_done,
  input  logic                   read_req,
  input  logic [QR_ADDR_W-1:0]   read_addr,
  output logic                   read_ack,
  output logic                   beat_valid,
  output logic [1:0]             beat_index,
  output logic [CHAN_DATA_W-1:0] beat_seen
);

  logic [CHAN_DATA_W-1:0] beat_data;
  logic                   started;

  kbd_chan_store u_store (.*);

  // the Q H y stage reads beat_data only with beat_valid
  assign beat_seen = beat_valid ? beat_data : '0;

  // reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule
