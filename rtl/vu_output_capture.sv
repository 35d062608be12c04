module vu_output_capture (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_score_valid,
  input  logic [31:0] in_score,
  input  logic        in_spec_valid,
  input  logic        in_spec_wanted,
  input  logic [37:0] in_spec,
  output logic        out_score_valid,
  output logic [31:0] out_score,
  output logic        out_spec_valid,
  output logic [37:0] out_spec
);

  logic score_clk;
  logic spec_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_score_valid <= 1'b0;
      out_spec_valid <= 1'b0;
    end else begin
      out_score_valid <= in_score_valid;
      out_spec_valid <= in_spec_valid;
    end
  end

  // score
  vu_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (in_score_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    out_score <= in_score;
  end

  // spectrum, only where the selector will read it
  vu_clock_gate u_spec_gate (
    .clk         (clk),
    .enable      ((in_spec_valid & in_spec_wanted) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (spec_clk)
  );

  always_ff @(posedge spec_clk) begin
    out_spec <= in_spec;
  end

endmodule
