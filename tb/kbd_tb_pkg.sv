// ============================================================================
// kbd_tb_pkg.sv : testbench word formats, limits and error count
// ============================================================================

`timescale 1ns/1ps

package kbd_tb_pkg;

  // ==========================================================================
  // Port words
  // ==========================================================================

  localparam int RX_W           = 116;
  localparam int RX_SUBC_LSB    = 96;
  localparam int CH_W           = 112;
  localparam int CH_SUBC_LSB    = 96;
  localparam int CH_COLUMN_LSB  = 108;
  localparam int CH_LAST_BIT    = 111;
  localparam int LLR_W          = 160;
  localparam int LLR_SUBC_LSB   = 144;
  localparam int LLR_SYMBOL_LSB = 156;
  localparam int NUM_LLRS       = 24;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int STIM_W        = 128;
  localparam int STIM_KIND_LSB = 124;
  localparam int STIM_DEPTH    = 4096;
  localparam int LLR_DEPTH     = 4096;

  localparam logic [3:0] KIND_CHANNEL    = 4'h1;
  localparam logic [3:0] KIND_VECTOR     = 4'h2;
  localparam logic [3:0] KIND_CLIP       = 4'h3;
  localparam logic [3:0] KIND_CORE_RESET = 4'h4;
  localparam logic [3:0] KIND_END        = 4'hF;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real HCLK_PERIOD_NS       = 2.0;
  localparam int  CORE_RESET_CYCLES    = 32;
  localparam int  FABRIC_RESET_CYCLES  = 16;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_ERRCNT  = 12'h00C;
  localparam logic [11:0] REG_VECCNT  = 12'h010;
  localparam logic [11:0] REG_LLRCNT  = 12'h014;
  localparam logic [11:0] REG_MATCNT  = 12'h018;
  localparam logic [11:0] REG_SCRATCH = 12'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h4B42_4401;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_1F01;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] HSIZE_WORD = 3'd2;

  typedef struct packed {
    logic        to_dut;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        check;
    logic        expect_error;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] id;
  } ahb_command_t;

  typedef struct packed {
    logic        error;
    logic [31:0] rdata;
  } ahb_result_t;

  // ==========================================================================
  // Error count
  // ==========================================================================

  localparam int ERROR_LIMIT = 20;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Idle core and its gated clocks
  // ==========================================================================

  // Set by the bench once the core has had no work for a while, and read by
  // the monitor bound into every clock gate.
  localparam int QUIET_REPORTS = 8;

  logic core_quiet       = 1'b0;
  int   quiet_cycles     = 0;
  int   quiet_gate_edges = 0;

  function automatic logic path_contains(string path, string part);
    for (int n = 0; n + part.len() <= path.len(); n++) begin
      if (path.substr(n, n + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift32, so that every simulator draws the same sequence for a seed
  function automatic logic [31:0] random_next(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] random_seed(int seed, int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (stream + 1);
    repeat (4) state = random_next(state);
    return state;
  endfunction

  // ==========================================================================
  // Word fields
  // ==========================================================================

  function automatic int rx_subcarrier(logic [RX_W-1:0] word);
    return int'(word[RX_SUBC_LSB +: 12]);
  endfunction

  function automatic int ch_subcarrier(logic [CH_W-1:0] word);
    return int'(word[CH_SUBC_LSB +: 12]);
  endfunction

  function automatic int ch_column(logic [CH_W-1:0] word);
    return int'(word[CH_COLUMN_LSB +: 2]);
  endfunction

  function automatic string llr_text(logic [LLR_W-1:0] word);
    return $sformatf("subcarrier %0d symbol %0d llrs %h", word[LLR_SUBC_LSB +: 12],
                     word[LLR_SYMBOL_LSB +: 4], word[143:0]);
  endfunction

endpackage
