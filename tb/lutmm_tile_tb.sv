// Coaming-LUTMM tile testbench

`timescale 1ns/1ps

module lutmm_tile_tb;

  import lutmm_pkg::*;

  localparam int BEAT_W = TILE_PLANE_W + TILE_SCALE_W + TILE_ZERO_W;
  localparam int CODES_W = LANES * TILE_K * 4;
  localparam int RING = 32;
  localparam int CASE_VECTORS = 64;
  localparam int CASE_PASSES = 512;
  localparam int CASE_BEATS = 2048;

  // bank states
  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int FULL = 2;

  // expected output kinds
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_VALUE = 1;

  // clock
  real period_ns = 0.83333;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ports
  logic core_reset = 1'b1;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;
  logic wt_valid = 1'b0;
  logic wt_ready = 1'b0;
  logic [TILE_PLANE_W-1:0] wt_plane = '0;
  logic [TILE_SCALE_W-1:0] wt_scale = '0;
  logic [TILE_ZERO_W-1:0] wt_zero = '0;
  logic cmd_issue = 1'b0;
  logic cmd_bank = 1'b0;
  logic cmd_first = 1'b0;
  logic cmd_last = 1'b0;
  logic cmd_act_write = 1'b0;
  logic cmd_act_bank = 1'b0;
  logic [1:0] cmd_act_slot = '0;
  logic [63:0] cmd_act_data = '0;
  logic part_valid;
  logic [TILE_PART_W-1:0] part_data;

  lutmm_tile dut (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_plane(wt_plane),
    .wt_scale(wt_scale),
    .wt_zero(wt_zero),
    .cmd_issue(cmd_issue),
    .cmd_bank(cmd_bank),
    .cmd_first(cmd_first),
    .cmd_last(cmd_last),
    .cmd_act_write(cmd_act_write),
    .cmd_act_bank(cmd_act_bank),
    .cmd_act_slot(cmd_act_slot),
    .cmd_act_data(cmd_act_data),
    .part_valid(part_valid),
    .part_data(part_data)
  );

  // run settings
  string test_name = "random";
  int seed = 1;
  int vectors_total = 600;
  int max_cycles = 60000;
  int percent_valid = 80;
  int percent_ready = 80;
  int percent_issue = 80;
  int percent_act = 70;
  int percent_junk = 50;
  int fixed_bits = 0;
  int passes_low = 1;
  int passes_high = 6;
  int reset_every = 0;
  bit junk_fields = 1'b1;
  int bus_period = 0;
  int bus_busy = 0;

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

  function automatic logic random_bit();
    return random32() >= 32'h8000_0000;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // error count
  int edge_count = 0;
  int errors = 0;
  int results_checked = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", edge_count, text);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // reference formula
  function automatic logic [TILE_PART_W-1:0] tile_expected(input logic [255:0] acts, input logic [CODES_W-1:0] codes,
                                                           input logic [TILE_SCALE_W-1:0] scales,
                                                           input logic [TILE_ZERO_W-1:0] zeros);
    logic [TILE_PART_W-1:0] parts;
    int act_sum;
    int dot;
    int partial;
    act_sum = 0;
    for (int k = 0; k < TILE_K; k++) begin
      act_sum += int'($signed(acts[8*k +: 8]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      dot = 0;
      for (int k = 0; k < TILE_K; k++) begin
        dot += int'($signed(acts[8*k +: 8])) * int'(codes[lane*128 + 4*k +: 4]);
      end
      partial = int'(scales[8*lane +: 8]) * (dot - int'(zeros[4*lane +: 4]) * act_sum);
      parts[PART_W*lane +: PART_W] = partial[PART_W-1:0];
    end
    return parts;
  endfunction

  // plane of a pass, most significant first
  function automatic logic [TILE_PLANE_W-1:0] plane_of(input logic [CODES_W-1:0] codes, input int bits, input int index);
    logic [TILE_PLANE_W-1:0] plane;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TILE_K; k++) begin
        plane[32*lane + k] = codes[lane*128 + 4*k + (bits - 1 - index)];
      end
    end
    return plane;
  endfunction

  // stimulus queues
  logic [BEAT_W-1:0] beat_queue[$];
  int pass_bits_queue[$];
  logic [TILE_PART_W-1:0] expect_queue[$];
  logic [63:0] act_queue[$];
  int vector_passes_queue[$];
  int vectors_made = 0;

  // case files
  logic [31:0] case_config[0:CASE_VECTORS];
  logic [63:0] case_acts[0:4*CASE_VECTORS-1];
  logic [BEAT_W-1:0] case_beats[0:CASE_BEATS-1];
  logic [TILE_PART_W-1:0] case_parts[0:CASE_PASSES-1];
  int case_vectors = 0;
  int case_beat_index = 0;
  int case_pass_index = 0;

  // Build one vector with its passes
  task automatic make_vector();
    logic [255:0] acts;
    logic [CODES_W-1:0] codes;
    logic [TILE_SCALE_W-1:0] scales;
    logic [TILE_ZERO_W-1:0] zeros;
    logic [TILE_PART_W-1:0] expected;
    logic [BEAT_W-1:0] beat;
    int passes;
    int bits;
    int style;

    // Activations
    if (test_name == "cases") begin
      for (int slot = 0; slot < 4; slot++) begin
        acts[64*slot +: 64] = case_acts[4*vectors_made + slot];
      end
      passes = int'(case_config[vectors_made + 1][23:8]);
    end else begin
      style = random_range(0, 9);
      for (int k = 0; k < TILE_K; k++) begin
        if (style == 0) acts[8*k +: 8] = 8'h80;
        else if (style == 1) acts[8*k +: 8] = 8'h7F;
        else if (style == 2) acts[8*k +: 8] = random_bit() ? 8'h80 : 8'h7F;
        else acts[8*k +: 8] = 8'(random32());
      end
      passes = random_range(passes_low, passes_high);
    end
    for (int slot = 0; slot < 4; slot++) begin
      act_queue.push_back(acts[64*slot +: 64]);
    end
    vector_passes_queue.push_back(passes);

    // Passes
    for (int p = 0; p < passes; p++) begin
      if (test_name == "cases") begin
        bits = int'(case_config[vectors_made + 1][3:0]);
        codes = '0;
        for (int plane = 0; plane < bits; plane++) begin
          beat = case_beats[case_beat_index + plane];
          for (int lane = 0; lane < LANES; lane++) begin
            for (int k = 0; k < TILE_K; k++) begin
              codes[lane*128 + 4*k + (bits - 1 - plane)] = beat[32*lane + k];
            end
          end
        end
        beat = case_beats[case_beat_index];
        scales = beat[TILE_PLANE_W +: TILE_SCALE_W];
        zeros = beat[TILE_PLANE_W + TILE_SCALE_W +: TILE_ZERO_W];
      end else begin
        bits = fixed_bits > 0 ? fixed_bits : random_range(1, 4);
        style = random_range(0, 9);
        for (int i = 0; i < LANES * TILE_K; i++) begin
          codes[4*i +: 4] = style == 0 ? 4'((1 << bits) - 1) : 4'(random32() & ((1 << bits) - 1));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          scales[8*lane +: 8] = style == 0 ? 8'hFF : 8'(random32());
          zeros[4*lane +: 4] = style == 1 ? 4'hF : 4'(random32());
        end
      end
      expected = tile_expected(acts, codes, scales, zeros);

      // Compare with the reference model's file
      if (test_name == "cases") begin
        if (expected !== case_parts[case_pass_index]) begin
          fail($sformatf("bench formula and model file differ on pass %0d", case_pass_index));
        end
        expected = case_parts[case_pass_index];
        case_pass_index++;
      end

      // Queue the beats, scale and zero on every beat
      for (int plane = 0; plane < bits; plane++) begin
        if (test_name == "cases") begin
          beat = case_beats[case_beat_index];
          case_beat_index++;
        end else begin
          beat = {zeros, scales, plane_of(codes, bits, plane)};
          if (plane > 0) beat[TILE_PLANE_W +: TILE_SCALE_W + TILE_ZERO_W] = {random32(), random64()};
        end
        beat_queue.push_back(beat);
      end
      pass_bits_queue.push_back(bits);
      expect_queue.push_back(expected);
    end
    vectors_made++;
  endtask

  // cycle state
  bit running = 1'b0;
  bit in_reset = 1'b1;
  int reset_left = 0;
  int next_reset = 0;
  int available = 0;
  int bank_state[2];
  int bank_slots[2];
  int bank_full_edge[2];
  int bank_free_edge[2];
  int fill_bank = 0;
  int active_bank = 0;
  int passes_left = 0;
  int plane_index = 0;
  int pass_bits = 0;
  bit vector_open = 1'b0;
  int issued_passes = 0;
  int issue_count = 0;
  int bubble_count = 0;
  int opened_vectors = 0;
  int window_from_edge = -1;
  int window_cycles = 0;
  real window_from_ns = 0.0;
  real window_to_ns = 0.0;
  int expect_kind[RING];
  logic [TILE_PART_W-1:0] expect_data[RING];
  bit output_checks = 1'b0;

  // Clear stimulus and bank state after a reset
  task automatic clear_state();
    beat_queue.delete();
    pass_bits_queue.delete();
    expect_queue.delete();
    act_queue.delete();
    vector_passes_queue.delete();
    available = 0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_state[bank] = FREE;
      bank_slots[bank] = 0;
      bank_full_edge[bank] = -100;
      bank_free_edge[bank] = -100;
    end
    fill_bank = 0;
    active_bank = 0;
    passes_left = 0;
    plane_index = 0;
    vector_open = 1'b0;
  endtask

  // Drive the inputs that land at the next edge
  task automatic drive_cycle();
    int land;
    bit first;
    bit last;
    bit accept;
    int occupancy;

    land = edge_count + 1;
    occupancy = available;

    // Junk on every field that is not in use
    if (junk_fields) begin
      cmd_bank = random_bit();
      cmd_first = random_bit();
      cmd_last = random_bit();
      cmd_act_bank = random_bit();
      cmd_act_slot = 2'(random32());
      cmd_act_data = random64();
      wt_plane = {8{random32()}};
      wt_scale = random64();
      wt_zero = random32();
    end

    // Activation bus busy with the other tiles' beats, as the top's distributor drives it
    if (bus_period > 0 && running && !in_reset && land % bus_period < bus_busy) begin
      cmd_act_data = random64();
    end
    cmd_issue = 1'b0;
    cmd_act_write = 1'b0;
    wt_valid = 1'b0;
    wt_ready = 1'b0;

    // Reset start
    if (!in_reset && reset_every > 0 && land >= next_reset) begin
      in_reset = 1'b1;
      reset_left = random_range(1, 6);
      $display("cycle %0d: core_reset for %0d cycles in mid-traffic", land, reset_left);
      for (int e = land + 2; e < land + 2 + RING - 8; e++) begin
        expect_kind[e % RING] = EXPECT_NONE;
      end
      clear_state();
    end

    // Reset hold, with live inputs that the tile must ignore
    if (in_reset) begin
      core_reset = 1'b1;
      if (reset_left > 0) begin
        cmd_issue = random_bit();
        cmd_act_write = random_bit();
        wt_valid = random_bit();
        wt_ready = random_bit();
        reset_left--;
        return;
      end
      core_reset = 1'b0;
      in_reset = 1'b0;
      next_reset = land + random_range(reset_every / 2, reset_every + reset_every / 2);
      return;
    end
    core_reset = 1'b0;
    if (!running) return;

    // Keep the queues filled
    while (beat_queue.size() < 12 && vectors_made < vectors_total) begin
      make_vector();
    end

    // Activation beat into the bank being filled
    if (act_queue.size() > 0 && bank_state[fill_bank] != FULL && land > bank_free_edge[fill_bank] && chance(percent_act)) begin
      cmd_act_write = 1'b1;
      cmd_act_bank = fill_bank[0];
      cmd_act_slot = bank_slots[fill_bank][1:0];
      cmd_act_data = act_queue.pop_front();
      bank_state[fill_bank] = FILLING;
      bank_slots[fill_bank]++;
      if (bank_slots[fill_bank] == 4) begin
        bank_state[fill_bank] = FULL;
        bank_full_edge[fill_bank] = land;
        bank_slots[fill_bank] = 0;
        fill_bank ^= 1;
      end
    end

    // Plane issue from the active bank
    if (bank_state[active_bank] == FULL && land > bank_full_edge[active_bank] && available > 0 && chance(percent_issue)) begin
      if (!vector_open) begin
        passes_left = vector_passes_queue.pop_front();
        vector_open = 1'b1;
        opened_vectors++;

        // Open the steady window at the first result of the second vector
        if (window_cycles > 0 && opened_vectors == 2) window_from_edge = land + 7;
      end
      if (plane_index == 0) begin
        pass_bits = pass_bits_queue.pop_front();
      end
      first = plane_index == 0;
      last = plane_index == pass_bits - 1;
      cmd_issue = 1'b1;
      cmd_bank = active_bank[0];
      cmd_first = first;
      cmd_last = last;
      available--;
      issue_count++;
      plane_index++;

      // Expected partial at the output register
      if (last) begin
        plane_index = 0;
        expect_kind[(land + 7) % RING] = EXPECT_VALUE;
        expect_data[(land + 7) % RING] = expect_queue.pop_front();
        issued_passes++;
        passes_left--;
        if (passes_left == 0) begin
          vector_open = 1'b0;
          bank_state[active_bank] = FREE;
          bank_free_edge[active_bank] = land;
          active_bank ^= 1;
        end
      end
    end else if (vector_open && plane_index > 0) begin
      bubble_count++;
    end

    // Weight beat, only into a FIFO that is not full before the write
    wt_valid = 1'b0;
    wt_ready = chance(percent_ready);
    if (beat_queue.size() > 0 && chance(percent_valid)) begin
      wt_valid = 1'b1;
      {wt_zero, wt_scale, wt_plane} = beat_queue[0];
    end
    if (wt_ready && occupancy >= WT_FIFO_DEPTH) begin
      wt_ready = 1'b0;
    end
    accept = wt_valid && wt_ready;
    if (accept) begin
      void'(beat_queue.pop_front());
      available++;
    end

    // Offered beat that is not taken
    if (!wt_valid && !wt_ready && percent_junk > 0 && chance(percent_junk)) begin
      wt_valid = 1'b1;
    end
  endtask

  // Drive at the falling edge
  always @(negedge clk_core) begin
    drive_cycle();
  end

  // Check the output register at every edge
  always @(posedge clk_core) begin
    int slot;
    edge_count++;
    slot = edge_count % RING;
    if (output_checks) begin
      case (expect_kind[slot])
        EXPECT_VALUE: begin
          if (part_valid !== 1'b1 || part_data !== expect_data[slot]) begin
            fail($sformatf("part_valid %b part_data %h, expected %h", part_valid, part_data, expect_data[slot]));
          end
          results_checked++;
        end
        default: begin
          if (part_valid !== 1'b0 || part_data !== '0) begin
            fail($sformatf("part_valid %b part_data %h, expected no result", part_valid, part_data));
          end
        end
      endcase
    end
    expect_kind[slot] = EXPECT_NONE;

    // Steady window for power
    if (window_from_edge > 0 && edge_count == window_from_edge) window_from_ns = $realtime;
    if (window_from_edge > 0 && edge_count == window_from_edge + window_cycles) window_to_ns = $realtime;
    if (edge_count >= max_cycles) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d vectors made, %0d results checked", edge_count, vectors_made,
                     vectors_total, results_checked));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Run
  initial begin
    for (int i = 0; i < RING; i++) begin
      expect_kind[i] = EXPECT_NONE;
      expect_data[i] = '0;
    end
    clear_state();

    // Settings by test
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    if (test_name == "cases") begin
      $readmemh("tests/cases/tile_config.hex", case_config);
      $readmemh("tests/cases/tile_acts.hex", case_acts);
      $readmemh("tests/cases/tile_beats.hex", case_beats);
      $readmemh("tests/cases/tile_parts.hex", case_parts);
      case_vectors = int'(case_config[0]);
      vectors_total = case_vectors;
      percent_valid = 100;
      percent_ready = 100;
      percent_issue = 100;
      percent_act = 100;
    end else if (test_name == "full") begin
      percent_valid = 100;
      percent_ready = 100;
      percent_issue = 100;
      percent_act = 100;
      fixed_bits = 1;
      passes_low = 1;
      passes_high = 3;
      vectors_total = 3000;
    end else if (test_name == "fifo") begin
      percent_valid = 100;
      percent_ready = 100;
      percent_issue = 25;
      vectors_total = 300;
    end else if (test_name == "sparse") begin
      percent_valid = 30;
      percent_ready = 40;
      percent_issue = 30;
      percent_act = 20;
      passes_high = 12;
      vectors_total = 250;
    end else if (test_name == "reset") begin
      reset_every = 300;
      vectors_total = 1500;
    end else if (test_name == "sustained") begin
      percent_valid = 100;
      percent_ready = 100;
      percent_issue = 100;
      percent_act = 100;
      percent_junk = 0;
      junk_fields = 1'b0;
      fixed_bits = 1;
      passes_low = 96;
      passes_high = 96;
      vectors_total = 8;
      bus_period = 96;
      bus_busy = 64;
      window_cycles = 576;
    end
    void'($value$plusargs("vectors=%d", vectors_total));
    void'($value$plusargs("bits=%d", fixed_bits));
    $display("tile bench: test %s seed %0d period %0.5f ns, %0d vectors", test_name, seed, period_ns, vectors_total);

    // Initial reset
    in_reset = 1'b1;
    reset_left = 6;
    repeat (8) @(posedge clk_core);
    output_checks = 1'b1;
    running = 1'b1;

    // Wait for every vector and result
    while (vectors_made < vectors_total || beat_queue.size() > 0 || expect_queue.size() > 0 || in_reset) begin
      @(posedge clk_core);
      if (edge_count % 2000 == 0) begin
        $display("cycle %0d: %0d vectors made, %0d results checked", edge_count, vectors_made, results_checked);
      end
    end
    repeat (RING) @(posedge clk_core);
    $display("tile bench: %0d vectors, %0d passes, %0d planes, %0d bubbles inside passes, %0d results checked", vectors_made,
             issued_passes, issue_count, bubble_count, results_checked);
    if (window_cycles > 0) begin
      if (window_to_ns <= window_from_ns) fail("the steady window did not close");
      $display("tile bench: steady window of %0d cycles from %0.3f ns to %0.3f ns", window_cycles, window_from_ns,
               window_to_ns);
      $display("FIGURE steady_from_ns %0.3f", window_from_ns);
      $display("FIGURE steady_to_ns %0.3f", window_to_ns);
    end
    if (results_checked == 0) fail("no result was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
