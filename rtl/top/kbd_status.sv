// ============================================================================
// kbd_status.sv : core counters, error counts and port release
// ============================================================================

module kbd_status
  import kbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // release of the port stages
  input  logic [NUM_ENGINES-1:0] engine_ready,
  input  logic                   cfg_seen,
  output logic                   ports_live,
  output logic                   ports_live_next,

  // events
  input  logic                   vector_taken,
  input  logic                   llr_sent,
  input  logic                   matrix_sent,
  input  logic                   mark_error,
  input  logic                   column_error,
  input  logic                   partial_error,
  input  logic                   overrun,
  input  logic                   set_open,

  output logic [STATUS_W-1:0]    status_word
);

  logic        start_ready;
  logic        vector_event;
  logic        llr_event;
  logic        matrix_event;
  logic [31:0] vector_count;
  logic [31:0] llr_count;
  logic [31:0] matrix_count;
  logic [7:0]  mark_count;
  logic [7:0]  column_count;
  logic [7:0]  partial_count;
  logic [7:0]  overrun_count;

  // ==========================================================================
  // Port release
  // ==========================================================================

  // Port stages leave reset once every engine is out of reset and the first
  // configuration word has arrived, and stay live until the next reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= (&engine_ready) && cfg_seen;
    end
  end

  // Every port stage keeps its own copy of ports_live, loaded from this
  // next value, so that the flag that clears a stage stands beside it.
  assign ports_live_next = rst_n && (ports_live || start_ready);

  always_ff @(posedge clk) begin
    ports_live <= ports_live_next;
  end

  // ==========================================================================
  // Transfer counters
  // ==========================================================================

  // Events are registered first, because the port transfers arrive late in
  // the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_event <= 1'b0;
      llr_event    <= 1'b0;
      matrix_event <= 1'b0;
    end else begin
      vector_event <= vector_taken;
      llr_event    <= llr_sent;
      matrix_event <= matrix_sent;
    end
  end

  kbd_event_count u_vector_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (vector_event),
    .count       (vector_count)
  );

  kbd_event_count u_llr_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (llr_event),
    .count       (llr_count)
  );

  kbd_event_count u_matrix_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (matrix_event),
    .count       (matrix_count)
  );

  // ==========================================================================
  // Error counters, saturating
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_count    <= '0;
      column_count  <= '0;
      partial_count <= '0;
      overrun_count <= '0;
    end else begin
      if (mark_error && mark_count != 8'hFF) begin
        mark_count <= mark_count + 8'd1;
      end
      if (column_error && column_count != 8'hFF) begin
        column_count <= column_count + 8'd1;
      end
      if (partial_error && partial_count != 8'hFF) begin
        partial_count <= partial_count + 8'd1;
      end
      if (overrun && overrun_count != 8'hFF) begin
        overrun_count <= overrun_count + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Status word
  // ==========================================================================

  assign status_word = {overrun_count, partial_count, column_count, mark_count,
                        matrix_count, llr_count, vector_count,
                        engine_ready, set_open, ports_live};

endmodule
