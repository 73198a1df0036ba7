// ============================================================================
// kbd_qr_collect.sv : column collector, norms and column order
// ============================================================================

module kbd_qr_collect
  import kbd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // channel columns
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [CH_W-1:0] in_data,
  output logic            column_error,
  output logic            partial_drop,

  // pipeline side
  input  logic [3:0]      phase,
  input  logic            advance,
  output logic [23:0]     slot,
  output logic            frame_valid,
  output logic            frame_last,
  output logic [11:0]     frame_subcarrier,
  output logic [7:0]      frame_perm,
  output logic [1:0]      frame_exponent,
  output logic [33:0]     first_norm,
  output logic            busy
);

  // ==========================================================================
  // Column order
  // ==========================================================================

  logic [1:0]  count;
  logic [11:0] subcarrier;
  logic        fill;
  logic [1:0]  full;
  logic [1:0]  sorted;
  logic        rest;

  logic [1:0]  column;
  logic [11:0] beat_subcarrier;
  logic        beat_last;
  logic        accept;
  logic        in_order;
  logic        store;
  logic        complete;

  assign column          = in_data[CH_COLUMN_LSB +: 2];
  assign beat_subcarrier = in_data[CH_SUBC_LSB +: SUBC_W];
  assign beat_last       = in_data[CH_LAST_BIT];

  // A beat is taken at most every other cycle, which gives the norm two
  // cycles for its four antennas.
  assign in_ready = rst_n && !full[fill] && !rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest <= 1'b0;
    end else begin
      rest <= accept;
    end
  end

  // A beat out of order drops the partial matrix, and starts a new one if it
  // is column 0. A last mark that completes no matrix drops it as well.
  assign accept   = in_valid && in_ready;
  assign in_order = (column == count) && (count == 2'd0 || beat_subcarrier == subcarrier);
  assign store    = accept && (in_order || column == 2'd0);
  assign complete = accept && in_order && column == 2'd3;

  // error pulses, a cycle after the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_error <= 1'b0;
      partial_drop <= 1'b0;
    end else begin
      column_error <= accept && !in_order;
      partial_drop <= accept && beat_last && !complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (accept) begin
      if (complete || beat_last) begin
        count <= 2'd0;
      end else if (in_order) begin
        count <= count + 2'd1;
      end else if (column == 2'd0) begin
        count <= 2'd1;
      end else begin
        count <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && column == 2'd0) begin
      subcarrier <= beat_subcarrier;
    end
  end

  // ==========================================================================
  // Matrix buffers
  // ==========================================================================

  logic [95:0] columns [2][4];
  logic [11:0] buffer_subcarrier [2];
  logic        buffer_last [2];
  logic [25:0] norm [2][4];
  logic [7:0]  perm [2];
  logic [1:0]  exponent [2];
  logic [33:0] smallest [2];

  logic [95:0] beat;
  logic        beat_valid;
  logic        beat_buffer;
  logic [1:0]  beat_column;
  logic        beat_clk;

  // The beat register takes every accepted beat, so that its load does not
  // wait for the order check. Only the cycle after a stored beat reads it,
  // and no beat is accepted in that cycle.
  kbd_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= in_data[95:0];
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_buffer <= fill;
      beat_column <= column;
    end
    if (complete) begin
      buffer_subcarrier[fill] <= subcarrier;
      buffer_last[fill]       <= beat_last;
    end
  end

  // Each column register has its own clock gate in place of a load enable,
  // and holds the complement so that the inversion is paid once after the
  // read multiplexer.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic column_clk;

      logic [95:0] column_data;

      kbd_clock_gate u_gate (
        .clk     (clk),
        .enable  (beat_valid && beat_buffer == 1'(b) && beat_column == 2'(c)),
        .scan_en (scan_en),
        .gclk    (column_clk)
      );

      always_ff @(posedge column_clk) begin
        column_data <= ~beat;
      end

      assign columns[b][c] = column_data;
    end
  end

  // ==========================================================================
  // Column norms
  // ==========================================================================

  logic [22:0] square [4];
  logic [23:0] power [2];
  logic [23:0] power_low [2];
  logic        square_valid;
  logic        square_buffer;
  logic [1:0]  square_column;
  logic        power_valid;
  logic        power_buffer;
  logic [1:0]  power_column;
  logic        norm_write;
  logic        norm_buffer;
  logic [1:0]  norm_column;
  logic        norm_valid;
  logic [47:0] half;

  function automatic logic [22:0] square_of(logic [11:0] sample);
    return 23'($signed(sample) * $signed(sample));
  endfunction

  // antennas 0 and 1 in the first cycle after the beat, 2 and 3 in the next
  always_ff @(posedge clk) begin
    if (accept) begin
      half <= in_data[47:0];
    end else begin
      half <= beat[95:48];
    end
  end

  // squares and their sums in separate cycles
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      square[p] <= square_of(half[12*p +: 12]);
    end
    power[0]     <= 24'(square[0]) + 24'(square[1]);
    power[1]     <= 24'(square[2]) + 24'(square[3]);
    power_low[0] <= power[0];
    power_low[1] <= power[1];
    if (beat_valid) begin
      square_buffer <= beat_buffer;
      square_column <= beat_column;
    end
    if (square_valid) begin
      power_buffer <= square_buffer;
      power_column <= square_column;
    end
    if (power_valid) begin
      norm_buffer <= power_buffer;
      norm_column <= power_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      square_valid <= 1'b0;
      power_valid  <= 1'b0;
      norm_write   <= 1'b0;
      norm_valid   <= 1'b0;
    end else begin
      beat_valid   <= store;
      square_valid <= beat_valid;
      power_valid  <= square_valid;
      norm_write   <= power_valid;
      norm_valid   <= norm_write && norm_column == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_write) begin
      norm[norm_buffer][norm_column] <= 26'(power_low[0]) + 26'(power_low[1]) + 26'(power[0]) + 26'(power[1]);
    end
  end

  // ==========================================================================
  // Column order by norm
  // ==========================================================================

  logic [25:0] sort_norm [4];
  logic [1:0]  rank [4];
  logic [7:0]  sort_perm;
  logic [25:0] largest;
  logic [25:0] least;
  logic [1:0]  sort_exponent;

  // ties keep the lower column first
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sort_norm[c] = norm[norm_buffer][c];
    end
    for (int c = 0; c < 4; c++) begin
      rank[c] = 2'd0;
      for (int d = 0; d < 4; d++) begin
        if (d < c && sort_norm[d] <= sort_norm[c]) begin
          rank[c] = rank[c] + 2'd1;
        end
        if (d > c && sort_norm[d] < sort_norm[c]) begin
          rank[c] = rank[c] + 2'd1;
        end
      end
    end
    sort_perm = '0;
    largest   = '0;
    least     = '0;
    // Each field is written at a constant index, because Yosys turns a
    // variable part-select on the left into a negative-offset select, and
    // in its written netlist Verilator reads that select as zero.
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        if (rank[c] == 2'(r)) begin
          sort_perm[2*r +: 2] = 2'(c);
        end
      end
      if (rank[c] == 2'd3) begin
        largest = sort_norm[c];
      end
      if (rank[c] == 2'd0) begin
        least = sort_norm[c];
      end
    end
    if (largest[25:24] != 2'b0) begin
      sort_exponent = 2'd3;
    end else if (largest[23:22] != 2'b0) begin
      sort_exponent = 2'd2;
    end else if (largest[21:20] != 2'b0) begin
      sort_exponent = 2'd1;
    end else begin
      sort_exponent = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      perm[norm_buffer]     <= sort_perm;
      exponent[norm_buffer] <= sort_exponent;
      smallest[norm_buffer] <= {least, 8'b0};
    end
  end

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  logic next;
  logic streaming;
  logic stream_buffer;
  logic start;
  logic release_buffer;

  assign start          = advance && phase == 4'd15 && full[next] && sorted[next];
  assign release_buffer = advance && phase == 4'd14 && streaming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 1'b0;
      next          <= 1'b0;
      full          <= 2'b00;
      sorted        <= 2'b00;
      streaming     <= 1'b0;
      stream_buffer <= 1'b0;
    end else begin
      if (complete) begin
        fill       <= !fill;
        full[fill] <= 1'b1;
      end
      if (norm_valid) begin
        sorted[norm_buffer] <= 1'b1;
      end
      if (release_buffer) begin
        full[stream_buffer]   <= 1'b0;
        sorted[stream_buffer] <= 1'b0;
      end
      if (advance && phase == 4'd15) begin
        streaming     <= start;
        stream_buffer <= next;
      end
      if (start) begin
        next <= !next;
      end
    end
  end

  // ==========================================================================
  // Sorted stream
  // ==========================================================================

  logic [3:0] slot_index;
  logic       read_buffer;
  logic [1:0] read_column;

  assign slot_index  = phase + 4'd1;
  assign read_buffer = (phase == 4'd15) ? next : stream_buffer;
  assign read_column = perm[read_buffer][2*slot_index[3:2] +: 2];
  assign slot        = ~columns[read_buffer][read_column][24*slot_index[1:0] +: 24];

  assign frame_valid      = full[next] && sorted[next];
  assign frame_last       = buffer_last[next];
  assign frame_subcarrier = buffer_subcarrier[next];
  assign frame_perm       = perm[next];
  assign frame_exponent   = exponent[next];
  assign first_norm       = smallest[stream_buffer];

  assign busy = (count != 2'd0) || (full != 2'b00) || beat_valid || square_valid || power_valid || norm_write || norm_valid;

endmodule
