module peace_lpe_tb;

  localparam int OPS_DEPTH = 32768;
  localparam int STREAM_DEPTH = 65536;
  localparam int POOL_DEPTH = 1024;
  localparam int SCAN_CHAINS = 16;

  localparam logic [7:0] OP_BEGIN = 8'h01;
  localparam logic [7:0] OP_END = 8'h02;
  localparam logic [7:0] OP_NOTE = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_READ_ONE_OF = 8'h12;
  localparam logic [7:0] OP_ENTRY = 8'h13;
  localparam logic [7:0] OP_STREAM = 8'h20;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h21;
  localparam logic [7:0] OP_WAIT_IRQ = 8'h22;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h23;
  localparam logic [7:0] OP_IDLE = 8'h24;
  localparam logic [7:0] OP_RESET = 8'h30;
  localparam logic [7:0] OP_RESET_DURING = 8'h31;
  localparam logic [7:0] OP_SKIP_IF = 8'h40;
  localparam logic [7:0] OP_LOOP = 8'h41;
  localparam logic [7:0] OP_FIGURE = 8'h50;
  localparam logic [7:0] OP_PAIRS_BEGIN = 8'h51;
  localparam logic [7:0] OP_WORKLOAD_MARK = 8'h52;

  // access flags
  localparam int F_SLVERR = 0;
  localparam int F_EITHER = 1;
  localparam int F_COMMAND = 2;
  localparam int F_CUT_OK = 3;
  localparam int F_BEFORE_IRQ = 4;
  localparam int F_EXIT_ON_OKAY = 5;
  localparam int F_CLK_RESET = 6;
  localparam int F_RESET_OVERLAP = 7;
  localparam int F_SAVE = 8;
  localparam int F_AFTER_RESET = 9;
  localparam int F_MONOTONIC = 10;
  localparam int F_RECORD = 11;
  localparam int F_START_ENTRY = 12;

  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] RECORD_MARKERS = 16'h0020;
  localparam logic [15:0] BIN_BASE = 16'h1000;

  localparam int OKAY = 0;
  localparam int SLVERR = 1;
  localparam int CUT = 2;

  // tri-state expectation after a reset
  localparam int EXPECT_0 = 0;
  localparam int EXPECT_1 = 1;
  localparam int EXPECT_ANY = 2;

  logic clk;
  logic pclk;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic cr_valid = 1'b0;
  logic [511:0] cr_power = '0;
  logic [383:0] cr_phase = '0;
  logic frame_mark = 1'b0;
  logic irq;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  peace_lpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .cr_valid(cr_valid),
    .cr_power(cr_power),
    .cr_phase(cr_phase),
    .frame_mark(frame_mark),
    .irq(irq),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [127:0] ops [0:OPS_DEPTH-1];
  logic [15:0] stream_memory [0:STREAM_DEPTH-1];
  logic [895:0] pool [0:POOL_DEPTH-1];

  string test_name;
  string cases_folder;
  int errors = 0;
  int pc = 0;
  int section = 0;

  // clocks
  real clk_period_ns = 1.0;
  real pclk_phase_ns = 1.3;
  longint clk_cycle = 0;
  longint pclk_count = 0;
  realtime last_drive_time = -1.0;
  event pclk_drive;
  event pclk_strobe;
  event access_phase;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) clk_cycle = clk_cycle + 1;

  // pclk runs at 5 ns with its edges 0.3 ns after those of clk at 1 ns, so
  // no clock, reset or stimulus edge of the bench ever meets a pclk edge.
  initial begin
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    pclk = 1'b0;
    #(pclk_phase_ns + 2.3);
    forever begin
      ->pclk_strobe;
      #0.2;
      pclk = 1'b1;
      pclk_count = pclk_count + 1;
      #1.0;
      last_drive_time = $realtime;
      ->pclk_drive;
      #1.5;
      pclk = 1'b0;
      #2.3;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL: %s: op %0d, section %0d, %0.3f ns: %s", test_name, pc - 1, section, $realtime, message);
    $error("%s", message);
  endtask

  // reset tracking
  bit monitor_on = 1'b0;
  int presetn_falls = 0;
  int presetn_edges = 0;
  int rst_low_cycles = 0;

  always @(negedge presetn) presetn_falls = presetn_falls + 1;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) presetn_edges <= 0;
    else if (presetn_edges < 3) presetn_edges <= presetn_edges + 1;
  end

  function automatic bit pclk_in_reset();
    return !presetn || presetn_edges < 2;
  endfunction

  // apb bus monitor
  always @(pclk_strobe) begin
    if (monitor_on) begin
      if (!(psel && penable) || !pready) begin
        if (pready) fail("pready high outside an access phase");
        if (pslverr) fail("pslverr high outside a completing cycle");
        if (prdata != 32'h0) fail($sformatf("prdata %08h outside a completing read", prdata));
      end
      else if (pslverr || pwrite) begin
        if (prdata != 32'h0) fail($sformatf("prdata %08h in a write or PSLVERR completion", prdata));
      end
      if (pclk_in_reset() && pready) fail("pready high while the pclk domain is in reset");
    end
  end

  // irq monitor
  bit run_armed = 1'b0;
  bit clear_in_flight = 1'b0;
  bit irq_previous = 1'b0;
  int irq_rises = 0;
  longint irq_rise_cycle = 0;
  realtime irq_rise_time = 0.0;

  always @(negedge rst_n) run_armed = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) rst_low_cycles = rst_low_cycles + 1;
    else rst_low_cycles = 0;
    if (monitor_on) begin
      if (irq !== 1'b0 && irq !== 1'b1) fail("irq unknown");
      if (irq && !irq_previous) begin
        if (!run_armed) fail("irq rose with no run started");
        run_armed = 1'b0;
        irq_rises = irq_rises + 1;
        irq_rise_cycle = clk_cycle;
        irq_rise_time = $realtime;
      end
      if (!irq && irq_previous && !clear_in_flight && rst_n) fail("irq fell with no DONE clear and no rst_n");
      if (irq && rst_low_cycles >= 3) fail("irq high while rst_n is low");
    end
    irq_previous = irq;
  end

  // apb master
  longint setup_edge = 0;
  longint access_edge = 0;
  longint done_edge = 0;
  bit access_met_reset = 1'b0;

  task automatic next_drive_point();
    @(pclk_drive);
  endtask

  task automatic wait_drive_point();
    if ($realtime != last_drive_time) @(pclk_drive);
  endtask

  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output int outcome, output logic [31:0] rdata, output int cycles);
    int falls;
    wait_drive_point();
    while (!presetn) next_drive_point();
    falls = presetn_falls;
    if (write && address == STATUS && wdata[1]) clear_in_flight = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    setup_edge = pclk_count + 1;
    outcome = CUT;
    rdata = 32'h0;
    cycles = 0;
    access_met_reset = 1'b0;
    next_drive_point();
    if (presetn_falls == falls) begin
      penable = 1'b1;
      access_edge = pclk_count + 1;
      ->access_phase;
      forever begin
        @(pclk_strobe);
        if (presetn_falls != falls) break;
        if (pclk_in_reset()) access_met_reset = 1'b1;
        cycles = cycles + 1;
        if (pready) begin
          outcome = pslverr ? SLVERR : OKAY;
          rdata = prdata;
          done_edge = pclk_count + 1;
          break;
        end
        if (cycles >= 64) begin
          fail($sformatf("no pready within 64 cycles, address %04h", address));
          break;
        end
        next_drive_point();
      end
      next_drive_point();
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    if (outcome != CUT) clear_in_flight = 1'b0;
  endtask

  // stimulus streams
  bit stream_active = 1'b0;
  longint stream_start_cycle = 0;
  int stream_position = -1;

  task automatic drive_entry(input int index);
    logic [15:0] entry;
    logic [895:0] word;
    entry = stream_memory[index];
    word = pool[entry[9:0]];
    cr_power = word[511:0];
    cr_phase = word[895:512];
    cr_valid = entry[12];
    frame_mark = entry[13];
    rst_n = !entry[14];
    presetn = !entry[15];
  endtask

  task automatic run_stream(input int first, input int count, input bit at_access);
    if (at_access) @(access_phase);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (i == 0) stream_start_cycle = clk_cycle + 1;
      drive_entry(first + i);
      stream_position = i;
    end
    @(negedge clk);
    cr_valid = 1'b0;
    frame_mark = 1'b0;
    stream_active = 1'b0;
  endtask

  // expectations left by a reset that met an access
  int expect_busy = EXPECT_0;
  int expect_done = EXPECT_0;
  int expect_aborted = EXPECT_0;

  function automatic bit agrees(input int expectation, input logic value);
    return expectation == EXPECT_ANY || value == expectation[0];
  endfunction

  // interpreter state
  logic [31:0] saved = '0;
  int variant = 0;
  int last_match = 0;
  bit loop_exit = 1'b0;
  int start_done_entry = -1;
  longint slot_cycles [0:3];
  int engine_checked [0:15];
  bit engine_bad [0:15];
  int engines = 0;

  function automatic bit is_bin(input logic [15:0] address);
    return address >= BIN_BASE && address < BIN_BASE + 16'h0400 * engines;
  endfunction

  task automatic check_response(input string what, input int outcome, input int cycles, input logic [15:0] flags);
    if (outcome == CUT) begin
      if (!flags[F_CUT_OK]) fail($sformatf("%s ended by presetn", what));
      return;
    end
    if (!flags[F_EITHER] && outcome != (flags[F_SLVERR] ? SLVERR : OKAY))
      fail($sformatf("%s completed with %s, expected %s", what, outcome == OKAY ? "OKAY" : "PSLVERR",
                     flags[F_SLVERR] ? "PSLVERR" : "OKAY"));
    // STATUS.CLK_RESET was 1 when the access phase began
    if (flags[F_CLK_RESET]) begin
      if (outcome != SLVERR || cycles != 2) fail($sformatf("%s not refused for CLK_RESET in its second cycle", what));
      return;
    end
    // an access phase that began while the pclk domain was still in reset
    // completes normally afterwards, a cycle or two later than usual
    if (flags[F_RESET_OVERLAP] || access_met_reset) begin
      if (cycles > (flags[F_COMMAND] ? 14 : 4)) fail($sformatf("%s took %0d access cycles after a reset", what, cycles));
    end
    else if (flags[F_COMMAND]) begin
      if (cycles < 2 || cycles > 12) fail($sformatf("%s (command) took %0d access cycles, allowed 2 to 12", what, cycles));
    end
    else if (cycles != 2) fail($sformatf("%s (local) took %0d access cycles, expected 2", what, cycles));
  endtask

  task automatic after_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input int outcome, input logic [31:0] rdata, input logic [15:0] flags, input int rises);
    if (flags[F_BEFORE_IRQ] && irq_rises != rises)
      fail("the run ended before this access completed, so the case's timing does not hold");
    if (outcome == OKAY && flags[F_EXIT_ON_OKAY]) loop_exit = 1'b1;
    if (outcome == OKAY && write && address == CONTROL && data[0]) begin
      if (run_armed) fail("START accepted while a run was active");
      run_armed = 1'b1;
    end
    if (outcome == OKAY && write && address == STATUS && data[1]) begin
      if (run_armed) fail("DONE clear accepted while a run was active");
      if (irq) fail("irq still high after an accepted DONE clear");
    end
    if (outcome == OKAY && !write && address == STATUS && rdata[0]) run_armed = 1'b1;
  endtask

  task automatic do_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                           input logic [31:0] mask, input logic [15:0] flags, input logic [31:0] extra);
    int outcome;
    int cycles;
    int rises;
    logic [31:0] rdata;
    string what;
    what = $sformatf("%s %04h", write ? "write" : "read", address);
    rises = irq_rises;
    apb_transfer(write, address, write ? data : 32'h0, outcome, rdata, cycles);
    check_response(what, outcome, cycles, flags);
    if (flags[F_START_ENTRY]) begin
      start_done_entry = stream_position;
      if (stream_position >= int'(extra))
        fail($sformatf("START completed at stream entry %0d, not before entry %0d", stream_position, extra));
    end
    if (!write && outcome == OKAY) begin
      if ((rdata & mask) != (data & mask))
        fail($sformatf("%s returned %08h, expected %08h under mask %08h", what, rdata, data, mask));
      if (flags[F_SAVE]) saved = rdata;
      if (flags[F_AFTER_RESET]) begin
        if (!agrees(expect_busy, rdata[0])) fail($sformatf("STATUS.BUSY %0d after the reset", rdata[0]));
        if (!agrees(expect_done, rdata[1])) fail($sformatf("STATUS.DONE %0d after the reset", rdata[1]));
        if (!agrees(expect_aborted, rdata[2])) fail($sformatf("STATUS.ABORTED %0d after the reset", rdata[2]));
        if (rdata[3]) fail("STATUS.CLK_RESET still 1 in the first access after the reset");
        if (rdata[1] != irq) fail($sformatf("STATUS.DONE %0d but irq %0d", rdata[1], irq));
      end
    end
    if (is_bin(address) && !write && !flags[F_SLVERR] && !flags[F_EITHER]) begin
      int engine = (int'(address) - int'(BIN_BASE)) / 1024;
      engine_checked[engine] = engine_checked[engine] + 1;
      if (outcome != OKAY || rdata != data) engine_bad[engine] = 1'b1;
    end
    after_access(write, address, data, outcome, rdata, flags, rises);
  endtask

  task automatic read_one_of(input logic [15:0] address, input int count, input logic [15:0] flags,
                             input logic [31:0] extra);
    int outcome;
    int cycles;
    int falls;
    int found;
    logic [31:0] rdata;
    logic [31:0] markers;
    bit markers_known;
    logic [127:0] entry;
    rdata = '0;
    apb_transfer(1'b0, address, 32'h0, outcome, rdata, cycles);
    falls = presetn_falls;
    if (outcome == CUT) begin
      if (!flags[F_CUT_OK]) fail($sformatf("read %04h ended by presetn", address));
      return;
    end
    if (outcome == SLVERR) begin
      if (!flags[F_EITHER]) fail($sformatf("read %04h completed with PSLVERR", address));
      return;
    end
    check_response($sformatf("read %04h", address), outcome, cycles, flags);

    // a RECORD snapshot is its value together with the RECORD_MARKERS it loads
    markers_known = 1'b0;
    markers = '0;
    if (flags[F_RECORD]) begin
      apb_transfer(1'b0, RECORD_MARKERS, 32'h0, outcome, markers, cycles);
      if (outcome != CUT) check_response("read RECORD_MARKERS", outcome, cycles, 16'h0);
      if (outcome != CUT && presetn_falls != falls) begin
        if (markers != 32'h0) fail($sformatf("RECORD_MARKERS %08h after presetn, expected 0", markers));
      end
      else if (outcome == OKAY) markers_known = 1'b1;
    end

    found = -1;
    for (int i = 0; i < count; i++) begin
      entry = ops[pc + i];
      if (found < 0 && (rdata & entry[31:0]) == (entry[63:32] & entry[31:0])
          && (!markers_known || entry[80] || markers == {16'h0, entry[79:64]})) found = i;
    end
    if (found < 0) begin
      fail($sformatf("read %04h returned %08h (RECORD_MARKERS %0d), which is none of the %0d allowed values",
                     address, rdata, markers, count));
      return;
    end
    if (flags[F_MONOTONIC] && found < last_match)
      fail($sformatf("read %04h returned %08h, an earlier value than the last read", address, rdata));
    if (flags[F_START_ENTRY] && found != 0 && start_done_entry >= 0 && start_done_entry < int'(extra))
      fail("the capture did not start at the first marker after the START completed");
    last_match = found;
    variant = found;
  endtask

  task automatic pulse_resets(input bit use_rst, input bit use_presetn, input realtime length);
    if (use_rst) rst_n = 1'b0;
    if (use_presetn) presetn = 1'b0;
    #(length);
    if (use_rst) rst_n = 1'b1;
    if (use_presetn) presetn = 1'b1;
  endtask

  task automatic first_cycle_after_release();
    @(posedge pclk);
    next_drive_point();
  endtask

  // a reset of the minimum length meets one access
  task automatic reset_during(input logic [15:0] flags, input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] delay_ps);
    bit use_rst;
    bit use_presetn;
    int command;
    int outcome;
    int cycles;
    int effect;
    logic [31:0] rdata;
    longint fall_edge;
    bit completed_before;
    string timeline;
    use_rst = flags[0];
    use_presetn = flags[1];
    command = int'(flags[3:2]);
    wait_drive_point();
    fall_edge = 0;
    fork
      begin
        case (command)
          0: apb_transfer(1'b1, CONTROL, 32'h1, outcome, rdata, cycles);
          1: apb_transfer(1'b0, address, 32'h0, outcome, rdata, cycles);
          2: apb_transfer(1'b1, STATUS, 32'h2, outcome, rdata, cycles);
          default: apb_transfer(1'b1, STATUS, 32'h4, outcome, rdata, cycles);
        endcase
      end
      begin
        #(real'(delay_ps) / 1000.0);
        fall_edge = pclk_count + 1;
        pulse_resets(use_rst, use_presetn, 20.0);
      end
    join

    // pready already high when the reset fell means the completing cycle had begun
    completed_before = outcome != CUT && (done_edge < fall_edge || (done_edge == fall_edge && outcome == OKAY && !use_presetn));
    timeline = $sformatf("outcome %0d, pclk edges: setup %0d, access %0d, done %0d, first after reset %0d",
                         outcome, setup_edge, access_edge, done_edge, fall_edge);
    effect = EXPECT_ANY;
    if (command == 3) begin
      if (outcome != OKAY || cycles != 2) fail({"ABORTED clear did not complete with OKAY in its second cycle", ", ", timeline});
      expect_busy = EXPECT_0;
      expect_done = EXPECT_0;
      if (use_presetn) expect_aborted = EXPECT_0;
      else if (fall_edge >= done_edge) expect_aborted = EXPECT_1;
      else if (fall_edge + 2 < done_edge) expect_aborted = EXPECT_0;
      else expect_aborted = EXPECT_ANY;
    end
    else begin
      if (completed_before) begin
        if (outcome != OKAY) fail({"command refused before the reset arrived", ", ", timeline});
        if (cycles < 2 || cycles > 12) fail($sformatf("command took %0d access cycles", cycles));
        if (command == 1 && rdata != expected) fail($sformatf("bin read returned %08h, expected %08h", rdata, expected));
        effect = EXPECT_1;
      end
      else if (use_presetn) begin
        if (outcome != CUT) fail({"access completed after presetn fell", ", ", timeline});
        if (fall_edge <= setup_edge) effect = EXPECT_0;
      end
      else begin
        if (outcome != SLVERR) fail({"command met by rst_n did not complete with PSLVERR", ", ", timeline});
        if (fall_edge <= access_edge) begin
          effect = EXPECT_0;
          if (done_edge != access_edge + 1) fail({"command refused for CLK_RESET not in the second access cycle", ", ", timeline});
        end
        else if (done_edge > fall_edge + 2) fail({"command met by rst_n took more than three pclk cycles to end", ", ", timeline});
      end

      expect_aborted = EXPECT_0;
      if (command == 0) begin
        expect_busy = use_rst ? EXPECT_0 : effect;
        expect_done = EXPECT_0;
        if (use_rst && !use_presetn) begin
          if (effect == EXPECT_0) expect_aborted = EXPECT_0;
          else if (effect == EXPECT_1 && fall_edge > done_edge + 2) expect_aborted = EXPECT_1;
          else expect_aborted = EXPECT_ANY;
        end
      end
      else if (command == 1) begin
        expect_busy = EXPECT_0;
        expect_done = EXPECT_0;
      end
      else begin
        expect_busy = EXPECT_0;
        if (use_rst) expect_done = EXPECT_0;
        else if (effect == EXPECT_ANY) expect_done = EXPECT_ANY;
        else expect_done = effect == EXPECT_1 ? EXPECT_0 : EXPECT_1;
      end
    end
    first_cycle_after_release();
  endtask

  task automatic wait_irq(input int timeout);
    int waited = 0;
    while (!irq_previous) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("irq did not rise within %0d cycles", timeout));
        return;
      end
    end
  endtask

  // watchdog
  task automatic arm_watchdog(input int microseconds);
    fork
      begin
        #(real'(microseconds) * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", microseconds));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  task automatic interpret();
    logic [127:0] op;
    logic [7:0] code;
    logic [7:0] gate;
    logic [15:0] flags;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] extra;
    int loop_start;
    int loop_end;
    int loop_count;
    int loop_limit;
    logic [15:0] loop_flags;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
    for (int i = 0; i < OPS_DEPTH; i++) ops[i] = '0;
    $readmemh({cases_folder, "/", test_name, ".ops"}, ops);
    $readmemh({cases_folder, "/", test_name, ".stream"}, stream_memory);
    $readmemh({cases_folder, "/pool.hex"}, pool);
    for (int e = 0; e < 16; e++) begin
      engine_checked[e] = 0;
      engine_bad[e] = 1'b0;
    end
    loop_end = -1;
    loop_start = 0;
    loop_count = 0;
    loop_limit = 0;
    loop_flags = '0;

    if (ops[0][127:120] != OP_BEGIN) begin
      fail($sformatf("%s/%s.ops is missing or does not start with a BEGIN op", cases_folder, test_name));
      $display("BENCH FAIL");
      $finish;
    end

    forever begin
      if (pc == loop_end) begin
        bit done_looping;
        done_looping = (loop_flags[0] && irq) || (loop_flags[1] && !stream_active) || (loop_flags[2] && loop_exit);
        loop_count = loop_count + 1;
        if (!done_looping && loop_count < loop_limit) pc = loop_start;
        else begin
          if (!done_looping) fail($sformatf("loop ended after %0d iterations without its condition", loop_count));
          loop_end = -1;
        end
      end

      op = ops[pc];
      pc = pc + 1;
      code = op[127:120];
      gate = op[119:112];
      flags = op[111:96];
      address = op[95:64];
      data = op[63:32];
      extra = op[31:0];
      if (gate != 0 && int'(gate) - 1 != variant) continue;

      case (code)
        OP_BEGIN: begin
          engines = int'(address);
          arm_watchdog(int'(data));
        end

        OP_END: begin
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL");
          $finish;
        end

        OP_NOTE: begin
          section = int'(address);
          $display("section %0d at %0.3f ns", section, $realtime);
        end

        OP_WRITE: do_access(1'b1, address[15:0], data, 32'hFFFFFFFF, flags, extra);

        OP_READ: begin
          do_access(1'b0, address[15:0], data, extra, flags, extra);
        end

        OP_READ_ONE_OF: begin
          read_one_of(address[15:0], int'(data), flags, extra);
          pc = pc + int'(data);
        end

        OP_STREAM: begin
          int first;
          int count;
          bit at_access;
          first = int'(data);
          count = int'(extra);
          at_access = flags[1];
          stream_active = 1'b1;
          stream_position = -1;
          if (flags[0]) begin
            fork
              run_stream(first, count, at_access);
            join_none
          end
          else run_stream(first, count, at_access);
        end

        OP_WAIT_STREAM: wait (stream_active == 1'b0);

        OP_WAIT_IRQ: begin
          wait_irq(int'(data));
          if (flags[0]) slot_cycles[address[1:0]] = irq_rise_cycle - (stream_start_cycle + longint'(extra));
        end

        OP_CHECK_IRQ: begin
          @(negedge clk);
          if (irq != data[0]) fail($sformatf("irq %0d, expected %0d", irq, data[0]));
        end

        OP_IDLE: repeat (int'(data)) @(negedge clk);

        OP_RESET: begin
          wait_drive_point();
          #(real'(extra) / 1000.0);
          pulse_resets(flags[0], flags[1], real'(data) / 1000.0);
          if (!monitor_on) begin
            monitor_on = 1'b1;
            irq_previous = irq;
          end
          if (!flags[2]) first_cycle_after_release();
        end

        OP_RESET_DURING: reset_during(flags, address[15:0], data, extra);

        OP_SKIP_IF: begin
          if ((((saved & extra) == data) ? 1'b1 : 1'b0) ^ flags[0]) pc = pc + int'(address);
        end

        OP_LOOP: begin
          loop_start = pc;
          loop_end = pc + int'(address);
          loop_count = 0;
          loop_limit = int'(data);
          loop_flags = flags;
          loop_exit = 1'b0;
          last_match = 0;
        end

        OP_FIGURE: begin
          if (flags[0] == 1'b0) begin
            longint difference;
            difference = slot_cycles[1] - slot_cycles[0];
            $display("FIGURE window_cycles %0d", difference / longint'(extra - data));
            if (difference != longint'(address) * longint'(extra - data))
              fail($sformatf("%0d more windows took %0d cycles, expected %0d each", extra - data, difference, address));
          end
          else begin
            int pairs = 0;
            for (int e = 0; e < engines; e++) begin
              if (engine_checked[e] >= 256 && !engine_bad[e]) pairs = pairs + 1;
              if (engine_checked[e] < 256) fail($sformatf("engine %0d had only %0d bins read", e, engine_checked[e]));
            end
            $display("FIGURE pairs_per_window %0d", pairs);
          end
        end

        OP_PAIRS_BEGIN: begin
          for (int e = 0; e < 16; e++) begin
            engine_checked[e] = 0;
            engine_bad[e] = 1'b0;
          end
        end

        OP_WORKLOAD_MARK: begin
          if (flags[0] == 1'b0) $display("FIGURE workload_from_ns %0d", longint'($realtime));
          else $display("FIGURE workload_to_ns %0d", longint'(irq_rise_time));
        end

        default: begin
          fail($sformatf("unknown op %02h", code));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
  endtask

  initial interpret();

endmodule
