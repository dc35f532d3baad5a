module peace_lpe #(
  parameter int NUM_ENGINES = `ifdef LPE_ENGINES `LPE_ENGINES `else 5 `endif,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cr_valid,
  input  logic [511:0]           cr_power,
  input  logic [383:0]           cr_phase,
  input  logic                   frame_mark,
  output logic                   irq,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [15:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = 8;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic clk_reset_n;
  logic apb_reset_n;
  logic clk_reset_seen_n;

  lpe_reset_sync u_clk_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (clk_reset_n)
  );

  lpe_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_n    (apb_reset_n)
  );

  lpe_reset_sync u_clk_reset_seen (
    .clk        (pclk),
    .reset_in_n (rst_n),
    .reset_n    (clk_reset_seen_n)
  );

  // apb register file
  logic                     command_request;
  logic [2:0]               command_payload_code;
  logic [2:0]               command_payload_engine;
  logic [7:0]               command_payload_bin;
  logic [14:0]              command_payload_windows;
  logic [6:0]               command_payload_victim_word0;
  logic [6:0]               command_payload_victim_word1;
  logic [3:0]               command_payload_mean_shift;
  logic [3*NUM_ENGINES-1:0] command_payload_aggressors;
  logic [3*NUM_ENGINES-1:0] command_payload_victims;
  logic                     command_acknowledge;
  logic                     command_response_refused;
  logic [31:0]              command_response_data;
  logic [15:0]              command_response_markers;
  logic                     busy;
  logic                     done;

  lpe_apb_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_registers (
    .pclk                         (pclk),
    .reset_n                      (apb_reset_n),
    .clk_reset_seen_n             (clk_reset_seen_n),
    .paddr                        (paddr),
    .psel                         (psel),
    .penable                      (penable),
    .pwrite                       (pwrite),
    .pwdata                       (pwdata),
    .prdata                       (prdata),
    .pready                       (pready),
    .pslverr                      (pslverr),
    .command_request              (command_request),
    .command_payload_code         (command_payload_code),
    .command_payload_engine       (command_payload_engine),
    .command_payload_bin          (command_payload_bin),
    .command_payload_windows      (command_payload_windows),
    .command_payload_victim_word0 (command_payload_victim_word0),
    .command_payload_victim_word1 (command_payload_victim_word1),
    .command_payload_mean_shift   (command_payload_mean_shift),
    .command_payload_aggressors   (command_payload_aggressors),
    .command_payload_victims      (command_payload_victims),
    .command_acknowledge          (command_acknowledge),
    .command_response_refused     (command_response_refused),
    .command_response_data        (command_response_data),
    .command_response_markers     (command_response_markers),
    .busy                         (busy),
    .done                         (done)
  );

  // clk side of the commands
  logic                      start;
  logic                      done_clear;
  logic [14:0]               windows;
  logic [6:0]                victim_word0;
  logic [6:0]                victim_word1;
  logic [3:0]                mean_shift;
  logic [3*NUM_ENGINES-1:0]  aggressor_lanes;
  logic [3*NUM_ENGINES-1:0]  victim_lanes;
  logic [15:0]               marker_count;
  logic                      record_valid;
  logic [14:0]               record_index;
  logic [15:0]               record_frame_word;
  logic [15:0]               record_markers;
  logic                      bin_read;
  logic [7:0]                bin_read_index;
  logic [32*NUM_ENGINES-1:0] engine_read_data;

  lpe_command #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_command (
    .clk                          (clk),
    .reset_n                      (clk_reset_n),
    .command_request              (command_request),
    .command_payload_code         (command_payload_code),
    .command_payload_engine       (command_payload_engine),
    .command_payload_bin          (command_payload_bin),
    .command_payload_windows      (command_payload_windows),
    .command_payload_victim_word0 (command_payload_victim_word0),
    .command_payload_victim_word1 (command_payload_victim_word1),
    .command_payload_mean_shift   (command_payload_mean_shift),
    .command_payload_aggressors   (command_payload_aggressors),
    .command_payload_victims      (command_payload_victims),
    .command_acknowledge          (command_acknowledge),
    .command_response_refused     (command_response_refused),
    .command_response_data        (command_response_data),
    .command_response_markers     (command_response_markers),
    .windows                      (windows),
    .victim_word0                 (victim_word0),
    .victim_word1                 (victim_word1),
    .mean_shift                   (mean_shift),
    .aggressor_lanes              (aggressor_lanes),
    .victim_lanes                 (victim_lanes),
    .start                        (start),
    .done_clear                   (done_clear),
    .busy                         (busy),
    .done                         (done),
    .marker_count                 (marker_count),
    .record_valid                 (record_valid),
    .record_index                 (record_index),
    .record_frame_word            (record_frame_word),
    .record_markers               (record_markers),
    .bin_read                     (bin_read),
    .bin_read_index               (bin_read_index),
    .engine_read_data             (engine_read_data)
  );

  // sequencer
  logic        capture_write;
  logic [6:0]  capture_word;
  logic [1:0]  victim_load;
  logic        sweep_valid;
  logic [5:0]  sweep_even_address;
  logic [5:0]  sweep_odd_address;
  logic [3:0]  sweep_shift;
  logic        bin_valid;
  logic [7:0]  bin_index;
  logic        bin_sweep;
  logic        bin_write;

  lpe_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (clk_reset_n),
    .cr_valid           (cr_valid),
    .frame_mark         (frame_mark),
    .start              (start),
    .done_clear         (done_clear),
    .windows            (windows),
    .victim_word0       (victim_word0),
    .victim_word1       (victim_word1),
    .busy               (busy),
    .done               (done),
    .marker_count       (marker_count),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_frame_word  (record_frame_word),
    .record_markers     (record_markers),
    .capture_write      (capture_write),
    .capture_word       (capture_word),
    .victim_load        (victim_load),
    .sweep_valid        (sweep_valid),
    .sweep_even_address (sweep_even_address),
    .sweep_odd_address  (sweep_odd_address),
    .sweep_shift        (sweep_shift),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_sweep          (bin_sweep),
    .bin_write          (bin_write)
  );

  // irq is the done register itself
  assign irq = done;

  // lane columns
  logic [64*LANES-1:0] lane_bus;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [63:0] reduced_power;
    logic [47:0] phase;
    logic        read_valid;
    logic [3:0]  read_shift;
    logic [63:0] even_data;
    logic [63:0] odd_data;

    lpe_ingress_lane u_ingress (
      .clk           (clk),
      .reset_n       (clk_reset_n),
      .mean_shift    (mean_shift),
      .cr_valid      (cr_valid),
      .cr_power      (cr_power[64*l +: 64]),
      .cr_phase      (cr_phase[48*l +: 48]),
      .phase         (phase),
      .reduced_power (reduced_power)
    );

    lpe_history_lane u_history (
      .clk                (clk),
      .scan_en            (scan_en),
      .capture_write      (capture_write),
      .capture_word       (capture_word),
      .reduced_power      (reduced_power),
      .sweep_valid        (sweep_valid),
      .sweep_even_address (sweep_even_address),
      .sweep_odd_address  (sweep_odd_address),
      .sweep_shift        (sweep_shift),
      .read_valid         (read_valid),
      .read_shift         (read_shift),
      .even_data          (even_data),
      .odd_data           (odd_data)
    );

    lpe_lane_aligner u_aligner (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_valid (read_valid),
      .read_shift (read_shift),
      .even_data  (even_data),
      .odd_data   (odd_data),
      .phase_load (|victim_load),
      .phase      (phase),
      .aligned    (lane_bus[64*l +: 64])
    );
  end

  // pair engines
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : engine
    lpe_pair_engine u_engine (
      .clk            (clk),
      .scan_en        (scan_en),
      .aggressor_lane (aggressor_lanes[3*e +: 3]),
      .victim_lane    (victim_lanes[3*e +: 3]),
      .lane_bus       (lane_bus),
      .victim_load    (victim_load),
      .bin_valid      (bin_valid),
      .bin_index      (bin_index),
      .bin_sweep      (bin_sweep),
      .bin_write      (bin_write),
      .bin_read       (bin_read),
      .bin_read_index (bin_read_index),
      .read_data      (engine_read_data[32*e +: 32])
    );
  end

endmodule
