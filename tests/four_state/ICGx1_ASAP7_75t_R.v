// behavioural model of the kit's integrated clock gate, for the four-state
// simulation only: a latch open while CLK is low holds ENA | SE, and GCLK is
// CLK gated by it, so an unknown enable gives an unknown clock
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
