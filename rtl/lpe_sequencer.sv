module lpe_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cr_valid,
  input  logic        frame_mark,

  input  logic        start,
  input  logic        done_clear,
  input  logic [14:0] windows,
  input  logic [6:0]  victim_word0,
  input  logic [6:0]  victim_word1,
  output logic        busy,
  output logic        done,

  output logic [15:0] marker_count,
  output logic        record_valid,
  output logic [14:0] record_index,
  output logic [15:0] record_frame_word,
  output logic [15:0] record_markers,

  output logic        capture_write,
  output logic [6:0]  capture_word,
  output logic [1:0]  victim_load,
  output logic        capture_next,
  output logic        victim_load_next,

  output logic        sweep_valid,
  output logic [5:0]  sweep_even_address,
  output logic [5:0]  sweep_odd_address,
  output logic [3:0]  sweep_shift,

  output logic        bin_valid,
  output logic [7:0]  bin_index,
  output logic        bin_sweep,
  output logic        bin_write
);

  // the last bin is written nine cycles after it is issued
  localparam logic [3:0] DRAIN_LAST = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_MARK,
    CAPTURE,
    SWEEP,
    DRAIN
  } state_t;

  // input registers
  logic input_valid;
  logic input_mark;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_mark <= 1'b0;
    end else begin
      input_valid <= cr_valid;
      input_mark <= frame_mark;
    end
  end

  // marker count and frame-word counter, in step with the R2 word
  logic [15:0] frame_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_count <= '0;
      frame_word <= '1;
    end else begin
      marker_count <= marker_count + 16'(input_mark);
      if (input_mark)
        frame_word <= '0;
      else if (frame_word != '1)
        frame_word <= frame_word + 16'd1;
    end
  end

  // window state, acting on the R1 word so that its controls are registered beside R2
  state_t      state;
  logic [6:0]  capture_count;
  logic [8:0]  sweep_count;
  logic [14:0] window_index;
  logic [3:0]  drain_count;
  logic        capture_take;
  logic [6:0]  capture_index;
  logic        last_window;

  assign capture_take = input_valid & ((state == CAPTURE) | (state == WAIT_MARK & input_mark));
  assign capture_index = (state == CAPTURE) ? capture_count : 7'd0;
  assign last_window = (window_index + 15'd1) == windows;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_MARK;
            busy <= 1'b1;
          end
        end

        WAIT_MARK: begin
          if (input_mark)
            state <= CAPTURE;
        end

        CAPTURE: begin
          if (input_valid && capture_count == 7'd127)
            state <= SWEEP;
        end

        SWEEP: begin
          if (sweep_count == 9'd511 && last_window)
            state <= DRAIN;
          else if (sweep_count == 9'd511)
            state <= CAPTURE;
        end

        DRAIN: begin
          if (drain_count == DRAIN_LAST) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (done_clear)
        done <= 1'b0;
    end
  end

  // counters, each loaded before the state that uses it
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        window_index <= '0;
      end

      WAIT_MARK: begin
        capture_count <= input_valid ? 7'd1 : 7'd0;
      end

      CAPTURE: begin
        sweep_count <= '0;
        if (!input_valid)
          capture_count <= '0;
        else
          capture_count <= capture_count + 7'd1;
      end

      SWEEP: begin
        sweep_count <= sweep_count + 9'd1;
        capture_count <= '0;
        drain_count <= '0;
        if (sweep_count == 9'd511)
          window_index <= window_index + 15'd1;
      end

      DRAIN: begin
        drain_count <= drain_count + 4'd1;
      end

      // an unused state code moves no counter
      default: begin
      end
    endcase
  end

  // capture controls beside the R2 word
  logic [1:0] victim_take;

  assign victim_take[0] = capture_take & (capture_index == victim_word0);
  assign victim_take[1] = capture_take & (capture_index == victim_word1);

  always_ff @(posedge clk) begin
    capture_write <= capture_take;
    capture_word <= capture_index;
    victim_load <= victim_take;
  end

  // The lanes' clock gates register their enables beside the gates from
  // these, which capture_write and victim_load take at the next edge.
  assign capture_next = capture_take;
  assign victim_load_next = |victim_take;

  // capture record, latched at word 0 of every capture and restart; the
  // fields carry no meaning while the valid bit is 0, so they have no reset
  logic record_latch;

  assign record_latch = capture_write & (capture_word == 7'd0);

  always_ff @(posedge clk) begin
    if (!reset_n)
      record_valid <= 1'b0;
    else if (start)
      record_valid <= 1'b0;
    else if (record_latch)
      record_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (record_latch) begin
      record_index <= window_index;
      record_frame_word <= frame_word;
      record_markers <= marker_count;
    end
  end

  // bin issue, s = 8 x victim word + b - 128 gives word w = victim word - 16 + b / 8
  logic       sweep_id;
  logic [7:0] sweep_bin;
  logic [6:0] first_word;
  logic [7:0] issue_bin;
  logic       issue_sweep;
  logic       issue_write;

  assign sweep_id = sweep_count[8];
  assign sweep_bin = sweep_count[7:0];
  assign first_word = (sweep_id ? victim_word1 : victim_word0) - 7'd16 + 7'(sweep_bin[7:3]);

  always_ff @(posedge clk) begin
    sweep_valid <= state == SWEEP;
    sweep_even_address <= first_word[6:1] + 6'(first_word[0]);
    sweep_odd_address <= first_word[6:1];
    sweep_shift <= {first_word[0], sweep_bin[2:0]};
    issue_bin <= sweep_bin;
    issue_sweep <= sweep_id;
    issue_write <= ~sweep_id & (window_index == '0);
  end

  // bin controls, one cycle ahead of the aligner register
  logic       history_valid;
  logic [7:0] history_bin;
  logic       history_sweep;
  logic       history_write;

  always_ff @(posedge clk) begin
    history_valid <= sweep_valid;
    history_bin <= issue_bin;
    history_sweep <= issue_sweep;
    history_write <= issue_write;
    bin_valid <= history_valid;
    bin_index <= history_bin;
    bin_sweep <= history_sweep;
    bin_write <= history_write;
  end

endmodule
