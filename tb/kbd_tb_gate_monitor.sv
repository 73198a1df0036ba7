// ============================================================================
// kbd_tb_gate_monitor.sv : gated clocks silent while the core idles
// ============================================================================

`timescale 1ns/1ps

module kbd_tb_gate_monitor (
  input logic clk,
  input logic gclk
);

  import kbd_tb_pkg::*;

  string path;
  logic  watched = 1'b0;

  // The crossing runs free in both directions, so its gates are left out.
  // Every bench holds scan_en low, so the cell's test pin is ignored and a
  // test enable stuck high shows as a running clock.
  initial begin
    path    = $sformatf("%m");
    watched = !path_contains(path, "u_cdc");
  end

  always @(posedge gclk) begin
    if (watched && core_quiet) begin
      quiet_gate_edges++;
      if (quiet_gate_edges <= QUIET_REPORTS) begin
        fail($sformatf("gated clock of %s ran with the core idle for %0d cycles", path, quiet_cycles));
      end
    end
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

// Every clock gate of the design is a kit ICG behind kbd_clock_gate, and the
// cell name is the one place that RTL, mutant and gate-level builds share.
// A bind whose cell is absent from a build is ignored by both simulators.
bind ICGx1_ASAP7_75t_R        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx2_ASAP7_75t_R        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx2p67DC_ASAP7_75t_R   kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx3_ASAP7_75t_R        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx4_ASAP7_75t_R        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx4DC_ASAP7_75t_R      kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx5_ASAP7_75t_R        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx5p33DC_ASAP7_75t_R   kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx6p67DC_ASAP7_75t_R   kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx8DC_ASAP7_75t_R      kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx1_ASAP7_75t_L        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx2_ASAP7_75t_L        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx2p67DC_ASAP7_75t_L   kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx3_ASAP7_75t_L        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx4_ASAP7_75t_L        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx4DC_ASAP7_75t_L      kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx5_ASAP7_75t_L        kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx5p33DC_ASAP7_75t_L   kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx6p67DC_ASAP7_75t_L   kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx8DC_ASAP7_75t_L      kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx1_ASAP7_75t_SL       kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx2_ASAP7_75t_SL       kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL  kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx3_ASAP7_75t_SL       kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx4_ASAP7_75t_SL       kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx4DC_ASAP7_75t_SL     kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx5_ASAP7_75t_SL       kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL  kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL  kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
bind ICGx8DC_ASAP7_75t_SL     kbd_tb_gate_monitor u_gate_monitor (.clk(CLK), .gclk(GCLK));
