=========================
Release 1.1: polarity ECO
=========================

Release 1.1 adds the field ``invert_error`` of CONTROL (specification,
section Adaptation) to the routed database of release 1.0 as a functional
ECO, and designs spare cells into it. ``make signoff`` builds release 1.0 as
before, then the ECO stages of ``eco/eco.mk`` on ``build/pnr/final.odb``, and
signs off the result with ``signoff/tiznit_nlc_1_1.toml``.

The patch
=========

The 1.1 RTL (``eco/rtl.patch`` applied to a copy of ``rtl/``) was synthesized
with the settings of release 1.0. Synthesis of the changed RTL restructured
logic far from the change (32,690 cells against 32,641), so the two netlists
are compared register input by register input. A simulation of both netlists
on the same patterns, with each register output and port given patterns of
its own, found five inputs with a new function and five new registers. Each
new cone was copied from the 1.1 netlist down to nets that the routed netlist
already builds the same way, cell for cell (``build/eco/pnr/reports/cones.rpt``):

.. code-block:: text

   registers added: 5
     g_update[0..3].u_lane.grant_invert$_SDFF_PP0_
     u_axi_regs.invert_error$_SDFFE_PP0P_
   inputs changed: 5
     g_update[0..3].u_lane.increment_negative$_SDFF_PP0_/D
     u_axi_regs.s_axi_rdata[8]$_SDFF_PP0_/D
   cells copied: 17

The old cones of the five changed inputs lost six gates that drove nothing
else (four NOR2 of the increment sign and two gates of the read multiplexer's
bit 8), and the patch removed them.

Where the new cells went
------------------------

Each new cell started at the register that it feeds and moved to the middle
of the cells that it connects, inside that register's region, counting the
register twice. Nets of more than eight pins (the core reset, the enables)
and the outputs of the new registers were left out of the middle, because
the polarity reaches all four update lanes from the AXI strip and would have
pulled every cell towards the centre of the die. A new register was put
beside the sibling behind the same clock gate that lies nearest the middle of
its siblings, on that sibling's clock leaf and scan enable, and joined its
chain just ahead of a sibling whose scan input comes straight from a flop:

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - Cells
     - Region
     - Place, um
     - Clock leaf and chain
   * - ``u_axi_regs.invert_error``
     - axi
     - 48.2, 125.0
     - gate of CONTROL, chain 9, ahead of ``mode[0]``
   * - ``g_update[0].u_lane.grant_invert``
     - engine
     - 62.4, 41.3
     - grant gate of lane 0, ahead of ``grant_s1[3]``
   * - ``g_update[1].u_lane.grant_invert``
     - engine
     - 63.9, 26.7
     - grant gate of lane 1, ahead of ``grant_s2[2]``
   * - ``g_update[2].u_lane.grant_invert``
     - engine
     - 60.7, 62.4
     - grant gate of lane 2, ahead of ``grant_p[4]``
   * - ``g_update[3].u_lane.grant_invert``
     - engine
     - 58.0, 78.6
     - grant gate of lane 3, ahead of ``grant_s2[4]``
   * - a NAND2 and an OA211 for each lane's increment sign
     - engine
     - within 2 um of each other, beside the lane's logic
     -
   * - six gates of the read-back of bit 8 and the AO32 of the polarity's input
     - axi
     - 61 to 71, 124
     -
   * - an inverter and an AND2 that feed the four ``grant_invert`` inputs
     - engine
     - 63, 112 and 63, 88
     -

Legalization moved only the new cells, with every cell of release 1.0
locked: 14.9 um of displacement in all, at most 2.1 um for one cell. The
fill cells gave their sites to the new cells, and each came back under its
own name wherever the new cells left its sites free (34,914 of 35,545);
new fill closed the rest. The chains 2, 3, 4, 5 and 9 each gained one flop.

Spare cells
===========

The patch stage also placed 44 groups of ten spare cells (``eco/spares.tcl``):
two in each lane band, 18 in the update engine, two in the delay-line
channel, three in the AXI strip and five in the logic outside the regions,
440 cells and 50.04 um2 in all, 0.93% of the cell area. The farthest logic
cell lies 17.45 um from its group, against the aim of 20 um. Their inputs
are tied, their outputs open, and their flops' clocks tied low. They add
0.4 uW to the leakage of the cells at SS and nothing that shows in the power
ratios. The integration notes list the groups.

The sign-off's structure check found nothing to flag on the spares: their
outputs are open and their inputs are driven by tie cells, so no allowance
was needed there. The project's own checks that would count them are told
about them by name, with the reason beside the setting: the gating and scan
checks leave out ``spare_*_flop`` (``SPARE_FLOPS`` in ``eco/eco.mk``), the
setup script's check of unclocked registers is told about their clock pins
by ``eco/allowances.tcl``, and the read-back of the parasitics counts open
outputs beside the nets that drive no load.

Trials
======

Three forms of the patch were tried before the one that signed off.

Nets used again by their patterns (dropped)
   The first patch used a net of the layout again wherever its simulation
   patterns matched those of the new netlist's net. 29 cells were copied, and
   the sign-off's equivalence check refused the result:

   .. code-block:: text

      FAIL  equiv        5 of 6 items passed, 81 s
              fail registers: 4 of 5580 registers' next states differ from the synthesised netlist:
              g_update[0].u_lane.grant_negative, ... g_update[3].u_lane.grant_negative

   The grant logic holds terms that are true for few input states, and a
   net with a different function shared their patterns, also with a second,
   independent set of sparse and dense patterns. Equal patterns prove only
   that two functions differ where they differ. The patch now uses a net
   again only where the layout builds its cone the same way, apart from
   buffers, inverter pairs, drive strength and the input order of symmetric
   gates, which proves the function equal.

Inversion ahead of the grant register (dropped)
   With cones matched by structure, the RTL that inverted the sign as it
   entered the grant register needed 115 copied cells: the copy of the
   arbitration reached back to the ``threshold`` register of the AXI strip
   through a reused inverter of 28 loads, and the flow read -158.1 ps at SS
   on ``threshold[1]`` to ``grant_negative``. The inversion moved after the
   grant register (a ``grant_invert`` register takes the polarity with the
   grant, and the increment stage inverts the sign), which the ports cannot
   tell apart and which the specification now describes. The changed cones
   then run from register to register: 17 copied cells, and +369.6 ps of
   setup slack through the patch at SS.

First whole sign-off (goal missed)
   The layout with that patch passed every check of the sign-off but the
   goal that keeps release 1.0's worst setup slack:

   .. code-block:: text

      FAIL  goals        7 of 8 items passed, 0 s
              fail setup_slack_ns: 0.024056 (at least 0.024198)

   The worst path is the one of release 1.0, ``g_update[2].u_lane.increment_valid``
   to ``u_coefficient_bank.g_sub_adc[6].g_term[1].value[23]``. Its clock nets
   and one of its data nets gained up to 0.09 fF of coupling to the wires of
   the patch and the spare groups, and lost 0.14 ps. The flow's extraction,
   which sets no via resistance, read +21.01 ps before the patch and +21.03 ps
   after it, so it cannot see that loss. The repair stage now gives every path
   within 1.5 ps of the start's worst setup slack (two paths) faster cells of
   the same footprint and pins in place, which changes no wire. One cell
   changed: ``u_coefficient_bank._12849_``, AO21x1 from LVT to SLVT.

Result
======

The whole sign-off (``make signoff``, 10 minutes on 8 threads with release
1.0 already built) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 65 s
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 49 changes
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 195 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS tiznit_nlc-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the routed DEF of release 1.0 with that of release
1.1 and keeps ports, pins, pin order, outline, placement and the clock tree.
Its exceptions are the five new flops and the 44 spare flops (clock tree) and
the six removed gates (placement). Its figures:

================ =====
Figure           Count
================ =====
cells added      462 (17 copied gates, 5 flops, 440 spare cells)
cells removed    6
cells resized    1 (the flavour change)
cells moved      0
nets rerouted    257
================ =====

Every project check passed on the patched layout (``make eco-checks``):

.. code-block:: text

   SCAN PASS 10 chains, 5584 flops, longest 602
   RESET X PASS                  (RTL and routed netlist)
   POWER PASS idle 11.6%, half 58.8%
   GATED PASS 96.9%
   SLVT PASS 4.9%
   CLOCKS PASS SS, TT and FF, modes func and shift
   LEAKAGE PASS TT, SS
   VIEWS CHECK PASS

Before and after
----------------

======================================= =============== ===============
Figure                                  Release 1.0     Release 1.1
======================================= =============== ===============
setup slack at SS (sign-off)            +24.2 ps        +29.0 ps
hold slack at FF (sign-off)             +7.6 ps         +7.6 ps
placed cells besides fill and taps      36,207          36,663
cell area                               5,397.4 um2     5,450.4 um2
flops                                   5,579           5,584 and 44 spare
idle / half-rate power                  11.6% / 58.8%   11.6% / 58.8%
gated flops                             96.9%           96.9%
SLVT share                              5.0%            4.9%
power at TT (SRAMs estimated)           54.00 mW        54.01 mW
leakage at TT                           0.554 mW        0.554 mW
leakage of the cells at SS              0.320 mW        0.320 mW
leakage at SS, SRAMs estimated          4.637 mW        4.642 mW
IR drop                                 1.90%           1.91%
worst clock slew, SS / TT / FF          54.9/51.1/51.5  54.9/51.2/51.5 ps
mean insertion at SS, clk / axi_clk     200 / 211 ps    200 / 211 ps
wire length                             281,239 um      282,116 um
======================================= =============== ===============

The worst setup slack rose by 4.8 ps because the cell that changed its
flavour lies on the two worst paths of release 1.0. The worst hold slack moved
by 0.02 ps. The SLVT share fell because the 440 RVT spare cells count among
the cells.

Not checked
===========

The flow's extraction does not match the sign-off's to a fraction of a
picosecond, so the guard of 1.5 ps around the start's worst paths rests on
the two extractions ranking the same paths worst. The global-route overflow
of release 1.0 (7 edges) was not measured again, because the ECO routes only
the touched nets; detailed routing of the patch is clean. The patch's method
of matching cones by structure copies more than a proof of equal functions
would allow, and the gates that synthesis restructured far from the change
were not compared with the layout.
