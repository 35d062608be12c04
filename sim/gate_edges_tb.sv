`timescale 1ps/1ps

module gate_edges_tb;

  localparam int CLK_HIGH_PS = 417;
  localparam int CLK_LOW_PS = 416;
  localparam int RING_HALF_PS = 5000;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_BEAMS = 64;
  localparam int MAX_EDGES = 32768;
  localparam int PARTITIONS = 4;

  // reset and counting window, in edges of clk
  localparam int FALL_EDGE = 2;
  localparam int RESET_EDGES = 24;
  localparam int FIRST_COUNTED = FALL_EDGE + 6;
  localparam int LOOKAHEAD = 4;
  localparam int IDLE_EDGES = 64;
  localparam int DRAIN_LIMIT = 4000;

  // the core leaves reset at edge 6 when edge 1 is the first to sample rst_n high
  localparam int RELEASE_EDGES = 5;

  // edges from the partition port's chirp 0 of a window: the resampler
  // output register takes it 8 edges later, the FFT's word 0 leaves 146
  // edges after that, the score word 143 edges after word 0 and the last
  // spectrum word 274 edges after word 0
  localparam int RESAMPLE_REGISTERS = 8;
  localparam int FFT_FROM = 8;
  localparam int FFT_UNTIL = 8 + 146 + 127;
  localparam int OUTPUT_FROM = 8 + 146;
  localparam int SCORE_UNTIL = OUTPUT_FROM + 143;
  localparam int SPECTRUM_UNTIL = OUTPUT_FROM + 274;
  // the scorer's total, exponent and score word: from the edge after the
  // last sum of a bin, through the five settling edges, to the edge that
  // loads the score word, one edge ahead of the one that clears its valid
  localparam int TOTAL_FROM = SCORE_UNTIL - 7;
  localparam int TOTAL_UNTIL = SCORE_UNTIL - 1;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  // rst_n is low from time 0, as at power-up. Held high, it lets the cell
  // model of the netlist's reset synchroniser start unknown.
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        west_valid = 1'b0;
  logic        west_first = 1'b0;
  logic [31:0] west_data = 32'd0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire         west_ready;
  wire         east_valid;
  wire  [47:0] east_data;
  wire         ring_out;
  wire  [8:0]  scan_out;

  oronsay_vu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_valid  (west_valid),
    .west_ready  (west_ready),
    .west_first  (west_first),
    .west_data   (west_data),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // gated clocks and bank write pins, of the RTL or of the netlists
  `include `GATE_PROBES

  // partition ports
  wire [PARTITIONS-1:0]      fold_reset_n = {dut.u_fold3.rst_n, dut.u_fold2.rst_n, dut.u_fold1.rst_n, dut.u_fold0.rst_n};
  wire [PARTITIONS-1:0]      fold_valid = {dut.u_fold3.win_valid, dut.u_fold2.win_valid, dut.u_fold1.win_valid,
                                           dut.u_fold0.win_valid};
  wire [PARTITIONS-1:0][6:0] fold_chirp = {dut.u_fold3.win_chirp, dut.u_fold2.win_chirp, dut.u_fold1.win_chirp,
                                           dut.u_fold0.win_chirp};
  wire [PARTITIONS-1:0]      fold_score_valid = {dut.u_fold3.out_score_valid, dut.u_fold2.out_score_valid,
                                                 dut.u_fold1.out_score_valid, dut.u_fold0.out_score_valid};
  wire [PARTITIONS-1:0]      fold_spec_valid = {dut.u_fold3.out_spec_valid, dut.u_fold2.out_spec_valid,
                                                dut.u_fold1.out_spec_valid, dut.u_fold0.out_spec_valid};

  always begin
    #(CLK_LOW_PS * 1ps) clk = 1'b1;
    #(CLK_HIGH_PS * 1ps) clk = 1'b0;
  end

  always #(RING_HALF_PS * 1ps) ring_clk = ~ring_clk;

  // case data
  logic [32:0] west_memory [MAX_SAMPLES];
  logic [27:0] beam_memory [MAX_BEAMS];
  logic [31:0] start_memory [MAX_BEAMS];
  logic [31:0] meta_memory [4];
  string case_dir = "tests/cases/workload";

  int edge_number = 0;
  int beam_count = 0;
  int release_edge = 0;
  int last_counted = MAX_EDGES;
  int accepted = 0;
  int east_words = 0;
  int errors = 0;

  // values before each edge, read in the middle of the cycle ahead of it
  bit top_reset_n [MAX_EDGES];
  bit [PARTITIONS-1:0] reset_n_at [MAX_EDGES];
  bit [PARTITIONS-1:0] valid_at [MAX_EDGES];
  bit [PARTITIONS-1:0] first_at [MAX_EDGES];
  bit [PARTITIONS-1:0] score_at [MAX_EDGES];
  bit [PARTITIONS-1:0] spec_at [MAX_EDGES];
  bit [7:0] write_at [MAX_EDGES];
  bit [7:0] slot_write_at [MAX_EDGES][2];
  bit accept_at [MAX_EDGES];
  bit flag_at [MAX_EDGES];
  bit east_at [MAX_EDGES];
  int east_fold_at [MAX_EDGES];

  // edges of each gated clock
  int clock_edges [GATES];
  int edges_seen [GATES];
  int counted [GATES];
  bit [PARTITIONS-1:0] fft_edge_at [MAX_EDGES];
  int fft_edges [PARTITIONS];
  int fft_seen [PARTITIONS];
  int unknown_edges [GATES];

  // a rise to an unknown level is no edge, and fails the gate
  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gate_clock[gate]) begin
      if (gate_clock[gate] === 1'b1) begin
        clock_edges[gate]++;
        if (gate_rule[gate] == 1) begin
          fft_edges[gate_fold[gate]]++;
        end
      end else if (edge_number >= FIRST_COUNTED - 1) begin
        unknown_edges[gate]++;
      end
    end
  end

  always @(posedge clk) edge_number++;

  always @(negedge clk) begin : record
    int next;
    next = edge_number + 1;
    if (next < MAX_EDGES) begin
      top_reset_n[next] = rst_n === 1'b1;
      reset_n_at[next] = fold_reset_n;
      valid_at[next] = fold_valid;
      score_at[next] = fold_score_valid;
      spec_at[next] = fold_spec_valid;
      east_at[next] = east_valid === 1'b1;
      // the east word names its partition as fold + 1 in bits 9 to 7
      east_fold_at[next] = east_valid === 1'b1 ? int'(3'(east_data[9:7] + 3'd1)) : -1;
      for (int fold = 0; fold < PARTITIONS; fold++) begin
        first_at[next][fold] = fold_valid[fold] === 1'b1 && fold_chirp[fold] === 7'd0;
      end
      accept_at[next] = west_valid === 1'b1 && west_ready === 1'b1;
      flag_at[next] = west_first === 1'b1;
      write_at[next] = bank_write;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_write[bank] === 1'b1 && bank_address[bank] === 7'd0) begin
          slot_write_at[next][bank_upper[bank] === 1'b1][bank] = 1'b1;
        end
      end
    end

    // edges delivered within the counted window
    if (edge_number == FIRST_COUNTED - 1) begin
      for (int gate = 0; gate < GATES; gate++) begin
        edges_seen[gate] = clock_edges[gate];
      end
    end
    if (edge_number == last_counted) begin
      for (int gate = 0; gate < GATES; gate++) begin
        counted[gate] = clock_edges[gate] - edges_seen[gate];
      end
    end
    for (int fold = 0; fold < PARTITIONS; fold++) begin
      if (fft_edges[fold] != fft_seen[fold] && edge_number < MAX_EDGES) begin
        fft_edge_at[edge_number][fold] = 1'b1;
      end
      fft_seen[fold] = fft_edges[fold];
    end
  end

  always @(negedge clk) begin
    if (east_valid === 1'b1) begin
      east_words++;
    end
  end

  // expected edges of each rule

  bit top_reset [MAX_EDGES];
  bit [PARTITIONS-1:0] fold_reset [MAX_EDGES];
  bit [PARTITIONS-1:0] resample_open [MAX_EDGES];
  bit [PARTITIONS-1:0] fft_open [MAX_EDGES];
  bit [PARTITIONS-1:0] score_open [MAX_EDGES];
  bit [PARTITIONS-1:0] spectrum_open [MAX_EDGES];
  bit [PARTITIONS-1:0] total_open [MAX_EDGES];
  bit [15:0] slot_cut_at [MAX_EDGES];

  // An early west_first that cuts an enabled beam short rewrites the tails
  // of the beam's last four slots (fewer if it has fewer bins), at the edge
  // after the writer takes that sample. The writer takes it one edge after
  // the port, because no bin of this stimulus waits for a ring slot.
  task automatic mark_cuts();
    int chirp;
    int beams;
    int length;
    int received;
    int runs;
    bit open;
    bit enabled;
    bit start;
    chirp = 0;
    beams = 0;
    length = 0;
    received = 0;
    runs = 0;
    open = 1'b0;
    enabled = 1'b0;
    for (int t = 0; t < MAX_EDGES; t++) begin
      if (accept_at[t] && top_reset_n[t]) begin
        start = 1'b0;
        if (chirp == 0) begin
          if (flag_at[t] && open && received < length && enabled && t + 2 < MAX_EDGES) begin
            for (int back = 1; back <= 4 && back <= received; back++) begin
              slot_cut_at[t + 2][(runs - back) % 16] = 1'b1;
            end
          end
          start = flag_at[t] || (open && received == length);
          if (start) begin
            length = beams < beam_count ? int'(beam_memory[beams][26:16]) : 1024;
            length = length < 8 ? 8 : (length > 1024 ? 1024 : length);
            enabled = beams < beam_count && beam_memory[beams][27];
            open = 1'b1;
            received = 0;
            beams++;
          end
          if (open) begin
            received++;
            runs += enabled;
          end
        end
        chirp = (chirp + 1) % 128;
      end
    end
  endtask

  task automatic mark_windows();
    for (int t = 0; t < MAX_EDGES; t++) begin
      top_reset[t] = 1'b0;
      for (int back = 1; back <= RELEASE_EDGES; back++) begin
        if (t - back >= 0 && !top_reset_n[t - back]) begin
          top_reset[t] = 1'b1;
        end
      end
      fold_reset[t] = t > 0 ? ~reset_n_at[t - 1] : '1;
    end
    for (int t = 0; t < MAX_EDGES; t++) begin
      for (int fold = 0; fold < PARTITIONS; fold++) begin
        if (valid_at[t][fold]) begin
          for (int later = t + 1; later <= t + RESAMPLE_REGISTERS && later < MAX_EDGES; later++) begin
            resample_open[later][fold] = 1'b1;
          end
        end
        if (first_at[t][fold]) begin
          for (int later = t + FFT_FROM; later <= t + FFT_UNTIL && later < MAX_EDGES; later++) begin
            fft_open[later][fold] = 1'b1;
          end
          for (int later = t + OUTPUT_FROM; later <= t + SCORE_UNTIL && later < MAX_EDGES; later++) begin
            score_open[later][fold] = 1'b1;
          end
          for (int later = t + OUTPUT_FROM; later <= t + SPECTRUM_UNTIL && later < MAX_EDGES; later++) begin
            spectrum_open[later][fold] = 1'b1;
          end
          for (int later = t + TOTAL_FROM; later <= t + TOTAL_UNTIL && later < MAX_EDGES; later++) begin
            total_open[later][fold] = 1'b1;
          end
        end
      end
    end
  endtask

  function automatic int expected_edges(int gate);
    int total;
    int fold;
    int row_edges;
    bit open;
    total = 0;
    fold = gate_fold[gate];
    row_edges = 0;
    for (int t = FIRST_COUNTED; t <= last_counted; t++) begin
      case (gate_rule[gate])
        0: open = fold_reset[t][fold] || resample_open[t][fold];
        1: open = fold_reset[t][fold] || fft_open[t][fold];
        2: open = fold_reset[t][fold] || score_open[t][fold];
        3: open = fold_reset[t][fold] || spectrum_open[t][fold];
        // a row takes one FFT-clock edge in gate_rows after the reset, counted
        // on the FFT clock that the partition delivered
        4: begin
          open = 1'b0;
          if (fft_edge_at[t][fold]) begin
            if (fold_reset[t][fold]) begin
              open = 1'b1;
              row_edges = 0;
            end else begin
              open = row_edges % gate_rows[gate] == gate_row[gate];
              row_edges++;
            end
          end
        end
        5: open = top_reset[t] || valid_at[t + 1][0] || valid_at[t + 2][0];
        6: open = top_reset[t] || write_at[t + 1] != 8'd0;
        7: open = top_reset[t] || slot_write_at[t][gate_row[gate] / 8][gate_row[gate] % 8] || slot_cut_at[t][gate_row[gate]];
        8: open = top_reset[t] || valid_at[t][fold] || valid_at[t + 1][fold];
        9: open = top_reset[t] || score_at[t][fold];
        10: open = top_reset[t] || spec_at[t][fold];
        11: open = top_reset[t] || score_at[t - 1][fold];
        // only the partition whose word leaves east on the next edge
        12: open = top_reset[t] || (spec_at[t - 1][fold] && t + 2 < MAX_EDGES && east_fold_at[t + 2] == fold);
        13: open = top_reset[t] || east_at[t + 1];
        14: open = fold_reset[t][fold] || total_open[t][fold];
        default: open = 1'b0;
      endcase
      total += open;
    end
    return total;
  endfunction

  task automatic report();
    int expected;
    int failed;
    failed = 0;
    mark_windows();
    mark_cuts();
    for (int gate = 0; gate < GATES; gate++) begin
      expected = expected_edges(gate);
      if (unknown_edges[gate] > 0) begin
        $display("gate %s: expected %0d, counted %0d, FAIL, %0d rises to an unknown level", gate_name[gate], expected,
                 counted[gate], unknown_edges[gate]);
        failed++;
      end else if (expected != counted[gate]) begin
        $display("gate %s: expected %0d, counted %0d, FAIL", gate_name[gate], expected, counted[gate]);
        failed++;
      end else begin
        $display("gate %s: expected %0d, counted %0d, PASS", gate_name[gate], expected, counted[gate]);
      end
    end
    $display("gate edges: edges %0d to %0d counted, reset released after edge %0d, %0d samples accepted, %0d east words",
             FIRST_COUNTED, last_counted, release_edge, accepted, east_words);
    if (errors > 0) begin
      $display("FAIL gate edges: the workload did not run through, %0d errors", errors);
    end else if (failed > 0) begin
      $display("FAIL gate edges: %0d of %0d gates", failed, GATES);
    end else begin
      $display("PASS gate edges: %0d gates", GATES);
    end
  endtask

  // stimulus

  task automatic ring_word(logic [28:0] word);
    for (int bit_index = 28; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = word[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic west_sample(logic [32:0] word);
    west_valid = 1'b1;
    west_first = word[32];
    west_data = word[31:0];
    do begin
      @(posedge clk);
    end while (west_ready !== 1'b1);
    accepted++;
    #(CLK_HIGH_PS / 2 * 1ps);
    west_valid = 1'b0;
    west_first = 1'b0;
  endtask

  initial begin
    int samples;
    int words;
    int beams;
    int stop;
    void'($value$plusargs("case=%s", case_dir));
    $readmemh({case_dir, "/meta.hex"}, meta_memory);
    samples = meta_memory[0];
    words = meta_memory[1];
    beams = meta_memory[2];
    beam_count = beams;
    if ($isunknown(meta_memory[0]) || samples == 0 || samples > MAX_SAMPLES || beams == 0 || beams > MAX_BEAMS) begin
      $display("FAIL gate edges: no case data in %s", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/west.hex"}, west_memory, 0, samples - 1);
    $readmemh({case_dir, "/beams.hex"}, beam_memory, 0, beams - 1);
    $readmemh({case_dir, "/starts.hex"}, start_memory, 0, beams - 1);

    // both resets, then one configuration per beam ahead of its first sample
    while (edge_number < FALL_EDGE) begin
      @(posedge clk);
    end
    #(CLK_HIGH_PS / 2 * 1ps);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (5) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge clk);
        #(CLK_HIGH_PS / 2 * 1ps);
        rst_n = 1'b1;
        release_edge = edge_number;
      end
    join

    for (int beam = 0; beam < beams; beam++) begin
      stop = beam + 1 < beams ? int'(start_memory[beam + 1]) : samples;
      repeat (2) @(negedge ring_clk);
      ring_word({1'b0, beam_memory[beam]});
      repeat (12) @(negedge ring_clk);
      @(posedge clk);
      #(CLK_HIGH_PS / 2 * 1ps);
      for (int sample = int'(start_memory[beam]); sample < stop; sample++) begin
        west_sample(west_memory[sample]);
      end
    end

    // drain, then idle edges so that every gate has closed
    stop = edge_number + DRAIN_LIMIT;
    while (east_words < words && edge_number < stop) begin
      @(posedge clk);
    end
    if (east_words != words) begin
      errors++;
      $display("FAIL gate edges: %0d east words, the case gives %0d", east_words, words);
    end
    last_counted = edge_number + IDLE_EDGES;
    if (last_counted + LOOKAHEAD >= MAX_EDGES) begin
      $display("FAIL gate edges: the run needs more than %0d edges", MAX_EDGES);
      $finish;
    end
    while (edge_number < last_counted + LOOKAHEAD) begin
      @(posedge clk);
    end
    @(negedge clk);
    report();
    $finish;
  end

endmodule
