====================
First project checks
====================

The project's own checks cover the targets that the sign-off command does not
measure. They were run with ``make checks`` on two layouts: the placed and
stitched design (``PNR_FINAL=build/pnr/6_stitch CHECK_SPEF=``, wires estimated
from placement, no clock tree) and the routed design (``build/pnr/final.v`` and
``final.def``, with the parasitics of ``9_eco.spef``, which fill leaves
unchanged). ``make checks-selftest`` then ran each check on its bad input.

========================== ============================= ====================================
Target                     Script                        Bad input
========================== ============================= ====================================
scan shift, every chain    ``scripts/scan_chains.py``    two scan links swapped, one tied low
no unknown control output  ``scripts/reset_x_tb.sv``     enable of one sample gate without
                                                         its reset term
idle and half-rate power   ``scripts/power_ratios.py``   the full-load window given as idle
flops behind clock gates   ``scripts/gated_flops.py``    the loads of one gate moved to its
                                                         input clock
SLVT share                 ``scripts/vt_share.py``       17,000 cells renamed to SLVT
insertion delay and slew   ``scripts/clock_tree.tcl``    the placed layout, which has no tree
========================== ============================= ====================================

The netlist bad inputs are written into ``build/checks/bad`` by
``tests/cases/make_bad_inputs.py`` from the netlist under test.

Results
=======

======================================= ================= ================= ==========
Figure                                  Placed            Routed            Target
======================================= ================= ================= ==========
chains, flops (longest chain)           10, 5,579 (601)   10, 5,579 (601)   10
bits shifted wrong, all chains          0 of 640          0 of 640          0
unknown control outputs, RTL / netlist  0 / 0 cycles      0 / 0 cycles      0
standard-cell power, full load          18.64 mW          22.59 mW
idle / full                             7.9%              13.1%             15%
half rate / full                        61.9%             62.9%             60%
flops behind clock gates                96.9%             96.9%             90%
SLVT share of cells                     4.1%              4.7%              32%
clk insertion, SS mean (max)            no tree           230.4 (258.0) ps  350 ps
axi_clk insertion, SS mean (max)        no tree           227.9 (229.8) ps  350 ps
difference of the means, SS / TT / FF   no tree           2.4 / 2.2 / 2.8   28 ps
worst clock-tree slew at TT             3,457 ps          58.6 ps           60 ps
======================================= ================= ================= ==========

The chain lengths of the routed netlist match the layout's chain report (600 or
601 on ``clk``, 175 on ``axi_clk``), and every scan flop lies in exactly one
chain. At TT the clk tree arrives between 154.5 and 192.2 ps (mean 169.9) and
the axi_clk tree between 166.0 and 169.6 ps (mean 167.7). At SS two pins of
the clk tree reach 66.8 ps of slew, which only the TT bar judges. The shift
mode gives the same arrivals as the function mode, because the trees are the
same.

Power
=====

The routed figures, at TT from the Liberty views and the extracted wires:

====== ============ ================== =========== ============= =========
Load   Bench run    Window (ns)        Cells (mW)  Clock (mW)    Macros
====== ============ ================== =========== ============= =========
full   workload     203.7 to 11,497.1  22.59       4.24          23.38 mW
half   half_rate    1,352.7 to 2,483.3 14.20       2.75          23.38 mW
idle   idle         243.2 to 4,948.2   2.97        1.34          23.38 mW
====== ============ ================== =========== ============= =========

The windows are read from the lines that each bench run prints. Activity is
that of the routed netlist in the bench, and 155,571 pins received it. The
macro column is the SRAMs' own Liberty figure for all four and is left out of
the ratios. The specification's figure is 2 mW a macro, so it is an estimate
on a fake SRAM view either way.

The half-rate ratio misses its target by 2.9 points. The combinational and
clock parts fall less than the load (68% and 65% of full load), while the
registers fall to 57%. The two windows differ in more than the load: the
workload gives each sub-ADC errors of one sign, so its accumulators count in
one direction, and the half-rate run gives errors of random sign. Which share
of the miss comes from the stimulus and which from logic that is not gated by
the valids was not separated.

Bad inputs
==========

Every check refused its bad input, for the reason the input was made for:

=============== ==================================================================
Check           Message on the bad input
=============== ==================================================================
scan, swap      ``chain 1 stops after 330 flops``, 64 of 64 bits wrong at scan_out[1]
scan, cut       ``508 scan flops are in no chain``, 36 of 64 bits wrong
reset           ``cycle 7: unknown smp_data`` in all 64 checked cycles
power           ``idle power is 100.0% of full load, above 15%``
gated flops     ``clock gate u_input_stage.g_position[0].u_code_gate.u_icg clocks no flop``
SLVT            ``49.4% of cells are SLVT, above 32%``
clocks          ``5666 pins of the clk tree have a slew above 60 ps, up to 3457.2``
=============== ==================================================================

Moving the loads of one gate lowers the gated share by less than one point, so
that check also fails on any clock gate that clocks no flop.

Unchecked
=========

The four-state reset check cannot see a lost reset term in the RTL. An
unknown enable makes the gated clock unknown during reset, and a rising edge
to an unknown level clears the register in the RTL's own ``always_ff``, so an
RTL copy with the sample gate's reset term removed passed. The netlist's cell
models keep the register unknown, and the bad input is therefore a netlist.

The clock check reads the layout flat at each corner in its own session, with
the one set of ASAP7 wire parasitics. The timer passes no edge through a clock
gate whose test enable is held at 1, so the shift mode is measured with the
case on ``scan_en`` taken back.
