// ============================================================================
// kbd_set_ctrl.sv : channel port and estimate-set ordering
// ============================================================================

module kbd_set_ctrl
  import kbd_pkg::*;
(
  input  logic            clk,
  input  logic            scan_en,
  input  logic            ports_live_next,
  input  logic            run,

  // channel-estimate port
  input  logic            ch_valid,
  output logic            ch_ready,
  input  logic [CH_W-1:0] ch_data,

  // columns to the QR unit
  output logic            column_valid,
  input  logic            column_ready,
  output logic [CH_W-1:0] column_data,

  // vector side
  output logic            accept_allow,
  input  logic            rx_empty,
  input  logic            vec_credits_full,
  input  logic            read_idle,

  // QR side
  input  logic            qr_busy,
  input  logic            qr_credits_full,

  output logic            set_open,
  output logic            mark_error
);

  // Both waits need the condition to hold this many cycles in a row, which
  // covers the registered status that trails a transfer by a cycle or two.
  localparam int QUIET_CYCLES = 4;
  localparam int QUIET_W      = $clog2(QUIET_CYCLES);

  typedef enum logic [1:0] {
    BETWEEN = 2'd0,
    DRAIN   = 2'd1,
    OPEN    = 2'd2,
    FLUSH   = 2'd3
  } set_state_t;

  logic               ports_live;
  logic               rx_empty_seen;
  logic               vec_credits_seen;
  logic               read_idle_seen;
  logic               qr_busy_seen;
  logic               qr_credits_seen;

  set_state_t         state;
  set_state_t         state_next;
  logic               quiet;
  logic               quiet_done;
  logic [QUIET_W-1:0] quiet_count;

  logic            ch_seen;
  logic            port_valid;
  logic [CH_W-1:0] port_data;
  logic            port_clk;
  logic            main_free;
  logic            advance;
  logic            ready_next;
  logic            first_pending;
  logic [CH_W-1:0] marked;
  logic            main_clk;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // own copy of the port release
  always_ff @(posedge clk) begin
    ports_live <= ports_live_next;
  end

  // The port register loads ch_data in every cycle where ch_ready is high,
  // so the port drives flip-flops before any logic. ch_ready stays low while
  // the register could still hold a column.
  always_ff @(posedge clk) begin
    if (!ports_live) begin
      port_valid <= 1'b0;
    end else if (ch_ready) begin
      port_valid <= ch_valid;
    end else if (advance) begin
      port_valid <= 1'b0;
    end
  end

  kbd_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ch_ready | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ch_data;
  end

  // ch_valid is also registered alone before it moves the state. The copy
  // has no reset, so a request held through a core reset is seen in the
  // first live cycle.
  always_ff @(posedge clk) begin
    ch_seen <= ch_valid;
  end

  // ==========================================================================
  // Set state
  // ==========================================================================

  assign main_free = ~column_valid | column_ready;
  assign advance   = port_valid & main_free;

  // The status of the vector path and the QR unit is registered here before
  // it meets the state, because it comes from across the die. The quiet
  // count covers the extra cycle.
  always_ff @(posedge clk) begin
    rx_empty_seen    <= rx_empty;
    vec_credits_seen <= vec_credits_full;
    read_idle_seen   <= read_idle;
    qr_busy_seen     <= qr_busy;
    qr_credits_seen  <= qr_credits_full;
  end

  always_comb begin
    case (state)
      DRAIN:   quiet = rx_empty_seen & vec_credits_seen & read_idle_seen;
      FLUSH:   quiet = ~port_valid & ~column_valid & ~qr_busy_seen & qr_credits_seen;
      default: quiet = 1'b0;
    endcase
  end

  assign quiet_done = quiet & (quiet_count == QUIET_W'(QUIET_CYCLES - 1));

  // A set that closes while ch_valid is high goes straight to the next one,
  // so rx_ready stays low between them.
  always_comb begin
    state_next = state;
    case (state)
      BETWEEN: begin
        if (ch_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet_done && run) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        if (advance && port_data[CH_LAST_BIT]) begin
          state_next = FLUSH;
        end
      end
      default: begin
        if (quiet_done) begin
          state_next = ch_seen ? DRAIN : BETWEEN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!ports_live) begin
      state       <= BETWEEN;
      quiet_count <= '0;
    end else begin
      state       <= state_next;
      quiet_count <= (quiet && !quiet_done) ? quiet_count + 1'b1 : '0;
    end
  end

  // The vector port sees the state a cycle late, which the drain covers.
  // Vectors stop three cycles after ch_valid is first high between sets.
  always_ff @(posedge clk) begin
    if (!ports_live) begin
      accept_allow <= 1'b0;
    end else begin
      accept_allow <= run & (state_next == BETWEEN);
    end
  end

  assign set_open = (state == OPEN) | (state == FLUSH);

  // ==========================================================================
  // Port ready
  // ==========================================================================

  // ch_ready is never high in two cycles in a row. A column taken with it
  // is in the port register by the next decision, so a last mark closes
  // the port before another column can be taken.
  assign ready_next = run & ~ch_ready & (~port_valid | main_free) & (state_next == OPEN);

  always_ff @(posedge clk) begin
    if (!ports_live) begin
      ch_ready <= 1'b0;
    end else begin
      ch_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Marks
  // ==========================================================================

  // The set's first column counts as marked first, and a first mark later in
  // the set is cleared before the QR unit sees it.
  always_ff @(posedge clk) begin
    if (!ports_live) begin
      first_pending <= 1'b0;
      mark_error    <= 1'b0;
    end else begin
      if (state == DRAIN) begin
        first_pending <= 1'b1;
      end else if (advance) begin
        first_pending <= 1'b0;
      end
      mark_error <= advance & (first_pending ^ port_data[CH_FIRST_BIT]);
    end
  end

  always_comb begin
    marked = port_data;
    marked[CH_FIRST_BIT] = first_pending;
  end

  // ==========================================================================
  // Column register to the QR unit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!ports_live) begin
      column_valid <= 1'b0;
    end else if (main_free) begin
      column_valid <= port_valid;
    end
  end

  kbd_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (advance | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (main_clk)
  );

  always_ff @(posedge main_clk) begin
    column_data <= marked;
  end

endmodule
