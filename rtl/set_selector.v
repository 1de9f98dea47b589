// Builds the next hypothesis set of one cell from its ranked old set, one slot a cycle.
`include "kernite_pca_config.vh"

module set_selector (
  input  wire                          clk,
  input  wire                          reset,

  // CONTROL
  input  wire                          start,
  input  wire                          copy,           // keep the old set as it stands
  input  wire [4:0]                    keep_count,
  output wire                          busy,
  output wire                          done,

  // OLD SET, ONE SLOT A CYCLE IN SLOT ORDER
  input  wire [5:0]                    old_candidate,
  input  wire [$clog2(`PCA_HYPS)-1:0]  old_rank,
  output wire                          old_advance,

  // NEW SET IN SLOT ORDER
  output reg                           append_valid,
  output reg  [5:0]                    append_candidate
);

  localparam HYPS = `PCA_HYPS;
  localparam SLOT_BITS = $clog2(HYPS);
  localparam COUNT_BITS = 5;       // as keep_count
  localparam [SLOT_BITS-1:0] LAST_SLOT = HYPS - 1;
  localparam [COUNT_BITS-1:0] FULL = HYPS;

  localparam [2:0] STATE_IDLE      = 3'd0;
  localparam [2:0] STATE_SCAN      = 3'd1;
  localparam [2:0] STATE_PREPARE   = 3'd2;
  localparam [2:0] STATE_KEEP      = 3'd3;
  localparam [2:0] STATE_CHOOSE    = 3'd4;
  localparam [2:0] STATE_NEIGHBOUR = 3'd5;
  localparam [2:0] STATE_REST      = 3'd6;

  // Above 16 slots the scan of the next cell runs ahead of the build of the
  // current one (SCAN AHEAD below), and the sections marked in turn apply only
  // up to 16 slots.
  localparam SCAN_AHEAD = HYPS > 16;

  integer index;

  // GRID NEIGHBOURS
  // Order: (d-1,q) (d+1,q) (d,q-1) (d,q+1) (d-1,q-1) (d-1,q+1) (d+1,q-1) (d+1,q+1).
  function automatic [5:0] neighbour;
    input [5:0] member;
    input [2:0] position;
    reg   [2:0] up;
    reg   [2:0] down;
    reg   [2:0] left;
    reg   [2:0] right;
    begin
      up = member[5:3] - 3'd1;
      down = member[5:3] + 3'd1;
      left = member[2:0] - 3'd1;
      right = member[2:0] + 3'd1;
      case (position)
        3'd0: neighbour = {up, member[2:0]};
        3'd1: neighbour = {down, member[2:0]};
        3'd2: neighbour = {member[5:3], left};
        3'd3: neighbour = {member[5:3], right};
        3'd4: neighbour = {up, left};
        3'd5: neighbour = {up, right};
        3'd6: neighbour = {down, left};
        default: neighbour = {down, right};
      endcase
    end
  endfunction

  function automatic [7:0] in_grid;
    input [5:0] member;
    reg         up;
    reg         down;
    reg         left;
    reg         right;
    begin
      up = member[5:3] != 3'd0;
      down = member[5:3] != 3'd7;
      left = member[2:0] != 3'd0;
      right = member[2:0] != 3'd7;
      in_grid = {down & right, down & left, up & right, up & left, right, left, down, up};
    end
  endfunction

  // STATE
  reg [2:0]            state;
  reg [SLOT_BITS-1:0]  scan_slot;
  reg [COUNT_BITS-1:0] rank_index;
  reg [COUNT_BITS-1:0] fill;
  reg [SLOT_BITS-1:0]  member_index;
  reg [5:0]            member_value;   // member at rank_index during STATE_KEEP
  reg [6*HYPS-1:0]     ranked;         // old set in rank order
  reg [63:0]           excluded;       // old members and neighbours taken
  reg [8*HYPS-1:0]     masks;          // neighbours each kept member adds
  reg [HYPS-1:0]       adding;         // kept members with neighbours still to add
  reg [7:0]            emitted;

  wire full = fill == FULL;

  generate
    if (!SCAN_AHEAD) begin : gen_flags_in_turn
      assign busy = state != STATE_IDLE;
      assign done = busy & full;
      assign old_advance = state == STATE_SCAN;
    end
  endgenerate

  // KEPT MEMBER LOOKUP
  wire [7:0] member_in_grid = in_grid(member_value);
  reg  [7:0] available;
  reg [63:0] claimed;

  always @(*) begin
    claimed = 64'd0;
    for (index = 0; index < 8; index = index + 1) begin
      available[index] = member_in_grid[index] & ~excluded[neighbour(member_value, index[2:0])];
      if (available[index]) begin
        claimed[neighbour(member_value, index[2:0])] = 1'b1;
      end
    end
  end

  // A copy ranks every slot in its own place and keeps them all.
  wire [SLOT_BITS-1:0]  rank_taken = copy ? scan_slot : old_rank;
  wire [COUNT_BITS-1:0] keep_taken = copy ? FULL : keep_count;

  wire [COUNT_BITS-1:0] next_rank = rank_index + 1'b1;
  wire                  keep_last = next_rank == keep_taken;
  wire [5:0]            next_member = (next_rank < HYPS) ? ranked[6*next_rank +: 6] : 6'd0;

  // NEIGHBOUR EMISSION
  wire [5:0] current_member = ranked[6*member_index +: 6];
  wire [7:0] pending = masks[8*member_index +: 8] & ~emitted;
  wire [7:0] lowest = pending & (~pending + 8'd1);
  wire       member_last = (pending & ~lowest) == 8'd0;

  reg [2:0] lowest_position;

  always @(*) begin
    lowest_position = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (lowest[index]) begin
        lowest_position = index[2:0];
      end
    end
  end

  wire [HYPS-1:0] members_left = adding & ~({{(HYPS-1){1'b0}}, 1'b1} << member_index);

  reg [SLOT_BITS-1:0] first_left;
  reg [SLOT_BITS-1:0] first_adding;

  always @(*) begin
    first_left = {SLOT_BITS{1'b0}};
    first_adding = {SLOT_BITS{1'b0}};
    for (index = HYPS - 1; index >= 0; index = index - 1) begin
      if (members_left[index]) begin
        first_left = index[SLOT_BITS-1:0];
      end
      if (adding[index]) begin
        first_adding = index[SLOT_BITS-1:0];
      end
    end
  end

  // APPEND
  always @(*) begin
    append_valid = 1'b0;
    append_candidate = member_value;
    if (~full) begin
      case (state)
        STATE_KEEP: begin
          append_valid = 1'b1;
          append_candidate = member_value;
        end
        STATE_NEIGHBOUR: begin
          append_valid = 1'b1;
          append_candidate = neighbour(current_member, lowest_position);
        end
        STATE_REST: begin
          append_valid = 1'b1;
          append_candidate = ranked[6*rank_index +: 6];
        end
        default: begin
        end
      endcase
    end
  end

  // SEQUENCE
  generate
    if (!SCAN_AHEAD) begin : gen_sequence_in_turn
      always @(posedge clk) begin
        if (reset) begin
          state <= STATE_IDLE;
        end else if (full & busy) begin
          state <= STATE_IDLE;
        end else begin
          case (state)
            STATE_IDLE: begin
              if (start) begin
                state <= STATE_SCAN;
              end
            end
            STATE_SCAN: begin
              if (scan_slot == LAST_SLOT) begin
                state <= STATE_PREPARE;
              end
            end
            STATE_PREPARE: begin
              state <= STATE_KEEP;
            end
            STATE_KEEP: begin
              if (keep_last) begin
                state <= STATE_CHOOSE;
              end
            end
            STATE_CHOOSE: begin
              if (adding != {HYPS{1'b0}}) begin
                state <= STATE_NEIGHBOUR;
              end else begin
                state <= STATE_REST;
              end
            end
            STATE_NEIGHBOUR: begin
              if (member_last & (members_left == {HYPS{1'b0}})) begin
                state <= STATE_REST;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  endgenerate

  // COUNTERS
  generate
    if (!SCAN_AHEAD) begin : gen_counters_in_turn
      always @(posedge clk) begin
        if (state == STATE_IDLE) begin
          scan_slot <= {SLOT_BITS{1'b0}};
          rank_index <= {COUNT_BITS{1'b0}};
          fill <= {COUNT_BITS{1'b0}};
        end else begin
          if (state == STATE_SCAN) begin
            scan_slot <= scan_slot + 1'b1;
          end
          if ((state == STATE_KEEP) | (state == STATE_REST)) begin
            rank_index <= next_rank;
          end
          if (append_valid) begin
            fill <= fill + 1'b1;
          end
        end
      end
    end
  endgenerate

  // OLD SET IN RANK ORDER
  // Decoded write enables, one per slot, keep every part-select constant.
  generate
    if (!SCAN_AHEAD) begin : gen_ranked_in_turn
      always @(posedge clk) begin
        for (index = 0; index < HYPS; index = index + 1) begin
          if ((state == STATE_SCAN) & (rank_taken == index[SLOT_BITS-1:0])) begin
            ranked[6*index +: 6] <= old_candidate;
          end
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (state == STATE_PREPARE) begin
      member_value <= ranked[5:0];
    end else if (state == STATE_KEEP) begin
      member_value <= next_member;
    end
  end

  // EXCLUDED CANDIDATES
  generate
    if (!SCAN_AHEAD) begin : gen_excluded_in_turn
      always @(posedge clk) begin
        if (state == STATE_IDLE) begin
          excluded <= 64'd0;
        end else if (state == STATE_SCAN) begin
          excluded[old_candidate] <= 1'b1;
        end else if (state == STATE_KEEP) begin
          excluded <= excluded | claimed;
        end
      end
    end
  endgenerate

  // NEIGHBOUR MASKS
  always @(posedge clk) begin
    for (index = 0; index < HYPS; index = index + 1) begin
      if ((state == STATE_KEEP) & (rank_index == index[COUNT_BITS-1:0])) begin
        masks[8*index +: 8] <= available;
      end
    end
  end

  always @(posedge clk) begin
    if (state == STATE_IDLE) begin
      adding <= {HYPS{1'b0}};
    end else if (state == STATE_KEEP) begin
      adding[rank_index[SLOT_BITS-1:0]] <= available != 8'd0;
    end else if ((state == STATE_NEIGHBOUR) & member_last) begin
      adding[member_index] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_CHOOSE) begin
      member_index <= first_adding;
      emitted <= 8'd0;
    end else if (state == STATE_NEIGHBOUR) begin
      if (member_last) begin
        member_index <= first_left;
        emitted <= 8'd0;
      end else begin
        emitted <= emitted | lowest;
      end
    end
  end

  // SCAN AHEAD
  // The next cell is scanned into registers of its own while the current one
  // is built, and its build starts at STATE_PREPARE once the build is idle.
  // A cell then takes HYPS + 4 cycles instead of 2 x HYPS + 4. Busy means that
  // the scan stage is taken, and only the build steps through the states.
  generate
    if (SCAN_AHEAD) begin : gen_scan_ahead
      reg                  scanning;
      reg                  waiting;          // a scanned set waits for the build
      reg [SLOT_BITS-1:0]  slot;
      reg [6*HYPS-1:0]     scanned_ranked;
      reg [63:0]           scanned_members;

      wire                 building = state != STATE_IDLE;
      wire                 take = waiting & ~building;
      wire                 scan_last = scanning & (slot == LAST_SLOT);
      wire [SLOT_BITS-1:0] slot_rank = copy ? slot : old_rank;

      assign busy = scanning | waiting;
      assign done = building & full;
      assign old_advance = scanning;

      // SCAN STAGE
      always @(posedge clk) begin
        if (reset) begin
          scanning <= 1'b0;
          waiting <= 1'b0;
        end else begin
          if (start) begin
            scanning <= 1'b1;
          end else if (scan_last) begin
            scanning <= 1'b0;
          end

          if (scan_last) begin
            waiting <= 1'b1;
          end else if (take) begin
            waiting <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (start) begin
          slot <= {SLOT_BITS{1'b0}};
        end else if (scanning) begin
          slot <= slot + 1'b1;
        end
      end

      always @(posedge clk) begin
        for (index = 0; index < HYPS; index = index + 1) begin
          if (scanning & (slot_rank == index[SLOT_BITS-1:0])) begin
            scanned_ranked[6*index +: 6] <= old_candidate;
          end
        end
      end

      always @(posedge clk) begin
        if (start) begin
          scanned_members <= 64'd0;
        end else if (scanning) begin
          scanned_members[old_candidate] <= 1'b1;
        end
      end

      // BUILD
      always @(posedge clk) begin
        if (state == STATE_IDLE) begin
          rank_index <= {COUNT_BITS{1'b0}};
          fill <= {COUNT_BITS{1'b0}};
        end else begin
          if ((state == STATE_KEEP) | (state == STATE_REST)) begin
            rank_index <= next_rank;
          end
          if (append_valid) begin
            fill <= fill + 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          state <= STATE_IDLE;
        end else if (full & building) begin
          state <= STATE_IDLE;
        end else begin
          case (state)
            STATE_IDLE: begin
              if (take) begin
                state <= STATE_PREPARE;
              end
            end
            STATE_PREPARE: begin
              state <= STATE_KEEP;
            end
            STATE_KEEP: begin
              if (keep_last) begin
                state <= STATE_CHOOSE;
              end
            end
            STATE_CHOOSE: begin
              if (adding != {HYPS{1'b0}}) begin
                state <= STATE_NEIGHBOUR;
              end else begin
                state <= STATE_REST;
              end
            end
            STATE_NEIGHBOUR: begin
              if (member_last & (members_left == {HYPS{1'b0}})) begin
                state <= STATE_REST;
              end
            end
            default: begin
            end
          endcase
        end
      end

      always @(posedge clk) begin
        if (take) begin
          ranked <= scanned_ranked;
        end
      end

      always @(posedge clk) begin
        if (take) begin
          excluded <= scanned_members;
        end else if (state == STATE_KEEP) begin
          excluded <= excluded | claimed;
        end
      end
    end
  endgenerate

endmodule
