module vu_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic core_reset_n,
  output logic fold_stage_n,
  output logic port_enable,
  output logic ring_reset_n
);

  logic       core_sync_n;
  logic [2:0] core_pipe;
  logic       ring_sync_n;

  // core reset
  vu_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_sync_n)
  );

  // three stages place E0 of chirp 0 of slot 0 at edge 6, and the
  // partitions take the second stage because their port adds the third.
  // Each partition's second stage is a copy in its window distributor at
  // the channel mouth, fed from the first stage here: one register beside
  // the banks put rst_n 200 um from the far partition's pin and over its
  // input budget.
  always_ff @(posedge clk) begin
    core_pipe <= {core_pipe[1:0], core_sync_n};
  end

  assign fold_stage_n = core_pipe[0];
  assign core_reset_n = core_pipe[2];

  // ports close one edge after the synchroniser, ahead of the pipeline
  assign port_enable = core_sync_n & core_pipe[2];

  // ring reset, asserted and released at ring_clk edges, because the request
  // and the shadow must see it at the same edge as an update
  vu_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync_n)
  );

  assign ring_reset_n = scan_mode ? ring_rst_n : ring_sync_n;

endmodule
