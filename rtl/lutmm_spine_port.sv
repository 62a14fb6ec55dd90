// Result port register

module lutmm_spine_port
  import lutmm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               core_reset,

  // total of sixteen tiles
  input  logic                               total_valid,
  input  logic [LANES-1:0][PART_W+3:0]       total_data,

  // result port
  output logic                               res_valid,
  output logic [LANES-1:0][RESULT_W-1:0]     res_data
);

  logic                              valid_q;
  logic [LANES-1:0][RESULT_W-1:0]    data_q;

  // Register the result
  // The data is cleared without a valid, so the port reads 0 between results. Both registers clear on
  // core_reset, the registered reset, so all of them take the reset at the same edge, the one after
  // core_reset rises, and drive the port with no gate behind them.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= total_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk_core) begin
      if (!total_valid || core_reset) begin
        data_q[lane] <= '0;
      end else begin
        data_q[lane] <= RESULT_W'($signed(total_data[lane]));
      end
    end
  end

  // Drive the port
  assign res_valid = valid_q;
  assign res_data = data_q;

endmodule
