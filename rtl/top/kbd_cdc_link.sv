// ============================================================================
// kbd_cdc_link.sv : one word across clocks by four-phase handshake
// ============================================================================

module kbd_cdc_link #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             scan_en,

  // sending side
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_word,

  // receiving side
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_word,
  output logic             dst_seen
);

  logic             req;
  logic             req_sync;
  logic             ack;
  logic             ack_sync;
  logic [WIDTH-1:0] held;
  logic             reload;
  logic             capture;
  logic             held_clk;
  logic             copy_clk;

  // ==========================================================================
  // Sender
  // ==========================================================================

  // The acknowledge synchronizer is never reset, so after its own reset the
  // sender sees the true acknowledge and waits for it to fall.
  kbd_sync #(
    .WIDTH       (1),
    .ASYNC_CLEAR (1'b0)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  assign reload = src_rst_n & ~req & ~ack_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req <= 1'b0;
    end else if (reload) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  // Held word has no reset: a reset of the sender alone must not change the
  // word that the receiver may still be capturing.
  kbd_clock_gate u_held_gate (
    .clk     (src_clk),
    .enable  (reload),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_word;
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  kbd_sync #(
    .WIDTH       (1),
    .ASYNC_CLEAR (1'b0)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // The receiver acknowledges while it is in reset. A sender that was
  // requesting then drops its request, so a word held from before the reset
  // is never captured, and the sender loads its next word only after the
  // acknowledge falls, which is after the release. The first word that a
  // receiver takes after its reset is therefore loaded after the release.
  assign capture = dst_rst_n & req_sync & ~ack;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack <= 1'b1;
    end else if (capture) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  kbd_clock_gate u_copy_gate (
    .clk     (dst_clk),
    .enable  (capture | ~dst_rst_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!dst_rst_n) begin
      dst_word <= RESET_VALUE;
    end else begin
      dst_word <= held;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_seen <= 1'b0;
    end else if (capture) begin
      dst_seen <= 1'b1;
    end
  end

endmodule
