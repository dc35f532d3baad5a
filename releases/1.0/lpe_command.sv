module lpe_command
  import lpe_pkg::*;
#(
  parameter int NUM_ENGINES = 5
) (
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      command_request,
  input  logic [2:0]                command_payload_code,
  input  logic [2:0]                command_payload_engine,
  input  logic [7:0]                command_payload_bin,
  input  logic [14:0]               command_payload_windows,
  input  logic [6:0]                command_payload_victim_word0,
  input  logic [6:0]                command_payload_victim_word1,
  input  logic [3:0]                command_payload_mean_shift,
  input  logic [3*NUM_ENGINES-1:0]  command_payload_aggressors,
  input  logic [3*NUM_ENGINES-1:0]  command_payload_victims,
  output logic                      command_acknowledge,
  output logic                      command_response_refused,
  output logic [31:0]               command_response_data,
  output logic [15:0]               command_response_markers,

  output logic [14:0]               windows,
  output logic [6:0]                victim_word0,
  output logic [6:0]                victim_word1,
  output logic [3:0]                mean_shift,
  output logic [3*NUM_ENGINES-1:0]  aggressor_lanes,
  output logic [3*NUM_ENGINES-1:0]  victim_lanes,

  output logic                      start,
  output logic                      done_clear,
  input  logic                      busy,
  input  logic                      done,
  input  logic [15:0]               marker_count,
  input  logic                      record_valid,
  input  logic [14:0]               record_index,
  input  logic [15:0]               record_frame_word,
  input  logic [15:0]               record_markers,

  output logic                      bin_read,
  output logic [7:0]                bin_read_index,
  input  logic [32*NUM_ENGINES-1:0] engine_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ACT,
    READ,
    READ_WAIT,
    READ_DATA,
    ANSWER,
    HOLD
  } step_t;

  // request synchronizer
  logic command_request_sync;

  lpe_sync u_command_request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (command_request_sync)
  );

  // a request left high across a reset of this domain is not acted on
  logic command_request_seen_low;

  always_ff @(posedge clk) begin
    if (!reset_n)
      command_request_seen_low <= 1'b0;
    else if (!command_request_sync)
      command_request_seen_low <= 1'b1;
  end

  // handshake
  step_t      step;
  logic       command_request_arrives;
  logic [2:0] command;
  logic [2:0] engine;
  logic [7:0] bin;

  assign command_request_arrives = (step == IDLE) & command_request_sync & command_request_seen_low;

  assign start = (step == ACT) & (command == COMMAND_START) & ~busy & ~done;
  assign done_clear = (step == ACT) & (command == COMMAND_DONE_CLEAR) & ~busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= IDLE;
      command_acknowledge <= 1'b0;
      bin_read <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (command_request_arrives)
            step <= ACT;
        end

        ACT: begin
          if (command == COMMAND_BIN && !busy) begin
            step <= READ;
            bin_read <= 1'b1;
          end else begin
            step <= ANSWER;
          end
        end

        READ: begin
          step <= READ_WAIT;
          bin_read <= 1'b0;
        end

        READ_WAIT: begin
          step <= READ_DATA;
        end

        READ_DATA: begin
          step <= ANSWER;
        end

        // the acknowledge trails the state change by a cycle, so BUSY and
        // DONE reach the pclk side no later than the acknowledge
        ANSWER: begin
          step <= HOLD;
          command_acknowledge <= 1'b1;
        end

        HOLD: begin
          if (!command_request_sync) begin
            step <= IDLE;
            command_acknowledge <= 1'b0;
          end
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // payload, held by the pclk side while the request is high
  always_ff @(posedge clk) begin
    if (command_request_arrives) begin
      command <= command_payload_code;
      engine <= command_payload_engine;
      bin <= command_payload_bin;
    end
  end

  assign bin_read_index = bin;

  // configuration, sampled by an accepted START
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      windows <= 15'd1;
      victim_word0 <= 7'd64;
      victim_word1 <= 7'd64;
      mean_shift <= 4'd4;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        aggressor_lanes[3*e +: 3] <= 3'((e + 1) % 8);
        victim_lanes[3*e +: 3] <= 3'(e);
      end
    end else if (start) begin
      windows <= command_payload_windows;
      victim_word0 <= command_payload_victim_word0;
      victim_word1 <= command_payload_victim_word1;
      mean_shift <= command_payload_mean_shift;
      aggressor_lanes <= command_payload_aggressors;
      victim_lanes <= command_payload_victims;
    end
  end

  // response
  logic [31:0] engine_bin;

  always_comb begin
    engine_bin = engine_read_data[31:0];
    for (int e = 1; e < NUM_ENGINES; e++) begin
      if (engine == 3'(e))
        engine_bin = engine_read_data[32*e +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (step == ACT) begin
      case (command)
        COMMAND_START: begin
          command_response_refused <= busy | done;
        end

        COMMAND_DONE_CLEAR: begin
          command_response_refused <= busy;
        end

        COMMAND_MARKER_COUNT: begin
          command_response_refused <= 1'b0;
          command_response_data <= {16'd0, marker_count};
        end

        COMMAND_RECORD: begin
          command_response_refused <= 1'b0;
          command_response_data <= {record_valid, record_index, record_frame_word};
          command_response_markers <= record_markers;
        end

        default: begin
          command_response_refused <= busy;
        end
      endcase
    end else if (step == READ_DATA) begin
      command_response_data <= engine_bin;
    end
  end

endmodule
