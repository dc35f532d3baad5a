module lpe_pair_engine (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [2:0]   aggressor_lane,
  input  logic [2:0]   victim_lane,

  input  logic [511:0] lane_bus,
  input  logic [1:0]   victim_load,
  input  logic         bin_valid,
  input  logic [7:0]   bin_index,
  input  logic         bin_sweep,
  input  logic         bin_write,

  input  logic         bin_read,
  input  logic [7:0]   bin_read_index,
  output logic [31:0]  read_data
);

  // control, ungated
  logic [2:0] lane_select;
  logic [1:0] victim_on_bus;
  logic [1:0] victim_selected;
  logic       read_pending;
  logic       read_half;
  logic       stage1_valid;
  logic [7:0] stage1_bin;
  logic       stage1_sweep;
  logic       stage1_write;
  logic       stage2_valid;
  logic [7:0] stage2_bin;
  logic       stage2_write;
  logic       stage3_valid;
  logic [7:0] stage3_bin;
  logic       stage3_write;
  logic       stage4_valid;
  logic [7:0] stage4_bin;
  logic       stage4_write;
  logic       stage5_valid;
  logic [7:0] stage5_bin;
  logic       write_enable;

  // the victim lane is selected only in the cycle that carries its phases
  always_ff @(posedge clk) begin
    if (|victim_load)
      lane_select <= victim_lane;
    else
      lane_select <= aggressor_lane;
  end

  always_ff @(posedge clk) begin
    victim_on_bus <= victim_load;
    victim_selected <= victim_on_bus;
    read_pending <= bin_read;
    read_half <= bin_read_index[0];
  end

  // stage 1 is the aligner register's cycle
  always_ff @(posedge clk) begin
    stage1_valid <= bin_valid;
    stage1_bin <= bin_index;
    stage1_sweep <= bin_sweep;
    stage1_write <= bin_write;
    stage2_valid <= stage1_valid;
    stage2_bin <= stage1_bin;
    stage2_write <= stage1_write;
    stage3_valid <= stage2_valid;
    stage3_bin <= stage2_bin;
    stage3_write <= stage2_write;
    stage4_valid <= stage3_valid;
    stage4_bin <= stage3_bin;
    stage4_write <= stage3_write;
    stage5_valid <= stage4_valid;
    stage5_bin <= stage4_bin;
  end

  // engine clock gate
  logic engine_clk;
  logic engine_enable;

  assign engine_enable = stage1_valid
                       | (|victim_on_bus)
                       | (|victim_selected)
                       | stage2_valid
                       | stage3_valid
                       | stage4_valid
                       | stage5_valid
                       | read_pending;

  lpe_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // lane select register at the end of the bus
  logic [63:0] selected;

  always_ff @(posedge engine_clk) begin
    selected <= lane_bus[64*lane_select +: 64];
  end

  // victim phases of both sweeps, and the one of the current bin beside the
  // aggressor symbols so that the products start from registers
  logic [47:0] victim_word0;
  logic [47:0] victim_word1;
  logic [47:0] victim_phase;

  always_ff @(posedge engine_clk) begin
    if (victim_selected[0])
      victim_word0 <= selected[47:0];
    if (victim_selected[1])
      victim_word1 <= selected[47:0];
  end

  always_ff @(posedge engine_clk) begin
    if (stage1_sweep)
      victim_phase <= victim_word1;
    else
      victim_phase <= victim_word0;
  end

  // products
  // A packed array, since an unpacked one becomes a memory in synthesis,
  // whose words are widened and renamed and whose read register absorbs
  // bin_sum, so that no register of the netlist matches its RTL name.
  logic [7:0][13:0] product;

  for (genvar j = 0; j < 8; j++) begin : symbol
    always_ff @(posedge engine_clk) begin
      product[j] <= $signed(selected[8*j +: 8]) * $signed(victim_phase[6*j +: 6]);
    end
  end

  // one sum of eight terms, so that synthesis builds a carry-save tree
  logic signed [16:0] bin_sum;

  always_ff @(posedge engine_clk) begin
    bin_sum <= 17'($signed(product[0])) + 17'($signed(product[1])) + 17'($signed(product[2]))
             + 17'($signed(product[3])) + 17'($signed(product[4])) + 17'($signed(product[5]))
             + 17'($signed(product[6])) + 17'($signed(product[7]));
  end

  // accumulator read, issued so that the word meets its even bin's sum
  logic [63:0] accumulator_data;
  logic        accumulator_read;
  logic [6:0]  accumulator_read_word;

  assign accumulator_read = (stage3_valid & ~stage3_bin[0]) | bin_read;
  assign accumulator_read_word = stage3_valid ? stage3_bin[7:1] : bin_read_index[7:1];

  // the half of the bin, or zero when the bin is written rather than added
  logic read_upper;

  assign read_upper = stage4_valid ? stage4_bin[0] : read_half;

  always_ff @(posedge engine_clk) begin
    if (stage4_valid && stage4_write)
      read_data <= '0;
    else if (read_upper)
      read_data <= accumulator_data[63:32];
    else
      read_data <= accumulator_data[31:0];
  end

  // accumulate, the even bin into the low half and the odd bin into the high half
  logic signed [16:0] stage5_sum;
  logic [31:0]        total;
  logic [31:0]        low_half;
  logic [63:0]        write_data;
  logic [6:0]         write_word;

  always_ff @(posedge engine_clk) begin
    stage5_sum <= bin_sum;
  end

  assign total = read_data + 32'(stage5_sum);

  always_ff @(posedge engine_clk) begin
    low_half <= total;
    write_data <= {total, low_half};
    write_word <= stage5_bin[7:1];
  end

  always_ff @(posedge clk) begin
    write_enable <= stage5_valid & stage5_bin[0];
  end

  lpe_accumulator_ram u_accumulator (
    .clk           (clk),
    .read_enable   (accumulator_read),
    .read_address  (accumulator_read_word),
    .read_data     (accumulator_data),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    (write_data)
  );

endmodule
