`timescale 1ns/1ps

module scan_tb;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire  [8:0] scan_out;
  wire        west_ready;
  wire        east_valid;
  wire [47:0] east_data;
  wire        ring_out;

  oronsay_vu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .west_valid  (1'b0),
    .west_ready  (west_ready),
    .west_first  (1'b0),
    .west_data   (32'd0),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at 100 MHz and in phase, as in shift mode
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int unsigned state = 32'h2545f491;
  int cycles = 0;
  int trace;
  string trace_name;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ones are one bit in sixteen, to keep the logic behind the chains quiet
  function automatic logic [8:0] next_pattern();
    logic [8:0] pattern;
    for (int chain = 0; chain < 9; chain++) begin
      pattern[chain] = next_random() % 16 == 0;
    end
    return pattern;
  endfunction

  // scan_out is read ahead of each rising edge, then scan_in is set for it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("FAIL scan: +cycles and +trace are required");
      $fatal(1);
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("FAIL scan: cannot write %s", trace_name);
      $fatal(1);
    end
    for (int edge_number = 0; edge_number < cycles; edge_number++) begin
      #4;
      scan_in = next_pattern();
      $fdisplay(trace, "%0d %b %b", edge_number, scan_in, scan_out);
      @(posedge clk);
    end
    $fclose(trace);
    $finish;
  end

endmodule
