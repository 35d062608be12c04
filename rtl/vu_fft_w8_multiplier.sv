module vu_fft_w8_multiplier #(
  parameter int WIDTH = 27
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    valid_in,
  input  logic [6:0]              index_in,
  input  logic signed [WIDTH-1:0] data_i_in,
  input  logic signed [WIDTH-1:0] data_q_in,
  output logic                    valid_out,
  output logic [6:0]              index_out,
  output logic signed [WIDTH-1:0] data_i_out,
  output logic signed [WIDTH-1:0] data_q_out
);

  localparam int SUM_WIDTH = WIDTH + 2;
  localparam int PRODUCT_WIDTH = WIDTH + 8;

  logic [1:0]                      exponent;
  logic signed [SUM_WIDTH-1:0]     x_i;
  logic signed [SUM_WIDTH-1:0]     x_q;
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [SUM_WIDTH-1:0]     difference;
  logic signed [SUM_WIDTH-1:0]     negative_sum;
  logic signed [SUM_WIDTH-1:0]     negative_i;
  logic signed [SUM_WIDTH-1:0]     first;
  logic signed [SUM_WIDTH-1:0]     second;
  logic                            scale_a;
  logic signed [SUM_WIDTH-1:0]     first_b;
  logic signed [SUM_WIDTH-1:0]     second_b;
  logic signed [PRODUCT_WIDTH-1:0] first_five;
  logic signed [PRODUCT_WIDTH-1:0] second_five;
  logic                            scale_b;
  logic signed [WIDTH-1:0]         first_scaled;
  logic signed [WIDTH-1:0]         second_scaled;
  logic [2:0]                      valid_pipe;
  logic [6:0]                      index_pipe [3];

  // exponent n k3, k3 in bit-reversed block order
  assign exponent = index_in[0] ? {index_in[1], index_in[2]} : 2'd0;

  assign x_i = SUM_WIDTH'(data_i_in);
  assign x_q = SUM_WIDTH'(data_q_in);
  assign sum = x_i + x_q;
  assign difference = x_q - x_i;
  assign negative_sum = -x_i - x_q;
  assign negative_i = -x_i;

  // operands for the 181/256 scaling, or the result itself for exponents 0 and 2
  always_ff @(posedge clk) begin
    case (exponent)
      2'd0: begin
        first <= x_i;
        second <= x_q;
      end
      2'd1: begin
        first <= sum;
        second <= difference;
      end
      2'd2: begin
        first <= x_q;
        second <= negative_i;
      end
      default: begin
        first <= difference;
        second <= negative_sum;
      end
    endcase
    scale_a <= exponent[0];
  end

  // 181 x = 36 (5 x) + x
  always_ff @(posedge clk) begin
    first_b <= first;
    second_b <= second;
    first_five <= PRODUCT_WIDTH'(first) + (PRODUCT_WIDTH'(first) <<< 2);
    second_five <= PRODUCT_WIDTH'(second) + (PRODUCT_WIDTH'(second) <<< 2);
    scale_b <= scale_a;
  end

  assign first_scaled = WIDTH'(((first_five <<< 5) + (first_five <<< 2) + PRODUCT_WIDTH'(first_b) + PRODUCT_WIDTH'(128)) >>> 8);
  assign second_scaled = WIDTH'(((second_five <<< 5) + (second_five <<< 2) + PRODUCT_WIDTH'(second_b) + PRODUCT_WIDTH'(128)) >>> 8);

  always_ff @(posedge clk) begin
    data_i_out <= scale_b ? first_scaled : first_b[WIDTH-1:0];
    data_q_out <= scale_b ? second_scaled : second_b[WIDTH-1:0];
  end

  // control travels beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        index_pipe[stage] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[1:0], valid_in};
      index_pipe[0] <= index_in;
      for (int stage = 1; stage < 3; stage++) begin
        index_pipe[stage] <= index_pipe[stage-1];
      end
    end
  end

  assign valid_out = valid_pipe[2];
  assign index_out = index_pipe[2];

endmodule
