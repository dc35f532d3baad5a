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
  localparam int NUM_ENGINES = 5;

  // The record's frame word and capture index carry no meaning while its
  // valid bit is 0, so they may read as unknown before the first capture.
  // A RECORD read then also loads RECORD_MARKERS with the invalid record's
  // marker count, which has no meaning either.
  localparam logic [31:0] RECORD_UNDEFINED = 32'h7FFF_FFFF;
  localparam logic [31:0] RECORD_MARKERS_UNDEFINED = 32'h0000_FFFF;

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
  logic checking = 1'b0;
  int   unknowns = 0;

  task automatic report_unknown(input string where);
    unknowns++;
    if (unknowns <= 10)
      $display("%0t ps: unknown output %s: irq %b pready %b pslverr %b prdata %h scan_out %h",
               $time, where, irq, pready, pslverr, prdata, scan_out);
  endtask

  logic [31:0] prdata_undefined = '0;

  // Icarus 13 finds an unknown in a concatenation of known outputs, so each
  // output is tested alone.
  always @(irq or pready or pslverr or prdata or scan_out or posedge clk or posedge pclk) begin
    if (checking && ($isunknown(irq) || $isunknown(pready) || $isunknown(pslverr) ||
                     $isunknown(prdata & ~prdata_undefined) || $isunknown(scan_out)))
      report_unknown("after reset");
  end

  // apb
  task automatic apb_read(input logic [15:0] address, input logic [31:0] undefined = '0);
    int cycles;
    @(posedge pclk);
    prdata_undefined <= undefined;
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
    if (pready !== 1'b1)
      report_unknown($sformatf("pready %b: read of %h not complete after %0d cycles", pready, address, cycles));
    else
      $display("%0t ps: read %h: prdata %h pslverr %b after %0d cycles", $time, address, prdata, pslverr, cycles);
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= 'x;
    prdata_undefined <= '0;
  endtask

  // Both resets start at time zero and last exactly their minimum length. A
  // plusarg skips one, to show that an unreset domain is caught.
  string skipped;

  initial begin
    if ($value$plusargs("skip_reset=%s", skipped)) begin
      if (skipped == "rst_n")
        rst_n = 1'b1;
      else if (skipped == "presetn")
        presetn = 1'b1;
      else
        $fatal(1, "skip_reset takes rst_n or presetn, not %s", skipped);
      $display("%s is never asserted", skipped);
    end

    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    repeat (4) @(posedge pclk);
    apb_read(INFO);
    apb_read(CONTROL);
    apb_read(STATUS);
    apb_read(WINDOWS);
    apb_read(VICTIM_WORDS);
    apb_read(MEAN_SHIFT);
    apb_read(MARKER_COUNT);
    apb_read(RECORD_MARKERS);
    apb_read(RECORD, RECORD_UNDEFINED);
    apb_read(RECORD_MARKERS, RECORD_MARKERS_UNDEFINED);
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      apb_read(ENGINE_PAIR + 16'(4 * engine));
    apb_read(UNMAPPED);
    repeat (40) @(posedge pclk);

    if (unknowns != 0)
      $fatal(1, "FOUR-STATE FAIL: %0d unknown control outputs after both resets", unknowns);
    $display("FOUR-STATE PASS: irq, pready, pslverr, prdata and scan_out known from %0.1f ns to %0.1f ns", RESET_NS, $realtime);
    $finish;
  end

endmodule
