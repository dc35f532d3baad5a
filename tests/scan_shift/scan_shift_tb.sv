`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  parameter int CYCLES = 640;

  // shift mode: both clocks at 100 MHz
  localparam real PERIOD_NS = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // pattern[c] is applied before rising edge c + 1, and expected[c] is the
  // scan_out value after that edge, x where it is not checked
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  logic [CHAINS-1:0] expected [0:CYCLES-1];

  int checked [CHAINS];
  int wrong [CHAINS];
  int complement [CHAINS];
  int first_wrong [CHAINS];

  `include "scan_shift_dut.svh"

  initial begin
    $readmemb("pattern.mem", pattern);
    $readmemb("expected.mem", expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      complement[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2.0);
      clock = 1'b1;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
          if (scan_out[chain] === ~expected[cycle][chain])
            complement[chain]++;
        end
      end
      #(PERIOD_NS / 4.0);
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d checked %0d wrong %0d complement %0d first %0d",
               chain, checked[chain], wrong[chain], complement[chain], first_wrong[chain]);
    $finish;
  end

endmodule
