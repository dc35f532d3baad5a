module lpe_apb_regs
  import lpe_pkg::*;
#(
  parameter int NUM_ENGINES = 5
) (
  input  logic                     pclk,
  input  logic                     reset_n,
  input  logic                     reset_at_once_n,
  input  logic                     clk_reset_seen_n,
  input  logic                     clk_reset_seen_at_once_n,

  input  logic [15:0]              paddr,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  output logic                     command_request,
  output logic [2:0]               command_payload_code,
  output logic [2:0]               command_payload_engine,
  output logic [7:0]               command_payload_bin,
  output logic [14:0]              command_payload_windows,
  output logic [6:0]               command_payload_victim_word0,
  output logic [6:0]               command_payload_victim_word1,
  output logic [3:0]               command_payload_mean_shift,
  output logic [3*NUM_ENGINES-1:0] command_payload_aggressors,
  output logic [3*NUM_ENGINES-1:0] command_payload_victims,
  input  logic                     command_acknowledge,
  input  logic                     command_response_refused,
  input  logic [31:0]              command_response_data,
  input  logic [15:0]              command_response_markers,

  input  logic                     busy,
  input  logic                     done
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    REQUEST
  } step_t;

  localparam logic [15:0] ADDRESS_INFO           = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0008;
  localparam logic [15:0] ADDRESS_WINDOWS        = 16'h000c;
  localparam logic [15:0] ADDRESS_VICTIM_WORDS   = 16'h0010;
  localparam logic [15:0] ADDRESS_MEAN_SHIFT     = 16'h0014;
  localparam logic [15:0] ADDRESS_MARKER_COUNT   = 16'h0018;
  localparam logic [15:0] ADDRESS_RECORD         = 16'h001c;
  localparam logic [15:0] ADDRESS_RECORD_MARKERS = 16'h0020;

  // clk-domain state seen through synchronizers
  logic command_acknowledge_sync;
  logic busy_sync;
  logic done_sync;

  lpe_sync u_command_acknowledge_sync (
    .clk (pclk),
    .d   (command_acknowledge),
    .q   (command_acknowledge_sync)
  );

  lpe_sync u_busy_sync (
    .clk (pclk),
    .d   (busy),
    .q   (busy_sync)
  );

  lpe_sync u_done_sync (
    .clk (pclk),
    .d   (done),
    .q   (done_sync)
  );

  // The command handling sees the clk domain's reset retimed to pclk. STATUS
  // shows it from the moment rst_n falls.
  logic clk_reset;
  logic clk_reset_shown;

  assign clk_reset = ~clk_reset_seen_n;
  assign clk_reset_shown = ~clk_reset_seen_at_once_n;

  // configuration registers
  logic [14:0]              windows;
  logic [6:0]               victim_word0;
  logic [6:0]               victim_word1;
  logic [3:0]               mean_shift;
  logic [3*NUM_ENGINES-1:0] aggressors;
  logic [3*NUM_ENGINES-1:0] victims;

  // local registers
  logic        aborted;
  logic [15:0] record_markers;

  // address decode
  logic       aligned;
  logic       pair_hit;
  logic [2:0] pair_engine;
  logic       bin_hit;
  logic [5:0] bin_engine;

  assign aligned = paddr[1:0] == 2'b00;
  assign pair_engine = paddr[4:2];
  assign pair_hit = aligned && paddr[15:5] == 11'h002 && 32'(pair_engine) < NUM_ENGINES;
  assign bin_engine = paddr[15:10] - 6'd4;
  assign bin_hit = aligned && paddr[15:12] != 4'h0 && 32'(bin_engine) < NUM_ENGINES;

  // field checks
  logic victim_word0_legal;
  logic victim_word1_legal;

  assign victim_word0_legal = pwdata[6:0] >= 7'd16 && pwdata[6:0] <= 7'd111;
  assign victim_word1_legal = pwdata[22:16] >= 7'd16 && pwdata[22:16] <= 7'd111;

  // access classification
  logic        local_access;
  logic        command_access;
  logic [2:0]  command;
  logic [31:0] read_value;
  logic        write_windows;
  logic        write_victim_words;
  logic        write_mean_shift;
  logic        write_pair;
  logic        clear_aborted;

  always_comb begin
    local_access = 1'b0;
    command_access = 1'b0;
    command = COMMAND_NONE;
    read_value = '0;
    write_windows = 1'b0;
    write_victim_words = 1'b0;
    write_mean_shift = 1'b0;
    write_pair = 1'b0;
    clear_aborted = 1'b0;

    if (pair_hit) begin
      if (!pwrite) begin
        local_access = 1'b1;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (pair_engine == 3'(e))
            read_value = {25'd0, victims[3*e +: 3], 1'b0, aggressors[3*e +: 3]};
        end
      end else if (pwdata[31:7] == '0 && !pwdata[3] && !busy_sync) begin
        local_access = 1'b1;
        write_pair = 1'b1;
      end
    end else if (bin_hit) begin
      if (!pwrite) begin
        command_access = 1'b1;
        command = COMMAND_BIN;
      end
    end else begin
      case (paddr)
        ADDRESS_INFO: begin
          local_access = !pwrite;
          read_value = 32'(NUM_ENGINES);
        end

        ADDRESS_CONTROL: begin
          if (!pwrite) begin
            local_access = 1'b1;
          end else if (pwdata[31:1] == '0) begin
            local_access = !pwdata[0];
            command_access = pwdata[0];
            command = COMMAND_START;
          end
        end

        ADDRESS_STATUS: begin
          if (!pwrite) begin
            local_access = 1'b1;
            read_value = {28'd0, clk_reset_shown, aborted, done_sync, busy_sync};
          end else if (pwdata[31:3] == '0 && !pwdata[0]) begin
            local_access = !pwdata[1];
            command_access = pwdata[1];
            command = COMMAND_DONE_CLEAR;
            clear_aborted = pwdata[2];
          end
        end

        ADDRESS_WINDOWS: begin
          if (!pwrite) begin
            local_access = 1'b1;
            read_value = {17'd0, windows};
          end else if (pwdata[31:15] == '0 && pwdata[14:0] != '0 && !busy_sync) begin
            local_access = 1'b1;
            write_windows = 1'b1;
          end
        end

        ADDRESS_VICTIM_WORDS: begin
          if (!pwrite) begin
            local_access = 1'b1;
            read_value = {9'd0, victim_word1, 9'd0, victim_word0};
          end else if (pwdata[31:23] == '0 && pwdata[15:7] == '0 && victim_word0_legal
                       && victim_word1_legal && !busy_sync) begin
            local_access = 1'b1;
            write_victim_words = 1'b1;
          end
        end

        ADDRESS_MEAN_SHIFT: begin
          if (!pwrite) begin
            local_access = 1'b1;
            read_value = {28'd0, mean_shift};
          end else if (pwdata[31:4] == '0 && !busy_sync) begin
            local_access = 1'b1;
            write_mean_shift = 1'b1;
          end
        end

        ADDRESS_MARKER_COUNT: begin
          command_access = !pwrite;
          command = COMMAND_MARKER_COUNT;
        end

        ADDRESS_RECORD: begin
          command_access = !pwrite;
          command = COMMAND_RECORD;
        end

        ADDRESS_RECORD_MARKERS: begin
          local_access = !pwrite;
          read_value = {16'd0, record_markers};
        end

        // any other address completes with PSLVERR
        default: begin
        end
      endcase
    end
  end

  // access handling; the completing cycle also blocks a second start while
  // psel and penable are still high
  step_t       step;
  logic        completing;
  logic        completing_answer;
  logic        completing_error;
  logic [31:0] completing_data;
  logic        access_start;
  logic        access_waits;
  logic        pending_read;
  logic        pending_clear_aborted;

  assign access_start = psel & penable & ~completing & (step == IDLE);
  assign access_waits = command_access & ~clk_reset;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      step <= IDLE;
      command_request <= 1'b0;
      completing <= 1'b0;
      completing_answer <= 1'b0;
      completing_error <= 1'b0;
      completing_data <= '0;
      record_markers <= '0;
    end else begin
      completing <= 1'b0;
      completing_answer <= 1'b0;
      completing_error <= 1'b0;
      completing_data <= '0;

      case (step)
        IDLE: begin
          if (access_start) begin
            if (access_waits) begin
              step <= WAIT_LOW;
            end else begin
              completing <= 1'b1;
              completing_error <= !local_access;
              completing_data <= local_access ? read_value : '0;
            end
          end
        end

        WAIT_LOW: begin
          if (clk_reset) begin
            step <= IDLE;
          end else if (!command_acknowledge_sync) begin
            step <= REQUEST;
            command_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (clk_reset) begin
            step <= IDLE;
            command_request <= 1'b0;
          end else if (command_acknowledge_sync) begin
            step <= IDLE;
            command_request <= 1'b0;
            completing <= 1'b1;
            completing_answer <= 1'b1;
            completing_error <= command_response_refused;
            if (pending_read && !command_response_refused)
              completing_data <= command_response_data;
            if (command_payload_code == COMMAND_RECORD && !command_response_refused)
              record_markers <= command_response_markers;
          end
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // The clk domain's reset reaches the command handling an edge after rst_n
  // falls. A waiting command, or an answer taken at that edge, ends with
  // PSLVERR in the cycle that follows, as it would had the reset been seen
  // at the edge itself. The outputs fall with presetn rather than at the
  // next edge.
  logic command_cut;
  logic answer_cut;

  assign command_cut = (step == WAIT_LOW || step == REQUEST) & clk_reset;
  assign answer_cut = completing_answer & clk_reset;
  assign pready = (completing | command_cut) & reset_at_once_n;
  assign pslverr = (completing_error | command_cut | answer_cut) & reset_at_once_n;
  assign prdata = reset_at_once_n && !answer_cut ? completing_data : '0;

  // Command payload, held until the next command. It has no reset, so a
  // pclk reset that cuts a request short leaves the clk side the
  // configuration that was written before it.
  always_ff @(posedge pclk) begin
    if (access_start && command_access) begin
      command_payload_code <= command;
      command_payload_engine <= bin_engine[2:0];
      command_payload_bin <= paddr[9:2];
      command_payload_windows <= windows;
      command_payload_victim_word0 <= victim_word0;
      command_payload_victim_word1 <= victim_word1;
      command_payload_mean_shift <= mean_shift;
      command_payload_aggressors <= aggressors;
      command_payload_victims <= victims;
      pending_read <= !pwrite;
      pending_clear_aborted <= clear_aborted;
    end
  end

  // configuration
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      windows <= 15'd1;
      victim_word0 <= 7'd64;
      victim_word1 <= 7'd64;
      mean_shift <= 4'd4;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        aggressors[3*e +: 3] <= 3'((e + 1) % 8);
        victims[3*e +: 3] <= 3'(e);
      end
    end else if (access_start) begin
      if (write_windows)
        windows <= pwdata[14:0];
      if (write_victim_words) begin
        victim_word0 <= pwdata[6:0];
        victim_word1 <= pwdata[22:16];
      end
      if (write_mean_shift)
        mean_shift <= pwdata[3:0];
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (write_pair && pair_engine == 3'(e)) begin
          aggressors[3*e +: 3] <= pwdata[2:0];
          victims[3*e +: 3] <= pwdata[6:4];
        end
      end
    end
  end

  // ABORTED is set while a clk-domain reset meets a busy run, and setting
  // wins over a clear in the same cycle
  logic aborted_set;
  logic aborted_clear;
  logic command_ends;

  assign command_ends = (step == WAIT_LOW && clk_reset) || (step == REQUEST && (clk_reset || command_acknowledge_sync));
  assign aborted_set = clk_reset & busy_sync;
  assign aborted_clear = (access_start && !access_waits && clear_aborted) || (command_ends && pending_clear_aborted);

  always_ff @(posedge pclk) begin
    if (!reset_n)
      aborted <= 1'b0;
    else if (aborted_set)
      aborted <= 1'b1;
    else if (aborted_clear)
      aborted <= 1'b0;
  end

endmodule
