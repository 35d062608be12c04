module vu_fft_memory_delay #(
  parameter int WIDTH = 22,
  parameter int DEPTH = 64
) (
  input  logic                            clk,
  input  logic [$clog2(DEPTH)-1:0]        address,
  input  logic signed [WIDTH-1:0]         write_i,
  input  logic signed [WIDTH-1:0]         write_q,
  output logic signed [WIDTH-1:0]         read_i,
  output logic signed [WIDTH-1:0]         read_q
);

  logic [$clog2(DEPTH)-1:0] read_address;

  // reading one entry ahead of the write, with the registered read, gives exactly DEPTH cycles
  assign read_address = address + 1'b1;

  generate
    if (DEPTH == 64) begin : g_depth64
      logic [63-2*WIDTH:0] unused_bits;

      vu_ram_64x64 u_ram (
        .clk           (clk),
        .write_enable  (1'b1),
        .write_address (address),
        .write_data    ({{(64 - 2 * WIDTH){1'b0}}, write_i, write_q}),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     ({unused_bits, read_i, read_q})
      );
    end else begin : g_depth32
      vu_ram_32x46 u_ram (
        .clk           (clk),
        .write_enable  (1'b1),
        .write_address (address),
        .write_data    ({write_i, write_q}),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     ({read_i, read_q})
      );
    end
  endgenerate

endmodule
