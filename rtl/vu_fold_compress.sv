module vu_fold_compress #(
  parameter int WIDTH = 32,
  parameter int COUNT = 3
) (
  input  logic [COUNT*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  // Rows are reduced three to two by carry-save levels until two remain, whose
  // sum modulo 2^WIDTH equals the sum of the operands.

  function automatic int rows_after(input int levels);
    int rows;
    rows = COUNT;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_load
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = operands[WIDTH*index +: WIDTH];
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;
        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = majority << 1;
      end
      for (genvar index = 3 * GROUPS; index < ABOVE; index++) begin : g_pass
        assign row[2*GROUPS + index - 3*GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
