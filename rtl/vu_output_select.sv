module vu_output_select (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic [3:0]       score_valid,
  input  logic [3:0][31:0] score,
  input  logic [3:0]       spec_valid,
  input  logic [3:0][37:0] spec,
  output logic [3:0]       spec_wanted,
  output logic             east_valid,
  output logic [47:0]      east_data
);

  logic       scores_present;
  logic       compare_valid;
  logic       winner_valid;
  logic       winner_due;
  logic [1:0] winner;
  logic [1:0] select;
  logic [6:0] doppler;
  logic       east_valid_q;
  logic       east_open;
  logic       east_clk;

  logic at_least_1_0;
  logic at_least_1_2;
  logic at_least_1_3;
  logic at_least_0_2;
  logic at_least_0_3;
  logic at_least_2_3;

  logic win_1;
  logic win_0;
  logic win_2;

  // first cycle: pairwise comparisons, ties go to the earlier of fold 0, -1, +1, +2
  assign scores_present = &score_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= scores_present;
    end
  end

  always_ff @(posedge clk) begin
    if (scores_present) begin
      at_least_1_0 <= score[1] >= score[0];
      at_least_1_2 <= score[1] >= score[2];
      at_least_1_3 <= score[1] >= score[3];
      at_least_0_2 <= score[0] >= score[2];
      at_least_0_3 <= score[0] >= score[3];
      at_least_2_3 <= score[2] >= score[3];
    end
  end

  // second cycle: winner
  assign win_1 = at_least_1_0 & at_least_1_2 & at_least_1_3;
  assign win_0 = ~at_least_1_0 & at_least_0_2 & at_least_0_3;
  assign win_2 = ~at_least_1_2 & ~at_least_0_2 & at_least_2_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      winner_valid <= 1'b0;
      winner_due <= 1'b0;
      winner <= 2'd1;
    end else begin
      winner_valid <= compare_valid;
      winner_due <= winner_valid;
      if (compare_valid) begin
        if (win_1) begin
          winner <= 2'd1;
        end else if (win_0) begin
          winner <= 2'd0;
        end else if (win_2) begin
          winner <= 2'd2;
        end else begin
          winner <= 2'd3;
        end
      end
    end
  end

  // the winner takes over as the first spectrum word of its bin reaches
  // the capture registers, four cycles after the score
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 2'd1;
      doppler <= 7'd0;
    end else if (winner_due) begin
      select <= winner;
      doppler <= 7'd0;
    end else if (spec_valid[select]) begin
      doppler <= doppler + 7'd1;
    end
  end

  // The capture register of a spectrum word loads on the edge at which the
  // select may change, so it is enabled by the select that follows that edge.
  // Spectra of the other folds are never read and stay where they are.
  logic [1:0] next_select;

  assign next_select = winner_due ? winner : select;

  always_comb begin
    for (int fold = 0; fold < 4; fold++) begin
      spec_wanted[fold] = next_select == 2'(fold);
    end
  end

  // east word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid_q <= 1'b0;
    end else begin
      east_valid_q <= spec_valid[select];
    end
  end

  vu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (spec_valid[select] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    if (!reset_n) begin
      east_data <= 48'd0;
    end else begin
      east_data <= {spec[select], 3'(select) - 3'd1, doppler};
    end
  end

  // a local copy of the port enable keeps the reset controller's long wire
  // off the output path
  always_ff @(posedge clk) begin
    east_open <= port_enable;
  end

  assign east_valid = east_valid_q & east_open;

endmodule
