`timescale 1ns/1ps

module payload_copy_tb;

  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_PHASE_NS = 0.3;
  localparam real RESET_NS = 20.0;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int LOCAL_CYCLES = 2;
  localparam int COMMAND_CYCLES = 12;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int RUN_CYCLES = 640;
  localparam int NUM_ENGINES = `ifdef LPE_ENGINES `LPE_ENGINES `else 5 `endif;

  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] WINDOWS = 16'h000C;
  localparam logic [15:0] VICTIM_WORDS = 16'h0010;
  localparam logic [15:0] MEAN_SHIFT = 16'h0014;
  localparam logic [15:0] ENGINE_PAIR = 16'h0040;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_ABORTED = 32'h4;

  // field widths and legal ranges
  localparam int WINDOWS_WIDTH = 15;
  localparam int WINDOWS_LOW = 1;
  localparam int WINDOWS_HIGH = 32767;
  localparam int VICTIM_WORD_WIDTH = 7;
  localparam int VICTIM_WORD_LOW = 16;
  localparam int VICTIM_WORD_HIGH = 111;
  localparam int MEAN_SHIFT_WIDTH = 4;
  localparam int LANE_WIDTH = 3;

  localparam int RANDOM_CONFIGURATIONS = 6;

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
  real clk_period_ns = 1.0;
  bit  clk_running = 1'b1;

  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    // each half in whole picoseconds keeps 0.833 ns exact
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = clk_running;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // pclk edges from the payload load to the clk side's sample
  longint pclk_edges = 0;
  longint payload_edge = 0;
  longint sample_distance = 0;

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    if (dut.u_registers.access_start === 1'b1 && dut.u_registers.command_access === 1'b1)
      payload_edge = pclk_edges;
  end

  always @(posedge clk)
    if (dut.u_command.start === 1'b1)
      sample_distance = pclk_edges - payload_edge;

  // carrier-recovery words, valid in every cycle
  longint edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int symbol = 0; symbol < 8; symbol++) begin
        cr_power[64 * lane + 8 * symbol +: 8] = 8'(edges + 8 * lane + symbol);
        cr_phase[48 * lane + 6 * symbol +: 6] = 6'(edges - lane);
      end
    end
  end

  // verdict
  string failures[$];
  string step = "reset";

  task automatic fault(input string reason);
    if (failures.size() < 20)
      $display("failure: %s: %s", step, reason);
    failures.push_back($sformatf("%s: %s", step, reason));
  endtask

  task automatic fail_now(input string reason);
    fault(reason);
    $display("PAYLOAD-COPY FAIL: %s", failures[0]);
    $fatal(1, "payload copy check failed");
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail_now($sformatf("watchdog: the run did not end within %.0f ns", WATCHDOG_NS));
  end

  // apb
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int cycles);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : '0;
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
    pwrite <= 1'b0;
    paddr <= '0;
    pwdata <= '0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input string name,
                           input int most_cycles = LOCAL_CYCLES);
    logic [31:0] ignored;
    logic error;
    int cycles;
    apb_access(1'b1, address, data, ignored, error, cycles);
    if (error !== 1'b0)
      fail_now($sformatf("write of %h to %s completed with PSLVERR", data, name));
    if (most_cycles == LOCAL_CYCLES ? cycles != LOCAL_CYCLES : cycles > most_cycles)
      fault($sformatf("write of %h to %s took %0d access cycles", data, name, cycles));
  endtask

  task automatic apb_read(input logic [15:0] address, input string name, output logic [31:0] data);
    logic error;
    int cycles;
    apb_access(1'b0, address, '0, data, error, cycles);
    if (error !== 1'b0)
      fail_now($sformatf("read of %s completed with PSLVERR", name));
    if (cycles != LOCAL_CYCLES)
      fault($sformatf("read of %s took %0d access cycles", name, cycles));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] data;
    apb_read(STATUS, "STATUS", data);
    if (data !== expected)
      fault($sformatf("STATUS reads %h %s, expected %h", data, when, expected));
  endtask

  // configurations
  typedef struct packed {
    logic [14:0]              windows;
    logic [6:0]               victim_word0;
    logic [6:0]               victim_word1;
    logic [3:0]               mean_shift;
    logic [3*NUM_ENGINES-1:0] aggressors;
    logic [3*NUM_ENGINES-1:0] victims;
  } configuration_t;

  // Icarus selects no part of a struct member, so the lanes of one engine
  // go through a plain vector.
  function automatic logic [2:0] aggressor_of(input configuration_t c, input int e);
    logic [3*NUM_ENGINES-1:0] lanes;
    lanes = c.aggressors;
    return lanes[3*e +: 3];
  endfunction

  function automatic logic [2:0] victim_of(input configuration_t c, input int e);
    logic [3*NUM_ENGINES-1:0] lanes;
    lanes = c.victims;
    return lanes[3*e +: 3];
  endfunction

  function automatic configuration_t reset_configuration();
    configuration_t c;
    logic [3*NUM_ENGINES-1:0] aggressors;
    logic [3*NUM_ENGINES-1:0] victims;
    c.windows = 15'd1;
    c.victim_word0 = 7'd64;
    c.victim_word1 = 7'd64;
    c.mean_shift = 4'd4;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      aggressors[3*e +: 3] = 3'((e + 1) % 8);
      victims[3*e +: 3] = 3'(e);
    end
    c.aggressors = aggressors;
    c.victims = victims;
    return c;
  endfunction

  // Step j of 2 x width sets bit j alone for j below the width and clears
  // bit j - width alone above it. A value under the range also takes the low
  // bound's bits, and one over it drops the bits that the high bound lacks,
  // which keeps the victim words within 16 to 111.
  function automatic int walking(input int width, input int low, input int high, input int position);
    int j;
    int value;
    j = position % (2 * width);
    if (j < width) begin
      value = 1 << j;
      if (value < low)
        value = value | low;
    end else begin
      value = ((1 << width) - 1) & ~(1 << (j - width));
      if (value > high)
        value = value & high;
    end
    return value;
  endfunction

  // The victim words step from different offsets, and so do the engines'
  // aggressor lanes and their victim lanes, so that a copy into the wrong
  // field of the same kind shows.
  function automatic configuration_t walking_configuration(input int k);
    configuration_t c;
    logic [3*NUM_ENGINES-1:0] aggressors;
    logic [3*NUM_ENGINES-1:0] victims;
    c.windows = 15'(walking(WINDOWS_WIDTH, WINDOWS_LOW, WINDOWS_HIGH, k));
    c.victim_word0 = 7'(walking(VICTIM_WORD_WIDTH, VICTIM_WORD_LOW, VICTIM_WORD_HIGH, k));
    c.victim_word1 = 7'(walking(VICTIM_WORD_WIDTH, VICTIM_WORD_LOW, VICTIM_WORD_HIGH, k + 5));
    c.mean_shift = 4'(walking(MEAN_SHIFT_WIDTH, 0, 15, k));
    for (int e = 0; e < NUM_ENGINES; e++) begin
      aggressors[3*e +: 3] = 3'(walking(LANE_WIDTH, 0, 7, k + e));
      victims[3*e +: 3] = 3'(walking(LANE_WIDTH, 0, 7, k + e + 3));
    end
    c.aggressors = aggressors;
    c.victims = victims;
    return c;
  endfunction

  int seed = 1;

  function automatic int draw(input int low, input int high);
    return low + int'($unsigned($random(seed)) % (high - low + 1));
  endfunction

  function automatic configuration_t random_configuration();
    configuration_t c;
    logic [3*NUM_ENGINES-1:0] aggressors;
    logic [3*NUM_ENGINES-1:0] victims;
    c.windows = 15'(draw(WINDOWS_LOW, WINDOWS_HIGH));
    c.victim_word0 = 7'(draw(VICTIM_WORD_LOW, VICTIM_WORD_HIGH));
    c.victim_word1 = 7'(draw(VICTIM_WORD_LOW, VICTIM_WORD_HIGH));
    c.mean_shift = 4'(draw(0, 15));
    for (int e = 0; e < NUM_ENGINES; e++) begin
      aggressors[3*e +: 3] = 3'(draw(0, 7));
      victims[3*e +: 3] = 3'(draw(0, 7));
    end
    c.aggressors = aggressors;
    c.victims = victims;
    return c;
  endfunction

  function automatic string describe(input configuration_t c);
    string text;
    text = $sformatf("WINDOWS %0d, VICTIM_WORD0 %0d, VICTIM_WORD1 %0d, MEAN_SHIFT %0d, pairs", c.windows,
                     c.victim_word0, c.victim_word1, c.mean_shift);
    for (int e = 0; e < NUM_ENGINES; e++)
      text = {text, $sformatf(" %0d/%0d", aggressor_of(c, e), victim_of(c, e))};
    return text;
  endfunction

  // bits of each field that the compared configurations set and cleared
  logic [14:0]              windows_set = '0;
  logic [14:0]              windows_cleared = '0;
  logic [6:0]               victim_word0_set = '0;
  logic [6:0]               victim_word0_cleared = '0;
  logic [6:0]               victim_word1_set = '0;
  logic [6:0]               victim_word1_cleared = '0;
  logic [3:0]               mean_shift_set = '0;
  logic [3:0]               mean_shift_cleared = '0;
  logic [3*NUM_ENGINES-1:0] aggressors_set = '0;
  logic [3*NUM_ENGINES-1:0] aggressors_cleared = '0;
  logic [3*NUM_ENGINES-1:0] victims_set = '0;
  logic [3*NUM_ENGINES-1:0] victims_cleared = '0;

  task automatic tally(input configuration_t c);
    windows_set |= c.windows;
    windows_cleared |= ~c.windows;
    victim_word0_set |= c.victim_word0;
    victim_word0_cleared |= ~c.victim_word0;
    victim_word1_set |= c.victim_word1;
    victim_word1_cleared |= ~c.victim_word1;
    mean_shift_set |= c.mean_shift;
    mean_shift_cleared |= ~c.mean_shift;
    aggressors_set |= c.aggressors;
    aggressors_cleared |= ~c.aggressors;
    victims_set |= c.victims;
    victims_cleared |= ~c.victims;
  endtask

  task automatic write_configuration(input configuration_t c);
    apb_write(WINDOWS, 32'(c.windows), "WINDOWS");
    apb_write(VICTIM_WORDS, {9'd0, c.victim_word1, 9'd0, c.victim_word0}, "VICTIM_WORDS");
    apb_write(MEAN_SHIFT, 32'(c.mean_shift), "MEAN_SHIFT");
    for (int e = 0; e < NUM_ENGINES; e++)
      apb_write(ENGINE_PAIR + 16'(4 * e), {25'd0, victim_of(c, e), 1'b0, aggressor_of(c, e)},
                $sformatf("ENGINE_PAIR[%0d]", e));
  endtask

  task automatic read_configuration(input configuration_t c);
    logic [31:0] data;
    logic [31:0] expected;
    apb_read(WINDOWS, "WINDOWS", data);
    if (data !== 32'(c.windows))
      fault($sformatf("WINDOWS reads %0d, written %0d", data, c.windows));
    apb_read(VICTIM_WORDS, "VICTIM_WORDS", data);
    expected = {9'd0, c.victim_word1, 9'd0, c.victim_word0};
    if (data !== expected)
      fault($sformatf("VICTIM_WORDS reads %h, written %h", data, expected));
    apb_read(MEAN_SHIFT, "MEAN_SHIFT", data);
    if (data !== 32'(c.mean_shift))
      fault($sformatf("MEAN_SHIFT reads %0d, written %0d", data, c.mean_shift));
    for (int e = 0; e < NUM_ENGINES; e++) begin
      apb_read(ENGINE_PAIR + 16'(4 * e), $sformatf("ENGINE_PAIR[%0d]", e), data);
      expected = {25'd0, victim_of(c, e), 1'b0, aggressor_of(c, e)};
      if (data !== expected)
        fault($sformatf("ENGINE_PAIR[%0d] reads %h, written %h", e, data, expected));
    end
  endtask

  // the clk side's own copy, taken at an accepted START
  task automatic compare_sampled(input configuration_t c, input string when);
    if (dut.u_command.windows !== c.windows)
      fault($sformatf("the clk side holds WINDOWS %0d %s, expected %0d", dut.u_command.windows, when, c.windows));
    if (dut.u_command.victim_word0 !== c.victim_word0)
      fault($sformatf("the clk side holds VICTIM_WORD0 %0d %s, expected %0d", dut.u_command.victim_word0, when,
                      c.victim_word0));
    if (dut.u_command.victim_word1 !== c.victim_word1)
      fault($sformatf("the clk side holds VICTIM_WORD1 %0d %s, expected %0d", dut.u_command.victim_word1, when,
                      c.victim_word1));
    if (dut.u_command.mean_shift !== c.mean_shift)
      fault($sformatf("the clk side holds MEAN_SHIFT %0d %s, expected %0d", dut.u_command.mean_shift, when,
                      c.mean_shift));
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (dut.u_command.aggressor_lanes[3*e +: 3] !== aggressor_of(c, e))
        fault($sformatf("the clk side holds aggressor lane %0d for engine %0d %s, expected %0d",
                        dut.u_command.aggressor_lanes[3*e +: 3], e, when, aggressor_of(c, e)));
      if (dut.u_command.victim_lanes[3*e +: 3] !== victim_of(c, e))
        fault($sformatf("the clk side holds victim lane %0d for engine %0d %s, expected %0d",
                        dut.u_command.victim_lanes[3*e +: 3], e, when, victim_of(c, e)));
    end
  endtask

  // A START with a stop holds clk low from before the access until stop
  // pclk cycles after the request rises, which the interface allows outside
  // a reset. While clk runs, the clk side takes the payload between the
  // first and second pclk edge after its load. A payload bit that flips at
  // every pclk edge between loads, as it does when a flop's inverted output
  // also feeds its hold path, shows only when a stop moves the sample by an
  // odd number of pclk cycles.
  int starts = 0;
  int even_samples = 0;

  task automatic start(input configuration_t c, input int stop = 0);
    sample_distance = -1;
    if (stop == 0) begin
      apb_write(CONTROL, 32'd1, "CONTROL", COMMAND_CYCLES);
    end else begin
      clk_running = 1'b0;
      fork
        apb_write(CONTROL, 32'd1, "CONTROL", COMMAND_CYCLES + stop);
        begin
          @(posedge dut.u_registers.command_request);
          repeat (stop)
            @(posedge pclk);
          #(1.0);
          clk_running = 1'b1;
        end
      join
    end
    starts++;
    if (sample_distance < 0)
      fault("the START completed without the clk side taking it");
    else if (sample_distance % 2 == 0)
      even_samples++;
    $display("%s: clk held low until %0d pclk edges after the request, payload taken %0d pclk edges after its load",
             step, stop, sample_distance);
    compare_sampled(c, "after START");
    tally(c);
    expect_status(STATUS_BUSY, "after START");
  endtask

  // rst_n alone ends a run that waits for its marker
  task automatic clk_reset_alone();
    @(posedge pclk);
    #(1.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    if (irq !== 1'b0)
      fault("irq high after rst_n");
    compare_sampled(reset_configuration(), "after rst_n");

    // CLK_RESET reads 1 until the second pclk edge after the release
    repeat (2)
      @(posedge pclk);
    expect_status(STATUS_ABORTED, "after rst_n ended a run");
    apb_write(STATUS, STATUS_ABORTED, "STATUS");
    expect_status(32'h0, "after the ABORTED clear");
  endtask

  // one run of one window, from a marker to DONE and its clear
  task automatic finish_run();
    int cycles;
    @(negedge clk);
    frame_mark = 1'b1;
    @(negedge clk);
    frame_mark = 1'b0;
    cycles = 0;
    while (irq !== 1'b1 && cycles < RUN_CYCLES + 64) begin
      @(negedge clk);
      cycles++;
    end
    if (irq !== 1'b1)
      fail_now($sformatf("irq did not rise within %0d clk cycles of the marker", cycles));
    $display("%s: irq %0d clk cycles after the marker", step, cycles);
    repeat (3)
      @(posedge pclk);
    expect_status(STATUS_DONE, "after irq");
    apb_write(STATUS, STATUS_DONE, "STATUS", COMMAND_CYCLES);
    if (irq !== 1'b0)
      fault("irq still high after the DONE clear");
    expect_status(32'h0, "after the DONE clear");
  endtask

  task automatic configure_and_start(input configuration_t c, input int stop);
    $display("%s: %s", step, describe(c));
    write_configuration(c);
    read_configuration(c);
    start(c, stop);
  endtask

  // run
  initial begin
    logic [31:0] data;
    int walking_steps;
    configuration_t c;
    configuration_t running;

    void'($value$plusargs("seed=%d", seed));
    $display("clk %.3f ns, pclk %.3f ns, %0d engines", clk_period_ns, PCLK_PERIOD_NS, NUM_ENGINES);

    // resets
    #(RESET_NS + 5.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4)
      @(posedge pclk);
    cr_valid = 1'b1;

    step = "INFO";
    apb_read(INFO, "INFO", data);
    if (data != 32'(NUM_ENGINES))
      fail_now($sformatf("INFO reads %0d, the bench was built for %0d engines", data, NUM_ENGINES));
    step = "reset values";
    read_configuration(reset_configuration());

    // walking ones and zeros, the run of one window taken to DONE
    walking_steps = 2 * WINDOWS_WIDTH;
    for (int k = 0; k < walking_steps; k++) begin
      step = $sformatf("walking %0d", k);
      c = walking_configuration(k);
      configure_and_start(c, k % 3);
      if (c.windows == 15'd1)
        finish_run();
      else
        clk_reset_alone();
    end

    // random configurations
    for (int k = 0; k < RANDOM_CONFIGURATIONS; k++) begin
      step = $sformatf("random %0d", k);
      configure_and_start(random_configuration(), k % 3);
      clk_reset_alone();
    end

    // presetn alone under a run that waits for its marker
    step = "presetn";
    running = walking_configuration(3);
    configure_and_start(running, 0);
    @(posedge pclk);
    #(1.0);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    expect_status(STATUS_BUSY, "after presetn alone");
    compare_sampled(running, "after presetn alone");
    read_configuration(reset_configuration());
    clk_reset_alone();

    step = "START after presetn";
    $display("%s: reset values", step);
    start(reset_configuration());
    clk_reset_alone();

    // every bit of every field both ways
    step = "walk";
    if (windows_set !== '1 || windows_cleared !== '1 || victim_word0_set !== '1 || victim_word0_cleared !== '1
        || victim_word1_set !== '1 || victim_word1_cleared !== '1 || mean_shift_set !== '1
        || mean_shift_cleared !== '1 || aggressors_set !== '1 || aggressors_cleared !== '1 || victims_set !== '1
        || victims_cleared !== '1)
      fault("the configurations did not set and clear every bit of every field");
    if (even_samples == 0 || even_samples == starts)
      fault($sformatf("%0d of %0d STARTs took the payload an even number of pclk edges after its load",
                      even_samples, starts));

    if (failures.size() != 0) begin
      $display("failures: %0d", failures.size());
      $display("PAYLOAD-COPY FAIL: %s", failures[0]);
      $fatal(1, "payload copy check failed");
    end
    $display("PAYLOAD-COPY PASS: %0d STARTs compared, %0d taken an even number of pclk edges after the load, %s",
             starts, even_samples, $sformatf("%0d engines, clk %.3f ns", NUM_ENGINES, clk_period_ns));
    $finish;
  end

endmodule
