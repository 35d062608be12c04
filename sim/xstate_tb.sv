`timescale 1ps/1ps

module xstate_tb;

  localparam int CLK_HIGH_PS = 417;
  localparam int CLK_LOW_PS = 416;
  localparam int RING_HALF_PS = 5000;
  localparam int FALL_EDGE = 4;
  localparam int RESET_RING_CYCLES = 5;
  localparam int BINS = 8;
  localparam int LAST_EDGE = 2700;
  localparam logic [28:0] CONFIG_WORD = {1'b1, 1'b1, 11'd8, 16'd1024};

  // edges after the fall of rst_n from which each check applies
  localparam int PORT_FROM = 1;
  localparam int GATE_FROM = 3;
  localparam int DATA_FROM = 4;
  localparam int RING_FROM = 3;

  // the last edge after the release of rst_n at which core registers are still reset
  localparam int RESET_UNTIL = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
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

  // clock-gate enables, of the RTL's instances or the netlist's cells
  `include `GATE_LIST

  always begin
    #(CLK_LOW_PS * 1ps) clk = 1'b1;
    #(CLK_HIGH_PS * 1ps) clk = 1'b0;
  end

  always #(RING_HALF_PS * 1ps) ring_clk = ~ring_clk;

  int edge_number = 0;
  int ring_edge_number = 0;
  int ring_fall_edge = 0;
  int release_edge = -1;
  bit reset_wanted = 1'b1;
  int errors = 0;
  int east_words = 0;
  int last_edge = LAST_EDGE;
  int accepted = 0;
  bit in_reset;

  always @(posedge clk) edge_number++;
  always @(posedge ring_clk) ring_edge_number++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL xstate: edge %0d after the fall of rst_n: %s", edge_number - FALL_EDGE, message);
    end
  endfunction

  // first edge after the fall of rst_n from which each watched value stayed known
  localparam int WATCHED = 6;
  string watched_name [WATCHED] = '{"west_ready", "east_valid", "east_data", "scan_out", "gate enables", "ring_out"};
  int known_from [WATCHED];
  bit known [WATCHED] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  function automatic void watch(int index, logic value_known);
    if (value_known && !known[index]) begin
      known_from[index] = index == 5 ? ring_edge_number - ring_fall_edge : edge_number - FALL_EDGE;
    end
    known[index] = value_known;
  endfunction

  // top ports and gate enables, read in the middle of each clk cycle
  always @(negedge clk) begin
    watch(0, !$isunknown(west_ready));
    watch(1, !$isunknown(east_valid));
    watch(2, !$isunknown(east_data));
    watch(3, !$isunknown(scan_out));
    watch(4, !$isunknown(gate_enable));
    if ($isunknown(scan_out) || scan_out !== 9'd0) begin
      fail($sformatf("scan_out is %b with scan_mode at 0", scan_out));
    end
    if (edge_number - FALL_EDGE >= PORT_FROM) begin
      if ($isunknown({west_ready, east_valid})) begin
        fail($sformatf("west_ready %b, east_valid %b", west_ready, east_valid));
      end
      if (release_edge < 0 && (west_ready !== 1'b0 || east_valid !== 1'b0)) begin
        fail($sformatf("west_ready %b, east_valid %b during the core reset", west_ready, east_valid));
      end
    end
    if (edge_number - FALL_EDGE >= DATA_FROM && $isunknown(east_data)) begin
      fail($sformatf("east_data %h", east_data));
    end
    in_reset = release_edge < 0 || edge_number - release_edge < RESET_UNTIL;
    if (edge_number - FALL_EDGE >= GATE_FROM) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown(gate_enable[gate])) begin
          fail($sformatf("enable of %s is unknown", gate_name[gate]));
        end else if (in_reset && gate_enable[gate] !== 1'b1) begin
          fail($sformatf("enable of %s is 0 while the reset is in effect", gate_name[gate]));
        end
      end
    end
    if (east_valid === 1'b1) begin
      east_words++;
    end
  end

  always @(negedge ring_clk) begin
    watch(5, !$isunknown(ring_out));
    if (ring_fall_edge >= 0 && ring_edge_number - ring_fall_edge >= RING_FROM && $isunknown(ring_out)) begin
      fail("ring_out is unknown");
    end
  end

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

  task automatic west_stream();
    int unsigned state;
    state = 32'h1234567;
    for (int sample = 0; sample < BINS * 128; sample++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      west_valid = 1'b1;
      west_first = sample == 0;
      west_data = state;
      do begin
        @(posedge clk);
      end while (west_ready !== 1'b1);
      accepted++;
      #(CLK_HIGH_PS / 2 * 1ps);
    end
    west_valid = 1'b0;
    west_first = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("no_reset")) begin
      reset_wanted = 1'b0;
    end
    void'($value$plusargs("last_edge=%d", last_edge));

    // power-up with every register unknown, then both resets together
    while (edge_number < FALL_EDGE) begin
      @(posedge clk);
    end
    #(CLK_HIGH_PS / 2 * 1ps);
    if (reset_wanted) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    ring_fall_edge = ring_edge_number;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(1000 * 1ps);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(CLK_HIGH_PS / 2 * 1ps);
    rst_n = 1'b1;
    release_edge = edge_number;

    // configuration through the ring, then one beam of random samples
    repeat (3) @(negedge ring_clk);
    ring_word(CONFIG_WORD);
    repeat (100) @(posedge clk);
    #(CLK_HIGH_PS / 2 * 1ps);
    west_stream();

  end

  // the run ends at a fixed edge, also when the stimulus is stuck
  always @(posedge clk) begin
    if (edge_number == last_edge) begin
      for (int index = 0; index < WATCHED; index++) begin
        if (known[index]) begin
          $display("FIGURE xstate_known_from_edge %s = %0d", watched_name[index], known_from[index]);
        end else begin
          $display("FIGURE xstate_known_from_edge %s = unknown at the end", watched_name[index]);
        end
      end
      $display("xstate: reset released after edge %0d, %0d samples accepted, %0d east words, run ends at edge %0d",
               release_edge - FALL_EDGE, accepted, east_words, edge_number - FALL_EDGE);
      if (last_edge >= LAST_EDGE && east_words == 0) begin
        fail("no east word left the design, so east_data was never exercised");
      end
      if (errors == 0) begin
        $display("PASS xstate: %0d gate enables and every output known as required", GATES);
      end else begin
        $display("FAIL xstate: %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
