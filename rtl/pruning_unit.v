// Decides the hypothesis set of every cell at each window start and loads it into the slices.
`include "kernite_pca_config.vh"

module pruning_unit (
  input  wire                          clk,
  input  wire                          reset,
  input  wire                          scan_en,

  // WINDOWS AND CONFIGURATION
  input  wire                          window_start,
  input  wire                          window_abandon,
  output wire                          window_hold,
  output reg  [3:0]                    window_abandoned,     // per window number modulo 4
  input  wire [4:0]                    keep_count,
  input  wire                          initial_write_valid,
  input  wire [1:0]                    initial_write_cell,
  input  wire [6*`PCA_HYPS-1:0]        initial_write_set,

  // PEAKS AS SENT
  input  wire                          result_peak_valid,
  input  wire [1:0]                    result_peak_cell,
  input  wire [1:0]                    result_peak_window,
  input  wire [$clog2(`PCA_HYPS)-1:0]  result_peak_slot,
  input  wire [31:0]                   result_peak_metric,

  // CANDIDATE OF THE RESULT BEAT BEING SENT
  input  wire [1:0]                    send_cell,
  input  wire [1:0]                    send_entry,           // window number modulo 3
  output wire [5:0]                    send_candidate,

  // TABLE READ
  output reg                           table_read_request,
  output reg  [7:0]                    table_read_address,
  output wire                          table_read_hold,
  input  wire                          table_read_valid,
  input  wire [47:0]                   table_read_data,

  // SET LOADS
  input  wire [`PCA_CELLS-1:0]         hyp_credit,
  output reg  [`PCA_CELLS-1:0]         hyp_valid,
  output reg  [16*`PCA_CELLS-1:0]      hyp_data
);

  localparam HYPS = `PCA_HYPS;
  localparam CELLS = `PCA_CELLS;
  localparam SLOT_BITS = $clog2(HYPS);
  localparam SET_BITS = 6 * HYPS;
  localparam ENTRIES = 3 * CELLS;
  localparam [SLOT_BITS-1:0] LAST_SLOT = HYPS - 1;

  integer cell_index;
  genvar c;

  // WINDOW COUNT
  // Sets are kept for the windows w, w-1 and w-2 in history entry 3 x cell + (w mod 3).
  // The receiver holds the first packet of a window until the sets of the window
  // before it are chosen and loaded, so a start never finds entry w-3 still in use.
  reg [1:0] window_index;    // newest window modulo 3
  reg [1:0] window_low;      // newest window modulo 4
  reg       window_opened;
  reg [4:0] window_keep;

  wire [1:0] next_index = (window_index == 2'd2) ? 2'd0 : window_index + 2'd1;
  wire [1:0] old_index = next_index;

  always @(posedge clk) begin
    if (reset) begin
      window_index <= 2'd2;
      window_low <= 2'd3;
      window_opened <= 1'b0;
    end else begin
      window_opened <= window_start;
      if (window_start) begin
        window_index <= next_index;
        window_low <= window_low + 2'd1;
      end
    end
  end

  // The decision waits one cycle after the start so that a configuration
  // committed in the start cycle still counts for the new window.
  always @(posedge clk) begin
    if (window_opened) begin
      window_keep <= keep_count;
    end
  end

  // ABANDONED WINDOWS
  // A start marks the window before it and clears the flag of the window after
  // it, which no reader can still need, so every flag in use is current.
  integer flag_index;

  always @(posedge clk) begin
    if (reset) begin
      window_abandoned <= 4'd0;
    end else begin
      for (flag_index = 0; flag_index < 4; flag_index = flag_index + 1) begin
        if (window_start & (window_low == flag_index[1:0])) begin
          window_abandoned[flag_index] <= window_abandon;
        end else if (window_start & (window_low + 2'd2 == flag_index[1:0])) begin
          window_abandoned[flag_index] <= 1'b0;
        end
      end
    end
  end

  // An abandoned window w hands its set on, so S(w+2) is chosen as a copy of S(w).
  wire window_copy = window_abandoned[window_low ^ 2'd2];

  // INITIAL SETS
  wire [SET_BITS*CELLS-1:0] initial_sets;
  wire [SET_BITS-1:0]       identity_set;    // slot s runs candidate s

  genvar s;

  generate
    for (s = 0; s < HYPS; s = s + 1) begin : gen_identity
      assign identity_set[6*s +: 6] = s;
    end

    for (c = 0; c < CELLS; c = c + 1) begin : gen_initial
      wire initial_write = initial_write_valid & (initial_write_cell == c);
      wire initial_clk;
      reg  [SET_BITS-1:0] initial_set;

      clock_gate u_initial_gate (
        .clk         (clk),
        .enable      (initial_write),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (initial_clk)
      );

      always @(posedge initial_clk) begin
        if (reset) begin
          initial_set <= identity_set;
        end else begin
          initial_set <= initial_write_set;
        end
      end

      assign initial_sets[SET_BITS*c +: SET_BITS] = initial_set;
    end
  endgenerate

  // RESTART COUNT
  reg [2*CELLS-1:0] restart_count;
  wire [CELLS-1:0]  restart;

  generate
    for (c = 0; c < CELLS; c = c + 1) begin : gen_restart
      assign restart[c] = restart_count[2*c +: 2] != 2'd0;

      always @(posedge clk) begin
        if (reset) begin
          restart_count[2*c +: 2] <= 2'd2;
        end else if (initial_write_valid & (initial_write_cell == c)) begin
          restart_count[2*c +: 2] <= 2'd2;
        end else if (window_opened & restart[c]) begin
          restart_count[2*c +: 2] <= restart_count[2*c +: 2] - 2'd1;
        end
      end
    end
  endgenerate

  // SELECTION
  // One selector serves the four cells. Above 16 slots, choosing them one after
  // another and then loading the last set ends after the slices could start
  // the window, so the selector scans the next cell while it builds the
  // current one (SCAN AHEAD below). Otherwise engine_cell is the cell both
  // scanned and built.
  localparam SCAN_AHEAD = HYPS > 16;

  reg  [1:0]           engine_cell;
  wire [CELLS-1:0]     rank_ready;
  wire [SLOT_BITS-1:0] rank_head;
  wire                 selector_busy;
  wire                 selector_done;
  wire                 old_advance;
  wire                 append_valid;
  wire [5:0]           append_candidate;
  reg  [CELLS-1:0]     prune_pending;
  reg  [1:0]           chosen_cell;

  wire [CELLS-1:0] prune_ready;

  generate
    if (SCAN_AHEAD) begin : gen_ready_ahead
      assign prune_ready = prune_pending & ~gen_scan_ahead.scan_started & (rank_ready | {CELLS{window_copy}});
    end else begin : gen_ready_in_turn
      assign prune_ready = prune_pending & (rank_ready | {CELLS{window_copy}});
    end
  endgenerate

  wire             engine_start = ~selector_busy & (prune_ready != {CELLS{1'b0}});

  always @(*) begin
    chosen_cell = 2'd0;
    for (cell_index = CELLS - 1; cell_index >= 0; cell_index = cell_index - 1) begin
      if (prune_ready[cell_index]) begin
        chosen_cell = cell_index[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      engine_cell <= 2'd0;
    end else if (engine_start) begin
      engine_cell <= chosen_cell;
    end
  end

  peak_ranker u_peak_ranker (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .result_peak_valid  (result_peak_valid),
    .result_peak_cell   (result_peak_cell),
    .result_peak_window (result_peak_window),
    .result_peak_slot   (result_peak_slot),
    .result_peak_metric (result_peak_metric),
    .abandon_valid      (window_start & window_abandon),
    .abandon_window     (window_low),
    .rank_window        (window_low),
    .rank_ready         (rank_ready),
    .rank_cell          (engine_cell),
    .rank_advance       (old_advance),
    .rank_head          (rank_head)
  );

  wire [5:0] old_candidate;

  set_selector u_set_selector (
    .clk              (clk),
    .reset            (reset),
    .start            (engine_start),
    .copy             (window_copy),
    .keep_count       (window_keep),
    .busy             (selector_busy),
    .done             (selector_done),
    .old_candidate    (old_candidate),
    .old_rank         (rank_head),
    .old_advance      (old_advance),
    .append_valid     (append_valid),
    .append_candidate (append_candidate)
  );

  // LOAD ISSUE
  // Cell c may read the table in every fourth cycle, which gives its three
  // beats a slot and one idle cycle on its set-load port.
  reg  [1:0]                 load_phase;
  reg  [CELLS-1:0]           load_pending;
  reg  [CELLS-1:0]           set_ready;
  reg  [CELLS-1:0]           load_active;
  reg  [CELLS-1:0]           set_credit;
  reg  [SLOT_BITS*CELLS-1:0] load_slot;
  wire [CELLS-1:0]           load_issue;
  wire [6*ENTRIES-1:0]       history_head;
  wire [6*ENTRIES-1:0]       history_next;

  generate
    for (c = 0; c < CELLS; c = c + 1) begin : gen_issue
      assign load_issue[c] = (load_phase == c) & load_pending[c] & set_ready[c] & (load_active[c] | set_credit[c]);
    end
  endgenerate

  wire [5:0] load_candidate = history_head[6*(3*load_phase + window_index) +: 6];

  always @(posedge clk) begin
    if (reset) begin
      load_phase <= 2'd0;
      table_read_request <= 1'b0;
    end else begin
      load_phase <= load_phase + 2'd1;
      table_read_request <= load_issue != {CELLS{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (load_issue != {CELLS{1'b0}}) begin
      table_read_address <= {load_phase, load_candidate};
    end
  end

  assign table_read_hold = (load_pending != {CELLS{1'b0}}) | table_read_request;
  assign window_hold = (load_pending != {CELLS{1'b0}}) | (prune_pending != {CELLS{1'b0}});

  // SET STATUS PER CELL
  generate
    for (c = 0; c < CELLS; c = c + 1) begin : gen_status
      wire selected_done;

      if (SCAN_AHEAD) begin : gen_done_ahead
        assign selected_done = selector_done & (gen_scan_ahead.built_cell == c);
      end else begin : gen_done_in_turn
        assign selected_done = selector_done & (engine_cell == c);
      end

      wire load_last = load_issue[c] & (load_slot[SLOT_BITS*c +: SLOT_BITS] == LAST_SLOT);

      always @(posedge clk) begin
        if (reset) begin
          prune_pending[c] <= 1'b0;
          set_ready[c] <= 1'b0;
          load_pending[c] <= 1'b0;
          load_active[c] <= 1'b0;
          load_slot[SLOT_BITS*c +: SLOT_BITS] <= {SLOT_BITS{1'b0}};
        end else begin
          if (window_opened) begin
            prune_pending[c] <= ~restart[c];
          end else if (selected_done) begin
            prune_pending[c] <= 1'b0;
          end

          if (window_opened) begin
            set_ready[c] <= restart[c];
          end else if (selected_done) begin
            set_ready[c] <= 1'b1;
          end else if (load_last) begin
            set_ready[c] <= 1'b0;
          end

          if (window_start) begin
            load_pending[c] <= 1'b1;
          end else if (load_last) begin
            load_pending[c] <= 1'b0;
          end

          if (load_issue[c]) begin
            load_active[c] <= ~load_last;
            load_slot[SLOT_BITS*c +: SLOT_BITS] <= load_last ? {SLOT_BITS{1'b0}} : load_slot[SLOT_BITS*c +: SLOT_BITS] + 1'b1;
          end
        end
      end

      // One credit after reset, returned when the slice takes a set into use.
      always @(posedge clk) begin
        if (reset) begin
          set_credit[c] <= 1'b1;
        end else if (hyp_credit[c]) begin
          set_credit[c] <= 1'b1;
        end else if (load_issue[c] & ~load_active[c]) begin
          set_credit[c] <= 1'b0;
        end
      end
    end
  endgenerate

  // SET HISTORY
  // Every entry is a ring of slots read at its head. Only one user steps an
  // entry at a time: the formatter, the selection or the load, and each steps
  // it through all slots, so the entry ends in slot order again. The formatter
  // steps the entry of a window as it sends the window's result beats, in the
  // cycle after each beat moved (the peak register), so that the late output
  // ready reaches no clock gate here. The send entry still names the beat's
  // window in that cycle, because the window count steps one cycle later.
  genvar k;

  generate
    for (c = 0; c < CELLS; c = c + 1) begin : gen_history_cell
      for (k = 0; k < 3; k = k + 1) begin : gen_history
        wire entry_load = window_opened & restart[c] & (window_index == k);
        wire entry_append;

        if (SCAN_AHEAD) begin : gen_append_ahead
          assign entry_append = append_valid & (gen_scan_ahead.built_cell == c) & (window_index == k);
        end else begin : gen_append_in_turn
          assign entry_append = append_valid & (engine_cell == c) & (window_index == k);
        end

        wire entry_scan = old_advance & (engine_cell == c) & (old_index == k);
        wire entry_issue = load_issue[c] & (window_index == k);
        wire entry_send = result_peak_valid & (result_peak_cell == c) & (send_entry == k);
        wire entry_step = entry_append | entry_scan | entry_issue | entry_send;
        wire history_clk;
        reg  [SET_BITS-1:0] slots;

        wire [5:0] entry_tail = entry_append ? append_candidate : slots[5:0];

        clock_gate u_history_gate (
          .clk         (clk),
          .enable      (entry_load | entry_step),
          .reset       (1'b0),
          .test_enable (scan_en),
          .gated_clk   (history_clk)
        );

        always @(posedge history_clk) begin
          if (entry_load) begin
            slots <= initial_sets[SET_BITS*c +: SET_BITS];
          end else begin
            slots <= {entry_tail, slots[SET_BITS-1:6]};
          end
        end

        assign history_head[6*(3*c + k) +: 6] = slots[5:0];
        assign history_next[6*(3*c + k) +: 6] = slots[11:6];
      end
    end
  endgenerate

  assign old_candidate = history_head[6*(3*engine_cell + old_index) +: 6];

  // A result beat that follows another of its cell finds the step of the
  // last one still pending and reads the slot after the head. A header beat
  // uses no candidate, so the cell of the pending step needs no compare.
  wire [5:0] send_head = history_head[6*(3*send_cell + send_entry) +: 6];
  wire [5:0] send_next = history_next[6*(3*send_cell + send_entry) +: 6];

  assign send_candidate = result_peak_valid ? send_next : send_head;

  // SCAN AHEAD
  // The selector's scan stage takes a cell (engine_cell) while the build works
  // on the one scanned before (built_cell). The stage empties in the cycle
  // after its set enters the build, so the engine cell of that cycle is the
  // one being built. A cell whose scan has started is not chosen again.
  generate
    if (SCAN_AHEAD) begin : gen_scan_ahead
      reg [1:0]       built_cell;
      reg [CELLS-1:0] scan_started;

      always @(posedge clk) begin
        if (~selector_busy) begin
          built_cell <= engine_cell;
        end
      end

      always @(posedge clk) begin
        if (reset | window_opened) begin
          scan_started <= {CELLS{1'b0}};
        end else if (engine_start) begin
          scan_started[chosen_cell] <= 1'b1;
        end
      end
    end
  endgenerate

  // SET-LOAD BEATS
  // Read data comes back two cycles after the request register. Beat 0 holds
  // f[15:0], beat 1 {r[7:0], f[23:16]} and beat 2 r[23:8], which is the table
  // word in 16-bit pieces from the bottom.
  reg [1:0] issued_cell;
  reg [1:0] return_cell;

  always @(posedge clk) begin
    if (reset) begin
      issued_cell <= 2'd0;
      return_cell <= 2'd0;
    end else begin
      issued_cell <= table_read_address[7:6];
      return_cell <= issued_cell;
    end
  end

  reg [32*CELLS-1:0] hyp_rest;
  reg [2*CELLS-1:0]  hyp_beats;

  generate
    for (c = 0; c < CELLS; c = c + 1) begin : gen_beats
      wire returned = table_read_valid & (return_cell == c);

      always @(posedge clk) begin
        if (reset) begin
          hyp_valid[c] <= 1'b0;
          hyp_beats[2*c +: 2] <= 2'd0;
        end else if (returned) begin
          hyp_valid[c] <= 1'b1;
          hyp_beats[2*c +: 2] <= 2'd2;
        end else if (hyp_beats[2*c +: 2] != 2'd0) begin
          hyp_valid[c] <= 1'b1;
          hyp_beats[2*c +: 2] <= hyp_beats[2*c +: 2] - 2'd1;
        end else begin
          hyp_valid[c] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (returned) begin
          hyp_data[16*c +: 16] <= table_read_data[15:0];
          hyp_rest[32*c +: 32] <= table_read_data[47:16];
        end else if (hyp_beats[2*c +: 2] != 2'd0) begin
          hyp_data[16*c +: 16] <= hyp_rest[32*c +: 16];
          hyp_rest[32*c +: 32] <= {16'd0, hyp_rest[32*c + 16 +: 16]};
        end
      end
    end
  endgenerate

endmodule
