  // the RTL's gates, 39 at the top, and 4, 25 delay-line rows and the
  // scorer's total gate in each partition
  localparam int GATES = 39 + 4 * 4 + 25 * 4 + 4;

  wire [GATES-1:0] gate_enable;
  string gate_name [GATES];

  assign gate_enable[0] = dut.u_reader.u_window_gate.enable;
  assign gate_enable[1] = dut.u_writer.u_write_gate.enable;
  assign gate_enable[2] = dut.u_select.u_east_gate.enable;

  for (genvar s = 0; s < 16; s++) begin : g_slot_gate
    assign gate_enable[3 + s] = dut.u_writer.g_slot[s].u_slot_gate.enable;
  end

  for (genvar i = 0; i < 4; i++) begin : g_top_gate
    assign gate_enable[19 + 5 * i] = dut.g_fold[i].u_dist.u_dist_gate.enable;
    assign gate_enable[20 + 5 * i] = dut.g_fold[i].u_mouth.u_score_gate.enable;
    assign gate_enable[21 + 5 * i] = dut.g_fold[i].u_mouth.u_spec_gate.enable;
    assign gate_enable[22 + 5 * i] = dut.g_fold[i].u_select_input.u_score_gate.enable;
    assign gate_enable[23 + 5 * i] = dut.g_fold[i].u_select_input.u_spec_gate.enable;
  end

  assign gate_enable[39 +: 4] = {dut.u_fold0.u_resample_gate.enable, dut.u_fold0.u_fft_gate.enable,
                                 dut.u_fold0.u_score_gate.enable, dut.u_fold0.u_spectrum_gate.enable};
  assign gate_enable[43 +: 4] = {dut.u_fold1.u_resample_gate.enable, dut.u_fold1.u_fft_gate.enable,
                                 dut.u_fold1.u_score_gate.enable, dut.u_fold1.u_spectrum_gate.enable};
  assign gate_enable[47 +: 4] = {dut.u_fold2.u_resample_gate.enable, dut.u_fold2.u_fft_gate.enable,
                                 dut.u_fold2.u_score_gate.enable, dut.u_fold2.u_spectrum_gate.enable};
  assign gate_enable[51 +: 4] = {dut.u_fold3.u_resample_gate.enable, dut.u_fold3.u_fft_gate.enable,
                                 dut.u_fold3.u_score_gate.enable, dut.u_fold3.u_spectrum_gate.enable};

  // delay-line rows of stages 3, 4 and 5
  for (genvar r = 0; r < 15; r++) begin : g_fold0_stage3_row
    assign gate_enable[55 + r] = dut.u_fold0.u_fft.u_stage3.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 7; r++) begin : g_fold0_stage4_row
    assign gate_enable[70 + r] = dut.u_fold0.u_fft.u_stage4.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 3; r++) begin : g_fold0_stage5_row
    assign gate_enable[77 + r] = dut.u_fold0.u_fft.u_stage5.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 15; r++) begin : g_fold1_stage3_row
    assign gate_enable[80 + r] = dut.u_fold1.u_fft.u_stage3.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 7; r++) begin : g_fold1_stage4_row
    assign gate_enable[95 + r] = dut.u_fold1.u_fft.u_stage4.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 3; r++) begin : g_fold1_stage5_row
    assign gate_enable[102 + r] = dut.u_fold1.u_fft.u_stage5.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 15; r++) begin : g_fold2_stage3_row
    assign gate_enable[105 + r] = dut.u_fold2.u_fft.u_stage3.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 7; r++) begin : g_fold2_stage4_row
    assign gate_enable[120 + r] = dut.u_fold2.u_fft.u_stage4.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 3; r++) begin : g_fold2_stage5_row
    assign gate_enable[127 + r] = dut.u_fold2.u_fft.u_stage5.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 15; r++) begin : g_fold3_stage3_row
    assign gate_enable[130 + r] = dut.u_fold3.u_fft.u_stage3.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 7; r++) begin : g_fold3_stage4_row
    assign gate_enable[145 + r] = dut.u_fold3.u_fft.u_stage4.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end
  for (genvar r = 0; r < 3; r++) begin : g_fold3_stage5_row
    assign gate_enable[152 + r] = dut.u_fold3.u_fft.u_stage5.g_register.u_delay.g_ring.g_row[r].u_row_gate.enable;
  end

  assign gate_enable[155 +: 4] = {dut.u_fold3.u_scorer.u_total_gate.enable, dut.u_fold2.u_scorer.u_total_gate.enable,
                                  dut.u_fold1.u_scorer.u_total_gate.enable, dut.u_fold0.u_scorer.u_total_gate.enable};

  initial begin
    gate_name[0] = "u_reader.u_window_gate";
    gate_name[1] = "u_writer.u_write_gate";
    gate_name[2] = "u_select.u_east_gate";
    for (int s = 0; s < 16; s++) begin
      gate_name[3 + s] = $sformatf("u_writer.g_slot[%0d].u_slot_gate", s);
    end
    for (int i = 0; i < 4; i++) begin
      gate_name[19 + 5 * i] = $sformatf("g_fold[%0d].u_dist.u_dist_gate", i);
      gate_name[20 + 5 * i] = $sformatf("g_fold[%0d].u_mouth.u_score_gate", i);
      gate_name[21 + 5 * i] = $sformatf("g_fold[%0d].u_mouth.u_spec_gate", i);
      gate_name[22 + 5 * i] = $sformatf("g_fold[%0d].u_select_input.u_score_gate", i);
      gate_name[23 + 5 * i] = $sformatf("g_fold[%0d].u_select_input.u_spec_gate", i);
      gate_name[39 + 4 * i] = $sformatf("u_fold%0d.u_spectrum_gate", i);
      gate_name[40 + 4 * i] = $sformatf("u_fold%0d.u_score_gate", i);
      gate_name[41 + 4 * i] = $sformatf("u_fold%0d.u_fft_gate", i);
      gate_name[42 + 4 * i] = $sformatf("u_fold%0d.u_resample_gate", i);
    end
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 15; r++) begin
        gate_name[55 + 25 * i + 0 + r] = $sformatf("u_fold%0d.u_fft.u_stage3.g_row[%0d].u_row_gate", i, r);
      end
      for (int r = 0; r < 7; r++) begin
        gate_name[55 + 25 * i + 15 + r] = $sformatf("u_fold%0d.u_fft.u_stage4.g_row[%0d].u_row_gate", i, r);
      end
      for (int r = 0; r < 3; r++) begin
        gate_name[55 + 25 * i + 22 + r] = $sformatf("u_fold%0d.u_fft.u_stage5.g_row[%0d].u_row_gate", i, r);
      end
      gate_name[155 + i] = $sformatf("u_fold%0d.u_scorer.u_total_gate", i);
    end
  end
