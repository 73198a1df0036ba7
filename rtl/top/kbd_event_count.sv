// ============================================================================
// kbd_event_count.sv : 32-bit event counter in two halves
// ============================================================================

module kbd_event_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The carry into the upper half comes from a flag registered beside the
  // lower half, so no add is longer than 16 bits and both halves still move
  // in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else if (event_pulse) begin
      low      <= low + 16'd1;
      low_full <= (low == 16'hFFFE);
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
