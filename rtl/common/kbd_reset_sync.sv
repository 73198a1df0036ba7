// ============================================================================
// kbd_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module kbd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Plain flops after the synchronizer, so that no logic or clock gate sees
  // a flop with an asynchronous clear.
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  // Test-mode bypass as kit cells. Synthesis built the mux with a consensus
  // term through which rst_n reached the core's logic with test_mode low.
  logic test_low;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_low)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_low),
    .B2 (hold_stage[1]),
    .Y  (rst_n_out)
  );

endmodule
