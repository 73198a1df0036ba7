// ============================================================================
// kbd_regfile.sv : AHB-Lite slave and fabric-side registers
// ============================================================================

module kbd_regfile
  import kbd_pkg::*;
(
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hrst_n,

  // AHB-Lite slave
  input  logic                hsel,
  input  logic [HADDR_W-1:0]  haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  // words to and from the core
  output logic [CFG_W-1:0]    cfg_word,
  input  logic [STATUS_W-1:0] status_word
);

  // ==========================================================================
  // Bus encodings and status word fields
  // ==========================================================================

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  localparam int STS_READY_BIT  = 0;
  localparam int STS_OPEN_BIT   = 1;
  localparam int STS_ENG_LSB    = 2;
  localparam int STS_VEC_LSB    = 10;
  localparam int STS_LLR_LSB    = 42;
  localparam int STS_MAT_LSB    = 74;
  localparam int STS_ERR_LSB    = 106;

  logic               request;
  logic               data_phase;
  logic [HADDR_W-1:0] data_addr;
  logic               data_write;
  logic [2:0]         data_size;
  logic               write_done;

  logic               next_phase;
  logic [HADDR_W-1:0] next_addr;
  logic               next_write;
  logic [2:0]         next_size;
  logic               next_bad;
  logic               error_first;
  logic [31:0]        read_value;

  logic               run;
  logic [CLIP_W-1:0]  clip;
  logic [31:0]        scratch;
  logic               run_next;
  logic [CLIP_W-1:0]  clip_next;
  logic [31:0]        scratch_next;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign request = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));

  assign next_phase = hready ? request : data_phase;
  assign next_addr  = hready ? haddr   : data_addr;
  assign next_write = hready ? hwrite  : data_write;
  assign next_size  = hready ? hsize   : data_size;

  // Reset by hresetn itself, so an access in the first cycle after its
  // release is captured while the rest of the domain is still in reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_addr  <= '0;
      data_write <= 1'b0;
      data_size  <= '0;
    end else begin
      data_phase <= next_phase;
      data_addr  <= next_addr;
      data_write <= next_write;
      data_size  <= next_size;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  assign write_done = data_phase & hreadyout & ~hresp & data_write;

  always_comb begin
    run_next     = run;
    clip_next    = clip;
    scratch_next = scratch;
    if (!hrst_n) begin
      run_next     = 1'b1;
      clip_next    = 5'd31;
      scratch_next = '0;
    end else if (write_done) begin
      if (data_addr == REG_CTRL) begin
        run_next  = hwdata[0];
        clip_next = hwdata[12:8];
      end
      if (data_addr == REG_SCRATCH) begin
        scratch_next = hwdata;
      end
    end
  end

  always_ff @(posedge hclk) begin
    run     <= run_next;
    clip    <= clip_next;
    scratch <= scratch_next;
  end

  assign cfg_word = {clip, run};

  // ==========================================================================
  // Registered response
  // ==========================================================================

  // The response of the next cycle is decided here, so hreadyout, hresp and
  // hrdata leave straight from flip-flops. A read takes the registers' next
  // values, which covers a write completing in the same cycle.
  always_comb begin
    case (next_addr)
      REG_ID:      read_value = ID_VALUE;
      REG_CTRL:    read_value = {19'd0, clip_next, 7'd0, run_next};
      REG_STATUS:  read_value = {16'd0, status_word[STS_ENG_LSB +: NUM_ENGINES], 6'd0,
                                 status_word[STS_OPEN_BIT], status_word[STS_READY_BIT]};
      REG_ERRCNT:  read_value = status_word[STS_ERR_LSB +: 32];
      REG_VECCNT:  read_value = status_word[STS_VEC_LSB +: 32];
      REG_LLRCNT:  read_value = status_word[STS_LLR_LSB +: 32];
      REG_MATCNT:  read_value = status_word[STS_MAT_LSB +: 32];
      REG_SCRATCH: read_value = scratch_next;
      default:     read_value = '0;
    endcase
  end

  assign next_bad    = (next_addr[HADDR_W-1:5] != '0) | (next_addr[1:0] != 2'b00) |
                       (next_size != HSIZE_WORD);
  assign error_first = data_phase & hresp & ~hreadyout;

  // Wait states while the domain is still in reset, then OKAY or a two-cycle
  // ERROR. The wait ends one cycle after hrst_n rises, because the response
  // is registered.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else if (!next_phase) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else if (!hrst_n) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else if (next_bad) begin
      hreadyout <= error_first;
      hresp     <= 1'b1;
      hrdata    <= '0;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= next_write ? '0 : read_value;
    end
  end

endmodule
