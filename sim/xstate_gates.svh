  // the RTL's gates, 39 at the top and 4 in each partition
  localparam int GATES = 39 + 4 * 4;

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
  end
