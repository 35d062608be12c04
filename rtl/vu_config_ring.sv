module vu_config_ring (
  input  logic        ring_clk,
  input  logic        reset_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        framing_error,
  input  logic        acknowledge,
  output logic        request,
  output logic [27:0] shadow
);

  logic [28:0] shift;
  logic        pending_valid;
  logic [27:0] pending;
  logic        error_sync;
  logic        acknowledge_sync;
  logic        update;
  logic        busy;
  logic [10:0] length;
  logic [9:0]  last;
  logic [27:0] word;
  logic        clear;

  vu_sync u_error_sync (
    .clk (ring_clk),
    .d   (framing_error),
    .q   (error_sync)
  );

  vu_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign update = ring_update & ~ring_shift;
  assign busy = request | acknowledge_sync;

  // shift register, bit 28 reads back the error at each update
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      shift <= 29'd0;
    end else if (ring_shift) begin
      shift <= {shift[27:0], ring_in};
    end else if (ring_update) begin
      shift[28] <= error_sync;
    end
  end

  assign ring_out = shift[28];

  // length clamped to 8 to 1,024 and held as L - 1
  assign length = shift[26:16];

  always_comb begin
    if (length[10:3] == 8'd0) begin
      last = 10'd7;
    end else if (length[10] & (length[9:0] != 10'd0)) begin
      last = 10'd1023;
    end else begin
      last = 10'(length - 11'd1);
    end
  end

  // the clear bit takes effect only where this update reads the error back
  // as set, so that an error raised after the synchroniser's sample stays
  assign clear = shift[28] & error_sync;
  assign word = {clear, shift[27], last, shift[15:0]};

  // an update is held while a transfer is under way, a later one replaces it
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      request <= 1'b0;
    end else if (busy) begin
      if (update) begin
        pending_valid <= 1'b1;
      end
      if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end else if (update | pending_valid) begin
      pending_valid <= 1'b0;
      request <= 1'b1;
    end
  end

  // a held update clears nothing, because the update under way may clear
  // the error before it is applied
  always_ff @(posedge ring_clk) begin
    if (busy & update) begin
      pending <= {1'b0, word[26:0]};
    end
  end

  // the shadow never changes while the request or the acknowledge is high,
  // nor under reset, which ignores updates and drops the pending one
  always_ff @(posedge ring_clk) begin
    if (reset_n & ~busy & update) begin
      shadow <= word;
    end else if (reset_n & ~busy & pending_valid) begin
      shadow <= pending;
    end
  end

endmodule
