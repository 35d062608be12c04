module vu_fft (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               clk_enable,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic [6:0]         in_index,
  input  logic signed [20:0] in_i,
  input  logic signed [20:0] in_q,
  output logic               out_valid,
  output logic [6:0]         out_bin,
  output logic signed [27:0] out_i,
  output logic signed [27:0] out_q
);

  logic               input_valid;
  logic [6:0]         input_index;
  logic signed [20:0] input_i;
  logic signed [20:0] input_q;

  logic               valid1;
  logic [6:0]         index1;
  logic signed [21:0] data1_i;
  logic signed [21:0] data1_q;
  logic               valid2;
  logic [6:0]         index2;
  logic signed [22:0] data2_i;
  logic signed [22:0] data2_q;
  logic [6:0]         index2_next;
  logic               valid2w;
  logic [6:0]         index2w;
  logic signed [22:0] data2w_i;
  logic signed [22:0] data2w_q;
  logic               valid3;
  logic [6:0]         index3;
  logic signed [23:0] data3_i;
  logic signed [23:0] data3_q;
  logic               valid4;
  logic [6:0]         index4;
  logic signed [24:0] data4_i;
  logic signed [24:0] data4_q;
  logic [4:0]         index4_next;
  logic               valid4w;
  logic [6:0]         index4w;
  logic signed [24:0] data4w_i;
  logic signed [24:0] data4w_q;
  logic               valid5;
  logic [6:0]         index5;
  logic signed [25:0] data5_i;
  logic signed [25:0] data5_q;
  logic               valid6;
  logic [6:0]         index6;
  logic signed [26:0] data6_i;
  logic signed [26:0] data6_q;
  logic               valid6w;
  logic [6:0]         index6w;
  logic signed [26:0] data6w_i;
  logic signed [26:0] data6w_q;
  logic [6:0]         index7;

  // input register, a frame counts only if it is valid from index 0 on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_index <= '0;
    end else begin
      input_valid <= in_valid & ((in_index == 7'd0) | input_valid);
      input_index <= in_index;
    end
  end

  always_ff @(posedge clk) begin
    input_i <= in_i;
    input_q <= in_q;
  end

  // radix-4 step 1
  vu_fft_stage #(.WIDTH(21), .DEPTH(64), .ROTATE(1'b0), .SWAP(1'b1)) u_stage1 (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (input_valid),
    .index_in    (input_index),
    .data_i_in   (input_i),
    .data_q_in   (input_q),
    .valid_out   (valid1),
    .index_out   (index1),
    .data_i_out  (data1_i),
    .data_q_out  (data1_q)
  );

  vu_fft_stage #(.WIDTH(22), .DEPTH(32), .ROTATE(1'b1), .SWAP(1'b0)) u_stage2 (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid1),
    .index_in    (index1),
    .data_i_in   (data1_i),
    .data_q_in   (data1_q),
    .valid_out   (valid2),
    .index_out   (index2),
    .data_i_out  (data2_i),
    .data_q_out  (data2_q)
  );

  // a stage delivers next the word of its input index less its delay
  assign index2_next = index1 - 7'd32;

  vu_fft_multiplier #(.WIDTH(23), .SPAN(32), .STRIDE(1)) u_twiddle2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_in    (valid2),
    .index_early (index2_next),
    .index_in    (index2),
    .data_i_in   (data2_i),
    .data_q_in   (data2_q),
    .valid_out   (valid2w),
    .index_out   (index2w),
    .data_i_out  (data2w_i),
    .data_q_out  (data2w_q)
  );

  // radix-4 step 2, W_32 taken from the W_128 table at four times the exponent
  vu_fft_stage #(.WIDTH(23), .DEPTH(16), .ROTATE(1'b0), .SWAP(1'b1)) u_stage3 (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid2w),
    .index_in    (index2w),
    .data_i_in   (data2w_i),
    .data_q_in   (data2w_q),
    .valid_out   (valid3),
    .index_out   (index3),
    .data_i_out  (data3_i),
    .data_q_out  (data3_q)
  );

  vu_fft_stage #(.WIDTH(24), .DEPTH(8), .ROTATE(1'b1), .SWAP(1'b0)) u_stage4 (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid3),
    .index_in    (index3),
    .data_i_in   (data3_i),
    .data_q_in   (data3_q),
    .valid_out   (valid4),
    .index_out   (index4),
    .data_i_out  (data4_i),
    .data_q_out  (data4_q)
  );

  assign index4_next = index3[4:0] - 5'd8;

  vu_fft_multiplier #(.WIDTH(25), .SPAN(8), .STRIDE(4)) u_twiddle4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_in    (valid4),
    .index_early (index4_next),
    .index_in    (index4),
    .data_i_in   (data4_i),
    .data_q_in   (data4_q),
    .valid_out   (valid4w),
    .index_out   (index4w),
    .data_i_out  (data4w_i),
    .data_q_out  (data4w_q)
  );

  // radix-4 step 3
  vu_fft_stage #(.WIDTH(25), .DEPTH(4), .ROTATE(1'b0), .SWAP(1'b1)) u_stage5 (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid4w),
    .index_in    (index4w),
    .data_i_in   (data4w_i),
    .data_q_in   (data4w_q),
    .valid_out   (valid5),
    .index_out   (index5),
    .data_i_out  (data5_i),
    .data_q_out  (data5_q)
  );

  vu_fft_stage #(.WIDTH(26), .DEPTH(2), .ROTATE(1'b1), .SWAP(1'b0)) u_stage6 (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid5),
    .index_in    (index5),
    .data_i_in   (data5_i),
    .data_q_in   (data5_q),
    .valid_out   (valid6),
    .index_out   (index6),
    .data_i_out  (data6_i),
    .data_q_out  (data6_q)
  );

  vu_fft_w8_multiplier #(.WIDTH(27)) u_twiddle6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid_in   (valid6),
    .index_in   (index6),
    .data_i_in  (data6_i),
    .data_q_in  (data6_q),
    .valid_out  (valid6w),
    .index_out  (index6w),
    .data_i_out (data6w_i),
    .data_q_out (data6w_q)
  );

  // radix-2 step, its register drives the outputs
  // word 0 of a frame leaves 146 cycles after its index 0 arrives, and the other
  // 127 words follow on consecutive cycles
  vu_fft_stage #(.WIDTH(27), .DEPTH(1), .ROTATE(1'b0), .SWAP(1'b0)) u_stage7 (
    .clk         (clk),
    .free_clk    (free_clk),
    .clk_enable  (clk_enable),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_in    (valid6w),
    .index_in    (index6w),
    .data_i_in   (data6w_i),
    .data_q_in   (data6w_q),
    .valid_out   (out_valid),
    .index_out   (index7),
    .data_i_out  (out_i),
    .data_q_out  (out_q)
  );

  // word p of a frame holds X[k] with k the bit reversal of p
  assign out_bin = {index7[0], index7[1], index7[2], index7[3], index7[4], index7[5], index7[6]};

endmodule
