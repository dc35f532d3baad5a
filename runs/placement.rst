Placement
=========

Two placement runs decided the netlist from which the outline is sized. Both
ran every stage of the flow through 3_2_place and were timed at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV derates, 30 ps of setup and 8 ps of
hold uncertainty and ideal clocks, with the scan flops swapped in and the
clock gates in place. Placement repairs slew and capacitance only, so the
slack below is before any timing repair.

Six engines, flat synthesis
---------------------------

The first placement used the six-engine netlist of the first synthesis,
which was synthesized flat. It missed the period by 47 ps, and every failing
endpoint lay in the running mean of the ingress:

::

   setup_wns_ns        -0.047
   setup_tns_ns        -0.248
   lane[0].u_ingress -> lane[0].u_ingress      9   -0.047    -0.239
   lane[3].u_ingress -> lane[3].u_ingress      1   -0.006    -0.006
   lane[1].u_ingress -> lane[1].u_ingress      1   -0.004    -0.004

The worst path started at ``lane[7].u_ingress.shift[0]`` and ended at
``lane[0].u_ingress.mean[22]``. Flat synthesis had kept one copy of each
register that the lanes and engines replicate on purpose. The mean shift of
lane 7 set the shifters of all eight lanes, the sweep addresses and read
shift of lane 7 drove all 16 history banks, the aligner shift of lane 7
served all eight aligners, and the stage valids of one engine drove every
engine. The worst path therefore crossed the die from lane 7 to lane 0
through a BUFx10 and then ran 22 gates deep to an arrival of 980 ps.

Lane and engine modules kept
----------------------------

Synthesis now keeps the modules of lpe_ingress_lane, lpe_history_lane,
lpe_lane_aligner and lpe_pair_engine (SYNTH_KEEP_MODULES in the flow's
configuration). The slang front end names the module of each instance after
its path, so every copy is listed, and the engine copies follow NUM_ENGINES.
In the synthesized netlist each of the sweep addresses, read shift, read
valid, aligner shift and valid, mean shift, remainder mask and input and
word valids now exists once per lane (8 copies), and the stage valids, bin
indices and lane select exist once per engine (5 copies). OpenROAD flattens
the netlist on reading and joins a kept module's cells with a slash (for
example ``lane\[0\].u_history/bank_even.u_macro``). The macro, floorplan and
scan scripts match these names unchanged, and the placement report now
groups failing endpoints across the slash.

The outline was sized again from this five-engine netlist at 53%
utilization, and it is frozen from here on:

==========  ======================  ==========
outline     size (um)               area (um2)
==========  ======================  ==========
die         218.700 x 109.350       23,914.8
core        214.380 x 107.190       22,979.4
==========  ======================  ==========

The engine band holds five columns of 42.9 um. The narrower core left each
lane column 26.80 um wide, too narrow for 112 pins at the old pitch of
0.24 um, and the floorplan check failed on the first run:

::

   FAIL  pin-sides              897 north, 124 south
           north edge holds cr_valid where cr_phase[191] belongs

The pin script now takes the widest pitch of whole M5 tracks at which a
lane's pins fit its column, 0.192 um, after which the check passes.

Reset path to the APB outputs
-----------------------------

pready, pslverr and prdata are gated by the output of the pclk reset
synchronizer, which clears as soon as presetn falls. With the constraints as
they stood, OpenSTA did not time that path at all: it leaves the clear arcs
of flops disabled, so the bound of 1.0 ns from presetn reached only the
synchronizer's recovery checks, and no report showed the path. With the
clear arcs enabled, OpenSTA applies the same bound and subtracts the
ports' 2.5 ns output delay:

::

   Endpoint: pready (output port clocked by pclk)
   1000.00 1000.00   max_delay
   -2500.00 -1500.00   output external delay
          -1868.22   slack (VIOLATED)

No layout meets a required time of -1.5 ns, and the output delay belongs to
pclk transfers, not to an asynchronous assertion. The constraints now enable
the clear arcs, bound the falling presetn by 1.0 ns at the pins that drive
the three APB outputs (with -probe, so the pclk paths through those pins
stay timed) and remove the ports' own setup check for that edge only. The
assertion paths of rst_n and presetn into the synchronous resets are now
timed under the same 1.0 ns bound. In this placement the falling presetn
reaches the drivers of the APB outputs in 358 ps (642 ps of slack), and
rst_n reaches the furthest running-mean flop in 654 ps (323 ps of slack). The
early sign-off run passes with nine exceptions, and its longest
set_max_delay is still 1.0 ns.

Result
------

The five-engine placement with the modules kept meets the period with
164 ps to spare and no failing endpoint:

::

   setup_wns_ns        0.164
   setup_tns_ns        0.000
   hold_wns_ns         0.011

The worst path starts at ``lane[3].u_ingress/shift[2]`` and ends at
``lane[3].u_ingress/mean[23]``, within one lane. It is 14 gates deep after
an inverter and a buffer, against 22 gates in the first run, and arrives at
777 ps. Both runs pass the first gate after the shift register at about
335 ps, the first after its wire across the die and this one because the
register, an SDFHx1, drives 15 loads before any buffer. The gain therefore
lies in the depth of the mean update, and the fanout of the shift register is
left to timing repair. The two changes of
this round (the engine count and the kept modules) were made together, and
their shares of the gain were not separated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - six engines, flat
     - five engines, modules kept
   * - standard cells after synthesis
     - 57,517
     - 57,457
   * - die (um)
     - 221.940 x 110.970
     - 218.700 x 109.350
   * - core (um)
     - 217.620 x 108.810
     - 214.380 x 107.190
   * - utilization at the floorplan
     - 52.70%
     - 53.02%
   * - placed cells
     - 58,192
     - 57,043
   * - placed cell area (um2)
     - 7,552.0
     - 7,425.5
   * - placed utilization, taps and macros included
     - 55.39%
     - 55.30%
   * - setup WNS after global placement (ns)
     - -0.045
     - 0.166
   * - setup WNS after legalization (ns)
     - -0.047
     - 0.164
   * - setup TNS (ns)
     - -0.248
     - 0.000
   * - failing endpoints
     - 11
     - 0
   * - hold WNS, ideal clocks (ns)
     - 0.011
     - 0.011
   * - worst path
     - lane 7 mean shift to lane 0 mean, 22 gates, 980 ps
     - lane 3 mean shift to lane 3 mean, 14 gates, 777 ps

The floorplan check and the early sign-off run pass on both the globally
placed and the legalized database. The placed layout is in
peace_lpe_placed.png and the worst paths in placement_timing.txt.

Not checked
-----------

* No clock tree was built, so skew, insertion delay, hold at either corner
  and the hold buffers at the macro inputs are still open. The hold figure
  above is with ideal clocks.
* Nothing was routed, so global-route overflow, the split of the lane-select
  bus between M4 and M6 and DRC are not known.
* Timing used placement estimates of the wires and the slow corner only, and
  the macros have a typical view only, so their delays are estimates.
* The five-engine flat netlist was not placed.
* Each OpenSTA session that reads the constraints warns 34 times that the
  drivers of the APB outputs are not endpoints (STA-1551). The -probe bound
  on them applies as intended. write_sdc drops -probe, so a written copy of
  the constraints would cut the pclk paths through those drivers.
