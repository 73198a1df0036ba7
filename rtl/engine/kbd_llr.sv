// ============================================================================
// kbd_llr.sv : max-log LLRs from the final survivors
// ============================================================================

module kbd_llr
  import kbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CLIP_W-1:0]      cfg_clip,

  // entries from the candidate list, in key order
  input  logic                   entry_valid,
  input  logic [$clog2(K)-1:0]   entry_index,
  input  logic [CAND_DATA_W-1:0] entry_data,
  output logic                   idle,
  output logic                   busy,

  // to the output buffer
  input  logic                   word_full,
  output logic                   word_push,
  output logic [LLR_WORD_W-1:0]  word_data
);

  localparam int RANK_W = $clog2(K);
  localparam int BITS   = NUM_LLRS;

  logic                          in_progress;
  logic                          word_ready;

  logic [PD_W-1:0]               best_pd;
  logic [BITS-1:0]               best_bits;
  logic [2*NUM_LAYERS-1:0]       perm;
  logic [EXP_W-1:0]              exponent;
  logic [SHIFT_W-1:0]            shift;
  logic [CLIP_W-1:0]             clip;
  logic [SUBC_W-1:0]             subc;
  logic [SYMBOL_W-1:0]           symbol;

  logic                          a_valid;
  logic                          a_live;
  logic                          a_last;
  logic [PD_W-1:0]               a_diff;
  logic [BITS-1:0]               a_bits;

  logic                          b_valid;
  logic                          b_live;
  logic                          b_last;
  logic [CLIP_W-1:0]             b_pos;
  logic [CLIP_W-1:0]             b_neg;
  logic [BITS-1:0]               b_bits;

  logic [BITS-1:0]               found;
  logic [BITS-1:0][LLR_W-1:0]    llr;

  logic [BITS-1:0]               entry_bits;
  logic                          entry_first;
  logic [CLIP_W:0]               floor_mag;
  logic [CLIP_W:0]               ceil_mag;
  logic [NUM_LAYERS-1:0][6*LLR_W-1:0] by_layer;

  // ==========================================================================
  // Hypothesis bits of an entry
  // ==========================================================================

  // Sorted position p holds m of real layers 2p (I) and 2p + 1 (Q). Bits
  // 0 to 2 are the Gray code of m_I and bits 3 to 5 that of m_Q.
  always_comb begin
    for (int p = 0; p < NUM_LAYERS; p++) begin
      entry_bits[6*p +: 3]   = gray(entry_data[6*p +: 3]);
      entry_bits[6*p+3 +: 3] = gray(entry_data[6*p+3 +: 3]);
    end
  end

  assign entry_first = entry_valid && (entry_index == '0);

  // ==========================================================================
  // Control
  // ==========================================================================

  assign idle      = !in_progress;
  assign busy      = in_progress || entry_valid;
  assign word_push = word_ready && !word_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_progress <= 1'b0;
      word_ready  <= 1'b0;
      a_valid     <= 1'b0;
      b_valid     <= 1'b0;
    end else begin
      a_valid <= entry_valid && !entry_first;
      b_valid <= a_valid;
      if (entry_first) begin
        in_progress <= 1'b1;
      end
      if (b_valid && b_last) begin
        word_ready <= 1'b1;
      end
      if (word_push) begin
        word_ready  <= 1'b0;
        in_progress <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Best entry and metadata
  // ==========================================================================

  // Entries arrive in key order, so the first entry holds the smallest PD
  // for its own value of every bit.
  always_ff @(posedge clk) begin
    if (entry_first) begin
      best_pd   <= entry_data[24 +: PD_W];
      best_bits <= entry_bits;
      {perm, exponent, shift} <= entry_data[45 +: 16];
      clip      <= cfg_clip;
    end
    if (entry_valid && entry_index == RANK_W'(1)) begin
      {symbol, subc} <= entry_data[45 +: 16];
    end
  end

  // ==========================================================================
  // Counter-hypothesis distances
  // ==========================================================================

  always_ff @(posedge clk) begin
    a_live <= entry_data[44];
    a_last <= (entry_index == RANK_W'(K - 1));
    a_diff <= entry_data[24 +: PD_W] - best_pd;
    a_bits <= entry_bits;
  end

  // L = (diff * 2^(2 e_r)) >> shift, floored for a positive LLR and
  // ceiled in magnitude for a negative one, then clipped.
  always_comb begin
    logic signed [6:0] net;
    logic [4:0]        right;
    logic [5:0]        capped;
    logic [11:0]       wide;
    logic [PD_W-1:0]   quotient;
    logic              remainder;
    net       = 7'(signed'({1'b0, exponent, 1'b0})) - 7'(signed'({1'b0, shift}));
    right     = 5'(-net);
    capped     = (|a_diff[PD_W-1:6]) ? 6'd63 : a_diff[5:0];
    wide      = 12'(capped) << ((net > 7'sd6) ? 3'd6 : net[2:0]);
    quotient  = a_diff >> right;
    remainder = |(a_diff & ((PD_W'(1) << right) - 1'b1));
    if (net >= 0) begin
      floor_mag = (|wide[11:5]) ? 6'd32 : wide[5:0];
      ceil_mag  = floor_mag;
    end else begin
      floor_mag = (|quotient[PD_W-1:5]) ? 6'd32 : quotient[5:0];
      ceil_mag  = (|quotient[PD_W-1:5]) ? 6'd32 : quotient[5:0] + 6'(remainder);
    end
  end

  always_ff @(posedge clk) begin
    b_live <= a_live;
    b_last <= a_last;
    b_bits <= a_bits;
    b_pos  <= (floor_mag > 6'(clip)) ? clip : floor_mag[CLIP_W-1:0];
    b_neg  <= (ceil_mag > 6'(clip)) ? clip : ceil_mag[CLIP_W-1:0];
  end

  // ==========================================================================
  // LLR update
  // ==========================================================================

  // The first entry whose bit differs from the best entry's gives the
  // counter-hypothesis. Bits that never differ keep the full clip value.
  always_ff @(posedge clk) begin
    for (int t = 0; t < BITS; t++) begin
      if (entry_first) begin
        found[t] <= 1'b0;
        llr[t]   <= entry_bits[t] ? -LLR_W'(cfg_clip) : LLR_W'(cfg_clip);
      end else if (b_valid && b_live && !found[t] && (b_bits[t] != best_bits[t])) begin
        found[t] <= 1'b1;
        llr[t]   <= best_bits[t] ? -LLR_W'(b_neg) : LLR_W'(b_pos);
      end
    end
  end

  // ==========================================================================
  // Output word
  // ==========================================================================

  // LLR n = 6 * perm[p] + b
  always_comb begin
    by_layer = '0;
    for (int p = 0; p < NUM_LAYERS; p++) begin
      by_layer[perm[2*p +: 2]] = llr[6*p +: 6];
    end
  end

  assign word_data = {symbol, subc, by_layer};

  function automatic logic [2:0] gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

endmodule
