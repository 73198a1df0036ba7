// ============================================================================
// kbd_cand_list.sv : candidate list of final survivors per vector
// ============================================================================

module kbd_cand_list
  import kbd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // final survivors from the search
  input  logic                                  take,
  output logic                                  slot_free,
  input  logic                                  res_valid,
  input  logic [K-1:0]                          res_live,
  input  logic [K-1:0][PD_W-1:0]                res_pd,
  input  logic [K-1:0][$clog2(K)-1:0]           res_rank,
  input  logic [K-1:0][SYM_W-1:0]               res_sym,
  input  logic [K-1:0][20:0]                    res_path,
  input  logic [SUBC_W-1:0]                     res_subc,
  input  logic [SYMBOL_W-1:0]                   res_symbol,
  input  logic [SHIFT_W-1:0]                    res_shift,
  input  logic [EXP_W-1:0]                      res_exp,
  input  logic [2*NUM_LAYERS-1:0]               res_perm,

  // entries to the LLR former, in key order
  input  logic                                  llr_idle,
  output logic                                  entry_valid,
  output logic [$clog2(K)-1:0]                  entry_index,
  output logic [CAND_DATA_W-1:0]                entry_data
);

  localparam int RANK_W  = $clog2(K);
  localparam int SLOT_W  = $clog2(CAND_SLOTS);
  localparam int COUNT_W = $clog2(CAND_SLOTS + 1);
  localparam int META_W  = 16;

  logic [K-1:0]                 stage_live;
  logic [K-1:0][PD_W-1:0]       stage_pd;
  logic [K-1:0][RANK_W-1:0]     stage_rank;
  logic [K-1:0][SYM_W-1:0]      stage_sym;
  logic [K-1:0][20:0]           stage_path;
  logic [META_W-1:0]            stage_meta_first;
  logic [META_W-1:0]            stage_meta_second;

  logic                         draining;
  logic [RANK_W-1:0]            drain_index;
  logic [SLOT_W-1:0]            write_slot;
  logic                         reading;
  logic                         delivering;
  logic [RANK_W-1:0]            read_index;
  logic [SLOT_W-1:0]            read_slot;
  logic [COUNT_W-1:0]           slots_held;
  logic [COUNT_W-1:0]           slots_ready;

  logic                         ram_ce;
  logic                         ram_we;
  logic [CAND_ADDR_W-1:0]       ram_addr;
  logic [CAND_DATA_W-4:0]       ram_wdata;
  logic [CAND_DATA_W-1:0]       ram_rdata;
  logic                         read_issue;
  logic                         read_start;
  logic                         read_last;
  logic                         drain_last;
  logic [1:0]                   read_pipe;
  logic [1:0][RANK_W-1:0]       index_pipe;
  logic [CAND_DATA_W-4:0]       drain_word;
  logic [META_W-1:0]            drain_meta;

  // ==========================================================================
  // Staging
  // ==========================================================================

  // The survivors are copied whole, because the search overwrites them
  // before a large K has drained.
  always_ff @(posedge clk) begin
    if (res_valid) begin
      stage_live        <= res_live;
      stage_pd          <= res_pd;
      stage_rank        <= res_rank;
      stage_sym         <= res_sym;
      stage_path        <= res_path;
      stage_meta_first  <= {res_perm, res_exp, res_shift};
      stage_meta_second <= {res_symbol, res_subc};
    end
  end

  // ==========================================================================
  // Slot accounting
  // ==========================================================================

  // A slot is held from the vector's start of search until its last entry
  // has been read, and is ready once its last entry has been written.
  assign drain_last = draining && (drain_index == RANK_W'(K - 1));
  assign read_issue = reading && !draining;
  assign read_last  = read_issue && (read_index == RANK_W'(K - 1));
  assign read_start = !reading && !delivering && (slots_ready != '0) && llr_idle;
  assign slot_free  = (slots_held != COUNT_W'(CAND_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_held  <= '0;
      slots_ready <= '0;
      draining    <= 1'b0;
      drain_index <= '0;
      write_slot  <= '0;
      reading     <= 1'b0;
      delivering  <= 1'b0;
      read_index  <= '0;
      read_slot   <= '0;
    end else begin
      if (take && !read_last) begin
        slots_held <= slots_held + 1'b1;
      end else if (read_last && !take) begin
        slots_held <= slots_held - 1'b1;
      end
      if (drain_last && !read_start) begin
        slots_ready <= slots_ready + 1'b1;
      end else if (read_start && !drain_last) begin
        slots_ready <= slots_ready - 1'b1;
      end

      if (res_valid) begin
        draining    <= 1'b1;
        drain_index <= '0;
      end else if (draining) begin
        drain_index <= drain_index + 1'b1;
        if (drain_last) begin
          draining   <= 1'b0;
          write_slot <= (write_slot == SLOT_W'(CAND_SLOTS - 1)) ? '0 : write_slot + 1'b1;
        end
      end

      if (read_start) begin
        reading    <= 1'b1;
        delivering <= 1'b1;
        read_index <= '0;
      end else if (read_issue) begin
        read_index <= read_index + 1'b1;
        if (read_last) begin
          reading   <= 1'b0;
          read_slot <= (read_slot == SLOT_W'(CAND_SLOTS - 1)) ? '0 : read_slot + 1'b1;
        end
      end
      if (entry_valid && entry_index == RANK_W'(K - 1)) begin
        delivering <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================

  // Entry word: symbols of layers 0 to 7, PD, valid, then metadata in the
  // spare bits of entries 0 and 1. The top three bits are written as 0.
  assign drain_meta = (drain_index == RANK_W'(0)) ? stage_meta_first
                    : (drain_index == RANK_W'(1)) ? stage_meta_second
                    : '0;
  assign drain_word = {drain_meta, stage_live[drain_index], stage_pd[drain_index],
                       stage_path[stage_rank[drain_index]], stage_sym[drain_index]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= draining || read_issue;
    end
    ram_we <= draining;
    if (draining) begin
      ram_addr  <= CAND_ADDR_W'(K * int'(write_slot) + int'(drain_index));
      ram_wdata <= drain_word;
    end else begin
      ram_addr <= CAND_ADDR_W'(K * int'(read_slot) + int'(read_index));
    end
  end

  kbd_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({3'b000, ram_wdata}),
    .rdata (ram_rdata)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe   <= '0;
      entry_valid <= 1'b0;
    end else begin
      read_pipe   <= {read_pipe[0], read_issue};
      entry_valid <= read_pipe[1];
    end
    index_pipe  <= {index_pipe[0], read_index};
    entry_index <= index_pipe[1];
    entry_data  <= ram_rdata;
  end

endmodule
