`timescale 1ps/1ps

module window_tb;

  localparam int CLK_HIGH_PS = 417;
  localparam int CLK_LOW_PS = 416;
  localparam int RING_HALF_PS = 5000;
  localparam int RESET_RING_CYCLES = 5;
  localparam int BINS = 8;
  localparam int MARK_CHIRP = 37;
  localparam logic [31:0] MARK = 32'hffffffff;
  localparam int FIRST_READ_EDGE = 6;
  localparam int LAST_EDGE = 2400;
  localparam logic [28:0] CONFIG_WORD = {1'b1, 1'b1, 11'd8, 16'd0};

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

  `include "window_probe.svh"

  always begin
    #(CLK_LOW_PS * 1ps) clk = 1'b1;
    #(CLK_HIGH_PS * 1ps) clk = 1'b0;
  end

  always #(RING_HALF_PS * 1ps) ring_clk = ~ring_clk;

  int bound = 4;
  int edge_number = 0;
  int release_edge = -1;
  int read_edge = -1;
  int reads = 0;
  int arrival [4] = '{-1, -1, -1, -1};
  int latency [4] = '{-1, -1, -1, -1};
  logic [3:0][31:0] tap_previous;
  int errors = 0;

  always @(posedge clk) edge_number++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL window probe: %s", message);
    end
  endfunction

  // Read in the middle of a cycle, the bank pins give the address that the
  // next edge latches (E0), and the E4 flip-flops what the last edge took.
  // The marked word flips every bit of tap 0 against its all-zero neighbours,
  // whatever polarity each flip-flop stores.
  always @(negedge clk) begin
    if (bank_read_enable === 1'b1 && bank_read_address === 7'(MARK_CHIRP)) begin
      read_edge = edge_number + 1;
      reads++;
    end
    for (int fold = 0; fold < 4; fold++) begin
      if (arrival[fold] < 0 && !$isunknown({tap_previous[fold], tap_state[fold]})) begin
        if ((tap_previous[fold] ^ tap_state[fold]) == 32'hffffffff) begin
          arrival[fold] = edge_number;
          latency[fold] = read_edge < 0 ? -1 : edge_number - read_edge;
        end else if (tap_previous[fold] != tap_state[fold] && release_edge >= 0) begin
          fail($sformatf("u_fold%0d: tap 0 changed in %0d bits at edge %0d, only the marked word should move it",
                         fold, $countones(tap_previous[fold] ^ tap_state[fold]), edge_number - release_edge));
        end
      end
    end
    tap_previous = tap_state;
  end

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

  // one beam of zero samples but one, chirp MARK_CHIRP of bin 0
  task automatic west_stream();
    for (int sample = 0; sample < BINS * 128; sample++) begin
      west_valid = 1'b1;
      west_first = sample == 0;
      west_data = sample == MARK_CHIRP ? MARK : 32'd0;
      do begin
        @(posedge clk);
      end while (west_ready !== 1'b1);
      #(CLK_HIGH_PS / 2 * 1ps);
    end
    west_valid = 1'b0;
    west_first = 1'b0;
    west_data = 32'd0;
  endtask

  initial begin
    void'($value$plusargs("bound=%d", bound));
    repeat (4) @(posedge clk);
    #(CLK_HIGH_PS / 2 * 1ps);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(1000 * 1ps);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(CLK_HIGH_PS / 2 * 1ps);
    rst_n = 1'b1;

    // edge release_edge + 1 is edge 1, the first that samples rst_n high
    release_edge = edge_number;

    repeat (3) @(negedge ring_clk);
    ring_word(CONFIG_WORD);
    repeat (100) @(posedge clk);
    #(CLK_HIGH_PS / 2 * 1ps);
    west_stream();
  end

  // the run ends once every partition has seen the word
  always @(posedge clk) begin
    if (edge_number == LAST_EDGE || (arrival[0] >= 0 && arrival[1] >= 0 && arrival[2] >= 0 && arrival[3] >= 0
                                     && edge_number > arrival[0] + 8)) begin
      if (read_edge < 0) begin
        fail($sformatf("bank g_bank[0] never read address %0d", MARK_CHIRP));
      end else begin
        $display("window probe: E0 of the marked word at edge %0d after reset, slot %0d chirp %0d, %0d reads of the address",
                 read_edge - release_edge, (read_edge - release_edge - FIRST_READ_EDGE) / 128,
                 (read_edge - release_edge - FIRST_READ_EDGE) % 128, reads);
        if ((read_edge - release_edge - FIRST_READ_EDGE) % 128 != MARK_CHIRP) begin
          fail("E0 of the marked word does not fall on the edge of its chirp");
        end
      end
      for (int fold = 0; fold < 4; fold++) begin
        if (arrival[fold] < 0) begin
          fail($sformatf("u_fold%0d: the marked word never reached the E4 register", fold));
        end else begin
          $display("FIGURE window_latency_cycles u_fold%0d = %0d", fold, latency[fold]);
          if (latency[fold] < 0 || latency[fold] > bound) begin
            fail($sformatf("u_fold%0d: %0d cycles from E0 to E4, the bound is %0d", fold, latency[fold], bound));
          end
          if (latency[fold] != latency[0]) begin
            fail($sformatf("u_fold%0d takes %0d cycles, u_fold0 %0d", fold, latency[fold], latency[0]));
          end
        end
      end
      if (errors == 0) begin
        $display("PASS window probe: %0d cycles from E0 to E4 in every partition, bound %0d", latency[0], bound);
      end else begin
        $display("FAIL window probe: %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
