module vu_fft_multiplier #(
  parameter int WIDTH  = 23,
  parameter int SPAN   = 32,
  parameter int STRIDE = 1,
  localparam int SHIFT = $clog2(SPAN)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    valid_in,
  input  logic [SHIFT+1:0]        index_early,
  input  logic [6:0]              index_in,
  input  logic signed [WIDTH-1:0] data_i_in,
  input  logic signed [WIDTH-1:0] data_q_in,
  output logic                    valid_out,
  output logic [6:0]              index_out,
  output logic signed [WIDTH-1:0] data_i_out,
  output logic signed [WIDTH-1:0] data_q_out
);

  localparam int OPERAND_WIDTH = WIDTH + 1;
  localparam int CHUNKS = (OPERAND_WIDTH + 7) / 8;
  localparam int TOP = OPERAND_WIDTH - 8 * (CHUNKS - 1);
  localparam int TOTAL_WIDTH = WIDTH + 14;

  logic [SHIFT-1:0]                position;
  logic [1:0]                      block;
  logic [6:0]                      exponent;
  logic signed [15:0]              cos_value;
  logic signed [15:0]              sin_value;
  logic signed [15:0]              cos_early;
  logic signed [15:0]              sin_early;
  logic signed [OPERAND_WIDTH-1:0] x_sum;
  logic signed [OPERAND_WIDTH-1:0] x_i;
  logic signed [OPERAND_WIDTH-1:0] x_q;
  logic signed [15:0]              w_cos;
  logic signed [15:0]              w_minus;
  logic signed [15:0]              w_plus;
  logic signed [8:0]               cos_low;
  logic signed [8:0]               cos_high;
  logic signed [8:0]               minus_low;
  logic signed [8:0]               minus_high;
  logic signed [8:0]               plus_low;
  logic signed [8:0]               plus_high;
  logic signed [8:0]               chunk_sum [CHUNKS];
  logic signed [8:0]               chunk_i [CHUNKS];
  logic signed [8:0]               chunk_q [CHUNKS];
  logic signed [16:0]              sum_cos_low [CHUNKS];
  logic signed [16:0]              sum_cos_high [CHUNKS];
  logic signed [16:0]              i_minus_low [CHUNKS];
  logic signed [16:0]              i_minus_high [CHUNKS];
  logic signed [16:0]              q_plus_low [CHUNKS];
  logic signed [16:0]              q_plus_high [CHUNKS];
  logic signed [24:0]              partial_i [CHUNKS];
  logic signed [24:0]              partial_q [CHUNKS];
  logic signed [TOTAL_WIDTH-1:0]   total_i;
  logic signed [TOTAL_WIDTH-1:0]   total_q;
  logic [3:0]                      valid_pipe;
  logic [6:0]                      index_pipe [4];

  // operands are at most 8 bits wide plus a sign, so 17 bits hold every product
  function automatic logic signed [16:0] multiply(input logic signed [8:0] a, input logic signed [8:0] b);
    return 17'(a) * 17'(b);
  endfunction

  // twiddle exponent n k, k in bit-reversed block order, looked up a cycle
  // ahead of its word so that the twiddle sums get a cycle of their own
  assign position = index_early[SHIFT-1:0];
  assign block = {index_early[SHIFT], index_early[SHIFT+1]};
  assign exponent = 7'(position * block * STRIDE);

  vu_fft_twiddle_rom u_rom (
    .exponent  (exponent),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  always_ff @(posedge clk) begin
    cos_early <= cos_value;
    sin_early <= sin_value;
  end

  // three real products: z_I = C (x_I + x_Q) - x_Q (C + S), z_Q = C (x_I + x_Q) + x_I (S - C)
  always_ff @(posedge clk) begin
    x_sum <= OPERAND_WIDTH'(data_i_in) + OPERAND_WIDTH'(data_q_in);
    x_i <= OPERAND_WIDTH'(data_i_in);
    x_q <= OPERAND_WIDTH'(data_q_in);
    w_cos <= cos_early;
    w_minus <= sin_early - cos_early;
    w_plus <= cos_early + sin_early;
  end

  // 8-bit chunks, unsigned below a signed top chunk
  assign cos_low = {1'b0, w_cos[7:0]};
  assign cos_high = {w_cos[15], w_cos[15:8]};
  assign minus_low = {1'b0, w_minus[7:0]};
  assign minus_high = {w_minus[15], w_minus[15:8]};
  assign plus_low = {1'b0, w_plus[7:0]};
  assign plus_high = {w_plus[15], w_plus[15:8]};

  generate
    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
      if (chunk < CHUNKS - 1) begin : g_low
        assign chunk_sum[chunk] = {1'b0, x_sum[8*chunk+7:8*chunk]};
        assign chunk_i[chunk] = {1'b0, x_i[8*chunk+7:8*chunk]};
        assign chunk_q[chunk] = {1'b0, x_q[8*chunk+7:8*chunk]};
      end else begin : g_top
        assign chunk_sum[chunk] = {{(9 - TOP){x_sum[OPERAND_WIDTH-1]}}, x_sum[OPERAND_WIDTH-1:8*chunk]};
        assign chunk_i[chunk] = {{(9 - TOP){x_i[OPERAND_WIDTH-1]}}, x_i[OPERAND_WIDTH-1:8*chunk]};
        assign chunk_q[chunk] = {{(9 - TOP){x_q[OPERAND_WIDTH-1]}}, x_q[OPERAND_WIDTH-1:8*chunk]};
      end

      // partial products
      always_ff @(posedge clk) begin
        sum_cos_low[chunk] <= multiply(chunk_sum[chunk], cos_low);
        sum_cos_high[chunk] <= multiply(chunk_sum[chunk], cos_high);
        i_minus_low[chunk] <= multiply(chunk_i[chunk], minus_low);
        i_minus_high[chunk] <= multiply(chunk_i[chunk], minus_high);
        q_plus_low[chunk] <= multiply(chunk_q[chunk], plus_low);
        q_plus_high[chunk] <= multiply(chunk_q[chunk], plus_high);
      end

      // sums per chunk, the rounding constant rides in chunk 0
      always_ff @(posedge clk) begin
        partial_i[chunk] <= 25'(sum_cos_low[chunk]) + (25'(sum_cos_high[chunk]) <<< 8)
                          - 25'(q_plus_low[chunk]) - (25'(q_plus_high[chunk]) <<< 8)
                          + ((chunk == 0) ? 25'sd8192 : 25'sd0);
        partial_q[chunk] <= 25'(sum_cos_low[chunk]) + (25'(sum_cos_high[chunk]) <<< 8)
                          + 25'(i_minus_low[chunk]) + (25'(i_minus_high[chunk]) <<< 8)
                          + ((chunk == 0) ? 25'sd8192 : 25'sd0);
      end
    end
  endgenerate

  // final sum, kept modulo 2^(WIDTH+14) since the result wraps to WIDTH bits
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      total_i = total_i + (TOTAL_WIDTH'(partial_i[chunk]) <<< (8 * chunk));
      total_q = total_q + (TOTAL_WIDTH'(partial_q[chunk]) <<< (8 * chunk));
    end
  end

  always_ff @(posedge clk) begin
    data_i_out <= total_i[TOTAL_WIDTH-1:14];
    data_q_out <= total_q[TOTAL_WIDTH-1:14];
  end

  // control travels beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        index_pipe[stage] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[2:0], valid_in};
      index_pipe[0] <= index_in;
      for (int stage = 1; stage < 4; stage++) begin
        index_pipe[stage] <= index_pipe[stage-1];
      end
    end
  end

  assign valid_out = valid_pipe[3];
  assign index_out = index_pipe[3];

endmodule
