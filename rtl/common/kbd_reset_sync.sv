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

  assign rst_n_out = test_mode ? rst_n_in : hold_stage[1];

endmodule
