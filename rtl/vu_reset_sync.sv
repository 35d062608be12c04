module vu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // first stage clears without a clock, second stage is an ordinary scan flop
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign rst_n_sync = scan_mode ? rst_n_async : stage2;

endmodule
