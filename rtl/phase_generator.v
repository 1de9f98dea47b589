// Phase, frequency and rate of every slot, stepped once a symbol through one shared sine table.
`include "kernite_pca_config.vh"

module phase_generator (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,

  // SET LOAD
  input  wire                   hyp_valid,
  input  wire [15:0]            hyp_data,
  output reg                    set_ready,

  // SYMBOL EVENTS
  input  wire                   symbol_start,
  input  wire                   window_start,

  // COSINE AND SINE OF THE RUNNING SYMBOL
  output wire [10*`PCA_HYPS-1:0] current_cos,
  output wire [10*`PCA_HYPS-1:0] current_sin
);

  localparam HYPS = `PCA_HYPS;
  localparam BEATS = 3 * HYPS;
  localparam BEAT_BITS = $clog2(BEATS + 1);
  localparam STEPS = 2 * HYPS;
  localparam STEP_BITS = $clog2(STEPS);
  localparam SLOT_BITS = STEP_BITS - 1;

  // Every slot starts a window at angle 0, where the table gives T[255] for the cosine and T[0] for the sine.
  localparam [9:0] COS_AT_ZERO = 10'd511;
  localparam [9:0] SIN_AT_ZERO = 10'd2;

  // SHADOW SET
  // Beats shift in from the top end, so after a whole set beat j sits at bits 16j+15:16j.
  reg [16*BEATS-1:0]  shadow;
  reg [BEAT_BITS-1:0] beat_count;
  wire                beat_accept = hyp_valid & ~set_ready;
  wire                shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    shadow <= {hyp_data, shadow[16*BEATS-1:16]};
  end

  always @(posedge clk) begin
    if (reset) begin
      beat_count <= 0;
      set_ready <= 1'b0;
    end else if (window_start) begin
      beat_count <= 0;
      set_ready <= 1'b0;
    end else if (beat_accept) begin
      beat_count <= beat_count + 1'b1;
      set_ready <= (beat_count == BEATS - 1);
    end
  end

  // STEP SCHEDULE
  // Each slot takes two cycles: its phase and frequency are advanced once, then the table is read for the
  // sine and for the cosine. The step starts after every symbol start and ends long before the next one.
  reg                 step_active;
  reg [STEP_BITS-1:0] step_count;
  reg                 advance_valid;
  reg [SLOT_BITS-1:0] advance_slot;
  reg                 advance_part;
  reg                 lookup_valid;
  reg [SLOT_BITS-1:0] lookup_slot;
  reg                 lookup_part;
  reg                 result_valid;
  reg [SLOT_BITS-1:0] result_slot;
  reg                 result_part;

  wire [SLOT_BITS-1:0] fetch_slot = step_count[STEP_BITS-1:1];

  always @(posedge clk) begin
    if (reset) begin
      step_active <= 1'b0;
      step_count <= 0;
      advance_valid <= 1'b0;
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (symbol_start) begin
        step_active <= 1'b1;
        step_count <= 0;
      end else if (step_active) begin
        step_active <= (step_count != STEPS - 1);
        step_count <= step_count + 1'b1;
      end
      advance_valid <= step_active;
      lookup_valid <= advance_valid;
      result_valid <= lookup_valid;
    end
  end

  always @(posedge clk) begin
    advance_slot <= fetch_slot;
    advance_part <= step_count[0];
    lookup_slot <= advance_slot;
    lookup_part <= advance_part;
    result_slot <= lookup_slot;
    result_part <= lookup_part;
  end

  wire step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_active | advance_valid | lookup_valid | result_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // FETCH
  wire [24*HYPS-1:0] phase_all;
  wire [24*HYPS-1:0] frequency_all;
  wire [24*HYPS-1:0] rate_all;
  reg  [23:0]        operand_phase;
  reg  [23:0]        operand_frequency;
  reg  [23:0]        operand_rate;

  always @(posedge step_clk) begin
    operand_phase <= phase_all[24*fetch_slot +: 24];
    operand_frequency <= frequency_all[24*fetch_slot +: 24];
    operand_rate <= rate_all[24*fetch_slot +: 24];
  end

  // ADVANCE
  // Both cycles of a slot fetch the same old values, so the second cycle repeats the same sums.
  wire [23:0] advanced_phase = operand_phase + operand_frequency;
  wire [23:0] advanced_frequency = operand_frequency + operand_rate;
  reg  [9:0]  angle;

  always @(posedge step_clk) begin
    angle <= advanced_phase[23:14];
  end

  // LOOKUP
  // Quadrant folding: odd quadrants read the table backwards for the sine and forwards for the cosine.
  wire       backwards = angle[8] ^ lookup_part;
  wire [7:0] table_index = backwards ? ~angle[7:0] : angle[7:0];
  wire       negative = angle[9] ^ (lookup_part & angle[8]);
  wire [8:0] table_value;
  reg  [8:0] magnitude;
  reg        magnitude_negative;

  sine_table u_sine_table (
    .index     (table_index),
    .magnitude (table_value)
  );

  always @(posedge step_clk) begin
    magnitude <= table_value;
    magnitude_negative <= negative;
  end

  // SIGN
  wire [9:0] unsigned_value = {1'b0, magnitude};
  wire [9:0] signed_value = magnitude_negative ? (~unsigned_value + 1'b1) : unsigned_value;
  reg  [9:0] sine_hold;

  always @(posedge step_clk) begin
    sine_hold <= signed_value;
  end

  // RATE REGISTERS
  wire rate_clk;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (window_start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  // CURRENT VALUES
  wire current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (symbol_start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  // SLOTS
  genvar slot;
  generate
    for (slot = 0; slot < HYPS; slot = slot + 1) begin : slots
      wire [23:0] shadow_frequency = {shadow[16*(3*slot+1) +: 8], shadow[16*(3*slot) +: 16]};
      wire [23:0] shadow_rate = {shadow[16*(3*slot+2) +: 16], shadow[16*(3*slot+1)+8 +: 8]};
      wire        advance_write = advance_valid & ~advance_part & (advance_slot == slot);
      wire        result_write = result_valid & result_part & (result_slot == slot);
      wire        state_clk;
      wire        next_clk;
      reg  [23:0] phase;
      reg  [23:0] frequency;
      reg  [23:0] rate;
      reg  [9:0]  next_cos;
      reg  [9:0]  next_sin;
      reg  [9:0]  cos_value;
      reg  [9:0]  sin_value;

      clock_gate u_state_gate (
        .clk         (clk),
        .enable      (window_start | advance_write),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      clock_gate u_next_gate (
        .clk         (clk),
        .enable      (result_write),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
      );

      // Phase 0 and frequency f at a window start, then one advance per symbol.
      always @(posedge state_clk) begin
        phase <= window_start ? 24'd0 : advanced_phase;
        frequency <= window_start ? shadow_frequency : advanced_frequency;
      end

      always @(posedge rate_clk) begin
        rate <= shadow_rate;
      end

      always @(posedge next_clk) begin
        next_cos <= signed_value;
        next_sin <= sine_hold;
      end

      always @(posedge current_clk) begin
        cos_value <= window_start ? COS_AT_ZERO : next_cos;
        sin_value <= window_start ? SIN_AT_ZERO : next_sin;
      end

      assign phase_all[24*slot +: 24] = phase;
      assign frequency_all[24*slot +: 24] = frequency;
      assign rate_all[24*slot +: 24] = rate;
      assign current_cos[10*slot +: 10] = cos_value;
      assign current_sin[10*slot +: 10] = sin_value;
    end
  endgenerate

endmodule
