module vu_config_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic [27:0] shadow,
  output logic        acknowledge,
  output logic        cfg_enable,
  output logic [9:0]  cfg_last,
  output logic [15:0] cfg_walk,
  output logic        error_clear
);

  logic request_sync;
  logic copy;
  logic restart;

  vu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // the shadow is stable from the request until the acknowledge returns low
  assign copy = request_sync & ~acknowledge;

  // an update taken at the first edge after the reset was read back before
  // it, so its clear bit is not applied
  always_ff @(posedge clk) begin
    restart <= ~reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_last <= 10'd1023;
      cfg_walk <= 16'd0;
      error_clear <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      error_clear <= copy & shadow[27] & ~restart;
      if (copy) begin
        cfg_enable <= shadow[26];
        cfg_last <= shadow[25:16];
        cfg_walk <= shadow[15:0];
      end
    end
  end

endmodule
