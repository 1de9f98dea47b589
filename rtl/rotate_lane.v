// One rotate-accumulate lane: a 12x10 complex multiply and 32-bit I and Q sums in a ping-pong pair of banks.
module rotate_lane (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // ISSUE
  input  wire        issue_valid,
  input  wire [7:0]  issue_k,
  input  wire [23:0] issue_tap,
  input  wire        issue_parity,
  input  wire        issue_window_first,
  input  wire        issue_window_last,
  input  wire [39:0] slot_cos,             // slots 4l to 4l+3, 10 bits each
  input  wire [39:0] slot_sin,

  // NEW SUMS
  output reg         sum_valid,
  output reg         sum_last,
  output reg  [7:0]  sum_k,
  output reg  [31:0] sum_i,
  output reg  [31:0] sum_q
);

  // Cycles from the bank read of an update to the bank write of its sum.
  localparam TURNAROUND = 3;

  // STAGE CONTROL
  reg       operand_valid;
  reg [7:0] operand_k;
  reg       operand_parity;
  reg       operand_first;
  reg       operand_last;
  reg       operand_read;
  reg       operand_turnaround;

  reg       product_valid;
  reg [7:0] product_k;
  reg       product_parity;
  reg       product_first;
  reg       product_last;
  reg       product_read;
  reg       product_turnaround;

  reg       rotated_valid;
  reg [7:0] rotated_k;
  reg       rotated_parity;
  reg       rotated_first;
  reg       rotated_last;
  reg       rotated_turnaround;

  reg       sum_parity;

  reg [63:0] turnaround_word [0:TURNAROUND-1];

  // CLOCK GATES
  wire pipeline_clk;
  wire turnaround_clk;
  wire turnaround_shift = rotated_valid & rotated_turnaround;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (issue_valid | operand_valid | product_valid | rotated_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate u_turnaround_gate (
    .clk         (clk),
    .enable      (turnaround_shift),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (turnaround_clk)
  );

  // VALID BITS
  always @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      rotated_valid <= product_valid;
      sum_valid <= rotated_valid;
    end
  end

  // The first TURNAROUND sums of a symbol are read back from registers, so those updates never read a bank.
  always @(posedge pipeline_clk) begin
    operand_k <= issue_k;
    operand_parity <= issue_parity;
    operand_first <= issue_window_first;
    operand_last <= issue_window_last;
    operand_turnaround <= (issue_k < TURNAROUND);
    operand_read <= ~issue_window_first & (issue_k >= TURNAROUND);

    product_k <= operand_k;
    product_parity <= operand_parity;
    product_first <= operand_first;
    product_last <= operand_last;
    product_read <= operand_read;
    product_turnaround <= operand_turnaround;

    rotated_k <= product_k;
    rotated_parity <= product_parity;
    rotated_first <= product_first;
    rotated_last <= product_last;
    rotated_turnaround <= product_turnaround;

    sum_k <= rotated_k;
    sum_parity <= rotated_parity;
    sum_last <= rotated_last;
  end

  // OPERANDS
  reg signed [11:0] operand_tap_i;
  reg signed [11:0] operand_tap_q;
  reg signed [9:0]  operand_cos;
  reg signed [9:0]  operand_sin;

  always @(posedge pipeline_clk) begin
    operand_tap_i <= issue_tap[11:0];
    operand_tap_q <= issue_tap[23:12];
    operand_cos <= slot_cos[10 * issue_k[1:0] +: 10];
    operand_sin <= slot_sin[10 * issue_k[1:0] +: 10];
  end

  // PRODUCTS
  // Each coefficient is split into a signed upper and an unsigned lower 5-bit half, so this stage holds
  // 12x5 multiplies and the stage after it the sum of all eight partial products. A whole 12x10 multiply
  // in one stage leaves no margin at 943 ps.
  wire signed [4:0] cos_high = operand_cos[9:5];
  wire signed [5:0] cos_low = {1'b0, operand_cos[4:0]};
  wire signed [4:0] sin_high = operand_sin[9:5];
  wire signed [5:0] sin_low = {1'b0, operand_sin[4:0]};

  reg signed [16:0] product_ic_high;
  reg signed [16:0] product_ic_low;
  reg signed [16:0] product_qs_high;
  reg signed [16:0] product_qs_low;
  reg signed [16:0] product_qc_high;
  reg signed [16:0] product_qc_low;
  reg signed [16:0] product_is_high;
  reg signed [16:0] product_is_low;

  always @(posedge pipeline_clk) begin
    product_ic_high <= operand_tap_i * cos_high;
    product_ic_low <= operand_tap_i * cos_low;
    product_qs_high <= operand_tap_q * sin_high;
    product_qs_low <= operand_tap_q * sin_low;
    product_qc_high <= operand_tap_q * cos_high;
    product_qc_low <= operand_tap_q * cos_low;
    product_is_high <= operand_tap_i * sin_high;
    product_is_low <= operand_tap_i * sin_low;
  end

  // ROTATION BY MINUS THE ANGLE
  wire [22:0] ic_high_term = {product_ic_high[16], product_ic_high, 5'd0};
  wire [22:0] ic_low_term = {{6{product_ic_low[16]}}, product_ic_low};
  wire [22:0] qs_high_term = {product_qs_high[16], product_qs_high, 5'd0};
  wire [22:0] qs_low_term = {{6{product_qs_low[16]}}, product_qs_low};
  wire [22:0] qc_high_term = {product_qc_high[16], product_qc_high, 5'd0};
  wire [22:0] qc_low_term = {{6{product_qc_low[16]}}, product_qc_low};
  wire [22:0] is_high_term = {product_is_high[16], product_is_high, 5'd0};
  wire [22:0] is_low_term = {{6{product_is_low[16]}}, product_is_low};

  reg [22:0] rotated_i;
  reg [22:0] rotated_q;

  always @(posedge pipeline_clk) begin
    rotated_i <= ic_high_term + ic_low_term + qs_high_term + qs_low_term;
    rotated_q <= qc_high_term + qc_low_term - is_high_term - is_low_term;
  end

  // BANKS
  // Symbol parity p writes bank p and reads bank 1-p. Words are {Q sum, I sum} at address k.
  wire [1:0] bank_write;
  wire [1:0] bank_read;
  wire [1:0] bank_returned;

  assign bank_write[0] = sum_valid & ~sum_parity;
  assign bank_write[1] = sum_valid & sum_parity;
  assign bank_read[0] = operand_valid & operand_read & operand_parity;
  assign bank_read[1] = operand_valid & operand_read & ~operand_parity;
  assign bank_returned[0] = product_valid & product_read & product_parity;
  assign bank_returned[1] = product_valid & product_read & ~product_parity;

  // Each bank output goes straight into its own register, loaded only in the cycle after a read, because
  // the output is invalid after a cycle without enable and leaves no time for logic before a register.
  wire [63:0] bank_read_data [0:1];
  wire [63:0] bank_word [0:1];

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : banks
      wire       word_clk;
      reg [63:0] word;

      sram_256x64 u_bank (
        .clk        (clk),
        .enable     (bank_write[bank] | bank_read[bank]),
        .write      (bank_write[bank]),
        .address    (bank_write[bank] ? sum_k : operand_k),
        .write_data ({sum_q, sum_i}),
        .read_data  (bank_read_data[bank])
      );

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (bank_returned[bank]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= bank_read_data[bank];
      end

      assign bank_word[bank] = word;
    end
  endgenerate

  // ACCUMULATE
  wire [63:0] stored_word = rotated_parity ? bank_word[0] : bank_word[1];
  wire [63:0] old_word = rotated_first ? 64'd0 : (rotated_turnaround ? turnaround_word[0] : stored_word);
  wire [31:0] new_i = old_word[31:0] + {{9{rotated_i[22]}}, rotated_i};
  wire [31:0] new_q = old_word[63:32] + {{9{rotated_q[22]}}, rotated_q};

  always @(posedge pipeline_clk) begin
    sum_i <= new_i;
    sum_q <= new_q;
  end

  // TURNAROUND REGISTERS
  // A shift register in update order, so its oldest entry is the sum of the same k in the previous symbol.
  integer position;
  always @(posedge turnaround_clk) begin
    for (position = 0; position < TURNAROUND - 1; position = position + 1) begin
      turnaround_word[position] <= turnaround_word[position + 1];
    end
    turnaround_word[TURNAROUND - 1] <= {new_q, new_i};
  end

endmodule
