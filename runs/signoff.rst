========
Sign-off
========

The routed design of ``make layout`` (``build/pnr/final.def`` and
``final.gds``, 4 update lanes, RTL at commit ``a8b8cdc``) was judged by a whole
run of ``signoff run signoff/tiznit_nlc.toml -j 8 --record`` in both modes,
``func`` and ``shift``, at SS, TT and FF. The verdict is SIGNOFF PASS. The run
before it had passed every check but ``record``, because ``runs/signoff.csv``
did not exist yet; the second run wrote it.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  macros       7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  lvs          7 of 7 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  electrical   13 of 13 items passed, 84 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  corners      11 of 11 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  crossings    3 of 3 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 196 s
   PASS  bench        16 of 16 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  routing      6 of 6 items passed, 258 s
   PASS  constrained  19 of 19 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 283 s
   PASS  exceptions   3 of 3 items passed, 283 s
   PASS  sdc          21 of 21 items passed, 284 s
   PASS  gatesim      24 of 24 items passed, 293 s
   PASS  drc          3 of 3 items passed, 315 s
   PASS  power        4 of 4 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  ir           2 of 2 items passed, 346 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tiznit_nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

=========================================== ===========================
Figure                                      Value
=========================================== ===========================
setup slack, SS / TT / FF (func)            +29.2 / +170.6 / +205.0 ps
hold slack, SS / TT / FF (func)             +22.9 / +14.4 / +8.0 ps
mean clock arrival clk / axi_clk, SS        230.4 / 226.6 ps
clock skew at registers                     47.2 ps
port skew                                   14.0 ps
clock slew at register clock pins, TT       45.2 ps
static IR drop                              2.21% (15.5 mV)
power at TT, workload                       54.7 mW, SRAMs 31.4 mW
placed cells (without fill and taps)        39,113
cell area                                   5,592.6 um2
die, core                                   91.584 x 126.360 um, 87.264 x 122.040 um
router violations, DRC outside stock rules  0, 0
=========================================== ===========================

Not judged by the command: antenna rules (the kit has none), levels (a single
level), frozen and faults (none listed). The drc check ran the flow's deck on
36 of the die's 130 windows, and counted 27,875 markers in 14 rules that stock
blocks break too. The SRAMs are black boxes taken as their LEF pins, and paths
and power that touch them rest on their typical-only view. The IR drop is
static, fed over the four M9 pin shapes of each supply, and a chip's own drop
above the block adds to it.

Closed design
=============

After the closure work (run records Read path and outline, Scan order by
clock leaf, Clock slew at the slow corner and Global-route overflow, third
attempt) the routed design of commit ``d0949c6`` was judged again by a whole
run of ``signoff run signoff/tiznit_nlc.toml -j 8 --record``. Every check
passed and the run wrote the figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 75 s
   PASS  slack        36 of 36 items passed, 76 s
   PASS  clocks       16 of 16 items passed, 282 s
   PASS  ir           2 of 2 items passed, 294 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tiznit_nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================== =========================== ===========================
Figure                                      Commit 8cb01b4              Commit d0949c6
=========================================== =========================== ===========================
setup slack, SS / TT / FF (func)            +29.2 / +170.6 / +205.0 ps  +24.2 / +166.0 / +199.8 ps
hold slack, SS / TT / FF (func)             +22.9 / +14.4 / +8.0 ps     +25.2 / +15.9 / +7.6 ps
mean clock arrival clk / axi_clk, SS        230.4 / 226.6 ps            200.4 / 211.9 ps
clock skew at registers                     47.2 ps                     60.0 ps
port skew                                   14.0 ps                     25.4 ps
clock slew at register clock pins           45.2 ps                     51.0 ps
static IR drop                              2.21% (15.5 mV)             1.90% (13.3 mV)
power at TT, workload                       54.7 mW, SRAMs 31.4 mW      54.0 mW, SRAMs 31.4 mW
placed cells (without fill and taps)        39,113                      36,207
cell area                                   5,592.6 um2                 5,397.4 um2
die                                         91.584 x 126.360 um         91.152 x 127.710 um
router violations, DRC outside stock rules  0, 0                        0, 0
=========================================== =========================== ===========================

Setup at SS fell by 5.0 ps and hold at FF by 0.4 ps. The worst setup path is
the accumulator loop (read, add, saturate and write of one term in one
cycle), whose slack moved between +6.8 and +36.5 ps over the closure trials
with the placement alone. Hold at FF is set by the ECO's hold margin of 5 ps
on the flow's own extraction, and a trial with a margin of 10 ps gained only
0.4 ps there, so the margin was left as it was. The flow reports +21.0 ps of
setup at SS and +9.0 ps of hold at FF on the same layout.

Rebuild from a clean checkout
=============================

``make signoff`` was then run in a fresh clone with an empty ``build/`` and an
empty home folder. It rebuilt synthesis, the layout to GDS and the hand-off
views, and the sign-off command gave SIGNOFF PASS with 29 checks passed, the
comparison with ``runs/signoff.csv`` included, so the layout rebuilds to the
same figures. The project's own checks that followed all passed: scan shift
through ten chains of 5,579 flops, no unknown control output after reset on
the RTL and the netlist, idle power 12.3% and half-rate power 59.0% of full
load, 96.9% of flops behind clock gates, 4.7% SLVT cells, and insertion delay
and clock slew within their limits at SS, TT and FF in both modes.
