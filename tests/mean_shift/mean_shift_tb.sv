module mean_shift_tb;

  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_PHASE_NS = 0.3;
  localparam real RESET_NS = 25.0;
  localparam int ACCESS_TIMEOUT = 20;
  localparam int RUN_TIMEOUT = 5000;

  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] WINDOWS = 16'h000C;
  localparam logic [15:0] VICTIM_WORDS = 16'h0010;
  localparam logic [15:0] MEAN_SHIFT = 16'h0014;
  localparam logic [15:0] ENGINE_PAIR = 16'h0040;
  localparam logic [15:0] BIN = 16'h1000;
  localparam int BIN_ENGINE_STRIDE = 16'h0400;

  localparam int CAPTURE_WORDS = 128;
  localparam int BINS = 256;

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

  // settings, written by tests/mean_shift/mean_shift.py beside the cases
  string       cases = "build/checks/mean_shift/cases";
  real         period_ns = 0.833;
  int          mean_shift = 4;
  int          engine = 0;
  logic [31:0] victim_words = 32'h0040_0040;
  logic [31:0] engine_pair = 32'h0000_0010;
  int          prefix_words = 1000;

  logic [895:0] filler [1];
  logic [895:0] capture [CAPTURE_WORDS];
  logic [31:0]  expected_bins [BINS];

  // clocks, the half periods kept whole in ps
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // stream
  // Pin cycle n is the cycle whose word the rising edge n samples. cr_valid
  // is high in every cycle, and the capture words follow the marker.
  longint edges = 0;
  longint valid_words = 0;
  longint marker_cycle = -1;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (rst_n && cr_valid)
      valid_words <= valid_words + 1;
  end

  always @(negedge clk) begin
    longint n;
    logic [895:0] word;
    n = edges + 1;
    cr_valid = 1'b1;
    frame_mark = (n == marker_cycle);
    if (marker_cycle >= 0 && n >= marker_cycle && n < marker_cycle + CAPTURE_WORDS)
      word = capture[n - marker_cycle];
    else
      word = filler[0];
    cr_power = word[511:0];
    cr_phase = word[895:512];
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

  task automatic fail_now(input string reason);
    $display("MEAN-SHIFT FAIL: %s", reason);
    $fatal(1, "mean shift check failed");
  endtask

  // run
  initial begin
    logic [31:0] data;
    longint limit;
    int mismatches;
    int first_mismatch;

    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("mean_shift=%d", mean_shift));
    void'($value$plusargs("engine=%d", engine));
    void'($value$plusargs("victim_words=%h", victim_words));
    void'($value$plusargs("engine_pair=%h", engine_pair));
    void'($value$plusargs("prefix_words=%d", prefix_words));
    $readmemh({cases, "/filler.hex"}, filler);
    $readmemh({cases, "/capture.hex"}, capture);
    $readmemh({cases, "/bins.hex"}, expected_bins);
    if ($isunknown(filler[0]) || $isunknown(capture[CAPTURE_WORDS - 1]) || $isunknown(expected_bins[BINS - 1]))
      fail_now($sformatf("the cases in %s are missing or short", cases));
    $display("clk %.3f ns, MEAN_SHIFT %0d, ENGINE_PAIR[%0d] %h, VICTIM_WORDS %h, at least %0d words before the marker",
             period_ns, mean_shift, engine, engine_pair, victim_words, prefix_words);

    // resets
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // configuration and start
    apb_write(WINDOWS, 32'd1, "WINDOWS");
    apb_write(VICTIM_WORDS, victim_words, "VICTIM_WORDS");
    apb_write(MEAN_SHIFT, 32'(mean_shift), "MEAN_SHIFT");
    apb_write(ENGINE_PAIR + 16'(4 * engine), engine_pair, "ENGINE_PAIR");
    apb_write(CONTROL, 32'd1, "CONTROL");
    apb_read(STATUS, "STATUS", data);
    if (data[1:0] != 2'b01)
      fail_now($sformatf("STATUS reads %h after START, BUSY not set alone", data));

    // marker once the lane's mean has settled
    while (valid_words < prefix_words)
      @(negedge clk);
    marker_cycle = edges + 4;
    $display("frame marker in pin cycle %0d, after %0d valid words", marker_cycle, valid_words);

    limit = marker_cycle + RUN_TIMEOUT;
    while (irq !== 1'b1 && edges < limit)
      @(negedge clk);
    if (irq !== 1'b1)
      fail_now($sformatf("irq did not rise within %0d cycles of the marker", RUN_TIMEOUT));

    // bins of the engine against the reference model
    mismatches = 0;
    first_mismatch = -1;
    for (int b = 0; b < BINS; b++) begin
      apb_read(BIN + 16'(BIN_ENGINE_STRIDE * engine + 4 * b), "BIN", data);
      if (data !== expected_bins[b]) begin
        if (mismatches < 4)
          $display("bin %0d of engine %0d reads %h, the reference model gives %h", b, engine, data, expected_bins[b]);
        if (first_mismatch < 0)
          first_mismatch = b;
        mismatches++;
      end
    end
    if (mismatches != 0)
      fail_now($sformatf("%0d of %0d bins of engine %0d differ from the reference model, the first bin %0d",
                         mismatches, BINS, engine, first_mismatch));
    $display("MEAN-SHIFT PASS: %0d bins of engine %0d match the reference model", BINS, engine);
    $finish;
  end

endmodule
