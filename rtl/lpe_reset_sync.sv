module lpe_reset_sync #(
  parameter bit ASSERT_AT_ONCE = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  // Only the first stage is cleared by the pin, so the output falls at the
  // first rising edge after the pin falls and every flop that takes it as a
  // synchronous reset enters reset at the same edge.
  if (!ASSERT_AT_ONCE) begin : retimed
    logic stage_n;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n)
        stage_n <= 1'b0;
      else
        stage_n <= 1'b1;
    end

    always_ff @(posedge clk) begin
      reset_n <= stage_n;
    end
  end

  // Both stages are set by the pin, so the output falls with it. The stages
  // are set-type so that synthesis can't merge the first one with the first
  // stage of a retimed synchronizer on the same pin, which would leave that
  // stage feeding two flops.
  else begin : at_once
    logic held;
    logic reset_held;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        held <= 1'b1;
        reset_held <= 1'b1;
      end else begin
        held <= 1'b0;
        reset_held <= held;
      end
    end

    assign reset_n = ~reset_held;
  end

endmodule
