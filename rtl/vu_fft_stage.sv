module vu_fft_stage #(
  parameter int WIDTH  = 21,
  parameter int DEPTH  = 64,
  parameter bit ROTATE = 1'b0,
  parameter bit SWAP   = 1'b0
) (
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    clk_enable,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    valid_in,
  input  logic [6:0]              index_in,
  input  logic signed [WIDTH-1:0] data_i_in,
  input  logic signed [WIDTH-1:0] data_q_in,
  output logic                    valid_out,
  output logic [6:0]              index_out,
  output logic signed [WIDTH:0]   data_i_out,
  output logic signed [WIDTH:0]   data_q_out
);

  localparam int SPAN = $clog2(DEPTH);

  logic                  second_half;
  logic                  rotate;
  logic                  swap;
  logic                  previous_frame;
  logic                  held_valid;
  logic signed [WIDTH:0] input_i;
  logic signed [WIDTH:0] input_q;
  logic signed [WIDTH:0] delayed_i;
  logic signed [WIDTH:0] delayed_q;
  logic signed [WIDTH:0] sum_i;
  logic signed [WIDTH:0] difference_i;
  logic signed [WIDTH:0] plus_q;
  logic signed [WIDTH:0] minus_q;
  logic signed [WIDTH:0] sum_q;
  logic signed [WIDTH:0] difference_q;
  logic signed [WIDTH:0] feedback_i;
  logic signed [WIDTH:0] feedback_q;
  logic signed [WIDTH:0] output_i;
  logic signed [WIDTH:0] output_q;

  // block control
  assign second_half = index_in[SPAN];
  assign previous_frame = index_in < 7'(DEPTH);

  // -j on the second half of the odd blocks of the previous stage. The previous
  // stage has already swapped I and Q of these words and the sign is chosen after
  // the adders, which keeps a multiplexer out of the delay-line loop.
  generate
    if (ROTATE) begin : g_rotate
      assign rotate = second_half & index_in[SPAN+1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end

    if (SWAP) begin : g_swap
      assign swap = ~index_in[SPAN] & index_in[SPAN-1];
    end else begin : g_keep
      assign swap = 1'b0;
    end
  endgenerate

  // butterfly
  assign input_i = (WIDTH+1)'(data_i_in);
  assign input_q = (WIDTH+1)'(data_q_in);

  assign sum_i = delayed_i + input_i;
  assign difference_i = delayed_i - input_i;
  assign plus_q = delayed_q + input_q;
  assign minus_q = delayed_q - input_q;
  assign sum_q = rotate ? minus_q : plus_q;
  assign difference_q = rotate ? plus_q : minus_q;

  assign feedback_i = second_half ? difference_i : input_i;
  assign feedback_q = second_half ? difference_q : input_q;

  // delay line
  generate
    if (DEPTH >= 32) begin : g_memory
      vu_fft_memory_delay #(
        .WIDTH (WIDTH + 1),
        .DEPTH (DEPTH)
      ) u_delay (
        .clk      (clk),
        .address  (index_in[SPAN-1:0]),
        .write_i  (feedback_i),
        .write_q  (feedback_q),
        .read_i   (delayed_i),
        .read_q   (delayed_q)
      );
    end else begin : g_register
      vu_fft_register_delay #(
        .WIDTH (WIDTH + 1),
        .DEPTH (DEPTH)
      ) u_delay (
        .clk         (clk),
        .free_clk    (free_clk),
        .clk_enable  (clk_enable),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write_i     (feedback_i),
        .write_q     (feedback_q),
        .read_i      (delayed_i),
        .read_q      (delayed_q)
      );
    end
  endgenerate

  // output register, I and Q swapped for words that the next stage turns by -j
  assign output_i = second_half ? sum_i : delayed_i;
  assign output_q = second_half ? sum_q : delayed_q;

  always_ff @(posedge clk) begin
    data_i_out <= swap ? output_q : output_i;
    data_q_out <= swap ? output_i : output_q;
  end

  // the first DEPTH words of a frame still carry the previous frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      held_valid <= 1'b0;
      index_out <= '0;
    end else begin
      valid_out <= previous_frame ? held_valid : valid_in;
      held_valid <= (index_in == 7'd127) ? valid_in : (held_valid & previous_frame);
      index_out <= index_in - 7'(DEPTH);
    end
  end

endmodule
