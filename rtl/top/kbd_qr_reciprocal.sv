// ============================================================================
// kbd_qr_reciprocal.sv : radix-4 division of 2^30 by the root
// ============================================================================

module kbd_qr_reciprocal #(
  parameter int R_W = 17
) (
  input  logic           clk,
  input  logic           start,
  input  logic           finish,
  input  logic [R_W-1:0] r,
  output logic [30:0]    inverse
);

  localparam int X_W = R_W + 2;

  logic [R_W-1:0] divisor;
  logic [X_W-1:0] divisor3;
  logic           zero;
  logic [R_W-1:0] remainder;
  logic [29:0]    quotient;

  logic [X_W-1:0] x;
  logic [X_W:0]   difference1;
  logic [X_W:0]   difference2;
  logic [X_W:0]   difference3;
  logic [X_W-1:0] chosen;
  logic [1:0]     digit;

  // a set sign bit means the digit is too large
  assign x           = X_W'({remainder, 2'b00});
  assign difference1 = {1'b0, x} - (X_W+1)'(divisor);
  assign difference2 = {1'b0, x} - (X_W+1)'({divisor, 1'b0});
  assign difference3 = {1'b0, x} - {1'b0, divisor3};

  always_comb begin
    if (!difference3[X_W]) begin
      digit  = 2'd3;
      chosen = difference3[X_W-1:0];
    end else if (!difference2[X_W]) begin
      digit  = 2'd2;
      chosen = difference2[X_W-1:0];
    end else if (!difference1[X_W]) begin
      digit  = 2'd1;
      chosen = difference1[X_W-1:0];
    end else begin
      digit  = 2'd0;
      chosen = x;
    end
  end

  // The first digit of 2^30 / r is 1 only for r = 1, so the start cycle
  // takes it directly and leaves 15 full steps. 3r is formed in the first
  // step from the registered divisor. Until then it reads as all ones, which
  // gives the right digit because the partial remainder is at most 4 there.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor3 <= '1;
    end else begin
      divisor3 <= X_W'(divisor) + X_W'({divisor, 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor   <= r;
      zero      <= (r == '0);
      remainder <= (r == R_W'(1)) ? '0 : R_W'(1);
      quotient  <= (r == R_W'(1)) ? 30'd1 : 30'd0;
    end else begin
      remainder <= chosen[R_W-1:0];
      quotient  <= {quotient[27:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      inverse <= zero ? '0 : {quotient[28:0], digit};
    end
  end

endmodule
