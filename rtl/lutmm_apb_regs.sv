// APB registers

module lutmm_apb_regs
  import lutmm_pkg::*;
(
  input  logic                 pclk,
  input  logic                 apb_reset,

  // APB4 slave
  input  logic [11:0]          paddr,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          pwdata,
  input  logic [3:0]           pstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // configuration and handshake starts
  output logic [BITS_W-1:0]    bits_q,
  output logic [PASSES_W-1:0]  passes_q,
  output logic [CREDITS_W-1:0] credits_q,
  output logic                 load_start,
  output logic                 clear_start,

  // status from the core
  input  logic                 load_pending,
  input  logic                 clear_pending,
  input  logic                 credit_error,
  input  logic                 credit_stall,
  input  logic                 idle,
  input  logic [31:0]          results
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BITS = 12'h004;
  localparam logic [11:0] ADDR_PASSES = 12'h008;
  localparam logic [11:0] ADDR_CREDITS = 12'h00C;
  localparam logic [11:0] ADDR_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_RESULTS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4C4D_0001;

  logic                  select_id;
  logic                  select_bits;
  logic                  select_passes;
  logic                  select_credits;
  logic                  select_control;
  logic                  select_status;
  logic                  select_results;
  logic                  mapped;
  logic                  read_only;

  logic [BITS_W-1:0]     bits_merged;
  logic [PASSES_W-1:0]   passes_merged;
  logic [CREDITS_W-1:0]  credits_merged;
  logic                  bits_bad;
  logic                  passes_bad;
  logic                  start_load;
  logic                  start_clear;
  logic                  control_bad;
  logic                  write_error;
  logic                  access_next;
  logic                  access_done;
  logic                  write_done;
  logic [31:0]           read_data;

  logic [31:0]           prdata_q;
  logic                  pslverr_q;

  // Decode the address
  // Only the seven word offsets are mapped; every other address, misaligned ones too, gets PSLVERR.
  assign select_id = paddr == ADDR_ID;
  assign select_bits = paddr == ADDR_BITS;
  assign select_passes = paddr == ADDR_PASSES;
  assign select_credits = paddr == ADDR_CREDITS;
  assign select_control = paddr == ADDR_CONTROL;
  assign select_status = paddr == ADDR_STATUS;
  assign select_results = paddr == ADDR_RESULTS;
  assign mapped = select_id | select_bits | select_passes | select_credits | select_control | select_status | select_results;
  assign read_only = select_id | select_status | select_results;

  // Merge the written bytes
  assign bits_merged = pstrb[0] ? pwdata[BITS_W-1:0] : bits_q;
  assign passes_merged[7:0] = pstrb[0] ? pwdata[7:0] : passes_q[7:0];
  assign passes_merged[15:8] = pstrb[1] ? pwdata[15:8] : passes_q[15:8];
  assign credits_merged = pstrb[0] ? pwdata[CREDITS_W-1:0] : credits_q;

  // Check the write
  assign bits_bad = bits_merged == '0 || bits_merged > BITS_W'(4);
  assign passes_bad = passes_merged == '0;
  assign start_load = pstrb[0] & pwdata[0];
  assign start_clear = pstrb[0] & pwdata[1];
  assign control_bad = (start_load & load_pending) | (start_clear & clear_pending);
  assign write_error = read_only | (select_bits & bits_bad) | (select_passes & passes_bad) | (select_control & control_bad);

  // Select the read data
  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = ID_VALUE;
    end
    if (select_bits) begin
      read_data[BITS_W-1:0] = bits_q;
    end
    if (select_passes) begin
      read_data[PASSES_W-1:0] = passes_q;
    end
    if (select_credits) begin
      read_data[CREDITS_W-1:0] = credits_q;
    end
    if (select_status) begin
      read_data[4:0] = {credit_stall, idle, credit_error, clear_pending, load_pending};
    end
    if (select_results) begin
      read_data = results;
    end
  end

  // Register the response
  // The response is taken at the edge before each cycle of the access phase, so it is right in the first
  // cycle in which pready is 1, even for an access that was waiting in reset. It needs no reset.
  assign pready = ~apb_reset;
  assign access_next = psel & (~penable | ~pready);

  always_ff @(posedge pclk) begin
    if (access_next && !pwrite) begin
      prdata_q <= read_data;
    end else begin
      prdata_q <= '0;
    end
  end

  always_ff @(posedge pclk) begin
    if (access_next) begin
      pslverr_q <= ~mapped | (pwrite & write_error);
    end else begin
      pslverr_q <= 1'b0;
    end
  end

  assign prdata = prdata_q;
  assign pslverr = pslverr_q;

  // Write the registers
  // A write acts only when its access ends without an error, as reported on pslverr.
  assign access_done = psel & penable & pready;
  assign write_done = access_done & pwrite & ~pslverr_q;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      bits_q <= BITS_W'(1);
      passes_q <= PASSES_W'(1);
      credits_q <= '0;
    end else if (write_done) begin
      if (select_bits) begin
        bits_q <= bits_merged;
      end
      if (select_passes) begin
        passes_q <= passes_merged;
      end
      if (select_credits) begin
        credits_q <= credits_merged;
      end
    end
  end

  // Start the handshakes
  assign load_start = write_done & select_control & start_load;
  assign clear_start = write_done & select_control & start_clear;

endmodule
