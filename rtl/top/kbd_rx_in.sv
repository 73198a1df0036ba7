// ============================================================================
// kbd_rx_in.sv : vector port, dispatch-order queue and engine credits
// ============================================================================

module kbd_rx_in
  import kbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ports_live_next,
  input  logic                   accept_allow,

  // received-vector port
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [RX_W-1:0]        rx_data,

  // dispatch to the vector spine
  output logic [NUM_ENGINES-1:0] dispatch_valid,
  output logic [RX_W-1:0]        dispatch_data,
  input  logic [NUM_ENGINES-1:0] credit_return,

  // dispatch order to the gather
  output logic                   order_valid,
  output logic [2:0]             order_engine,
  input  logic                   order_pop,

  // state for the estimate-set control
  output logic                   port_empty,
  output logic                   credits_full,
  output logic                   vector_taken
);

  localparam int CREDIT_W = $clog2(ENG_VEC_DEPTH + 1);

  logic                   ports_live;
  logic                   take;
  logic                   ready_idle;
  logic                   ready_after_take;
  logic                   main_valid;
  logic [RX_W-1:0]        main_data;
  logic                   skid_valid;
  logic                   skid_select;
  logic [RX_W-1:0]        skid_data;
  logic                   main_free;
  logic                   main_load;
  logic                   skid_load;
  logic                   main_valid_next;
  logic                   skid_valid_next;
  logic                   main_clk;
  logic                   skid_clk;

  logic [2:0]             engine;
  logic [2:0]             load_engine;
  logic [NUM_ENGINES-1:0] main_engine;
  logic                   credit_ok;
  logic                   order_full;
  logic                   dispatch;

  logic [CREDIT_W-1:0]    credit [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] credit_nonzero;
  logic [NUM_ENGINES-1:0] credit_at_depth;

  logic                   order_empty;
  logic                   order_full_next;

  // ==========================================================================
  // Port register and skid buffer
  // ==========================================================================

  // own copy of the port release
  always_ff @(posedge clk) begin
    ports_live <= ports_live_next;
  end

  assign take      = rx_valid & rx_ready;
  assign main_free = ~main_valid | dispatch;

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    main_load       = 1'b0;
    skid_load       = 1'b0;
    if (main_free) begin
      main_valid_next = skid_valid | take;
      main_load       = skid_valid | take;
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
      skid_load       = 1'b1;
    end
  end

  // ready without and with a transfer, so rx_valid enters rx_ready through
  // a mux alone
  assign ready_idle       = accept_allow & (main_free | ~skid_valid);
  assign ready_after_take = accept_allow & main_free;

  always_ff @(posedge clk) begin
    if (!ports_live) begin
      main_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
      rx_ready    <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      skid_valid  <= skid_valid_next;
      skid_select <= skid_valid_next;
      rx_ready    <= (rx_valid & rx_ready) ? ready_after_take : ready_idle;
    end
  end

  // data registers
  kbd_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (main_clk)
  );

  kbd_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | ~ports_live),
    .scan_en   (scan_en),
    .gclk      (skid_clk)
  );

  // A copy of the skid flag drives the wide select, to keep its load off
  // the control paths.
  always_ff @(posedge main_clk) begin
    main_data <= skid_select ? skid_data : rx_data;
  end

  // engine of the port register, decoded as it loads
  assign load_engine = skid_select ? skid_data[RX_SUBC_LSB +: 3] : rx_data[RX_SUBC_LSB +: 3];

  always_ff @(posedge main_clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      main_engine[e] <= (load_engine == 3'(e));
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= rx_data;
  end

  assign port_empty = ~main_valid & ~skid_valid;

  // Registered here, because the status unit stands far from the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_taken <= 1'b0;
    end else begin
      vector_taken <= take;
    end
  end

  // ==========================================================================
  // Engine select and dispatch
  // ==========================================================================

  assign engine         = main_data[RX_SUBC_LSB +: 3];
  assign credit_ok      = |(main_engine & credit_nonzero);
  assign dispatch       = main_valid & credit_ok & ~order_full;
  assign dispatch_valid = main_engine & {NUM_ENGINES{dispatch}};

  assign dispatch_data = main_data;

  // ==========================================================================
  // Vector credits per engine
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        credit[e] <= CREDIT_W'(ENG_VEC_DEPTH);
      end else begin
        credit[e] <= credit[e] - CREDIT_W'(dispatch_valid[e]) + CREDIT_W'(credit_return[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_nonzero[e]  = (credit[e] != '0);
      credit_at_depth[e] = (credit[e] == CREDIT_W'(ENG_VEC_DEPTH));
    end
  end

  assign credits_full = &credit_at_depth;

  // ==========================================================================
  // Dispatch-order queue
  // ==========================================================================

  kbd_fifo #(
    .WIDTH (3),
    .DEPTH (DOQ_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (dispatch),
    .push_data (engine),
    .pop       (order_pop),
    .head      (order_engine),
    .empty     (order_empty),
    .full_next (order_full_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_full <= 1'b0;
    end else begin
      order_full <= order_full_next;
    end
  end

  assign order_valid = ~order_empty;

endmodule
