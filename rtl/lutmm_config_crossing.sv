// Configuration and status crossing

module lutmm_config_crossing
  import lutmm_pkg::*;
(
  // APB side
  input  logic                 pclk,
  input  logic                 apb_reset,
  input  logic                 load_start,
  input  logic                 clear_start,
  input  logic [BITS_W-1:0]    bits,
  input  logic [PASSES_W-1:0]  passes,
  input  logic [CREDITS_W-1:0] credits,
  output logic                 load_pending,
  output logic                 clear_pending,
  output logic                 credit_error_status,
  output logic                 credit_stall_status,
  output logic                 idle_status,
  output logic [31:0]          results,

  // core side
  input  logic                 clk_core,
  input  logic                 core_reset,
  output logic                 load_request,
  output logic [BITS_W-1:0]    hold_bits,
  output logic [PASSES_W-1:0]  hold_passes,
  output logic [CREDITS_W-1:0] hold_credits,
  input  logic                 config_load,
  output logic                 clear_request,
  input  logic                 credit_error,
  input  logic                 credit_stall,
  input  logic                 idle,
  input  logic                 res_valid
);

  logic        load_request_q;
  logic        clear_request_q;
  logic        load_ack_seen;
  logic        clear_ack_seen;
  logic        hold_write;

  logic        load_request_seen;
  logic        clear_request_seen;
  logic        load_ack_q;
  logic        clear_ack_q;

  logic [1:0]  result_event_q;
  logic [31:0] results_q;
  logic [31:0] results_gray_q;
  logic [31:0] results_gray_seen;

  // Synchronize the acknowledges
  lutmm_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk      (pclk),
    .data_in  ({clear_ack_q, load_ack_q}),
    .data_out ({clear_ack_seen, load_ack_seen})
  );

  // Hold the configuration
  // The holding flops change only while both request and acknowledge are low, so the core never reads
  // them while they change. They have no reset, so an APB reset cannot put a reset value into the core.
  assign hold_write = load_start & ~load_request_q & ~load_ack_seen;

  always_ff @(posedge pclk) begin
    if (hold_write) begin
      hold_bits <= bits;
      hold_passes <= passes;
      hold_credits <= credits;
    end
  end

  // Raise and drop the load request
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      load_request_q <= 1'b0;
    end else if (load_request_q) begin
      load_request_q <= ~load_ack_seen;
    end else begin
      load_request_q <= hold_write;
    end
  end

  // Raise and drop the clear request
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      clear_request_q <= 1'b0;
    end else if (clear_request_q) begin
      clear_request_q <= ~clear_ack_seen;
    end else begin
      clear_request_q <= clear_start & ~clear_ack_seen;
    end
  end

  assign load_pending = load_request_q | load_ack_seen;
  assign clear_pending = clear_request_q | clear_ack_seen;

  // Synchronize the requests
  lutmm_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  ({clear_request_q, load_request_q}),
    .data_out ({clear_request_seen, load_request_seen})
  );

  // Acknowledge the load
  // The sequencer loads only while idle, so the acknowledge may wait for the end of the traffic.
  assign load_request = load_request_seen & ~load_ack_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      load_ack_q <= 1'b0;
    end else if (load_ack_q) begin
      load_ack_q <= load_request_seen;
    end else begin
      load_ack_q <= config_load;
    end
  end

  // Acknowledge the clear
  assign clear_request = clear_request_seen & ~clear_ack_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      clear_ack_q <= 1'b0;
    end else begin
      clear_ack_q <= clear_request_seen;
    end
  end

  // Synchronize the status bits
  lutmm_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (pclk),
    .data_in  ({idle, credit_error}),
    .data_out ({idle_status, credit_error_status})
  );

  // Synchronize the credit stall flag
  // A synchronizer of its own: the change request STATUS.CREDIT_STALL came after the RTL freeze, and the
  // metal-only fix builds it from the crossing cluster's spare flops.
  lutmm_sync #(
    .WIDTH (1)
  ) u_stall_sync (
    .clk      (pclk),
    .data_in  (credit_stall),
    .data_out (credit_stall_status)
  );

  // Carry each result west
  // res_valid leaves the east end of the spine, so two registers split the hop to the counter and leave
  // the 32-bit increment a cycle of its own. RESULTS counts a result two cycles later, which no reader sees.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      result_event_q <= '0;
    end else begin
      result_event_q <= {result_event_q[0], res_valid};
    end
  end

  // Count the results
  // The Gray register changes one bit per cycle, so each synchronized bit is either the old or the new
  // count. Only a core reset changes several bits at once.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      results_q <= '0;
      results_gray_q <= '0;
    end else begin
      results_q <= results_q + 32'(result_event_q[1]);
      results_gray_q <= results_q ^ (results_q >> 1);
    end
  end

  lutmm_sync #(
    .WIDTH (32)
  ) u_results_sync (
    .clk      (pclk),
    .data_in  (results_gray_q),
    .data_out (results_gray_seen)
  );

  // Convert the count back to binary
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      results[i] = ^(results_gray_seen >> i);
    end
  end

endmodule
