module vu_scorer (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               clk_enable,
  input  logic               test_enable,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [6:0]         in_bin,
  input  logic signed [27:0] in_i,
  input  logic signed [27:0] in_q,
  output logic               out_valid,
  output logic [31:0]        out_score,
  output logic               busy
);

  // bit length above a floor: max(0, bitlen(value) - floor)

  function automatic logic [3:0] excess_27(input logic [26:0] value);
    logic [3:0] result;
    result = '0;
    for (int b = 12; b < 27; b++) begin
      if (value[b]) begin
        result = 4'(b - 11);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] excess_25(input logic [24:0] value);
    logic [3:0] result;
    result = '0;
    for (int b = 16; b < 25; b++) begin
      if (value[b]) begin
        result = 4'(b - 15);
      end
    end
    return result;
  endfunction

  function automatic logic [6:0] excess_118(input logic [117:0] value);
    logic [6:0] result;
    result = '0;
    for (int b = 25; b < 118; b++) begin
      if (value[b]) begin
        result = 7'(b - 24);
      end
    end
    return result;
  endfunction

  // sum segments and the steps that settle their carries
  localparam int SEGMENT = 20;
  localparam int SEGMENTS = 6;
  localparam int SETTLE = SEGMENTS - 1;

  // stage valids and frame marks

  logic valid [1:8];
  logic first [1:8];
  logic last [1:8];
  logic sum_last;
  logic settling [1:SETTLE];
  logic exponent_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 8; stage++) begin
        valid[stage] <= 1'b0;
      end
      sum_last <= 1'b0;
      for (int step = 1; step <= SETTLE; step++) begin
        settling[step] <= 1'b0;
      end
      exponent_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      for (int stage = 2; stage <= 8; stage++) begin
        valid[stage] <= valid[stage-1];
      end
      sum_last <= valid[8] & last[8];
      settling[1] <= sum_last;
      for (int step = 2; step <= SETTLE; step++) begin
        settling[step] <= settling[step-1];
      end
      exponent_valid <= settling[SETTLE];
      out_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    first[1] <= in_bin == 7'd0;
    last[1] <= in_bin == 7'd127;
    for (int stage = 2; stage <= 8; stage++) begin
      first[stage] <= first[stage-1];
      last[stage] <= last[stage-1];
    end
  end

  // magnitudes (1)

  logic [26:0] magnitude_i;
  logic [26:0] magnitude_q;

  always_ff @(posedge clk) begin
    magnitude_i <= in_i[27] ? 27'(-in_i) : in_i[26:0];
    magnitude_q <= in_q[27] ? 27'(-in_q) : in_q[26:0];
  end

  // normalisation to 12 bits (2)

  logic [3:0]  norm_now;
  logic [3:0]  norm_2;
  logic [11:0] short_i;
  logic [11:0] short_q;

  assign norm_now = excess_27(magnitude_i | magnitude_q);

  always_ff @(posedge clk) begin
    norm_2 <= norm_now;
    short_i <= 12'(magnitude_i >> norm_now);
    short_q <= 12'(magnitude_q >> norm_now);
  end

  // squares by 6 x 6 partial products (3): high x high, high x low, low x low

  logic [11:0] square_i [3];
  logic [11:0] square_q [3];
  logic [3:0]  norm_3;

  always_ff @(posedge clk) begin
    square_i[0] <= short_i[11:6] * short_i[11:6];
    square_i[1] <= short_i[11:6] * short_i[5:0];
    square_i[2] <= short_i[5:0] * short_i[5:0];
    square_q[0] <= short_q[11:6] * short_q[11:6];
    square_q[1] <= short_q[11:6] * short_q[5:0];
    square_q[2] <= short_q[5:0] * short_q[5:0];
    norm_3 <= norm_2;
  end

  // power, 25 bits (4)

  logic [24:0] power_sum;
  logic [24:0] power_carry;
  logic [24:0] power_now;
  logic [24:0] power;
  logic [3:0]  norm_4;

  vu_fold_compress #(
    .WIDTH (25),
    .COUNT (4)
  ) u_power (
    .operands ({25'(square_i[1]) << 7, 1'b0, square_i[0], square_i[2],
                25'(square_q[1]) << 7, 1'b0, square_q[0], square_q[2]}),
    .sum      (power_sum),
    .carry    (power_carry)
  );

  assign power_now = power_sum + power_carry;

  always_ff @(posedge clk) begin
    power <= power_now;
    norm_4 <= norm_3;
  end

  // power trimmed to 16 bits, term scale 2 (2n + t) (5)

  logic [3:0]  trim_now;
  logic [15:0] quantised;
  logic [6:0]  scale_5;

  assign trim_now = excess_25(power);

  always_ff @(posedge clk) begin
    quantised <= 16'(power >> trim_now);
    scale_5 <= {1'b0, norm_4, 2'b00} + {2'b00, trim_now, 1'b0};
  end

  // q squared by 8 x 8 partial products (6)

  logic [15:0] quad_parts [3];
  logic [6:0]  scale_6;

  always_ff @(posedge clk) begin
    quad_parts[0] <= quantised[15:8] * quantised[15:8];
    quad_parts[1] <= quantised[15:8] * quantised[7:0];
    quad_parts[2] <= quantised[7:0] * quantised[7:0];
    scale_6 <= scale_5;
  end

  // q squared, 32 bits (7)

  logic [31:0] quad;
  logic [6:0]  scale_7;

  always_ff @(posedge clk) begin
    quad <= {quad_parts[0], quad_parts[2]} + (32'(quad_parts[1]) << 9);
    scale_7 <= scale_6;
  end

  // term placed at its scale (8)

  logic [109:0] term;

  always_ff @(posedge clk) begin
    term <= 110'(quad) << scale_7;
  end

  // Exact sum in five segments of 20 bits and one of 18 (9). The carry out of
  // each segment is registered and enters the segment above with the next term.

  logic [117:0] term_wide;

  assign term_wide = 118'(term);

  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment
    localparam int LOW = SEGMENT * index;
    localparam int SIZE = (index == SEGMENTS - 1) ? 118 - LOW : SEGMENT;

    logic [SIZE-1:0] value;
    logic [SIZE-1:0] kept;
    logic            carry_in;
    logic [SIZE+1:0] next;

    assign kept = first[8] ? '0 : value;

    if (index == 0) begin : g_bottom
      assign carry_in = 1'b0;
    end else begin : g_upper
      assign carry_in = ~first[8] & g_segment[index-1].g_carry.carry_out;
    end

    // carry in through the low bit of both operands
    assign next = {1'b0, kept, 1'b1} + {1'b0, term_wide[LOW +: SIZE], carry_in};

    always_ff @(posedge clk) begin
      if (valid[8]) begin
        value <= SIZE'(next >> 1);
      end
    end

    // the top segment never carries out, since the total stays below 2^118
    if (index < SEGMENTS - 1) begin : g_carry
      logic carry_out;
      always_ff @(posedge clk) begin
        if (valid[8]) begin
          carry_out <= next[SIZE+1];
        end
      end
    end
  end

  // Total held apart from the running sum (10 to 14). Every cycle each segment
  // takes in the carry pending from the segment below, so after the load and
  // four more cycles no carry is left, whatever the data.

  logic [117:0] total;
  logic         settle_step;

  always_comb begin
    settle_step = sum_last;
    for (int step = 1; step < SETTLE; step++) begin
      settle_step = settle_step | settling[step];
    end
  end

  // The total, the exponent and the score word load only in the last
  // cycles of a bin, from the last sum to the score word (p + 290 to
  // p + 296). Their gate runs on the free clock, as the delay lines' row
  // gates do, with the scorer's gate enable in its own, so that the scorer's
  // gate adds no second gate's delay to them.

  logic total_clk;

  vu_clock_gate u_total_gate (
    .clk         (free_clk),
    .enable      (clk_enable & (~rst_n | settle_step | settling[SETTLE] | exponent_valid)),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  for (genvar index = 0; index < SEGMENTS; index++) begin : g_settle
    localparam int LOW = SEGMENT * index;
    localparam int SIZE = (index == SEGMENTS - 1) ? 118 - LOW : SEGMENT;
    localparam int SPAN = (index == SEGMENTS - 1) ? SIZE : SIZE + 1;

    logic [SIZE-1:0] base;
    logic            pending;
    logic [SPAN-1:0] next;

    assign base = sum_last ? g_segment[index].value : total[LOW +: SIZE];

    if (index == 0) begin : g_bottom
      assign pending = 1'b0;
    end else begin : g_upper
      assign pending = sum_last ? g_segment[index-1].g_carry.carry_out : g_settle[index-1].g_carry.carry_out;
    end

    assign next = SPAN'(base) + SPAN'(pending);

    always_ff @(posedge total_clk) begin
      if (settle_step) begin
        total[LOW +: SIZE] <= SIZE'(next);
      end
    end

    if (index < SEGMENTS - 1) begin : g_carry
      logic carry_out;
      always_ff @(posedge total_clk) begin
        if (settle_step) begin
          carry_out <= next[SIZE];
        end
      end
    end
  end

  // exponent (15) and score word (16)

  logic [6:0]  exponent;
  logic [24:0] mantissa;

  always_ff @(posedge total_clk) begin
    if (settling[SETTLE]) begin
      exponent <= excess_118(total);
    end
  end

  assign mantissa = 25'(total >> exponent);

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      out_score <= '0;
    end else if (exponent_valid) begin
      out_score <= {exponent, mantissa};
    end
  end

  always_comb begin
    busy = settle_step | settling[SETTLE] | exponent_valid | out_valid;
    for (int stage = 1; stage <= 8; stage++) begin
      busy = busy | valid[stage];
    end
  end

endmodule
