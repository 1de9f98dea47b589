// Candidate table of all four cells, shared by configuration writes and set-load reads.
module hypothesis_table (
  input  wire        clk,
  input  wire        reset,

  // CONFIGURATION WRITE
  input  wire        table_write_valid,
  input  wire [7:0]  table_write_address,   // cell x 64 + candidate
  input  wire [47:0] table_write_data,      // {r, f}
  output wire        table_write_ready,

  // SET-LOAD READ
  input  wire        table_read_request,
  input  wire [7:0]  table_read_address,
  input  wire        table_read_hold,       // reads of started windows remain
  output reg         table_read_valid,      // two cycles after the request
  output reg  [47:0] table_read_data
);

  // ARBITRATION
  // A write waits while the loads of a started window still have reads to make,
  // and the hold covers every read request, so a read never waits.
  assign table_write_ready = ~table_read_hold & ~reset;

  wire write_fire = table_write_valid & table_write_ready;
  wire access = write_fire | table_read_request;
  wire [7:0] address = write_fire ? table_write_address : table_read_address;

  // MEMORY
  wire [63:0] memory_read_data;   // bits 63:48 are written 0 and never read

  sram_256x64 u_memory (
    .clk        (clk),
    .enable     (access),
    .write      (write_fire),
    .address    (address),
    .write_data ({16'd0, table_write_data}),
    .read_data  (memory_read_data)
  );

  // READ DATA REGISTER
  // The macro output is only defined in the cycle after a read, so it is
  // captured then and nowhere else.
  reg read_issued;

  always @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      read_issued <= table_read_request & ~write_fire;
      table_read_valid <= read_issued;
    end
  end

  always @(posedge clk) begin
    if (read_issued) begin
      table_read_data <= memory_read_data[47:0];
    end
  end

endmodule
