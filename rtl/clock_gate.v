// Integrated clock gate that stays open during reset and scan shift.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset,        // domain reset, active high
  input  wire test_enable,  // scan_en
  output wire gated_clk
);

  // Synchronous resets must reach the registers behind the gate, so reset opens it.
  wire open_request = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
