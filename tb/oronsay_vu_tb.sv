module oronsay_vu_tb;

  localparam int MAX_SAMPLES = 400000;
  localparam int MAX_WORDS = 400000;
  localparam int MAX_BEAMS = 1024;
  localparam int MAX_BINS = MAX_SAMPLES / 128;
  localparam int MAX_RUNS = 8192;
  localparam int ZONE = 12;
  localparam int LATENCY_LIMIT = 200;
  localparam int RING_HIGH_PS = 5018;
  localparam int RING_LOW_PS = 5019;
  localparam int RING_PERIOD_PS = RING_HIGH_PS + RING_LOW_PS;
  localparam int HANDSHAKE_CYCLES = 12;
  localparam int RING_SETTLE_CYCLES = 8;
  localparam int ERROR_SETTLE_PS = 80000;
  localparam int STUCK_CYCLES = 6000;
  localparam int CUT_PAUSE_CYCLES = 600;
  localparam logic [27:0] RESET_CONFIG = {1'b0, 11'd1024, 16'd0};

  localparam int SEGMENT_CASE = 0;
  localparam int SEGMENT_FILLER = 1;
  localparam int SEGMENT_PROBE = 2;
  localparam int SEGMENT_DISABLED = 3;
  localparam int SEGMENT_FLAGGED = 4;

  localparam int RING_TAKEN = 0;
  localparam int RING_RESET = 1;
  localparam int RING_UNSURE = 2;

  localparam int EVENT_RING_SHIFT = 0;
  localparam int EVENT_RING_CYCLE = 1;
  localparam int EVENT_RING_PENDING = 2;
  localparam int EVENT_RING_IDLE = 3;
  localparam int EVENT_CORE_IDLE = 4;
  localparam int EVENT_CORE_CYCLE = 5;
  localparam int EVENT_BOTH_IDLE = 6;
  localparam int EVENT_BOTH_CYCLE = 7;
  localparam int EVENT_CORE_PENDING = 8;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        west_valid = 1'b0;
  wire         west_ready;
  logic        west_first = 1'b0;
  logic [31:0] west_data = 32'd0;
  wire         east_valid;
  wire  [47:0] east_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire         ring_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // framing rules of the west port, replayed on accepted samples
  class framer;
    int chirp;
    bit open;
    bit enabled;
    int length;
    int received;
    int beams;
    int runs;
    bit error;
    bit started;
    bit errored;
    int run;
    int position;
    bit cut;
    int cut_bins;
    int cut_end;

    function void clear();
      chirp = 0;
      open = 1'b0;
      enabled = 1'b0;
      length = 0;
      received = 0;
      beams = 0;
      runs = 0;
      error = 1'b0;
      started = 1'b0;
      errored = 1'b0;
      run = -1;
      position = 0;
      cut = 1'b0;
      cut_bins = 0;
      cut_end = 0;
    endfunction

    function void take(bit first, logic [27:0] config_word);
      int field;
      started = 1'b0;
      errored = 1'b0;
      cut = 1'b0;
      if (chirp == 0) begin
        if (first) begin
          errored = open && received < length;
          started = 1'b1;
          // an enabled beam cut short keeps the running numbers of its bins
          if (errored && enabled) begin
            cut = 1'b1;
            cut_bins = received;
            cut_end = runs;
          end
        end else if (open && received == length) begin
          errored = 1'b1;
          started = 1'b1;
        end
        if (started) begin
          field = int'(config_word[26:16]);
          open = 1'b1;
          enabled = config_word[27];
          length = field < 8 ? 8 : (field > 1024 ? 1024 : field);
          received = 0;
          beams++;
        end
        run = -1;
        position = received;
        if (open) begin
          received++;
          if (enabled) begin
            run = runs;
            runs++;
          end
        end
      end else if (first) begin
        errored = 1'b1;
      end
      if (errored) begin
        error = 1'b1;
      end
      chirp = (chirp + 1) % 128;
    endfunction
  endclass

  typedef struct packed {
    int kind;
    int start;
    int count;
  } segment_t;

  // case vectors
  logic [32:0] west_memory [0:MAX_SAMPLES-1];
  logic [47:0] east_memory [0:MAX_WORDS-1];
  logic [27:0] beam_memory [0:MAX_BEAMS-1];
  logic [31:0] start_memory [0:MAX_BEAMS-1];
  logic [31:0] meta_memory [0:3];
  int sample_total = 0;
  int word_total = 0;
  int beam_total = 0;
  bit error_final = 1'b0;
  int beam_of_sample [0:MAX_SAMPLES-1];
  int run_of_bin [0:MAX_BINS-1];
  int beam_first_sample [0:MAX_BEAMS-1];
  int beam_bins [0:MAX_BEAMS-1];
  bit beam_flagged [0:MAX_BEAMS-1];

  // run settings
  string test_name = "";

  // with scan_mode at 1 the reset synchronisers are bypassed, so the first
  // window read comes two edges earlier
  longint first_read_edge = 6;
  string case_name = "";
  int seed = 1;
  real period_ns = 0.8333;
  int period_ps = 833;
  int clk_high_ps = 417;
  int clk_low_ps = 416;
  int quarter_ps = 208;
  int half_ps = 417;
  int ring_phase_ps = 1;
  int unsigned drive_seed = 32'h1;
  int unsigned script_seed = 32'h2;
  bit stall_mode = 1'b0;
  bit verbatim = 1'b0;
  longint cycle_limit = 64'd2000000;
  longint cycle_base = 0;
  string next_case = "";

  // status
  int error_count = 0;
  bit run_over = 1'b0;
  longint cycle = 0;
  longint edge_count = 0;
  real clk_rise_ps = 0.0;
  real reset_fall_ps = 0.0;
  bit reset_watch = 1'b0;
  bit data_watch = 1'b0;
  framer framing;

  // west driver
  segment_t segments [$];
  int segment_position = 0;
  bit offer_pending = 1'b0;
  bit offer_valid = 1'b0;
  logic [31:0] offer_data = 32'd0;
  bit offer_first = 1'b0;
  bit offer_permit = 1'b0;
  int offer_kind = 0;
  int offer_index = 0;
  int offer_block = -1;
  int gap_left = 0;
  bit accept_armed = 1'b0;
  int permits_used = 0;
  int permits_granted = 0;
  int beams_opened = 0;
  logic [27:0] config_belief = RESET_CONFIG;
  longint accepted_count = 0;

  // windows since the last core reset
  int window_length [0:MAX_RUNS-1];
  int window_position [0:MAX_RUNS-1];
  int window_block [0:MAX_RUNS-1];
  longint complete_edge [0:MAX_RUNS-1];
  bit complete_unsure [0:MAX_RUNS-1];
  longint cut_edge [0:MAX_RUNS-1];
  bit cut_unsure [0:MAX_RUNS-1];
  longint first_word_edge [0:MAX_RUNS-1];
  int east_count = 0;
  bit previous_east_valid = 1'b0;
  longint last_east_cycle = 0;
  longint slot_previous = -1;
  int latency_worst = -1;
  int latency_measured = 0;
  int latency_unsure = 0;

  // ring model and framing error
  logic [28:0] ring_value = 29'd0;
  logic [28:0] ring_known = 29'd0;
  bit ring_watch = 1'b0;
  real update_edge_ps = -1.0e9;
  int update_total = 0;
  logic [27:0] last_config = RESET_CONFIG;
  bit error_model = 1'b0;
  real error_changed_ps = 0.0;
  bit clear_waiting = 1'b0;
  real clear_until_ps = -1.0;
  real flag_taken_ps = 0.0;

  // ring reset synchroniser, as the ring's registers take it; the stages
  // start unknown
  real ring_rise_ps = -1.0;
  real ring_reset_changed_ps = -1.0;
  bit ring_first_stage = 1'b0;
  bit ring_second_stage = 1'b0;
  bit ring_first_unsure = 1'b1;
  bit ring_second_unsure = 1'b1;

  // replay stream of the reset run
  int replay_a = -1;
  int replay_b = -1;
  logic [27:0] config_a = RESET_CONFIG;
  logic [27:0] config_b = RESET_CONFIG;
  int next_kind = 0;
  string drain_hint = "";
  logic [27:0] stream_configs [$];

  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned drive_random();
    return next_random(drive_seed);
  endfunction

  function automatic int unsigned script_random();
    return next_random(script_seed);
  endfunction

  function automatic void fail(string message);
    if (run_over) begin
      return;
    end
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.0f ps, cycle %0d: %s", now_ps(), cycle, message);
    end
  endfunction

  // window_length holds the bins that a cut beam received, from its cut on
  function automatic int needed_bin(int window);
    int rest;
    rest = window_length[window] - 1 - window_position[window];
    return window + (rest < 4 ? rest : 4);
  endfunction

  function automatic bit in_zone(longint edge_number);
    longint offset;
    offset = ((edge_number - first_read_edge) % 128 + 128) % 128;
    return offset > 128 - ZONE;
  endfunction

  // first slot for which a bin taken at this edge is complete, and so a cut
  function automatic longint slot_of(longint edge_number);
    return (edge_number + ZONE - first_read_edge + 127) / 128;
  endfunction

  // the last four windows of a cut beam wait for the cut, the others only for their own bins
  function automatic void mark_cut(int received, int run_end, longint edge_number, bit timed);
    for (int run = run_end - received; run < run_end; run++) begin
      if (run >= 0 && run < MAX_RUNS) begin
        window_length[run] = received;
        if (timed && run >= run_end - 4) begin
          cut_edge[run] = edge_number;
          cut_unsure[run] = in_zone(edge_number);
        end
      end
    end
  endfunction

  function automatic int readable_windows();
    int count;
    count = 0;
    while (count < framing.runs && needed_bin(count) < framing.runs) begin
      count++;
    end
    return count;
  endfunction

  task automatic finish_run();
    if (latency_measured == 0) begin
      fail("no window latency was measured");
    end
    if (latency_unsure > 0) begin
      $display("NOTE: %0d windows left out of the latency figure, their last bin was accepted near a slot boundary", latency_unsure);
    end
    $display("NOTE: %0d samples accepted, %0d east words checked in the last stream, %0d ring updates", accepted_count, east_count, update_total);
    $display("FIGURE output_latency_cycles %0d", latency_worst);
    if (test_name == "workload") begin
      report_throughput();
    end
    run_over = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish(0);
  endtask

  task automatic report_throughput();
    int first;
    int last;
    real mean;
    first = 8;
    last = readable_windows() - 1;
    if (last - first < 16 || east_count < (last + 1) * 128) begin
      fail("fewer than 16 steady-state bins for the throughput figure");
      return;
    end
    mean = real'(first_word_edge[last] - first_word_edge[first]) / real'(last - first);
    if (mean == real'(longint'(mean))) begin
      $display("FIGURE cycles_per_bin %0d", longint'(mean));
    end else begin
      $display("FIGURE cycles_per_bin %0.2f", mean);
    end
  endtask

  // clocks
  task automatic clk_generator();
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      clk_rise_ps = now_ps();
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic ring_clk_generator();
    #(ring_phase_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_HIGH_PS * 1ps);
      ring_clk = 1'b0;
      #(RING_LOW_PS * 1ps);
    end
  endtask

  task automatic avoid_clk_edge();
    real since;
    since = now_ps() - clk_rise_ps;
    if (since < 5.0 || since > real'(period_ps) - 5.0) begin
      #(11ps);
    end
  endtask

  // stream state after a core reset
  function automatic void clear_stream();
    framing.clear();
    beams_opened = 0;
    segments.delete();
    segment_position = 0;
    offer_pending = 1'b0;
    offer_valid = 1'b0;
    gap_left = 0;
    permits_used = 0;
    permits_granted = 0;
    stream_configs.delete();
    east_count = 0;
    slot_previous = -1;
    previous_east_valid = 1'b0;
    last_east_cycle = cycle;
    if (error_model) begin
      error_model = 1'b0;
      error_changed_ps = now_ps();
    end
  endfunction

  function automatic void fetch_sample();
    segment_t segment;
    int pick;
    if (segments.size() == 0) begin
      return;
    end
    segment = segments[0];
    offer_kind = segment.kind;
    offer_index = -1;
    offer_block = -1;
    offer_data = drive_random();
    offer_first = 1'b0;
    offer_permit = 1'b0;
    case (segment.kind)
      SEGMENT_CASE, SEGMENT_FLAGGED: begin
        offer_index = segment.start + segment_position;
        offer_data = west_memory[offer_index][31:0];
        offer_first = west_memory[offer_index][32] || (segment.kind == SEGMENT_FLAGGED && segment_position == 0);
        offer_permit = beam_of_sample[offer_index] >= 0;
        offer_block = run_of_bin[offer_index / 128];
      end
      // a probe carries west_first at the position given in its start field
      SEGMENT_PROBE: begin
        offer_first = segment_position == segment.start;
      end
      SEGMENT_DISABLED: begin
        offer_first = segment_position == 0;
        offer_permit = segment_position == 0;
      end
      default: begin
      end
    endcase
    segment_position++;
    if (segment_position >= segment.count) begin
      void'(segments.pop_front());
      segment_position = 0;
    end
    offer_pending = 1'b1;
    offer_valid = 1'b0;
    if (stall_mode) begin
      pick = drive_random() % 1000;
      if (pick < 4) begin
        gap_left = 40 + drive_random() % 260;
      end else if (pick < 260) begin
        gap_left = 1 + drive_random() % 4;
      end
    end
  endfunction

  function automatic void drive_west();
    bit ready_to_offer;
    if (!offer_pending) begin
      fetch_sample();
    end
    if (offer_pending && !offer_valid) begin
      ready_to_offer = 1'b1;
      if (gap_left > 0) begin
        gap_left--;
        ready_to_offer = 1'b0;
      end
      if (offer_permit && permits_used >= permits_granted) begin
        ready_to_offer = 1'b0;
      end
      if (rst_n && framing.chirp == 127 && in_zone(edge_count + 1)) begin
        ready_to_offer = 1'b0;
      end
      if (rst_n && framing.chirp == 0 && offer_first && framing.open && framing.enabled && framing.received < framing.length
          && in_zone(edge_count + 1)) begin
        ready_to_offer = 1'b0;
      end
      offer_valid = ready_to_offer;
    end
    west_valid = offer_valid;
    west_data = offer_valid ? offer_data : drive_random();
    west_first = offer_valid ? offer_first : drive_random() % 2 == 0;
    scan_in = 9'(drive_random());
  endfunction

  function automatic void take_sample();
    int chirp;
    int run;
    chirp = framing.chirp;
    framing.take(offer_first, config_belief);
    beams_opened = framing.beams;
    if (framing.errored && now_ps() < clear_until_ps) begin
      fail("bench: a framing error raised while a clearing update is applied");
    end
    if (framing.errored && !error_model) begin
      error_model = 1'b1;
      error_changed_ps = now_ps();
    end
    if (framing.errored && chirp != 0) begin
      flag_taken_ps = now_ps();
    end
    if (framing.cut) begin
      mark_cut(framing.cut_bins, framing.cut_end, edge_count, 1'b1);
    end
    if ((offer_kind == SEGMENT_CASE || offer_kind == SEGMENT_FLAGGED) && framing.started != (beam_of_sample[offer_index] >= 0)) begin
      fail($sformatf("bench: sample %0d opens a beam against the case's beam list", offer_index));
    end
    if (offer_permit) begin
      permits_used++;
    end
    run = framing.run;
    if (chirp == 0 && run >= 0) begin
      if (run >= MAX_RUNS) begin
        fail("bench: too many bins since the last reset");
      end else begin
        window_length[run] = framing.length;
        window_position[run] = framing.position;
        window_block[run] = offer_block;
        complete_edge[run] = -1;
        complete_unsure[run] = 1'b0;
        cut_edge[run] = -1;
        cut_unsure[run] = 1'b0;
        if ((offer_kind == SEGMENT_CASE || offer_kind == SEGMENT_FLAGGED) && offer_block < 0) begin
          fail($sformatf("bench: bin of sample %0d is enabled here but not in the case", offer_index));
        end
        if (verbatim && offer_block != run) begin
          fail($sformatf("bench: bin of sample %0d has running number %0d, the case says %0d", offer_index, run, offer_block));
        end
      end
    end
    if (chirp == 127 && run >= 0 && run < MAX_RUNS) begin
      complete_edge[run] = edge_count;
      complete_unsure[run] = in_zone(edge_count);
    end
    offer_pending = 1'b0;
    offer_valid = 1'b0;
    accepted_count++;
  endfunction

  function automatic void window_started(int window);
    int need;
    longint slot;
    longint latency;
    bit unsure;
    first_word_edge[window] = edge_count;
    need = needed_bin(window);
    if (need >= framing.runs || complete_edge[need] < 0) begin
      fail($sformatf("window %0d left east before its bin %0d was complete", window, need));
      slot_previous++;
      return;
    end
    slot = slot_of(complete_edge[need]);
    unsure = complete_unsure[need];
    if (cut_edge[window] >= 0 && slot_of(cut_edge[window]) >= slot) begin
      unsure = cut_unsure[window] || (unsure && slot_of(cut_edge[window]) == slot);
      slot = slot_of(cut_edge[window]);
    end
    if (slot < slot_previous + 1) begin
      slot = slot_previous + 1;
    end
    slot_previous = slot;
    latency = edge_count - (first_read_edge + 128 * slot + 127);
    if (unsure) begin
      latency_unsure++;
      return;
    end
    latency_measured++;
    if (latency > latency_worst) begin
      latency_worst = int'(latency);
    end
    if (latency < 0 || latency > LATENCY_LIMIT) begin
      fail($sformatf("window %0d: first east word at edge %0d, %0d cycles after E0 of chirp 127 of slot %0d", window, edge_count, latency, slot));
    end
  endfunction

  function automatic void check_east_word();
    int window;
    int index;
    logic [47:0] expected;
    window = east_count / 128;
    index = east_count % 128;
    if (index != 0 && !previous_east_valid) begin
      fail($sformatf("east words of window %0d not on consecutive cycles (gap before word %0d)", window, index));
    end
    if (window >= MAX_RUNS || window >= framing.runs) begin
      fail($sformatf("east word %0d belongs to no accepted bin", east_count));
    end else begin
      if (index == 0) begin
        window_started(window);
      end
      if (window_block[window] < 0) begin
        fail($sformatf("east word %0d of window %0d, whose bin was not enabled", index, window));
      end else begin
        expected = east_memory[window_block[window] * 128 + index];
        if (east_data !== expected) begin
          fail($sformatf("window %0d (case bin %0d) word %0d: got I %h Q %h fold %0d bin %0d, expected I %h Q %h fold %0d bin %0d",
                         window, window_block[window], index, east_data[47:29], east_data[28:10], $signed(east_data[9:7]),
                         east_data[6:0], expected[47:29], expected[28:10], $signed(expected[9:7]), expected[6:0]));
        end
      end
    end
    east_count++;
    last_east_cycle = cycle;
  endfunction

  function automatic void sample_ports();
    if (cycle > 2) begin
      if ($isunknown({west_ready, east_valid, scan_out})) begin
        fail("unknown value on west_ready, east_valid or scan_out");
      end
      if (!scan_mode && scan_out !== 9'd0) begin
        fail("scan_out is not held low with scan_mode at 0");
      end
      if (reset_watch && west_ready !== 1'b0) begin
        fail("west_ready is high during the core reset");
      end
      if (reset_watch && east_valid !== 1'b0) begin
        fail("east_valid is high during the core reset");
      end
    end
    if (data_watch && $isunknown(east_data)) begin
      fail("unknown value on east_data after reset");
    end
    if (!reset_watch && east_valid === 1'b1) begin
      check_east_word();
    end
    previous_east_valid = !reset_watch && east_valid === 1'b1;
    accept_armed = rst_n && west_valid && west_ready === 1'b1;
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n) begin
        edge_count++;
        if (accept_armed) begin
          take_sample();
        end
        if (edge_count >= 3) begin
          reset_watch = 1'b0;
          data_watch = 1'b1;
        end
      end else begin
        edge_count = 0;
        if (!reset_watch) begin
          reset_watch = 1'b1;
          clear_stream();
        end
      end
      accept_armed = 1'b0;
      if (cycle > cycle_limit) begin
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
      #(quarter_ps * 1ps);
      drive_west();
      #(half_ps * 1ps);
      sample_ports();
    end
  endtask

  // ring model, checked on every falling edge. A clearing update removes the
  // error only where it reads the error back as 1, so when the read-back is
  // not known in advance, the value on ring_out decides. An update up to
  // three edges after the one before is held while the request is high, and
  // a held update clears nothing.
  function automatic void ring_update_taken(real edge_ps);
    bit clear_known;
    bit clear;
    bit held;
    held = edge_ps - update_edge_ps < 3.5 * real'(RING_PERIOD_PS);
    clear_known = ring_known[28];
    clear = ring_value[28] && !held;
    if (clear_known && clear && edge_ps - update_edge_ps < real'(HANDSHAKE_CYCLES * RING_PERIOD_PS)) begin
      fail("bench: a clearing update while a transfer may be under way");
    end
    update_edge_ps = edge_ps;
    update_total++;
    if (edge_ps - error_changed_ps > real'(ERROR_SETTLE_PS)) begin
      ring_value[28] = error_model;
      ring_known[28] = 1'b1;
    end else begin
      ring_known[28] = 1'b0;
    end
    if (!clear_known && !held) begin
      fail("bench: an update whose clear bit the bench does not know");
    end else if (clear) begin
      clear_until_ps = edge_ps + real'(RING_PERIOD_PS);
      if (!ring_known[28]) begin
        clear_waiting = 1'b1;
      end else if (error_model) begin
        error_model = 1'b0;
        error_changed_ps = edge_ps;
      end
    end
  endfunction

  function automatic void drive_ring_reset(bit level);
    ring_rst_n = level;
    ring_reset_changed_ps = now_ps();
  endfunction

  // the registers take ring_rst_n two edges after the synchroniser samples
  // it, or at once in scan mode. A change in the time step of the edge may
  // be sampled on either side.
  function automatic int ring_reset_state(real edge_ps);
    bit changed;
    int state;
    changed = ring_reset_changed_ps == edge_ps;
    if (scan_mode) begin
      return changed ? RING_UNSURE : (ring_rst_n ? RING_TAKEN : RING_RESET);
    end
    state = ring_second_unsure ? RING_UNSURE : (ring_second_stage ? RING_TAKEN : RING_RESET);
    ring_second_stage = ring_first_stage;
    ring_second_unsure = ring_first_unsure;
    ring_first_stage = ring_rst_n;
    ring_first_unsure = changed;
    return state;
  endfunction

  // inputs as the edge takes them, the reset once the time step has settled
  always @(posedge ring_clk) begin
    real edge_ps;
    bit shift;
    bit update;
    bit data;
    edge_ps = now_ps();
    ring_rise_ps = edge_ps;
    shift = ring_shift;
    update = ring_update;
    data = ring_in;
    #(1ps);
    case (ring_reset_state(edge_ps))
      RING_RESET: begin
        ring_value = 29'd0;
        ring_known = '1;
        ring_watch = 1'b1;
        clear_waiting = 1'b0;
      end
      RING_UNSURE: begin
        ring_known = 29'd0;
        ring_watch = 1'b1;
        clear_waiting = 1'b0;
        if (update && !shift && rst_n) begin
          fail("bench: ring update at an edge that the ring reset may or may not take");
        end
      end
      default: begin
        if (shift) begin
          ring_value = {ring_value[27:0], data};
          ring_known = {ring_known[27:0], 1'b1};
        end else if (update) begin
          ring_update_taken(edge_ps);
        end
      end
    endcase
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if ($isunknown(ring_out)) begin
        fail("unknown value on ring_out");
      end else if (clear_waiting) begin
        clear_waiting = 1'b0;
        ring_value[28] = ring_out;
        ring_known[28] = 1'b1;
        if (ring_out === 1'b1 && error_model) begin
          error_model = 1'b0;
          error_changed_ps = update_edge_ps;
        end
      end else if (ring_known[28] && ring_out !== ring_value[28]) begin
        fail($sformatf("ring_out is %b, the ring should hold %b in bit 28", ring_out, ring_value[28]));
        ring_known[28] = 1'b0;
      end
    end
  end

  // ring access
  task automatic ring_drive(bit shift, bit data, bit update);
    ring_shift = shift;
    ring_in = data;
    ring_update = update;
    @(negedge ring_clk);
  endtask

  task automatic ring_shift_word(logic [28:0] word, int pad);
    for (int i = 0; i < pad; i++) begin
      ring_drive(1'b1, script_random() % 2 == 0, 1'b0);
    end
    for (int i = 28; i >= 0; i--) begin
      ring_drive(1'b1, word[i], 1'b0);
    end
    ring_shift = 1'b0;
    ring_in = script_random() % 2 == 0;
  endtask

  // update edge, left 100 ps after the rising edge that takes it
  task automatic ring_update_edge();
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(100ps);
    ring_update = 1'b0;
  endtask

  task automatic ring_write(logic [28:0] word);
    ring_shift_word(word, 0);
    ring_update_edge();
    @(negedge ring_clk);
    last_config = word[27:0];
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in = script_random() % 2 == 0;
    end
  endtask

  // resets
  task automatic initial_reset();
    fork
      begin
        repeat (5) @(posedge ring_clk);
        #((1000 + script_random() % 3000) * 1ps);
        drive_ring_reset(1'b1);
      end
      begin
        repeat (17) @(posedge clk);
        #(quarter_ps * 1ps);
        rst_n = 1'b1;
      end
    join
    repeat (RING_SETTLE_CYCLES + 2) @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic core_reset_assert();
    avoid_clk_edge();
    rst_n = 1'b0;
    reset_fall_ps = now_ps();
    @(posedge clk);
    #(1ps);
  endtask

  // the minimum is 16 cycles and three ring_clk periods, so that the ring's
  // copy of the framing error has seen it cleared
  task automatic core_reset_release();
    int cycles;
    real remaining;
    cycles = (3 * RING_PERIOD_PS + period_ps - 1) / period_ps;
    if (cycles < 16) begin
      cycles = 16;
    end
    remaining = reset_fall_ps + real'(cycles) * real'(period_ps) - now_ps();
    if (remaining > 0.0) begin
      #(remaining * 1ps);
    end
    @(posedge clk);
    #(quarter_ps * 1ps);
    rst_n = 1'b1;
  endtask

  // ring reset for four periods. Edges 1 and 2 after the fall still take the
  // ring's inputs, and edges 3 and 4 take ring_shift and ring_update pulses
  // that must be ignored.
  task automatic ring_reset_pulse(bit update_first);
    real start;
    start = now_ps();
    drive_ring_reset(1'b0);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ignored_pulses(update_first);
    hold_until(start + 4.0 * real'(RING_PERIOD_PS));
    drive_ring_reset(1'b1);
  endtask

  task automatic ignored_pulses(bit update_first);
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_shift = !update_first;
    ring_update = update_first;
    ring_in = script_random() % 2 == 0;
    @(negedge ring_clk);
    ring_shift = update_first;
    ring_update = !update_first;
    @(posedge ring_clk);
    #(100ps);
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic hold_until(real time_ps);
    if (time_ps > now_ps()) begin
      #((time_ps - now_ps()) * 1ps);
    end
  endtask

  function automatic bit near_edge(real rise_ps, int period);
    real since;
    since = now_ps() - rise_ps;
    return since < 5.0 || since > real'(period) - 5.0;
  endfunction

  // a reset that falls in the time step of a ring_clk edge may take hold one edge later
  task automatic avoid_edges();
    while (near_edge(clk_rise_ps, period_ps) || near_edge(ring_rise_ps, RING_PERIOD_PS)) begin
      #(11ps);
    end
  endtask

  task automatic ring_phase_point();
    @(posedge ring_clk);
    #((1000 + script_random() % 8000) * 1ps);
  endtask

  task automatic both_reset_assert();
    real start;
    avoid_edges();
    start = now_ps();
    rst_n = 1'b0;
    drive_ring_reset(1'b0);
    reset_fall_ps = start;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ignored_pulses(1'b0);
    hold_until(start + 4.0 * real'(RING_PERIOD_PS));
  endtask

  // the ring starts shifting in its first cycle after release, the core takes a sample in its first ready cycle
  task automatic both_reset_release(logic [28:0] preload);
    drive_ring_reset(1'b1);
    fork
      ring_shift_word(preload, RING_SETTLE_CYCLES);
      begin
        @(posedge clk);
        #(quarter_ps * 1ps);
        rst_n = 1'b1;
      end
    join
  endtask

  // case loading and the beam list that the framing rules give
  task automatic load_case();
    string folder;
    int handle;
    folder = {"tests/cases/", case_name, "/"};
    foreach (meta_memory[i]) begin
      meta_memory[i] = 32'd0;
    end
    handle = $fopen({folder, "meta.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot read ", folder, "meta.hex"});
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "meta.hex"}, meta_memory);
    sample_total = int'(meta_memory[0]);
    word_total = int'(meta_memory[1]);
    beam_total = int'(meta_memory[2]);
    error_final = meta_memory[3][0];
    if (sample_total <= 0 || sample_total > MAX_SAMPLES || word_total > MAX_WORDS || beam_total > MAX_BEAMS || sample_total % 128 != 0) begin
      fail($sformatf("case %s does not fit the bench: %0d samples, %0d words, %0d beams", case_name, sample_total, word_total, beam_total));
      finish_run();
    end
    foreach (beam_memory[i]) begin
      beam_memory[i] = RESET_CONFIG;
      start_memory[i] = 32'hffffffff;
    end
    $readmemh({folder, "west.hex"}, west_memory, 0, sample_total - 1);
    if (word_total > 0) begin
      $readmemh({folder, "east.hex"}, east_memory, 0, word_total - 1);
    end
    if (beam_total > 0) begin
      $readmemh({folder, "beams.hex"}, beam_memory, 0, beam_total - 1);
    end
    handle = $fopen({folder, "starts.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      if (beam_total > 0) begin
        $readmemh({folder, "starts.hex"}, start_memory, 0, beam_total - 1);
      end
    end
    frame_case();
  endtask

  task automatic frame_case();
    framer model;
    int chirp;
    int windows;
    model = new();
    model.clear();
    for (int sample = 0; sample < sample_total; sample++) begin
      chirp = model.chirp;
      model.take(west_memory[sample][32], model.beams < beam_total ? beam_memory[model.beams] : RESET_CONFIG);
      if (model.cut) begin
        mark_cut(model.cut_bins, model.cut_end, 0, 1'b0);
      end
      beam_of_sample[sample] = -1;
      if (model.started) begin
        if (model.beams > beam_total) begin
          fail($sformatf("case %s opens more beams than beams.hex holds", case_name));
          finish_run();
        end
        beam_of_sample[sample] = model.beams - 1;
        beam_first_sample[model.beams - 1] = sample;
        beam_flagged[model.beams - 1] = west_memory[sample][32];
        beam_bins[model.beams - 1] = 0;
      end
      if (chirp == 0) begin
        run_of_bin[sample / 128] = model.run;
        if (model.open) begin
          beam_bins[model.beams - 1]++;
        end
        if (model.run >= 0 && model.run < MAX_RUNS) begin
          window_length[model.run] = model.length;
          window_position[model.run] = model.position;
        end
      end
    end
    windows = 0;
    while (windows < model.runs && needed_bin(windows) < model.runs) begin
      windows++;
    end
    if (model.beams != beam_total) begin
      fail($sformatf("bench: the framing rules open %0d beams in case %s, meta.hex says %0d", model.beams, case_name, beam_total));
    end
    if (windows * 128 != word_total) begin
      fail($sformatf("bench: the framing rules give %0d windows in case %s, meta.hex says %0d east words", windows, case_name, word_total));
    end
    if (model.error != error_final) begin
      fail($sformatf("bench: the framing rules end case %s with error %0d, meta.hex says %0d", case_name, model.error, error_final));
    end
    for (int beam = 0; beam < model.beams && beam < beam_total; beam++) begin
      if (start_memory[beam] != 32'hffffffff && int'(start_memory[beam]) != beam_first_sample[beam]) begin
        fail($sformatf("bench: beam %0d of case %s starts at sample %0d, starts.hex says %0d", beam, case_name, beam_first_sample[beam], start_memory[beam]));
      end
    end
    $display("NOTE: case %s, %0d samples, %0d beams, %0d windows, sticky framing flag %0d at the end", case_name, sample_total, model.beams, windows, model.error);
  endtask

  // stream end, error readback and clear
  task automatic wait_for_words(int words);
    longint since;
    since = cycle;
    while (east_count < words) begin
      @(posedge clk);
      if (cycle - (last_east_cycle > since ? last_east_cycle : since) > STUCK_CYCLES) begin
        fail($sformatf("only %0d of %0d east words arrived%s", east_count, words, drain_hint));
        return;
      end
    end
  endtask

  task automatic finish_stream();
    int windows;
    logic captured;
    wait (segments.size() == 0 && !offer_pending);
    windows = readable_windows();
    if (verbatim && windows * 128 != word_total) begin
      fail($sformatf("bench: %0d windows framed on the port, the case has %0d east words", windows, word_total));
    end
    wait_for_words(windows * 128);
    repeat (600) @(posedge clk);
    if (east_count != windows * 128) begin
      fail($sformatf("%0d east words arrived, %0d expected", east_count, windows * 128));
    end

    @(negedge ring_clk);
    ring_write({1'b0, last_config});
    captured = ring_out;
    if (captured !== error_model) begin
      fail($sformatf("framing error read back as %b, the accepted stream gives %b", captured, error_model));
    end
    if (verbatim && captured !== error_final) begin
      fail($sformatf("framing error read back as %b, meta.hex says %b", captured, error_final));
    end
    ring_idle(HANDSHAKE_CYCLES);

    ring_write({1'b1, last_config});
    if (ring_out !== captured) begin
      fail("framing error changed before the clearing update was applied");
    end
    ring_idle(HANDSHAKE_CYCLES);
    ring_write({1'b0, last_config});
    if (ring_out !== 1'b0) begin
      fail("framing error still set after an update with the clear bit");
    end
    ring_idle(4);
  endtask

  // plain runs: the case streamed as it stands, each beam configured while the one before streams
  task automatic run_case();
    verbatim = 1'b1;
    cycle_limit = cycle_base + longint'(stall_mode ? 6 : 3) * sample_total + 100000;
    segments.push_back('{SEGMENT_CASE, 0, sample_total});
    for (int beam = 0; beam < beam_total; beam++) begin
      if (beam > 0) begin
        wait (permits_used >= beam);
      end
      @(negedge ring_clk);
      ring_write({1'b0, beam_memory[beam]});
      ring_idle(HANDSHAKE_CYCLES);
      config_belief = beam_memory[beam];
      permits_granted = beam + 1;
    end
    finish_stream();
  endtask

  task automatic run_further(string name);
    case (name)
      "cut": run_cut();
      "clear_race": run_clear_race();
      default: run_ring_reset_edge();
    endcase
  endtask

  // a further case in the same run, after a core reset
  task automatic run_next_case();
    core_reset_assert();
    case_name = next_case;
    load_case();
    config_belief = RESET_CONFIG;
    core_reset_release();
    cycle_base = cycle;
    run_case();
  endtask

  // reset run: two short beams of the case replayed in turn
  function automatic void pick_replay_beams();
    int best;
    int field;
    for (int pass = 0; pass < 2; pass++) begin
      best = -1;
      for (int beam = 0; beam < beam_total; beam++) begin
        field = int'(beam_memory[beam][26:16]);
        field = field < 8 ? 8 : (field > 1024 ? 1024 : field);
        if (beam_flagged[beam] && beam_memory[beam][27] && beam_bins[beam] == field && beam != replay_a
            && (pass == 0 || beam_memory[beam] != config_a)
            && (best < 0 || beam_bins[beam] < beam_bins[best])) begin
          best = beam;
        end
      end
      if (pass == 0) begin
        replay_a = best;
        if (best >= 0) begin
          config_a = beam_memory[best];
        end
      end else begin
        replay_b = best;
      end
    end
    if (replay_b >= 0) begin
      config_b = beam_memory[replay_b];
    end else begin
      config_b = {1'b0, 11'd8, config_a[15:0] ^ 16'h5a5a};
    end
  endfunction

  function automatic logic [27:0] config_of(int which);
    return which == 0 ? config_a : config_b;
  endfunction

  function automatic void push_stream_beam(int which);
    if (which == 0) begin
      segments.push_back('{SEGMENT_CASE, beam_first_sample[replay_a], beam_bins[replay_a] * 128});
    end else if (replay_b >= 0) begin
      segments.push_back('{SEGMENT_CASE, beam_first_sample[replay_b], beam_bins[replay_b] * 128});
    end else begin
      segments.push_back('{SEGMENT_DISABLED, 0, 8 * 128});
    end
    stream_configs.push_back(config_of(which));
    next_kind = 1 - which;
  endfunction

  function automatic void grant();
    config_belief = stream_configs[permits_granted];
    permits_granted++;
  endfunction

  task automatic begin_transfer(output int which);
    wait (permits_used == permits_granted);
    which = next_kind;
    push_stream_beam(which);
    @(negedge ring_clk);
  endtask

  task automatic transfer_normal();
    int which;
    begin_transfer(which);
    ring_write({1'b0, config_of(which)});
    ring_idle(HANDSHAKE_CYCLES);
    grant();
  endtask

  // a carrier beam streams and its windows leave east while the event runs
  task automatic carrier_busy();
    longint start;
    transfer_normal();
    wait (permits_used == permits_granted);
    start = cycle;
    do begin
      @(posedge clk);
    end while (east_valid !== 1'b1 && cycle < start + 3000);
    repeat (script_random() % 40) @(posedge clk);
    #((script_random() % period_ps) * 1ps);
  endtask

  // the beam configured by the event is checked word for word before the next event
  task automatic drain_stream();
    wait (permits_used == permits_granted);
    wait (segments.size() == 0 && !offer_pending);
    wait_for_words(readable_windows() * 128);
    if (east_count < readable_windows() * 128) begin
      resynchronise();
    end
  endtask

  // after a lost window the port and the bench count windows differently, so both sides restart
  task automatic resynchronise();
    $display("NOTE: cycle %0d, both resets to realign the stream", cycle);
    both_reset_assert();
    config_belief = RESET_CONFIG;
    both_reset_release({1'b0, last_config});
    ring_idle(2);
  endtask

  task automatic transfer_with_update(logic [28:0] word);
    ring_shift_word(word, 0);
    ring_update_edge();
    last_config = word[27:0];
  endtask

  task automatic probe_restart(int which);
    segments.push_back('{SEGMENT_FILLER, 0, 128});
    segments.push_back('{SEGMENT_PROBE, 0, 128});
    config_belief = RESET_CONFIG;
    core_reset_release();
    wait (beams_opened >= 1);
    next_kind = which;
    transfer_normal();
  endtask

  task automatic run_event(int kind, int step);
    int which;
    int shifts;
    logic [28:0] word;
    carrier_busy();
    case (kind)
      EVENT_RING_SHIFT: begin
        begin_transfer(which);
        word = {1'b0, config_of(which)};
        shifts = 1 + script_random() % 28;
        for (int i = 0; i < shifts; i++) begin
          ring_drive(1'b1, word[28 - i], 1'b0);
        end
        ring_shift = 1'b0;
        ring_phase_point();
        ring_reset_pulse(1'b0);
        ring_shift_word(word, RING_SETTLE_CYCLES);
        ring_update_edge();
        @(negedge ring_clk);
        last_config = word[27:0];
        ring_idle(HANDSHAKE_CYCLES);
        grant();
      end
      EVENT_RING_CYCLE: begin
        begin_transfer(which);
        word = {1'b0, config_of(which)};
        transfer_with_update(word);
        #((step * RING_PERIOD_PS + 900 + script_random() % 8000) * 1ps);
        ring_reset_pulse(1'b0);
        ring_shift_word(word, RING_SETTLE_CYCLES);
        grant();
      end
      EVENT_RING_PENDING: begin
        // a second update two cycles after the first is held, and the ring reset drops it
        begin_transfer(which);
        word = {1'b0, config_of(which)};
        ring_write(word);
        ring_drive(1'b1, script_random() % 2 == 0, 1'b0);
        ring_update_edge();
        #((1000 + script_random() % 2000) * 1ps);
        ring_reset_pulse(1'b0);
        ring_shift_word(word, RING_SETTLE_CYCLES);
        grant();
      end
      EVENT_RING_IDLE: begin
        // the next beam is configured but held back, then a disabled configuration with the clear bit
        // waits in the ring while ring_update is high at the first edge that the ring reset takes
        begin_transfer(which);
        word = {1'b0, config_of(which)};
        ring_write(word);
        ring_idle(HANDSHAKE_CYCLES);
        ring_shift_word({1'b1, 1'b0, 11'd8, 16'(script_random())}, 0);
        ring_phase_point();
        ring_reset_pulse(1'b1);
        ring_shift_word(word, RING_SETTLE_CYCLES);
        last_config = word[27:0];
        grant();
        drain_hint = ", the beam after a ring reset whose first ring cycle had ring_update high";
      end
      EVENT_CORE_IDLE: begin
        which = next_kind;
        core_reset_assert();
        probe_restart(which);
      end
      EVENT_CORE_CYCLE: begin
        begin_transfer(which);
        transfer_with_update({1'b0, config_of(which)});
        // in cycle 0 the reset falls within about 1 ns of the update edge, before any acknowledge can be seen
        #((step * RING_PERIOD_PS + (step == 0 ? 100 + script_random() % 1000 : 900 + script_random() % 8000)) * 1ps);
        core_reset_assert();
        if (step == 0) begin
          // the request is still high when the reset ends, so the core applies it then
          segments.push_back('{SEGMENT_FILLER, 0, 128});
          push_stream_beam(which);
          core_reset_release();
          #((20 * RING_PERIOD_PS) * 1ps);
          grant();
        end else if (step >= 6) begin
          probe_restart(which);
        end else begin
          segments.push_back('{SEGMENT_FILLER, 0, 128});
          core_reset_release();
          next_kind = which;
          transfer_normal();
        end
      end
      EVENT_BOTH_IDLE, EVENT_BOTH_CYCLE: begin
        which = next_kind;
        if (kind == EVENT_BOTH_CYCLE) begin
          begin_transfer(which);
          transfer_with_update({1'b0, config_of(which)});
          #((step * RING_PERIOD_PS + 900 + script_random() % 8000) * 1ps);
        end
        both_reset_assert();
        segments.push_back('{SEGMENT_FILLER, 0, 128});
        segments.push_back('{SEGMENT_PROBE, 0, 128});
        config_belief = RESET_CONFIG;
        push_stream_beam(which);
        both_reset_release({1'b0, config_of(which)});
        wait (beams_opened >= 1);
        @(negedge ring_clk);
        ring_update_edge();
        @(negedge ring_clk);
        last_config = config_of(which);
        ring_idle(HANDSHAKE_CYCLES);
        grant();
      end
      EVENT_CORE_PENDING: begin
        which = next_kind;
        core_reset_assert();
        segments.push_back('{SEGMENT_FILLER, 0, 128});
        push_stream_beam(which);
        @(negedge ring_clk);
        // a disabled decoy raises the request, the real update then waits behind it
        ring_write({1'b0, 1'b0, 11'd8, 16'(script_random())});
        ring_write({1'b0, config_of(which)});
        ring_idle(2);
        core_reset_release();
        #((20 * RING_PERIOD_PS) * 1ps);
        grant();
      end
      default: begin
      end
    endcase
    drain_stream();
    drain_hint = "";
  endtask

  // beams of the loaded case for the runs below
  function automatic int clamped_length(logic [27:0] config_word);
    int field;
    field = int'(config_word[26:16]);
    return field < 8 ? 8 : (field > 1024 ? 1024 : field);
  endfunction

  // the shortest enabled beam that starts with west_first, runs its full
  // length and carries no other west_first
  function automatic int whole_beam();
    int best;
    bit clean;
    best = -1;
    for (int beam = 0; beam < beam_total; beam++) begin
      clean = beam_flagged[beam] && beam_memory[beam][27] && beam_bins[beam] == clamped_length(beam_memory[beam]);
      for (int sample = 1; clean && sample < beam_bins[beam] * 128; sample++) begin
        clean = !west_memory[beam_first_sample[beam] + sample][32];
      end
      if (clean && (best < 0 || beam_bins[beam] < beam_bins[best])) begin
        best = beam;
      end
    end
    return best;
  endfunction

  task automatic fresh_stream();
    core_reset_assert();
    config_belief = RESET_CONFIG;
    core_reset_release();
  endtask

  // the stream so far leaves east whole, and the framing error reads back as the stream gives it
  task automatic finish_beam(int windows);
    wait (segments.size() == 0 && !offer_pending);
    if (readable_windows() != windows) begin
      fail($sformatf("bench: %0d windows can be read, %0d expected", readable_windows(), windows));
    end
    wait_for_words(windows * 128);
    repeat (200) @(posedge clk);
    if (east_count != windows * 128) begin
      fail($sformatf("%0d east words arrived, %0d expected", east_count, windows * 128));
    end
    @(negedge ring_clk);
    ring_write({1'b0, last_config});
    if (ring_out !== error_model) begin
      fail($sformatf("framing error read back as %b, the accepted stream gives %b", ring_out, error_model));
    end
    ring_idle(HANDSHAKE_CYCLES);
  endtask

  // Cut beams: each enabled beam of the case that an early west_first cuts
  // short is replayed with west_first on its first sample and L = 12, cut
  // by a disabled beam of 8 bins and then by a whole enabled beam. Its
  // words depend only on its own bins. The enabled beam pauses after its
  // first sample, so that a cut beam waiting for its bins would miss the
  // latency.
  task automatic run_cut();
    int follower;
    int count;
    verbatim = 1'b0;
    cycle_limit = cycle + 600000;
    follower = whole_beam();
    count = 0;
    for (int beam = 0; beam < beam_total && follower >= 0; beam++) begin
      if (beam_memory[beam][27] && beam_bins[beam] < clamped_length(beam_memory[beam])) begin
        cut_stream(beam, -1);
        cut_stream(beam, follower);
        count++;
      end
    end
    if (count == 0) begin
      fail($sformatf("case %s lacks a cut beam or a whole beam to replay", case_name));
    end
  endtask

  task automatic cut_stream(int beam, int follower);
    logic [27:0] first_config;
    logic [27:0] second_config;
    int windows;
    fresh_stream();
    first_config = {1'b1, beam_bins[beam] < 12 ? 11'd12 : beam_memory[beam][26:16], beam_memory[beam][15:0]};
    segments.push_back('{SEGMENT_FLAGGED, beam_first_sample[beam], beam_bins[beam] * 128});
    windows = beam_bins[beam];
    if (follower < 0) begin
      second_config = {1'b0, 11'd8, ~beam_memory[beam][15:0]};
      segments.push_back('{SEGMENT_DISABLED, 0, 8 * 128});
    end else begin
      second_config = beam_memory[follower];
      segments.push_back('{SEGMENT_CASE, beam_first_sample[follower], 1});
      windows += beam_bins[follower];
    end
    $display("NOTE: cycle %0d, beam %0d of case %s (%0d bins) with L = %0d, cut by %s", cycle, beam, case_name,
             beam_bins[beam], clamped_length(first_config),
             follower < 0 ? "a disabled beam of 8 bins" : $sformatf("beam %0d (%0d bins)", follower, beam_bins[follower]));

    @(negedge ring_clk);
    ring_write({1'b0, first_config});
    ring_idle(HANDSHAKE_CYCLES);
    config_belief = first_config;
    permits_granted = 1;

    // the next configuration while the cut beam streams
    wait (permits_used >= 1);
    @(negedge ring_clk);
    ring_write({1'b0, second_config});
    ring_idle(HANDSHAKE_CYCLES);
    config_belief = second_config;
    permits_granted = 2;

    wait (segments.size() == 0 && !offer_pending);
    if (follower >= 0) begin
      repeat (CUT_PAUSE_CYCLES) @(posedge clk);
      segments.push_back('{SEGMENT_CASE, beam_first_sample[follower] + 1, beam_bins[follower] * 128 - 1});
    end else begin
      repeat (20000) @(posedge clk);
      if (east_count != windows * 128) begin
        fail($sformatf("%0d of the %0d east words of the cut beam left in the 20,000 cycles after it", east_count,
                       windows * 128));
      end
    end
    drain_hint = ", the windows of a cut beam";
    finish_beam(windows);
    drain_hint = "";
  endtask

  // Clear race: after a core reset, a clearing update at ring_clk edge U and
  // a west_first off chirp 0 taken 0 to 40 cycles before U. Either the
  // clearing update reads the error back, or the next update does.
  task automatic run_clear_race();
    bit first_read [0:40];
    bit second_read [0:40];
    string outcome;
    int beam;
    verbatim = 1'b0;
    cycle_limit = cycle + 600000;
    for (int lead = 0; lead <= 40; lead++) begin
      fresh_stream();
      clear_race_point(lead, first_read[lead], second_read[lead]);
      if (first_read[lead] == second_read[lead]) begin
        fail($sformatf("flag taken %0d cycles before a clearing update: error read back as %b, then %b",
                       lead, first_read[lead], second_read[lead]));
      end
    end
    outcome = "";
    for (int lead = 0; lead <= 40; lead++) begin
      if (lead == 40 || first_read[lead + 1] != first_read[lead] || second_read[lead + 1] != second_read[lead]) begin
        outcome = {outcome, outcome.len() > 0 ? ", " : "", $sformatf("%b then %b up to %0d", first_read[lead],
                   second_read[lead], lead)};
      end
    end
    $display("NOTE: clear race, error read back by the clearing update and the next, by cycles from the flag to the update: %s",
             outcome);

    beam = whole_beam();
    if (beam < 0) begin
      fail($sformatf("case %s has no whole beam to replay", case_name));
      return;
    end
    fresh_stream();
    segments.push_back('{SEGMENT_CASE, beam_first_sample[beam], beam_bins[beam] * 128});
    @(negedge ring_clk);
    ring_write({1'b0, beam_memory[beam]});
    ring_idle(HANDSHAKE_CYCLES);
    config_belief = beam_memory[beam];
    permits_granted = 1;
    finish_stream();
  endtask

  task automatic clear_race_point(int lead, output bit first, output bit second);
    real update_ps;
    @(negedge ring_clk);
    update_ps = now_ps() + 29.0 * real'(RING_PERIOD_PS) + real'(RING_LOW_PS);
    fork
      begin
        ring_shift_word({1'b1, config_belief}, 0);
        ring_update_edge();
      end
      place_flag(update_ps - real'(lead * period_ps));
    join
    @(negedge ring_clk);
    first = ring_out;
    if (longint'(update_ps - flag_taken_ps) / period_ps != lead) begin
      fail($sformatf("bench: flag taken %0.0f ps before the update, %0d cycles intended", update_ps - flag_taken_ps, lead));
    end

    // read-back shifts, then the second update 12 periods later
    ring_shift_word({1'b0, config_belief}, 0);
    ring_idle(12);
    ring_update_edge();
    @(negedge ring_clk);
    second = ring_out;
    last_config = config_belief;
    ring_idle(HANDSHAKE_CYCLES);
  endtask

  // a sample at chirp 0 and one with west_first at chirp 1, the second taken
  // at the last edge up to the target
  task automatic place_flag(real target_ps);
    do begin
      @(posedge clk);
    end while (now_ps() + 3.0 * real'(period_ps) <= target_ps);
    segments.push_back('{SEGMENT_PROBE, 1, 2});
  endtask

  // Ring reset at the update edge: ring_rst_n falls from 2 ns before to 2 ns
  // after edge U, which takes an update (no transfer under way), and edge
  // U + 1 takes a shift. Old and new words differ in every field, the new
  // one is a whole beam of the case, and a probe bin after that beam shows
  // its length through the framing error.
  task automatic run_ring_reset_edge();
    int beam;
    logic [9:0] last;
    logic [27:0] new_config;
    logic [27:0] old_config;
    verbatim = 1'b0;
    cycle_limit = cycle + 600000;
    beam = whole_beam();
    if (beam < 0) begin
      fail($sformatf("case %s has no whole beam to replay", case_name));
      return;
    end
    new_config = beam_memory[beam];
    last = ~10'(clamped_length(new_config) - 1);
    old_config = {~new_config[27], 11'(last) + 11'd1, ~new_config[15:0]};
    if (clamped_length(old_config) != int'(last) + 1) begin
      fail($sformatf("bench: beam %0d of case %s has no length whose complement is a length", beam, case_name));
      return;
    end
    $display("NOTE: ring reset at the update edge, words %h and then %h (beam %0d of case %s)", old_config, new_config,
             beam, case_name);
    for (int offset = -2000; offset <= 2000; offset += 100) begin
      ring_reset_edge_point(offset, beam, old_config, new_config);
    end
  endtask

  task automatic ring_reset_edge_point(int offset, int beam, logic [27:0] old_config, logic [27:0] new_config);
    real update_ps;
    int errors_before;
    errors_before = error_count;
    fresh_stream();
    @(negedge ring_clk);
    ring_write({1'b0, old_config});
    ring_idle(HANDSHAKE_CYCLES);

    update_ps = now_ps() + 29.0 * real'(RING_PERIOD_PS) + real'(RING_LOW_PS);
    fork
      begin
        ring_shift_word({1'b0, new_config}, 0);
        ring_update_edge();
        ring_shift = 1'b1;
        ring_in = script_random() % 2 == 0;
        @(posedge ring_clk);
        #(100ps);
        ring_shift = 1'b0;
      end
      begin
        hold_until(update_ps + real'(offset));
        drive_ring_reset(1'b0);
        hold_until(update_ps + real'(offset) + 4.0 * real'(RING_PERIOD_PS));
        drive_ring_reset(1'b1);
      end
    join
    last_config = new_config;
    ring_idle(RING_SETTLE_CYCLES + 2);

    // the update is applied whole, so the beam is framed by the new word
    segments.push_back('{SEGMENT_CASE, beam_first_sample[beam], beam_bins[beam] * 128});
    segments.push_back('{SEGMENT_PROBE, 0, 128});
    config_belief = new_config;
    permits_granted = 1;
    finish_beam(beam_bins[beam]);
    if (error_count > errors_before) begin
      $display("NOTE: the errors above come from ring_rst_n falling %0d ps from the update edge", offset);
    end
  endtask

  string event_names [0:8] = '{"ring reset while shifting", "ring reset in a transfer cycle", "ring reset with an update pending",
                                "ring reset while idle", "core reset in traffic", "core reset in a transfer cycle",
                                "both resets in traffic", "both resets in a transfer cycle", "update pending during core reset"};

  task automatic run_resets();
    int kinds [$];
    int steps [$];
    int pick;
    int kind;
    int step;
    cycle_limit = 2000000;
    pick_replay_beams();
    if (replay_a < 0) begin
      fail($sformatf("case %s has no complete enabled beam to replay", case_name));
      finish_run();
    end
    $display("NOTE: replaying beam %0d (%0d bins) and %s", replay_a, beam_bins[replay_a],
             replay_b >= 0 ? $sformatf("beam %0d (%0d bins)", replay_b, beam_bins[replay_b]) : "a disabled beam of 8 bins");
    for (int i = 0; i < 8; i++) begin
      kinds.push_back(EVENT_RING_CYCLE);
      steps.push_back(i);
      kinds.push_back(EVENT_CORE_CYCLE);
      steps.push_back(i);
      if (i % 2 == 0) begin
        kinds.push_back(EVENT_BOTH_CYCLE);
        steps.push_back(i);
      end
    end
    kinds.push_back(EVENT_RING_SHIFT);
    kinds.push_back(EVENT_RING_PENDING);
    kinds.push_back(EVENT_RING_IDLE);
    kinds.push_back(EVENT_CORE_IDLE);
    kinds.push_back(EVENT_BOTH_IDLE);
    kinds.push_back(EVENT_CORE_PENDING);
    repeat (6) steps.push_back(0);
    for (int i = kinds.size() - 1; i > 0; i--) begin
      pick = int'(script_random() % (i + 1));
      kind = kinds[i];
      kinds[i] = kinds[pick];
      kinds[pick] = kind;
      step = steps[i];
      steps[i] = steps[pick];
      steps[pick] = step;
    end
    foreach (kinds[i]) begin
      $display("NOTE: cycle %0d, event %s, step %0d", cycle, event_names[kinds[i]], steps[i]);
      run_event(kinds[i], steps[i]);
    end
    finish_stream();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "stalls": case_name = "workload";
        "resets", "cut", "clear_race", "ring_reset_edge": case_name = "framing";
        default: case_name = test_name;
      endcase
    end
    if ($test$plusargs("bypass")) begin
      scan_mode = 1'b1;
      first_read_edge = 4;
    end
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = (period_ps + 1) / 2;
    clk_low_ps = period_ps - clk_high_ps;
    quarter_ps = period_ps / 4;
    half_ps = period_ps / 2;
    drive_seed = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    script_seed = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    if (drive_seed == 0) begin
      drive_seed = 1;
    end
    if (script_seed == 0) begin
      script_seed = 1;
    end
    ring_phase_ps = 1 + int'(script_random() % (RING_PERIOD_PS - 1));
    framing = new();
    framing.clear();

    fork
      clk_generator();
      ring_clk_generator();
      core_loop();
    join_none

    // The case loads after the reset. Loaded first, its code sits ahead of
    // the reset's fork in the initial block, and Verilator 5.046 with
    // --output-split-cfuncs then declares the fork's join outside the
    // coroutine that waits on it, which does not compile.
    initial_reset();
    load_case();
    case (test_name)
      "workload", "weak", "migrate", "long_beams", "framing", "fullscale", "zeros": begin
        run_case();
      end
      "stalls": begin
        stall_mode = 1'b1;
        run_case();
      end
      "resets": begin
        run_resets();
      end
      "cut", "clear_race", "ring_reset_edge": begin
        run_further(test_name);
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    // a further test on the same case, or a further case
    if ($value$plusargs("then=%s", next_case)) begin
      if (next_case == "cut" || next_case == "clear_race" || next_case == "ring_reset_edge") begin
        run_further(next_case);
      end else begin
        run_next_case();
      end
    end
    finish_run();
  end

endmodule
