// ============================================================================
// kbd_tb_port_checker.sv : port rules in reset and unknown outputs
// ============================================================================

`timescale 1ns/1ps

module kbd_tb_port_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         rx_ready,
  input  logic         ch_ready,
  input  logic         llr_valid,
  input  logic [159:0] llr_data,
  input  logic         hreadyout,
  input  logic         hresp
);

  import kbd_tb_pkg::*;

  // A reset reaches the logic three or four edges after it falls, and a
  // ready or response flop is cleared at that edge, so the ports are checked
  // from the fifth edge on. From power-up the reset pipeline itself starts
  // unknown, so the first reset is judged only once it has its full length.
  int core_grace   = 4;
  int fabric_grace = 4;

  int   core_low       = 0;
  int   fabric_low     = 0;
  logic core_settled   = 1'b0;
  logic fabric_settled = 1'b0;

  // ==========================================================================
  // Core ports
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low++;
    end else begin
      core_low = 0;
    end
    if (core_low >= CORE_RESET_CYCLES) begin
      core_settled = 1'b1;
    end

    if (core_low > core_grace && (core_settled || core_low >= CORE_RESET_CYCLES)) begin
      if (rx_ready !== 1'b0) begin
        fail("rx_ready not low while the core is in reset");
      end
      if (ch_ready !== 1'b0) begin
        fail("ch_ready not low while the core is in reset");
      end
      if (llr_valid !== 1'b0) begin
        fail("llr_valid not low while the core is in reset");
      end
    end

    if (core_settled) begin
      if ($isunknown({rx_ready, ch_ready, llr_valid})) begin
        fail($sformatf("unknown core control output: rx_ready %b ch_ready %b llr_valid %b",
                       rx_ready, ch_ready, llr_valid));
      end else if (llr_valid && $isunknown(llr_data)) begin
        fail($sformatf("unknown bits in an offered LLR word: %h", llr_data));
      end
    end
  end

  // ==========================================================================
  // Fabric port
  // ==========================================================================

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_low++;
    end else begin
      fabric_low = 0;
    end
    if (fabric_low >= FABRIC_RESET_CYCLES) begin
      fabric_settled = 1'b1;
    end

    if (fabric_low > fabric_grace && (fabric_settled || fabric_low >= FABRIC_RESET_CYCLES)) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("AHB slave not idle in reset: hreadyout %b hresp %b", hreadyout, hresp));
      end
    end

    if (fabric_settled && $isunknown({hreadyout, hresp})) begin
      fail($sformatf("unknown AHB response: hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

endmodule
