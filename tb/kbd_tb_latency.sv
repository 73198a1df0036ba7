// ============================================================================
// kbd_tb_latency.sv : port-to-port latency of uncontended vectors
// ============================================================================

`timescale 1ns/1ps

module kbd_tb_latency (
  input  logic clk,
  input  logic enable,
  input  logic rx_valid,
  input  logic rx_ready,
  input  logic llr_valid,
  input  logic llr_ready
);

  import kbd_tb_pkg::*;

  // bound in cycles from the rx transfer to the first edge the word is offered
  int limit = 0;

  longint accept_cycles[$];
  logic   uncontended[$];

  longint cycle        = 0;
  logic   head_seen    = 1'b0;
  int     samples      = 0;
  int     minimum      = 0;
  int     maximum      = 0;

  function automatic void flush();
    accept_cycles.delete();
    uncontended.delete();
    head_seen = 1'b0;
  endfunction

  always @(posedge clk) begin
    int latency;

    cycle++;

    // the head word is measured at the first edge it is offered
    if (enable && llr_valid === 1'b1 && !head_seen && accept_cycles.size() > 0) begin
      head_seen = 1'b1;
      latency   = int'(cycle - accept_cycles[0]);
      if (uncontended[0]) begin
        if (samples == 0 || latency < minimum) begin
          minimum = latency;
        end
        if (samples == 0 || latency > maximum) begin
          maximum = latency;
        end
        samples++;
        if (limit > 0 && latency > limit) begin
          fail($sformatf("uncontended vector took %0d cycles from rx to llr, limit %0d", latency, limit));
        end
      end
    end

    if (enable && llr_valid === 1'b1 && llr_ready && accept_cycles.size() > 0) begin
      void'(accept_cycles.pop_front());
      void'(uncontended.pop_front());
      head_seen = 1'b0;
    end

    // uncontended: nothing else in flight when the vector is taken
    if (enable && rx_valid && rx_ready === 1'b1) begin
      uncontended.push_back(accept_cycles.size() == 0);
      accept_cycles.push_back(cycle);
    end
  end

endmodule
