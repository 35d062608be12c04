module vu_cube_reader (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [4:0]        bins_complete,
  input  logic [15:0][1:0]  slot_lead,
  input  logic [15:0][2:0]  slot_tail,
  input  logic [15:0][15:0] slot_walk,
  output logic [4:0]        windows_done,
  output logic [7:0]        read_enable,
  output logic [6:0]        read_address,
  input  logic [7:0][63:0]  read_data,
  output logic              win_valid,
  output logic [6:0]        win_chirp,
  output logic [15:0]       win_walk,
  output logic [255:0]      win_data
);

  logic [6:0]  chirp;
  logic [4:0]  window_bin;
  logic        slot_active;
  logic [7:0]  bank_active;

  logic [4:0]  ahead;
  logic [1:0]  bin_lead;
  logic [2:0]  bin_tail;
  logic [15:0] bin_walk;
  logic [3:0]  base;

  logic        ready;
  logic [7:0]  lane_mask;
  logic [7:0]  bank_mask;
  logic [7:0]  lane_in_beam;

  logic [7:0]  window_mask;
  logic [7:0]  window_half;
  logic [2:0]  window_rotate;
  logic [15:0] window_walk;

  logic        read_valid;
  logic [6:0]  read_chirp;

  logic [7:0][31:0] bank_word;
  logic [7:0][31:0] rotate_1;
  logic [7:0][31:0] rotate_2;
  logic [7:0][31:0] rotate_4;
  logic             window_clk;

  // chirp counter and slot boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chirp <= 7'd0;
    end else begin
      chirp <= chirp + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_active <= 1'b0;
      bank_active <= 8'd0;
      window_bin <= 5'd0;
      windows_done <= 5'd0;
    end else if (chirp == 7'd127) begin
      slot_active <= ready;
      bank_active <= ready ? bank_mask : 8'd0;
      if (ready) begin
        window_bin <= window_bin + 5'd1;
      end
      if (slot_active) begin
        windows_done <= windows_done + 5'd1;
      end
    end
  end

  // window r: slot information of bin r, whose tail counts the bins of its
  // beam that follow it, up to four
  always_ff @(posedge clk) begin
    ahead <= bins_complete - window_bin;
    bin_lead <= slot_lead[window_bin[3:0]];
    bin_tail <= slot_tail[window_bin[3:0]];
    bin_walk <= slot_walk[window_bin[3:0]];
    base <= window_bin[3:0] - 4'd3;
  end

  // readiness and beam mask
  assign lane_in_beam[0] = bin_lead == 2'd3;
  assign lane_in_beam[1] = bin_lead[1];
  assign lane_in_beam[2] = bin_lead != 2'd0;
  assign lane_in_beam[3] = 1'b1;
  assign lane_in_beam[4] = bin_tail != 3'd0;
  assign lane_in_beam[5] = bin_tail >= 3'd2;
  assign lane_in_beam[6] = bin_tail >= 3'd3;
  assign lane_in_beam[7] = bin_tail == 3'd4;

  always_ff @(posedge clk) begin
    ready <= ahead > {2'd0, bin_tail};
    lane_mask <= lane_in_beam;
    for (int b = 0; b < 8; b++) begin
      bank_mask[b] <= lane_in_beam[3'(b) - base[2:0]];
    end
  end

  // the window control loads one edge after the slot decision, while the
  // first and second stages still describe the window that was started
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_mask <= 8'd0;
      window_walk <= 16'd0;
    end else if (chirp == 7'd0) begin
      window_mask <= slot_active ? lane_mask : 8'd0;
      if (slot_active) begin
        window_walk <= bin_walk;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chirp == 7'd0) begin
      window_rotate <= base[2:0];
      for (int b = 0; b < 8; b++) begin
        window_half[b] <= base[3] ^ (3'(b) < base[2:0]);
      end
    end
  end

  // E0, banks of lanes outside the beam are not read, so that a bin still
  // being written is never read in the same half
  assign read_enable = bank_active;
  assign read_address = chirp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_chirp <= 7'd0;
    end else begin
      read_valid <= slot_active;
      read_chirp <= chirp;
    end
  end

  // E1: half select, rotation to lane order, beam mask
  for (genvar b = 0; b < 8; b++) begin : g_half
    assign bank_word[b] = window_half[b] ? read_data[b][63:32] : read_data[b][31:0];
  end

  for (genvar p = 0; p < 8; p++) begin : g_lane
    assign rotate_1[p] = window_rotate[0] ? bank_word[(p + 1) % 8] : bank_word[p];
    assign rotate_2[p] = window_rotate[1] ? rotate_1[(p + 2) % 8] : rotate_1[p];
    assign rotate_4[p] = window_rotate[2] ? rotate_2[(p + 4) % 8] : rotate_2[p];
  end

  // the cycle after a window loads the masked zeros, so empty slots carry zero data
  vu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (read_valid | win_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int p = 0; p < 8; p++) begin
      win_data[32 * p +: 32] <= rotate_4[p] & {32{window_mask[p]}};
    end
    win_walk <= window_walk;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_valid <= 1'b0;
      win_chirp <= 7'd0;
    end else begin
      win_valid <= read_valid;
      win_chirp <= read_chirp;
    end
  end

endmodule
