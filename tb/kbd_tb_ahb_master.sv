// ============================================================================
// kbd_tb_ahb_master.sv : AHB-Lite master, interconnect and second slave
// ============================================================================

`timescale 1ns/1ps

module kbd_tb_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import kbd_tb_pkg::*;

  localparam int FIRST_WAITS = 4;

  // ==========================================================================
  // Commands, results and knobs
  // ==========================================================================

  ahb_command_t commands[$];
  ahb_result_t  results[int];

  int next_id            = 1;
  int idle_percent       = 0;
  int background_percent = 0;
  int cancel_percent     = 50;
  int hold_cycles        = FABRIC_RESET_CYCLES;

  logic [31:0] random_state = 32'h1;

  // ==========================================================================
  // Bus state
  // ==========================================================================

  ahb_command_t address_command;
  ahb_command_t data_command;
  logic         data_active  = 1'b0;
  logic         error_first  = 1'b0;
  int           dummy_wait   = 0;
  int           wait_cycles  = 0;

  // wait states allowed in the DUT's data phase: none, or four for the first
  // transfer to it after hresetn rises
  logic         first_pending = 1'b0;
  int           allowed_waits = 0;
  logic         fabric_settled = 1'b0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state    = random_seed(seed, 11);
    hresetn         = 1'b0;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = HTRANS_IDLE;
    hwrite          = 1'b0;
    hsize           = HSIZE_WORD;
    hwdata          = '0;
    address_command = '0;
    data_command    = '0;
  end

  // Only the slave in its data phase drives the bus ready; with no data
  // phase open the interconnect answers ready itself.
  always_comb begin
    if (!data_active) begin
      hready = 1'b1;
    end else if (data_command.to_dut) begin
      hready = hreadyout;
    end else begin
      hready = (dummy_wait == 0);
    end
  end

  // ==========================================================================
  // Test interface
  // ==========================================================================

  function automatic int issue(ahb_command_t command);
    command.id = next_id;
    next_id++;
    commands.push_back(command);
    return int'(command.id);
  endfunction

  function automatic ahb_command_t command_word(logic write, logic [11:0] address,
                                                logic [31:0] value, logic [2:0] size);
    ahb_command_t command;
    command        = '0;
    command.to_dut = 1'b1;
    command.trans  = HTRANS_NONSEQ;
    command.write  = write;
    command.size   = size;
    command.addr   = address;
    command.wdata  = value;
    command.mask   = 32'hFFFF_FFFF;
    return command;
  endfunction

  task automatic wait_result(int id, output ahb_result_t result);
    while (!results.exists(id)) begin
      @(posedge hclk);
    end
    result = results[id];
    results.delete(id);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] value, output logic error);
    ahb_result_t result;
    int id;
    id = issue(command_word(1'b0, address, '0, HSIZE_WORD));
    wait_result(id, result);
    value = result.rdata;
    error = result.error;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] value, output logic error);
    ahb_result_t result;
    int id;
    id = issue(command_word(1'b1, address, value, HSIZE_WORD));
    wait_result(id, result);
    error = result.error;
  endtask

  // Queues a transfer whose outcome is checked when it completes.
  function automatic int expect_transfer(logic write, logic [11:0] address, logic [31:0] value,
                                         logic [2:0] size, logic expect_error,
                                         logic [31:0] expected, logic [31:0] mask);
    ahb_command_t command;
    command              = command_word(write, address, value, size);
    command.check        = 1'b1;
    command.expect_error = expect_error;
    command.expected     = expected;
    command.mask         = mask;
    return issue(command);
  endfunction

  function automatic int pending();
    return commands.size() + (data_active ? 1 : 0) + (htrans[1] ? 1 : 0);
  endfunction

  task automatic drain();
    while (pending() != 0) begin
      @(posedge hclk);
    end
  endtask

  // Assertion is asynchronous; the release comes at a rising edge after the
  // given number of edges, and a queued transfer starts in that same edge.
  task automatic fabric_reset(int cycles, real phase_ns);
    #(phase_ns);
    hold_cycles = cycles;
    hresetn     = 1'b0;
    @(posedge hclk);
    while (hresetn !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  // ==========================================================================
  // Completion check
  // ==========================================================================

  function automatic string direction(logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string response(logic error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic void complete(ahb_command_t command, logic error, logic [31:0] value);
    ahb_result_t result;
    result.error = error;
    result.rdata = value;
    results[int'(command.id)] = result;
    if (command.check) begin
      if (error !== command.expect_error) begin
        fail($sformatf("AHB %s 0x%03h size %0d: expected %s response, got %s",
                       direction(command.write), command.addr, command.size,
                       response(command.expect_error), response(error)));
      end else if (!command.write && !error &&
                   ((value & command.mask) !== (command.expected & command.mask))) begin
        fail($sformatf("AHB read 0x%03h: expected 0x%08h (mask 0x%08h), got 0x%08h",
                       command.addr, command.expected, command.mask, value));
      end
    end
  endfunction

  // ==========================================================================
  // Bus cycle
  // ==========================================================================

  always @(posedge hclk) begin
    logic         advance;
    logic         start;
    logic [31:0]  draw;
    ahb_command_t next_command;
    logic [31:0]  value;
    logic         error;

    advance = 1'b0;
    start   = 1'b0;

    if (!hresetn) begin

      // transfers cut by the reset complete as errors and are not checked
      if (data_active) begin
        data_command.check = 1'b0;
        complete(data_command, 1'b1, '0);
      end
      if (htrans[1]) begin
        address_command.check = 1'b0;
        complete(address_command, 1'b1, '0);
      end
      data_active <= 1'b0;
      error_first <= 1'b0;
      dummy_wait  <= 0;
      wait_cycles <= 0;
      fabric_settled  = (hold_cycles == 1);
      first_pending   = 1'b1;
      address_command <= '0;
      hsel            <= 1'b0;
      htrans          <= HTRANS_IDLE;
      if (hold_cycles > 1) begin
        hold_cycles = hold_cycles - 1;
      end else begin
        hresetn <= 1'b1;
        advance = 1'b1;
      end
    end else begin

      // slave response rules
      if (data_active && data_command.to_dut) begin
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          if (error_first) begin
            fail("AHB ERROR response: first cycle repeated");
          end
          error_first <= 1'b1;
        end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
          if (!error_first) begin
            fail($sformatf("AHB ERROR response to 0x%03h without its first cycle", data_command.addr));
          end
          error_first <= 1'b0;
        end else if (hresp === 1'b0 && hreadyout === 1'b0) begin
          if (error_first) begin
            fail("AHB ERROR response: second cycle missing");
          end
          wait_cycles <= wait_cycles + 1;
          if (wait_cycles == allowed_waits) begin
            fail($sformatf("AHB %s of 0x%03h: more than %0d wait states",
                           direction(data_command.write), data_command.addr, allowed_waits));
          end
        end else if (hresp === 1'b0 && hreadyout === 1'b1) begin
          if (error_first) begin
            fail("AHB ERROR response: second cycle missing");
          end
        end else begin
          fail("AHB hresp or hreadyout unknown in a data phase");
        end
      end else if (fabric_settled && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("AHB slave not idle outside its data phase: hreadyout %b hresp %b",
                       hreadyout, hresp));
      end

      if (hready) begin
        if (data_active) begin
          if (data_command.to_dut) begin
            value = hrdata;
            error = hresp;
            if (!error && !data_command.write && $isunknown(hrdata)) begin
              fail($sformatf("AHB read 0x%03h returned unknown bits", data_command.addr));
            end
            if (error && hrdata !== '0) begin
              fail($sformatf("AHB ERROR response to 0x%03h with hrdata 0x%08h", data_command.addr, hrdata));
            end
          end else begin
            value = 32'hD000_0000 | 32'(data_command.addr);
            error = 1'b0;
          end
          complete(data_command, error, value);
        end
        wait_cycles   <= 0;
        error_first   <= 1'b0;
        data_active   <= htrans[1];
        data_command  <= address_command;
        allowed_waits <= (first_pending && htrans[1] && address_command.to_dut) ? FIRST_WAITS : 0;
        if (htrans[1] && address_command.to_dut) begin
          first_pending = 1'b0;
        end
        random_state = random_next(random_state);
        hwdata <= address_command.write ? address_command.wdata : random_state;
        if (htrans[1] && !address_command.to_dut) begin
          dummy_wait <= int'(random_state[9:8]);
        end
        advance = 1'b1;
      end else begin
        if (data_active && !data_command.to_dut && dummy_wait > 0) begin
          dummy_wait <= dummy_wait - 1;
        end

        // the master may drop the next transfer in the first cycle of an ERROR
        random_state = random_next(random_state);
        if (data_active && data_command.to_dut && hresp === 1'b1 && hreadyout === 1'b0 &&
            htrans[1] && (random_state % 100) < cancel_percent) begin
          commands.push_front(address_command);
          address_command <= '0;
          htrans          <= HTRANS_IDLE;
          hsel            <= 1'b0;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Next address phase
    // ------------------------------------------------------------------------

    if (advance) begin
      random_state = random_next(random_state);
      draw = random_state;
      if (commands.size() > 0 && ((draw % 100) >= idle_percent || !hresetn)) begin
        next_command = commands.pop_front();
        start = 1'b1;
      end else if (commands.size() == 0 && (draw % 100) < background_percent) begin
        next_command        = '0;
        next_command.to_dut = draw[20];
        next_command.trans  = HTRANS_NONSEQ;
        next_command.write  = draw[21] & !draw[20];
        next_command.size   = HSIZE_WORD;
        next_command.addr   = draw[20] ? REG_ID : {draw[31:24], 4'h0};
        next_command.wdata  = draw;
        next_command.check  = draw[20];
        next_command.expected = ID_VALUE;
        next_command.mask   = 32'hFFFF_FFFF;
        start = 1'b1;
      end

      if (start) begin
        address_command <= next_command;
        hsel            <= next_command.to_dut;
        haddr           <= next_command.addr;
        htrans          <= next_command.trans;
        hwrite          <= next_command.write;
        hsize           <= next_command.size;
      end else begin
        random_state = random_next(random_state);
        address_command <= '0;
        hsel            <= random_state[0];
        haddr           <= random_state[12:1];
        htrans          <= HTRANS_IDLE;
        hwrite          <= random_state[13];
        hsize           <= random_state[16:14];
      end
    end
  end

endmodule
