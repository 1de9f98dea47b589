// Tap buffer that returns one credit for every tap it hands on.
`include "kernite_pca_config.vh"

module tap_fifo (
  input  wire        clk,
  input  wire        reset,
  input  wire        write,
  input  wire [26:0] write_data,
  input  wire        read,
  output wire        head_valid,
  output wire [26:0] head_data,
  output reg         credit
);

  localparam DEPTH = `PCA_TAP_CREDITS;
  // Pointers wrap by overflow, so DEPTH must be a power of two.
  localparam POINTER_BITS = $clog2(DEPTH);

  reg [26:0]             entry [0:DEPTH-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS:0]   fill;

  assign head_valid = (fill != 0);
  assign head_data = entry[read_pointer];

  // STORAGE
  // The top sends only against a credit, so a write never finds the buffer full.
  always @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_data;
    end
  end

  // POINTERS AND CREDIT
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 0;
      read_pointer <= 0;
      fill <= 0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + write - read;
      credit <= read;
    end
  end

endmodule
