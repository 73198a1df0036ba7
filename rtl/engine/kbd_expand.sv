// ============================================================================
// kbd_expand.sv : children's partial distances for one group of parents
// ============================================================================

module kbd_expand
  import kbd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // parents issued this cycle
  input  logic                                  issue_valid,
  input  logic [1:0]                            issue_group,
  input  logic [2:0]                            layer,
  input  logic [K/4-1:0]                        parent_live,
  input  logic [K/4-1:0][PD_W-1:0]              parent_pd,
  input  logic [K/4-1:0][$clog2(K)-1:0]         parent_rank,
  input  logic [K/4-1:0][SYM_W-1:0]             parent_sym,
  input  logic [K/4-1:0][16:0]                  parent_b,

  // layer tables
  input  logic [K-1:0][20:0]                    path_table,
  input  logic [7:0][15:0]                      level_table,
  input  logic [7:2][11:0]                      coef,
  input  logic [16:0]                           base,

  // children, three cycles after issue
  output logic                                  child_valid,
  output logic [1:0]                            child_group,
  output logic [K/4-1:0]                        child_live,
  output logic [K/4-1:0][7:0][PD_W-1:0]         child_pd,

  // brackets and paths for the next layer, registered four cycles after
  // issue
  output logic                                  next_valid,
  output logic [1:0]                            next_group,
  output logic [K/4-1:0][16:0]                  next_bracket,
  output logic [K/4-1:0][20:0]                  next_path
);

  localparam int PARENTS = K / 4;
  localparam int DIST_W  = 18;
  localparam int SQ_W    = 24;
  localparam int TOTAL_W = PD_W + INC_SHIFT + 1;

  // 4095 squared, the increment of a clamped distance
  localparam logic [SQ_W-1:0] SQUARE_LIMIT = SQ_W'(DIST_LIMIT * DIST_LIMIT);

  logic                                   x1_valid;
  logic [1:0]                             x1_group;
  logic [PARENTS-1:0]                     x1_live;
  logic [PARENTS-1:0][PD_W-1:0]           x1_pd;
  logic [PARENTS-1:0][7:0][DIST_W-1:0]    x1_dist;

  logic                                   x2_valid;
  logic [1:0]                             x2_group;
  logic [PARENTS-1:0]                     x2_live;
  logic [PARENTS-1:0][PD_W-1:0]           x2_pd;
  logic [PARENTS-1:0][7:0][SQ_W-1:0]      x2_sum;
  logic [PARENTS-1:0][7:0][SQ_W-1:1]      x2_carry;

  logic                                   b1_valid;
  logic [1:0]                             b1_group;
  logic [PARENTS-1:0][20:0]               b1_path;
  logic                                   b2_valid;
  logic [1:0]                             b2_group;
  logic [PARENTS-1:0][20:0]               b2_path;
  logic [PARENTS-1:0][7:2][14:0]          b2_prod;
  logic                                   b3_valid;
  logic [1:0]                             b3_group;
  logic [PARENTS-1:0][20:0]               b3_path;
  logic [PARENTS-1:0][17:0]               b3_upper;
  logic [PARENTS-1:0][17:0]               b3_lower;
  logic [PARENTS-1:0][16:0]               bracket;

  logic [PARENTS-1:0][7:0][SQ_W-1:0]      square_sum;
  logic [PARENTS-1:0][7:0][SQ_W-1:0]      square_carry;
  logic [PARENTS-1:0][7:0][PD_W-1:0]      next_pd;

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid    <= 1'b0;
      x2_valid    <= 1'b0;
      child_valid <= 1'b0;
      b1_valid    <= 1'b0;
      b2_valid    <= 1'b0;
      b3_valid    <= 1'b0;
      next_valid  <= 1'b0;
    end else begin
      x1_valid    <= issue_valid;
      x2_valid    <= x1_valid;
      child_valid <= x2_valid;
      b1_valid    <= issue_valid;
      b2_valid    <= b1_valid;
      b3_valid    <= b2_valid;
      next_valid  <= b3_valid;
    end
  end

  // ==========================================================================
  // Distances to the eight levels
  // ==========================================================================

  // d = b - R_ii * level(m), where b came with the parent
  always_ff @(posedge clk) begin
    x1_group <= issue_group;
    x1_live  <= parent_live;
    x1_pd    <= parent_pd;
    for (int j = 0; j < PARENTS; j++) begin
      for (int m = 0; m < 8; m++) begin
        x1_dist[j][m] <= DIST_W'(signed'(parent_b[j])) + DIST_W'(signed'(level_table[m]));
      end
    end
  end

  // ==========================================================================
  // Squares in carry-save form
  // ==========================================================================

  always_comb begin
    for (int j = 0; j < PARENTS; j++) begin
      for (int m = 0; m < 8; m++) begin
        square_clamped(x1_dist[j][m], square_sum[j][m], square_carry[j][m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    x2_group <= x1_group;
    x2_live  <= x1_live;
    x2_pd    <= x1_pd;
    x2_sum   <= square_sum;
    for (int j = 0; j < PARENTS; j++) begin
      for (int m = 0; m < 8; m++) begin
        x2_carry[j][m] <= square_carry[j][m][SQ_W-1:1];
      end
    end
  end

  // ==========================================================================
  // Partial distances
  // ==========================================================================

  always_comb begin
    for (int j = 0; j < PARENTS; j++) begin
      for (int m = 0; m < 8; m++) begin
        next_pd[j][m] = add_increment(x2_pd[j], x2_sum[j][m], {x2_carry[j][m], 1'b0});
      end
    end
  end

  always_ff @(posedge clk) begin
    child_group <= x2_group;
    child_live  <= x2_live;
    child_pd    <= next_pd;
  end

  // ==========================================================================
  // Brackets for the next layer
  // ==========================================================================

  // The parent's full path: its own parent's path and its own symbol.
  // The symbol field is written at a constant index, because Yosys turns a
  // variable part-select on the left into a negative-offset select, and
  // in its written netlist Verilator reads that select as zero.
  always_ff @(posedge clk) begin
    b1_group <= issue_group;
    for (int j = 0; j < PARENTS; j++) begin
      b1_path[j] <= path_table[parent_rank[j]];
      for (int l = 0; l < 7; l++) begin
        if (layer == 3'(l)) begin
          b1_path[j][3*l +: 3] <= parent_sym[j];
        end
      end
    end
  end

  // coef[l] * m_l, where coef holds row (i - 1) of Rr from column i + 1 on.
  // Column 1 never enters a bracket.
  always_ff @(posedge clk) begin
    b2_group <= b1_group;
    b2_path  <= b1_path;
    for (int j = 0; j < PARENTS; j++) begin
      for (int l = 2; l < 8; l++) begin
        b2_prod[j][l] <= 15'(signed'(coef[l]) * signed'({1'b0, b1_path[j][3*(l-1) +: 3]}));
      end
    end
  end

  always_ff @(posedge clk) begin
    b3_group <= b2_group;
    b3_path  <= b2_path;
    for (int j = 0; j < PARENTS; j++) begin
      b3_upper[j] <= 18'(signed'(b2_prod[j][2])) + 18'(signed'(b2_prod[j][3]))
                   + 18'(signed'(b2_prod[j][4]));
      b3_lower[j] <= 18'(signed'(b2_prod[j][5])) + 18'(signed'(b2_prod[j][6]))
                   + 18'(signed'(b2_prod[j][7]));
    end
  end

  // base = z(i - 1) + 7 * sum(coef), so bracket = base - 2 * sum(coef * m)
  always_comb begin
    for (int j = 0; j < PARENTS; j++) begin
      bracket[j] = 17'(signed'(base)) - 17'(signed'({b3_upper[j], 1'b0})) - 17'(signed'({b3_lower[j], 1'b0}));
    end
  end

  always_ff @(posedge clk) begin
    next_group   <= b3_group;
    next_path    <= b3_path;
    next_bracket <= bracket;
  end

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic [SQ_W-1:0] square_row(input logic [11:0] value, input int row);
    logic [SQ_W-1:0] result;
    result = '0;
    if (value[row]) begin
      result[2*row] = 1'b1;
      for (int col = row + 1; col < 12; col++) begin
        result[row+col+1] = value[col];
      end
    end
    return result;
  endfunction

  function automatic void compress(input  logic [SQ_W-1:0] a,
                                   input  logic [SQ_W-1:0] b,
                                   input  logic [SQ_W-1:0] c,
                                   output logic [SQ_W-1:0] sum,
                                   output logic [SQ_W-1:0] carry);
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Squares clamp(d, -4095, 4095) into two words whose sum is the square.
  // A negative d is squared through its ones' complement u = -d - 1, as
  // u * u + 2u + 1, so no negation adder is needed. Rows r and r + 7 of the
  // folded squarer do not overlap and share one word, leaving eight words
  // for a four-level tree.
  function automatic void square_clamped(input  logic [DIST_W-1:0] distance,
                                         output logic [SQ_W-1:0]   sum,
                                         output logic [SQ_W-1:0]   carry);
    logic                     negative;
    logic                     in_range;
    logic [11:0]              mag;
    logic [7:0][SQ_W-1:0]     rows;
    logic [5:0][SQ_W-1:0]     level1;
    logic [3:0][SQ_W-1:0]     level2;
    logic [2:0][SQ_W-1:0]     level3;

    negative = distance[DIST_W-1];
    in_range   = negative ? ((&distance[DIST_W-2:12]) && (|distance[11:0])) : !(|distance[DIST_W-2:12]);
    mag      = negative ? ~distance[11:0] : distance[11:0];

    for (int r = 0; r < 5; r++) begin
      rows[r] = square_row(mag, r) | square_row(mag, r + 7);
    end
    rows[5] = square_row(mag, 5);
    rows[6] = square_row(mag, 6);
    rows[7] = negative ? SQ_W'({mag, 1'b1}) : '0;

    compress(rows[0], rows[1], rows[2], level1[0], level1[1]);
    compress(rows[3], rows[4], rows[5], level1[2], level1[3]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    level3[2] = level2[3];
    compress(level3[0], level3[1], level3[2], sum, carry);

    if (!in_range) begin
      sum   = SQUARE_LIMIT;
      carry = '0;
    end
  endfunction

  // min(pd + floor(square / 64), PD_MAX). The sum words are added whole
  // before the shift, because their low bits carry into the increment.
  function automatic logic [PD_W-1:0] add_increment(input logic [PD_W-1:0] pd,
                                                    input logic [SQ_W-1:0] sum,
                                                    input logic [SQ_W-1:0] carry);
    logic [TOTAL_W-1:0] total;
    total = {1'b0, pd, {INC_SHIFT{1'b0}}} + TOTAL_W'(sum) + TOTAL_W'(carry);
    return total[TOTAL_W-1] ? PD_W'(PD_MAX) : total[INC_SHIFT +: PD_W];
  endfunction

endmodule
