module vu_fft_register_delay #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    clk_enable,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic signed [WIDTH-1:0] write_i,
  input  logic signed [WIDTH-1:0] write_q,
  output logic signed [WIDTH-1:0] read_i,
  output logic signed [WIDTH-1:0] read_q
);

  generate
    if (DEPTH >= 4) begin : g_ring
      // DEPTH - 1 rows written in turn, each behind a clock gate of its own, and
      // an output register. A row is read into the output register on the edge
      // that overwrites it, which gives exactly DEPTH cycles. The row gates sit
      // on the free clock with the section gate's enable in theirs, which passes
      // the same edges as a gate behind the section gate, one gate level higher
      // in the tree.
      localparam int ROWS = DEPTH - 1;

      logic [ROWS-1:0] row_select;

      // One-hot write pointer. Row 0 is taken again only when no other row
      // is, so a pointer with no bit or several bits set (after a scan load
      // with no reset behind it) returns to one hot by itself.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_select <= ROWS'(1);
        end else begin
          row_select <= {row_select[ROWS-2:0], ~|row_select[ROWS-2:0]};
        end
      end

      // rows, and the read multiplexer as an OR chain over the selected row
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        logic             row_clk;
        logic [WIDTH-1:0] word_i;
        logic [WIDTH-1:0] word_q;
        logic [WIDTH-1:0] chain_i;
        logic [WIDTH-1:0] chain_q;

        vu_clock_gate u_row_gate (
          .clk         (free_clk),
          .enable      (clk_enable & (~rst_n | row_select[row])),
          .test_enable (test_enable),
          .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
          word_i <= write_i;
          word_q <= write_q;
        end

        if (row == 0) begin : g_first
          assign chain_i = word_i & {WIDTH{row_select[row]}};
          assign chain_q = word_q & {WIDTH{row_select[row]}};
        end else begin : g_next
          assign chain_i = g_row[row-1].chain_i | (word_i & {WIDTH{row_select[row]}});
          assign chain_q = g_row[row-1].chain_q | (word_q & {WIDTH{row_select[row]}});
        end
      end

      always_ff @(posedge clk) begin
        read_i <= g_row[ROWS-1].chain_i;
        read_q <= g_row[ROWS-1].chain_q;
      end
    end else begin : g_shift
      logic signed [WIDTH-1:0] line_i [DEPTH];
      logic signed [WIDTH-1:0] line_q [DEPTH];

      always_ff @(posedge clk) begin
        line_i[0] <= write_i;
        line_q[0] <= write_q;
        for (int stage = 1; stage < DEPTH; stage++) begin
          line_i[stage] <= line_i[stage-1];
          line_q[stage] <= line_q[stage-1];
        end
      end

      assign read_i = line_i[DEPTH-1];
      assign read_q = line_q[DEPTH-1];
    end
  endgenerate

endmodule
