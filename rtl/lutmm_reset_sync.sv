// Reset synchronizer

module lutmm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_q
);

  logic [1:0] sync_stage;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b11;
    end else begin
      sync_stage <= {sync_stage[0], 1'b0};
    end
  end

  // Register the reset used by the logic
  always_ff @(posedge clk) begin
    rst_q <= sync_stage[1];
  end

endmodule
