module vu_cube_writer (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic              head_first,
  input  logic [31:0]       head_data,
  output logic              take,
  input  logic              cfg_enable,
  input  logic [9:0]        cfg_last,
  input  logic [15:0]       cfg_walk,
  input  logic              error_clear,
  input  logic [4:0]        windows_done,
  output logic [7:0]        write_enable,
  output logic              write_half,
  output logic [6:0]        write_address,
  output logic [31:0]       write_data,
  output logic [4:0]        bins_complete,
  output logic [15:0][1:0]  slot_lead,
  output logic [15:0][2:0]  slot_tail,
  output logic [15:0][15:0] slot_walk,
  output logic              framing_error
);

  logic [6:0]  position;
  logic        beam_open;
  logic        beam_enable;
  logic [15:0] beam_walk;
  logic [9:0]  bins_left;
  logic [1:0]  lead;
  logic [4:0]  next_bin;
  logic [3:0]  bin_slot;
  logic        bin_active;
  logic        slot_free;
  logic        info_load;
  logic        write_last;
  logic [4:0]  bins_ahead;
  logic [2:0]  tail;
  logic        write_clk;
  logic        cut_load;
  logic [3:0]  cut_slot;
  logic [1:0]  cut_depth;

  logic chirp_zero;
  logic beam_full;
  logic new_beam;
  logic next_in_beam;
  logic bin_start;
  logic start_enable;
  logic early;
  logic missing;
  logic misplaced;
  logic write_now;
  logic [3:0] write_slot;

  // framing of the head sample
  assign chirp_zero = position == 7'd0;
  assign beam_full = bins_left == 10'd0;
  assign new_beam = chirp_zero & (head_first | (beam_open & beam_full));
  assign next_in_beam = chirp_zero & ~head_first & beam_open & ~beam_full;
  assign bin_start = new_beam | next_in_beam;
  assign start_enable = new_beam ? cfg_enable : beam_enable;
  assign early = head_first & chirp_zero & beam_open & ~beam_full;
  assign missing = ~head_first & chirp_zero & beam_open & beam_full;
  assign misplaced = head_first & ~chirp_zero;

  // a bin that needs a ring slot waits at its chirp 0
  assign take = head_valid & ~(bin_start & start_enable & ~slot_free);
  assign write_now = take & (bin_start ? start_enable : bin_active);
  assign write_slot = bin_start ? next_bin[3:0] : bin_slot;

  // beam and bin state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= 7'd0;
      beam_open <= 1'b0;
      beam_enable <= 1'b0;
      beam_walk <= 16'd0;
      bins_left <= 10'd0;
      lead <= 2'd0;
      next_bin <= 5'd0;
      bin_slot <= 4'd0;
      bin_active <= 1'b0;
    end else if (take) begin
      position <= position + 7'd1;
      if (new_beam) begin
        beam_open <= 1'b1;
        beam_enable <= cfg_enable;
        beam_walk <= cfg_walk;
        bins_left <= cfg_last;
        lead <= 2'd0;
      end else if (next_in_beam) begin
        bins_left <= bins_left - 10'd1;
        if (lead != 2'd3) begin
          lead <= lead + 2'd1;
        end
      end
      if (bin_start) begin
        bin_active <= start_enable;
      end
      if (bin_start & start_enable) begin
        bin_slot <= next_bin[3:0];
        next_bin <= next_bin + 5'd1;
      end
    end
  end

  // sticky framing error, a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing_error <= 1'b0;
    end else if (take & (early | missing | misplaced)) begin
      framing_error <= 1'b1;
    end else if (error_clear) begin
      framing_error <= 1'b0;
    end
  end

  // bin b may start once window b-13 has been read in full. The flag lags
  // by one cycle, which is safe because bin starts are 128 samples apart
  assign bins_ahead = next_bin - windows_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= bins_ahead < 5'd13;
    end
  end

  // bank write command
  vu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_half <= write_slot[3];
    write_address <= position;
    write_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 8'd0;
      write_last <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_enable[b] <= write_now & (write_slot[2:0] == 3'(b));
      end
      write_last <= write_now & (position == 7'd127);
    end
  end

  // a bin is complete at the edge that writes its chirp 127
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bins_complete <= 5'd0;
    end else if (write_last) begin
      bins_complete <= bins_complete + 5'd1;
    end
  end

  // slot information, written the cycle after the bin starts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      info_load <= 1'b0;
    end else begin
      info_load <= take & bin_start & start_enable;
    end
  end

  assign tail = (|bins_left[9:2]) ? 3'd4 : {1'b0, bins_left[1:0]};

  // an early west_first shortens the tails of the cut beam's last four bins
  // to what the beam received, one edge after the cut as for a chirp 127
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cut_load <= 1'b0;
    end else begin
      cut_load <= take & early & beam_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (take & early) begin
      cut_slot <= next_bin[3:0] - 4'd1;
      cut_depth <= lead;
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        slot_clk;
    logic        slot_info;
    logic [3:0]  cut_offset;
    logic        slot_cut;
    logic [1:0]  slot_lead_q;
    logic [2:0]  slot_tail_q;
    logic [15:0] slot_walk_q;

    assign slot_info = info_load & (bin_slot == 4'(s));
    assign cut_offset = cut_slot - 4'(s);
    assign slot_cut = cut_load & (cut_offset[3:2] == 2'd0) & (cut_offset[1:0] <= cut_depth);

    vu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_info | slot_cut | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_info | ~reset_n) begin
        slot_lead_q <= lead;
        slot_tail_q <= tail;
        slot_walk_q <= beam_walk;
      end else begin
        slot_tail_q <= {1'b0, cut_offset[1:0]};
      end
    end

    assign slot_lead[s] = slot_lead_q;
    assign slot_tail[s] = slot_tail_q;
    assign slot_walk[s] = slot_walk_q;
  end

endmodule
