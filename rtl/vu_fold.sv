module vu_fold #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         win_valid,
  input  logic [6:0]   win_chirp,
  input  logic [15:0]  win_walk,
  input  logic [255:0] win_data,
  input  logic [2:0]   cfg_fold,
  output logic         out_score_valid,
  output logic [31:0]  out_score,
  output logic         out_spec_valid,
  output logic [37:0]  out_spec
);

  // registers from the port register (E3) to the FFT input
  localparam int RESAMPLE_STAGES = 7;

  assign scan_out = '0;

  // port registers (E3), the registered rst_n is the internal reset

  logic         reset_n;
  logic         valid_e3;
  logic [6:0]   chirp_e3;
  logic [15:0]  walk_e3;
  logic [255:0] data_e3;
  logic [2:0]   fold;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    chirp_e3 <= win_chirp;
    walk_e3 <= win_walk;
    data_e3 <= win_data;
    fold <= cfg_fold;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= win_valid;
    end
  end

  // clock gates, one per section, open during reset

  logic resample_clk;
  logic fft_clk;
  logic score_clk;
  logic spectrum_clk;
  logic resample_busy;
  logic score_busy;
  logic spectrum_busy;
  logic [1:0] fft_frames;
  logic sample_valid;
  logic fft_valid;
  logic fft_enable;

  vu_clock_gate u_resample_gate (
    .clk         (clk),
    .enable      (~reset_n | valid_e3 | resample_busy),
    .test_enable (scan_en),
    .gated_clk   (resample_clk)
  );

  assign fft_enable = ~reset_n | sample_valid | fft_valid | (fft_frames != 2'd0);

  vu_clock_gate u_fft_gate (
    .clk         (clk),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  // the scorer's gate enable, which the scorer's total gate takes too
  logic score_enable;
  assign score_enable = ~reset_n | fft_valid | score_busy;

  vu_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  vu_clock_gate u_spectrum_gate (
    .clk         (clk),
    .enable      (~reset_n | fft_valid | spectrum_busy),
    .test_enable (scan_en),
    .gated_clk   (spectrum_clk)
  );

  // resampler

  logic signed [20:0] sample_i;
  logic signed [20:0] sample_q;

  vu_resampler #(
    .TAPS (TAPS)
  ) u_resampler (
    .clk       (resample_clk),
    .rst_n     (reset_n),
    .in_valid  (valid_e3),
    .in_chirp  (chirp_e3),
    .in_walk   (walk_e3),
    .in_lanes  (data_e3),
    .fold      (fold),
    .out_valid (sample_valid),
    .out_i     (sample_i),
    .out_q     (sample_q),
    .busy      (resample_busy)
  );

  // The FFT index is taken from the free-running chirp on the ungated clock, so
  // that it keeps counting while the resampler clock is stopped and a bin drains.

  logic [6:0] sample_index;

  always_ff @(posedge clk) begin
    sample_index <= chirp_e3 - 7'(RESAMPLE_STAGES - 1);
  end

  // FFT, its clock runs from the first sample of a bin to the last output word

  logic [6:0]         fft_bin;
  logic signed [27:0] fft_i;
  logic signed [27:0] fft_q;

  vu_fft u_fft (
    .clk         (fft_clk),
    .free_clk    (clk),
    .clk_enable  (fft_enable),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .in_valid  (sample_valid),
    .in_index  (sample_index),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .out_valid (fft_valid),
    .out_bin   (fft_bin),
    .out_i     (fft_i),
    .out_q     (fft_q)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_frames <= 2'd0;
    end else begin
      fft_frames <= fft_frames + 2'(sample_valid & (sample_index == 7'd0)) - 2'(fft_valid & (fft_bin == 7'd127));
    end
  end

  // scorer and spectrum buffer, both fed from the FFT output register

  vu_scorer u_scorer (
    .clk         (score_clk),
    .free_clk    (clk),
    .clk_enable  (score_enable),
    .test_enable (scan_en),
    .rst_n       (reset_n),
    .in_valid    (fft_valid),
    .in_bin      (fft_bin),
    .in_i        (fft_i),
    .in_q        (fft_q),
    .out_valid   (out_score_valid),
    .out_score   (out_score),
    .busy        (score_busy)
  );

  vu_spectrum_buffer u_spectrum_buffer (
    .clk       (spectrum_clk),
    .rst_n     (reset_n),
    .in_valid  (fft_valid),
    .in_bin    (fft_bin),
    .in_i      (fft_i),
    .in_q      (fft_q),
    .out_valid (out_spec_valid),
    .out_spec  (out_spec),
    .busy      (spectrum_busy)
  );

endmodule
