module lpe_reset_sync #(
  parameter bit ASSERT_AT_ONCE = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  logic stage_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      stage_n <= 1'b0;
    else
      stage_n <= 1'b1;
  end

  // Only the first stage is cleared by the pin, so the output falls at the
  // first rising edge after the pin falls and every flop that takes it as a
  // synchronous reset enters reset at the same edge. The immediate variant
  // is kept for the few outputs that must fall with the pin.
  if (ASSERT_AT_ONCE) begin : at_once
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n)
        reset_n <= 1'b0;
      else
        reset_n <= stage_n;
    end
  end else begin : retimed
    always_ff @(posedge clk) begin
      reset_n <= stage_n;
    end
  end

endmodule
