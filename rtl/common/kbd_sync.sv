// ============================================================================
// kbd_sync.sv : two-flop synchronizer
// ============================================================================

module kbd_sync #(
  parameter int               WIDTH       = 1,
  parameter bit               ASYNC_CLEAR = 1'b1,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Without ASYNC_CLEAR the clear is sampled on clk like any other
  // synchronous reset.
  if (ASYNC_CLEAR) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= CLEAR_VALUE;
        stage2 <= CLEAR_VALUE;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1 <= CLEAR_VALUE;
        stage2 <= CLEAR_VALUE;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end

  assign q = stage2;

endmodule
