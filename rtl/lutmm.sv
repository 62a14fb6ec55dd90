// Coaming-LUTMM top level

module lutmm
  import lutmm_pkg::*;
(
  // core clock and reset
  input  logic                        clk_core,
  input  logic                        rst_core_n,

  // weights, north row
  input  logic                        wt_n_valid,
  output logic                        wt_n_ready,
  input  logic [ROW_PLANE_W-1:0]      wt_n_plane,
  input  logic [ROW_SCALE_W-1:0]      wt_n_scale,
  input  logic [ROW_ZERO_W-1:0]       wt_n_zero,

  // weights, south row
  input  logic                        wt_s_valid,
  output logic                        wt_s_ready,
  input  logic [ROW_PLANE_W-1:0]      wt_s_plane,
  input  logic [ROW_SCALE_W-1:0]      wt_s_scale,
  input  logic [ROW_ZERO_W-1:0]       wt_s_zero,

  // activations
  input  logic                        act_valid,
  output logic                        act_ready,
  input  logic [8*ACT_W-1:0]          act_data,

  // results
  output logic                        res_valid,
  output logic [LANES*RESULT_W-1:0]   res_data,
  input  logic                        res_credit,

  // APB4
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic [11:0]                 paddr,
  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  input  logic [31:0]                 pwdata,
  input  logic [3:0]                  pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                  pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,

  // scan
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int PAIRS = COLUMNS / 2;

  logic                                    core_reset;
  logic                                    apb_reset;
  logic                                    port_hold;

  logic                                    fill_start;
  logic                                    fill_end;
  logic                                    fill_bank;
  logic [1:0]                              bank_free;
  logic                                    credit;

  logic                                    cmd_issue;
  logic                                    cmd_bank;
  logic                                    cmd_first;
  logic                                    cmd_last;
  logic [TILES-1:0]                        cmd_act_write;
  logic                                    cmd_act_bank;
  logic [1:0]                              cmd_act_slot;
  logic [8*ACT_W-1:0]                      cmd_act_data;

  logic [PAIRS-1:0]                        pair_reset;
  logic [PAIRS-1:0]                        pair_issue;
  logic [PAIRS-1:0]                        pair_bank;
  logic [PAIRS-1:0]                        pair_first;
  logic [PAIRS-1:0]                        pair_last;
  logic [PAIRS-1:0][3:0]                   pair_act_write_in;
  logic [PAIRS-1:0][3:0]                   pair_act_write;
  logic [PAIRS-1:0]                        pair_act_bank;
  logic [PAIRS-1:0][1:0]                   pair_act_slot;
  logic [PAIRS-1:0][8*ACT_W-1:0]           pair_act_data;

  logic [1:0]                              row_valid;
  logic [1:0]                              row_ready;
  logic [1:0][ROW_PLANE_W-1:0]             row_plane;
  logic [1:0][ROW_SCALE_W-1:0]             row_scale;
  logic [1:0][ROW_ZERO_W-1:0]              row_zero;

  logic [TILES-1:0]                        part_valid;
  logic [TILES-1:0][LANES-1:0][PART_W-1:0] part_data;

  logic                                    load_request;
  logic [BITS_W-1:0]                       hold_bits;
  logic [PASSES_W-1:0]                     hold_passes;
  logic [CREDITS_W-1:0]                    hold_credits;
  logic                                    config_load;
  logic                                    clear_request;
  logic                                    idle;
  logic                                    credit_error;
  logic                                    credit_stall;

  logic [BITS_W-1:0]                       bits;
  logic [PASSES_W-1:0]                     passes;
  logic [CREDITS_W-1:0]                    credits;
  logic                                    load_start;
  logic                                    clear_start;
  logic                                    load_pending;
  logic                                    clear_pending;
  logic                                    credit_error_status;
  logic                                    credit_stall_status;
  logic                                    idle_status;
  logic [31:0]                             results;

  // Synchronize the resets
  lutmm_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n     (rst_core_n),
    .rst_q     (core_reset)
  );

  lutmm_reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n     (presetn),
    .rst_q     (apb_reset)
  );

  // Sequence the planes
  lutmm_sequencer u_sequencer (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .port_hold      (port_hold),
    .wt_n_valid     (wt_n_valid),
    .wt_n_ready     (wt_n_ready),
    .wt_s_valid     (wt_s_valid),
    .wt_s_ready     (wt_s_ready),
    .fill_start     (fill_start),
    .fill_end       (fill_end),
    .fill_bank      (fill_bank),
    .bank_free      (bank_free),
    .credit         (credit),
    .load_request   (load_request),
    .hold_bits      (hold_bits),
    .hold_passes    (hold_passes),
    .hold_credits   (hold_credits),
    .config_load    (config_load),
    .clear_request  (clear_request),
    .idle_q         (idle),
    .credit_error_q (credit_error),
    .credit_stall_q (credit_stall),
    .cmd_issue      (cmd_issue),
    .cmd_bank       (cmd_bank),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last)
  );

  // Distribute the activations
  lutmm_act_distributor u_distributor (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .port_hold     (port_hold),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .bank_free     (bank_free),
    .fill_start    (fill_start),
    .fill_end      (fill_end),
    .fill_bank     (fill_bank),
    .cmd_act_write (cmd_act_write),
    .cmd_act_bank  (cmd_act_bank),
    .cmd_act_slot  (cmd_act_slot),
    .cmd_act_data  (cmd_act_data)
  );

  // Copy the command bus for each column pair
  // Slot s of pair p is tile (s/2)*8 + 2p + s%2: north 2p, north 2p+1, south 8+2p, south 9+2p.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign pair_act_write_in[p][s] = cmd_act_write[(s/2)*COLUMNS + 2*p + s%2];
    end

    lutmm_cmd_stage u_cmd_stage (
      .clk_core       (clk_core),
      .core_reset_in  (core_reset),
      .issue_in       (cmd_issue),
      .bank_in        (cmd_bank),
      .first_in       (cmd_first),
      .last_in        (cmd_last),
      .act_write_in   (pair_act_write_in[p]),
      .act_bank_in    (cmd_act_bank),
      .act_slot_in    (cmd_act_slot),
      .act_data_in    (cmd_act_data),
      .core_reset_out (pair_reset[p]),
      .issue_out      (pair_issue[p]),
      .bank_out       (pair_bank[p]),
      .first_out      (pair_first[p]),
      .last_out       (pair_last[p]),
      .act_write_out  (pair_act_write[p]),
      .act_bank_out   (pair_act_bank[p]),
      .act_slot_out   (pair_act_slot[p]),
      .act_data_out   (pair_act_data[p])
    );
  end

  // Gather the weight rows
  assign row_valid = {wt_s_valid, wt_n_valid};
  assign row_ready = {wt_s_ready, wt_n_ready};
  assign row_plane = {wt_s_plane, wt_n_plane};
  assign row_scale = {wt_s_scale, wt_n_scale};
  assign row_zero = {wt_s_zero, wt_n_zero};

  // Place the tiles
  // Tiles 0 to 7 form the north row and 8 to 15 the south row, column t%8 in each.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int ROW = t / COLUMNS;
    localparam int COLUMN = t % COLUMNS;
    localparam int PAIR = COLUMN / 2;
    localparam int SLOT = 2 * ROW + COLUMN % 2;

    lutmm_tile u_tile (
      .clk_core      (clk_core),
      .core_reset    (pair_reset[PAIR]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out      (scan_out[t*TILE_CHAINS +: TILE_CHAINS]),
      .wt_valid      (row_valid[ROW]),
      .wt_ready      (row_ready[ROW]),
      .wt_plane      (row_plane[ROW][COLUMN*TILE_PLANE_W +: TILE_PLANE_W]),
      .wt_scale      (row_scale[ROW][COLUMN*TILE_SCALE_W +: TILE_SCALE_W]),
      .wt_zero       (row_zero[ROW][COLUMN*TILE_ZERO_W +: TILE_ZERO_W]),
      .cmd_issue     (pair_issue[PAIR]),
      .cmd_bank      (pair_bank[PAIR]),
      .cmd_first     (pair_first[PAIR]),
      .cmd_last      (pair_last[PAIR]),
      .cmd_act_write (pair_act_write[PAIR][SLOT]),
      .cmd_act_bank  (pair_act_bank[PAIR]),
      .cmd_act_slot  (pair_act_slot[PAIR]),
      .cmd_act_data  (pair_act_data[PAIR]),
      .part_valid    (part_valid[t]),
      .part_data     (part_data[t])
    );
  end

  // Tie the top's own scan outputs
  // The scan flow stitches the top's chains and drives these ports.
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

  // Reduce the partials
  lutmm_spine u_spine (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .part_valid (part_valid),
    .part_data  (part_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .credit     (credit)
  );

  // Serve the APB registers
  lutmm_apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .bits_q        (bits),
    .passes_q      (passes),
    .credits_q     (credits),
    .load_start    (load_start),
    .clear_start   (clear_start),
    .load_pending  (load_pending),
    .clear_pending (clear_pending),
    .credit_error  (credit_error_status),
    .credit_stall  (credit_stall_status),
    .idle          (idle_status),
    .results       (results)
  );

  // Cross the configuration and status
  lutmm_config_crossing u_config_crossing (
    .pclk                (pclk),
    .apb_reset           (apb_reset),
    .load_start          (load_start),
    .clear_start         (clear_start),
    .bits                (bits),
    .passes              (passes),
    .credits             (credits),
    .load_pending        (load_pending),
    .clear_pending       (clear_pending),
    .credit_error_status (credit_error_status),
    .credit_stall_status (credit_stall_status),
    .idle_status         (idle_status),
    .results             (results),
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .load_request        (load_request),
    .hold_bits           (hold_bits),
    .hold_passes         (hold_passes),
    .hold_credits        (hold_credits),
    .config_load         (config_load),
    .clear_request       (clear_request),
    .credit_error        (credit_error),
    .credit_stall        (credit_stall),
    .idle                (idle),
    .res_valid           (res_valid)
  );

endmodule
