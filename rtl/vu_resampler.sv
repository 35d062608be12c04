module vu_resampler #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [6:0]         in_chirp,
  input  logic [15:0]        in_walk,
  input  logic [255:0]       in_lanes,
  input  logic [2:0]         fold,
  output logic               out_valid,
  output logic signed [20:0] out_i,
  output logic signed [20:0] out_q,
  output logic               busy
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int WHOLE_MIN = CENTRE - 3;
  localparam int WHOLE_MAX = 4 - (TAPS - 1 - CENTRE);
  localparam int SELECT_MAX = WHOLE_MAX - WHOLE_MIN;

  // partial products of at most 8 x 8 bits

  function automatic logic [63:0] split_16x16(input logic [15:0] data, input logic [15:0] weight);
    logic signed [15:0] high_high;
    logic signed [15:0] high_low;
    logic signed [15:0] low_high;
    logic        [15:0] low_low;
    high_high = signed'(data[15:8]) * signed'(weight[15:8]);
    high_low = signed'(data[15:8]) * signed'({1'b0, weight[7:0]});
    low_high = signed'({1'b0, data[7:0]}) * signed'(weight[15:8]);
    low_low = data[7:0] * weight[7:0];
    return {high_high, high_low, low_high, low_low};
  endfunction

  function automatic logic [95:0] split_21x16(input logic [20:0] data, input logic [15:0] weight);
    logic signed [15:0] top_high;
    logic signed [15:0] top_low;
    logic signed [15:0] middle_high;
    logic        [15:0] middle_low;
    logic signed [15:0] bottom_high;
    logic        [15:0] bottom_low;
    top_high = signed'(data[20:16]) * signed'(weight[15:8]);
    top_low = signed'(data[20:16]) * signed'({1'b0, weight[7:0]});
    middle_high = signed'({1'b0, data[15:8]}) * signed'(weight[15:8]);
    middle_low = data[15:8] * weight[7:0];
    bottom_high = signed'({1'b0, data[7:0]}) * signed'(weight[15:8]);
    bottom_low = data[7:0] * weight[7:0];
    return {top_high, top_low, middle_high, middle_low, bottom_high, bottom_low};
  endfunction

  // rows of a product for the adder tree, the outer partial products side by side

  function automatic logic [92:0] rows_16x16(input logic [63:0] parts);
    return {31'(signed'(parts[47:32])) << 8, 31'(signed'(parts[31:16])) << 8,
            (31'(signed'(parts[63:48])) << 16) | 31'(parts[15:0])};
  endfunction

  function automatic logic [174:0] rows_21x16(input logic [95:0] parts);
    return {35'(signed'(parts[79:64])) << 16, 35'(signed'(parts[63:48])) << 16, 35'(parts[47:32]) << 8,
            35'(signed'(parts[31:16])) << 8, (35'(signed'(parts[95:80])) << 24) | 35'(parts[15:0])};
  endfunction

  // shift of the next chirp, in units of 2^-16 bin, fold -1, 0, +1 or +2

  logic fold_minus;
  logic fold_plus;
  logic fold_double;
  logic first;

  assign fold_minus = fold == 3'b111;
  assign fold_plus = fold == 3'b001;
  assign fold_double = fold == 3'b010;
  assign first = in_chirp == 7'd0;

  logic [23:0]        minuend;
  logic [23:0]        subtrahend;
  logic signed [17:0] step_now;
  logic signed [23:0] ahead_now;
  logic signed [23:0] ahead;
  logic signed [17:0] step;

  // chirp 1 is -63 x fold x walk, every later chirp adds fold x walk
  always_comb begin
    minuend = '0;
    subtrahend = '0;
    step_now = '0;
    if (fold_minus) begin
      minuend = 24'(in_walk) << 6;
      subtrahend = 24'(in_walk);
      step_now = -signed'(18'(in_walk));
    end else if (fold_plus) begin
      minuend = 24'(in_walk);
      subtrahend = 24'(in_walk) << 6;
      step_now = signed'(18'(in_walk));
    end else if (fold_double) begin
      minuend = 24'(in_walk) << 1;
      subtrahend = 24'(in_walk) << 7;
      step_now = signed'(18'(in_walk) << 1);
    end
  end

  assign ahead_now = first ? signed'(minuend - subtrahend) : ahead + 24'(step);

  // Chirp 0 sits at -64 x fold x walk. Its whole part and phase come from the walk
  // bits and a few comparisons, so that no adder precedes the tap select.

  localparam int BELOW = -WHOLE_MIN;

  logic [6:0] start_whole;
  logic [9:0] start_fraction;
  logic       start_inexact;
  logic       start_above;
  logic       start_below;
  logic [2:0] start_select;
  logic [4:0] start_phase;

  assign start_whole = fold_double ? in_walk[15:9] : {1'b0, in_walk[15:10]};
  assign start_fraction = fold_double ? {in_walk[8:0], 1'b0} : in_walk[9:0];
  assign start_inexact = start_fraction != 10'd0;
  assign start_above = start_whole > 7'(WHOLE_MAX);
  assign start_below = start_whole >= 7'(BELOW);

  always_comb begin
    if (fold_minus) begin
      start_select = start_above ? 3'(SELECT_MAX) : start_whole[2:0] + 3'(BELOW);
      start_phase = start_above ? 5'd31 : start_fraction[9:5];
    end else if (fold_plus || fold_double) begin
      start_select = start_below ? 3'd0 : 3'(BELOW) - start_whole[2:0] - 3'(start_inexact);
      start_phase = start_below ? 5'd0 : 5'((10'd0 - start_fraction) >> 5);
    end else begin
      start_select = 3'(BELOW);
      start_phase = 5'd0;
    end
  end

  // later chirps, clamped so that every tap stays inside the eight lanes

  logic signed [7:0] ahead_whole;
  logic [2:0]        select;
  logic [4:0]        phase_now;

  assign ahead_whole = ahead[23:16];

  always_comb begin
    if (first) begin
      select = start_select;
      phase_now = start_phase;
    end else if (ahead_whole < 8'(WHOLE_MIN)) begin
      select = '0;
      phase_now = '0;
    end else if (ahead_whole > 8'(WHOLE_MAX)) begin
      select = 3'(SELECT_MAX);
      phase_now = '1;
    end else begin
      select = 3'(ahead_whole - 8'(WHOLE_MIN));
      phase_now = ahead[15:11];
    end
  end

  // tap select, tap t reads lane select + t (E4)

  logic [TAPS-1:0][31:0] tap_now;
  logic [TAPS-1:0][31:0] tap_e4;
  logic [4:0]            phase_e4;
  logic                  valid_e4;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    always_comb begin
      tap_now[t] = '0;
      for (int s = 0; s <= SELECT_MAX; s++) begin
        if (select == 3'(s)) begin
          tap_now[t] = tap_now[t] | in_lanes[32 * (s + t) +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ahead <= ahead_now;
    step <= step_now;
    phase_e4 <= phase_now;
    tap_e4 <= tap_now;
  end

  // weight partial products (E5), index 0 for Q and 1 for I

  logic [16*TAPS-1:0]         coef;
  logic [TAPS-1:0][1:0][63:0] weight_parts_e5;
  logic [4:0]                 phase_e5;

  vu_resample_coef_rom #(
    .TAPS (TAPS)
  ) u_coef_rom (
    .phase (phase_e4),
    .coef  (coef)
  );

  for (genvar t = 0; t < TAPS; t++) begin : g_weight
    always_ff @(posedge clk) begin
      weight_parts_e5[t][0] <= split_16x16(tap_e4[t][15:0], coef[16*t +: 16]);
      weight_parts_e5[t][1] <= split_16x16(tap_e4[t][31:16], coef[16*t +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    phase_e5 <= phase_e4;
  end

  // weighted taps in carry-save form (E6), taps an odd distance from the centre negated

  function automatic int negated_taps();
    int count;
    count = 0;
    for (int t = 0; t < TAPS; t++) begin
      if ((t - CENTRE) % 2 != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // rounding 2^9, and one for each inverted row of a negated tap
  localparam int TAP_ROWS = 3 * TAPS + 1;
  localparam logic [30:0] TAP_CONSTANT = 31'(512 + 3 * negated_taps());

  logic [1:0][31*TAP_ROWS-1:0] tap_rows;
  logic [1:0][30:0]            tap_sum;
  logic [1:0][30:0]            tap_carry;
  logic [1:0][30:0]            tap_sum_e6;
  logic [1:0][30:0]            tap_carry_e6;
  logic [4:0]                  phase_e6;

  for (genvar part = 0; part < 2; part++) begin : g_tap_rows
    assign tap_rows[part][31*3*TAPS +: 31] = TAP_CONSTANT;
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      if ((t - CENTRE) % 2 != 0) begin : g_negated
        assign tap_rows[part][31*3*t +: 93] = ~rows_16x16(weight_parts_e5[t][part]);
      end else begin : g_plain
        assign tap_rows[part][31*3*t +: 93] = rows_16x16(weight_parts_e5[t][part]);
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_tap_sum
    vu_fold_compress #(
      .WIDTH (31),
      .COUNT (TAP_ROWS)
    ) u_compress (
      .operands (tap_rows[part]),
      .sum      (tap_sum[part]),
      .carry    (tap_carry[part])
    );
  end

  always_ff @(posedge clk) begin
    tap_sum_e6 <= tap_sum;
    tap_carry_e6 <= tap_carry;
    phase_e6 <= phase_e5;
  end

  // tap sum rounded to 21 bits (E7)

  // the rotation table is read a stage early, so that no table lookup
  // shares a cycle with the partial products
  logic [1:0][20:0]   sample_e7;
  logic signed [15:0] rot_cos;
  logic signed [15:0] rot_sin;
  logic signed [15:0] rot_cos_e7;
  logic signed [15:0] rot_sin_e7;

  vu_resample_rot_rom u_rot_rom (
    .phase   (phase_e6),
    .rot_cos (rot_cos),
    .rot_sin (rot_sin)
  );

  always_ff @(posedge clk) begin
    sample_e7[0] <= 21'((tap_sum_e6[0] + tap_carry_e6[0]) >> 10);
    sample_e7[1] <= 21'((tap_sum_e6[1] + tap_carry_e6[1]) >> 10);
    rot_cos_e7 <= rot_cos;
    rot_sin_e7 <= rot_sin;
  end

  // rotation partial products (E8): I x cos, Q x sin, I x sin, Q x cos

  logic [3:0][95:0] rotate_parts_e8;

  always_ff @(posedge clk) begin
    rotate_parts_e8[0] <= split_21x16(sample_e7[1], rot_cos_e7);
    rotate_parts_e8[1] <= split_21x16(sample_e7[0], rot_sin_e7);
    rotate_parts_e8[2] <= split_21x16(sample_e7[1], rot_sin_e7);
    rotate_parts_e8[3] <= split_21x16(sample_e7[0], rot_cos_e7);
  end

  // Rotated sample in carry-save form (E9): I x cos - Q x sin and I x sin + Q x cos.
  // The constant 8197 is the rounding 2^13 plus one for each of the five inverted rows.

  logic [1:0][34:0] rotated_sum;
  logic [1:0][34:0] rotated_carry;
  logic [1:0][34:0] rotated_sum_e9;
  logic [1:0][34:0] rotated_carry_e9;

  vu_fold_compress #(
    .WIDTH (35),
    .COUNT (11)
  ) u_rotated_i (
    .operands ({rows_21x16(rotate_parts_e8[0]), ~rows_21x16(rotate_parts_e8[1]), 35'd8197}),
    .sum      (rotated_sum[1]),
    .carry    (rotated_carry[1])
  );

  vu_fold_compress #(
    .WIDTH (35),
    .COUNT (11)
  ) u_rotated_q (
    .operands ({rows_21x16(rotate_parts_e8[2]), rows_21x16(rotate_parts_e8[3]), 35'd8192}),
    .sum      (rotated_sum[0]),
    .carry    (rotated_carry[0])
  );

  always_ff @(posedge clk) begin
    rotated_sum_e9 <= rotated_sum;
    rotated_carry_e9 <= rotated_carry;
  end

  // rotated sample rounded to 21 bits (E10)

  always_ff @(posedge clk) begin
    out_i <= 21'((rotated_sum_e9[1] + rotated_carry_e9[1]) >> 14);
    out_q <= 21'((rotated_sum_e9[0] + rotated_carry_e9[0]) >> 14);
  end

  // stage valids

  logic valid_e5;
  logic valid_e6;
  logic valid_e7;
  logic valid_e8;
  logic valid_e9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
      valid_e9 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_e4 <= in_valid;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      valid_e8 <= valid_e7;
      valid_e9 <= valid_e8;
      out_valid <= valid_e9;
    end
  end

  assign busy = valid_e4 | valid_e5 | valid_e6 | valid_e7 | valid_e8 | valid_e9 | out_valid;

endmodule
