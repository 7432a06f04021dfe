===========
Release 1.3
===========

Release 1.3 is release 1.2's function laid out anew for power, inside release
1.2's outline and with its pins. Its target was the cells' power at TT in the
full-load window at 90% of release 1.2's or less, with the half-rate and idle
windows no higher in mW and within 60% and 15% of the new full load, and the
cells' leakage at SS no higher than release 1.2's. It is built by
``make signoff`` (the default release) from ``rtl/`` with the stages of
``flow/`` and the settings of ``flow/release_1_3.mk``. Runs 62 to 85 of the
table belong to it.

Where the power goes
====================

Run 62 split the cells' power of release 1.2's routed layout
(``build/metal/pnr/final``) at TT, on its parasitics and with the testbench's
activity in the three windows of the power check, by unit and by kind
(``make metal-power-breakdown``: ``scripts/power_split.tcl`` reads each
instance's power, then again with the flops' data pins held still, which
leaves their clock pins alone; ``scripts/power_breakdown.py`` sums them). A
cell that the layout added takes the unit of the nearest named cell that it
drives. The clock tree row holds the tree buffers, each unit's row its clock
gates under "clock tree"; "register data" is the flops' internal power less
that of their clock pins, plus the switching of their outputs.

Full load (``workload``), mW:

==================== ========== ========== ========= ============= ======= ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total
==================== ========== ========== ========= ============= ======= ======
input stage          0.054      0.176      0.213     0.167         0.001   0.610
correction lanes     0.217      2.387      2.045     5.036         0.009   9.694
delay-line logic     0.025      0.345      0.307     0.553         0.001   1.231
update lanes         0.101      1.057      0.554     0.808         0.004   2.522
accumulator bank     0.176      0.934      0.429     3.121         0.015   4.675
error monitors       0.050      0.450      0.236     0.438         0.004   1.178
AXI block            0.002      0.010      0.002     0.019         0.004   0.037
clock tree           3.389                                         0.001   3.390
all                  4.013      5.360      3.785     10.141        0.039   23.337
==================== ========== ========== ========= ============= ======= ======

Each unit's share of its full-load power in the other windows:

==================== ========= ========= =====================================================
Unit                 Half rate Idle      Why
==================== ========= ========= =====================================================
input stage          67%       34%       The valid bits and the held stage-1 codes clock every
                                         cycle; the bench drives codes with the valids low, so
                                         the port buffers and the valid gating switch at idle.
correction lanes     50%       1%        Every stage register is gated by its stage's valid,
                                         and at half rate each lane is valid in half the
                                         cycles.
delay-line logic     69%       11%       The write word's valid bits and the pointers clock
                                         every cycle, and at half rate some position is valid
                                         in every cycle, so the code register clocks too.
update lanes         55%       1%        The grant and increment registers are gated by the
                                         grant, and at half rate each lane grants in about
                                         half the cycles.
accumulator bank     67%       1%        Accumulators clock once per update (50%), but each
                                         lane's adder operands fell to zero in every cycle
                                         without a grant and rose again with the next, so the
                                         adders and saturation logic kept 70% of their power.
error monitors       72%       100%      A monitor sums e * e for every valid error in every
                                         mode, and the idle window keeps the errors valid.
AXI block            96%       66%       No register access in any window: leakage and the
                                         few ungated flops.
clock tree           65%       30%       The trunk to the clock gates and the leaves of the
                                         ungated flops run in every cycle.
==================== ========= ========= =====================================================

The half-rate window is 13.733 mW (58.8%) and idle 2.745 mW (11.8%). An
earlier record (Power of the full-load window) found the bank at 99% at half
rate; that was measured with a full-load window in which most accumulators
had saturated, and with random signs the bank is at 67%. Clock power is 40%
of the total (tree 4.01 mW, register clock pins 5.36 mW), combinational logic
43%, of which the lanes' multipliers and the bank's adders are 8.2 mW.

Plan
====

The breakdown gave these changes, with what each was expected to save at full
load, half rate and idle, and its cost:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Change
     - Expected, mW
     - Cause and cost
   * - Bank operands held between grants (RTL)
     - 0 / 0.6 to 1.0 / 0
     - The bank's adders at half rate kept 0.6 to 1.0 mW above the share of
       the updates. The select comes from the held increment slot, with the
       limit condition qualified by the lane's update: about 60 cells, no
       register, no new timing path.
   * - Flops at RVT
     - 0.5 / 0.3 / 0.05
     - The RVT scan flop's clock-pin energy is 7% under the LVT one's and its
       output arcs 6% under; clock-to-output rises by a few ps on paths that
       have slack, and leakage falls.
   * - Power recovery on paths with slack
     - 0.1 to 0.3 / the same / small
     - Smaller or higher-threshold cells where setup slack is over 20 ps
       after the clock tree; slack is spent down to that margin.
   * - The kit's small cells (xp) in synthesis and layout
     - 1 to 2 / 0.5 to 1 / 0.1
     - The smallest sizes were barred by the platform's default. They have
       half the input capacitance and internal energy of the x1 cells that
       stood in for them, and carry the combinational 43% and the repair
       buffers. Cost: slower cells, so more repair on the worst paths.
   * - Clock tree: leaves, skew limit, slew aim, gates driving their
       registers
     - 0.5 to 1 / 0.3 to 0.6 / 0.3
     - 385 tree buffers and 134 gates drew 4.2 mW; leaf buffers under a
       single gate, a 56 ps skew that fed hold repair and a tight slew aim
       were the candidates.
   * - Hold repair margin
     - 0.1 / 0.05 / small
     - 1,056 hold buffers at a margin of 10 ps (5 ps in the ECO).

Each change lowers full load and half rate in about the same proportion, and
the held operands lower half rate alone, so the ratio of half rate to full
load was expected to fall and that of idle, which the monitors and the trunk
hold, to rise by a point or two.

Trials
======

Each trial is a whole layout from synthesis to GDS with the power check of
``make checks`` (runs 63 to 82, four threads each, ``build/x``); the
slacks are those of the flow on extracted wires at the route stage, in ps.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 10 20

   * - Run
     - Layout
     - Full, mW
     - Half, mW
     - Idle, mW
     - Result
   * - 63
     - release 1.2's RTL, stages of release 1.0
     - 23.836
     - 14.061
     - 2.917
     - reference of the stages
   * - 64
     - release 1.3's RTL (held operands, revision ties)
     - 23.885
     - 12.924
     - 2.979
     - held operands: half -1.14
   * - 65
     - 64 with power recovery
     - 23.823
     - 12.885
     - 2.975
     - -0.06, kept
   * - 68
     - 65 with RVT flops
     - 23.494
     - 12.617
     - 2.860
     - -0.33, kept
   * - 66
     - 68 with a skew limit of 20 ps
     - 23.620
     - 12.660
     - 2.879
     - +0.13, dropped
   * - 67
     - 66 with power priced in placement and repair
     - 24.209
     - 13.108
     - 3.009
     - +0.59, dropped
   * - 69
     - 66 with leaves of at most 32 sinks and 40 um
     - 23.776
     - 12.769
     - 2.911
     - dropped
   * - 70
     - 66 with a clock slew aim of 100 ps
     - 24.274
     - 13.026
     - 2.942
     - 610 tree buffers, dropped
   * - 71
     - 70 with leaves of 64 sinks and 60 um
     - 24.499
     - 13.279
     - 3.192
     - dropped
   * - 72
     - 66 with a slew aim of 150 ps
     - 24.279
     - 12.982
     - 2.887
     - dropped
   * - 73
     - 68 with gates driving up to 48 registers themselves
     - 24.772
     - 13.269
     - 2.939
     - setup -134 ps, 154 ps of skew: dropped
   * - 74
     - 66 with gates driving up to 64 registers themselves
     - 25.474
     - 13.642
     - 2.934
     - setup -113 ps, dropped
   * - 75
     - 68 with the small cells
     - 20.030
     - 10.894
     - 2.663
     - -3.46, kept; 493 hold buffers
   * - 76
     - 68 with the small cells of xp5 and up only
     - 20.755
     - 11.240
     - 2.756
     - dropped for 75
   * - 77
     - 75 with a skew limit of 20 ps
     - 21.033
     - 11.540
     - 2.879
     - 646 tree buffers, dropped
   * - 79
     - 75 with RVT tree buffers
     - 20.144
     - 10.996
     - 2.731
     - 451 tree buffers, dropped
   * - 80
     - 75 with hold margins of 5 and 3 ps
     - 20.045
     - 10.911
     - 2.674
     - 537 hold buffers, no gain, dropped
   * - 81
     - 75 with a 4.32 um channel between the SRAM columns
     - \-
     - \-
     - \-
     - placement fails: the delay-line region is 106% full
   * - 82
     - 75 with an 8.64 um channel
     - 19.892
     - 10.871
     - 2.686
     - the snapped SRAM columns did not move; no effect

Run 78 took run 75's layout through the sign-off's timing, layout and deck
checks: all 16 groups passed, with setup +32.7 ps and hold +9.6 ps at
sign-off and ``power_mw`` 50.87 against the goal of 51.8.

The clock tree of release 1.0's settings stays: with the small cells it has
385 buffers, and every other tree tried had more buffers or more skew. The
tree builder meets a tighter skew limit, a laxer slew aim or larger leaves
with more buffers, not fewer, and gates that drive their registers leave the
gated branches unbalanced against the rest (154 ps of skew). The hold margin
stays at 10 ps: at 5 ps the count of hold buffers did not fall.

Release 1.3
===========

``flow/release_1_3.mk`` keeps runs 65, 68 and 75 (small cells, RVT flops,
power recovery at a margin of 20 ps), and the base layer adds balanced
chains, the spare groups and the revision tie pairs. Run 83, the first whole
sign-off run, failed its structure check: synthesis with the small cells ties
each scan output low through an HB1xp67 buffer, which the stitch did not
remove, so every scan output had the chain's driver and the tie's. The
stitch now removes those buffers too. Run 84 passed; its spare check then
found a scan input's port buffer 23.71 um from its nearest group, because the
port buffers come with the clock trees, after the spares. The spare plan now
counts every signal pin as a cell outside the regions, and run 85 is the
release.

Power after, from run 85's layout (``make power-breakdown-1.3``), mW:

==================== ========== ========== ========= ============= ======= ====== ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total  Before
==================== ========== ========== ========= ============= ======= ====== ======
input stage          0.040      0.167      0.198     0.114         0.000   0.519  0.610
correction lanes     0.199      2.271      1.763     3.884         0.003   8.119  9.694
delay-line logic     0.021      0.328      0.291     0.504         0.000   1.144  1.231
update lanes         0.112      1.008      0.522     0.556         0.001   2.198  2.522
accumulator bank     0.145      0.900      0.406     2.060         0.006   3.518  4.675
error monitors       0.039      0.423      0.202     0.323         0.001   0.988  1.178
AXI block            0.002      0.011      0.002     0.014         0.001   0.030  0.037
clock tree           3.349                                         0.001   3.350  3.390
all                  3.905      5.108      3.384     7.455         0.014   19.866 23.337
==================== ========== ========== ========= ============= ======= ====== ======

================= ============ ============ ============ ============
Window, cells, mW Release 1.2  Release 1.3  Bound        Ratio (1.3)
================= ============ ============ ============ ============
full load         23.337       19.866       21.003       \-
half rate         13.733       10.808       13.733       54.4% (60%)
idle              2.745        2.628        2.745        13.2% (15%)
leakage at SS     0.3205       0.1154       0.3205       \-
================= ============ ============ ============ ============

By unit and kind the half-rate window is 10.808 mW (bank 1.494, lanes 4.094,
tree 2.162) and idle 2.628 mW (monitors 0.987, tree 1.191). The bank's share
at half rate fell from 67% to 42%. The tree's idle power rose from 1.03 to
1.19 mW: with the smaller cells the trunk reaches the gates through more
buffers, and it is the larger part of the idle window's 0.12 mW of margin.

What each change saved, from the trials on the same stages (runs 63 to 75,
full / half / idle, mW):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Saved
     - Runs
   * - Bank operands held between grants
     - -0.05 / 1.14 / -0.06
     - 63 against 64
   * - Power recovery on paths with slack
     - 0.06 / 0.04 / 0.00
     - 64 against 65
   * - RVT flops
     - 0.33 / 0.27 / 0.12
     - 65 against 68
   * - The kit's small cells
     - 3.46 / 1.72 / 0.20
     - 68 against 75
   * - Base layer (chains, spares, ties) and the port buffers' spares
     - 0.16 / 0.09 / 0.04
     - 75 against 85

The held operands change nothing at full load, where every lane grants in
every cycle, and their figure there is the spread between two layouts of the
same stages. The small cells did most: the combinational power fell from
10.14 to 7.46 mW and the flops' data power from 3.79 to 3.38 mW, with fewer
repair and hold buffers (1,056 hold buffers in run 68, 546 in run 85).

Timing at SS on the sign-off's parasitics (``make near-endpoints``): no setup
endpoint lies within 10 ps of zero slack in either release. The worst are
+30.2 ps in release 1.2 (accumulator term 1 of sub-ADC 6, as the sign-off's
+30.2 ps) and +42.9 ps in release 1.3 (accumulator term 5 of sub-ADC 7); the
tenth worst endpoint of ``clk`` is +39.3 ps and +56.1 ps.

================================== =============== ===============
Figure                             Release 1.2     Release 1.3
================================== =============== ===============
setup at SS, hold at FF            +30.2, +7.8 ps  +42.9, +8.5 ps
placed cells (sign-off)            36,663          36,940
cell area                          5,450 um2       4,952 um2
utilization (sign-off)             62.0%           57.4%
SLVT cells                         4.9%            3.5%
flops behind clock gates           96.7%           96.7%
hold buffers                       798             546
clock tree buffers                 349             380
clock skew, latency at SS          60.1, 212.2 ps  51.6, 199.9 ps
static IR drop                     1.91%           1.98%
scan chains                        176 to 611      559 and 560
spare cells                        440 (44 groups) 564 (47 groups)
sign-off power (``power_mw``)      54.05 mW        50.72 mW
global-route overflow (copy)       6 tracks        0 tracks
================================== =============== ===============

Scan and spares
---------------

The ten chains hold 559 or 560 flops; chain 9 ends with the 176 flops of
``axi_clk`` behind one crossing from a ``clk`` flop behind a clock gate, whose
clocks arrive 20 ps apart at FF. ``make spares-1.3`` checks the routed
layout: 47 groups of 12 cells, each with a scan flop, XOR2, AO22, AO21, NAND2,
NOR2, buffer, two inverters, a clock buffer (BUFx4, LVT) and a tie cell of
each level, every logic cell and port buffer within 18.94 um of a group of
each kind. Groups stand in every lane band (1 or 2), the update engine (16),
the delay-line channel (2), each east band (1), the AXI block (1) and eight
outside the regions, of which two at the AXI pins in the AXI strip. The
revision field's eight tie cells each abut a tie cell of the other level; all
eight pairs sit in the AXI strip and were found abutting, fixed and held on
the routed layout.

=========== ==================== ====== ================= ==================
Kind        Cell                 Cells  Worst reach, um   Farthest cell
=========== ==================== ====== ================= ==================
flop        SDFHx1 (RVT)         47     18.94             u_input_stage._218_
xor2        XOR2x1 (RVT)         47     18.94             the same
mux2        AO22x1 (RVT)         47     18.94             the same
ao21        AO21x1 (RVT)         47     18.94             the same
nand2       NAND2x1 (RVT)        47     18.94             the same
nor2        NOR2x1 (RVT)         47     18.94             the same
buf         BUFx2 (RVT)          47     18.94             the same
inv1, inv2  INVx1 (RVT)          94     18.94             the same
clkbuf      BUFx4 (LVT)          47     18.94             the same
tiehi       TIEHIx1 (RVT)        47     18.94             the same
tielo       TIELOx1 (RVT)        47     18.94             the same
=========== ==================== ====== ================= ==================

The table is that of ``build/r13/pnr/reports/spares_final.rst``, which
``make spares-1.3`` writes with the place of every group.

Release runs
------------

Run 86 rebuilt every release from fresh clones of commit ``4692126`` (and of
``ab24966``, which changes the README alone), each beside the locked limits
with an empty build folder and home folder, on eight threads:

======================================== ==========================================
Run                                      Verdict
======================================== ==========================================
``make signoff`` (release 1.3)           SIGNOFF PASS, 30 passed; every own check passed
``signoff run ... --release`` (1.3)      SIGNOFF PASS, 30 passed
release 1.3's self-tests                 chain balance and spare checks refuse their bad
                                         inputs; the bank's bench passes on releases 1.3
                                         and 1.2 and fails on three broken copies; release
                                         1.3's netlist is equivalent to release 1.2's RTL,
                                         and a broken netlist is not
``make signoff RELEASE=1.2.1``           SIGNOFF OPEN (setup goal, +28.99 ps), record 20/20
``make signoff RELEASE=1.2``             SIGNOFF PASS, 30 passed, record 20/20
``make signoff RELEASE=1.1``             SIGNOFF PASS, 30 passed
``make signoff RELEASE=1.0``             SIGNOFF PASS, 29 passed
======================================== ==========================================

Release 1.3's routed DEF is the same byte for byte as run 85's, and those of
releases 1.0, 1.1, 1.2 and 1.2.1 as before release 1.3's work began. The own
checks passed on every release. Releases 1.2.1, 1.1 and 1.0 first stopped in
the clone of ``4692126`` when the disk filled with the trials' folders, and
were run again in the clone of ``ab24966``.

Pictures
--------

``doc/images/layout_1_3.png`` is the routed layout (``build/r13/pnr/final.png``),
``doc/images/spares_1_3.png`` the spare groups
(``build/r13/pnr/spares.png``) and ``doc/images/clock_tree_1_3.png`` the clock
trees (``make clock-picture-1.3``: the trunk of ``clk`` in yellow, its leaf
nets in cyan, ``axi_clk`` in red).

Not done
--------

- The outline and pins are release 1.2's, so the smaller cells start at 49.5%
  utilization against the target of 54% (``signoff/pending``).
- No clock tree structure beyond release 1.0's settings was kept: each one
  tried cost power or skew (runs 66, 69 to 74, 77 and 79), so the tree's
  idle power and its 380 buffers remain the largest fixed share.
- The lanes' multipliers (3.9 mW combinational, 4.0 mW of flops) were not
  restructured; moving the regressor register ahead of the Booth encoding
  would save about 300 flops but would break the register pairing that the
  equivalence proof against release 1.2 relies on.
- The spare groups' tie nets and the tracks over the groups are left to the
  router, as in release 1.1.
- A revision bit's net lands on its tie cell's pin by a V1 from M2 that the
  router places, and the tie cell of the other level abuts it; setting the
  bit moves that via and the end of the M2 wire onto the neighbour's pin, a
  change on V1 and M2, not a single via. No change was made to show it.
- The trials ran on four threads and the release on eight; their layouts
  differ by that alone, and the figures of different thread counts differ by
  up to 0.05 mW at full load (runs 63 and 64).
