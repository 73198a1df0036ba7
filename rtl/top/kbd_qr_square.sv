// ============================================================================
// kbd_qr_square.sv : squared magnitude of one column entry
// ============================================================================

module kbd_qr_square (
  input  logic               clk,
  input  logic signed [19:0] v_i,
  input  logic signed [19:0] v_q,
  output logic        [39:0] power
);

  logic signed [19:0] a_i;
  logic signed [19:0] a_q;
  logic signed [30:0] low_i;
  logic signed [30:0] low_q;
  logic signed [29:0] high_i;
  logic signed [29:0] high_q;
  logic [39:0]        square_i;
  logic [39:0]        square_q;

  always_ff @(posedge clk) begin
    a_i <= v_i;
    a_q <= v_q;
  end

  // half products
  always_ff @(posedge clk) begin
    low_i  <= a_i * $signed({1'b0, a_i[9:0]});
    low_q  <= a_q * $signed({1'b0, a_q[9:0]});
    high_i <= a_i * $signed(a_i[19:10]);
    high_q <= a_q * $signed(a_q[19:10]);
  end

  assign square_i = (40'(high_i) << 10) + 40'(low_i);
  assign square_q = (40'(high_q) << 10) + 40'(low_q);

  always_ff @(posedge clk) begin
    power <= square_i + square_q;
  end

endmodule
