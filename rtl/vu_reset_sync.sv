module vu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // both stages clear without a clock so that the reset takes hold at once,
  // which keeps them off the scan chains (no scan flop has an asynchronous clear)
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = scan_mode ? rst_n_async : stage2;

endmodule
