// Quarter-wave sine table of 256 entries with amplitude 511, sampled at the middle of each step.
module sine_table (
  input  wire [7:0] index,
  output reg  [8:0] magnitude
);

  always @(*) begin
    case (index)
`include "sine_table_values.vh"
    endcase
  end

endmodule
