module oronsay_vu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_valid,
  output logic        west_ready,
  input  logic        west_first,
  input  logic [31:0] west_data,
  output logic        east_valid,
  output logic [47:0] east_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic core_reset_n;
  logic fold_stage_n;
  logic port_enable;
  logic ring_reset_n;

  logic        head_valid;
  logic        head_first;
  logic [31:0] head_data;
  logic        take;

  logic        cfg_enable;
  logic [9:0]  cfg_last;
  logic [15:0] cfg_walk;
  logic        error_clear;
  logic        framing_error;
  logic        request;
  logic        acknowledge;
  logic [27:0] shadow;

  logic [7:0]        write_enable;
  logic              write_half;
  logic [6:0]        write_address;
  logic [31:0]       write_data;
  logic [4:0]        bins_complete;
  logic [4:0]        windows_done;
  logic [15:0][1:0]  slot_lead;
  logic [15:0][2:0]  slot_tail;
  logic [15:0][15:0] slot_walk;

  logic [7:0]        read_enable;
  logic [6:0]        read_address;
  logic [7:0][63:0]  read_data;

  logic         window_valid;
  logic [6:0]   window_chirp;
  logic [15:0]  window_walk;
  logic [255:0] window_data;

  logic [3:0]        dist_reset_n;
  logic [3:0]        dist_valid;
  logic [3:0][6:0]   dist_chirp;
  logic [3:0][15:0]  dist_walk;
  logic [3:0][255:0] dist_data;

  logic [3:0]       fold_score_valid;
  logic [3:0][31:0] fold_score;
  logic [3:0]       fold_spec_valid;
  logic [3:0][37:0] fold_spec;
  logic [3:0]       mouth_score_valid;
  logic [3:0][31:0] mouth_score;
  logic [3:0]       mouth_spec_valid;
  logic [3:0][37:0] mouth_spec;
  logic [3:0]       select_score_valid;
  logic [3:0][31:0] select_score;
  logic [3:0]       select_spec_valid;
  logic [3:0][37:0] select_spec;
  logic [3:0]       spec_wanted;

  logic [3:0][7:0]  fold_scan_out;
  logic             unused_scan;

  // resets
  vu_reset_ctrl u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_mode    (scan_mode),
    .core_reset_n (core_reset_n),
    .fold_stage_n (fold_stage_n),
    .port_enable  (port_enable),
    .ring_reset_n (ring_reset_n)
  );

  // configuration
  vu_config_ring u_config_ring (
    .ring_clk      (ring_clk),
    .reset_n       (ring_reset_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .framing_error (framing_error),
    .acknowledge   (acknowledge),
    .request       (request),
    .shadow        (shadow)
  );

  vu_config_core u_config_core (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .request     (request),
    .shadow      (shadow),
    .acknowledge (acknowledge),
    .cfg_enable  (cfg_enable),
    .cfg_last    (cfg_last),
    .cfg_walk    (cfg_walk),
    .error_clear (error_clear)
  );

  // input
  vu_input_skid u_skid (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .port_enable (port_enable),
    .west_valid  (west_valid),
    .west_first  (west_first),
    .west_data   (west_data),
    .west_ready  (west_ready),
    .take        (take),
    .head_valid  (head_valid),
    .head_first  (head_first),
    .head_data   (head_data)
  );

  vu_cube_writer u_writer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_data     (head_data),
    .take          (take),
    .cfg_enable    (cfg_enable),
    .cfg_last      (cfg_last),
    .cfg_walk      (cfg_walk),
    .error_clear   (error_clear),
    .windows_done  (windows_done),
    .write_enable  (write_enable),
    .write_half    (write_half),
    .write_address (write_address),
    .write_data    (write_data),
    .bins_complete (bins_complete),
    .slot_lead     (slot_lead),
    .slot_tail     (slot_tail),
    .slot_walk     (slot_walk),
    .framing_error (framing_error)
  );

  // cube banks, half 1 in the upper 32 bits
  for (genvar b = 0; b < 8; b++) begin : g_bank
    vu_ram_128x64 u_bank (
      .clk           (clk),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    ({write_data, write_data}),
      .write_mask    ({{32{write_half}}, {32{~write_half}}}),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

  vu_cube_reader u_reader (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .bins_complete (bins_complete),
    .slot_lead     (slot_lead),
    .slot_tail     (slot_tail),
    .slot_walk     (slot_walk),
    .windows_done  (windows_done),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .win_valid     (window_valid),
    .win_chirp     (window_chirp),
    .win_walk      (window_walk),
    .win_data      (window_data)
  );

  // distribution registers and output captures, one set per partition
  for (genvar i = 0; i < 4; i++) begin : g_fold
    vu_window_dist u_dist (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .scan_en     (scan_en),
      .in_reset_n  (fold_stage_n),
      .in_valid    (window_valid),
      .in_chirp    (window_chirp),
      .in_walk     (window_walk),
      .in_data     (window_data),
      .win_reset_n (dist_reset_n[i]),
      .win_valid   (dist_valid[i]),
      .win_chirp   (dist_chirp[i]),
      .win_walk    (dist_walk[i]),
      .win_data    (dist_data[i])
    );

    vu_output_capture u_mouth (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .scan_en         (scan_en),
      .in_score_valid  (fold_score_valid[i]),
      .in_score        (fold_score[i]),
      .in_spec_valid   (fold_spec_valid[i]),
      .in_spec_wanted  (1'b1),
      .in_spec         (fold_spec[i]),
      .out_score_valid (mouth_score_valid[i]),
      .out_score       (mouth_score[i]),
      .out_spec_valid  (mouth_spec_valid[i]),
      .out_spec        (mouth_spec[i])
    );

    vu_output_capture u_select_input (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .scan_en         (scan_en),
      .in_score_valid  (mouth_score_valid[i]),
      .in_score        (mouth_score[i]),
      .in_spec_valid   (mouth_spec_valid[i]),
      .in_spec_wanted  (spec_wanted[i]),
      .in_spec         (mouth_spec[i]),
      .out_score_valid (select_score_valid[i]),
      .out_score       (select_score[i]),
      .out_spec_valid  (select_spec_valid[i]),
      .out_spec        (select_spec[i])
    );
  end

  // partitions, fold = index - 1
  vu_fold u_fold0 (
    .clk             (clk),
    .rst_n           (dist_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (fold_scan_out[0]),
    .win_valid       (dist_valid[0]),
    .win_chirp       (dist_chirp[0]),
    .win_walk        (dist_walk[0]),
    .win_data        (dist_data[0]),
    .cfg_fold        (3'b111),
    .out_score_valid (fold_score_valid[0]),
    .out_score       (fold_score[0]),
    .out_spec_valid  (fold_spec_valid[0]),
    .out_spec        (fold_spec[0])
  );

  vu_fold u_fold1 (
    .clk             (clk),
    .rst_n           (dist_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (fold_scan_out[0]),
    .scan_out        (fold_scan_out[1]),
    .win_valid       (dist_valid[1]),
    .win_chirp       (dist_chirp[1]),
    .win_walk        (dist_walk[1]),
    .win_data        (dist_data[1]),
    .cfg_fold        (3'b000),
    .out_score_valid (fold_score_valid[1]),
    .out_score       (fold_score[1]),
    .out_spec_valid  (fold_spec_valid[1]),
    .out_spec        (fold_spec[1])
  );

  vu_fold u_fold2 (
    .clk             (clk),
    .rst_n           (dist_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (fold_scan_out[1]),
    .scan_out        (fold_scan_out[2]),
    .win_valid       (dist_valid[2]),
    .win_chirp       (dist_chirp[2]),
    .win_walk        (dist_walk[2]),
    .win_data        (dist_data[2]),
    .cfg_fold        (3'b001),
    .out_score_valid (fold_score_valid[2]),
    .out_score       (fold_score[2]),
    .out_spec_valid  (fold_spec_valid[2]),
    .out_spec        (fold_spec[2])
  );

  vu_fold u_fold3 (
    .clk             (clk),
    .rst_n           (dist_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (fold_scan_out[2]),
    .scan_out        (fold_scan_out[3]),
    .win_valid       (dist_valid[3]),
    .win_chirp       (dist_chirp[3]),
    .win_walk        (dist_walk[3]),
    .win_data        (dist_data[3]),
    .cfg_fold        (3'b010),
    .out_score_valid (fold_score_valid[3]),
    .out_score       (fold_score[3]),
    .out_spec_valid  (fold_spec_valid[3]),
    .out_spec        (fold_spec[3])
  );

  // selector and east port
  vu_output_select u_select (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .score_valid (select_score_valid),
    .score       (select_score),
    .spec_valid  (select_spec_valid),
    .spec        (select_spec),
    .spec_wanted (spec_wanted),
    .east_valid  (east_valid),
    .east_data   (east_data)
  );

  // Chains 0 to 7 pass through the partitions west to east: scan_in feeds
  // u_fold0 and each partition's scan_out feeds the next one's scan_in.
  // The top's own scan flops are stitched after placement, between
  // u_fold3's scan_out and scan_out (chains 0 to 7), and between scan_in[8]
  // and scan_out[8] (the ring_clk flops); until then scan_out is held low.
  assign scan_out = 9'd0;
  assign unused_scan = ^{scan_in[8], fold_scan_out[3]};

endmodule
