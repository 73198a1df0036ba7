// ============================================================================
// kbd_merge_sort.sv : keeps the K best children of one layer
// ============================================================================

module kbd_merge_sort
  import kbd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // children of one group of parents
  input  logic                                  child_valid,
  input  logic [1:0]                            child_group,
  input  logic [K/4-1:0]                        child_live,
  input  logic [K/4-1:0][7:0][PD_W-1:0]         child_pd,

  // the parents' brackets for the next layer, a cycle after the children,
  // and that layer's coupling of the child's own symbol
  input  logic [K/4-1:0][16:0]                  parent_bracket,
  input  logic [7:0][14:0]                      couple_table,

  // the layer's survivors, in key order
  output logic                                  select_valid,
  output logic [K-1:0]                          surv_live,
  output logic [K-1:0][PD_W-1:0]                surv_pd,
  output logic [K-1:0][$clog2(K)-1:0]           surv_rank,
  output logic [K-1:0][SYM_W-1:0]               surv_sym,
  output logic [K-1:0][16:0]                    surv_b
);

  localparam int PARENTS     = K / 4;
  localparam int CHILDREN    = 8 * PARENTS;
  localparam int RANK_W      = $clog2(K);
  localparam int KEY_W       = PD_W + 1;
  localparam int B_W         = 17;
  localparam int ENTRY_W     = 1 + PD_W + RANK_W + SYM_W + B_W;
  localparam int GROUP_PAIRS = CHILDREN * (CHILDREN - 1) / 2;
  localparam int CHILD_W     = $clog2(CHILDREN);
  localparam int TRIANGLE    = K * (K + 1) / 2;
  localparam int LIST_PAIRS  = 6;
  localparam int MERGE_W     = $clog2(3 * K + 1);

  logic                                   g1_valid;
  logic [1:0]                             g1_group;
  logic [PARENTS-1:0]                     g1_live;
  logic [CHILDREN-1:0][PD_W-1:0]          g1_pd;
  logic [GROUP_PAIRS-1:0]                 g1_before;

  logic                                   g2_valid;
  logic [1:0]                             g2_group;
  logic [PARENTS-1:0]                     g2_live;
  logic [CHILDREN-1:0][PD_W-1:0]          g2_pd;
  logic [CHILDREN-1:0][CHILD_W-1:0]       g2_rank;
  logic [CHILDREN-1:0][B_W-1:0]           g2_b;

  logic [3:0][K-1:0][ENTRY_W-1:0]         list;
  logic                                   lists_full;
  logic [LIST_PAIRS*TRIANGLE-1:0]         f1_before;
  logic                                   f1_valid;
  logic [3:0][K-1:0][MERGE_W-1:0]         f2_rank;

  logic [GROUP_PAIRS-1:0]                 group_before;
  logic [CHILDREN-1:0][CHILD_W-1:0]       group_rank;
  logic [K-1:0][ENTRY_W-1:0]              group_list;
  logic [LIST_PAIRS*TRIANGLE-1:0]         merge_before;
  logic [3:0][K-1:0][MERGE_W-1:0]         merge_rank;
  logic [K-1:0][ENTRY_W-1:0]              merged;

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid     <= 1'b0;
      g2_valid     <= 1'b0;
      lists_full   <= 1'b0;
      f1_valid     <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      g1_valid     <= child_valid;
      g2_valid     <= g1_valid;
      lists_full   <= g2_valid && (g2_group == 2'd3);
      f1_valid     <= lists_full;
      select_valid <= f1_valid;
    end
  end

  // ==========================================================================
  // Group sort: compare every pair of children
  // ==========================================================================

  // Children are numbered parent-major, so a tie in the partial distance
  // goes to the lower number, as the key (PD, parent rank, m) requires.
  always_comb begin
    for (int x = 0; x < CHILDREN; x++) begin
      for (int y = x + 1; y < CHILDREN; y++) begin
        group_before[group_pair(x, y)] = child_key(child_live[x/8], child_pd[x/8][x%8])
                                      <= child_key(child_live[y/8], child_pd[y/8][y%8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    g1_group  <= child_group;
    g1_live   <= child_live;
    g1_pd     <= child_pd;
    g1_before <= group_before;
  end

  // ==========================================================================
  // Group sort: rank of each child
  // ==========================================================================

  always_comb begin
    for (int x = 0; x < CHILDREN; x++) begin
      group_rank[x] = '0;
      for (int y = 0; y < CHILDREN; y++) begin
        if (y < x) begin
          group_rank[x] = group_rank[x] + CHILD_W'(g1_before[group_pair(y, x)]);
        end else if (y > x) begin
          group_rank[x] = group_rank[x] + CHILD_W'(!g1_before[group_pair(x, y)]);
        end
      end
    end
  end

  // b of the next layer for each child: the parent's bracket and the
  // coupling of the child's symbol
  always_ff @(posedge clk) begin
    g2_group <= g1_group;
    g2_live  <= g1_live;
    g2_pd    <= g1_pd;
    g2_rank  <= group_rank;
    for (int x = 0; x < CHILDREN; x++) begin
      g2_b[x] <= B_W'(signed'(parent_bracket[x/8])) + B_W'(signed'(couple_table[x%8]));
    end
  end

  // ==========================================================================
  // Group sort: the K best children of the group
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < K; slot++) begin
      group_list[slot] = '0;
      for (int x = 0; x < CHILDREN; x++) begin
        if (g2_rank[x] == CHILD_W'(slot)) begin
          group_list[slot] = group_list[slot]
                           | {g2_live[x/8], g2_pd[x], RANK_W'(PARENTS * int'(g2_group) + x / 8), SYM_W'(x % 8), g2_b[x]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (g2_valid) begin
      list[g2_group] <= group_list;
    end
  end

  // ==========================================================================
  // Merge: compare the four sorted lists
  // ==========================================================================

  // Only pairs with i + j < K are compared. An entry that more than K - i
  // entries of another list precede can not survive, so its count may
  // saturate there. On a tie the lower list wins, because its parents rank
  // higher.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        for (int i = 0; i < K; i++) begin
          for (int j = 0; j < K - i; j++) begin
            merge_before[TRIANGLE * list_pair(a, b) + triangle(i, j)] =
              entry_key(list[a][i]) <= entry_key(list[b][j]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    f1_before <= merge_before;
  end

  // ==========================================================================
  // Merge: rank of each entry
  // ==========================================================================

  always_comb begin
    logic [K-1:0] ahead;
    for (int a = 0; a < 4; a++) begin
      for (int i = 0; i < K; i++) begin
        merge_rank[a][i] = MERGE_W'(i);
        for (int b = 0; b < 4; b++) begin
          ahead = '0;
          for (int j = 0; j < K - i; j++) begin
            if (b < a) begin
              ahead[j] = f1_before[TRIANGLE * list_pair(b, a) + triangle(j, i)];
            end else if (b > a) begin
              ahead[j] = !f1_before[TRIANGLE * list_pair(a, b) + triangle(i, j)];
            end
          end
          merge_rank[a][i] = merge_rank[a][i] + thermometer_count(ahead);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    f2_rank <= merge_rank;
  end

  // ==========================================================================
  // Merge: place the K best
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < K; slot++) begin
      merged[slot] = '0;
      for (int a = 0; a < 4; a++) begin
        for (int i = 0; i <= slot; i++) begin
          if (f2_rank[a][i] == MERGE_W'(slot)) begin
            merged[slot] = merged[slot] | list[a][i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < K; slot++) begin
      {surv_live[slot], surv_pd[slot], surv_rank[slot], surv_sym[slot], surv_b[slot]} = merged[slot];
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // an invalid entry sorts after every valid one
  function automatic logic [KEY_W-1:0] child_key(input logic live, input logic [PD_W-1:0] pd);
    return {!live, pd};
  endfunction

  function automatic logic [KEY_W-1:0] entry_key(input logic [ENTRY_W-1:0] entry);
    return {!entry[ENTRY_W-1], entry[ENTRY_W-2 -: PD_W]};
  endfunction

  function automatic int group_pair(input int x, input int y);
    return x * CHILDREN - x * (x + 1) / 2 + (y - x - 1);
  endfunction

  function automatic int list_pair(input int a, input int b);
    return a * 4 - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  function automatic int triangle(input int i, input int j);
    return i * K - i * (i - 1) / 2 + j;
  endfunction

  // The bits come from a sorted list, so they read 1...10...0 and the count
  // is the position of the last 1.
  function automatic logic [MERGE_W-1:0] thermometer_count(input logic [K-1:0] bits);
    logic [MERGE_W-1:0] count;
    logic [K:0]         padded;
    padded = {1'b0, bits};
    count  = '0;
    for (int j = 0; j < K; j++) begin
      if (padded[j] && !padded[j+1]) begin
        count = count | MERGE_W'(j + 1);
      end
    end
    return count;
  endfunction

endmodule
