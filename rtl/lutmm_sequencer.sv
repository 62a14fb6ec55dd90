// Plane sequencer

module lutmm_sequencer
  import lutmm_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_reset,
  output logic                 port_hold,

  // weight rows, north and south
  input  logic                 wt_n_valid,
  output logic                 wt_n_ready,
  input  logic                 wt_s_valid,
  output logic                 wt_s_ready,

  // activation fill events
  input  logic                 fill_start,
  input  logic                 fill_end,
  input  logic                 fill_bank,
  output logic [1:0]           bank_free,

  // credit from the result port
  input  logic                 credit,

  // configuration handshake
  input  logic                 load_request,
  input  logic [BITS_W-1:0]    hold_bits,
  input  logic [PASSES_W-1:0]  hold_passes,
  input  logic [CREDITS_W-1:0] hold_credits,
  output logic                 config_load,
  input  logic                 clear_request,

  // status
  output logic                 idle_q,
  output logic                 credit_error_q,
  output logic                 credit_stall_q,

  // issue field of the command bus
  output logic                 cmd_issue,
  output logic                 cmd_bank,
  output logic                 cmd_first,
  output logic                 cmd_last
);

  // Three beats accepted and not issued per row is the smallest limit that keeps one beat per cycle. With
  // the pop three cycles after the issue, the tile FIFO then never holds more than five of its six entries.
  localparam int READY_LIMIT = 3;
  localparam int COUNT_W = 3;

  // A pass's result is on the port 13 cycles after its last plane leaves the issue register, so a count
  // of 14 covers every cycle in which an issue is still in the pipeline.
  localparam int FLIGHT_CYCLES = 14;
  localparam int FLIGHT_W = 4;

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;

  logic                    tile_reset_q;

  logic [1:0]              row_valid;
  logic [1:0]              row_ready;
  logic [1:0]              ready_q;
  logic [1:0]              accepted_q;
  logic [1:0][COUNT_W-1:0] count_q;
  logic [1:0][COUNT_W-1:0] count_ahead;
  logic [1:0]              room;

  logic [1:0][1:0]         bank_state_q;
  logic                    read_bank_q;
  logic [1:0]              plane_q;
  logic [PASSES_W-1:0]     pass_q;
  logic [1:0]              bits_last_q;
  logic [PASSES_W-1:0]     passes_last_q;
  logic [CREDITS_W-1:0]    credits_q;
  logic [CREDITS_W-1:0]    outstanding_q;
  logic [FLIGHT_W-1:0]     flight_q;

  logic                    first_plane;
  logic                    last_plane;
  logic                    last_pass;
  logic                    rows_ready;
  logic                    bank_full;
  logic                    credit_open;
  logic                    idle;
  logic                    issue;
  logic                    issue_first;
  logic                    vector_end;
  logic                    credit_taken;
  logic                    credit_excess;
  logic                    credit_stall;

  // Hold the ports after reset
  // tile_reset_q follows the tiles' landed reset one cycle early, so the readies rise at the edge where the
  // tiles leave reset and the first beat is accepted one edge later.
  always_ff @(posedge clk_core) begin
    tile_reset_q <= core_reset;
  end

  assign port_hold = core_reset | tile_reset_q;

  // Drive the row readies
  assign row_valid = {wt_s_valid, wt_n_valid};
  assign row_ready = ready_q & {2{~core_reset}};
  assign wt_n_ready = row_ready[0];
  assign wt_s_ready = row_ready[1];

  // Count beats accepted and not issued
  // A beat accepted at edge w is counted from w+1, the edge at which it enters the tile FIFO.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= row_valid & row_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int row = 0; row < 2; row++) begin
      if (core_reset) begin
        count_q[row] <= '0;
      end else begin
        count_q[row] <= count_q[row] + COUNT_W'(accepted_q[row]) - COUNT_W'(issue);
      end
    end
  end

  // Keep ready while one more beat fits
  // count_ahead is the bound on accepted, unissued beats after the next edge. A beat taken one edge later
  // must keep it within READY_LIMIT, unless an issue at the next edge makes room.
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      count_ahead[row] = count_q[row] + COUNT_W'(accepted_q[row]) + COUNT_W'(ready_q[row]);
      room[row] = count_ahead[row] + 1'b1 <= COUNT_W'(READY_LIMIT) + COUNT_W'(issue);
    end
  end

  always_ff @(posedge clk_core) begin
    if (port_hold) begin
      ready_q <= '0;
    end else begin
      ready_q <= room;
    end
  end

  // Take the returned credit
  // A credit with nothing outstanding is dropped. A credit taken in this cycle already opens the issue.
  assign credit_taken = credit & (outstanding_q != '0);
  assign credit_excess = credit & (outstanding_q == '0);

  // Decide the issue
  assign first_plane = plane_q == 2'd0;
  assign last_plane = plane_q == bits_last_q;
  assign last_pass = pass_q == passes_last_q;
  assign rows_ready = (count_q[0] != '0) & (count_q[1] != '0);
  assign bank_full = bank_state_q[read_bank_q] == BANK_FULL;
  assign credit_open = (outstanding_q < credits_q) | credit_taken;
  assign idle = first_plane & (pass_q == '0) & (outstanding_q == '0) & (flight_q == '0);
  assign config_load = load_request & idle;
  assign issue = rows_ready & bank_full & (credit_open | ~first_plane) & ~config_load;
  assign issue_first = issue & first_plane;
  assign vector_end = issue & last_plane & last_pass;

  // Step the plane and pass counters
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      plane_q <= '0;
      pass_q <= '0;
      read_bank_q <= 1'b0;
    end else if (issue) begin
      if (!last_plane) begin
        plane_q <= plane_q + 1'b1;
      end else if (!last_pass) begin
        plane_q <= '0;
        pass_q <= pass_q + 1'b1;
      end else begin
        plane_q <= '0;
        pass_q <= '0;
        read_bank_q <= ~read_bank_q;
      end
    end
  end

  // Track the banks
  // A bank is FULL from the edge at which its last beat enters the command register, so its first issue
  // follows the last beat by at least one cycle. It is FREE from the edge of its last issue.
  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (core_reset) begin
        bank_state_q[bank] <= BANK_FREE;
      end else if (vector_end && read_bank_q == 1'(bank)) begin
        bank_state_q[bank] <= BANK_FREE;
      end else if (fill_end && fill_bank == 1'(bank)) begin
        bank_state_q[bank] <= BANK_FULL;
      end else if (fill_start && fill_bank == 1'(bank)) begin
        bank_state_q[bank] <= BANK_FILLING;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_free[bank] = bank_state_q[bank] == BANK_FREE;
    end
  end

  // Drive the issue field
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cmd_issue <= 1'b0;
    end else begin
      cmd_issue <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_bank <= read_bank_q;
    cmd_first <= first_plane;
    cmd_last <= last_plane;
  end

  // Count outstanding results
  // A pass is counted at its first plane.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + CREDITS_W'(issue_first) - CREDITS_W'(credit_taken);
    end
  end

  // Flag excess credits
  // A credit that arrives with the clear request still sets the flag, so no error is lost.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_error_q <= 1'b0;
    end else if (credit_excess) begin
      credit_error_q <= 1'b1;
    end else if (clear_request) begin
      credit_error_q <= 1'b0;
    end
  end

  // Flag a stall for credit
  // Change request STATUS.CREDIT_STALL, made after the RTL freeze and built from spare cells in metal
  // alone (specification, Late changes). The bit is set in each cycle in which the first plane of a pass
  // waits only for lack of credit: the rows have their beats, the bank is full, no load takes the cycle
  // and the outstanding count has reached the limit with no credit taken in the cycle. As for CREDIT_ERR,
  // a stall in the cycle of the clear request still sets the flag.
  assign credit_stall = rows_ready & bank_full & first_plane & ~credit_open & ~config_load;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_stall_q <= 1'b0;
    end else if (credit_stall) begin
      credit_stall_q <= 1'b1;
    end else if (clear_request) begin
      credit_stall_q <= 1'b0;
    end
  end

  // Time the issues in flight
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      flight_q <= '0;
    end else if (issue) begin
      flight_q <= FLIGHT_W'(FLIGHT_CYCLES);
    end else if (flight_q != '0) begin
      flight_q <= flight_q - 1'b1;
    end
  end

  // Load the configuration
  // The copies hold B - 1 and P - 1. A reset gives B = 1, P = 1 and a credit limit of 0.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bits_last_q <= '0;
      passes_last_q <= '0;
      credits_q <= '0;
    end else if (config_load) begin
      bits_last_q <= 2'(hold_bits - 1'b1);
      passes_last_q <= hold_passes - 1'b1;
      credits_q <= hold_credits;
    end
  end

  // Register the status
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= idle;
    end
  end

  // Check the row counts
  for (genvar row = 0; row < 2; row++) begin : g_check
    check_count: assert property (@(posedge clk_core) disable iff (core_reset) count_q[row] <= COUNT_W'(READY_LIMIT));
  end

endmodule
