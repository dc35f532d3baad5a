module lpe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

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

endmodule
