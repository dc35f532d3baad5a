// This module takes the block's place in tb/peace_lpe_tb.sv, so that every
// bench run drives the reference RTL and a patched copy with the same inputs.
// The build prefixes the modules of the two copies with reference_ and
// mutated_, and the testbench sees the patched copy's outputs.
module peace_lpe #(
  parameter int NUM_ENGINES = `ifdef LPE_ENGINES `LPE_ENGINES `else 5 `endif,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cr_valid,
  input  logic [511:0]           cr_power,
  input  logic [383:0]           cr_phase,
  input  logic                   frame_mark,
  output logic                   irq,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [15:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                   reference_irq;
  logic [31:0]            reference_prdata;
  logic                   reference_pready;
  logic                   reference_pslverr;
  logic [SCAN_CHAINS-1:0] reference_scan_out;

  reference_peace_lpe #(
    .NUM_ENGINES (NUM_ENGINES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .cr_valid   (cr_valid),
    .cr_power   (cr_power),
    .cr_phase   (cr_phase),
    .frame_mark (frame_mark),
    .irq        (reference_irq),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (reference_prdata),
    .pready     (reference_pready),
    .pslverr    (reference_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (reference_scan_out)
  );

  mutated_peace_lpe #(
    .NUM_ENGINES (NUM_ENGINES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) mutated (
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

  // The outputs are compared at every falling clk edge. The testbench places
  // the pclk edges 0.3 ns after the rising clk edges, so both domains have
  // settled by then, and a pclk-domain value, which lasts 5 ns, is compared
  // in five cycles.
  int cycles = 0;
  int differing_cycles = 0;
  int irq_differences = 0;
  int prdata_differences = 0;
  int pready_differences = 0;
  int pslverr_differences = 0;
  int scan_out_differences = 0;
  realtime first_difference = -1.0;

  // When the first difference is an edge that one copy gives alone, a
  // completion (pready rising) or an irq edge, the time until the other copy
  // gives the same edge is kept as the shift of that edge, positive when the
  // patched copy is later.
  logic reference_pready_previous = 1'b0;
  logic pready_previous = 1'b0;
  logic reference_irq_previous = 1'b0;
  logic irq_previous = 1'b0;
  bit reference_rises;
  bit patched_rises;
  bit reference_irq_moves;
  bit patched_irq_moves;
  bit reference_gives;
  bit patched_gives;
  string shift_edge = "";
  logic irq_target;
  int waiting_copy = 0;
  realtime shift_from = 0.0;
  realtime edge_shift = 0.0;
  bit shift_known = 1'b0;

  always @(negedge clk) begin
    cycles = cycles + 1;
    if (irq !== reference_irq) irq_differences = irq_differences + 1;
    if (prdata !== reference_prdata) prdata_differences = prdata_differences + 1;
    if (pready !== reference_pready) pready_differences = pready_differences + 1;
    if (pslverr !== reference_pslverr) pslverr_differences = pslverr_differences + 1;
    if (scan_out !== reference_scan_out) scan_out_differences = scan_out_differences + 1;
    reference_rises = reference_pready === 1'b1 && reference_pready_previous !== 1'b1;
    patched_rises = pready === 1'b1 && pready_previous !== 1'b1;
    reference_irq_moves = reference_irq !== reference_irq_previous;
    patched_irq_moves = irq !== irq_previous;

    if ({irq, prdata, pready, pslverr, scan_out}
        !== {reference_irq, reference_prdata, reference_pready, reference_pslverr, reference_scan_out}) begin
      differing_cycles = differing_cycles + 1;
      if (differing_cycles <= 3)
        $display("LOCKSTEP difference at %0.3f ns (patched/reference): irq %b/%b prdata %h/%h pready %b/%b pslverr %b/%b",
                 $realtime, irq, reference_irq, prdata, reference_prdata, pready, reference_pready,
                 pslverr, reference_pslverr);
      if (differing_cycles == 1) begin
        first_difference = $realtime;
        shift_from = $realtime;
        if (reference_rises != patched_rises) begin
          shift_edge = "completion";
          waiting_copy = reference_rises ? 1 : 2;
        end else if (irq !== reference_irq && reference_irq_moves != patched_irq_moves) begin
          shift_edge = "irq";
          irq_target = reference_irq_moves ? reference_irq : irq;
          waiting_copy = reference_irq_moves ? 1 : 2;
        end
      end
    end

    if (waiting_copy != 0 && $realtime > shift_from) begin
      if (shift_edge == "completion") begin
        reference_gives = reference_rises;
        patched_gives = patched_rises;
      end else begin
        reference_gives = reference_irq_moves && reference_irq === irq_target;
        patched_gives = patched_irq_moves && irq === irq_target;
      end
      if (waiting_copy == 1 && patched_gives) begin
        edge_shift = $realtime - shift_from;
        shift_known = 1'b1;
        waiting_copy = 0;
      end
      if (waiting_copy == 2 && reference_gives) begin
        edge_shift = shift_from - $realtime;
        shift_known = 1'b1;
        waiting_copy = 0;
      end
    end
    reference_pready_previous = reference_pready;
    pready_previous = pready;
    reference_irq_previous = reference_irq;
    irq_previous = irq;
  end

  final begin
    $display("LOCKSTEP cycles %0d differing %0d irq %0d prdata %0d pready %0d pslverr %0d scan_out %0d",
             cycles, differing_cycles, irq_differences, prdata_differences, pready_differences,
             pslverr_differences, scan_out_differences);
    if (differing_cycles != 0 && shift_known)
      $display("LOCKSTEP first difference at %0.3f ns, %s shift %0.3f ns", first_difference, shift_edge, edge_shift);
    else if (differing_cycles != 0)
      $display("LOCKSTEP first difference at %0.3f ns, not an edge shift", first_difference);
  end

endmodule
