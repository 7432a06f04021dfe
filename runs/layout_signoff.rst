=============
Layout to GDS
=============

The whole layout flow (``make layout``, 8 threads) takes the current netlist
(4 update lanes) through every stage to ``build/pnr/final.gds`` in just over
a minute of wall time, and gives the same DEF and GDS from one run to the
next. The sign-off checks of the layout were then run on the
DEF and GDS with ``signoff run signoff/tiznit_nlc.toml --only
slack,clocks,electrical,routing,placement,macros,grid``.

Port buffers
============

The first complete layout passed every check but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 136 ports meet logic with no buffer or pad between: axi_rst_n,
           raw_s1[0], raw_s1[10], raw_s1[11], raw_s1[12] and 131 more

Placement repair had buffered only the ports whose nets broke a limit. The
clock tree stage now starts with ``buffer_ports``, which put 233 input and 121
output buffers (BUFx3) on every port that switches, ahead of the tree and of
hold repair. Setup at SS lost 3.5 ps, hold at FF gained 0.3 ps, and all seven
checks passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: cell_area_um2=5592.6 wire_length_um=3.6067e+05 setup_slack_ns=0.029197 hold_slack_ns=0.007986

A separate run of ``--only drc,lvs,antenna`` on the same GDS passed drc (the
flow's deck on 36 of 130 windows, no marker outside the rules that stock
blocks break) and lvs (every cell pin traced through the streamed metal and
vias). The kit has no antenna rules. The project's own checks of the clock
trees (insertion, match and slew at every corner and mode), of the scan
chains, of the gated-flop share (96.9%) and of the SLVT share (4.7%) passed
on the same layout. Paths into the SRAMs are estimates, as their timing view
is typical only.

======================================= ================ ================
Figure                                  No port buffers  Port buffers
======================================= ================ ================
Setup WNS at SS, ps (flow, extracted)   +26.1            +22.6
Setup WNS at SS, ps (sign-off)          +35.0            +29.2
Hold WNS at FF, ps (flow, extracted)    +6.4             +8.1
Hold WNS at FF, ps (sign-off)           +7.8             +8.0
TNS, setup and hold                     0                0
Global-route overflow, tracks           6 / 10           7 / 9
Router violations                       0                0
Cells (without fill and taps)           39,139           39,113
Cell area, um2                          5,585            5,593
Utilization (sign-off)                  63.7%            63.7%
Largest clock slew at a register, TT    46 ps            46 ps
======================================= ================ ================

Remaining overflow
==================

Global routing leaves 7 gcell edges (9 after the repair on global routes) one
track over the derated capacity, with free tracks on every one of them, and
the router closes with no violation. The edges lie in two places:

* At the mouths of the gap between the two SRAM rows (x = 53 um and x = 39 um,
  y = 57 to 62 um). The coefficient wires from the accumulator bank to the
  eight lanes cross the SRAM column there, on M6 over the macros (which
  obstruct M1 to M4) or through the 5.3 um gap.
* At the top of the update engine, below the AXI strip (x = 62 to 78 um,
  y = 115 to 117 um). The read multiplexer of the accumulators belongs to
  ``u_axi_regs`` and so was placed in the AXI strip, and every accumulator bit
  runs up to it, for example:

  .. code-block:: text

     _0368_: D:u_coefficient_bank.g_sub_adc[7].g_term...(65,101) u_axi_regs._2268_(62,121)
     net1015: D:rebuffer1015(67,82) u_axi_regs._2108_(66,120)

A trial with the floorplan setting ``MACRO_ROW_GAP`` at 6.48 um in place of
4.32 um, which widens the gap between the SRAM rows from 5.3 to 7.4 um,
removed the first group: 7 edges before and
5 after the repair, all at the top of the engine, with setup +24.9 ps at SS
and hold +5.1 ps at FF on extracted wires, 39,154 cells and no router
violation. It was not adopted, because it moves the floorplan and leaves the
second group. Building the read multiplexer inside the accumulator bank, or
leaving its cells out of the AXI region, would remove the second.

Two settings of the route stage were tried and dropped: lower adjustments on
M2, M4, M5 and M7 cleared the overflow on an untimed global route but left 5
and 12 tracks on the timed one and cost 8.5 ps of setup, and a hold margin of
5 ps saved 180 hold buffers without changing the overflow.

Hold buffers
============

The design carries about 2,250 hold buffers, 1,678 from the clock tree stage
and 559 from the repair on global routes. About 1,880 of them sit on scan
links, where a flop of one gated subtree feeds the scan input of a flop in
another, up to 43 ps later at FF:

.. code-block:: text

   130.8 ^ g_correction[7].u_lane.sample_valid$_SDFF_PP0_/CLK
   161.5 v g_monitor[7].u_monitor.result[4]$_SDFF_PP0_/SI
   173.8 ^ g_monitor[7].u_monitor.result[4]$_SDFF_PP0_/CLK
   -21.7   slack (VIOLATED)

Chains ordered within the leaves of the tree would need far fewer. This was
not tried.

ECO stage
=========

The ECO stage found nothing to repair on this design (setup +22.6 ps, hold
+8.1 ps against its margin of 5 ps, no limit broken) and passed the routed
database on unchanged. Its repair path was run once in an experiment folder
with a hold margin of 15 ps: it added 832 hold buffers, took the wires off
2,171 nets, routed them again to no violation, and gave +22.4 ps of setup and
+14.8 ps of hold at FF on extracted wires, for 39,945 cells and 5,661 um2.

Not checked
===========

Power, IR drop, the testbench on the routed netlist and the equivalence of
``final.v`` were not run. The checks ``corners`` and ``parasitics`` were left
to the full sign-off.

Overflow experiment
===================

The remaining global-route overflow was tried once more on a copy of the
project, with the accumulator bank's border kept in synthesis (so that its
read multiplexer stays in the bank's region rather than in the AXI block's
strip) and the SRAM row gap widened to 6.48 um. The first global route then
ended 3 tracks over on 2 edges instead of 7, but the repair on global routes
brought it back to 9 entries, with setup +28.8 ps at SS and hold +7.1 ps at FF.
Because neither version reaches zero and detailed routing is clean in both,
the flow was left as it is and the overflow is listed as an open item.
