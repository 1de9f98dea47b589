// One register on every path between the spine and one slice.
module spine_stage (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // TOP TO SLICE
  input  wire        top_tap_valid,
  input  wire [23:0] top_tap_data,
  input  wire        top_tap_first,
  input  wire        top_tap_window_first,
  input  wire        top_tap_window_last,
  input  wire        top_hyp_valid,
  input  wire [15:0] top_hyp_data,
  input  wire        top_peak_credit,
  output reg         slice_rst_n,
  output reg         slice_tap_valid,
  output reg  [23:0] slice_tap_data,
  output reg         slice_tap_first,
  output reg         slice_tap_window_first,
  output reg         slice_tap_window_last,
  output reg         slice_hyp_valid,
  output reg  [15:0] slice_hyp_data,
  output reg         slice_peak_credit,

  // SLICE TO TOP
  input  wire        slice_tap_credit,
  input  wire        slice_hyp_credit,
  input  wire        slice_peak_valid,
  input  wire [37:0] slice_peak_data,
  output reg         top_tap_credit,
  output reg         top_hyp_credit,
  output reg         top_peak_valid,
  output reg  [37:0] top_peak_data
);

  // SLICE RESET
  always @(posedge clk) begin
    slice_rst_n <= ~reset;
  end

  // VALIDS AND CREDITS
  always @(posedge clk) begin
    if (reset) begin
      slice_tap_valid <= 1'b0;
      slice_hyp_valid <= 1'b0;
      slice_peak_credit <= 1'b0;
      top_tap_credit <= 1'b0;
      top_hyp_credit <= 1'b0;
      top_peak_valid <= 1'b0;
    end else begin
      slice_tap_valid <= top_tap_valid;
      slice_hyp_valid <= top_hyp_valid;
      slice_peak_credit <= top_peak_credit;
      top_tap_credit <= slice_tap_credit;
      top_hyp_credit <= slice_hyp_credit;
      top_peak_valid <= slice_peak_valid;
    end
  end

  // DATA REGISTERS
  // Each group is clocked only in cycles that carry a beat.
  wire tap_clk;
  wire hyp_clk;
  wire peak_clk;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (top_tap_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  clock_gate u_hyp_gate (
    .clk         (clk),
    .enable      (top_hyp_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hyp_clk)
  );

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (slice_peak_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always @(posedge tap_clk) begin
    slice_tap_data <= top_tap_data;
    slice_tap_first <= top_tap_first;
    slice_tap_window_first <= top_tap_window_first;
    slice_tap_window_last <= top_tap_window_last;
  end

  always @(posedge hyp_clk) begin
    slice_hyp_data <= top_hyp_data;
  end

  always @(posedge peak_clk) begin
    top_peak_data <= slice_peak_data;
  end

endmodule
