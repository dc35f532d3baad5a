Sign-off timing of the routed block
===================================

The timing group of the sign-off (`signoff run signoff/peace_lpe.toml --only
timing`) ran twice on the routed database 6_final of run five_kept, with
parasitics extracted by the sign-off command itself, in both modes at SS, TT
and FF. The macro timing rests on a typical-only view with a 10% derate, so
every figure that touches a macro is an estimate.

First run (timing_first)
------------------------

The functional mode passed at every corner. The shift mode failed on the one
scan chain that holds pclk flops:

::

   fail setup/shift/SS: -3.3581 ns (at least 0), scan_in[8] to
        u_registers.command_payload_bin[5]$_DFFE_PP_/SI
   fail output_setup/shift/SS: -3.1452 ns (at least 0),
        u_registers.completing_data[13]$_SDFF_PN0_/QN to scan_out[8]
   fail input_delay/func: scan_in[0], scan_in[10], ... : no [[timing.port]]
        gives input_ns

The constraints counted every scan port from clk, so scan_in[8] and
scan_out[8] formed a crossing into and out of the pclk domain and took the
1.0 ns crossing bound. The configuration also gave the scan ports no budget
in the functional mode. The constraints now count chain 8 from pclk, and the
configuration gives every scan port at least 0.4 ns in the functional mode.
The constraints give each scan port 40% of its chain's period, which is
0.4 ns on the clk chains and 2.0 ns on chain 8.

Second run (timing_second)
--------------------------

==================  ===============  ===============
figure              timing_first     timing_second
==================  ===============  ===============
setup slack         -3.358 ns        +0.101 ns
hold slack          +0.008 ns        -0.004 ns
failing checks      7                1 (slack)
==================  ===============  ===============

::

   fail hold/func/FF: -0.004016 ns (at least 0), scan_in[8] to
        u_registers.command_payload_bin[5]$_DFFE_PP_/SI

Every other check of the group passes: corners, parasitics, clocks,
electrical, sdc, constrained and exceptions. The one miss remains because the
layout was repaired for hold while scan_in[8] still counted from clk, whose
registers see the clock about 200 ps later than the pclk flops. The fix is a
hold buffer on that input by an ECO on the routed database, after which the
timing group has to run again. The rest of the sign-off (function on the
netlists, logic, layout and decks) has not been run on this database.
