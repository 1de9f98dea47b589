// Issues the 256 updates of a symbol, one a cycle, and holds a symbol back until its set and peak port allow it.
module slice_sequencer (
  input  wire        clk,
  input  wire        reset,

  // TAP FIFO HEAD
  input  wire        head_valid,
  input  wire [23:0] head_tap,
  input  wire        head_first,
  input  wire        head_window_first,
  input  wire        head_window_last,
  output wire        pop,

  // SET AND PEAK STATUS
  input  wire        set_ready,
  input  wire        peaks_sent,
  output reg         hyp_credit,

  // SYMBOL EVENTS
  output wire        symbol_start,
  output wire        window_start,

  // ISSUE TO THE LANES
  output reg         issue_valid,
  output reg  [7:0]  issue_k,
  output reg  [23:0] issue_tap,
  output reg         issue_parity,
  output reg         issue_window_first,
  output reg         issue_window_last
);

  reg       in_symbol;
  reg [7:0] next_k;
  reg       peaks_pending;   // a last symbol has started and its peaks are not all sent

  // START CONDITIONS
  wire set_allows = ~head_window_first | set_ready;
  wire peaks_allow = ~head_window_last | ~peaks_pending;
  assign symbol_start = ~in_symbol & head_valid & head_first & set_allows & peaks_allow;
  assign window_start = symbol_start & head_window_first;

  // A tap is taken on every fourth update and held for the next three.
  wire tap_due = in_symbol & (next_k[1:0] == 2'd0);
  wire tap_issue = tap_due & head_valid;
  wire held_issue = in_symbol & (next_k[1:0] != 2'd0);
  wire issue = symbol_start | tap_issue | held_issue;

  // A tap outside a symbol that is not tap 0 cannot be placed, so it is dropped to keep the credits flowing.
  wire discard = ~in_symbol & head_valid & ~head_first;
  assign pop = symbol_start | tap_issue | discard;

  // SYMBOL STATE
  always @(posedge clk) begin
    if (reset) begin
      in_symbol <= 1'b0;
      next_k <= 8'd0;
      peaks_pending <= 1'b0;
      hyp_credit <= 1'b0;
      issue_valid <= 1'b0;
      issue_parity <= 1'b0;
    end else begin
      if (symbol_start) begin
        in_symbol <= 1'b1;
      end else if (issue && next_k == 8'd255) begin
        in_symbol <= 1'b0;
      end
      if (issue) begin
        next_k <= next_k + 1'b1;
      end
      if (symbol_start && head_window_last) begin
        peaks_pending <= 1'b1;
      end else if (peaks_sent) begin
        peaks_pending <= 1'b0;
      end
      hyp_credit <= window_start;
      issue_valid <= issue;
      if (symbol_start) begin
        issue_parity <= ~issue_parity;
      end
    end
  end

  // ISSUE DATA
  always @(posedge clk) begin
    issue_k <= next_k;
    if (pop) begin
      issue_tap <= head_tap;
    end
    if (symbol_start) begin
      issue_window_first <= head_window_first;
      issue_window_last <= head_window_last;
    end
  end

endmodule
