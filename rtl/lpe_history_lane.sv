module lpe_history_lane (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        capture_write,
  input  logic        capture_next,
  input  logic [6:0]  capture_word,
  input  logic [63:0] reduced_power,

  input  logic        sweep_valid,
  input  logic [5:0]  sweep_even_address,
  input  logic [5:0]  sweep_odd_address,
  input  logic [3:0]  sweep_shift,

  output logic        read_valid,
  output logic [3:0]  read_shift,
  output logic [63:0] even_data,
  output logic [63:0] odd_data
);

  // capture write register
  // The gate's enable is the sequencer's capture_write, registered here from
  // the sequencer's next value of it, so that it leaves no long wire into
  // the gate, which the tree clocks ahead of the flops.
  logic        capture_clk;
  logic        capture_enable;
  logic [63:0] write_data;
  logic [5:0]  write_address;
  logic        write_even;
  logic        write_odd;

  always_ff @(posedge clk) begin
    capture_enable <= capture_next;
  end

  lpe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_data <= reduced_power;
    write_address <= capture_word[6:1];
  end

  always_ff @(posedge clk) begin
    write_even <= capture_write & ~capture_word[0];
    write_odd <= capture_write & capture_word[0];
  end

  // sweep read address, one copy per lane column
  logic [5:0] even_address;
  logic [5:0] odd_address;

  always_ff @(posedge clk) begin
    read_valid <= sweep_valid;
    even_address <= sweep_even_address;
    odd_address <= sweep_odd_address;
    read_shift <= sweep_shift;
  end

  // banks
  lpe_history_ram bank_even (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (even_address),
    .read_data     (even_data),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data)
  );

  lpe_history_ram bank_odd (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (odd_address),
    .read_data     (odd_data),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
