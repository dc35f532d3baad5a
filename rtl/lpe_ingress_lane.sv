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

  // raw word and its sum
  logic        word_valid;
  logic [63:0] word_power;
  logic [10:0] power_sum;

  always_ff @(posedge clk) begin
    word_valid <= input_valid;
    word_power <= input_power;
    power_sum <= word_sum;
    phase <= input_phase;
  end

  // running mean, 8 integer and 16 fraction bits. The step
  // floor((x - m) / 2^k) is formed as (x >> k) - (m >> k) - borrow, where
  // borrow is set when the k bits shifted out of x are below those of m, so
  // that the one-cycle recurrence holds a single carry-propagate adder.
  //
  // The shift of m is a logarithmic shifter written out level by level, and
  // its selects come from a register copy of k for each slice of six bits
  // of m, so that no select drives more than six multiplexers of a level.
  // The sample shares the copy of the top slice, whose multiplexers are the
  // fewest. With one copy, which synthesis also decoded from the shift-out
  // mask, the worst paths at 0.833 ns started at those registers, 44 ps
  // below the recurrence's own. keep stops synthesis from merging the equal
  // copies.
  logic [15:0] remainder_mask;
  logic [23:0] mean;
  logic [23:0] sample;
  logic [23:0] sample_shifted;
  logic [23:0] level [5];
  logic        borrow;

  always_ff @(posedge clk) begin
    remainder_mask <= ~(16'hffff << mean_shift);
  end

  for (genvar s = 0; s < 4; s++) begin : slice
    logic [3:0] shift;

    (* keep *)
    always_ff @(posedge clk) begin
      shift <= mean_shift;
    end
  end

  assign level[0] = mean;

  for (genvar b = 0; b < 4; b++) begin : stage
    for (genvar i = 0; i < 24; i++) begin : position
      if (i + 2**b < 24) begin : shifted
        assign level[b+1][i] = slice[i/6].shift[b] ? level[b][i + 2**b] : level[b][i];
      end else begin : zeroed
        assign level[b+1][i] = slice[i/6].shift[b] ? 1'b0 : level[b][i];
      end
    end
  end

  assign sample = {power_sum, 13'd0};
  assign sample_shifted = sample >> slice[3].shift;
  assign borrow = (sample[15:0] & remainder_mask) < (mean[15:0] & remainder_mask);

  // the new mean lies between the old one and the sample, so 24 bits never wrap
  always_ff @(posedge clk) begin
    if (!reset_n)
      mean <= '0;
    else if (word_valid)
      mean <= mean + ~level[4] + sample_shifted + 24'(!borrow);
  end

  // reduction by the mean of the earlier words, saturated to int8 when
  // bits 8 and 7 of the difference disagree
  for (genvar i = 0; i < 8; i++) begin : symbol
    logic [8:0] difference;

    assign difference = {1'b0, word_power[8*i +: 8]} - {1'b0, mean[23:16]};
    assign reduced_power[8*i +: 8] = (difference[8] == difference[7])
                                   ? difference[7:0]
                                   : {difference[8], {7{difference[7]}}};
  end

endmodule
