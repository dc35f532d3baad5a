`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_PHASE_NS = 0.3;
  localparam real RESET_NS = 20.0;
  localparam int ACCESS_TIMEOUT = 20;

  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] WINDOWS = 16'h000C;
  localparam logic [15:0] VICTIM_WORDS = 16'h0010;
  localparam logic [15:0] MEAN_SHIFT = 16'h0014;
  localparam logic [15:0] MARKER_COUNT = 16'h0018;
  localparam logic [15:0] RECORD = 16'h001C;
  localparam logic [15:0] RECORD_MARKERS = 16'h0020;
  localparam logic [15:0] ENGINE_PAIR = 16'h0040;
  localparam logic [15:0] UNMAPPED = 16'h0FFC;
  localparam int NUM_ENGINES = `ifdef LPE_ENGINES `LPE_ENGINES `else 5 `endif;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Qualifiers are driven low and the data they qualify is left unknown, so
  // an unknown reaches an output only through a missing reset or gate.
  logic         cr_valid = 1'b0;
  logic [511:0] cr_power = 'x;
  logic [383:0] cr_phase = 'x;
  logic         frame_mark = 1'b0;
  logic [15:0]  paddr = 'x;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = 'x;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;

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
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // unknown outputs
  logic  checking = 1'b0;
  int    unknowns = 0;
  string phase;

  task automatic report_unknown(input string where);
    unknowns++;
    if (unknowns <= 10)
      $display("%0t ps: unknown output %s: irq %b pready %b pslverr %b prdata %h scan_out %h",
               $time, where, irq, pready, pslverr, prdata, scan_out);
  endtask

  // In a netlist scan_out shows the last flop of each chain, and most chains
  // end in a data flop that no reset clears, so the functional mode leaves
  // scan_out unchecked there. The RTL ties it low.
  bit netlist = 1'b0;

  // Icarus 13 finds an unknown in a concatenation of known outputs, so each
  // output is tested alone.
  always @(irq or pready or pslverr or prdata or scan_out or posedge clk or posedge pclk) begin
    if (checking && ($isunknown(irq) || $isunknown(pready) || $isunknown(pslverr) ||
                     $isunknown(prdata) || ($isunknown(scan_out) && !netlist)))
      report_unknown({"after ", phase});
  end

  // apb
  int reads = 0;
  int record_reads = 0;
  int refusals = 0;

  task automatic apb_read(input logic [15:0] address, input string name, output logic error);
    int cycles;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < ACCESS_TIMEOUT);
    error = pslverr;
    if (pready !== 1'b1) begin
      report_unknown($sformatf("after %s, pready %b: read of %s not complete after %0d cycles", phase, pready, name, cycles));
    end else begin
      reads++;
      if (address == RECORD && pslverr === 1'b0)
        record_reads++;
      $display("%0t ps: %s: read %s: prdata %h pslverr %b after %0d cycles", $time, phase, name, prdata, pslverr, cycles);
      if ($isunknown(prdata) || $isunknown(pslverr))
        report_unknown($sformatf("after %s, in the read of %s", phase, name));
    end
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= 'x;
  endtask

  task automatic read_registers();
    logic error;
    apb_read(INFO, "INFO", error);
    apb_read(CONTROL, "CONTROL", error);
    apb_read(STATUS, "STATUS", error);
    apb_read(WINDOWS, "WINDOWS", error);
    apb_read(VICTIM_WORDS, "VICTIM_WORDS", error);
    apb_read(MEAN_SHIFT, "MEAN_SHIFT", error);
    apb_read(MARKER_COUNT, "MARKER_COUNT", error);
    apb_read(RECORD_MARKERS, "RECORD_MARKERS", error);
    apb_read(RECORD, "RECORD", error);
    if (error !== 1'b0) begin
      refusals++;
      $display("%0t ps: %s: the RECORD read was refused, so the record went unread", $time, phase);
    end
    apb_read(RECORD_MARKERS, "RECORD_MARKERS", error);
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      apb_read(ENGINE_PAIR + 16'(4 * engine), $sformatf("ENGINE_PAIR[%0d]", engine), error);
    apb_read(UNMAPPED, "an unmapped address", error);
  endtask

  // Each reset lasts exactly its minimum length, and the first access after
  // it is set up in the first pclk cycle after the release. The edges of the
  // later resets fall on falling edges of clk, clear of every pclk edge.
  task automatic pulse_reset(input bit use_rst, input bit use_presetn);
    @(negedge clk);
    if (use_rst)
      rst_n = 1'b0;
    if (use_presetn)
      presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // A plusarg skips the power-up reset of one domain, to show that an
  // unreset domain is caught.
  string skipped;

  initial begin
    logic error;

    if ($value$plusargs("skip_reset=%s", skipped)) begin
      if (skipped == "rst_n")
        rst_n = 1'b1;
      else if (skipped == "presetn")
        presetn = 1'b1;
      else
        $fatal(1, "skip_reset takes rst_n or presetn, not %s", skipped);
      $display("%s is not asserted at power-up", skipped);
    end

    netlist = $test$plusargs("netlist");
    phase = "both resets";
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    read_registers();
    repeat (4) @(posedge pclk);

    // The first access after rst_n meets the end of STATUS.CLK_RESET and may
    // be refused, so the RECORD read of read_registers must complete instead.
    phase = "rst_n alone";
    pulse_reset(1'b1, 1'b0);
    apb_read(RECORD, "RECORD", error);
    read_registers();
    repeat (4) @(posedge pclk);

    phase = "presetn alone";
    pulse_reset(1'b0, 1'b1);
    apb_read(RECORD_MARKERS, "RECORD_MARKERS", error);
    read_registers();
    repeat (40) @(posedge pclk);

    if (unknowns != 0 || refusals != 0)
      $fatal(1, "FOUR-STATE FAIL: an unknown output seen %0d times and %0d RECORD reads refused, after both resets, rst_n alone and presetn alone",
             unknowns, refusals);
    $display("FOUR-STATE PASS: irq, pready, pslverr, prdata%s known from %0.1f ns to %0.1f ns, %0d reads after both resets, rst_n alone and presetn alone, %0d of them RECORD reads with OKAY",
             netlist ? "" : " and scan_out", RESET_NS, $realtime, reads, record_reads);
    $finish;
  end

endmodule
