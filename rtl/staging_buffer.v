// Two staging banks, one filled by the receiver while the other drains to the slices.
module staging_buffer (
  input  wire        clk,
  input  wire        reset,

  // RECEIVER SIDE
  input  wire        write_valid,
  input  wire        write_bank,
  input  wire [7:0]  write_address,
  input  wire [23:0] write_data,
  input  wire        close_valid,
  input  wire        close_bank,
  input  wire        close_window_first,
  input  wire        close_window_last,

  // DISTRIBUTOR SIDE
  input  wire        read_valid,
  input  wire        read_bank,
  input  wire [7:0]  read_address,
  input  wire        drain_valid,      // last read of the bank issued this cycle
  input  wire        drain_bank,
  output reg  [23:0] read_data,

  // BANK STATE
  output reg  [1:0]  bank_full,
  output reg  [1:0]  bank_window_first,
  output reg  [1:0]  bank_window_last
);

  // BANK PORTS
  // The receiver and the distributor never address the same bank in one
  // cycle, so the write simply takes the address mux when it is present.
  wire        write_bank_0 = write_valid & ~write_bank;
  wire        write_bank_1 = write_valid & write_bank;
  wire        read_bank_0 = read_valid & ~read_bank;
  wire        read_bank_1 = read_valid & read_bank;
  wire [31:0] word = {8'd0, write_data};
  wire [31:0] bank_0_read_data;
  wire [31:0] bank_1_read_data;

  sram_256x32 u_bank_0 (
    .clk        (clk),
    .enable     (write_bank_0 | read_bank_0),
    .write      (write_bank_0),
    .address    (write_bank_0 ? write_address : read_address),
    .write_data (word),
    .read_data  (bank_0_read_data)
  );

  sram_256x32 u_bank_1 (
    .clk        (clk),
    .enable     (write_bank_1 | read_bank_1),
    .write      (write_bank_1),
    .address    (write_bank_1 ? write_address : read_address),
    .write_data (word),
    .read_data  (bank_1_read_data)
  );

  // READ DATA REGISTER
  // Bank output is only valid in the cycle after a read, so it is captured then.
  reg read_pending;
  reg read_pending_bank;

  always @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_pending_bank <= read_bank;
  end

  always @(posedge clk) begin
    if (read_pending) begin
      read_data <= read_pending_bank ? bank_1_read_data[23:0] : bank_0_read_data[23:0];
    end
  end

  // BANK STATE
  always @(posedge clk) begin
    if (reset) begin
      bank_full <= 2'b00;
    end else begin
      if (close_valid) begin
        bank_full[close_bank] <= 1'b1;
      end
      if (drain_valid) begin
        bank_full[drain_bank] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      bank_window_first <= 2'b00;
      bank_window_last <= 2'b00;
    end else if (close_valid) begin
      bank_window_first[close_bank] <= close_window_first;
      bank_window_last[close_bank] <= close_window_last;
    end
  end

endmodule
