// Four-state power-up testbench

`timescale 1ns/1ps

module powerup_x_tb;

  import lutmm_pkg::*;

  localparam real CORE_PERIOD_NS = 0.83333;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real ASSERT_NS = 0.51;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_RELEASE_EDGE = 3;
  localparam int APB_SETTLE_CYCLES = 5;
  localparam int READS = 8;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [31:0] STATUS_MASK = 32'hFFFF_FFF7;

  // clocks
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  real core_phase_ns = 0.0;
  real pclk_phase_ns = 0.0;

  // ports, every input at its idle value; both resets unknown at power-up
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
  logic [11:0]               paddr = ADDR_STATUS;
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

  // Run both clocks from their phases
  // The pclk generator counts its own rising edges, so every process woken by an edge sees its number.
  int pclk_edges = 0;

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
      if (!pclk) pclk_edges++;
      pclk = ~pclk;
    end
  end

  int failures = 0;
  int checked = 0;

  task automatic failure(input string what);
    failures++;
    $display("powerup_x: FAIL %s", what);
  endtask

  // Icarus returns 1 for $isunknown of a concatenation, so the value is passed as an argument first
  function automatic bit has_unknown(input logic [32:0] value);
    return $isunknown(value);
  endfunction

  // Read STATUS in one APB access, its data taken at the edge that ends the setup phase
  task automatic read_status(output logic [31:0] data, output logic error, output int taken_edge,
                             output real taken_ns, output int done_edge);
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    taken_edge = pclk_edges;
    taken_ns = $realtime;
    #(PCLK_PERIOD_NS / 2.0);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (pready !== 1'b0) failure($sformatf("pready %b at %0.3f ns", pready, $realtime));
    end
    data = prdata;
    error = pslverr;
    done_edge = pclk_edges;
    #(PCLK_PERIOD_NS / 2.0);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Run the core reset from its fall
  // It stays low for core_low_pclk pclk periods, and never less than its own minimum.
  string order = "together";
  int core_low_pclk = 3;
  real fall_lead_ns = 0.2;
  real core_fall_ns;
  event core_fall;

  initial begin
    real low_ns;
    void'($value$plusargs("core_low_pclk=%d", core_low_pclk));
    @(core_fall);
    $display("powerup_x: rst_core_n fell at %0.3f ns", $realtime);
    low_ns = core_low_pclk * PCLK_PERIOD_NS;
    if (low_ns < CORE_RESET_CYCLES * CORE_PERIOD_NS) low_ns = CORE_RESET_CYCLES * CORE_PERIOD_NS;
    #(low_ns);
    rst_core_n = 1'b1;
    $display("powerup_x: rst_core_n released at %0.3f ns after %0d pclk cycles low", $realtime, core_low_pclk);
  end

  // Power up and read STATUS
  // In the together order both resets fall at power-up. In the core_late order the APB side is reset
  // and running first, and rst_core_n falls fall_lead_ns before a pclk edge. The reads start with the
  // first whose data is taken both after pready may rise and core_low_pclk pclk periods after the fall
  // of rst_core_n, and every one is checked.
  initial begin
    logic [31:0] data;
    logic error;
    int apb_release_edge;
    int taken_edge;
    int done_edge;
    real taken_ns;
    real earliest_ns;
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("fall_lead_ns=%f", fall_lead_ns));
    if (order != "together" && order != "core_late") begin
      failure($sformatf("unknown order %s", order));
      $finish;
    end

    // Show that the registers start unknown, read at their flops' QN (the scan flop has no Q)
    #(ASSERT_NS);
    $display("powerup_x: power-up at %0.3f ns: prdata %h, credit_stall QN %b, credit_stall_status QN %b", $realtime,
             prdata, dut.\credit_stall$_SDFFE_PP0P_ .QN, dut.\credit_stall_status$_DFF_P_ .QN);
    if (prdata !== 32'hxxxx_xxxx || dut.\credit_stall$_SDFFE_PP0P_ .QN !== 1'bx ||
        dut.\credit_stall_status$_DFF_P_ .QN !== 1'bx) begin
      failure("a register is known at power-up, before any reset");
    end

    // Assert the resets
    presetn = 1'b0;
    if (order == "together") begin
      rst_core_n = 1'b0;
      core_fall_ns = $realtime;
      ->core_fall;
    end else begin
      rst_core_n = 1'b1;
    end

    // Release presetn after its minimum
    #(APB_RESET_CYCLES * PCLK_PERIOD_NS);
    presetn = 1'b1;
    apb_release_edge = pclk_edges;
    $display("powerup_x: presetn released at %0.3f ns after %0d pclk cycles", $realtime, APB_RESET_CYCLES);

    // Let rst_core_n fall a short lead before a pclk edge, with the APB side out of reset
    if (order == "core_late") begin
      repeat (APB_SETTLE_CYCLES) @(posedge pclk);
      #(PCLK_PERIOD_NS - fall_lead_ns);
      rst_core_n = 1'b0;
      core_fall_ns = $realtime;
      ->core_fall;
    end

    // Find the first edge that may take a read's data
    // pready rises at pclk edge APB_RELEASE_EDGE after presetn rises, so the earliest access has its
    // data taken there and completes at the next edge.
    earliest_ns = core_fall_ns + core_low_pclk * PCLK_PERIOD_NS;
    @(posedge pclk);
    while (pclk_edges < apb_release_edge + APB_RELEASE_EDGE - 1) @(posedge pclk);
    while ($realtime + PCLK_PERIOD_NS < earliest_ns) @(posedge pclk);
    #(PCLK_PERIOD_NS / 2.0);

    // Read STATUS back to back and check every read
    for (int read = 0; read < READS; read++) begin
      read_status(data, error, taken_edge, taken_ns, done_edge);
      checked++;
      $display({"powerup_x: read %0d taken at pclk edge %0d after presetn rose, %0.3f ns after rst_core_n fell, ",
                "completed at edge %0d: STATUS %h pslverr %b"},
               read, taken_edge - apb_release_edge, taken_ns - core_fall_ns, done_edge - apb_release_edge, data, error);
      if ($isunknown(data[4])) failure($sformatf("CREDIT_STALL unknown in read %0d, STATUS %b", read, data));
      if ($isunknown(data[2])) failure($sformatf("CREDIT_ERR unknown in read %0d, STATUS %b", read, data));
      if ($isunknown(data[3])) failure($sformatf("IDLE unknown in read %0d, STATUS %b", read, data));
      if (has_unknown({data, error})) begin
        failure($sformatf("unknown bits in read %0d, STATUS %b pslverr %b", read, data, error));
      end else if ((data & STATUS_MASK) != '0 || error != 1'b0) begin
        failure($sformatf("read %0d returns STATUS %h pslverr %b, only IDLE may be 1", read, data, error));
      end
    end

    $display("powerup_x: %0d reads checked, %0d failures, end at %0.3f ns", checked, failures, $realtime);
    if (failures == 0) begin
      $display("POWERUP_X PASS");
    end else begin
      $display("POWERUP_X FAIL");
    end
    $finish;
  end

endmodule
