// The chain of scan_chain.v broken: the last flop shifts from the first one
// and skips the middle one, so scripts/scan_shift.py must fail on it.
module scan_chain (clk, rst_n, scan_en, scan_in, scan_out, d);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;

  wire scan_in_buffered;
  wire \stage[0].q_n ;
  wire \stage[1].q_n ;
  wire \stage[2].q_n ;

  BUFx2_ASAP7_75t_L scan_input_0 (.A(scan_in[0]),
    .Y(scan_in_buffered));
  SDFHx1_ASAP7_75t_R \stage[0].q$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(\stage[0].q_n ),
    .SE(scan_en),
    .SI(scan_in_buffered));
  SDFHx2_ASAP7_75t_L \stage[1].q$_DFF_P_  (.CLK(clk),
    .D(\stage[0].q_n ),
    .QN(\stage[1].q_n ),
    .SE(scan_en),
    .SI(\stage[0].q_n ));
  SDFHx1_ASAP7_75t_SL \stage[2].q$_DFF_P_  (.CLK(clk),
    .D(\stage[1].q_n ),
    .QN(\stage[2].q_n ),
    .SE(scan_en),
    .SI(\stage[0].q_n ));
  BUFx2_ASAP7_75t_L scan_output_0 (.A(\stage[2].q_n ),
    .Y(scan_out[0]));
  TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
