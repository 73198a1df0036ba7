// ============================================================================
// clock_gate_model.sv : latch and AND model of the clock gate
// ============================================================================

// The proofs take this in place of the kit's cell. The formal flow then
// turns every register behind it into a register on clk with the gate's
// enable as its load enable.
module kbd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | scan_en;
    end
  end

  assign gclk = clk & open;

endmodule
