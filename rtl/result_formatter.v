// Buffers the peaks of the four slices and sends them as result packets on the output stream.
`include "kernite_pca_config.vh"

module result_formatter (
  input  wire                          clk,
  input  wire                          reset,
  input  wire                          port_reset,
  input  wire                          scan_en,

  // PEAK PORTS
  input  wire [`PCA_CELLS-1:0]         peak_valid,
  input  wire [38*`PCA_CELLS-1:0]      peak_data,
  output reg  [`PCA_CELLS-1:0]         peak_credit,

  // WINDOWS
  input  wire [3:0]                    window_abandoned,     // per window number modulo 4

  // CANDIDATE OF THE RESULT BEAT BEING SENT
  output wire [1:0]                    send_cell,
  output reg  [1:0]                    send_entry,           // window number modulo 3
  input  wire [5:0]                    send_candidate,

  // PEAKS AS SENT
  output reg                           result_peak_valid,
  output reg  [1:0]                    result_peak_cell,
  output reg  [1:0]                    result_peak_window,
  output reg  [$clog2(`PCA_HYPS)-1:0]  result_peak_slot,
  output reg  [31:0]                   result_peak_metric,

  // RESULT STREAM
  output reg  [63:0]                   m_axis_tdata,
  output reg                           m_axis_tvalid,
  output reg                           m_axis_tlast,
  input  wire                          m_axis_tready
);

  localparam HYPS = `PCA_HYPS;
  localparam CELLS = `PCA_CELLS;
  localparam SLOT_BITS = $clog2(HYPS);
  localparam DEPTH = `PCA_PEAK_CREDITS;
  localparam POINTER_BITS = $clog2(DEPTH);
  localparam FILL_BITS = $clog2(DEPTH + 1);
  localparam ENTRY_BITS = 38;    // tap, metric
  localparam [4:0] LAST_SLOT = HYPS - 1;
  localparam [3:0] TYPE_RESULT = 4'd8;

  genvar c;
  genvar position;

  // PEAK BUFFERS
  // The slice sends a peak only against a credit, so a buffer can never overflow.

  wire [ENTRY_BITS*CELLS*DEPTH-1:0] buffer;
  reg  [POINTER_BITS*CELLS-1:0]     write_pointer;
  reg  [POINTER_BITS*CELLS-1:0]     read_pointer;
  reg  [FILL_BITS*CELLS-1:0]        buffer_fill;
  wire [CELLS-1:0]                  pop;
  wire [CELLS-1:0]                  buffer_ready;

  generate
    for (c = 0; c < CELLS; c = c + 1) begin : gen_buffer
      wire [POINTER_BITS-1:0] write_at = write_pointer[POINTER_BITS*c +: POINTER_BITS];
      wire [POINTER_BITS-1:0] read_at = read_pointer[POINTER_BITS*c +: POINTER_BITS];
      wire [FILL_BITS-1:0]    fill = buffer_fill[FILL_BITS*c +: FILL_BITS];
      wire [FILL_BITS-1:0]    fill_after_push = fill + peak_valid[c];
      wire [FILL_BITS-1:0]    fill_after_pop = fill_after_push - 1'b1;

      for (position = 0; position < DEPTH; position = position + 1) begin : gen_entry
        wire entry_clk;
        reg  [ENTRY_BITS-1:0] entry;

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (peak_valid[c] & (write_at == position)),
          .reset       (1'b0),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= peak_data[38*c +: 38];
        end

        assign buffer[ENTRY_BITS*(DEPTH*c + position) +: ENTRY_BITS] = entry;
      end

      always @(posedge clk) begin
        if (reset) begin
          write_pointer[POINTER_BITS*c +: POINTER_BITS] <= {POINTER_BITS{1'b0}};
          read_pointer[POINTER_BITS*c +: POINTER_BITS] <= {POINTER_BITS{1'b0}};
          buffer_fill[FILL_BITS*c +: FILL_BITS] <= {FILL_BITS{1'b0}};
          peak_credit[c] <= 1'b0;
        end else begin
          if (peak_valid[c]) begin
            write_pointer[POINTER_BITS*c +: POINTER_BITS] <= write_at + 1'b1;
          end
          if (pop[c]) begin
            read_pointer[POINTER_BITS*c +: POINTER_BITS] <= read_at + 1'b1;
          end
          buffer_fill[FILL_BITS*c +: FILL_BITS] <= pop[c] ? fill_after_pop : fill_after_push;
          peak_credit[c] <= pop[c];
        end
      end

      assign buffer_ready[c] = fill != {FILL_BITS{1'b0}};
    end
  endgenerate

  // PACKET SEQUENCE
  // Per window, cells 0 to 3, each a header and then one beat a slot. A header
  // waits for the first peak of its cell, so no packet starts ahead of its data.
  reg [1:0]           output_cell;
  reg                 output_header;
  reg [4:0]           output_slot;     // as the result beat field
  reg [15:0]          window_number;
  reg                 window_step;

  wire [15:0] window_current = window_number + window_step;

  wire                    available = buffer_ready[output_cell];
  wire                    slot_last = output_slot == LAST_SLOT;

  // HEAD ENTRY
  // The entry at the head of the output cell's buffer is picked by a one-hot
  // register, one bit for each cell and position, that follows the output cell
  // and the read pointers one cycle ahead. A decoded select took 211 ps of wire
  // to its 118 loads on the routed top.
  localparam ENTRIES = CELLS * DEPTH;
  reg  [ENTRIES-1:0]    head_select;
  reg  [ENTRY_BITS-1:0] head;

  integer entry_index;
  always @(*) begin
    head = {ENTRY_BITS{1'b0}};
    for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin
      head = head | ({ENTRY_BITS{head_select[entry_index]}} & buffer[ENTRY_BITS*entry_index +: ENTRY_BITS]);
    end
  end

  wire [63:0] header_beat = {1'b1, 3'd0, TYPE_RESULT, 6'd0, output_cell, 32'd0, window_current};
  wire [63:0] result_beat = {11'd0, output_slot, 2'd0, send_candidate, 2'd0, head[37:0]};

  // NEXT BEAT
  // Everything that moves with a beat is prepared from registers.
  wire        header_next = ~output_header & slot_last;
  wire [1:0]  cell_next = header_next ? output_cell + 2'd1 : output_cell;
  wire [4:0]  slot_next = output_header ? output_slot : (slot_last ? 5'd0 : output_slot + 5'd1);
  wire        window_wrap = header_next & (output_cell == 2'd3);

  genvar pop_cell;

  wire [CELLS-1:0] pop_select;

  generate
    for (pop_cell = 0; pop_cell < CELLS; pop_cell = pop_cell + 1) begin : gen_pop
      assign pop_select[pop_cell] = available & ~output_header & (output_cell == pop_cell);
    end
  endgenerate

  // An abandoned window is passed over before any of its beats. Its flag is
  // current by the time a later window's peaks can arrive.
  wire window_skip = output_header & (output_cell == 2'd0) & window_abandoned[window_current[1:0]];
  wire ready_to_send = available & ~window_skip;

  // A beat is sent into the output stage whenever its skid entry is empty, a
  // registered condition, so that m_axis_tready reaches only the output stage.
  reg         skid_valid;
  wire        fire = ~skid_valid & ready_to_send;

  assign pop = {CELLS{~skid_valid}} & pop_select;
  assign send_cell = output_cell;

  always @(posedge clk) begin
    if (reset) begin
      output_cell <= 2'd0;
      output_header <= 1'b1;
      output_slot <= 5'd0;
    end else if (fire) begin
      output_cell <= cell_next;
      output_header <= header_next;
      output_slot <= slot_next;
    end
  end

  // The head after this cycle: the output cell after its step, and that cell's
  // read pointer after its pop.
  wire [1:0] cell_after = fire ? cell_next : output_cell;
  wire [POINTER_BITS-1:0] pointer_after =
    read_pointer[POINTER_BITS*cell_after +: POINTER_BITS] + pop[cell_after];

  always @(posedge clk) begin
    if (reset) begin
      head_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
    end else begin
      head_select <= {{(ENTRIES-1){1'b0}}, 1'b1} << {cell_after, pointer_after};
    end
  end

  // WINDOW NUMBER
  // The count steps one cycle after the last beat of cell 3 to keep it out of
  // the carry chain. A header in that cycle takes the new value.
  always @(posedge clk) begin
    if (reset) begin
      window_step <= 1'b0;
      window_number <= 16'd0;
      send_entry <= 2'd0;
    end else begin
      window_step <= (fire & window_wrap) | window_skip;
      window_number <= window_current;
      if (window_step) begin
        send_entry <= (send_entry == 2'd2) ? 2'd0 : send_entry + 2'd1;
      end
    end
  end

  // OUTPUT STAGE: REGISTER SLICE AND SKID ENTRY
  // The output registers load when they are empty or m_axis_tready is 1. A beat
  // sent while they hold a stalled beat waits in the skid entry, which then
  // stops further beats until it has moved into the output registers. A ready
  // that falls therefore loses no beat and repeats none, and only the output
  // registers and the skid flag see the port.
  wire [63:0] beat = output_header ? header_beat : result_beat;
  wire        beat_last = ~output_header & slot_last;
  wire        load = ~m_axis_tvalid | m_axis_tready;
  reg  [63:0] skid_data;
  reg         skid_last;

  always @(posedge clk) begin
    if (port_reset | reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= skid_valid | fire;
      end
      skid_valid <= skid_valid ? ~load : fire & ~load;
    end
  end

  // The skid entry takes every beat while it is empty; its flag says whether
  // the beat stayed.
  always @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= beat;
      skid_last <= beat_last;
    end
  end

  always @(posedge clk) begin
    if (port_reset | reset) begin
      m_axis_tdata <= 64'd0;
      m_axis_tlast <= 1'b0;
    end else if (load & (skid_valid | fire)) begin
      m_axis_tdata <= skid_valid ? skid_data : beat;
      m_axis_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  // PEAKS TO THE PRUNING UNIT
  // These registers also step the set history of a beat one cycle after it was
  // sent into the output stage.
  always @(posedge clk) begin
    if (reset) begin
      result_peak_valid <= 1'b0;
    end else begin
      result_peak_valid <= fire & ~output_header;
    end
  end

  always @(posedge clk) begin
    if (fire) begin
      result_peak_cell <= output_cell;
      result_peak_window <= window_current[1:0];
      result_peak_slot <= output_slot[SLOT_BITS-1:0];
      result_peak_metric <= head[31:0];
    end
  end

endmodule
