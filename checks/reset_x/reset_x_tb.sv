// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  import lutmm_pkg::*;

  localparam real CORE_PERIOD_NS = 0.83333;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int PCLK_CYCLES_AFTER = 64;
  localparam int REPORTED_EDGES = 8;
  localparam real SETTLE_NS = 0.01;
  localparam real ASSERT_NS = 5.01;

  // clocks
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  real core_phase_ns = 0.0;
  real pclk_phase_ns = 0.0;

  // ports, every input at its idle value
  logic                      rst_core_n;
  logic                      presetn;
  logic                      wt_n_valid = 1'b0;
  logic                      wt_s_valid = 1'b0;
  logic [ROW_PLANE_W-1:0]    wt_n_plane = '0;
  logic [ROW_SCALE_W-1:0]    wt_n_scale = '0;
  logic [ROW_ZERO_W-1:0]     wt_n_zero = '0;
  logic [ROW_PLANE_W-1:0]    wt_s_plane = '0;
  logic [ROW_SCALE_W-1:0]    wt_s_scale = '0;
  logic [ROW_ZERO_W-1:0]     wt_s_zero = '0;
  logic                      act_valid = 1'b0;
  logic [8*ACT_W-1:0]        act_data = '0;
  logic                      res_credit = 1'b0;
  logic [11:0]               paddr = '0;
  logic                      psel = 1'b0;
  logic                      penable = 1'b0;
  logic                      pwrite = 1'b0;
  logic [31:0]               pwdata = '0;
  logic [3:0]                pstrb = '0;
  logic [2:0]                pprot = '0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;

  wire                       wt_n_ready;
  wire                       wt_s_ready;
  wire                       act_ready;
  wire                       res_valid;
  wire [LANES*RESULT_W-1:0]  res_data;
  wire [31:0]                prdata;
  wire                       pready;
  wire                       pslverr;
  wire [SCAN_CHAINS-1:0]     scan_out;

  lutmm dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .wt_n_valid (wt_n_valid),
    .wt_n_ready (wt_n_ready),
    .wt_n_plane (wt_n_plane),
    .wt_n_scale (wt_n_scale),
    .wt_n_zero  (wt_n_zero),
    .wt_s_valid (wt_s_valid),
    .wt_s_ready (wt_s_ready),
    .wt_s_plane (wt_s_plane),
    .wt_s_scale (wt_s_scale),
    .wt_s_zero  (wt_s_zero),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .act_data   (act_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Assert both resets once both clocks run
  // They start unknown and fall at ASSERT_NS, so the synchronizers see a falling edge. Every register is
  // still unknown then.
  initial begin
    #(ASSERT_NS);
    rst_core_n = 1'b0;
    presetn = 1'b0;
  end

  // Run both clocks from their phases
  initial begin
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    #(core_phase_ns);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Reset phases of each domain
  // A domain is checked from the first edge of its clock after its reset falls, where the interface
  // specification gives every output a value, except res_valid and res_data, which it gives from the
  // second clk_core edge. In reset the outputs must also hold that value.
  int core_extra = 0;
  int apb_extra = 0;
  bit core_checked = 1'b0;
  bit port_checked = 1'b0;
  bit core_in_reset = 1'b1;
  bit apb_checked = 1'b0;
  bit apb_in_reset = 1'b1;
  int core_edges_in = 0;
  int pclk_edges_in = 0;
  int core_edges_after = -1;
  int pclk_edges_after = -1;
  int samples = 0;
  int failures = 0;

  // Hold each reset for exactly its minimum length, plus any extra cycles of the run
  initial begin
    void'($value$plusargs("core_extra=%d", core_extra));
    #(ASSERT_NS + (CORE_RESET_CYCLES + core_extra) * CORE_PERIOD_NS);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_edges_after = 0;
    $display("reset_x: rst_core_n released at %0.3f ns, after %0d clk_core edges", $realtime, core_edges_in);
  end

  initial begin
    #(ASSERT_NS);
    @(posedge clk_core);
    #(SETTLE_NS);
    core_checked = 1'b1;
    @(posedge clk_core);
    #(SETTLE_NS);
    port_checked = 1'b1;
  end

  always @(posedge clk_core) begin
    if (core_in_reset && $realtime > ASSERT_NS) core_edges_in++;
  end

  initial begin
    void'($value$plusargs("apb_extra=%d", apb_extra));
    #(ASSERT_NS + (APB_RESET_CYCLES + apb_extra) * PCLK_PERIOD_NS);
    presetn = 1'b1;
    apb_in_reset = 1'b0;
    pclk_edges_after = 0;
    $display("reset_x: presetn released at %0.3f ns, after %0d pclk edges", $realtime, pclk_edges_in);
  end

  initial begin
    #(ASSERT_NS);
    @(posedge pclk);
    #(SETTLE_NS);
    apb_checked = 1'b1;
  end

  always @(posedge pclk) begin
    if (apb_in_reset && $realtime > ASSERT_NS) pclk_edges_in++;
  end

  // Check the core outputs
  // The readies and res_valid are 0 in core reset and res_data is 0 whenever res_valid is 0. scan_out is
  // tied to 0 in the RTL. Before the second edge the result port is not checked.
  task automatic check_core(input string where);
    logic port_valid;
    logic [$bits(res_data)-1:0] port_data;
    port_valid = port_checked ? res_valid : 1'b0;
    port_data = port_checked ? res_data : '0;
    samples++;
    if (has_unknown({wt_n_ready, wt_s_ready, act_ready, port_valid, port_data, scan_out})) begin
      failure(where, "unknown core output",
              $sformatf("wt_n_ready %b wt_s_ready %b act_ready %b res_valid %b res_data %s scan_out %s", wt_n_ready,
                        wt_s_ready, act_ready, port_valid, unknown_bits(port_data), unknown_bits(scan_out)));
    end else if (core_in_reset && {wt_n_ready, wt_s_ready, act_ready, port_valid} != 4'b0000) begin
      failure(where, "handshake output not 0 in core reset",
              $sformatf("wt_n_ready %b wt_s_ready %b act_ready %b res_valid %b", wt_n_ready, wt_s_ready, act_ready,
                        port_valid));
    end else if (!port_valid && port_data != '0) begin
      failure(where, "res_data not 0 without res_valid", $sformatf("res_data %h", port_data));
    end
  endtask

  // Check the APB outputs
  // pready is 0 in APB reset, and prdata and pslverr are 0 outside the access phase, which idle inputs never
  // reach.
  task automatic check_apb(input string where);
    samples++;
    if (has_unknown({pready, pslverr, prdata})) begin
      failure(where, "unknown APB output", $sformatf("pready %b pslverr %b prdata %h", pready, pslverr, prdata));
    end else if (apb_in_reset && pready !== 1'b0) begin
      failure(where, "pready not 0 in APB reset", "");
    end else if (prdata != '0 || pslverr != 1'b0) begin
      failure(where, "prdata or pslverr not 0 while idle", $sformatf("pslverr %b prdata %h", pslverr, prdata));
    end
  endtask

  // Icarus returns 1 for $isunknown of a concatenation of nets, so the value is passed as an argument first
  function automatic bit has_unknown(input logic [1023:0] value);
    return $isunknown(value);
  endfunction

  function automatic string unknown_bits(input logic [1023:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 1024; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return $sformatf("%0d unknown bits", count);
  endfunction

  task automatic failure(input string where, input string what, input string detail);
    failures++;
    if (failures <= 20) begin
      $display("reset_x: FAIL %s at %0.3f ns (%s): %s", what, $realtime, where, detail);
    end
  endtask

  // Sample at both edges of each clock and at every change
  always @(posedge clk_core) begin
    if (core_checked) check_core($sformatf("clk_core rise, edge %0d after release", core_edges_after));
    if (core_edges_after >= 0) core_edges_after++;
    if (core_edges_after >= 1 && core_edges_after <= REPORTED_EDGES) begin
      $display("reset_x: before clk_core edge %0d after release: wt_n_ready %b wt_s_ready %b act_ready %b res_valid %b",
               core_edges_after, wt_n_ready, wt_s_ready, act_ready, res_valid);
    end
  end

  always @(negedge clk_core) begin
    if (core_checked) check_core("clk_core fall");
  end

  always @(wt_n_ready or wt_s_ready or act_ready or res_valid or res_data or scan_out) begin
    if (core_checked) #(SETTLE_NS) check_core("core output change");
  end

  always @(posedge pclk) begin
    if (apb_checked) check_apb($sformatf("pclk rise, edge %0d after release", pclk_edges_after));
    if (pclk_edges_after >= 0) pclk_edges_after++;
    if (pclk_edges_after >= 1 && pclk_edges_after <= REPORTED_EDGES) begin
      $display("reset_x: before pclk edge %0d after release: pready %b pslverr %b prdata %h",
               pclk_edges_after, pready, pslverr, prdata);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) check_apb("pclk fall");
  end

  always @(pready or pslverr or prdata) begin
    if (apb_checked) #(SETTLE_NS) check_apb("APB output change");
  end

  // Run on after both releases, then report
  initial begin
    wait (core_edges_after >= 0 && pclk_edges_after >= 0);
    repeat (PCLK_CYCLES_AFTER) @(posedge pclk);
    #(PCLK_PERIOD_NS / 2.0);
    $display("reset_x: end at %0.3f ns: wt_n_ready %b wt_s_ready %b act_ready %b res_valid %b pready %b",
             $realtime, wt_n_ready, wt_s_ready, act_ready, res_valid, pready);
    $display("reset_x: %0d samples, %0d failures, %0d clk_core and %0d pclk edges after release",
             samples, failures, core_edges_after, pclk_edges_after);
    if (failures == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
