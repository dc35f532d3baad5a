module lpe_lane_aligner (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [3:0]  read_shift,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,

  input  logic        phase_load,
  input  logic [47:0] phase,

  output logic [63:0] aligned
);

  // shift amount beside the macro read data
  logic       align_valid;
  logic [3:0] align_shift;

  always_ff @(posedge clk) begin
    align_valid <= read_valid;
    align_shift <= read_shift;
  end

  // symbols 0 to 7 of the ring come from the even bank and 8 to 15 from the
  // odd bank, so the first symbol of a bin sits at 8 x (w mod 2) + offset
  logic [127:0] ring;
  logic [63:0]  rotated;

  assign ring = {odd_data, even_data};

  for (genvar j = 0; j < 8; j++) begin : symbol
    logic [3:0] position;

    assign position = align_shift + 4'(j);
    assign rotated[8*j +: 8] = ring[8*position +: 8];
  end

  // aligner register, also loads victim phases during a capture
  logic aligner_clk;

  lpe_clock_gate u_aligner_gate (
    .clk       (clk),
    .enable    (align_valid | phase_load),
    .scan_en   (scan_en),
    .gated_clk (aligner_clk)
  );

  always_ff @(posedge aligner_clk) begin
    if (phase_load)
      aligned <= {16'd0, phase};
    else
      aligned <= rotated;
  end

endmodule
