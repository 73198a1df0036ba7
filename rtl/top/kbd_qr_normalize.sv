// ============================================================================
// kbd_qr_normalize.sv : scales one column entry by the reciprocal
// ============================================================================

module kbd_qr_normalize (
  input  logic               clk,
  input  logic signed [19:0] v_i,
  input  logic signed [19:0] v_q,
  input  logic        [30:0] inverse,
  output logic signed [9:0]  q_i,
  output logic signed [9:0]  q_q
);

  logic signed [19:0] a_i;
  logic signed [19:0] a_q;
  logic        [30:0] b;

  logic [31:0] slice0_i;
  logic [31:0] slice0_q;
  logic [23:0] slice1_i;
  logic [23:0] slice1_q;
  logic [15:0] slice2_i;
  logic [15:0] slice2_q;
  logic [7:0]  slice3_i;
  logic [7:0]  slice3_q;
  logic [31:0] sum_i;
  logic [31:0] sum_q;

  // operands
  always_ff @(posedge clk) begin
    a_i <= v_i;
    a_q <= v_q;
    b   <= inverse;
  end

  // Since |v * inverse| < 2^31, the product is formed modulo 2^32 from
  // partial products on 8-bit slices of the reciprocal, each kept only below
  // bit 32.
  always_ff @(posedge clk) begin
    slice0_i <= 32'(a_i * $signed({1'b0, b[7:0]}));
    slice0_q <= 32'(a_q * $signed({1'b0, b[7:0]}));
    slice1_i <= 24'(a_i * $signed({1'b0, b[15:8]}));
    slice1_q <= 24'(a_q * $signed({1'b0, b[15:8]}));
    slice2_i <= 16'(a_i * $signed({1'b0, b[23:16]}));
    slice2_q <= 16'(a_q * $signed({1'b0, b[23:16]}));
    slice3_i <= 8'(a_i * $signed({1'b0, b[30:24]}));
    slice3_q <= 8'(a_q * $signed({1'b0, b[30:24]}));
  end

  // q = round_22(v * inverse), whose magnitude never exceeds 256
  assign sum_i = slice0_i + {slice1_i, 8'b0} + {slice2_i, 16'b0} + {slice3_i, 24'b0} + 32'(1 << 21);
  assign sum_q = slice0_q + {slice1_q, 8'b0} + {slice2_q, 16'b0} + {slice3_q, 24'b0} + 32'(1 << 21);

  always_ff @(posedge clk) begin
    q_i <= sum_i[31:22];
    q_q <= sum_q[31:22];
  end

endmodule
