// Coaming-LUTMM top-level testbench

`timescale 1ns/1ps

module lutmm_tb;

  import lutmm_pkg::*;

  localparam int BEAT_W = ROW_PLANE_W + ROW_SCALE_W + ROW_ZERO_W;
  localparam int CODES_W = LANES * TILE_K * 4;
  localparam int RESULT_BUS_W = LANES * RESULT_W;
  localparam int VECTOR_W = TILES * TILE_K * ACT_W;
  localparam int CASE_VECTORS = 64;
  localparam int CASE_PASSES = 512;
  localparam int CASE_BEATS = 1024;

  // Figures that the specification states
  localparam int MIN_PASSES = 66;
  localparam int ROUND_TRIP = 17;
  localparam int CORE_RELEASE = 5;
  localparam int APB_RELEASE = 3;
  localparam int READY_LIMIT = 3;
  localparam int RESULT_LATENCY = 15;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BITS = 12'h004;
  localparam logic [11:0] REG_PASSES = 12'h008;
  localparam logic [11:0] REG_CREDITS = 12'h00C;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_RESULTS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4C4D_0001;
  localparam int LOAD_PENDING = 0;
  localparam int CLEAR_PENDING = 1;
  localparam int CREDIT_ERR = 2;
  localparam int IDLE = 3;
  localparam int CREDIT_STALL = 4;

  typedef logic [BEAT_W-1:0] beat_t;
  typedef logic [RESULT_BUS_W-1:0] result_t;
  typedef logic [VECTOR_W-1:0] vector_t;

  // clocks
  real period_ns = 0.83333;
  real pclk_period_ns = 5.0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  realtime core_rise_time = -1.0;
  realtime core_period_seen = 0.0;
  realtime pclk_rise_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
      if (clk_core && core_rise_time >= 0.0) core_period_seen = $realtime - core_rise_time;
      if (clk_core) core_rise_time = $realtime;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
      if (pclk) pclk_rise_time = $realtime;
    end
  end

  // ports
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic wt_n_valid = 1'b0;
  logic wt_n_ready;
  logic [ROW_PLANE_W-1:0] wt_n_plane = '0;
  logic [ROW_SCALE_W-1:0] wt_n_scale = '0;
  logic [ROW_ZERO_W-1:0] wt_n_zero = '0;
  logic wt_s_valid = 1'b0;
  logic wt_s_ready;
  logic [ROW_PLANE_W-1:0] wt_s_plane = '0;
  logic [ROW_SCALE_W-1:0] wt_s_scale = '0;
  logic [ROW_ZERO_W-1:0] wt_s_zero = '0;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [63:0] act_data = '0;
  logic res_valid;
  logic [RESULT_BUS_W-1:0] res_data;
  logic res_credit = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  lutmm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .wt_n_valid(wt_n_valid),
    .wt_n_ready(wt_n_ready),
    .wt_n_plane(wt_n_plane),
    .wt_n_scale(wt_n_scale),
    .wt_n_zero(wt_n_zero),
    .wt_s_valid(wt_s_valid),
    .wt_s_ready(wt_s_ready),
    .wt_s_plane(wt_s_plane),
    .wt_s_scale(wt_s_scale),
    .wt_s_zero(wt_s_zero),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  int max_cycles = 80000;
  int workload_passes = 96;
  int workload_credits = 40;
  int workload_vectors = 8;
  int min_passes = MIN_PASSES;
  int round_trip = ROUND_TRIP;

  // pseudo-random source
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random_range(5, 95)) / 100.0;
  endfunction

  // errors
  int core_edge = 0;
  int pclk_count = 0;
  int access_edge = 0;
  realtime access_time = 0.0;
  int errors = 0;
  bit checks_on = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", core_edge, text);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // reference formula
  function automatic result_t pass_result(input vector_t acts, input logic [TILES*CODES_W-1:0] codes,
                                          input logic [TILES*TILE_SCALE_W-1:0] scales,
                                          input logic [TILES*TILE_ZERO_W-1:0] zeros);
    result_t result;
    int total[LANES];
    int act_sum[TILES];
    int dot[TILES*LANES];
    int tile;
    for (int lane = 0; lane < LANES; lane++) total[lane] = 0;
    for (int t = 0; t < TILES; t++) act_sum[t] = 0;
    for (int n = 0; n < TILES * LANES; n++) dot[n] = 0;

    // Activation sums and dot products, element by element
    for (int e = 0; e < TILES * TILE_K; e++) begin
      act_sum[e / TILE_K] += int'($signed(acts[8*e +: 8]));
    end
    for (int e = 0; e < TILES * LANES * TILE_K; e++) begin
      tile = e / (LANES * TILE_K);
      dot[e / TILE_K] += int'($signed(acts[8*(TILE_K*tile + e % TILE_K) +: 8])) * int'(codes[4*e +: 4]);
    end

    // Zero-point term and scale per tile and column
    for (int n = 0; n < TILES * LANES; n++) begin
      total[n % LANES] += int'(scales[8*n +: 8]) * (dot[n] - int'(zeros[4*n +: 4]) * act_sum[n / LANES]);
    end
    for (int lane = 0; lane < LANES; lane++) result[32*lane +: 32] = total[lane];
    return result;
  endfunction

  // Row beat of one plane, most significant plane first
  function automatic beat_t row_beat(input logic [TILES*CODES_W-1:0] codes, input logic [TILES*TILE_SCALE_W-1:0] scales,
                                     input logic [TILES*TILE_ZERO_W-1:0] zeros, input int bits, input int index, input int row);
    logic [ROW_PLANE_W-1:0] plane;
    for (int j = 0; j < ROW_PLANE_W; j++) begin
      plane[j] = codes[4*(ROW_PLANE_W*row + j) + (bits - 1 - index)];
    end
    return {zeros[ROW_ZERO_W*row +: ROW_ZERO_W], scales[ROW_SCALE_W*row +: ROW_SCALE_W], plane};
  endfunction

  // Codes, scales and zeros of a pass from its row beats
  task automatic unpack_pass(input logic [4*BEAT_W-1:0] north, input logic [4*BEAT_W-1:0] south, input int bits,
                             output logic [TILES*CODES_W-1:0] codes, output logic [TILES*TILE_SCALE_W-1:0] scales,
                             output logic [TILES*TILE_ZERO_W-1:0] zeros);
    beat_t beat;
    codes = '0;
    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < bits; index++) begin
        beat = row == 0 ? north[BEAT_W*index +: BEAT_W] : south[BEAT_W*index +: BEAT_W];
        for (int j = 0; j < ROW_PLANE_W; j++) begin
          codes[4*(ROW_PLANE_W*row + j) + (bits - 1 - index)] = beat[j];
        end
      end
      beat = row == 0 ? north[0 +: BEAT_W] : south[0 +: BEAT_W];
      scales[ROW_SCALE_W*row +: ROW_SCALE_W] = beat[ROW_PLANE_W +: ROW_SCALE_W];
      zeros[ROW_ZERO_W*row +: ROW_ZERO_W] = beat[ROW_PLANE_W + ROW_SCALE_W +: ROW_ZERO_W];
    end
  endtask

  // stimulus queues
  beat_t north_queue[$];
  beat_t south_queue[$];
  logic [63:0] act_queue[$];
  beat_t north_held[$];
  beat_t south_held[$];
  logic [63:0] act_held[$];
  result_t expect_queue[$];
  int expect_last_beat[$];
  int expect_vector[$];
  result_t captured[$];

  // traffic settings
  int percent_north = 100;
  int percent_south = 100;
  int percent_act = 100;
  bit dry_north = 1'b0;
  bit dry_south = 1'b0;
  int credit_delay = 1;
  int credit_delay_high = 1;
  bit credit_hold = 1'b0;
  int extra_credits = 0;
  bit credit_pulse = 1'b0;
  int last_credit_edge = -1;
  bit credit_early = 1'b0;
  bit capture_mode = 1'b0;

  // configuration as known to the bench
  int core_bits = 1;
  int core_passes = 1;
  int core_credits = 0;
  int credit_check_limit = 0;

  // traffic state
  int beats_queued = 0;
  int held_passes = 0;
  int vectors_queued = 0;
  int north_accepted = 0;
  int act_accepted = 0;
  int act_vector_edge[$];
  int south_accepted = 0;
  int north_accept_edge[$];
  int south_accept_edge[$];
  int results_since_reset = 0;
  int results_checked = 0;
  int last_result_edge = 0;
  int buffer_used = 0;
  int credit_due[$];
  int results_delivered = 0;
  int reset_results = 0;
  int second_edge_results = 0;
  result_t reset_expect[$];
  int reset_expect_vector[$];
  int core_fall_edge = -1;
  bit north_taken = 1'b0;
  bit south_taken = 1'b0;
  bit act_taken = 1'b0;
  bit north_real = 1'b0;
  bit south_real = 1'b0;
  bit act_real = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = 1000;
  int apb_reset_edges = 0;
  int apb_release_edges = 1000;

  // latency and rate records
  bit measure = 1'b0;
  int window_vector_first = 1;
  int window_vector_last = 1;
  int window_first_edge = -1;
  int window_results = 0;
  int window_latency = 0;
  int latency_max = 0;
  int vector_first_edge[$];
  real vector_first_ns[$];
  real window_first_ns = 0.0;

  // Queue one pass with its expected result
  task automatic queue_pass(input vector_t acts, input int bits, input logic [TILES*CODES_W-1:0] codes,
                            input logic [TILES*TILE_SCALE_W-1:0] scales, input logic [TILES*TILE_ZERO_W-1:0] zeros,
                            input bit hold);
    beat_t beat;
    for (int index = 0; index < bits; index++) begin
      /* verilator unroll_disable */
      for (int row = 0; row < 2; row++) begin
        beat = row_beat(codes, scales, zeros, bits, index, row);
        if (index > 0) beat[ROW_PLANE_W +: ROW_SCALE_W + ROW_ZERO_W] = {24{random32()}};
        if (row == 0 && hold) north_held.push_back(beat);
        else if (row == 0) north_queue.push_back(beat);
        else if (hold) south_held.push_back(beat);
        else south_queue.push_back(beat);
      end
    end
    beats_queued += bits;
    if (hold) held_passes++;
    expect_queue.push_back(pass_result(acts, codes, scales, zeros));
    expect_last_beat.push_back(beats_queued - 1);
    expect_vector.push_back(vectors_queued - 1);
  endtask

  // Queue a vector's activations
  task automatic queue_acts(input vector_t acts, input bit hold);
    for (int beat = 0; beat < 64; beat++) begin
      if (hold) act_held.push_back(acts[64*beat +: 64]);
      else act_queue.push_back(acts[64*beat +: 64]);
    end
    vectors_queued++;
  endtask

  // Move held stimulus to the drivers
  task automatic release_held();
    while (act_held.size() > 0) act_queue.push_back(act_held.pop_front());
    while (north_held.size() > 0) north_queue.push_back(north_held.pop_front());
    while (south_held.size() > 0) south_queue.push_back(south_held.pop_front());
    held_passes = 0;
  endtask

  // Move the beats of the next held passes to the drivers
  task automatic release_passes(input int count, input int bits);
    for (int i = 0; i < count * bits; i++) begin
      north_queue.push_back(north_held.pop_front());
      south_queue.push_back(south_held.pop_front());
    end
    held_passes -= count;
  endtask

  // Random activations of one style
  function automatic vector_t make_acts(input int style);
    vector_t acts;
    for (int k = 0; k < TILES * TILE_K; k++) begin
      case (style)
        1: acts[8*k +: 8] = 8'h80;
        2: acts[8*k +: 8] = 8'h7F;
        3: acts[8*k +: 8] = random32() >= 32'h8000_0000 ? 8'h80 : 8'h7F;
        default: acts[8*k +: 8] = 8'(random32());
      endcase
    end
    return acts;
  endfunction

  // Random pass of one style
  task automatic make_pass(input int bits, input int style, output logic [TILES*CODES_W-1:0] codes,
                           output logic [TILES*TILE_SCALE_W-1:0] scales, output logic [TILES*TILE_ZERO_W-1:0] zeros);
    logic [31:0] word;
    logic [3:0] mask;
    mask = 4'((1 << bits) - 1);
    for (int i = 0; i < TILES * CODES_W / 32; i++) begin
      word = random32();
      for (int j = 0; j < 8; j++) begin
        codes[32*i + 4*j +: 4] = style == 1 ? mask : word[4*j +: 4] & mask;
      end
    end
    for (int i = 0; i < TILES * LANES; i++) begin
      word = random32();
      scales[8*i +: 8] = style == 1 ? 8'hFF : word[7:0];
      zeros[4*i +: 4] = style == 1 ? 4'hF : style == 2 ? 4'(random_range(1, 15)) : word[11:8];
    end
  endtask

  // Queue a random vector and its passes
  task automatic queue_vector(input int bits, input int passes, input int act_style, input int pass_style,
                              input int hold_from, input bit hold_acts = 1'b0);
    vector_t acts;
    logic [TILES*CODES_W-1:0] codes;
    logic [TILES*TILE_SCALE_W-1:0] scales;
    logic [TILES*TILE_ZERO_W-1:0] zeros;
    acts = make_acts(act_style);
    queue_acts(acts, hold_acts);
    for (int p = 0; p < passes; p++) begin
      make_pass(bits, pass_style, codes, scales, zeros);
      queue_pass(acts, bits, codes, scales, zeros, p >= hold_from);
    end
  endtask

  // Queue a vector of one activation value and uniform passes
  task automatic queue_uniform_vector(input int bits, input int passes, input int act_value, input int code,
                                      input int zero, input int scale);
    vector_t acts;
    logic [TILES*CODES_W-1:0] codes;
    logic [TILES*TILE_SCALE_W-1:0] scales;
    logic [TILES*TILE_ZERO_W-1:0] zeros;
    for (int k = 0; k < TILES * TILE_K; k++) acts[8*k +: 8] = 8'(act_value);
    for (int i = 0; i < TILES * LANES * TILE_K; i++) codes[4*i +: 4] = 4'(code);
    for (int i = 0; i < TILES * LANES; i++) begin
      scales[8*i +: 8] = 8'(scale);
      zeros[4*i +: 4] = 4'(zero);
    end
    queue_acts(acts, 1'b0);
    for (int p = 0; p < passes; p++) begin
      queue_pass(acts, bits, codes, scales, zeros, 1'b0);
    end
  endtask

  // Forget all traffic at a core reset
  task automatic flush_core_traffic();
    north_queue.delete();
    south_queue.delete();
    act_queue.delete();
    north_held.delete();
    south_held.delete();
    act_held.delete();
    expect_queue.delete();
    expect_last_beat.delete();
    expect_vector.delete();
    credit_due.delete();
    north_accept_edge.delete();
    south_accept_edge.delete();
    buffer_used = 0;
    beats_queued = 0;
    held_passes = 0;
    vectors_queued = 0;
    north_accepted = 0;
    south_accepted = 0;
    results_since_reset = 0;
    north_real = 1'b0;
    south_real = 1'b0;
    act_real = 1'b0;
    north_taken = 1'b0;
    south_taken = 1'b0;
    act_taken = 1'b0;
    act_accepted = 0;
    act_vector_edge.delete();
    core_bits = 1;
    core_passes = 1;
    core_credits = 0;
    credit_check_limit = 255;
  endtask

  // Drive the core-domain inputs for the next edge
  task automatic drive_core();
    bit in_reset;
    in_reset = !rst_core_n;

    // North row
    if (north_taken) begin
      void'(north_queue.pop_front());
      north_taken = 1'b0;
      north_real = 1'b0;
    end
    if (in_reset) begin
      wt_n_valid = 1'b1;
      wt_n_plane = {64{random32()}};
      north_real = 1'b0;
    end else if (north_real && percent_north < 100 && chance((100 - percent_north) / 2)) begin
      wt_n_valid = 1'b0;
      north_real = 1'b0;
    end else if (north_real) begin
      wt_n_valid = 1'b1;
    end else if (north_queue.size() > 0 && !dry_north && chance(percent_north)) begin
      wt_n_valid = 1'b1;
      {wt_n_zero, wt_n_scale, wt_n_plane} = north_queue[0];
      north_real = 1'b1;
    end else begin
      wt_n_valid = 1'b0;
    end

    // South row
    if (south_taken) begin
      void'(south_queue.pop_front());
      south_taken = 1'b0;
      south_real = 1'b0;
    end
    if (in_reset) begin
      wt_s_valid = 1'b1;
      wt_s_plane = {64{random32()}};
      south_real = 1'b0;
    end else if (south_real && percent_south < 100 && chance((100 - percent_south) / 2)) begin
      wt_s_valid = 1'b0;
      south_real = 1'b0;
    end else if (south_real) begin
      wt_s_valid = 1'b1;
    end else if (south_queue.size() > 0 && !dry_south && chance(percent_south)) begin
      wt_s_valid = 1'b1;
      {wt_s_zero, wt_s_scale, wt_s_plane} = south_queue[0];
      south_real = 1'b1;
    end else begin
      wt_s_valid = 1'b0;
    end

    // Activations
    if (act_taken) begin
      void'(act_queue.pop_front());
      act_taken = 1'b0;
      act_real = 1'b0;
    end
    if (in_reset) begin
      act_valid = 1'b1;
      act_data = {random32(), random32()};
      act_real = 1'b0;
    end else if (act_real && percent_act < 100 && chance((100 - percent_act) / 2)) begin
      act_valid = 1'b0;
      act_real = 1'b0;
    end else if (act_real) begin
      act_valid = 1'b1;
    end else if (act_queue.size() > 0 && chance(percent_act)) begin
      act_valid = 1'b1;
      act_data = act_queue[0];
      act_real = 1'b1;
    end else begin
      act_valid = 1'b0;
    end

    // Credits from the accumulation buffer
    res_credit = 1'b0;
    if (in_reset) begin
      credit_due.delete();
      buffer_used = 0;
    end else if (extra_credits > 0) begin
      res_credit = 1'b1;
      extra_credits--;
    end else if (credit_pulse) begin
      res_credit = 1'b1;
      credit_pulse = 1'b0;
      if (credit_due.size() > 0) begin
        void'(credit_due.pop_front());
        buffer_used--;
      end
    end else if (credit_early) begin
      res_credit = 1'b1;
    end else if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= core_edge) begin
      res_credit = 1'b1;
      void'(credit_due.pop_front());
      buffer_used--;
    end
  endtask

  always @(negedge clk_core) begin
    drive_core();
  end

  // Take one result
  task automatic take_result();
    result_t expected;
    int latency;
    int last_beat;
    int vector;
    results_since_reset++;
    results_delivered++;
    last_result_edge = core_edge;
    if (!credit_early) begin
      buffer_used++;
      credit_due.push_back(core_edge + random_range(credit_delay, credit_delay_high));
    end
    if (buffer_used > credit_check_limit) begin
      fail($sformatf("%0d results wait for credits, over the credit limit %0d", buffer_used, credit_check_limit));
    end
    if (capture_mode) begin
      captured.push_back(res_data);
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result %h", res_data));
      return;
    end
    expected = expect_queue.pop_front();
    last_beat = expect_last_beat.pop_front();
    vector = expect_vector.pop_front();
    results_checked++;
    if (res_data !== expected) begin
      fail($sformatf("result %0d of vector %0d is %h, expected %h", results_since_reset, vector, res_data, expected));
    end

    // Latency and rate inside the window
    if (last_beat < north_accept_edge.size() && last_beat < south_accept_edge.size()) begin
      latency = core_edge - 1 - (north_accept_edge[last_beat] > south_accept_edge[last_beat] ?
                                 north_accept_edge[last_beat] : south_accept_edge[last_beat]);
      if (latency > latency_max) latency_max = latency;
      if (measure && vector >= window_vector_first && vector <= window_vector_last) begin
        if (window_first_edge < 0) begin
          window_first_edge = core_edge;
          window_first_ns = $realtime;
        end
        window_results++;
        if (latency > window_latency) window_latency = latency;
      end
    end
    while (vector_first_edge.size() <= vector) begin
      vector_first_edge.push_back(-1);
      vector_first_ns.push_back(0.0);
    end
    if (vector_first_edge[vector] < 0) begin
      vector_first_edge[vector] = core_edge;
      vector_first_ns[vector] = $realtime;
    end
  endtask

  // Take a result on res_valid in the first two cycles of a core reset
  // It is delivered, in order after the results before the reset, and the receiver returns no credit for it.
  task automatic take_reset_result();
    result_t expected;
    int vector;
    results_delivered++;
    reset_results++;
    if (core_reset_edges == 2) second_edge_results++;
    last_result_edge = core_edge;
    $display("cycle %0d: result delivered at edge %0d of the core reset, no credit returned", core_edge,
             core_reset_edges);
    if (capture_mode) return;
    if (reset_expect.size() == 0) begin
      fail($sformatf("unexpected result %h at edge %0d of the core reset", res_data, core_reset_edges));
      return;
    end
    expected = reset_expect.pop_front();
    vector = reset_expect_vector.pop_front();
    results_checked++;
    if (res_data !== expected) begin
      fail($sformatf("result of vector %0d at edge %0d of the core reset is %h, expected %h", vector, core_reset_edges,
                     res_data, expected));
    end
  endtask

  // Check the core domain at every edge
  always @(posedge clk_core) begin
    core_edge++;

    // Reset edge counts
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000) core_release_edges++;
    end

    if (checks_on) begin
      // No transfer while the core is in reset
      // The readies are 0 from the first edge after the fall and the result port from the second, so the samples
      // at the second and third edges are the first to show them.
      if (core_reset_edges >= 2 || (core_release_edges >= 1 && core_release_edges <= CORE_RELEASE)) begin
        if (wt_n_ready !== 1'b0 || wt_s_ready !== 1'b0 || act_ready !== 1'b0) begin
          fail($sformatf("core in reset: wt_n_ready %b wt_s_ready %b act_ready %b at edge %0d of the reset",
                         wt_n_ready, wt_s_ready, act_ready, core_reset_edges));
        end
      end
      if (core_reset_edges >= 3 || (core_release_edges >= 1 && core_release_edges <= CORE_RELEASE)) begin
        if (res_valid !== 1'b0 || res_data !== '0) begin
          fail($sformatf("core in reset: res_valid %b res_data %h at edge %0d of the reset", res_valid, res_data,
                         core_reset_edges));
        end
      end

      // Readies rise at the stated edge after the release
      if (core_release_edges == CORE_RELEASE + 1) begin
        if (wt_n_ready !== 1'b1 || wt_s_ready !== 1'b1 || act_ready !== 1'b1) begin
          fail($sformatf("readies %b%b%b one edge after release edge %0d, expected 111", wt_n_ready, wt_s_ready, act_ready,
                         CORE_RELEASE));
        end
      end

      // Rows never run more than the ready limit apart
      if (north_accepted - south_accepted > READY_LIMIT || south_accepted - north_accepted > READY_LIMIT) begin
        fail($sformatf("%0d north and %0d south beats taken, more than %0d apart", north_accepted, south_accepted,
                       READY_LIMIT));
      end

      // Result port
      if (res_valid !== 1'b1 && res_data !== '0) fail($sformatf("res_data %h without res_valid", res_data));
      if (res_valid === 1'b1 && core_reset_edges == 0) take_result();
      if (res_valid === 1'b1 && (core_reset_edges == 1 || core_reset_edges == 2)) take_reset_result();
    end

    // Weight and activation transfers
    if (core_reset_edges == 0) begin
      if (wt_n_valid && wt_n_ready === 1'b1) begin
        if (!north_real) fail("north beat taken that was not offered");
        north_taken = 1'b1;
        north_accept_edge.push_back(core_edge);
        north_accepted++;
      end
      if (wt_s_valid && wt_s_ready === 1'b1) begin
        if (!south_real) fail("south beat taken that was not offered");
        south_taken = 1'b1;
        south_accept_edge.push_back(core_edge);
        south_accepted++;
      end
      if (act_valid && act_ready === 1'b1) begin
        if (!act_real) fail("activation beat taken that was not offered");
        act_taken = 1'b1;
        act_accepted++;
        if (act_accepted % 64 == 0) act_vector_edge.push_back(core_edge);
      end
      if (res_credit === 1'b1) last_credit_edge = core_edge;
    end

    if (core_edge >= max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", core_edge));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Handshake outputs change only at a clock edge
  always @(wt_n_ready or wt_s_ready or act_ready or res_valid) begin
    if (checks_on && $realtime != core_rise_time) begin
      fail($sformatf("a core handshake output changed between clock edges at %0t", $realtime));
    end
  end

  always @(pready) begin
    if (checks_on && $realtime != pclk_rise_time) begin
      fail($sformatf("pready changed between pclk edges at %0t", $realtime));
    end
  end

  // Check the APB port at every pclk edge
  always @(posedge pclk) begin
    pclk_count++;
    if (!presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 1000) apb_release_edges++;
    end
    if (checks_on) begin
      if ((apb_reset_edges >= 2 || (apb_release_edges >= 1 && apb_release_edges <= APB_RELEASE)) && pready !== 1'b0) begin
        fail("pready is 1 while the APB side is in reset");
      end
      if (apb_release_edges >= APB_RELEASE + 1 && pready !== 1'b1) fail("pready is 0 out of reset");
      if (!(psel && penable && !pwrite) && prdata !== 32'h0) fail($sformatf("prdata %h outside a read access phase", prdata));
      if (!(psel && penable) && pslverr !== 1'b0) fail("pslverr outside an access phase");
    end
  end

  // APB access, waiting for pready
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random32();
    pstrb = write ? strobe : 4'h0;
    pprot = 3'(random32());
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
    end
    read_data = prdata;
    error = pslverr;
    access_edge = pclk_count;
    access_time = $realtime;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(random32());
    pwdata = random32();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit expect_error);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, strobe, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("write of %h to %h strobe %b: pslverr %b, expected %b", data, address, strobe, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h: pslverr", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // Wait for a STATUS bit to fall
  task automatic wait_status_clear(input int bit_index, input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] == 1'b0) return;
    end
    fail($sformatf("STATUS bit %0d still set after %0d reads", bit_index, limit));
  endtask

  // Load a configuration and wait for the core to take it
  task automatic configure(input int bits, input int passes, input int credits);
    wait_status_clear(LOAD_PENDING, 200);
    apb_write(REG_BITS, bits, 4'hF, 1'b0);
    apb_write(REG_PASSES, passes, 4'hF, 1'b0);
    apb_write(REG_CREDITS, credits, 4'hF, 1'b0);
    if (credits > credit_check_limit) credit_check_limit = credits;
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
    wait_status_clear(LOAD_PENDING, 200);
    core_bits = bits;
    core_passes = passes;
    core_credits = credits;
    credit_check_limit = credits;
  endtask

  // Wait until every queued beat is taken and every result is in and credited
  task automatic wait_drain(input int limit);
    int start;
    start = core_edge;
    while (north_queue.size() > 0 || south_queue.size() > 0 || act_queue.size() > 0 || expect_queue.size() > held_passes ||
           credit_due.size() > 0) begin
      @(posedge clk_core);
      if (core_edge - start > limit) begin
        fail($sformatf("traffic did not drain: %0d north, %0d south, %0d activation beats, %0d results waiting",
                       north_queue.size(), south_queue.size(), act_queue.size(), expect_queue.size()));
        return;
      end
    end
    repeat (4) @(posedge pclk);
  endtask

  // Wait until no result has come for a while
  task automatic wait_quiet(input int gap);
    int mark;
    while (act_queue.size() > 0) @(posedge clk_core);
    mark = core_edge;
    while (core_edge - (last_result_edge > mark ? last_result_edge : mark) < gap) @(posedge clk_core);
  endtask

  // RESULTS after its crossing settles
  task automatic check_results_count(input int expected);
    repeat (10) @(posedge pclk);
    apb_check(REG_RESULTS, expected, "RESULTS");
  endtask

  // Core reset for a number of cycles, asserted and released between edges
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    core_reset_after_edge(cycles, random_fraction());
  endtask

  // Core reset asserted and released at a fraction of the cycle after the edge just passed
  task automatic core_reset_after_edge(input int cycles, input real fraction);
    real phase;
    phase = period_ns * fraction;
    #(phase);
    rst_core_n = 1'b0;
    core_fall_edge = core_edge;

    // Keep the two results that the port can still deliver
    reset_expect.delete();
    reset_expect_vector.delete();
    for (int i = 0; i < 2 && i < expect_queue.size() && !capture_mode; i++) begin
      reset_expect.push_back(expect_queue[i]);
      reset_expect_vector.push_back(expect_vector[i]);
    end
    flush_core_traffic();
    repeat (cycles) @(posedge clk_core);
    #(phase);
    rst_core_n = 1'b1;
  endtask

  // APB reset for a number of pclk cycles
  task automatic apb_reset(input int cycles);
    real phase;
    @(posedge pclk);
    phase = pclk_period_ns * random_fraction();
    #(phase);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(phase);
    presetn = 1'b1;
  endtask

  // Rate over a window of vectors
  // Results of the window's vectors over the cycles from its first vector's first result to the next vector's
  function automatic real window_rate();
    int stop;
    if (window_results < 1 || vector_first_edge.size() <= window_vector_last + 1) return 0.0;
    stop = vector_first_edge[window_vector_last + 1];
    if (stop <= window_first_edge) return 0.0;
    return real'(window_results) / real'(stop - window_first_edge);
  endfunction

  task automatic open_window(input int first, input int last);
    measure = 1'b1;
    vector_first_edge.delete();
    vector_first_ns.delete();
    window_vector_first = first;
    window_vector_last = last;
    window_first_edge = -1;
    window_results = 0;
    window_latency = 0;
  endtask

  // Sustained 1-bit workload
  task automatic run_workload();
    real rate;
    $display("workload: B = 1, %0d passes per vector, %0d credits, %0d vectors", workload_passes, workload_credits,
             workload_vectors);
    configure(1, workload_passes, workload_credits);
    credit_delay = 1;
    credit_delay_high = 1;
    open_window(vectors_queued + 1, vectors_queued + workload_vectors - 2);
    for (int v = 0; v < workload_vectors; v++) begin
      queue_vector(1, workload_passes, 0, 0, workload_passes);
    end
    wait_drain(workload_vectors * (workload_passes + 64) + 500);
    rate = window_rate();
    $display("workload: %0d results of vectors %0d to %0d in cycles %0d to %0d", window_results, window_vector_first,
             window_vector_last, window_first_edge, vector_first_edge[window_vector_last + 1] - 1);
    $display("FIGURE reductions_per_cycle %0.4f", rate);
    $display("FIGURE result_latency_cycles %0d", window_latency);

    // Steady window for power, the same cycles as the rate
    if (rate > 0.0) begin
      $display("workload: steady window from %0.3f ns to %0.3f ns", window_first_ns,
               vector_first_ns[window_vector_last + 1]);
      $display("FIGURE steady_from_ns %0.3f", window_first_ns);
      $display("FIGURE steady_to_ns %0.3f", vector_first_ns[window_vector_last + 1]);
    end
    measure = 1'b0;
    if (rate < 1.0) fail($sformatf("sustained rate %0.4f is below one result per cycle", rate));
  endtask

  // Result rate at a given number of passes per vector
  task automatic measure_rate(input int passes, input int vectors, input int credits, output real rate);
    configure(1, passes, credits);
    open_window(vectors_queued + 1, vectors_queued + vectors - 2);
    for (int v = 0; v < vectors; v++) queue_vector(1, passes, 0, 0, passes);
    wait_drain(vectors * (passes + 80) + 500);
    rate = window_rate();
    measure = 1'b0;
    $display("rate: %0d passes per vector and %0d credits give %0.4f results per cycle", passes, credits, rate);
  endtask

  task automatic run_rate();
    real rate;
    measure_rate(1, 5, 64, rate);
    if (rate <= 0.0 || rate > 1.0 / 64.0) fail($sformatf("rate %0.4f at 1 pass per vector, expected at most 1/64", rate));
    measure_rate(2, 5, 64, rate);
    if (rate <= 0.0 || rate > 2.0 / 64.0) fail($sformatf("rate %0.4f at 2 passes per vector, expected at most 2/64", rate));
    measure_rate(min_passes - 1, 5, 64, rate);
    if (rate <= 0.0 || rate >= 1.0) fail($sformatf("rate %0.4f just under the minimum passes per vector, expected below 1", rate));
    measure_rate(min_passes, 5, 64, rate);
    if (rate < 1.0) fail($sformatf("rate %0.4f at the minimum passes per vector %0d, expected 1", rate, min_passes));

  endtask

  // Values from the reference model's files
  logic [31:0] case_config[0:CASE_VECTORS];
  logic [63:0] case_acts[0:64*CASE_VECTORS-1];
  beat_t case_north[0:CASE_BEATS-1];
  beat_t case_south[0:CASE_BEATS-1];
  result_t case_results[0:CASE_PASSES-1];

  task automatic run_cases();
    vector_t acts;
    logic [TILES*CODES_W-1:0] codes;
    logic [TILES*TILE_SCALE_W-1:0] scales;
    logic [TILES*TILE_ZERO_W-1:0] zeros;
    logic [4*BEAT_W-1:0] north;
    logic [4*BEAT_W-1:0] south;
    result_t expected;
    int vectors;
    int bits;
    int passes;
    int beat_index;
    int pass_index;
    $readmemh("tests/cases/top_config.hex", case_config);
    $readmemh("tests/cases/top_acts.hex", case_acts);
    $readmemh("tests/cases/top_north.hex", case_north);
    $readmemh("tests/cases/top_south.hex", case_south);
    $readmemh("tests/cases/top_results.hex", case_results);
    vectors = int'(case_config[0]);
    beat_index = 0;
    pass_index = 0;
    for (int v = 0; v < vectors; v++) begin
      bits = int'(case_config[v + 1][3:0]);
      passes = int'(case_config[v + 1][23:8]);

      // New configuration only when idle
      if (bits != core_bits || passes != core_passes) begin
        wait_drain(4000);
        $display("cases: B = %0d, %0d passes per vector from vector %0d", bits, passes, v);
        configure(bits, passes, 16);
      end
      /* verilator unroll_disable */
      for (int beat = 0; beat < 64; beat++) acts[64*beat +: 64] = case_acts[64*v + beat];
      queue_acts(acts, 1'b0);
      for (int p = 0; p < passes; p++) begin
        for (int index = 0; index < bits; index++) begin
          north[BEAT_W*index +: BEAT_W] = case_north[beat_index + index];
          south[BEAT_W*index +: BEAT_W] = case_south[beat_index + index];
        end
        unpack_pass(north, south, bits, codes, scales, zeros);
        expected = pass_result(acts, codes, scales, zeros);
        if (expected !== case_results[pass_index]) begin
          fail($sformatf("bench formula and model file differ on pass %0d", pass_index));
        end

        // Beats exactly as the file gives them
        for (int index = 0; index < bits; index++) begin
          north_queue.push_back(north[BEAT_W*index +: BEAT_W]);
          south_queue.push_back(south[BEAT_W*index +: BEAT_W]);
        end
        beats_queued += bits;
        expect_queue.push_back(case_results[pass_index]);
        expect_last_beat.push_back(beats_queued - 1);
        expect_vector.push_back(vectors_queued - 1);
        beat_index += bits;
        pass_index++;
      end
    end
    wait_drain(4000);
    $display("cases: %0d vectors and %0d passes from the model files", vectors, pass_index);
  endtask

  // Random gaps on each row and rows running dry
  task automatic run_gaps();
    int bits;
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      bits = 2 + round % 3;
      configure(bits, random_range(3, 12), random_range(2, 24));
      percent_north = random_range(30, 90);
      percent_south = random_range(30, 90);
      percent_act = random_range(40, 100);
      credit_delay = 0;
      credit_delay_high = random_range(0, 20);
      $display("gaps: B = %0d, %0d passes, %0d credits, north %0d%%, south %0d%%, activations %0d%%", bits, core_passes,
               core_credits, percent_north, percent_south, percent_act);
      /* verilator unroll_disable */
      for (int v = 0; v < 3; v++) queue_vector(bits, core_passes, random_range(0, 4), random_range(0, 3), core_passes);

      // One row dry, then both
      repeat (random_range(20, 120)) @(posedge clk_core);
      dry_north = 1'b1;
      repeat (random_range(20, 80)) @(posedge clk_core);
      dry_south = 1'b1;
      repeat (random_range(20, 80)) @(posedge clk_core);
      dry_north = 1'b0;
      repeat (random_range(20, 80)) @(posedge clk_core);
      dry_south = 1'b0;
      wait_drain(8000);
    end
    percent_north = 100;
    percent_south = 100;
    percent_act = 100;
  endtask

  // Credits at zero, at one, late and in excess
  task automatic run_credits();
    logic [31:0] status;
    int first;
    real rate;

    // Zero credits stop issue until a load
    $display("credits: limit 0");
    configure(1, 8, 0);
    queue_vector(1, 8, 0, 0, 8);
    repeat (300) @(posedge clk_core);
    if (results_since_reset != 0) fail("a result came with a credit limit of 0");
    configure(1, 8, 1);
    wait_drain(2000);

    // One credit gives one result per round trip
    $display("credits: limit 1");
    first = last_result_edge;
    queue_vector(1, 8, 0, 0, 8);
    wait_drain(4000);
    $display("credits: 8 passes at one credit took %0d cycles", last_result_edge - first);

    // Late credits hold issue at the limit
    $display("credits: limit 5, credits returned late");
    configure(3, 10, 5);
    credit_hold = 1'b1;
    queue_vector(3, 10, 0, 0, 10);
    repeat (400) @(posedge clk_core);
    if (buffer_used != 5) fail($sformatf("%0d results before any credit, expected the limit of 5", buffer_used));
    credit_hold = 1'b0;
    wait_drain(4000);

    // Excess credit sets the sticky error
    // The limit of 0 and the late credits above held first planes for lack of credit, so CREDIT_STALL is set.
    $display("credits: excess credit");
    apb_check(REG_STATUS, 32'h18, "STATUS before the excess credit");
    extra_credits = 1;
    repeat (40) @(posedge clk_core);
    apb_read(REG_STATUS, status);
    if (status[CREDIT_ERR] !== 1'b1) fail("CREDIT_ERR not set by an excess credit");

    // Dropped credit does not raise the limit
    credit_hold = 1'b1;
    queue_vector(3, 10, 0, 0, 10);
    repeat (300) @(posedge clk_core);
    if (buffer_used != 5) fail($sformatf("%0d results before any credit after the excess credit, expected 5", buffer_used));
    credit_hold = 1'b0;
    wait_drain(4000);
    apb_read(REG_STATUS, status);
    if (status[CREDIT_ERR] !== 1'b1) fail("CREDIT_ERR is not sticky");

    // Clear the error
    apb_write(REG_CONTROL, 32'h2, 4'hF, 1'b0);
    wait_status_clear(CLEAR_PENDING, 100);
    apb_check(REG_STATUS, 32'h8, "STATUS after CLEAR_ERR");

    // Excess credits with results outstanding
    credit_delay = 0;
    credit_delay_high = 30;
    credit_check_limit = 8;
    queue_vector(3, 10, 0, 0, 10);
    repeat (20) @(posedge clk_core);
    extra_credits = 3;
    wait_drain(4000);
    apb_read(REG_STATUS, status);
    if (status[CREDIT_ERR] !== 1'b1) fail("CREDIT_ERR not set after 3 excess credits during traffic");
    credit_check_limit = 5;
    credit_hold = 1'b1;
    queue_vector(3, 10, 0, 0, 10);
    repeat (300) @(posedge clk_core);
    if (buffer_used > 5) fail($sformatf("%0d results without credit, over the limit of 5", buffer_used));
    credit_hold = 1'b0;
    wait_drain(4000);
    apb_write(REG_CONTROL, 32'h2, 4'hF, 1'b0);
    wait_status_clear(CLEAR_PENDING, 100);

    // Full rate needs a limit of the round trip plus the buffer's delay, here D = 1
    $display("credits: round trip of %0d cycles plus D", round_trip);
    credit_delay = 0;
    credit_delay_high = 0;
    measure_rate(96, 4, round_trip + 1, rate);
    if (rate < 1.0) fail($sformatf("rate %0.4f with %0d credits, expected 1", rate, round_trip + 1));
    measure_rate(96, 4, round_trip, rate);
    if (rate >= 1.0) fail($sformatf("rate %0.4f with %0d credits, expected below 1", rate, round_trip));
    credit_delay = 1;
    credit_delay_high = 1;
  endtask

  // Register map, access types, errors and strobes
  logic [11:0] unmapped[5] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
  logic error_bit;

  task automatic run_registers();
    logic [31:0] data;

    // Reset values
    $display("registers: reset values");
    apb_check(REG_ID, ID_VALUE, "ID");
    apb_check(REG_BITS, 32'h1, "BITS");
    apb_check(REG_PASSES, 32'h1, "PASSES");
    apb_check(REG_CREDITS, 32'h0, "CREDITS");
    apb_check(REG_CONTROL, 32'h0, "CONTROL");
    apb_check(REG_STATUS, 32'h8, "STATUS");
    apb_check(REG_RESULTS, 32'h0, "RESULTS");

    // Unmapped offsets
    $display("registers: unmapped offsets and read-only registers");
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, 4'h0, data, error_bit);
      if (error_bit !== 1'b1 || data !== 32'h0) fail($sformatf("read of unmapped %h: pslverr %b prdata %h", unmapped[i], error_bit, data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end

    // Read-only registers
    apb_write(REG_ID, 32'h0, 4'hF, 1'b1);
    apb_write(REG_STATUS, 32'hF, 4'hF, 1'b1);
    apb_write(REG_RESULTS, 32'h55, 4'hF, 1'b1);
    apb_check(REG_ID, ID_VALUE, "ID after a write");
    apb_check(REG_STATUS, 32'h8, "STATUS after a write");
    apb_check(REG_RESULTS, 32'h0, "RESULTS after a write");

    // BITS range and strobes
    $display("registers: BITS, PASSES and CREDITS");
    apb_write(REG_BITS, 32'h0, 4'hF, 1'b1);
    apb_write(REG_BITS, 32'h5, 4'hF, 1'b1);
    apb_write(REG_BITS, 32'h7, 4'hF, 1'b1);
    apb_check(REG_BITS, 32'h1, "BITS after bad writes");
    apb_write(REG_BITS, 32'h4, 4'hF, 1'b0);
    apb_check(REG_BITS, 32'h4, "BITS");
    apb_write(REG_BITS, 32'h0, 4'h0, 1'b0);
    apb_check(REG_BITS, 32'h4, "BITS after a write with no strobe");
    apb_write(REG_BITS, 32'h0000_0003, 4'h2, 1'b0);
    apb_check(REG_BITS, 32'h4, "BITS after a write to byte 1");
    apb_write(REG_BITS, 32'h0000_0002, 4'h1, 1'b0);
    apb_check(REG_BITS, 32'h2, "BITS after a write to byte 0");
    apb_write(REG_BITS, 32'h0000_0006, 4'h1, 1'b1);
    apb_check(REG_BITS, 32'h2, "BITS after a bad write to byte 0");

    // PASSES range and strobes
    apb_write(REG_PASSES, 32'h0, 4'hF, 1'b1);
    apb_check(REG_PASSES, 32'h1, "PASSES after writing 0");
    apb_write(REG_PASSES, 32'hFFFF, 4'hF, 1'b0);
    apb_check(REG_PASSES, 32'hFFFF, "PASSES");
    apb_write(REG_PASSES, 32'hAAAA_AA12, 4'h1, 1'b0);
    apb_check(REG_PASSES, 32'hFF12, "PASSES after a write to byte 0");
    apb_write(REG_PASSES, 32'h5555_3455, 4'h2, 1'b0);
    apb_check(REG_PASSES, 32'h3412, "PASSES after a write to byte 1");
    apb_write(REG_PASSES, 32'h0, 4'h3, 1'b1);
    apb_check(REG_PASSES, 32'h3412, "PASSES after writing 0 to both bytes");
    apb_write(REG_PASSES, 32'h0, 4'h1, 1'b0);
    apb_check(REG_PASSES, 32'h3400, "PASSES after writing 0 to byte 0");
    apb_write(REG_PASSES, 32'h0, 4'hC, 1'b0);
    apb_check(REG_PASSES, 32'h3400, "PASSES after a write to bytes 2 and 3");

    // CREDITS
    apb_write(REG_CREDITS, 32'hFF, 4'hF, 1'b0);
    apb_check(REG_CREDITS, 32'hFF, "CREDITS");
    apb_write(REG_CREDITS, 32'h0000_1200, 4'h2, 1'b0);
    apb_check(REG_CREDITS, 32'hFF, "CREDITS after a write to byte 1");
    apb_write(REG_CREDITS, 32'h0, 4'h1, 1'b0);
    apb_check(REG_CREDITS, 32'h0, "CREDITS");

    // CONTROL starts and repeated starts
    $display("registers: CONTROL");
    apb_write(REG_CONTROL, 32'h0, 4'hF, 1'b0);
    apb_check(REG_STATUS, 32'h8, "STATUS after writing CONTROL 0");
    apb_write(REG_BITS, 32'h1, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h1, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h0, 4'hF, 1'b0);
    apb_write(REG_CONTROL, 32'h3, 4'hF, 1'b0);
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b1);
    wait_status_clear(LOAD_PENDING, 100);
    wait_status_clear(CLEAR_PENDING, 100);
    apb_write(REG_CONTROL, 32'h2, 4'hF, 1'b0);
    apb_write(REG_CONTROL, 32'h2, 4'hF, 1'b1);
    wait_status_clear(CLEAR_PENDING, 100);
    apb_write(REG_CONTROL, 32'h1, 4'h1, 1'b0);
    apb_read(REG_STATUS, data);
    if (data[LOAD_PENDING] !== 1'b1) fail("LOAD_PENDING not set right after LOAD");
    wait_status_clear(LOAD_PENDING, 100);
    apb_write(REG_CONTROL, 32'h1, 4'h2, 1'b0);
    apb_check(REG_STATUS, 32'h8, "STATUS after a LOAD write with byte 0 off");
    apb_check(REG_CONTROL, 32'h0, "CONTROL");
  endtask

  // Configuration writes while passes are in flight
  task automatic run_config();
    logic [31:0] status;
    int target;
    int start;
    int last_set;
    int released;
    int reads;

    // LOAD_PENDING time with the sequencer idle
    wait_status_clear(LOAD_PENDING, 100);
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
    start = access_edge;
    last_set = 0;
    status = 32'h1;
    while (status[LOAD_PENDING] === 1'b1 && access_edge - start < 100) begin
      apb_read(REG_STATUS, status);
      if (status[LOAD_PENDING] === 1'b1) last_set = access_edge - start;
    end
    $display("config: LOAD_PENDING read 1 at pclk edge %0d and 0 at edge %0d after the LOAD write", last_set,
             access_edge - start);
    core_bits = 1;
    core_passes = 1;
    core_credits = 0;
    credit_check_limit = 0;

    // Register writes without LOAD change nothing in the core
    $display("config: register writes in mid-vector");
    configure(2, 40, 12);
    queue_vector(2, 40, 0, 0, 40);
    target = results_since_reset + 5;
    while (results_since_reset < target) @(posedge clk_core);
    apb_write(REG_BITS, 32'h1, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h3, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h1, 4'hF, 1'b0);
    queue_vector(2, 40, 0, 0, 40);
    wait_drain(4000);

    // LOAD in mid-vector applies from the next vector
    $display("config: LOAD in mid-vector");
    apb_write(REG_BITS, 32'h2, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'd80, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'd12, 4'hF, 1'b0);
    queue_vector(2, 40, 0, 0, 40);
    target = results_since_reset + 5;
    while (results_since_reset < target) @(posedge clk_core);
    apb_write(REG_BITS, 32'h3, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h5, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h7, 4'hF, 1'b0);
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);

    // Later writes do not reach the pending load
    apb_write(REG_BITS, 32'h4, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h9, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h2, 4'hF, 1'b0);
    apb_read(REG_STATUS, status);
    if (status[LOAD_PENDING] !== 1'b1 && expect_queue.size() > 2) fail("LOAD_PENDING clear in mid-vector");
    wait_status_clear(LOAD_PENDING, 400);
    if (expect_queue.size() != 0) fail("LOAD done before the vector ended");
    core_bits = 3;
    core_passes = 5;
    core_credits = 7;
    credit_check_limit = 7;
    queue_vector(3, 5, 0, 0, 5);
    queue_vector(3, 5, 0, 0, 5);
    wait_drain(4000);

    // A pause in mid-vector drains the FIFOs and returns every credit
    $display("config: LOAD during a pause in mid-vector");
    configure(2, 20, 8);
    queue_vector(2, 20, 0, 0, 8);
    apb_write(REG_BITS, 32'h1, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h4, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h3, 4'hF, 1'b0);
    wait_drain(2000);
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
    repeat (300) @(posedge clk_core);
    apb_read(REG_STATUS, status);
    if (status[LOAD_PENDING] !== 1'b1) fail("configuration loaded in the middle of a vector");
    if (status[IDLE] !== 1'b0) fail("STATUS shows IDLE in the middle of a vector");
    release_held();
    wait_drain(2000);
    wait_status_clear(LOAD_PENDING, 200);
    core_bits = 1;
    core_passes = 4;
    core_credits = 3;
    credit_check_limit = 3;
    queue_vector(1, 4, 0, 0, 4);
    queue_vector(1, 4, 0, 0, 4);
    wait_drain(2000);

    // Pauses after every power of two passes of one long vector
    $display("config: LOAD pending over pauses after 1, 2, 4 to 1024 passes");
    configure(1, 1100, 8);
    queue_vector(1, 1100, 0, 0, 0);
    apb_write(REG_PASSES, 32'h4, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h3, 4'hF, 1'b0);
    released = 0;
    /* verilator unroll_disable */
    for (int pause = 1; pause <= 1024; pause = 2 * pause) begin
      release_passes(pause - released, 1);
      released = pause;
      wait_drain(3000);
      if (pause == 1) apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
      repeat (30) @(posedge pclk);
      apb_read(REG_STATUS, status);
      if (status[LOAD_PENDING] !== 1'b1) fail($sformatf("configuration loaded in a pause after %0d passes", pause));
      if (status[IDLE] !== 1'b0) fail($sformatf("STATUS shows IDLE in a pause after %0d passes", pause));
    end
    release_held();
    wait_drain(3000);
    wait_status_clear(LOAD_PENDING, 200);
    core_passes = 4;
    core_credits = 3;
    credit_check_limit = 3;
    queue_vector(1, 4, 0, 0, 4);
    wait_drain(2000);

    // Credits ahead of the results
    // A receiver that returns a credit in every cycle brings the count back to 0 at the last plane of each
    // pass at B = 2, so only the passes in flight keep the sequencer from being idle at a vector boundary.
    $display("config: LOAD while passes are in flight and every credit has returned");
    configure(2, 40, 4);
    credit_early = 1'b1;
    queue_vector(2, 40, 0, 0, 0);
    queue_vector(2, 40, 0, 0, 0);
    apb_write(REG_BITS, 32'h1, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h3, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h5, 4'hF, 1'b0);
    while (act_queue.size() > 0) @(posedge clk_core);
    repeat (8) @(posedge clk_core);
    release_held();
    target = results_since_reset + 1;
    while (results_since_reset < target) @(posedge clk_core);
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);

    // Poll STATUS until the second vector's last result
    reads = 0;
    while (expect_queue.size() > 0 && reads < 100) begin
      apb_read(REG_STATUS, status);
      reads++;
      if (expect_queue.size() > 0 && status[LOAD_PENDING] !== 1'b1) begin
        fail($sformatf("LOAD_PENDING clear with %0d results still to come", expect_queue.size()));
      end
      if (expect_queue.size() > 0 && status[IDLE] !== 1'b0) begin
        fail($sformatf("STATUS shows IDLE with %0d results still to come", expect_queue.size()));
      end
    end
    $display("config: LOAD_PENDING read 1 in %0d reads while passes were in flight", reads);
    wait_drain(2000);
    credit_early = 1'b0;
    wait_status_clear(LOAD_PENDING, 200);
    apb_read(REG_STATUS, status);
    if (status[CREDIT_ERR] !== 1'b1) fail("CREDIT_ERR not set by credits with no result outstanding");
    apb_write(REG_CONTROL, 32'h2, 4'hF, 1'b0);
    wait_status_clear(CLEAR_PENDING, 100);
    core_bits = 1;
    core_passes = 3;
    core_credits = 5;
    credit_check_limit = 5;
    queue_vector(1, 3, 0, 0, 3);
    queue_vector(1, 3, 0, 0, 3);
    wait_drain(2000);

    // Weights in the FIFOs do not block a load after a core reset
    $display("config: weights before LOAD after a core reset");
    core_reset(4);
    repeat (6) @(posedge clk_core);
    queue_vector(4, 6, 0, 0, 6, 1'b1);
    repeat (60) @(posedge clk_core);
    if (north_queue.size() == 24) fail("no weight beat taken before the load");
    configure(4, 6, 10);
    release_held();
    wait_drain(3000);
    check_results_count(6);
  endtask

  // Bank switches with zero points and the first pass in the first cycle allowed
  task automatic run_switch();
    vector_t acts;
    logic [TILES*CODES_W-1:0] codes;
    logic [TILES*TILE_SCALE_W-1:0] scales;
    logic [TILES*TILE_ZERO_W-1:0] zeros;

    // Bracket of zero when the activation sum comes from the right vector
    $display("switch: activations +1 then -1, w = 1, zero = 1 at B = 1");
    configure(1, min_passes, 40);
    /* verilator unroll_disable */
    for (int v = 0; v < 6; v++) queue_uniform_vector(1, min_passes, v % 2 == 0 ? 1 : -1, 1, 1, 1);
    wait_drain(4000);
    $display("switch: activations +1 then -1, w = 8, zero = 8 at B = 4");
    configure(4, 20, 40);
    /* verilator unroll_disable */
    for (int v = 0; v < 6; v++) queue_uniform_vector(4, 20, v % 2 == 0 ? 1 : -1, 8, 8, 1);
    wait_drain(4000);

    // Random values with zero points in every tile
    $display("switch: random vectors with nonzero zero points at B = 1 and B = 4");
    configure(1, min_passes, 40);
    /* verilator unroll_disable */
    for (int v = 0; v < 4; v++) queue_vector(1, min_passes, 0, 2, min_passes);
    wait_drain(4000);
    configure(4, 17, 40);
    /* verilator unroll_disable */
    for (int v = 0; v < 4; v++) queue_vector(4, 17, 0, 2, 17);
    wait_drain(4000);

    // Vectors that differ only in tile 15 groups 6 and 7
    $display("switch: first pass in the first cycle allowed, tile 15 groups 6 and 7 changed");
    configure(1, 2, 40);
    acts = make_acts(0);
    /* verilator unroll_disable */
    for (int v = 0; v < 6; v++) begin
      acts[8*504 +: 64] = {random32(), random32()};
      queue_acts(acts, 1'b0);
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        make_pass(1, 0, codes, scales, zeros);
        queue_pass(acts, 1, codes, scales, zeros, 1'b0);
      end
    end
    open_window(vectors_queued - 6, vectors_queued - 1);
    wait_drain(4000);
    measure = 1'b0;
    for (int v = vectors_queued - 6; v < vectors_queued; v++) begin
      $display("switch: vector %0d gives its first result %0d cycles after its last activation beat", v,
               vector_first_edge[v] - 1 - act_vector_edge[v]);
    end
  endtask

  // Hypothesis traffic: raw beats that two configurations read differently
  beat_t raw_north[$];
  beat_t raw_south[$];
  vector_t raw_acts[2];

  result_t expected_first[$];
  result_t expected_second[$];

  task automatic expected_for(input int bits, input int passes, input int credits, input int which);
    logic [4*BEAT_W-1:0] north;
    logic [4*BEAT_W-1:0] south;
    logic [TILES*CODES_W-1:0] codes;
    logic [TILES*TILE_SCALE_W-1:0] scales;
    logic [TILES*TILE_ZERO_W-1:0] zeros;
    if (which == 0) expected_first.delete();
    else expected_second.delete();
    if (credits == 0) return;
    for (int p = 0; p < raw_north.size() / bits; p++) begin
      for (int index = 0; index < bits; index++) begin
        north[BEAT_W*index +: BEAT_W] = raw_north[bits*p + index];
        south[BEAT_W*index +: BEAT_W] = raw_south[bits*p + index];
      end
      unpack_pass(north, south, bits, codes, scales, zeros);
      if (which == 0) expected_first.push_back(pass_result(raw_acts[p / passes], codes, scales, zeros));
      else expected_second.push_back(pass_result(raw_acts[p / passes], codes, scales, zeros));
    end
  endtask

  function automatic bit captured_matches(input int which, input int credits, input int first_count);
    int size;
    int expect_first;
    size = which == 0 ? expected_first.size() : expected_second.size();
    expect_first = credits < size ? credits : size;
    if (first_count != expect_first) return 1'b0;
    if (captured.size() != size) return 1'b0;
    for (int i = 0; i < size; i++) begin
      if (captured[i] !== (which == 0 ? expected_first[i] : expected_second[i])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Returns 0 for the first configuration, 1 for the second
  task automatic hypothesis_traffic(input int bits_a, input int passes_a, input int credits_a, input int bits_b,
                                    input int passes_b, input int credits_b, input string label, output int outcome);
    int first_count;
    beat_t beat;
    raw_north.delete();
    raw_south.delete();
    /* verilator unroll_disable */
    for (int v = 0; v < 2; v++) raw_acts[v] = make_acts(0);
    for (int i = 0; i < 2 * bits_b * passes_b; i++) begin
      for (int w = 0; w < BEAT_W / 32; w++) beat[32*w +: 32] = random32();
      raw_north.push_back(beat);
      for (int w = 0; w < BEAT_W / 32; w++) beat[32*w +: 32] = random32();
      raw_south.push_back(beat);
    end
    expected_for(bits_a, passes_a, credits_a, 0);
    expected_for(bits_b, passes_b, credits_b, 1);

    // Send with credits held, then release them
    capture_mode = 1'b1;
    captured.delete();
    credit_hold = 1'b1;
    credit_check_limit = credits_a > credits_b ? credits_a : credits_b;
    /* verilator unroll_disable */
    for (int v = 0; v < 2; v++) queue_acts(raw_acts[v], 1'b0);
    foreach (raw_north[i]) north_queue.push_back(raw_north[i]);
    foreach (raw_south[i]) south_queue.push_back(raw_south[i]);
    wait_quiet(60);
    first_count = captured.size();
    credit_hold = 1'b0;
    wait_quiet(80);
    capture_mode = 1'b0;
    if (captured_matches(0, credits_a, first_count)) begin
      outcome = 0;
    end else if (captured_matches(1, credits_b, first_count)) begin
      outcome = 1;
    end else begin
      outcome = -1;
      fail($sformatf("%s: %0d then %0d results match neither configuration", label, first_count, captured.size()));
    end
  endtask

  // One-bit passes at one per cycle with rst_core_n falling in the cycle that ends at edge first
  // Beats taken at edge w put the pass's result into the port register at w + RESULT_LATENCY. The results that
  // it takes up to and at the first edge after the fall are all delivered, the last two of them in the reset.
  task automatic reset_in_stream(input int passes, input int offset, input real fraction, output bit at_first);
    int base;
    int taken;
    int first;
    int port_edge;
    int expect_delivered;
    int expect_in_reset;
    int delivered;
    int in_reset;
    int at_second;
    configure(1, passes, round_trip + 3);
    queue_vector(1, passes, 0, 0, 0);
    while (act_queue.size() > 0) @(posedge clk_core);
    repeat (4) @(posedge clk_core);

    // Offer every pass from edge taken
    base = north_accept_edge.size();
    delivered = results_delivered;
    in_reset = reset_results;
    at_second = second_edge_results;
    taken = core_edge + 4;
    after_edge(taken - 1);
    release_passes(passes, 1);

    // Count the results due at the port register up to the first edge
    first = taken + RESULT_LATENCY + offset;
    after_edge(first - 2);
    expect_delivered = 0;
    expect_in_reset = 0;
    at_first = 1'b0;
    for (int j = 0; j < passes && taken + j <= first - 2; j++) begin
      if (base + j >= north_accept_edge.size() || base + j >= south_accept_edge.size()) begin
        fail($sformatf("pass %0d of the stream not taken by edge %0d", j, first - 2));
        break;
      end
      if (north_accept_edge[base + j] != taken + j || south_accept_edge[base + j] != taken + j) begin
        fail($sformatf("pass %0d of the stream taken at edges %0d and %0d, expected %0d", j,
                       north_accept_edge[base + j], south_accept_edge[base + j], taken + j));
      end
      port_edge = taken + j + RESULT_LATENCY;
      if (port_edge <= first) expect_delivered++;
      if (port_edge >= first - 1 && port_edge <= first) expect_in_reset++;
      if (port_edge == first) at_first = 1'b1;
    end

    // Drop rst_core_n after edge first - 1
    @(posedge clk_core);
    core_reset_after_edge(4, fraction);
    repeat (CORE_RELEASE + 2) @(posedge clk_core);
    delivered = results_delivered - delivered;
    in_reset = reset_results - in_reset;
    at_second = second_edge_results - at_second;
    $display("core reset: fall at %0.0f%% of the cycle before edge %0d, offset %0d: %0d results, %0d in the reset",
             100.0 * fraction, first, offset, delivered, in_reset);
    if (core_fall_edge != first - 1) begin
      fail($sformatf("rst_core_n fell after edge %0d, expected %0d", core_fall_edge, first - 1));
    end
    if (at_first && at_second == 0) begin
      fail($sformatf("no result after edge %0d, the first after rst_core_n fell, where the port register takes one",
                     first));
    end
    if (delivered != expect_delivered || in_reset != expect_in_reset) begin
      fail($sformatf("fall before edge %0d, first result due at edge %0d: %0d results, %0d in the reset, expected %0d and %0d",
                     first, taken + RESULT_LATENCY, delivered, in_reset, expect_delivered, expect_in_reset));
    end
    check_results_count(0);
  endtask

  // Sweep the fall across the start and the end of the stream, at three phases in the cycle
  // The bench's other core resets fall between 5% and 95% of the cycle. 2% comes before the falling edge at which the
  // bench drives its inputs and 98% after it.
  task automatic core_reset_in_stream();
    int passes;
    real fractions[3];
    bit at_first;
    int seen[2];
    passes = 8;
    fractions[0] = 0.02;
    fractions[1] = random_fraction();
    fractions[2] = 0.98;
    seen = '{0, 0};
    $display("core reset: rst_core_n falling across a stream of %0d results at one per cycle", passes);
    foreach (fractions[f]) begin
      /* verilator unroll_disable */
      for (int offset = -2; offset <= passes + 1; offset++) begin
        reset_in_stream(passes, offset, fractions[f], at_first);
        seen[at_first]++;
      end
    end
    $display("core reset: %0d falls with a result at the first edge after them, %0d without", seen[1], seen[0]);
    if (seen[0] == 0 || seen[1] == 0) fail("the sweep did not reach falls with and without a result at the first edge");
  endtask

  // Core reset alone in mid-traffic and in each cycle of a load
  task automatic run_core_reset();
    int outcome;
    int seen[2];

    // Mid-traffic, with traffic in the first cycle after
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      configure(1 + round, 30, 20);
      percent_north = 70;
      percent_south = 80;
      /* verilator unroll_disable */
      for (int v = 0; v < 3; v++) queue_vector(1 + round, 30, 0, 0, 30);
      repeat (random_range(50, 300)) @(posedge clk_core);
      $display("core reset: in mid-traffic at cycle %0d, B = %0d", core_edge, 1 + round);
      core_reset(random_range(4, 12));
      queue_vector(2, 3, 0, 0, 3);
      configure(2, 3, 6);
      wait_drain(3000);
      check_results_count(3);
    end
    percent_north = 100;
    percent_south = 100;

    // Core state in STATUS and RESULTS during a long core reset
    // Each round's vector was ready about 20 cycles before its load raised the limit from 0, so CREDIT_STALL is set.
    $display("core reset: STATUS and RESULTS during a long core reset");
    extra_credits = 1;
    repeat (20) @(posedge pclk);
    apb_check(REG_STATUS, 32'h1C, "STATUS after an excess credit");
    configure(1, 30, 20);
    queue_vector(1, 30, 0, 0, 30);
    repeat (40) @(posedge clk_core);
    fork
      core_reset(80);
      begin
        repeat (6) @(posedge pclk);
        if (rst_core_n !== 1'b0) fail("core reset ended before the STATUS read");
        apb_check(REG_STATUS, 32'h0, "STATUS during the core reset");
        apb_check(REG_RESULTS, 32'h0, "RESULTS during the core reset");
      end
    join
    repeat (8) @(posedge pclk);
    apb_check(REG_STATUS, 32'h8, "STATUS after the core reset");

    // Each cycle of a load handshake
    seen[0] = 0;
    seen[1] = 0;
    /* verilator unroll_disable */
    for (int offset = 0; offset < 40; offset++) begin
      core_reset(4);
      configure(1, 8, 3);
      apb_write(REG_BITS, 32'h2, 4'hF, 1'b0);
      apb_write(REG_PASSES, 32'h4, 4'hF, 1'b0);
      apb_write(REG_CREDITS, 32'h5, 4'hF, 1'b0);
      apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
      repeat (offset) @(posedge clk_core);
      core_reset(4);
      wait_status_clear(LOAD_PENDING, 100);
      hypothesis_traffic(1, 1, 0, 2, 4, 5, $sformatf("core reset %0d cycles after LOAD", offset), outcome);
      if (outcome >= 0) seen[outcome]++;
    end
    $display("core reset during a load: %0d times reset values, %0d times the loaded values", seen[0], seen[1]);
    if (seen[0] == 0 || seen[1] == 0) fail("the sweep did not reach both outcomes");
    core_reset(4);

    // Results on the port at the fall
    core_reset_in_stream();
  endtask

  // APB reset alone in mid-traffic and in each cycle of a load
  task automatic apb_reset_now(input int cycles);
    realtime start;
    start = $realtime;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(start + cycles * pclk_period_ns - $realtime);
    presetn = 1'b1;
  endtask

  // One load withdrawn by an APB reset at a delay after the credits that end the vector
  task automatic apb_reset_during_load(input real delay_cycles, output int outcome);
    logic [31:0] status;
    core_reset(4);
    configure(1, 8, 3);
    credit_hold = 1'b1;
    queue_vector(1, 8, 0, 0, 8);
    while (buffer_used < 3) @(posedge clk_core);
    apb_write(REG_BITS, 32'h2, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h4, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h5, 4'hF, 1'b0);
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
    @(posedge clk_core);
    credit_hold = 1'b0;
    #(period_ns * delay_cycles + 0.1);
    apb_reset_now(4);
    apb_read(REG_STATUS, status);
    if (status[LOAD_PENDING] !== 1'b0) fail("LOAD_PENDING set right after the APB reset");
    wait_drain(2000);
    credit_check_limit = 5;
    hypothesis_traffic(1, 8, 3, 2, 4, 5, $sformatf("APB reset %0.1f cycles after the credits", delay_cycles), outcome);
  endtask

  task automatic run_apb_reset();
    int outcome;
    int seen[2];
    int change;
    logic [31:0] data;
    logic error;

    // Mid-traffic: the core goes on with its configuration
    configure(2, 12, 10);
    /* verilator unroll_disable */
    for (int v = 0; v < 3; v++) queue_vector(2, 12, 0, 0, 12);
    repeat (100) @(posedge clk_core);
    $display("apb reset: in mid-traffic at cycle %0d", core_edge);
    apb_reset(4);
    apb_access(1'b0, REG_BITS, 32'h0, 4'h0, data, error);
    if (data !== 32'h1 || error !== 1'b0) fail($sformatf("first access after the APB reset: BITS %h pslverr %b", data, error));
    apb_check(REG_PASSES, 32'h1, "PASSES after the APB reset");
    apb_check(REG_CREDITS, 32'h0, "CREDITS after the APB reset");
    wait_drain(4000);
    /* verilator unroll_disable */
    for (int v = 0; v < 2; v++) queue_vector(2, 12, 0, 0, 12);
    wait_drain(4000);

    // Write in the first cycle after a longer reset
    apb_reset(9);
    apb_write(REG_CREDITS, 32'h21, 4'hF, 1'b0);
    apb_check(REG_CREDITS, 32'h21, "CREDITS written in the first cycle after the APB reset");

    // Access that is open across the reset completes after it on the reset registers
    $display("apb reset: write open across the reset");
    fork
      begin
        @(posedge pclk);
        apb_write(REG_PASSES, 32'h77, 4'hF, 1'b0);
      end
      begin
        @(posedge pclk);
        #1.0;
        apb_reset_now(4);
      end
    join
    apb_check(REG_PASSES, 32'h77, "PASSES written across the APB reset");
    apb_check(REG_CREDITS, 32'h0, "CREDITS after the reset under an open write");

    // Coarse sweep over the load, then each half cycle around the change
    seen[0] = 0;
    seen[1] = 0;
    change = -1;
    /* verilator unroll_disable */
    for (int step = 0; step < 16; step++) begin
      apb_reset_during_load(real'(step * 5), outcome);
      if (outcome >= 0) seen[outcome]++;
      if (outcome == 1 && change < 0) change = step * 5;
    end
    if (change < 0) change = 40;
    /* verilator unroll_disable */
    for (int step = -12; step < 12; step++) begin
      if (change + step * 0.5 < 0) continue;
      apb_reset_during_load(change + step * 0.5, outcome);
      if (outcome >= 0) seen[outcome]++;
    end
    $display("APB reset during a load: %0d times the old values, %0d times the new values, change near %0d cycles",
             seen[0], seen[1], change);
    if (seen[0] == 0 || seen[1] == 0) fail("the sweep did not reach both outcomes");
    core_reset(4);
  endtask

  // Resets at their minimum length from random states
  task automatic run_resets();
    int kind;
    int bits;
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      bits = random_range(1, 4);
      configure(bits, random_range(2, 16), random_range(1, 30));
      percent_north = random_range(50, 100);
      percent_south = random_range(50, 100);
      percent_act = random_range(50, 100);
      credit_delay = 0;
      credit_delay_high = random_range(0, 10);
      /* verilator unroll_disable */
      for (int v = 0; v < 3; v++) queue_vector(bits, core_passes, 0, 0, core_passes);
      if (chance(50)) begin
        apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
      end
      repeat (random_range(0, 400)) @(posedge clk_core);
      kind = random_range(0, 2);
      if (kind == 0) begin
        $display("resets: core reset of 4 cycles at cycle %0d", core_edge);
        core_reset(4);
      end else if (kind == 1) begin
        $display("resets: APB reset of 4 pclk cycles at cycle %0d", core_edge);
        apb_reset(4);
        apb_check(REG_BITS, 32'h1, "BITS after the APB reset");
        wait_drain(6000);
      end else begin
        $display("resets: both resets at their minimum length at cycle %0d", core_edge);
        fork
          core_reset(4);
          begin
            #(period_ns * random_range(0, 6));
            apb_reset(4);
          end
        join
      end
      percent_north = 100;
      percent_south = 100;
      percent_act = 100;

      // Weights in the first cycle after, activations after the load
      queue_vector(2, 3, 0, 0, 3, 1'b1);
      configure(2, 3, 4);
      release_held();
      wait_drain(4000);
    end
  endtask

  // Wait until just after a numbered clk_core edge ahead
  // Stimulus set then is driven at the next falling edge and sampled at the edge after it.
  task automatic after_edge(input int number);
    #0.002;
    if (number <= core_edge) begin
      fail($sformatf("edge %0d is already past at edge %0d", number, core_edge));
      return;
    end
    while (core_edge < number) begin
      @(posedge clk_core);
      #0.05;
    end
  endtask

  // Wait for a number of results since the core reset
  task automatic wait_results(input int count, input int limit);
    int start;
    start = core_edge;
    while (results_since_reset < count) begin
      @(posedge clk_core);
      if (core_edge - start > limit) begin
        fail($sformatf("%0d results after %0d cycles, %0d expected", results_since_reset, limit, count));
        return;
      end
    end
  endtask

  // STATUS once its crossings have settled
  task automatic check_status(input logic [31:0] expected, input string what);
    repeat (4) @(posedge pclk);
    apb_check(REG_STATUS, expected, what);
  endtask

  task automatic clear_errors();
    apb_write(REG_CONTROL, 32'h2, 4'hF, 1'b0);
    wait_status_clear(CLEAR_PENDING, 50);
  endtask

  // CREDIT_ERR and CREDIT_STALL alone, where IDLE depends on the place in the vector
  task automatic check_errors(input bit error, input bit stall, input string what);
    logic [31:0] status;
    repeat (4) @(posedge pclk);
    apb_read(REG_STATUS, status);
    if (status[CREDIT_ERR] !== error || status[CREDIT_STALL] !== stall) begin
      fail($sformatf("%s: CREDIT_ERR %b and CREDIT_STALL %b, expected %b and %b", what, status[CREDIT_ERR],
                     status[CREDIT_STALL], error, stall));
    end
  endtask

  // Offer the next held one-plane pass to both rows for edge beat_edge, and a credit for edge credit_edge
  task automatic offer_pass(input int beat_edge, input int credit_edge);
    if (credit_edge >= 0 && credit_edge < beat_edge) begin
      after_edge(credit_edge - 1);
      credit_pulse = 1'b1;
    end
    after_edge(beat_edge - 1);
    release_passes(1, 1);
    if (credit_edge == beat_edge) credit_pulse = 1'b1;
  endtask

  // Edges at which the rows took a pass, the credit came and its result came
  task automatic check_pass(input int beat_edge, input int credit_edge, input int result_edge, input int results,
                            input string what);
    wait_results(results, 100);
    if (north_accept_edge[$] != beat_edge || south_accept_edge[$] != beat_edge ||
        (credit_edge >= 0 && last_credit_edge != credit_edge) || last_result_edge != result_edge) begin
      fail($sformatf("%s: beats at edges %0d and %0d, credit at %0d, result at %0d, expected %0d, %0d and %0d", what,
                     north_accept_edge[$], south_accept_edge[$], last_credit_edge, last_result_edge, beat_edge,
                     credit_edge, result_edge));
    end
  endtask

  // A CONTROL write placed against clk_core
  // anchor_edge is the first clk_core edge after the write's access edge, at which its request changes. Events
  // placed by edges from anchor_edge keep one alignment with the core's handling of the request, whatever the
  // phase of the two clocks. Access edges within 30 ps of a clk_core edge are avoided.
  logic [31:0] anchor_value;
  realtime anchor_access;
  int anchor_edge;
  int anchor_seen;
  bit anchor_done;

  task automatic start_anchored(input logic [31:0] value);
    realtime gap;
    int edges;
    anchor_value = value;
    forever begin
      @(posedge pclk);
      #0.01;
      anchor_access = pclk_rise_time + 2.0 * pclk_period_ns;
      edges = int'($floor((anchor_access - core_rise_time) / core_period_seen)) + 1;
      gap = core_rise_time + edges * core_period_seen - anchor_access;
      if (gap > 0.03 && gap < core_period_seen - 0.03) break;
    end
    anchor_edge = core_edge + edges;
    anchor_done = 1'b0;
    anchor_seen = -1;
    fork
      begin
        apb_write(REG_CONTROL, anchor_value, 4'hF, 1'b0);
        anchor_done = 1'b1;
      end
      begin
        #(anchor_access - $realtime + 0.001);
        @(posedge clk_core);
        #0.01;
        anchor_seen = core_edge;
      end
    join_none
  endtask

  task automatic end_anchored();
    wait (anchor_done && anchor_seen >= 0);
    if (access_time < anchor_access - 0.001 || access_time > anchor_access + 0.001 || anchor_seen != anchor_edge) begin
      fail($sformatf("CONTROL write at %0.3f ns with edge %0d after it, expected %0.3f ns and edge %0d", access_time,
                     anchor_seen, anchor_access, anchor_edge));
    end
  endtask

  // Back-to-back STATUS reads, each with the pclk edge that takes its data
  realtime poll_edge[$];
  logic [31:0] poll_data[$];
  bit poll_on = 1'b0;
  bit poll_running = 1'b0;
  real lag_new_min;
  real lag_old_max;

  task automatic poll_status();
    logic [31:0] data;
    while (poll_on) begin
      apb_read(REG_STATUS, data);
      poll_edge.push_back(access_time - pclk_period_ns);
      poll_data.push_back(data);
    end
    poll_running = 1'b0;
  endtask

  task automatic start_poll();
    poll_edge.delete();
    poll_data.delete();
    poll_on = 1'b1;
    poll_running = 1'b1;
    fork
      poll_status();
    join_none
  endtask

  task automatic stop_poll();
    poll_on = 1'b0;
    wait (!poll_running);
  endtask

  // Reads around a change of CREDIT_STALL at a clk_core edge at event_time
  // A read takes its data at the pclk edge that ends its setup phase. The bit crosses two to three pclk cycles
  // late, so a read that takes its data within 2 cycles of the core edge returns the old value, and one 3 or
  // more cycles after it the new value. A read 3 cycles after a core reset's first edge, in that reset, returns 0.
  task automatic judge_poll(input realtime event_time, input bit old_value, input realtime reset_end,
                            input string what);
    real lag;
    logic value;
    foreach (poll_edge[i]) begin
      lag = (poll_edge[i] - event_time) / pclk_period_ns;
      value = poll_data[i][CREDIT_STALL];
      if (lag <= 2.0 && value !== old_value) begin
        fail($sformatf("%s: a read %0.2f pclk cycles after the core edge returned %b", what, lag, value));
      end
      if (lag >= 3.0 && value !== !old_value) begin
        fail($sformatf("%s: a read %0.2f pclk cycles after the core edge returned %b", what, lag, value));
      end
      if (lag >= 3.0 && poll_edge[i] < reset_end && poll_data[i] !== 32'h0) begin
        fail($sformatf("%s: STATUS %h in core reset, %0.2f pclk cycles after its first edge", what, poll_data[i], lag));
      end
      if (lag > 0.0 && value === !old_value && lag < lag_new_min) lag_new_min = lag;
      if (lag > 0.0 && value === old_value && lag > lag_old_max) lag_old_max = lag;
    end
  endtask

  task automatic report_lags(input string what);
    $display("stall: %s read from %0.2f pclk cycles after its clk_core edge, the old value up to %0.2f", what,
             lag_new_min, lag_old_max);
    if (lag_new_min > 3.0 || lag_old_max < 1.0) begin
      fail($sformatf("%s: no read between 1 and 3 pclk cycles after the core edge on one side", what));
    end
  endtask

  // Bit 4 after a core reset
  task automatic stall_reset_value();
    $display("stall: STATUS after a core reset");
    credit_delay = 1;
    credit_delay_high = 1;
    credit_hold = 1'b0;
    core_reset(4);
    repeat (8) @(posedge clk_core);
    check_status(32'h8, "STATUS after a core reset");
  endtask

  // Limit 0: the first cycle in which a vector's first plane is ready sets the bit
  task automatic stall_limit_zero();
    $display("stall: limit 0, activations, then the north beat, then the south beat");
    queue_vector(1, 1, 0, 0, 0);
    while (act_queue.size() > 0) @(posedge clk_core);
    repeat (10) @(posedge clk_core);
    check_status(32'h8, "STATUS with a full bank and no weight beat at a limit of 0");
    north_queue.push_back(north_held.pop_front());
    repeat (30) @(posedge clk_core);
    check_status(32'h8, "STATUS with the north beat alone at a limit of 0");
    south_queue.push_back(south_held.pop_front());
    held_passes = 0;
    check_status(32'h18, "STATUS with the first plane ready at a limit of 0");

    // A stall that outlasts the clear sets the bit again
    clear_errors();
    check_status(32'h18, "STATUS after CLEAR_ERR while the stall at a limit of 0 goes on");
    if (results_since_reset != 0) fail("a pass issued at a limit of 0");

    // A load ends the stall, and the bit stays until a clear
    configure(1, 1, 1);
    wait_drain(500);
    check_status(32'h18, "STATUS after the stall at a limit of 0 ended");
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");

    $display("stall: limit 0, weights waiting for the bank, then activations");
    core_reset(4);
    repeat (8) @(posedge clk_core);
    queue_vector(1, 1, 0, 0, 0, 1'b1);
    release_passes(1, 1);
    repeat (60) @(posedge clk_core);
    check_status(32'h8, "STATUS with weights waiting for the bank at a limit of 0");
    release_held();
    while (act_queue.size() > 0) @(posedge clk_core);
    check_status(32'h18, "STATUS once the bank is full at a limit of 0");
    configure(1, 1, 1);
    wait_drain(500);
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");
  endtask

  // Limits of 1 and 5, the bit sticky, and clears
  task automatic stall_at_limit();
    int results;
    $display("stall: limit 1");
    configure(1, 4, 1);
    credit_hold = 1'b1;
    queue_vector(1, 4, 0, 0, 0);
    results = results_since_reset + 1;
    release_passes(1, 1);
    wait_results(results, 100);
    check_status(32'h0, "STATUS with one result outstanding at a limit of 1");
    release_passes(1, 1);
    check_status(32'h10, "STATUS with a first plane held at a limit of 1");

    // Sticky after the stall ends
    credit_hold = 1'b0;
    release_held();
    wait_drain(500);
    /* verilator unroll_disable */
    for (int read = 0; read < 4; read++) begin
      repeat (50) @(posedge clk_core);
      apb_check(REG_STATUS, 32'h18, "STATUS after the stall at a limit of 1 ended");
    end

    // A CONTROL write without byte 0 clears nothing
    apb_write(REG_CONTROL, 32'h2, 4'h2, 1'b0);
    check_status(32'h18, "STATUS after a CLEAR_ERR write with pstrb[0] = 0");
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");

    // The later planes of the fifth pass issue at the limit without setting the bit
    $display("stall: limit 5 at B = 3");
    configure(3, 8, 5);
    credit_hold = 1'b1;
    queue_vector(3, 8, 0, 0, 0);
    results = results_since_reset + 5;
    release_passes(5, 3);
    wait_results(results, 300);
    check_status(32'h0, "STATUS with five results outstanding at a limit of 5");
    release_passes(1, 3);
    check_status(32'h10, "STATUS with the sixth first plane held at a limit of 5");
    if (buffer_used != 5) fail($sformatf("%0d results outstanding at a limit of 5", buffer_used));
    credit_hold = 1'b0;
    release_held();
    wait_drain(1000);
    check_status(32'h18, "STATUS after the stall at a limit of 5 ended");
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");
  endtask

  // Waits for a beat or for the bank at the limit
  task automatic stall_waits();
    int results;
    $display("stall: the north beat alone at the limit, then a credit, then the south beat");
    configure(1, 2, 1);
    credit_hold = 1'b1;
    queue_vector(1, 2, 0, 0, 0);
    results = results_since_reset + 1;
    release_passes(1, 1);
    wait_results(results, 100);
    north_queue.push_back(north_held.pop_front());
    repeat (60) @(posedge clk_core);
    check_status(32'h0, "STATUS with the north beat alone at the limit");
    credit_pulse = 1'b1;
    repeat (10) @(posedge clk_core);
    south_queue.push_back(south_held.pop_front());
    held_passes = 0;
    credit_hold = 1'b0;
    wait_drain(500);
    check_status(32'h8, "STATUS after the south beat came");

    $display("stall: weights waiting for the bank at the limit, then a credit, then the activations");
    configure(1, 1, 1);
    credit_hold = 1'b1;
    results = results_since_reset + 1;
    queue_vector(1, 1, 0, 0, 1);
    wait_results(results, 200);
    queue_vector(1, 1, 0, 0, 0, 1'b1);
    release_passes(1, 1);
    repeat (60) @(posedge clk_core);
    check_status(32'h0, "STATUS with weights waiting for the bank and a credit");
    credit_pulse = 1'b1;
    repeat (10) @(posedge clk_core);
    credit_hold = 1'b0;
    release_held();
    wait_drain(500);
    check_status(32'h8, "STATUS after the bank filled");
  endtask

  // A credit in the one cycle in which a first plane could wait
  // Beats taken at edge w make the first plane ready in the cycle that ends at edge w + 2, and a credit sampled at
  // edge e reaches the sequencer in the cycle that ends at edge e + 3.
  task automatic stall_credit_cycle();
    int taken;
    int results;
    $display("stall: a credit in the first cycle of a first plane at the limit, then one cycle later");
    configure(1, 3, 1);
    credit_hold = 1'b1;
    queue_vector(1, 3, 0, 0, 0);
    results = results_since_reset + 1;
    release_passes(1, 1);
    wait_results(results, 100);
    repeat (4) @(posedge clk_core);

    // The credit opens the issue in the plane's first cycle
    taken = core_edge + 4;
    results = results_since_reset + 1;
    offer_pass(taken + 1, taken);
    check_pass(taken + 1, taken, taken + 17, results, "pass opened by a credit in its first cycle");
    check_status(32'h0, "STATUS after a credit opened the issue in the first plane's first cycle");

    // One cycle held for lack of credit
    taken = core_edge + 4;
    results = results_since_reset + 1;
    offer_pass(taken, taken);
    check_pass(taken, taken, taken + 17, results, "pass held for one cycle");
    check_status(32'h10, "STATUS after a first plane was held for one cycle");
    clear_errors();
    check_status(32'h0, "STATUS after CLEAR_ERR");
    credit_hold = 1'b0;
    wait_drain(500);
    check_status(32'h8, "STATUS after the vector");
  endtask

  // A one-cycle stall and an excess credit swept across the cycle of the core's clear
  // The clear's cycle is not seen at the ports. CREDIT_ERR, for which the specification gives the same rule, marks
  // it: at each offset the excess credit and the one stall cycle fall in the same clk_core cycle, counted from the
  // CLEAR_ERR write, so the two bits must survive the clear at the same offsets.
  task automatic stall_clear_cycle();
    logic [31:0] status;
    int taken;
    int results;
    int error_kept[8];
    int stall_kept[8];
    int kept;
    $display("stall: a one-cycle stall and an excess credit at offsets 0 to 7 from a CLEAR_ERR write");
    configure(1, 16, 1);
    credit_hold = 1'b1;
    queue_vector(1, 16, 0, 0, 0);
    kept = 0;
    /* verilator unroll_disable */
    for (int offset = 0; offset < 8; offset++) begin
      // Excess credit at the sequencer in the cycle that ends at edge anchor_edge + offset
      start_anchored(32'h2);
      after_edge(anchor_edge + offset - 4);
      extra_credits = 1;
      end_anchored();
      wait_status_clear(CLEAR_PENDING, 50);
      apb_read(REG_STATUS, status);
      error_kept[offset] = int'(status[CREDIT_ERR]);
      if (status[CREDIT_STALL] !== 1'b0) fail("CREDIT_STALL set by an excess credit");
      clear_errors();
      check_errors(1'b0, 1'b0, "after a second CLEAR_ERR");

      // One pass outstanding at the limit
      results = results_since_reset + 1;
      release_passes(1, 1);
      wait_results(results, 100);

      // First plane held in the cycle that ends at edge anchor_edge + offset only
      start_anchored(32'h2);
      taken = anchor_edge + offset - 2;
      results = results_since_reset + 1;
      offer_pass(taken, taken);
      end_anchored();
      check_pass(taken, taken, taken + 17, results, "one-cycle stall");
      wait_status_clear(CLEAR_PENDING, 50);
      apb_read(REG_STATUS, status);
      stall_kept[offset] = int'(status[CREDIT_STALL]);
      clear_errors();
      check_errors(1'b0, 1'b0, "after a second CLEAR_ERR, the stall over");
      $display("stall: offset %0d: CREDIT_ERR %0d and CREDIT_STALL %0d after the clear", offset, error_kept[offset],
               stall_kept[offset]);
      if (error_kept[offset] != stall_kept[offset]) begin
        fail($sformatf("offset %0d: CREDIT_ERR %0d but CREDIT_STALL %0d after a clear in the same cycle", offset,
                       error_kept[offset], stall_kept[offset]));
      end
      kept += error_kept[offset];

      // Return the held credit
      credit_pulse = 1'b1;
      repeat (8) @(posedge clk_core);
    end
    if (kept == 0 || kept == 8) fail("the sweep did not cross the cycle of the core's clear");
    credit_hold = 1'b0;
    wait_drain(500);
  endtask

  // Limit 0 with the first plane ready swept across the cycle of a load
  // The load takes its cycle and the plane issues in the next one. An issue three cycles after the beats shows a
  // plane first ready in the load's cycle, which must not set the bit.
  task automatic stall_load_cycle();
    logic [31:0] status;
    int taken;
    int issue;
    int spacing;
    int load_offset;
    int seen[3];
    $display("stall: limit 0 with the first plane ready at offsets 0 to 11 from a LOAD write");
    apb_write(REG_BITS, 32'h1, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h1, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h1, 4'hF, 1'b0);
    seen = '{0, 0, 0};
    load_offset = -1;
    /* verilator unroll_disable */
    for (int offset = 0; offset < 12; offset++) begin
      core_reset(4);
      repeat (8) @(posedge clk_core);
      queue_vector(1, 1, 0, 0, 0);
      while (act_queue.size() > 0) @(posedge clk_core);
      repeat (4) @(posedge clk_core);

      // First plane ready in the cycle that ends at edge anchor_edge + offset
      start_anchored(32'h1);
      taken = anchor_edge + offset - 2;
      offer_pass(taken, -1);
      end_anchored();
      wait_status_clear(LOAD_PENDING, 50);
      wait_results(1, 200);
      check_pass(taken, -1, last_result_edge, 1, "pass at the load");
      issue = last_result_edge - 14;
      spacing = issue - taken;
      repeat (4) @(posedge pclk);
      apb_read(REG_STATUS, status);
      $display("stall: offset %0d: issue %0d cycles after the beats, CREDIT_STALL %b", offset, spacing,
               status[CREDIT_STALL]);
      if (spacing < 2) begin
        fail($sformatf("offset %0d: issue %0d cycles after the beats", offset, spacing));
      end else if (spacing == 2) begin
        seen[0]++;
        if (status[CREDIT_STALL] !== 1'b0) fail("CREDIT_STALL set by a plane ready after the load");
      end else if (spacing == 3) begin
        seen[1]++;
        if (status[CREDIT_STALL] !== 1'b0) fail("CREDIT_STALL set by the load's own cycle");
      end else begin
        seen[2]++;
        if (status[CREDIT_STALL] !== 1'b1) fail("cycles held at a limit of 0 before the load left CREDIT_STALL clear");
      end

      // The load's cycle, the one before the issue, keeps its place against the write
      if (spacing >= 3 && load_offset < 0) load_offset = issue - 1 - anchor_edge;
      if (spacing >= 3 && issue - 1 - anchor_edge != load_offset) begin
        fail($sformatf("offset %0d: load at edge %0d after the write, %0d before", offset, issue - 1 - anchor_edge,
                       load_offset));
      end
      wait_drain(500);
    end
    $display("stall: the plane was first ready after the load %0d times, in its cycle %0d times, before it %0d times",
             seen[0], seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0) fail("the sweep did not reach each side of the load's cycle");
  endtask

  // A credit with no result outstanding while the first plane waits at a limit of 0
  // Every other cycle of such a wait sets CREDIT_STALL as well, so the first part shows only that the credit is
  // dropped, opens no issue and leaves the count at 0. The second part puts the credit in the only cycle in which
  // the plane waits, the cycle before a load, so that the bit can come from the credit's cycle alone.
  task automatic stall_dropped_credit();
    int taken;
    int issue;
    int results;
    int load_offset;
    $display("stall: a credit with no result outstanding while the first plane waits at a limit of 0");
    core_reset(4);
    repeat (8) @(posedge clk_core);
    credit_check_limit = 0;

    // Clear the bits while nothing waits
    queue_vector(1, 2, 0, 0, 0);
    while (act_queue.size() > 0) @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR with a full bank and no weight beat at a limit of 0");

    // Send a credit in mid-wait
    release_held();
    repeat (20) @(posedge clk_core);
    credit_pulse = 1'b1;
    repeat (40) @(posedge clk_core);
    check_errors(1'b1, 1'b1, "a credit while the first plane waits at a limit of 0");
    if (results_since_reset != 0) fail("a credit at a limit of 0 opened the issue");
    clear_errors();
    check_errors(1'b0, 1'b1, "CLEAR_ERR while the first plane still waits at a limit of 0");

    // Load a limit of 1, which lets exactly one pass out if the count stayed at 0
    apb_write(REG_BITS, 32'h1, 4'hF, 1'b0);
    apb_write(REG_PASSES, 32'h2, 4'hF, 1'b0);
    apb_write(REG_CREDITS, 32'h1, 4'hF, 1'b0);
    credit_hold = 1'b1;
    credit_check_limit = 1;
    start_anchored(32'h1);
    end_anchored();
    wait_status_clear(LOAD_PENDING, 50);
    core_bits = 1;
    core_passes = 2;
    core_credits = 1;
    wait_results(1, 200);
    issue = last_result_edge - 14;
    load_offset = issue - 1 - anchor_edge;
    repeat (100) @(posedge clk_core);
    if (results_since_reset != 1 || buffer_used != 1) begin
      fail($sformatf("%0d results, %0d outstanding at a limit of 1 after the dropped credit, expected 1 and 1",
                     results_since_reset, buffer_used));
    end

    // Check that no returned credit is an excess one
    credit_hold = 1'b0;
    wait_drain(500);
    check_errors(1'b0, 1'b1, "every credit back after the dropped credit");
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");

    // Fill the bank at a limit of 0 again and clear the bits
    $display("stall: the credit in the only cycle that the first plane waits, before a load at offset %0d",
             load_offset);
    apb_write(REG_PASSES, 32'h1, 4'hF, 1'b0);
    core_reset(4);
    repeat (8) @(posedge clk_core);
    credit_check_limit = 0;
    queue_vector(1, 1, 0, 0, 0);
    while (act_queue.size() > 0) @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR with a full bank and no weight beat at a limit of 0");

    // Send the credit in the cycle before the load
    // The first part found the load at edge anchor_edge + load_offset. Beats taken at edge taken make the plane
    // ready in the cycle that ends at taken + 2, and a credit sampled at taken - 1 reaches the sequencer in that
    // cycle. A result at taken + 18 shows the issue at taken + 4, after that cycle and the load's.
    credit_hold = 1'b1;
    credit_check_limit = 1;
    start_anchored(32'h1);
    taken = anchor_edge + load_offset - 3;
    results = results_since_reset + 1;
    offer_pass(taken, taken - 1);
    end_anchored();
    wait_status_clear(LOAD_PENDING, 50);
    core_passes = 1;
    core_credits = 1;
    check_pass(taken, taken - 1, taken + 18, results, "pass held one cycle before the load with a credit");
    check_errors(1'b1, 1'b1, "a credit in the only cycle that the first plane waited at a limit of 0");

    // Check that the pass's own credit is not an excess one
    clear_errors();
    check_errors(1'b0, 1'b0, "CLEAR_ERR with the pass outstanding");
    credit_hold = 1'b0;
    wait_drain(500);
    check_status(32'h8, "STATUS after the pass's credit came back");
  endtask

  // A credit with no result outstanding swept across the cycle of a first plane's issue, at a limit of 1
  // A credit sampled at edge e counts in the cycle that ends at edge e + 3, and beats taken at edge w issue the first
  // plane at edge w + 2. Up to and in the issue's cycle the count is 0, so the credit is dropped, the issue alone
  // counts and the second pass waits for the first one's credit. After that cycle the count is 1 and the credit
  // counts, so the second pass issues at once and the last real credit is the excess one.
  task automatic stall_issue_credit();
    logic [31:0] status;
    int taken;
    int credit;
    int results;
    int first_edge;
    int gap;
    bit dropped;
    bit stalled;
    string second;
    $display("stall: a credit with no result outstanding in cycles -5 to 5 from a first plane's issue at a limit of 1");
    configure(1, 2, 1);
    credit_hold = 1'b1;

    // Count two results in the bench, since a credit after the issue counts and lets the second pass out
    credit_check_limit = 2;
    /* verilator unroll_disable */
    for (int offset = -5; offset <= 5; offset++) begin
      dropped = offset <= 0;
      stalled = dropped || offset > 1;
      queue_vector(1, 2, 0, 0, 0);
      while (act_queue.size() > 0) @(posedge clk_core);
      repeat (4) @(posedge clk_core);

      // Offer both passes from edge taken and the credit for edge credit
      taken = core_edge + 10;
      credit = taken - 1 + offset;
      results = results_since_reset + 1;
      if (credit < taken) begin
        after_edge(credit - 1);
        credit_pulse = 1'b1;
      end
      after_edge(taken - 1);
      release_passes(2, 1);
      if (credit == taken) credit_pulse = 1'b1;
      if (credit > taken) begin
        after_edge(credit - 1);
        credit_pulse = 1'b1;
      end

      // Check the first pass's issue at edge taken + 2 from its result
      wait_results(results, 100);
      first_edge = last_result_edge;
      if (north_accept_edge[north_accept_edge.size() - 2] != taken || north_accept_edge[$] != taken + 1 ||
          south_accept_edge[south_accept_edge.size() - 2] != taken || south_accept_edge[$] != taken + 1 ||
          last_credit_edge != credit || first_edge != taken + 16) begin
        fail($sformatf("offset %0d: beats at %0d and %0d, credit at %0d, result at %0d, expected %0d, %0d and %0d",
                       offset, north_accept_edge[north_accept_edge.size() - 2], north_accept_edge[$],
                       last_credit_edge, first_edge, taken, credit, taken + 16));
      end

      // Hold the real credits and look for the second result
      if (dropped) repeat (40) @(posedge clk_core);
      else wait_results(results + 1, 100);
      gap = results_since_reset > results ? last_result_edge - first_edge : -1;
      second = gap < 0 ? "no second result" : $sformatf("the second result %0d cycles after the first", gap);
      repeat (4) @(posedge pclk);
      apb_read(REG_STATUS, status);
      $display("stall: offset %0d: %s, CREDIT_ERR %b and CREDIT_STALL %b with the real credits held", offset, second,
               status[CREDIT_ERR], status[CREDIT_STALL]);
      if (dropped && gap >= 0) begin
        fail($sformatf("offset %0d: the second pass issued before the first one's credit, %0d cycles after it", offset,
                       gap));
      end
      if (!dropped && gap != (offset > 1 ? offset : 1)) begin
        fail($sformatf("offset %0d: %s, expected %0d cycles", offset, second, offset > 1 ? offset : 1));
      end
      if (status[CREDIT_ERR] !== dropped || status[CREDIT_STALL] !== stalled) begin
        fail($sformatf("offset %0d: CREDIT_ERR %b and CREDIT_STALL %b with the real credits held, expected %b and %b",
                       offset, status[CREDIT_ERR], status[CREDIT_STALL], dropped, stalled));
      end
      clear_errors();

      // Return the first pass's credit, which opens the second pass where the count was 1
      credit = core_edge + 4;
      after_edge(credit - 1);
      credit_pulse = 1'b1;
      if (dropped) begin
        wait_results(results + 1, 100);
        if (last_result_edge != credit + 17) begin
          fail($sformatf("offset %0d: second result at edge %0d after the first pass's credit at %0d, expected %0d",
                         offset, last_result_edge, credit, credit + 17));
        end
      end
      repeat (4) @(posedge clk_core);

      // Return the second pass's credit, an excess one where the count was 0
      credit_pulse = 1'b1;
      check_errors(!dropped, dropped, $sformatf("offset %0d: every credit back", offset));
      clear_errors();
      check_status(32'h8, $sformatf("offset %0d: STATUS after CLEAR_ERR", offset));
    end
  endtask

  // A stall with a result outstanding while LOAD is pending
  task automatic stall_pending_load();
    int results;
    $display("stall: a stall with a result outstanding while LOAD is pending");
    configure(1, 4, 1);
    credit_hold = 1'b1;
    queue_vector(1, 4, 0, 0, 0);
    results = results_since_reset + 1;
    release_passes(2, 1);
    wait_results(results, 100);
    check_status(32'h10, "STATUS with a first plane held at a limit of 1");
    apb_write(REG_CREDITS, 32'h2, 4'hF, 1'b0);
    apb_write(REG_CONTROL, 32'h1, 4'hF, 1'b0);
    /* verilator unroll_disable */
    for (int read = 0; read < 4; read++) begin
      repeat (40) @(posedge clk_core);
      apb_check(REG_STATUS, 32'h11, "STATUS while the stall holds a pending LOAD");
    end
    clear_errors();
    check_status(32'h11, "STATUS after CLEAR_ERR during the stall with LOAD pending");

    // The load follows the vector once every credit is back
    credit_hold = 1'b0;
    release_held();
    wait_drain(500);
    wait_status_clear(LOAD_PENDING, 100);
    core_credits = 2;
    credit_check_limit = 2;
    check_status(32'h18, "STATUS after the load");
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");

    // The loaded limit holds two results
    credit_hold = 1'b1;
    queue_vector(1, 4, 0, 0, 4);
    repeat (150) @(posedge clk_core);
    if (buffer_used != 2) fail($sformatf("%0d results outstanding at the loaded limit of 2", buffer_used));
    check_status(32'h10, "STATUS with a first plane held at the loaded limit of 2");
    credit_hold = 1'b0;
    wait_drain(500);
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");
  endtask

  // Reads around the set of the bit by a one-cycle stall, at 18 phases against the reads
  task automatic stall_crossing();
    int taken;
    int results;
    realtime set_time;
    $display("stall: reads around the set of the bit at 18 phases");
    configure(1, 19, 1);
    credit_hold = 1'b1;
    queue_vector(1, 19, 0, 0, 0);
    results = results_since_reset + 1;
    release_passes(1, 1);
    wait_results(results, 100);
    lag_new_min = 10.0;
    lag_old_max = -10.0;
    /* verilator unroll_disable */
    for (int phase = 0; phase < 18; phase++) begin
      start_poll();
      repeat (8 + phase) @(posedge clk_core);
      taken = core_edge + 3;
      results = results_since_reset + 1;
      offer_pass(taken, taken);
      after_edge(taken + 2);
      set_time = core_rise_time;
      repeat (36) @(posedge clk_core);
      stop_poll();
      check_pass(taken, taken, taken + 17, results, "one-cycle stall");
      judge_poll(set_time, 1'b0, 0.0, "set of CREDIT_STALL");
      clear_errors();
      check_status(32'h0, "STATUS after CLEAR_ERR");
    end
    report_lags("the set bit was");
    credit_hold = 1'b0;
    release_held();
    wait_drain(500);
  endtask

  // Core reset in mid-stall, at 6 phases against the reads, and the bit after it
  task automatic stall_core_reset();
    realtime clear_time;
    realtime reset_end;
    $display("stall: reads around a core reset in mid-stall at 6 phases");
    lag_new_min = 10.0;
    lag_old_max = -10.0;
    /* verilator unroll_disable */
    for (int phase = 0; phase < 6; phase++) begin
      core_reset(4);
      repeat (8) @(posedge clk_core);
      queue_vector(1, 1, 0, 0, 1);
      while (act_queue.size() > 0) @(posedge clk_core);
      check_status(32'h18, "STATUS with a first plane held at a limit of 0");
      start_poll();
      repeat (10 + 3 * phase) @(posedge clk_core);
      clear_time = 0.0;
      fork
        core_reset(36);
        begin
          wait (rst_core_n === 1'b0);
          @(posedge clk_core);
          #0.01;
          clear_time = core_rise_time;
        end
      join
      reset_end = $realtime;
      repeat (12) @(posedge clk_core);
      stop_poll();
      judge_poll(clear_time, 1'b1, reset_end, "clear of CREDIT_STALL by the core reset");
      check_status(32'h8, "STATUS after a core reset in mid-stall");
    end
    report_lags("the cleared bit was");

    // The limit is 0 again after the reset
    $display("stall: traffic after the core reset");
    queue_vector(1, 2, 0, 0, 2);
    while (act_queue.size() > 0) @(posedge clk_core);
    check_status(32'h18, "STATUS with a first plane ready after the core reset");
    if (results_since_reset != 0) fail("a pass issued after the core reset before a load");
    configure(1, 2, 1);
    wait_drain(500);
    check_status(32'h18, "STATUS after the load");
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");
  endtask

  // APB reset in mid-stall and with the bit set alone
  task automatic stall_apb_reset();
    logic [31:0] data;
    logic error;
    int results;
    $display("stall: APB reset in mid-stall");
    configure(1, 3, 1);
    credit_hold = 1'b1;
    queue_vector(1, 3, 0, 0, 0);
    results = results_since_reset + 1;
    release_passes(2, 1);
    wait_results(results, 100);
    check_status(32'h10, "STATUS with a first plane held before the APB reset");
    apb_reset(4);
    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, data, error);
    if (data !== 32'h10 || error !== 1'b0) begin
      fail($sformatf("first read after the APB reset in mid-stall: STATUS %h pslverr %b, expected 10 and 0", data,
                     error));
    end
    credit_hold = 1'b0;
    release_held();
    wait_drain(500);
    check_status(32'h18, "STATUS after the stall ended");

    $display("stall: APB reset with the bit set and no stall");
    apb_reset(4);
    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, data, error);
    if (data !== 32'h18 || error !== 1'b0) begin
      fail($sformatf("first read after the APB reset: STATUS %h pslverr %b, expected 18 and 0", data, error));
    end
    clear_errors();
    check_status(32'h8, "STATUS after CLEAR_ERR");
  endtask

  task automatic run_stall();
    stall_reset_value();
    stall_limit_zero();
    stall_at_limit();
    stall_waits();
    stall_credit_cycle();
    stall_clear_cycle();
    stall_load_cycle();
    stall_dropped_credit();
    stall_issue_credit();
    stall_pending_load();
    stall_crossing();
    stall_core_reset();
    stall_apb_reset();
    $display("stall: every case ran");
  endtask

  // Tests, each in a process of its own
  // Inlined into one process, the tests made its one function take over ten minutes to compile.
  string test_names[12] = '{"workload", "cases", "gaps", "credits", "rate", "registers", "config", "switch",
                            "core_reset", "apb_reset", "resets", "stall"};
  int test_requested = -1;

  initial forever begin
    wait (test_requested == 0);
    run_workload();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 1);
    run_cases();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 2);
    run_gaps();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 3);
    run_credits();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 4);
    run_rate();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 5);
    run_registers();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 6);
    run_config();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 7);
    run_switch();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 8);
    run_core_reset();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 9);
    run_apb_reset();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 10);
    run_resets();
    test_requested = -1;
  end

  initial forever begin
    wait (test_requested == 11);
    run_stall();
    test_requested = -1;
  end

  task automatic run_test(input string name);
    foreach (test_names[i]) begin
      if (name == test_names[i]) begin
        test_requested = i;
        wait (test_requested < 0);
        return;
      end
    end
    fail($sformatf("unknown test %s", name));
  endtask

  // Run
  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", workload_passes));
    void'($value$plusargs("credits=%d", workload_credits));
    void'($value$plusargs("min_passes=%d", min_passes));
    void'($value$plusargs("round_trip=%d", round_trip));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    $display("top bench: test %s seed %0d, clk_core %0.5f ns, pclk %0.1f ns", test_name, seed, period_ns, pclk_period_ns);

    // Both resets at the start
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1.1;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    checks_on = 1'b1;

    // Run each test of a comma-separated list in turn
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == 8'h2C) begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    // Final counts
    repeat (20) @(posedge clk_core);
    if (expect_queue.size() != 0) fail($sformatf("%0d results never came", expect_queue.size()));
    check_results_count(results_since_reset);
    $display("top bench: %0d results checked in %0d cycles, longest result latency %0d cycles", results_checked, core_edge,
             latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
