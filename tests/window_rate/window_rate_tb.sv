`timescale 1ns/1ps

module window_rate_tb;

  // 416 ps high and 417 ps low keep the 0.833 ns period exact at 1 ps
  localparam real CLK_HIGH_NS = 0.416;
  localparam real CLK_LOW_NS = 0.417;
  localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_PHASE_NS = 0.3;
  localparam real RESET_NS = 25.0;
  localparam int ACCESS_TIMEOUT = 20;

  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] WINDOWS = 16'h000C;
  localparam logic [15:0] RECORD = 16'h001C;

  localparam int CAPTURE_WORDS = 128;
  localparam int SWEEP_CYCLES = 512;
  localparam int GROUP = 6;
  localparam real GRADE_WINDOW_CYCLES = 665.6;

  // code of SWEEP in the sequencer's state_t
  localparam int STATE_SWEEP = 3;

  localparam int MAX_WINDOWS = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         cr_valid = 1'b0;
  logic [511:0] cr_power = '0;
  logic [383:0] cr_phase = '0;
  logic         frame_mark = 1'b0;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         irq;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

  peace_lpe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cr_valid   (cr_valid),
    .cr_power   (cr_power),
    .cr_phase   (cr_phase),
    .frame_mark (frame_mark),
    .irq        (irq),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // options
  string pattern = "five_in_six";
  int    first_position = 0;
  int    windows = 3;
  bit    five_in_six;

  // Pin cycle n is the cycle whose word the rising edge n samples. In the
  // five-in-six pattern cr_valid is low in every cycle with n mod 6 = 5, so
  // the position n mod 6 of a valid word runs from 0 to 4.
  function automatic bit valid_at(input longint n);
    return five_in_six ? (n % GROUP != GROUP - 1) : 1'b1;
  endfunction

  function automatic string position(input longint n);
    string text;
    text = "";
    if (five_in_six)
      text = $sformatf(" (position %0d)", n % GROUP);
    return text;
  endfunction

  // stream
  longint edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  longint marker_cycle = -1;

  always @(negedge clk) begin
    longint n;
    n = edges + 1;
    cr_valid = valid_at(n);
    frame_mark = (n == marker_cycle);
    for (int lane = 0; lane < 8; lane++) begin
      for (int symbol = 0; symbol < 8; symbol++) begin
        cr_power[64 * lane + 8 * symbol +: 8] = 8'(n + 8 * lane + symbol);
        cr_phase[48 * lane + 6 * symbol +: 6] = 6'(n - lane);
      end
    end
  end

  // apb
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < ACCESS_TIMEOUT);
    if (pready !== 1'b1)
      fail_now($sformatf("APB access to %h did not complete in %0d pclk cycles", address, ACCESS_TIMEOUT));
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input string name);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail_now($sformatf("write of %h to %s completed with PSLVERR", data, name));
  endtask

  task automatic apb_read(input logic [15:0] address, input string name, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail_now($sformatf("read of %s completed with PSLVERR", name));
  endtask

  // verdict
  string failures[$];

  task automatic fail_now(input string reason);
    $display("WINDOW-RATE FAIL: %s", reason);
    $fatal(1, "window rate check failed");
  endtask

  // expected windows of the driven pattern
  longint expected_start[MAX_WINDOWS];
  longint expected_last[MAX_WINDOWS];

  function automatic longint first_valid_from(input longint n);
    while (!valid_at(n))
      n++;
    return n;
  endfunction

  task automatic expect_windows();
    longint n;
    int words;
    n = marker_cycle;
    for (int w = 0; w < windows; w++) begin
      n = first_valid_from(n);
      expected_start[w] = n;
      words = 0;
      forever begin
        if (valid_at(n))
          words++;
        if (words == CAPTURE_WORDS)
          break;
        n++;
      end
      expected_last[w] = n;
      n = n + 1 + SWEEP_CYCLES;
    end
  endtask

  // Measured from the sequencer. capture_write is registered one edge after
  // the R1 word it belongs to, so at the falling edge after edge E it stands
  // for the word of pin cycle E - 1, while state stands for that of pin cycle E.
  longint measured_start[MAX_WINDOWS];
  longint measured_last[MAX_WINDOWS];
  int     measured_words[MAX_WINDOWS];
  longint measured_sweep_first[MAX_WINDOWS];
  int     measured_sweep[MAX_WINDOWS];
  int     restarts[MAX_WINDOWS];
  int     longest_words[MAX_WINDOWS];
  int     index_errors[MAX_WINDOWS];
  int     window = 0;
  int     words = 0;
  bit     capturing = 1'b0;
  bit     monitoring = 1'b0;
  int     previous_state = 0;

  always @(negedge clk) begin
    longint n;
    int state;
    n = edges - 1;
    state = int'(dut.u_sequencer.state);

    if (monitoring && window < windows) begin
      // capture words
      if (dut.u_sequencer.capture_write === 1'b1) begin
        if (!capturing || dut.u_sequencer.capture_word == 7'd0) begin
          if (capturing)
            restarts[window]++;
          capturing = 1'b1;
          measured_start[window] = n;
          words = 0;
        end
        if (int'(dut.u_sequencer.capture_word) != words)
          index_errors[window]++;
        words++;
        measured_last[window] = n;
        measured_words[window] = words;
        if (words > longest_words[window])
          longest_words[window] = words;
      end

      // sweeps
      if (state == STATE_SWEEP) begin
        if (previous_state != STATE_SWEEP) begin
          measured_sweep_first[window] = edges;
          capturing = 1'b0;
        end
        measured_sweep[window]++;
      end else if (previous_state == STATE_SWEEP) begin
        window++;
        words = 0;
      end
    end
    previous_state = state;
  end

  // run
  initial begin
    logic [31:0] data;
    longint limit;
    int complete;
    real mean_window;
    real mean_period;
    real expected_mean_window;
    real expected_mean_period;

    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("first_position=%d", first_position));
    void'($value$plusargs("windows=%d", windows));
    if (pattern == "five_in_six")
      five_in_six = 1'b1;
    else if (pattern == "every")
      five_in_six = 1'b0;
    else
      $fatal(1, "pattern takes five_in_six or every, not %s", pattern);
    if (windows < 2 || windows > MAX_WINDOWS)
      $fatal(1, "windows runs from 2 to %0d", MAX_WINDOWS);
    if (first_position < 0 || first_position > GROUP - 2)
      $fatal(1, "first_position runs from 0 to %0d", GROUP - 2);
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      measured_start[w] = -1;
      measured_last[w] = -1;
      measured_words[w] = 0;
      measured_sweep_first[w] = -1;
      measured_sweep[w] = 0;
      restarts[w] = 0;
      longest_words[w] = 0;
      index_errors[w] = 0;
    end

    if (five_in_six)
      $display("pattern: cr_valid low in pin cycles n with n mod 6 = 5, the first captured word at position %0d of its group of five",
               first_position);
    else
      $display("pattern: cr_valid high in every cycle");
    $display("clk %.3f ns, pclk %.3f ns, WINDOWS %0d", CLK_PERIOD_NS, PCLK_PERIOD_NS, windows);

    // resets
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // configuration
    apb_read(INFO, "INFO", data);
    if (data != 32'd5)
      fail_now($sformatf("INFO reads %0d, not 5", data));
    apb_write(WINDOWS, windows, "WINDOWS");
    apb_read(WINDOWS, "WINDOWS", data);
    if (data != 32'(windows))
      fail_now($sformatf("WINDOWS reads %0d after a write of %0d", data, windows));

    // start, then one marker on a valid cycle at the chosen position
    monitoring = 1'b1;
    apb_write(CONTROL, 32'd1, "CONTROL");
    apb_read(STATUS, "STATUS", data);
    if (data[1:0] != 2'b01)
      fail_now($sformatf("STATUS reads %h after START, BUSY not set alone", data));
    @(negedge clk);
    marker_cycle = edges + 20;
    if (five_in_six)
      marker_cycle += (GROUP + first_position - marker_cycle % GROUP) % GROUP;
    expect_windows();
    $display("frame marker in pin cycle %0d", marker_cycle);

    // wait for irq, with room for one slow window
    limit = expected_last[windows - 1] + SWEEP_CYCLES + 2 * (CAPTURE_WORDS * GROUP + SWEEP_CYCLES);
    while (irq !== 1'b1 && edges < limit)
      @(negedge clk);
    monitoring = 1'b0;

    // figures, up to the first window that never finished its capture
    complete = windows;
    for (int w = windows - 1; w >= 0; w--)
      if (measured_last[w] < 0 || measured_sweep_first[w] < 0)
        complete = w;
    if (complete < windows) begin
      $display("window %0d: no complete capture after %0d restarts, at most %0d words in a row",
               complete, restarts[complete], longest_words[complete]);
      failures.push_back($sformatf("window %0d never completed its capture: %0d restarts, at most %0d of %0d valid words",
                                   complete, restarts[complete], longest_words[complete], CAPTURE_WORDS));
    end
    for (int w = 0; w < complete; w++) begin
      longint capture;
      longint expected_capture;
      capture = measured_last[w] - measured_start[w] + 1;
      expected_capture = expected_last[w] - expected_start[w] + 1;
      $display("window %0d: first word in pin cycle %0d%s, capture %0d cycles, %0d valid words, %0d restarts, sweeps %0d cycles, window %0d cycles",
               w, measured_start[w], position(measured_start[w]), capture, measured_words[w], restarts[w],
               measured_sweep[w], capture + measured_sweep[w]);
      $display("window %0d expected: first word in pin cycle %0d%s, capture %0d cycles, 128 valid words, sweeps 512 cycles, window %0d cycles",
               w, expected_start[w], position(expected_start[w]), expected_capture, expected_capture + SWEEP_CYCLES);
      if (measured_start[w] != expected_start[w])
        failures.push_back($sformatf("window %0d began in pin cycle %0d, expected %0d", w, measured_start[w], expected_start[w]));
      if (measured_words[w] != CAPTURE_WORDS)
        failures.push_back($sformatf("window %0d captured %0d valid words, expected %0d", w, measured_words[w], CAPTURE_WORDS));
      if (index_errors[w] != 0)
        failures.push_back($sformatf("window %0d wrote %0d words out of index order", w, index_errors[w]));
      if (restarts[w] != 0)
        failures.push_back($sformatf("window %0d restarted its capture %0d times", w, restarts[w]));
      if (capture != expected_capture)
        failures.push_back($sformatf("window %0d capture took %0d cycles, expected %0d", w, capture, expected_capture));
      if (measured_sweep_first[w] != measured_last[w] + 1)
        failures.push_back($sformatf("window %0d sweeps began in pin cycle %0d, not right after the last word in %0d",
                                     w, measured_sweep_first[w], measured_last[w]));
      if (measured_sweep[w] != SWEEP_CYCLES)
        failures.push_back($sformatf("window %0d swept for %0d cycles, expected %0d", w, measured_sweep[w], SWEEP_CYCLES));
      if (capture + measured_sweep[w] != expected_capture + SWEEP_CYCLES)
        failures.push_back($sformatf("window %0d took %0d cycles, expected %0d", w, capture + measured_sweep[w],
                                     expected_capture + SWEEP_CYCLES));
    end
    if (irq !== 1'b1)
      failures.push_back($sformatf("irq did not rise within %0d cycles of the marker", limit - marker_cycle));

    // means over the windows, and from one capture start to the next
    if (failures.size() == 0) begin
      mean_window = 0.0;
      expected_mean_window = 0.0;
      for (int w = 0; w < windows; w++) begin
        mean_window += real'(measured_last[w] - measured_start[w] + 1 + measured_sweep[w]);
        expected_mean_window += real'(expected_last[w] - expected_start[w] + 1 + SWEEP_CYCLES);
      end
      mean_window /= windows;
      expected_mean_window /= windows;
      mean_period = real'(measured_start[windows - 1] - measured_start[0]) / (windows - 1);
      expected_mean_period = real'(expected_start[windows - 1] - expected_start[0]) / (windows - 1);
      for (int w = 0; w + 1 < windows; w++)
        $display("window %0d to %0d: capture starts %0d cycles apart, expected %0d",
                 w, w + 1, measured_start[w + 1] - measured_start[w], expected_start[w + 1] - expected_start[w]);
      $display("mean window %.2f cycles (%.1f ns), expected %.2f, the grade's 8 GBd figure %.1f cycles (%.1f ns)",
               mean_window, mean_window * CLK_PERIOD_NS, expected_mean_window,
               GRADE_WINDOW_CYCLES, GRADE_WINDOW_CYCLES * CLK_PERIOD_NS);
      $display("mean start-to-start %.2f cycles (%.1f ns), expected %.2f",
               mean_period, mean_period * CLK_PERIOD_NS, expected_mean_period);
      if (mean_window != expected_mean_window || mean_period != expected_mean_period)
        failures.push_back("mean window length differs from the expected one");
    end

    if (failures.size() != 0) begin
      foreach (failures[i])
        $display("failure: %s", failures[i]);
      fail_now(failures[0]);
    end
    $display("WINDOW-RATE PASS: %s, %0d windows", pattern, windows);
    $finish;
  end

endmodule
