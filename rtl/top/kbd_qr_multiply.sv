// ============================================================================
// kbd_qr_multiply.sv : pipelined complex product of q and a wide value
// ============================================================================

module kbd_qr_multiply #(
  parameter int X_W = 28
) (
  input  logic                   clk,
  input  logic                   conjugate,
  input  logic signed [9:0]      q_i,
  input  logic signed [9:0]      q_q,
  input  logic signed [X_W-1:0]  x_i,
  input  logic signed [X_W-1:0]  x_q,
  output logic signed [X_W+10:0] p_i,
  output logic signed [X_W+10:0] p_q
);

  localparam int L   = X_W / 2;
  localparam int H   = X_W - L;
  localparam int P_W = X_W + 11;

  logic signed [9:0]     a_i;
  logic signed [9:0]     a_q;
  logic signed [9:0]     c_i;
  logic signed [9:0]     c_q;
  logic signed [X_W-1:0] b_i;
  logic signed [X_W-1:0] b_q;

  logic signed [10+L:0]  ii_low;
  logic signed [10+L:0]  qq_low;
  logic signed [10+L:0]  iq_low;
  logic signed [10+L:0]  qi_low;
  logic signed [9+H:0]   ii_high;
  logic signed [9+H:0]   qq_high;
  logic signed [9+H:0]   iq_high;
  logic signed [9+H:0]   qi_high;

  // operands, with q conjugated for the projections. q is registered twice
  // to halve the fanout into the partial products.
  always_ff @(posedge clk) begin
    a_i <= q_i;
    a_q <= conjugate ? -q_q : q_q;
    c_i <= q_i;
    c_q <= conjugate ? -q_q : q_q;
    b_i <= x_i;
    b_q <= x_q;
  end

  // half products, with the low halves of x unsigned
  always_ff @(posedge clk) begin
    ii_low  <= a_i * $signed({1'b0, b_i[L-1:0]});
    qq_low  <= a_q * $signed({1'b0, b_q[L-1:0]});
    iq_low  <= c_i * $signed({1'b0, b_q[L-1:0]});
    qi_low  <= c_q * $signed({1'b0, b_i[L-1:0]});
    ii_high <= a_i * $signed(b_i[X_W-1:L]);
    qq_high <= a_q * $signed(b_q[X_W-1:L]);
    iq_high <= c_i * $signed(b_q[X_W-1:L]);
    qi_high <= c_q * $signed(b_i[X_W-1:L]);
  end

  // complex sums
  always_ff @(posedge clk) begin
    p_i <= ((P_W'(ii_high) - P_W'(qq_high)) <<< L) + P_W'(ii_low) - P_W'(qq_low);
    p_q <= ((P_W'(iq_high) + P_W'(qi_high)) <<< L) + P_W'(iq_low) + P_W'(qi_low);
  end

endmodule
