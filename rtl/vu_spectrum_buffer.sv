module vu_spectrum_buffer #(
  parameter int READ_DELAY = 18
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [6:0]         in_bin,
  input  logic signed [27:0] in_i,
  input  logic signed [27:0] in_q,
  output logic               out_valid,
  output logic [37:0]        out_spec,
  output logic               busy
);

  function automatic logic [18:0] round_19(input logic [27:0] value);
    logic [19:0] rounded;
    rounded = 20'(({value[27], value} + 29'd256) >> 9);
    if (rounded[19] != rounded[18]) begin
      return {rounded[19], {18{~rounded[19]}}};
    end
    return rounded[18:0];
  endfunction

  // write side, bank toggles with every bin

  logic        write_bank;
  logic        frame_done;
  logic [63:0] write_data;

  assign frame_done = in_valid & (in_bin == 7'd127);
  assign write_data = {8'h00, in_i, in_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (frame_done) begin
      write_bank <= ~write_bank;
    end
  end

  // Readout starts READ_DELAY cycles after the last write of a bin. The default
  // puts the first word four cycles after the score word of the same bin.

  logic       waiting;
  logic [4:0] wait_count;
  logic       start;
  logic       reading;
  logic       read_bank;
  logic [6:0] read_address;

  assign start = waiting & (wait_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (frame_done) begin
      waiting <= 1'b1;
    end else if (start) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      wait_count <= 5'(READ_DELAY - 2);
    end else if (waiting) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (read_address == 7'd127) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= '0;
      read_bank <= ~write_bank;
    end else if (reading) begin
      read_address <= read_address + 7'd1;
    end
  end

  // ping-pong macros

  logic [63:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    vu_ram_128x64 u_ram (
      .clk           (clk),
      .write_enable  (in_valid & (write_bank == 1'(bank))),
      .write_address (in_bin),
      .write_data    (write_data),
      .write_mask    ({8'h00, {56{1'b1}}}),
      .read_enable   (reading & (read_bank == 1'(bank))),
      .read_address  (read_address),
      .read_data     (read_data[bank])
    );
  end

  // output register, rounded to 19 bits with saturation

  logic        data_pending;
  logic        data_bank;
  logic [55:0] data;

  assign data = data_bank ? read_data[1][55:0] : read_data[0][55:0];

  always_ff @(posedge clk) begin
    data_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      out_valid <= 1'b0;
      out_spec <= '0;
    end else begin
      data_pending <= reading;
      out_valid <= data_pending;
      if (data_pending) begin
        out_spec <= {round_19(data[55:28]), round_19(data[27:0])};
      end
    end
  end

  assign busy = waiting | reading | data_pending | out_valid;

  // The assertions judge only what follows a reset: before the first reset
  // has acted, a simulation that starts from random state holds no history.
  // reset_seen is set by the first edge with rst_n low; history counts the
  // edges since the last one, up to READ_DELAY, so that $past below looks
  // back to cycles after the reset only. Neither drives logic: synthesis
  // removes both.
  logic       reset_seen = 1'b0;
  logic [4:0] history = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      history <= '0;
    end else if (history != 5'(READ_DELAY)) begin
      history <= history + 5'd1;
    end
  end

  // the first read follows the last write by exactly READ_DELAY cycles, below 24
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || (history != 5'(READ_DELAY)))
    (READ_DELAY < 24) && (start == $past(frame_done, READ_DELAY - 1)));

  // a word of the bin being read is overwritten only once it has been read
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(in_valid && reading && (write_bank == read_bank)) || (in_bin <= read_address));

endmodule
