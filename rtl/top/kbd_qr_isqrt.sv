// ============================================================================
// kbd_qr_isqrt.sv : radix-4 integer square root, one result per frame
// ============================================================================

module kbd_qr_isqrt #(
  parameter int N_W = 34
) (
  input  logic                       clk,
  input  logic                       start,
  input  logic                       finish,
  input  logic [N_W-1:0]             n,
  output logic [2*((N_W+3)/4)-1:0]   root
);

  localparam int ITER   = (N_W + 3) / 4;
  localparam int PAD_W  = 4 * ITER;
  localparam int ROOT_W = 2 * ITER;
  localparam int REM_W  = ROOT_W + 4;

  logic [PAD_W-1:0]  rest;
  logic [REM_W-1:0]  remainder;
  logic [ROOT_W-1:0] partial;

  logic [PAD_W-1:0]  rest_in;
  logic [REM_W-1:0]  remainder_in;
  logic [ROOT_W-1:0] partial_in;
  logic [REM_W-1:0]  x;
  logic [REM_W-1:0]  scaled8;
  logic [REM_W-1:0]  scaled16;
  logic [REM_W:0]    difference1;
  logic [REM_W:0]    difference2;
  logic [REM_W:0]    difference3;
  logic [REM_W-1:0]  remainder_next;
  logic [ROOT_W-1:0] partial_next;

  // The start cycle already takes the first two root bits from n.
  assign rest_in      = start ? PAD_W'(n) : rest;
  assign remainder_in = start ? '0 : remainder;
  assign partial_in   = start ? '0 : partial;

  // trial subtractions of 8p + 1, 16p + 4 and 24p + 9, where a set sign bit
  // means the digit is too large
  assign x           = {remainder_in[REM_W-5:0], rest_in[PAD_W-1 -: 4]};
  assign scaled8     = REM_W'(partial_in) << 3;
  assign scaled16    = REM_W'(partial_in) << 4;
  assign difference1 = {1'b0, x} - {1'b0, scaled8} - (REM_W+1)'(1);
  assign difference2 = {1'b0, x} - {1'b0, scaled16} - (REM_W+1)'(4);
  assign difference3 = {1'b0, x} - {1'b0, scaled16} - {1'b0, scaled8} - (REM_W+1)'(9);

  always_comb begin
    if (!difference3[REM_W]) begin
      remainder_next = difference3[REM_W-1:0];
      partial_next   = {partial_in[ROOT_W-3:0], 2'd3};
    end else if (!difference2[REM_W]) begin
      remainder_next = difference2[REM_W-1:0];
      partial_next   = {partial_in[ROOT_W-3:0], 2'd2};
    end else if (!difference1[REM_W]) begin
      remainder_next = difference1[REM_W-1:0];
      partial_next   = {partial_in[ROOT_W-3:0], 2'd1};
    end else begin
      remainder_next = x;
      partial_next   = {partial_in[ROOT_W-3:0], 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    rest      <= rest_in << 4;
    remainder <= remainder_next;
    partial   <= partial_next;
  end

  // result register, held for a whole frame
  always_ff @(posedge clk) begin
    if (finish) begin
      root <= partial_next;
    end
  end

endmodule
