=================
First synthesis
=================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
``make synth`` against ``constraints/func.sdc``, at the planned size
(``UPDATE_LANES`` = 2) and at the other legal sizes, each in a folder of its
own (``make synth UPDATE_LANES=N SYN_DIR=build/syn/lanesN``). The netlist of
the planned size was then proved equal to the RTL with ``make equiv``. The
tools and their versions are listed in ``tools/README.rst``.

Counts
======

Logic cells are all cells but buffers and tie cells. The placed figure adds
the growth of about 35% from timing repair, clock trees and hold buffers that
the sizes of the specification assume (34,000 synthesized, 46,000 placed).

============ ======= =========== ===== =========== ========= ========== ============
UPDATE_LANES Cells   Logic cells Flops Clock gates Area, um2 Estimate   Placed (est.)
============ ======= =========== ===== =========== ========= ========== ============
1            26,565  26,550      4,815 125         4,983     met, 27 ps 35,900
2            28,553  28,538      4,984 128         5,215     met, 25 ps 38,500
3            30,785  30,770      5,173 131         5,480     -40 ps     41,600
4            32,245  32,230      5,355 134         5,683     met, 19 ps 43,500
============ ======= =========== ===== =========== ========= ========== ============

The area is that of all cells, the four SRAMs (1,101 um2 by their Liberty view) included. The
estimate column is the slack that synthesis predicts once the layout has added
wires, the clock tree and port buffers. At the planned size the netlist
holds four SRAMs, 9,064 LVT, 18,362 RVT and 1,123 SLVT cells (3.9% SLVT). All
4,984 flops are LVT ``DFFHQN`` cells (4,983 of size 1, one of size 3), and all 128 clock gates
are the ``ICGx1`` cells of the RTL. Every size stays under the 34,000 cells
that the specification estimates, so the 46,000 placed cells of its plan are
not reached at any legal ``UPDATE_LANES``. The nearest is 4 lanes, at about
43,500.

Timing
======

Static timing of the netlist of the planned size, with ideal clocks and wire
loads estimated from fan-out, gives a worst setup slack of -54.2 ps
(TNS -1,906 ps) at the slow corner. Of the 20 worst endpoints, 15 are
accumulator bits written from the AXI access strobe, and 5 are error-monitor
sums fed by the error port registers (at worst -32.2 ps):

.. code-block:: text

   Endpoint u_coefficient_bank/g_sub_adc[7].g_term[5].value[10]$_SDFFE_PP0P_/D, slack -54.2
   Startpoint u_axi_regs/access_strobe[1]$_SDFF_PP0_/CLK, rising edge of axi_clk
     208.0   208.0 ^  35  28.3  332.4  ...access_strobe[1]$_SDFF_PP0_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
     194.7   402.7 v 169 129.8  309.1  u_coefficient_bank/_07587_/A -> Y (INVx4_ASAP7_75t_SL)
     259.5   662.3 ^ 153 115.4  388.1  u_coefficient_bank/_07588_/A -> Y (INVx4_ASAP7_75t_L)

The path crosses from ``axi_clk`` to ``clk`` and so has one ``clk`` period.
Two unbuffered nets with fan-outs of 169 and 153 take 454 ps of it. This
report leaves such nets to the layout's repair, and the estimate with buffers
meets the clock by 25 ps. The nets are still worth a register stage or a
duplicated strobe in the RTL if placement shows the accumulator bank spread
far from the AXI block, because they reach all 1,536 accumulator flops.

OpenSTA on the same netlist and constraints, without wire loads, gives -43 ps
at ``g_update[1].u_lane.term5[30]``. That path starts at the second flop of the
reset synchronizer, whose inverted output drives 654 loads through one
``INVx8`` (339 ps, 746 ps slew). The synchronous core reset is therefore the
other net that must be buffered as a tree before placement is judged.

Ports, exceptions and modes
===========================

An early sign-off run on the netlist (``signoff run --early``) passed the
checks lock, constrained and exceptions in both modes. The check sdc failed in
mode ``shift`` alone, because the locked limits give port budgets for mode
``func`` only:

.. code-block:: text

   fail input_delay/shift: axi_rst_n, s_axi_araddr[10], ... no [[timing.port]] gives input_ns
        (the SDC has [0, 2.5] ns as written at SS)
   fail output_delay/shift: s_axi_arready, ... no [[timing.port]] gives output_ns

With ``[[timing.port]]`` entries for mode ``shift`` and for the scan ports in
the sign-off configuration, in a trial copy of it, all four checks passed.

Equivalence
===========

The netlist of the planned size was proved equal to the RTL in 10 s, with the
scan outputs removed from both sides and ``scan_en`` held at 0. The verdict
lines are kept with the tool notes (tools/logs/equivalence_first.txt). A
netlist with one ``AND2x2`` changed to ``OR2x2`` was refused, which shows that
the check can fail.

Choice of size
==============

``UPDATE_LANES`` is set to 4, the size nearest the planned 48,000 placed cells.
Synthesized at 4 lanes after the lane change of the run record Placed trial,
the design has 32,645 cells, 5,579 flops and 134 clock gates, and the placed
database holds 36,011 cells besides 2,525 taps before the clock trees and hold
repair.

Not checked
===========

Hold is not timed by synthesis. Before repair, the error port registers miss
hold by 14.5 ps at the slow corner, as expected of a zero minimum input delay
with ideal clocks. Power, the clock tree and the SRAM paths with their 10%
derate have not been timed on a layout yet, and the SRAM figures rest on its
typical-only view.
