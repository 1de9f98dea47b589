// Two-stage synchronizer for an asynchronous active-low reset pin.
module reset_sync (
  input  wire clk,
  input  wire reset_n_async,
  input  wire test_mode,
  output wire reset          // synchronous, active high
);

  reg stage1_n;
  reg stage2_n;

  // No asynchronous clear: the kit's scan flops have none, so assertion is sampled too.
  always @(posedge clk) begin
    stage1_n <= reset_n_async;
    stage2_n <= stage1_n;
  end

  assign reset = ~stage2_n & ~test_mode;

endmodule
