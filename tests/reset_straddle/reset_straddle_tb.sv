`timescale 1ns/1ps

module reset_straddle_tb;

  // At 1 GHz pclk rises 0.3 ns after clk, so no clk edge lies within the
  // 0.1 ns on either side of a straddled pclk edge.
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_FIRST_EDGE_NS = 2.8;
  localparam real DRIVE_NS = 1.0;
  localparam real RESET_NS = 20.0;
  localparam real STRADDLE_NS = 0.1;
  localparam real SAMPLE_NS = 0.02;
  localparam real WATCHDOG_NS = 8000.0;
  localparam int COMMAND_CYCLES = 12;
  localparam int HUNG_CYCLES = 40;
  localparam int WINDOW_CYCLES = 640;
  localparam int NUM_ENGINES = `ifdef LPE_ENGINES `LPE_ENGINES `else 5 `endif;

  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] WINDOWS = 16'h000C;
  localparam logic [15:0] VICTIM_WORDS = 16'h0010;
  localparam logic [15:0] MEAN_SHIFT = 16'h0014;
  localparam logic [15:0] MARKER_COUNT = 16'h0018;
  localparam logic [15:0] ENGINE_PAIR = 16'h0040;

  localparam int OKAY = 0;
  localparam int SLVERR = 1;
  localparam int CUT = 2;
  localparam int HUNG = 3;

  localparam int MARKERS_BEFORE = 5;
  localparam int MARKERS_AFTER = 3;

  localparam logic [14:0] WRITTEN_WINDOWS = 15'd2;
  localparam logic [6:0]  WRITTEN_VICTIM_WORD0 = 7'd23;
  localparam logic [6:0]  WRITTEN_VICTIM_WORD1 = 7'd97;
  localparam logic [3:0]  WRITTEN_MEAN_SHIFT = 4'd9;
  localparam int          WRITTEN_ENGINE = 1;
  localparam logic [2:0]  WRITTEN_AGGRESSOR = 3'd6;
  localparam logic [2:0]  WRITTEN_VICTIM = 3'd3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n_met = 1'b0;
  logic rst_n_late = 1'b0;
  logic presetn_met = 1'b0;
  logic presetn_late = 1'b0;
  logic late_running = 1'b1;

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

  logic         late_irq;
  logic [31:0]  late_prdata;
  logic         late_pready;
  logic         late_pslverr;
  logic [15:0]  late_scan_out;

  // The two copies see the same inputs but for the reset pin under test,
  // which falls just before pclk edge E in met and just after it in late.
  // late is only a source of flop values at E, so its clocks stop after it.
  wire late_clk = clk & late_running;
  wire late_pclk = pclk & late_running;

  peace_lpe met (
    .clk        (clk),
    .rst_n      (rst_n_met),
    .cr_valid   (cr_valid),
    .cr_power   (cr_power),
    .cr_phase   (cr_phase),
    .frame_mark (frame_mark),
    .irq        (irq),
    .pclk       (pclk),
    .presetn    (presetn_met),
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

  peace_lpe late (
    .clk        (late_clk),
    .rst_n      (rst_n_late),
    .cr_valid   (cr_valid),
    .cr_power   (cr_power),
    .cr_phase   (cr_phase),
    .frame_mark (frame_mark),
    .irq        (late_irq),
    .pclk       (late_pclk),
    .presetn    (presetn_late),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (late_prdata),
    .pready     (late_pready),
    .pslverr    (late_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (late_scan_out)
  );

  // options
  string test_case = "rst_n_command";
  int    offset = 0;
  string subset = "none";
  int    choice = 0;
  real   clk_period_ns = 1.0;

  // clocks
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    // whole picoseconds for each half, so that 0.833 ns stays 0.833 ns
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  longint pclk_edges = 0;

  initial begin
    #(PCLK_FIRST_EDGE_NS);
    forever begin
      pclk_edges++;
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  function automatic real edge_time(input longint number);
    return PCLK_FIRST_EDGE_NS + (number - 1) * PCLK_PERIOD_NS;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // verdict
  string failures[$];

  task automatic fault(input string reason);
    if (failures.size() < 10)
      $display("failure: %s", reason);
    failures.push_back(reason);
  endtask

  task automatic fail_now(input string reason);
    fault(reason);
    end_run();
  endtask

  task automatic end_run();
    if (failures.size() != 0) begin
      $display("RESET-STRADDLE FAIL: %s", failures[0]);
      $fatal(1, "reset straddle check failed");
    end
    $display("RESET-STRADDLE PASS: %s, edge A+%0d, subset %s", test_case, offset, subset_name());
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail_now($sformatf("watchdog: the run did not end within %.0f ns", WATCHDOG_NS));
  end

  // pclk domain of met
  int presetn_falls = 0;
  int presetn_edges = 0;
  bit monitoring = 1'b0;

  always @(negedge presetn_met)
    presetn_falls++;

  always @(posedge pclk or negedge presetn_met) begin
    if (!presetn_met)
      presetn_edges <= 0;
    else if (presetn_edges < 3)
      presetn_edges <= presetn_edges + 1;
  end

  // bus rules, at every pclk edge of met
  always @(posedge pclk) begin
    if (monitoring) begin
      if ((^{pready, pslverr, prdata}) === 1'bx)
        fault($sformatf("pready %b, pslverr %b, prdata %h at pclk edge %0d", pready, pslverr, prdata, pclk_edges));
      if (!(psel && penable) || !pready) begin
        if (pready)
          fault($sformatf("pready high outside an access phase at pclk edge %0d", pclk_edges));
        if (pslverr)
          fault($sformatf("pslverr high outside a completing cycle at pclk edge %0d", pclk_edges));
        if (prdata != '0)
          fault($sformatf("prdata %h outside a completing read at pclk edge %0d", prdata, pclk_edges));
      end else if ((pslverr || pwrite) && prdata != '0) begin
        fault($sformatf("prdata %h in a write or PSLVERR completion at pclk edge %0d", prdata, pclk_edges));
      end
      if ((!presetn_met || presetn_edges < 2) && pready)
        fault($sformatf("pready high while the pclk domain is in reset, pclk edge %0d", pclk_edges));
    end
  end

  // apb master, sampling met's outputs at each pclk edge
  longint access_edge = 0;
  event   access_phase;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data, output int outcome,
                            output logic [31:0] read_data, output longint done_edge, output int cycles);
    int falls;
    @(posedge pclk);
    #(DRIVE_NS);
    falls = presetn_falls;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    outcome = CUT;
    read_data = '0;
    done_edge = 0;
    cycles = 0;
    @(posedge pclk);
    #(DRIVE_NS);
    if (presetn_falls == falls) begin
      penable = 1'b1;
      access_edge = pclk_edges + 1;
      ->access_phase;
      forever begin
        @(posedge pclk);
        if (presetn_falls != falls)
          break;
        cycles++;
        if (pready === 1'b1) begin
          outcome = pslverr ? SLVERR : OKAY;
          read_data = prdata;
          done_edge = pclk_edges;
          break;
        end
        if (cycles >= HUNG_CYCLES) begin
          outcome = HUNG;
          break;
        end
      end
      #(DRIVE_NS);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OKAY: return "OKAY";
      SLVERR: return "PSLVERR";
      CUT: return "ended by presetn";
      default: return "no pready";
    endcase
  endfunction

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input string name);
    int outcome;
    logic [31:0] ignored;
    longint done_edge;
    int cycles;
    apb_access(1'b1, address, data, outcome, ignored, done_edge, cycles);
    if (outcome != OKAY || cycles != 2)
      fail_now($sformatf("write of %h to %s: %s after %0d access cycles", data, name, outcome_name(outcome), cycles));
  endtask

  task automatic apb_read(input logic [15:0] address, input string name, output logic [31:0] data);
    int outcome;
    longint done_edge;
    int cycles;
    apb_access(1'b0, address, '0, outcome, data, done_edge, cycles);
    if (outcome != OKAY || cycles > 4)
      fail_now($sformatf("read of %s: %s after %0d access cycles", name, outcome_name(outcome), cycles));
  endtask

  // carrier-recovery bus and markers
  task automatic mark(input int count);
    repeat (count) begin
      @(negedge clk);
      frame_mark = 1'b1;
      @(negedge clk);
      frame_mark = 1'b0;
      repeat (2)
        @(negedge clk);
    end
  endtask

  // pclk flops of both copies, listed from the RTL at build time
  `include "pclk_flops.svh"

  logic [63:0] met_values [`pclk_flop_count];
  logic [63:0] late_values [`pclk_flop_count];
  logic [63:0] copy_mask [`pclk_flop_count];
  string       flop_names [`pclk_flop_count];
  int          flop_widths [`pclk_flop_count];
  event        sample_flops;
  event        copy_flops;

  // A variable may not be forced bit by bit in the standard, but Icarus
  // allows it, and it is the only way to copy single bits of an enum.
  `define pclk_flop(index, name) \
    initial begin \
      flop_names[index] = `"name`"; \
      flop_widths[index] = $bits(met.name); \
    end \
    always @(sample_flops) begin \
      met_values[index] = 64'(met.name); \
      late_values[index] = 64'(late.name); \
    end \
    if ($bits(met.name) == 1) begin : flop_``index \
      always @(copy_flops) \
        if (copy_mask[index][0]) begin \
          force met.name = late.name; \
          release met.name; \
        end \
    end else begin : flop_``index \
      for (genvar b = 0; b < $bits(met.name); b++) begin : copy_bit \
        always @(copy_flops) \
          if (copy_mask[index][b]) begin \
            force met.name[b] = late.name[b]; \
            release met.name[b]; \
          end \
      end \
    end

  `pclk_flop_list
  `undef pclk_flop

  initial begin
    for (int f = 0; f < `pclk_flop_count; f++)
      copy_mask[f] = '0;
    #0;
    for (int f = 0; f < `pclk_flop_count; f++)
      if (flop_widths[f] > 64)
        $fatal(1, "%s has %0d bits, more than the 64 that the copy handles", flop_names[f], flop_widths[f]);
  end

  function automatic string subset_name();
    if (subset == "single" || subset == "except" || subset == "random")
      return $sformatf("%s %0d", subset, choice);
    return subset;
  endfunction

  function automatic string bit_name(input int flop, input int position);
    if (flop_widths[flop] == 1)
      return flop_names[flop];
    return $sformatf("%s[%0d]", flop_names[flop], position);
  endfunction

  int differing_flop[$];
  int differing_bit[$];
  int copied_bits = 0;

  // Met's pin falls STRADDLE_NS before pclk edge E and late's STRADDLE_NS
  // after it. Just after E the chosen bits of met's pclk flops take late's
  // values, as if the reset had reached them one edge later. A stage that
  // the pin clears is not sampled at an edge, so one that changed before E
  // in met is never copied. The clk domain is not straddled.
  task automatic straddle(input longint straddled, input bit on_rst_n);
    logic [63:0] earlier [`pclk_flop_count];
    logic [63:0] expected [`pclk_flop_count];
    bit          cleared [`pclk_flop_count];
    string       text;
    int          seed;

    wait_until(edge_time(straddled) - STRADDLE_NS - SAMPLE_NS);
    ->sample_flops;
    wait_until(edge_time(straddled) - STRADDLE_NS);
    for (int f = 0; f < `pclk_flop_count; f++)
      earlier[f] = met_values[f];
    if (on_rst_n)
      rst_n_met = 1'b0;
    else
      presetn_met = 1'b0;

    wait_until(edge_time(straddled) - SAMPLE_NS);
    ->sample_flops;
    #(SAMPLE_NS / 2.0);
    text = "";
    for (int f = 0; f < `pclk_flop_count; f++) begin
      cleared[f] = met_values[f] != earlier[f];
      if (cleared[f])
        text = {text, " ", flop_names[f]};
    end
    if (text == "")
      text = " none";
    $display("cleared by the pin before the edge:%s", text);

    // differing bits just after the edge
    wait_until(edge_time(straddled) + SAMPLE_NS);
    ->sample_flops;
    #(SAMPLE_NS / 2.0);
    for (int f = 0; f < `pclk_flop_count; f++)
      if (!cleared[f])
        for (int b = 0; b < flop_widths[f]; b++)
          if (met_values[f][b] !== late_values[f][b]) begin
            differing_flop.push_back(f);
            differing_bit.push_back(b);
          end
    $display("flop bits differing at the edge: %0d", differing_flop.size());
    foreach (differing_flop[i])
      $display("  %s: met %b, late %b", bit_name(differing_flop[i], differing_bit[i]),
               met_values[differing_flop[i]][differing_bit[i]], late_values[differing_flop[i]][differing_bit[i]]);

    // subset
    seed = choice;
    foreach (differing_flop[i]) begin
      bit take;
      take = 1'b0;
      if (subset == "all")
        take = 1'b1;
      else if (subset == "single")
        take = i == choice;
      else if (subset == "except")
        take = i != choice;
      else if (subset == "random")
        take = $random(seed) & 1;
      if (take) begin
        copy_mask[differing_flop[i]][differing_bit[i]] = 1'b1;
        copied_bits++;
      end
    end
    if ((subset == "single" || subset == "except") && choice >= differing_flop.size())
      fail_now($sformatf("no differing flop bit %0d, only %0d differ", choice, differing_flop.size()));
    text = "";
    for (int f = 0; f < `pclk_flop_count; f++) begin
      expected[f] = (met_values[f] & ~copy_mask[f]) | (late_values[f] & copy_mask[f]);
      for (int b = 0; b < flop_widths[f]; b++)
        if (copy_mask[f][b])
          text = {text, " ", bit_name(f, b)};
    end
    if (text == "")
      text = " none";
    $display("copied from late:%s", text);
    ->copy_flops;

    #(SAMPLE_NS / 2.0);
    ->sample_flops;
    #(SAMPLE_NS / 2.0);
    for (int f = 0; f < `pclk_flop_count; f++) begin
      logic [63:0] width_mask;
      width_mask = flop_widths[f] == 64 ? '1 : (64'd1 << flop_widths[f]) - 64'd1;
      if ((met_values[f] & width_mask) !== (expected[f] & width_mask))
        fail_now($sformatf("%s holds %h after the copy, expected %h", flop_names[f], met_values[f], expected[f]));
    end

    wait_until(edge_time(straddled) + STRADDLE_NS);
    if (on_rst_n)
      rst_n_late = 1'b0;
    else
      presetn_late = 1'b0;
    #(STRADDLE_NS);
    late_running = 1'b0;

    wait_until(edge_time(straddled) - STRADDLE_NS + RESET_NS);
    if (on_rst_n)
      rst_n_met = 1'b1;
    else
      presetn_met = 1'b1;
  endtask

  // rst_n alone while a MARKER_COUNT read waits
  task automatic rst_n_command();
    int          outcome;
    logic [31:0] data;
    longint      done_edge;
    longint      straddled;
    int          cycles;
    int          polls;

    mark(MARKERS_BEFORE);
    repeat (8)
      @(negedge clk);

    fork
      apb_access(1'b0, MARKER_COUNT, '0, outcome, data, done_edge, cycles);
      begin
        @(access_phase);
        straddled = access_edge + offset;
        straddle(straddled, 1'b1);
      end
    join
    $display("waiting MARKER_COUNT read: %s at pclk edge E%+0d, data %0d", outcome_name(outcome), done_edge - straddled, data);

    // A run with a copy took the reset at E or one edge later, so it may
    // also end as if the pin had fallen just after E.
    case (outcome)
      OKAY: begin
        if (done_edge > straddled + 1 || (done_edge == straddled + 1 && copied_bits == 0))
          fault($sformatf("the MARKER_COUNT read that rst_n met completed with OKAY at edge E+%0d", done_edge - straddled));
        if (data != MARKERS_BEFORE)
          fault($sformatf("the MARKER_COUNT read that rst_n met returned %0d, expected %0d", data, MARKERS_BEFORE));
      end
      SLVERR: begin
        if (done_edge > straddled + 2)
          fault($sformatf("the MARKER_COUNT read that rst_n met ended with PSLVERR at edge E+%0d, later than E+2",
                          done_edge - straddled));
        if (copied_bits == 0 && straddled == access_edge && done_edge != access_edge + 1)
          fault("the MARKER_COUNT read was not refused for CLK_RESET in its second access cycle");
      end
      default: begin
        fault($sformatf("the MARKER_COUNT read that rst_n met hung: no pready in %0d pclk cycles", HUNG_CYCLES));
      end
    endcase

    // the clk domain out of reset as seen from pclk
    polls = 0;
    do begin
      apb_read(STATUS, "STATUS", data);
      polls++;
    end while (data[3] && polls < 8);
    if (data[3])
      fail_now($sformatf("STATUS.CLK_RESET still 1 after %0d reads", polls));

    // the next command
    mark(MARKERS_AFTER);
    repeat (8)
      @(negedge clk);
    apb_access(1'b0, MARKER_COUNT, '0, outcome, data, done_edge, cycles);
    $display("next MARKER_COUNT read: %s after %0d access cycles, data %0d", outcome_name(outcome), cycles, data);
    if (outcome == HUNG)
      fault($sformatf("the MARKER_COUNT read after the reset hung: no pready in %0d pclk cycles", HUNG_CYCLES));
    else if (outcome != OKAY)
      fault("the MARKER_COUNT read after the reset completed with PSLVERR");
    else if (cycles > COMMAND_CYCLES)
      fault($sformatf("the MARKER_COUNT read after the reset took %0d access cycles, allowed %0d", cycles,
                      COMMAND_CYCLES));
    else if (data != MARKERS_AFTER)
      fault($sformatf("the MARKER_COUNT read after the reset returned %0d, expected %0d", data, MARKERS_AFTER));
  endtask

  // configuration sampled by the clk side at an accepted START
  logic [3*NUM_ENGINES-1:0] written_aggressors;
  logic [3*NUM_ENGINES-1:0] written_victims;
  bit                       watching_start = 1'b0;
  int                       starts = 0;

  always @(posedge clk) begin
    if (watching_start && met.u_command.start === 1'b1) begin
      starts++;
      #(0.1);
      $display("START taken by the clk side at %.3f ns: WINDOWS %0d, VICTIM_WORDS %0d and %0d, MEAN_SHIFT %0d, aggressor lanes %h, victim lanes %h",
               $realtime, met.u_command.windows, met.u_command.victim_word0, met.u_command.victim_word1,
               met.u_command.mean_shift, met.u_command.aggressor_lanes, met.u_command.victim_lanes);
      if (met.u_command.windows !== WRITTEN_WINDOWS || met.u_command.victim_word0 !== WRITTEN_VICTIM_WORD0
          || met.u_command.victim_word1 !== WRITTEN_VICTIM_WORD1 || met.u_command.mean_shift !== WRITTEN_MEAN_SHIFT
          || met.u_command.aggressor_lanes !== written_aggressors || met.u_command.victim_lanes !== written_victims)
        fault($sformatf({"the clk side sampled WINDOWS %0d, VICTIM_WORDS %0d and %0d, MEAN_SHIFT %0d, lanes %h and %h, ",
                         "not the written %0d, %0d and %0d, %0d, %h and %h"},
                        met.u_command.windows, met.u_command.victim_word0, met.u_command.victim_word1,
                        met.u_command.mean_shift, met.u_command.aggressor_lanes, met.u_command.victim_lanes,
                        WRITTEN_WINDOWS, WRITTEN_VICTIM_WORD0, WRITTEN_VICTIM_WORD1, WRITTEN_MEAN_SHIFT,
                        written_aggressors, written_victims));
      if (met.u_sequencer.busy !== 1'b1)
        fault("BUSY did not rise at the START");
    end
  end

  // presetn alone while a START access waits to raise its request
  task automatic presetn_start();
    int          outcome;
    logic [31:0] data;
    longint      done_edge;
    longint      straddled;
    int          cycles;
    int          limit;

    for (int e = 0; e < NUM_ENGINES; e++) begin
      written_aggressors[3*e +: 3] = 3'((e + 1) % 8);
      written_victims[3*e +: 3] = 3'(e);
    end
    written_aggressors[3*WRITTEN_ENGINE +: 3] = WRITTEN_AGGRESSOR;
    written_victims[3*WRITTEN_ENGINE +: 3] = WRITTEN_VICTIM;
    apb_write(WINDOWS, 32'(WRITTEN_WINDOWS), "WINDOWS");
    apb_write(VICTIM_WORDS, {9'd0, WRITTEN_VICTIM_WORD1, 9'd0, WRITTEN_VICTIM_WORD0}, "VICTIM_WORDS");
    apb_write(MEAN_SHIFT, 32'(WRITTEN_MEAN_SHIFT), "MEAN_SHIFT");
    apb_write(ENGINE_PAIR + 16'(4 * WRITTEN_ENGINE), {25'd0, WRITTEN_VICTIM, 1'b0, WRITTEN_AGGRESSOR}, "ENGINE_PAIR");

    watching_start = 1'b1;
    fork
      apb_access(1'b1, CONTROL, 32'd1, outcome, data, done_edge, cycles);
      begin
        @(access_phase);
        straddled = access_edge + offset;
        straddle(straddled, 1'b0);
      end
    join
    $display("START access: %s", outcome_name(outcome));
    if (outcome != CUT)
      fault($sformatf("the START access completed with %s after presetn fell", outcome_name(outcome)));

    // first access after the release
    apb_read(STATUS, "STATUS", data);
    $display("STATUS after presetn: %h, START taken %0d times", data, starts);
    if (starts > 1)
      fault($sformatf("the clk side took the START %0d times", starts));
    if (data[0] !== (starts != 0))
      fault($sformatf("STATUS.BUSY reads %0d with the START taken %0d times", data[0], starts));
    if (starts == 0) begin
      if (met.u_sequencer.busy !== 1'b0)
        fault("BUSY rose without a START");
      return;
    end
    if (failures.size() != 0)
      return;

    // the run, started by a marker
    mark(1);
    limit = int'(WRITTEN_WINDOWS) * WINDOW_CYCLES + 64;
    for (int cycle = 0; cycle < limit && irq !== 1'b1; cycle++)
      @(negedge clk);
    if (irq !== 1'b1)
      fault($sformatf("irq did not rise within %0d clk cycles of the marker", limit));
    else
      $display("irq after the run of %0d windows", WRITTEN_WINDOWS);
  endtask

  // run
  initial begin
    logic [31:0] data;

    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("edge=%d", offset));
    void'($value$plusargs("subset=%s", subset));
    void'($value$plusargs("choice=%d", choice));
    if (test_case != "rst_n_command" && test_case != "presetn_start")
      $fatal(1, "case takes rst_n_command or presetn_start, not %s", test_case);
    if (subset != "none" && subset != "all" && subset != "single" && subset != "except" && subset != "random")
      $fatal(1, "subset takes none, all, single, except or random, not %s", subset);
    if (offset < 0 || offset > 8)
      $fatal(1, "edge runs from 0 to 8 pclk edges after the access edge");
    $display("%s: the pin falls %.1f ns before pclk edge E = access edge + %0d in met, %.1f ns after it in late, subset %s, clk %.3f ns",
             test_case, STRADDLE_NS, offset, STRADDLE_NS, subset_name(), clk_period_ns);

    // resets
    #(RESET_NS + 5.0);
    rst_n_met = 1'b1;
    rst_n_late = 1'b1;
    presetn_met = 1'b1;
    presetn_late = 1'b1;
    repeat (4)
      @(posedge pclk);
    monitoring = 1'b1;
    cr_valid = 1'b1;

    apb_read(INFO, "INFO", data);
    if (data != 32'(NUM_ENGINES))
      fail_now($sformatf("INFO reads %0d, the bench was built for %0d engines", data, NUM_ENGINES));

    if (test_case == "rst_n_command")
      rst_n_command();
    else
      presetn_start();
    repeat (2)
      @(posedge pclk);
    end_run();
  end

endmodule
