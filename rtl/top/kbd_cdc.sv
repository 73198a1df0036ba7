// ============================================================================
// kbd_cdc.sv : configuration and status between hclk and clk
// ============================================================================

module kbd_cdc
  import kbd_pkg::*;
(
  input  logic                scan_en,

  // fabric side
  input  logic                hclk,
  input  logic                hrst_n,
  input  logic [CFG_W-1:0]    cfg_word_h,
  output logic [STATUS_W-1:0] status_word_h,

  // core side
  input  logic                clk,
  input  logic                rst_n,
  input  logic [STATUS_W-1:0] status_word_c,
  output logic [CFG_W-1:0]    cfg_word_c,
  output logic                cfg_seen
);

  // run = 1, clip magnitude = 31
  localparam logic [CFG_W-1:0] CFG_DEFAULT = {5'd31, 1'b1};

  // ==========================================================================
  // Configuration, hclk to clk
  // ==========================================================================

  kbd_cdc_link #(
    .WIDTH       (CFG_W),
    .RESET_VALUE (CFG_DEFAULT)
  ) u_cfg_link (
    .scan_en   (scan_en),
    .src_clk   (hclk),
    .src_rst_n (hrst_n),
    .src_word  (cfg_word_h),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_word  (cfg_word_c),
    .dst_seen  (cfg_seen)
  );

  // ==========================================================================
  // Status, clk to hclk
  // ==========================================================================

  kbd_cdc_link #(
    .WIDTH       (STATUS_W),
    .RESET_VALUE ('0)
  ) u_status_link (
    .scan_en   (scan_en),
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_word  (status_word_c),
    .dst_clk   (hclk),
    .dst_rst_n (hrst_n),
    .dst_word  (status_word_h),
    .dst_seen  ()
  );

endmodule
