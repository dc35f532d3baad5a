module lpe_ingress_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  mean_shift,

  input  logic        cr_valid,
  input  logic [63:0] cr_power,
  input  logic [47:0] cr_phase,

  output logic [47:0] phase,
  output logic [63:0] reduced_power
);

  // input register
  logic        input_valid;
  logic [63:0] input_power;
  logic [47:0] input_phase;

  always_ff @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= cr_valid;
  end

  always_ff @(posedge clk) begin
    input_power <= cr_power;
    input_phase <= cr_phase;
  end

  // power sum as a balanced tree
  logic [8:0]  pair_sum [4];
  logic [9:0]  quad_sum [2];
  logic [10:0] word_sum;

  for (genvar i = 0; i < 4; i++) begin : pair
    assign pair_sum[i] = {1'b0, input_power[16*i +: 8]} + {1'b0, input_power[16*i+8 +: 8]};
  end

  assign quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  assign quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
  assign word_sum = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};

  // raw word
  logic        word_valid;
  logic [63:0] word_power;

  always_ff @(posedge clk) begin
    word_valid <= input_valid;
    word_power <= input_power;
    phase <= input_phase;
  end

  // running mean, 8 integer and 16 fraction bits. The step
  // floor((x - m) / 2^k) is formed as (x >> k) - (m >> k) - borrow, where
  // borrow is set when the k bits shifted out of x are below those of m, so
  // that the one-cycle recurrence holds a single carry-propagate adder.
  //
  // The lane's shift lags the command side's mean_shift by one cycle, so the
  // sample's terms are formed one cycle early from mean_shift and equal what
  // the lane's shift would give. An invalid word enters as zero terms and a
  // clear borrow, which leaves the mean as it is without a load enable.
  logic [23:0] next_sample;
  logic [23:0] sample_shifted;
  logic [15:0] sample_remainder;
  logic [15:0] remainder_mask;

  assign next_sample = {word_sum, 13'd0};

  always_ff @(posedge clk) begin
    sample_shifted <= input_valid ? next_sample >> mean_shift : '0;
    sample_remainder <= next_sample[15:0] & ~(16'hffff << mean_shift);
    remainder_mask <= ~(16'hffff << mean_shift);
  end

  // The shift is decoded into a one-hot select, one register copy for each
  // slice of six mean bits, so no select drives more than a slice. keep
  // stops synthesis from merging the equal copies.
  logic [23:0] mean;
  logic [23:0] mean_shifted;
  logic        borrow;
  logic [23:0] mean_next;

  for (genvar s = 0; s < 4; s++) begin : slice
    logic [15:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= input_valid ? 16'd1 << mean_shift : '0;
    end

    for (genvar b = 6 * s; b < 6 * s + 6; b++) begin : position
      assign mean_shifted[b] = |(select & 16'(mean >> b));
    end
  end

  assign borrow = word_valid & (sample_remainder < (mean[15:0] & remainder_mask));
  assign mean_next = mean + sample_shifted + ~mean_shifted + 24'(!borrow);

  // the new mean lies between the old one and the sample, so 24 bits never wrap
  always_ff @(posedge clk) begin
    if (!reset_n)
      mean <= '0;
    else
      mean <= mean_next;
  end

  // The integer part has a copy of its own for the reduction, so that the
  // recurrence's register drives only the shift, the borrow and the adder.
  logic [7:0] mean_integer;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n)
      mean_integer <= '0;
    else
      mean_integer <= mean_next[23:16];
  end

  // reduction by the mean of the earlier words, saturated to int8 when
  // bits 8 and 7 of the difference disagree
  for (genvar i = 0; i < 8; i++) begin : symbol
    logic [8:0] difference;

    assign difference = {1'b0, word_power[8*i +: 8]} - {1'b0, mean_integer};
    assign reduced_power[8*i +: 8] = (difference[8] == difference[7])
                                   ? difference[7:0]
                                   : {difference[8], {7{difference[7]}}};
  end

endmodule
