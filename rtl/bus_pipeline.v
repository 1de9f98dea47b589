// Front-end sample bus through exactly two register stages on clk_bus.
module bus_pipeline (
  input  wire         clk_bus,
  input  wire         stage1_reset,
  input  wire         stage2_reset,
  input  wire [287:0] fe_in,
  output wire [287:0] fe_out
);

  // Stage 1 stands at the fe_in pins on the west edge and stage 2 at the
  // fe_out pins on the east edge, so the wire between them gets a whole period.
  reg [287:0] stage1_data;
  reg [287:0] stage2_data;

  // WEST COLUMN
  always @(posedge clk_bus) begin
    if (stage1_reset) begin
      stage1_data <= 288'd0;
    end else begin
      stage1_data <= fe_in;
    end
  end

  // EAST COLUMN
  always @(posedge clk_bus) begin
    if (stage2_reset) begin
      stage2_data <= 288'd0;
    end else begin
      stage2_data <= stage1_data;
    end
  end

  assign fe_out = stage2_data;

endmodule
