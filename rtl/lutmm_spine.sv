// Reduction spine

module lutmm_spine
  import lutmm_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    core_reset,

  // tile output registers
  input  logic [TILES-1:0]                        part_valid,
  input  logic [TILES-1:0][LANES-1:0][PART_W-1:0] part_data,

  // result port
  output logic                                    res_valid,
  output logic [LANES-1:0][RESULT_W-1:0]          res_data,
  input  logic                                    res_credit,
  output logic                                    credit
);

  localparam int PAIRS = COLUMNS / 2;

  // A tile result must reach the port within this many cycles of leaving its tile.
  localparam int RESULT_BOUND = 5;

  logic [PAIRS-1:0]                         pair_valid;
  logic [PAIRS-1:0][LANES-1:0][PART_W+1:0]  pair_data;
  logic [1:0]                               half_valid;
  logic [1:0][LANES-1:0][PART_W+2:0]        half_data;
  logic                                     total_valid;
  logic [LANES-1:0][PART_W+3:0]             total_data;

  logic [RESULT_BOUND:1]                    waiting_q;
  logic [RESULT_BOUND:1]                    delivered;
  logic                                     found;

  // Sum each column pair
  // Pair p takes north tiles 2p and 2p+1 and south tiles 8+2p and 9+2p.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    lutmm_spine_pair u_pair (
      .clk_core   (clk_core),
      .core_reset (core_reset),
      .part_valid ({part_valid[COLUMNS+2*p+1], part_valid[COLUMNS+2*p], part_valid[2*p+1], part_valid[2*p]}),
      .part_data  ({part_data[COLUMNS+2*p+1], part_data[COLUMNS+2*p], part_data[2*p+1], part_data[2*p]}),
      .sum_valid  (pair_valid[p]),
      .sum_data   (pair_data[p])
    );
  end

  // Sum each half of the columns
  for (genvar h = 0; h < 2; h++) begin : g_half
    lutmm_spine_half u_half (
      .clk_core   (clk_core),
      .core_reset (core_reset),
      .pair_valid (pair_valid[2*h +: 2]),
      .pair_data  (pair_data[2*h +: 2]),
      .sum_valid  (half_valid[h]),
      .sum_data   (half_data[h])
    );
  end

  // Sum the two halves
  lutmm_spine_total u_total (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .half_valid (half_valid),
    .half_data  (half_data),
    .sum_valid  (total_valid),
    .sum_data   (total_data)
  );

  // Register the result port
  lutmm_spine_port u_port (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .total_valid (total_valid),
    .total_data  (total_data),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // Land and carry the credits
  lutmm_credit_pipe u_credit (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .res_credit (res_credit),
    .credit     (credit)
  );

  // Match each result to its oldest waiting tile result
  // waiting_q[k] marks a tile result that left its tile k cycles ago and has not yet been on the port.
  // This logic feeds only the assertions below.
  always_comb begin
    delivered = '0;
    found = 1'b0;
    for (int age = RESULT_BOUND; age >= 1; age--) begin
      if (res_valid && waiting_q[age] && !found) begin
        delivered[age] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= {waiting_q[RESULT_BOUND-1:1] & ~delivered[RESULT_BOUND-1:1], part_valid[0]};
    end
  end

  // Check the five-cycle bound and the tile valids
  check_bound: assert property (@(posedge clk_core) disable iff (core_reset) !waiting_q[RESULT_BOUND] || delivered[RESULT_BOUND]);
  check_origin: assert property (@(posedge clk_core) disable iff (core_reset) !res_valid || found);
  check_valid: assert property (@(posedge clk_core) disable iff (core_reset) part_valid == '0 || part_valid == '1);

endmodule
