// ============================================================================
// kbd_set_ctrl.sv : channel port and estimate-set ordering
// ============================================================================

module kbd_set_ctrl
  import kbd_pkg::*;
(
  input  logic            clk,
  input  logic            scan_en,
  input  logic            ports_live,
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

  set_state_t         state;
  set_state_t         state_next;
  logic               quiet;
  logic               quiet_done;
  logic [QUIET_W-1:0] quiet_count;

  logic            take;
  logic            ch_seen;
  logic            open_idle;
  logic            open_after_take;
  logic            first_pending;
  logic            main_free;
  logic            main_load;
  logic            skid_load;
  logic            main_valid_next;
  logic            skid_valid_next;
  logic            skid_valid;
  logic            skid_select;
  logic [CH_W-1:0] skid_data;
  logic [CH_W-1:0] marked;
  logic            main_clk;
  logic            skid_clk;

  // ==========================================================================
  // Set state
  // ==========================================================================

  assign take = ch_valid & ch_ready;

  always_comb begin
    case (state)
      DRAIN:   quiet = rx_empty & vec_credits_full & read_idle;
      FLUSH:   quiet = ~column_valid & ~skid_valid & ~qr_busy & qr_credits_full;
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
        if (take && ch_data[CH_LAST_BIT]) begin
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

  // ch_valid is registered before it moves the state, to keep the port off
  // the paths to rx_ready. The copy has no reset, so a request held through
  // a core reset is seen in the first live cycle.
  always_ff @(posedge clk) begin
    ch_seen <= ch_valid;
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

  // Vectors stop two cycles after ch_valid is first seen between sets.
  assign accept_allow = run & (state_next == BETWEEN);
  assign set_open     = (state == OPEN) | (state == FLUSH);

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
      end else if (take) begin
        first_pending <= 1'b0;
      end
      mark_error <= take & (first_pending ^ ch_data[CH_FIRST_BIT]);
    end
  end

  always_comb begin
    marked = ch_data;
    marked[CH_FIRST_BIT] = first_pending;
  end

  // ==========================================================================
  // Port register and skid buffer
  // ==========================================================================

  assign main_free = ~column_valid | column_ready;

  // ready without and with a transfer, so ch_valid and the last mark enter
  // ch_ready through a mux alone
  assign open_idle       = run & ~(skid_valid & ~main_free) &
                           ((state == OPEN) | ((state == DRAIN) & quiet_done & run));
  assign open_after_take = run & (state == OPEN) & main_free & ~ch_data[CH_LAST_BIT];

  always_comb begin
    main_valid_next = column_valid;
    skid_valid_next = skid_valid;
    main_load       = 1'b0;
    skid_load       = 1'b0;
    if (main_free) begin
      main_valid_next = skid_valid | take;
      main_load       = skid_valid | take;
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
      skid_load       = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ports_live) begin
      column_valid <= 1'b0;
      skid_valid   <= 1'b0;
      skid_select  <= 1'b0;
      ch_ready     <= 1'b0;
    end else begin
      column_valid <= main_valid_next;
      skid_valid   <= skid_valid_next;
      skid_select  <= skid_valid_next;
      ch_ready     <= (ch_valid & ch_ready) ? open_after_take : open_idle;
    end
  end

  kbd_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (main_clk)
  );

  kbd_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (skid_clk)
  );

  // A copy of the skid flag drives the wide select, to keep its load off
  // the control paths.
  always_ff @(posedge main_clk) begin
    column_data <= skid_select ? skid_data : marked;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= marked;
  end

endmodule
