module vu_window_dist (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_reset_n,
  input  logic         in_valid,
  input  logic [6:0]   in_chirp,
  input  logic [15:0]  in_walk,
  input  logic [255:0] in_data,
  output logic         win_reset_n,
  output logic         win_valid,
  output logic [6:0]   win_chirp,
  output logic [15:0]  win_walk,
  output logic [255:0] win_data
);

  logic dist_clk;

  vu_clock_gate u_dist_gate (
    .clk         (clk),
    .enable      (in_valid | win_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (dist_clk)
  );

  // keep stops synthesis from merging the four copies into one, each copy
  // must stay at its own channel mouth
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_valid <= 1'b0;
      win_chirp <= 7'd0;
    end else begin
      win_valid <= in_valid;
      win_chirp <= in_chirp;
    end
  end

  // the partition's copy of the reset pipeline's second stage, on the
  // free clock, so that rst_n leaves the mouth beside the window
  (* keep *)
  always_ff @(posedge clk) begin
    win_reset_n <= in_reset_n;
  end

  (* keep *)
  always_ff @(posedge dist_clk) begin
    win_walk <= in_walk;
    win_data <= in_data;
  end

endmodule
