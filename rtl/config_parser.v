// Configuration packets to the control registers, the hypothesis table and the initial sets.
`include "kernite_pca_config.vh"

module config_parser (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,

  // FROM RECEIVER
  input  wire                   config_valid,
  input  wire                   config_commit,
  input  wire [1:0]             config_type,
  input  wire [1:0]             config_cell,
  input  wire [5:0]             config_candidate,
  input  wire [1:0]             config_beat,
  input  wire [47:0]            config_payload,
  output wire                   config_busy,

  // CONTROL REGISTERS
  output reg  [8:0]             window_length,
  output reg  [4:0]             keep_count,

  // INITIAL SETS
  output reg                    initial_write_valid,
  output reg  [1:0]             initial_write_cell,
  output wire [6*`PCA_HYPS-1:0] initial_write_set,

  // HYPOTHESIS TABLE
  output reg                    table_write_valid,
  output reg  [7:0]             table_write_address,
  output reg  [47:0]            table_write_data,
  input  wire                   table_write_ready
);

  localparam [1:0] TYPE_CONTROL = 2'd1;
  localparam [1:0] TYPE_TABLE   = 2'd2;
  localparam [1:0] TYPE_INITIAL = 2'd3;

  localparam SET_BEATS = (`PCA_HYPS + 7) / 8;
  localparam [4:0] LAST_SLOT = `PCA_HYPS - 1;
  localparam [4:0] KEEP_MAX = `PCA_HYPS;

  wire control_commit = config_commit & (config_type == TYPE_CONTROL);
  wire table_commit = config_commit & (config_type == TYPE_TABLE);
  wire set_commit = config_commit & (config_type == TYPE_INITIAL);
  wire set_beat = config_valid & (config_type == TYPE_INITIAL);

  // CONTROL PACKET
  wire [8:0] length_field = config_payload[8:0];
  wire [4:0] keep_field = config_payload[20:16];
  wire       length_ok = (length_field >= 9'd2) & (length_field <= 9'd256);
  wire       keep_ok = (keep_field >= 5'd1) & (keep_field <= KEEP_MAX);

  always @(posedge clk) begin
    if (reset) begin
      window_length <= 9'd8;
      keep_count <= 5'd4;
    end else if (control_commit & length_ok & keep_ok) begin
      window_length <= length_field;
      keep_count <= keep_field;
    end
  end

  // TABLE WRITE
  // The request is held, and the receiver stalls, until the table takes it.
  always @(posedge clk) begin
    if (reset) begin
      table_write_valid <= 1'b0;
    end else if (table_commit) begin
      table_write_valid <= 1'b1;
    end else if (table_write_ready) begin
      table_write_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (table_commit) begin
      table_write_address <= {config_cell, config_candidate};
      table_write_data <= config_payload;
    end
  end

  // INITIAL SET ASSEMBLY
  reg                   check_active;
  reg [4:0]             check_slot;
  reg [48*SET_BEATS-1:0] set_words;
  reg [63:0]            seen;
  wire                  payload_clk;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (set_beat | check_active),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // Decoded write enables, one per beat, keep every part-select constant.
  integer beat;

  always @(posedge payload_clk) begin
    for (beat = 0; beat < SET_BEATS; beat = beat + 1) begin
      if (set_beat & (config_beat == beat[1:0])) begin
        set_words[48*beat +: 48] <= config_payload;
      end
    end
  end

  assign initial_write_set = set_words[6*`PCA_HYPS-1:0];

  // DUPLICATE CHECK
  // One slot a cycle against a bitmap of the candidates seen so far. The
  // receiver stalls meanwhile, which costs HYPS cycles per initial-set packet.
  wire [5:0] check_candidate = set_words[6*check_slot +: 6];
  wire       duplicate = seen[check_candidate];
  wire       check_last = check_slot == LAST_SLOT;

  always @(posedge payload_clk) begin
    if (set_commit) begin
      seen <= 64'd0;
    end else if (check_active) begin
      seen[check_candidate] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      check_active <= 1'b0;
      initial_write_valid <= 1'b0;
    end else begin
      initial_write_valid <= check_active & ~duplicate & check_last;
      if (set_commit) begin
        check_active <= 1'b1;
      end else if (duplicate | check_last) begin
        check_active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (set_commit) begin
      check_slot <= 5'd0;
      initial_write_cell <= config_cell;
    end else if (check_active) begin
      check_slot <= check_slot + 5'd1;
    end
  end

  assign config_busy = table_write_valid | check_active | initial_write_valid;

endmodule
