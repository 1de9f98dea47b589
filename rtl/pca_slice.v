// Hardened slice of Kernite-PCA that rotates the taps of one cell by every slot's phase and accumulates them.
`include "kernite_pca_config.vh"

module pca_slice (
  input  wire                         clk_core,
  input  wire                         rst_n,

  // TAP PORT
  input  wire                         tap_valid,
  input  wire [23:0]                  tap_data,
  input  wire                         tap_first,
  input  wire                         tap_window_first,
  input  wire                         tap_window_last,
  output wire                         tap_credit,

  // SET-LOAD PORT
  input  wire                         hyp_valid,
  input  wire [15:0]                  hyp_data,
  output wire                         hyp_credit,

  // PEAK PORT
  output wire                         peak_valid,
  output wire [37:0]                  peak_data,
  input  wire                         peak_credit,

  // SCAN
  input  wire                         scan_en,
  input  wire                         test_mode,
  input  wire [`PCA_SLICE_CHAINS-1:0] scan_in,
  output wire [`PCA_SLICE_CHAINS-1:0] scan_out
);

  localparam LANES = `PCA_LANES;
  localparam HYPS = `PCA_HYPS;

  // Chains are stitched in the layout.
  assign scan_out = {`PCA_SLICE_CHAINS{1'b0}};

  // RESET
  // One register on rst_n, so the slice logic clears at the edge after the port is sampled low.
  reg reset;

  always @(posedge clk_core) begin
    reset <= ~rst_n;
  end

  // INPUT REGISTERS
  reg        tap_valid_q;
  reg [23:0] tap_data_q;
  reg        tap_first_q;
  reg        tap_window_first_q;
  reg        tap_window_last_q;
  reg        hyp_valid_q;
  reg [15:0] hyp_data_q;
  reg        peak_credit_q;

  always @(posedge clk_core) begin
    if (reset) begin
      tap_valid_q <= 1'b0;
      hyp_valid_q <= 1'b0;
      peak_credit_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
      hyp_valid_q <= hyp_valid;
      peak_credit_q <= peak_credit;
    end
  end

  always @(posedge clk_core) begin
    tap_data_q <= tap_data;
    tap_first_q <= tap_first;
    tap_window_first_q <= tap_window_first;
    tap_window_last_q <= tap_window_last;
    hyp_data_q <= hyp_data;
  end

  // TAP FIFO
  wire        head_valid;
  wire [26:0] head_data;
  wire        pop;

  tap_fifo u_tap_fifo (
    .clk        (clk_core),
    .reset      (reset),
    .write      (tap_valid_q),
    .write_data ({tap_window_last_q, tap_window_first_q, tap_first_q, tap_data_q}),
    .read       (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .credit     (tap_credit)
  );

  // SEQUENCER
  wire        set_ready;
  wire        peaks_sent;
  wire        symbol_start;
  wire        window_start;
  wire        issue_valid;
  wire [7:0]  issue_k;
  wire [23:0] issue_tap;
  wire        issue_parity;
  wire        issue_window_first;
  wire        issue_window_last;

  slice_sequencer u_sequencer (
    .clk                (clk_core),
    .reset              (reset),
    .head_valid         (head_valid),
    .head_tap           (head_data[23:0]),
    .head_first         (head_data[24]),
    .head_window_first  (head_data[25]),
    .head_window_last   (head_data[26]),
    .pop                (pop),
    .set_ready          (set_ready),
    .peaks_sent         (peaks_sent),
    .hyp_credit         (hyp_credit),
    .symbol_start       (symbol_start),
    .window_start       (window_start),
    .issue_valid        (issue_valid),
    .issue_k            (issue_k),
    .issue_tap          (issue_tap),
    .issue_parity       (issue_parity),
    .issue_window_first (issue_window_first),
    .issue_window_last  (issue_window_last)
  );

  // PHASE GENERATOR
  wire [10*HYPS-1:0] current_cos;
  wire [10*HYPS-1:0] current_sin;

  phase_generator u_phase_generator (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .hyp_valid    (hyp_valid_q),
    .hyp_data     (hyp_data_q),
    .set_ready    (set_ready),
    .symbol_start (symbol_start),
    .window_start (window_start),
    .current_cos  (current_cos),
    .current_sin  (current_sin)
  );

  // LANES
  // Lane l runs slots 4l to 4l+3. The lanes work in lock step, so lane 0 alone marks the sums for the peak unit.
  wire [LANES-1:0]    sum_valid;
  wire [LANES-1:0]    sum_last;
  wire [8*LANES-1:0]  sum_k;
  wire [32*LANES-1:0] sum_i;
  wire [32*LANES-1:0] sum_q;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      rotate_lane u_lane (
        .clk                (clk_core),
        .reset              (reset),
        .scan_en            (scan_en),
        .issue_valid        (issue_valid),
        .issue_k            (issue_k),
        .issue_tap          (issue_tap),
        .issue_parity       (issue_parity),
        .issue_window_first (issue_window_first),
        .issue_window_last  (issue_window_last),
        .slot_cos           (current_cos[40*lane +: 40]),
        .slot_sin           (current_sin[40*lane +: 40]),
        .sum_valid          (sum_valid[lane]),
        .sum_last           (sum_last[lane]),
        .sum_k              (sum_k[8*lane +: 8]),
        .sum_i              (sum_i[32*lane +: 32]),
        .sum_q              (sum_q[32*lane +: 32])
      );
    end
  endgenerate

  // PEAK UNIT
  peak_unit u_peak_unit (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid[0]),
    .sum_last    (sum_last[0]),
    .sum_k       (sum_k[7:0]),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .peak_credit (peak_credit_q),
    .peak_valid  (peak_valid),
    .peak_data   (peak_data),
    .peaks_sent  (peaks_sent)
  );

endmodule
