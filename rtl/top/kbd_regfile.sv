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
  logic               error_second;
  logic               mapped;
  logic               bad_access;
  logic               done;
  logic               write_done;

  logic               run;
  logic [CLIP_W-1:0]  clip;
  logic [31:0]        scratch;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign request = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));

  // Reset by hresetn itself, so an access in the first cycle after its
  // release is captured while the rest of the domain is still in reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_addr  <= '0;
      data_write <= 1'b0;
      data_size  <= '0;
    end else if (hready) begin
      data_phase <= request;
      data_addr  <= haddr;
      data_write <= hwrite;
      data_size  <= hsize;
    end
  end

  // ==========================================================================
  // Data phase response
  // ==========================================================================

  assign mapped     = (data_addr[HADDR_W-1:5] == '0) & (data_addr[1:0] == 2'b00);
  assign bad_access = ~mapped | (data_size != HSIZE_WORD);

  // Wait states while the domain is still in reset, then OKAY or a two-cycle
  // ERROR.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= data_phase & hrst_n & bad_access & ~error_second;
    end
  end

  assign done       = ~data_phase | (hrst_n & (~bad_access | error_second));
  assign hreadyout  = done;
  assign hresp      = data_phase & hrst_n & bad_access;
  assign write_done = data_phase & hrst_n & ~bad_access & data_write;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      run     <= 1'b1;
      clip    <= 5'd31;
      scratch <= '0;
    end else if (write_done) begin
      if (data_addr == REG_CTRL) begin
        run  <= hwdata[0];
        clip <= hwdata[12:8];
      end
      if (data_addr == REG_SCRATCH) begin
        scratch <= hwdata;
      end
    end
  end

  assign cfg_word = {clip, run};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    hrdata = '0;
    if (data_phase && hrst_n && !bad_access && !data_write) begin
      case (data_addr)
        REG_ID:      hrdata = ID_VALUE;
        REG_CTRL:    hrdata = {19'd0, clip, 7'd0, run};
        REG_STATUS:  hrdata = {16'd0, status_word[STS_ENG_LSB +: NUM_ENGINES], 6'd0,
                               status_word[STS_OPEN_BIT], status_word[STS_READY_BIT]};
        REG_ERRCNT:  hrdata = status_word[STS_ERR_LSB +: 32];
        REG_VECCNT:  hrdata = status_word[STS_VEC_LSB +: 32];
        REG_LLRCNT:  hrdata = status_word[STS_LLR_LSB +: 32];
        REG_MATCNT:  hrdata = status_word[STS_MAT_LSB +: 32];
        REG_SCRATCH: hrdata = scratch;
        default:     hrdata = '0;
      endcase
    end
  end

endmodule
