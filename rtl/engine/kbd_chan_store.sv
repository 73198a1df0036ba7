// ============================================================================
// kbd_chan_store.sv : channel store of two banks of four macros
// ============================================================================

module kbd_chan_store
  import kbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // QR word writes
  input  logic                   write_valid,
  input  logic [QR_ADDR_W-1:0]   write_addr,
  input  logic [QR_W-1:0]        write_data,
  output logic                   write_done,

  // vector reads
  input  logic                   read_req,
  input  logic [QR_ADDR_W-1:0]   read_addr,
  output logic                   read_ack,
  output logic                   beat_valid,
  output logic [1:0]             beat_index,
  output logic [CHAN_DATA_W-1:0] beat_data
);

  localparam int PAIRS = CHAN_MACROS / 2;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_WRITE,
    OP_READ
  } op_t;

  op_t                              op;
  logic [2:0]                       step;
  logic [1:0]                       bank_ce;
  logic                             write_en;
  logic [CHAN_ADDR_W-1:0]           addr;
  logic [CHAN_DATA_W-1:0]           write_bus;
  logic [1:0]                       write_slice;
  logic                             stage_shift_next;
  logic                             chain_load_next;
  logic                             chain_shift_next;
  logic                             read_bank_load;
  logic [PAIRS:0][CHAN_DATA_W-1:0]  stage;
  logic [PAIRS:0][CHAN_DATA_W-1:0]  chain;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Both chains move one pair per cycle, so that no wire of the 128-bit
  // words spans more than one pair. A write shifts its four slices west,
  // last slice first, and commits the bank in its sixth cycle. A read takes
  // the bank in its second cycle, loads every pair's chain register in its
  // fourth and shifts the word east to pair 0, which returns the four beats
  // from the fifth cycle. Operations never overlap, and a write waiting at
  // the same time as a read goes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op          <= OP_IDLE;
      step        <= '0;
      bank_ce     <= '0;
      write_en    <= 1'b0;
      beat_valid  <= 1'b0;
    end else begin
      bank_ce     <= '0;
      beat_valid  <= 1'b0;
      case (op)
        OP_IDLE: begin
          step <= '0;
          if (write_valid) begin
            op <= OP_WRITE;
          end else if (read_req) begin
            op       <= OP_READ;
            bank_ce  <= {read_addr[8], !read_addr[8]};
            write_en <= 1'b0;
          end
        end
        OP_WRITE: begin
          step <= step + 1'b1;
          if (step == 3'd3) begin
            bank_ce  <= {write_addr[8], !write_addr[8]};
            write_en <= 1'b1;
          end
          if (step == 3'd4) begin
            op       <= OP_IDLE;
            write_en <= 1'b0;
          end
        end
        default: begin
          step <= step + 1'b1;
          if (step >= 3'd2 && step <= 3'd5) begin
            beat_valid <= 1'b1;
          end
          if (step == 3'd6) begin
            op <= OP_IDLE;
          end
        end
      endcase
    end
  end

  // Chain enables for the next cycle, registered in each pair
  assign stage_shift_next = rst_n && ((op == OP_IDLE && write_valid) || (op == OP_WRITE && step < 3'd3));
  assign chain_load_next  = rst_n && op != OP_IDLE && op != OP_WRITE && step == 3'd1;
  assign chain_shift_next = rst_n && op != OP_IDLE && op != OP_WRITE && step >= 3'd2 && step <= 3'd4;
  assign read_bank_load   = op == OP_IDLE && !write_valid;

  assign read_ack   = (op == OP_IDLE) && !write_valid && read_req;
  assign write_done = (op == OP_WRITE) && (step == 3'd4);

  // ==========================================================================
  // Address, bank and write bus registers
  // ==========================================================================

  assign write_slice = (op == OP_IDLE) ? 2'd3 : 2'd2 - step[1:0];

  always_ff @(posedge clk) begin
    if (op == OP_IDLE) begin
      if (write_valid) begin
        addr <= write_addr[CHAN_ADDR_W-1:0];
      end else begin
        addr <= read_addr[CHAN_ADDR_W-1:0];
      end
    end
    if (op == OP_IDLE || (op == OP_WRITE && step < 3'd3)) begin
      write_bus <= write_data[CHAN_DATA_W * write_slice +: CHAN_DATA_W];
    end
    beat_index <= step[1:0] - 2'd2;
  end

  // ==========================================================================
  // Facing pairs
  // ==========================================================================

  assign stage[0]     = write_bus;
  assign chain[PAIRS] = '0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    kbd_chan_pair u_pair (
      .clk              (clk),
      .bank_ce          (bank_ce),
      .write_en         (write_en),
      .addr             (addr),
      .stage_shift_next (stage_shift_next),
      .stage_in         (stage[pair]),
      .stage_out        (stage[pair+1]),
      .read_bank_load   (read_bank_load),
      .read_bank_next   (read_addr[8]),
      .chain_load_next  (chain_load_next),
      .chain_shift_next (chain_shift_next),
      .chain_in         (chain[pair+1]),
      .chain_out        (chain[pair])
    );
  end

  assign beat_data = chain[0];

endmodule
