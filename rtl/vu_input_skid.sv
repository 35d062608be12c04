module vu_input_skid (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_enable,
  input  logic        west_valid,
  input  logic        west_first,
  input  logic [31:0] west_data,
  output logic        west_ready,
  input  logic        take,
  output logic        head_valid,
  output logic        head_first,
  output logic [31:0] head_data
);

  logic        skid_valid;
  logic        skid_first;
  logic [31:0] skid_data;
  logic        accept;
  logic        head_free;
  logic        west_open;

  // a local copy of the port enable keeps the reset controller's long wire
  // off the output path
  always_ff @(posedge clk) begin
    west_open <= port_enable;
  end

  assign west_ready = west_open & ~skid_valid;
  assign accept = west_valid & west_ready;
  assign head_free = ~head_valid | take;

  // occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_first <= skid_first;
        head_data <= skid_data;
      end else begin
        head_first <= west_first;
        head_data <= west_data;
      end
    end
    if (accept & ~head_free) begin
      skid_first <= west_first;
      skid_data <= west_data;
    end
  end

endmodule
