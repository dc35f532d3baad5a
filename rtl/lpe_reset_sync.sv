module lpe_reset_sync #(
  parameter bit ASSERT_AT_ONCE = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  // Only the first stage is set by the pin, so the output falls at the first
  // rising edge after the pin falls and every flop that takes it as a
  // synchronous reset enters reset at the same edge. The first stage is
  // set-type so that synthesis can't merge it with the first stage of an
  // at-once synchronizer on the same pin, which would leave that stage
  // feeding two flops.
  if (!ASSERT_AT_ONCE) begin : retimed
    logic held;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n)
        held <= 1'b1;
      else
        held <= 1'b0;
    end

    always_ff @(posedge clk) begin
      reset_n <= ~held;
    end
  end

  // both stages cleared by the pin, so the output falls with it
  else begin : at_once
    logic stage_n;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage_n <= 1'b0;
        reset_n <= 1'b0;
      end else begin
        stage_n <= 1'b1;
        reset_n <= stage_n;
      end
    end
  end

endmodule
