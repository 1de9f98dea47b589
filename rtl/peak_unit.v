// Magnitude metric and best tap of every slot on the last symbol of a window, sent out against credits.
`include "kernite_pca_config.vh"

module peak_unit (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  // NEW SUMS
  input  wire                    sum_valid,
  input  wire                    sum_last,
  input  wire [7:0]              sum_k,
  input  wire [32*`PCA_LANES-1:0] sum_i,
  input  wire [32*`PCA_LANES-1:0] sum_q,

  // PEAK PORT
  input  wire                    peak_credit,
  output reg                     peak_valid,
  output reg  [37:0]             peak_data,
  output reg                     peaks_sent
);

  localparam LANES = `PCA_LANES;
  localparam HYPS = `PCA_HYPS;
  localparam SLOT_BITS = $clog2(HYPS);
  localparam CREDIT_BITS = $clog2(`PCA_PEAK_CREDITS + 1);

  // CONTROL PIPELINE
  reg       entry_valid;
  reg [7:0] entry_k;
  reg       absolute_valid;
  reg [7:0] absolute_k;
  reg       ordered_valid;
  reg [7:0] ordered_k;
  reg       metric_valid;
  reg [7:0] metric_k;

  wire accept = sum_valid & sum_last;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      absolute_valid <= 1'b0;
      ordered_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      entry_valid <= accept;
      absolute_valid <= entry_valid;
      ordered_valid <= absolute_valid;
      metric_valid <= ordered_valid;
    end
  end

  always @(posedge clk) begin
    entry_k <= sum_k;
    absolute_k <= entry_k;
    ordered_k <= absolute_k;
    metric_k <= ordered_k;
  end

  // Updates of tap 0 load the slot unconditionally, and a later tap replaces it only with a strictly larger
  // metric, so the lower tap keeps a tie.
  wire       first_tap = (metric_k[7:2] == 6'd0);
  wire [5:0] metric_tap = metric_k[7:2];

  // READOUT STATE
  reg                   readout_active;
  reg [SLOT_BITS-1:0]   readout_slot;
  reg [CREDIT_BITS-1:0] credits;

  wire                     send = readout_active & (credits != 0);
  wire [SLOT_BITS-3:0]     readout_lane = readout_slot[SLOT_BITS-1:2];
  wire [38*LANES-1:0]      head_all;

  always @(posedge clk) begin
    if (reset) begin
      readout_active <= 1'b0;
      readout_slot <= 0;
      credits <= `PCA_PEAK_CREDITS;
      peaks_sent <= 1'b0;
      peak_valid <= 1'b0;
      peak_data <= 38'd0;
    end else begin
      if (metric_valid && metric_k == 8'd255) begin
        readout_active <= 1'b1;
      end else if (send && readout_slot == HYPS - 1) begin
        readout_active <= 1'b0;
      end
      if (send) begin
        readout_slot <= (readout_slot == HYPS - 1) ? 0 : readout_slot + 1'b1;
        peak_data <= head_all[38*readout_lane +: 38];
      end
      credits <= credits + peak_credit - send;
      peaks_sent <= send & (readout_slot == HYPS - 1);
      peak_valid <= send;
    end
  end

  // LANES
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire        pipeline_clk;
      wire        ring_clk;
      wire        ring_shift = metric_valid | (send & (readout_lane == lane));
      reg  [31:0] entry_i;
      reg  [31:0] entry_q;
      reg  [31:0] absolute_i;
      reg  [31:0] absolute_q;
      wire        i_larger = (absolute_i > absolute_q);
      reg  [31:0] larger;
      reg  [30:0] smaller_half;
      reg  [31:0] metric;
      reg  [31:0] ring_metric [0:3];
      reg  [5:0]  ring_tap [0:3];

      clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (accept | entry_valid | absolute_valid | ordered_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
      );

      clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_shift),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
      );

      // METRIC
      always @(posedge pipeline_clk) begin
        entry_i <= sum_i[32*lane +: 32];
        entry_q <= sum_q[32*lane +: 32];
        absolute_i <= entry_i[31] ? (~entry_i + 1'b1) : entry_i;
        absolute_q <= entry_q[31] ? (~entry_q + 1'b1) : entry_q;
        larger <= i_larger ? absolute_i : absolute_q;
        smaller_half <= i_larger ? absolute_q[31:1] : absolute_i[31:1];
        metric <= larger + {1'b0, smaller_half};
      end

      // BEST TAP RING
      // The four slots of the lane rotate once per update and once per peak sent, so the head is always the
      // slot being updated or read out, and 256 updates or four reads leave slot 0 at the head again.
      wire replace = metric_valid & (first_tap | (metric > ring_metric[0]));

      always @(posedge ring_clk) begin
        ring_metric[0] <= ring_metric[1];
        ring_metric[1] <= ring_metric[2];
        ring_metric[2] <= ring_metric[3];
        ring_metric[3] <= replace ? metric : ring_metric[0];
        ring_tap[0] <= ring_tap[1];
        ring_tap[1] <= ring_tap[2];
        ring_tap[2] <= ring_tap[3];
        ring_tap[3] <= replace ? metric_tap : ring_tap[0];
      end

      assign head_all[38*lane +: 38] = {ring_tap[0], ring_metric[0]};
    end
  endgenerate

endmodule
