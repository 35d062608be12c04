module vu_fft_register_delay #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] write_i,
  input  logic signed [WIDTH-1:0] write_q,
  output logic signed [WIDTH-1:0] read_i,
  output logic signed [WIDTH-1:0] read_q
);

  logic signed [WIDTH-1:0] line_i [DEPTH];
  logic signed [WIDTH-1:0] line_q [DEPTH];

  always_ff @(posedge clk) begin
    line_i[0] <= write_i;
    line_q[0] <= write_q;
    for (int stage = 1; stage < DEPTH; stage++) begin
      line_i[stage] <= line_i[stage-1];
      line_q[stage] <= line_q[stage-1];
    end
  end

  assign read_i = line_i[DEPTH-1];
  assign read_q = line_q[DEPTH-1];

endmodule
