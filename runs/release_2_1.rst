===========
Release 2.1
===========

Release 2.1 is the 1.125 GHz speed grade in the outline of the 2.x releases:
release 2.0's RTL, registers and ID (``0x4E4C_1204``) synthesized and laid
out for an 888.889 ps core clock at SS in release 2.0's outline, with its
pins in the same order, and with release 2.0.1's SRAM factors (1.60 and 0.65
on the SRAM's delays, 2.50 and 1.65 on its setup and hold requirements) in
the constraints of every stage from the first placement. It is built by
``make signoff RELEASE=2.1`` with the stages of ``flow/`` and the settings of
``flow/release_2_1.mk``, and signed off with ``signoff/tiznit_nlc_2_1.toml``.
Runs 137 to 144 of the table belong to it.

What breaks at 888.889 ps
=========================

Run 137 timed release 2.0.1's routed layout with the grade's constraints and
release 2.0.1's factors (``make endpoint-classes-2.0.1-at-2.1``: ``signoff
run signoff/tiznit_nlc_2_1.toml --only timing -D
layout=build/r201/pnr/final`` into its own folder, then the class table on
the parasitics that it extracted, each corner and mode in a session of its
own)::

    fail setup/func/SS: -0.029698 ns (at least 0), u_axi_regs.threshold[2]$_SDFF_PP0_/QN to
      g_update[2].u_lane.count[14]$_SDFFE_PP0P_/D; 12 of 11595 endpoints miss, by 0.08586 ns in all
    figures: period_ns=0.88889 setup_slack_ns=-0.029698 hold_slack_ns=0.010142

Setup at SS in the mode ``func``, worst slack in ps by class (fail: below 0;
near: 0 to 10 ps; the worst path's levels of logic after the launching flop,
its cell and wire delay in ps, and capture less launch clock arrival in ps),
beside release 1.4's own figures for the class at the same period, with
the levels of its worst path in parentheses (run 98, record Release 1.4,
where the delay line and the SRAMs form one class):

=========================== ==== ==== ======= ====== ====== ====== ====== ============
Class                       Fail Near Worst   Levels Cells  Wires  Skew   Release 1.4
=========================== ==== ==== ======= ====== ====== ====== ====== ============
update loop                 10   17   -4.8    20     709.3  11.1   -24.2  +25.1 (14)
correction lanes            0    2    +3.4    22     727.9  1.7    -23.1  +63.1 (20)
delay line                  0    0    +62.6   12     529.3  14.3   -123.4 +90.8 (10)
SRAM read paths             0    0    +178.5  3      151.1  6.1    -132.7 as above
SRAM write paths            0    0    +70.7   8      556.1  19.7   -20.6  as above
east inputs                 0    0    +47.0   3      176.8  1.3    port   +59.9 (4)
east outputs                0    0    +77.0   2      94.2   1.0    port   +79.9 (2)
west inputs                 0    0    > 100                               > 100
AXI block and crossings     2    0    -29.7   19     723.4  6.2    -34.8  +95.1 (12)
error monitors              0    5    +5.6    20     694.5  5.8    -40.2  +39.9 (18)
scan and reset              0    0    +64.4   3      214.3  19.1   port   > 100
=========================== ==== ==== ======= ====== ====== ====== ====== ============

Hold at FF held in every class, with 10.1 ps at least (``s_axi_wdata[17]``
into the AXI block); the SRAM write paths kept release 2.0.1's 13.1 ps, and
the read paths 126.6 ps. No setup endpoint was within 100 ps of zero at TT or
FF, nor in the mode ``shift``. Release 1.4's hold at FF under its own SRAM
factors was +9.0 ps at least; under release 2.0.1's it misses into the SRAMs
by 15.0 ps on 79 endpoints (run 135).

The two failing classes and their causes:

- AXI block and crossings: the ``threshold`` register of the AXI domain
  into the count of update lane 2 (``u_axi_regs.threshold[2]`` to
  ``g_update[2].u_lane.count[14]``), 19 levels and 723 ps of cells against
  6 ps of wire, captured 35 ps before it launches behind the count's clock
  gate. It was release 2.0's worst path at 941.176 ps (+22.8 ps) and lost
  the 52.3 ps by which the period shrank.
- Update loop: the increment sign of update lane 1 through the bank's
  operand select, the 32-bit add and the saturation into bit 2 of the term-2
  accumulator of sub-ADC 1, 20 levels and 709 ps of cells against 11 ps of
  wire, captured 24 ps early. The ten worst endpoints at SS::

    -29.7 ps  AXI block and crossings  lv 19 skew  -34.8  u_axi_regs.threshold[2] -> g_update[2].u_lane.count[14]
    -25.6 ps  AXI block and crossings  lv 19 skew  -34.8  u_axi_regs.threshold[2] -> g_update[2].u_lane.count[15]
     -4.8 ps  update loop              lv 20 skew  -24.2  g_update[1].u_lane.increment_negative -> g_sub_adc[1].g_term[2].value[2]
     -4.5 ps  update loop              lv 20 skew  -24.0  g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[0]
     -4.5 ps  update loop              lv 20 skew  -24.2  g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[2]
     -4.1 ps  update loop              lv 20 skew  -23.5  g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[6]
     -3.9 ps  update loop              lv 20 skew  -24.9  g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[24]
     -3.9 ps  update loop              lv 15 skew  -48.8  g_update[0].u_lane.grant_s2[3] -> g_update[0].u_lane.term5[8]
     -1.8 ps  update loop              lv 20 skew  -24.0  g_update[1].u_lane.increment_negative -> g_sub_adc[1].g_term[2].value[0]
     -1.7 ps  update loop              lv 15 skew  -48.8  g_update[0].u_lane.grant_s2[3] -> g_update[0].u_lane.term5[24]

(The accumulators are ``u_coefficient_bank.g_sub_adc[k].g_term[j].value``.)
The ten worst hold endpoints at FF::

     10.1 ps  AXI block and crossings  lv  3 skew   port  s_axi_wdata[17] -> u_axi_regs.step_acquire[17]
     11.2 ps  scan and reset           lv  0 skew   23.2  g_correction[6].u_lane.reduced_sum[21] -> g_correction[6].u_lane.partial_row2[20]/SI
     12.0 ps  west inputs              lv  3 skew   port  raw_s2[51] -> u_input_stage.g_position[7].s2_code[2]
     12.3 ps  scan and reset           lv  0 skew   16.7  u_axi_regs.invert_error -> u_axi_regs.step_acquire[9]/SI
     12.4 ps  scan and reset           lv  0 skew   19.5  g_correction[5].u_lane.reduced_sum[4] -> g_correction[5].u_lane.total[3]/SI
     12.8 ps  west inputs              lv  3 skew   port  raw_s2[54] -> u_input_stage.g_position[7].s2_code[5]
     13.1 ps  scan and reset           lv  0 skew   21.7  g_correction[0].u_lane.r3_one[0] -> g_correction[1].u_lane.total[1]/SI
     13.1 ps  SRAM write paths         lv  4 skew   20.9  u_delay_line.word_s2[48] -> u_delay_line.u_ram_pair0_low.u_macro/wdata_in[56]
     13.2 ps  AXI block and crossings  lv  3 skew   port  s_axi_wdata[16] -> u_axi_regs.step_acquire[16]
     13.3 ps  SRAM write paths         lv  4 skew   26.9  u_delay_line.word_valid[2] -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[2]

Plan
====

Every miss is cells, not wire: at most 11 ps of wire on any failing or near
path, so the denser 2.x floorplan, whose regions, seams and SRAM channel sit
between the same units as in release 1.4, is not their cause. Release
2.0.1's netlist was synthesized for 941.176 ps, and release 1.4 showed that
synthesis at the grade's period maps the bank's operand select and adder and
the crossing's logic in 12 to 14 levels where release 1.3's netlist took 17
to 19. The update loop has no spare cycle (its latency is 4 of at most 4),
and the sample path keeps its 6 of a fixed 8, so no register moves and the
RTL stays release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 22 42 14 22

   * - Class
     - Fix at the cause
     - Expected
     - Cost
   * - AXI block and crossings
     - synthesis at 888.889 ps (release 1.4: 17 to 12 levels on this class)
     - +60 to +100 ps
     - about 3% more cells, 0.1 to 0.3 mW in all
   * - update loop
     - the same (release 1.4: +34.5 ps on this class from release 1.3's
       netlist)
     - +25 to +40 ps
     - within the above
   * - correction lanes, error monitors
     - the same; 3.4 and 5.6 ps today, short of the 10 ps margin
     - +20 to +40 ps
     - within the above
   * - delay line, SRAM read and write, east and west ports, scan
     - none: 47 to 178 ps of slack
     - \-
     - \-
   * - hold into the SRAMs at FF
     - the SRAM factors in the constraints of every stage, so that the hold
       repairs of the clock-tree, route and ECO stages see the 82.5 ps hold
       requirement and the 0.65 early factor from the start, instead of a
       late ECO
     - at least +5 ps
     - about 200 delay cells, 0.1 mW (release 2.0.1's ECO: 211 cells,
       0.12 mW)
   * - spare clock buffers
     - the spare check also holds each within the spare groups' reach
       (19.1 um) of its leaf's nearest other pin, which release 2.0's layout
       misses twice (36.69 and 25.76 um)
     - \-
     - \-

Release 2.0's floorplan and settings carry over unchanged: the tiled regions
with 1.08 um seams, the SRAM rows 6.48 um apart with the 6.912 um channel,
the east strip with the sample registers' clock gates, the tree's 30 ps skew
bound and the buffer at the clock pin, and release 1.4's power settings that
release 2.0 already holds (the kit's small cells, RVT flops, power recovery
above a 20 ps margin, a placement density of 0.70 and BUFx8 at the gated
trees' roots). The power bound is release 1.4's 20.985 mW at full load;
release 2.0's 19.499 mW scaled by the clock is 20.651 mW, and the SRAM hold
buffers add about 0.1 mW.

Trials
======

Each run is a layout from the grade's synthesis to GDS in ``build/r21/`` on
eight threads, followed by ``make signoff RELEASE=2.1``; slacks are the
sign-off's, setup at SS and hold at FF in ps, and power is the cells' at TT in
mW.

=== ================================================= ======= ======= ====== ====== ===== ====================================
Run Layout                                            Setup   Hold    Full   Half   Idle  Result
=== ================================================= ======= ======= ====== ====== ===== ====================================
139 release 2.0's settings, grade, factors, reach     \-      \-      \-     \-     \-    stopped at the tree: spares far away
140 139, spare buffers joined through neighbours      +20.9   -1.2    20.688 11.333 2.696 hold of one SRAM input, slew
141 140 with a third ECO pass                         +20.9   -1.2    \-     \-     \-    the stage read 7.5 ps of hold
142 141, each ECO pass reads its own extraction back  +20.9   +9.8    20.690 11.333 2.696 every check passes
=== ================================================= ======= ======= ====== ====== ===== ====================================

Run 139 is release 2.0's settings with the grade's synthesis, the SRAM
factors in every stage and the leaf reach held.

Spare clock buffers out of reach (run 139). The clock-tree stage's spare
check stopped it: "pin A of spare_lane0_1_clkbuf is 23.11 um from the nearest
other pin of clknet_leaf_37_clk, over 19.1 um", and three more at 51.53,
39.85 and 22.79 um. The tree is built with each group's spare flop as a sink
of ``clk`` so that every group gets a leaf beside it, and the pairing of
buffers and leaves measured from those flops' clock pins; the flops' clocks
are tied low again right after, so the final distance is to the next pin of
the leaf, which can be a cluster's width away. The grade's tree also had
only 13 ungated leaves that clock no port register (release 2.0: 26). Run
140 pairs them without the spare flops' pins, nearest pair first, and counts
each buffer that joins a leaf as a pin of that leaf for the next, so that a
group reaches a leaf through a neighbour on it; a buffer goes past a leaf's
count of six only where no leaf with room lies within reach. All 48 buffers
then lie within 17.22 um of a pin of their leaves, on 12 leaves; the leaves
beside the east strip carry 11 and 8, whose slew the ECO stage's tree
pass brings under 54 ps.

The last ECO pass (runs 140 and 141). Run 140 failed two sign-off checks::

    fail slew/func/SS: 2 pins over; worst hold5187/Y 0.4531 ns (at most 0.32), hold5186/Y 0.4043 ns (at most 0.32)
    fail hold/func/FF: -0.00117 ns (at least 0), u_delay_line.word_s2[52] to u_delay_line.u_ram_pair1_low.u_macro/wdata_in[60]

The two delay cells were added by the hold repair of the ECO stage's second
and last pass, after its limit repair; a third pass (run 141) repaired their
slew. The SRAM input stayed at -1.2 ps, because the stage read it at +7.5 ps
before its third pass and left it alone, while its own report on the SPEF
that it wrote read -0.5 ps. The timer of the layout tool keeps the
parasitics that it read at the stage's start until a SPEF is read again, so
every pass judged the nets that the pass before had routed anew on the route
stage's wires. Run 142 writes the extraction of each pass and reads it back:
the second pass then read -0.9 ps, repaired it, and the third 8.6 ps with six
limits, which it repaired; the sign-off read +9.8 ps.

The flow's hold figure
======================

Release 2.0.1's record found the sign-off reading hold 5 to 7 ps below the
ECO stage's own figure. Each layout below was read in one session a way
(``make hold-reading-2.0``, ``make hold-reading-2.1``, ``scripts/hold_reading.tcl``:
the database of the ECO stage, release 2.1's constraints or the release's
own), hold at FF in ps on the worst endpoint. Run 141's database was read
from a copy with its own sign-off timing run, both removed after the run:

============================================ =========== ============= ======= =======
Reading                                      Release 2.0 Release 2.0.1 Run 141 Run 142
============================================ =========== ============= ======= =======
the stage's session, after its last pass     \-          +15.6 (SRAMs) +7.5    \-
slow and fast corners, the stage's SPEF once +10.7       +11.8         -0.5    +11.8
the same with the SPEF read for each corner  +10.7       +11.8         -0.5    +11.8
the fast corner alone, the stage's SPEF      +10.7       +11.7         -0.5    +11.8
the fast corner alone, the sign-off's SPEF   +8.4        +10.1         +0.3    +9.7
the sign-off                                 +8.5        +10.1         -1.2    +9.8
============================================ =========== ============= ======= =======

Reading the SPEF once or for each corner makes no difference, and neither do
the corners, derates and clock propagation: with the sign-off's SPEF the
flow's session reads the sign-off's figure to 0.1 ps on releases 2.0, 2.0.1
and 2.1 (run 142). Two causes remain. The larger is the stage's own timing:
the ECO stage judged each pass on the wires that the route stage had
extracted (8.0 ps on run 141), which reading back each pass's extraction
removes from release 2.1's flow on. The smaller is the extraction: the
sign-off's own reads 1.6 to 2.3 ps less hold than the flow's on releases
2.0, 2.0.1 and 2.1. On run 141's worst path a further 1.5 ps came between
the flow's session on the sign-off's SPEF and the sign-off, where the
sign-off's path carries 0.2 fF less on the net between two hold buffers;
that part was not resolved, and it did not recur on run 142. The flow keeps
its own extraction, and the ECO stage's hold margin of 5 ps, which covers
the measured difference of at most 2.5 ps, stays as it is: the margin is set
from the measurement, and the flow now reads its own wires as the sign-off
reads its own.

Release run
===========

Run 143 is ``signoff run signoff/tiznit_nlc_2_1.toml --record`` on run 142's
layout, whose own checks ran in run 142::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        9 of 9 items passed
    figures: ... synth_cells=33595 die_area_um2=10650 core_area_um2=9764.2 cell_area_um2=4984
      wire_length_um=2.3349e+05 power_mw=52.847 period_ns=0.88889 setup_slack_ns=0.020941
      hold_slack_ns=0.00977 ...

    SIGNOFF PASS tiznit_nlc-2.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals hold the grade's periods (``period_ns`` 0.888889,
``period_axi_clk_ns`` 1.77778) and the sign-off's power (52.847 mW against
release 1.4's 53.7 mW). The frozen check holds ports, pins, pin order and
outline to release 2.0.1's layout. The testbench ran at the grade's period
in every sign-off run (``releases/1.4.json`` gives 0.888889 ns), and the
power check gives the same period to its window runs: 12,000 cycles of
0.8891 ns at full load, 1,200 of 0.8902 ns at half rate and 5,000 of
0.8890 ns idle.

The own checks: SCAN PASS (ten chains, 559 and 560 flops), RESET X PASS on
the RTL and the netlist, POWER PASS, GATED PASS 96.7%, SLVT PASS 5.6%,
CLOCKS PASS at SS, TT and FF in both modes, LEAKAGE PASS, SRAM FACTORS PASS,
SRAM SS HOLD PASS, the floorplan check (54.6% at the floorplan, 61.8%
placed), OVERFLOW PASS (0 tracks on a copy of the final layout), SPARES
PASS, VIEWS CHECK PASS and the revision copy (below).

Classes after
-------------

``make endpoint-classes-2.1`` on the sign-off's parasitics, setup at SS in
the mode ``func``, against run 137:

=========================== ==== ==== ======= ====== ====== ====== ====== =========
Class                       Fail Near Worst   Levels Cells  Wires  Skew   Run 137
=========================== ==== ==== ======= ====== ====== ====== ====== =========
update loop                 0    0    +49.1   11     597.2  2.9    -48.5  -4.8
correction lanes            0    0    +32.6   21     698.1  2.0    -14.1  +3.4
delay line                  0    0    +97.4   10     551.1  2.6    -46.6  +62.6
SRAM read paths             0    0    +170.7  3      170.4  8.6    -120.4 +178.5
SRAM write paths            0    0    +129.0  8      454.5  29.0   -45.5  +70.7
east inputs                 0    0    +59.4   3      158.8  1.4    port   +47.0
east outputs                0    0    +92.8   2      85.1   1.2    port   +77.0
west inputs                 0    0    > 100                               > 100
AXI block and crossings     0    0    +81.3   13     588.5  27.2   -27.8  -29.7
error monitors              0    0    +20.9   17     713.6  1.2    -33.9  +5.6
scan and reset              0    0    > 100                               +64.4
=========================== ==== ==== ======= ====== ====== ====== ====== =========

The grade's synthesis gained 110.0 ps on the crossing (now from the access
address to the read holding register, 13 levels) and 53.9 ps on the update
loop (now inside update lane 2, from the held stage-2 code of its grant to
the term-4 increment, 11 levels). The error monitors' count, 17 levels of
RVT cells captured 34 ps early, are now the worst class at +20.9 ps, and the
correction lanes' final add follows at +32.6 ps; no class has an endpoint
within 10 ps. At TT and FF no setup endpoint is within 100 ps of zero, nor
in the mode ``shift``. Hold, the worst endpoint of each class in the mode
``func``:

=========================== ======= ======= ======= ===========
Class                       SS      TT      FF      FF, run 137
=========================== ======= ======= ======= ===========
update loop                 +71.6   +41.7   +25.7   +24.0
correction lanes            +52.8   +31.6   +18.9   +17.4
delay line                  +96.2   +62.0   +40.6   +41.6
SRAM read paths             +124.3  +124.4  +123.4  +126.6
SRAM write paths            +123.4  +52.0   +9.8    +13.1
east inputs                 +56.6   +31.5   +18.8   +18.2
east outputs                > 100   +81.0   +56.1   +55.3
west inputs                 +54.3   +31.6   +19.2   +12.0
AXI block and crossings     +40.6   +22.0   +15.0   +10.1
error monitors              +54.4   +31.0   +19.7   +21.4
scan and reset              +41.8   +24.4   +11.5   +11.2
=========================== ======= ======= ======= ===========

The ten worst setup endpoints at SS::

     20.9 ps  error monitors           lv 17 skew  -33.9  g_monitor[3].u_monitor.count[1] -> g_monitor[3].u_monitor.count[13]
     26.7 ps  error monitors           lv 17 skew  -32.5  g_monitor[7].u_monitor.count[0] -> g_monitor[7].u_monitor.count[13]
     32.6 ps  correction lanes         lv 21 skew  -14.1  g_correction[3].u_lane.reduced_sum[6] -> g_correction[3].u_lane.total[24]
     32.7 ps  correction lanes         lv 20 skew  -28.8  g_correction[4].u_lane.reduced_sum[6] -> g_correction[4].u_lane.total[24]
     33.9 ps  error monitors           lv 18 skew  -33.9  g_monitor[3].u_monitor.count[1] -> g_monitor[3].u_monitor.count[14]
     37.1 ps  error monitors           lv 22 skew  -34.4  error_data[30] -> g_monitor[5].u_monitor.result[24]
     37.6 ps  correction lanes         lv 20 skew  -40.1  g_correction[5].u_lane.reduced_carry[6] -> g_correction[5].u_lane.total[24]
     40.0 ps  correction lanes         lv 20 skew  -31.1  g_correction[2].u_lane.reduced_sum[6] -> g_correction[2].u_lane.total[24]
     42.0 ps  error monitors           lv 22 skew  -36.9  error_data[30] -> g_monitor[5].u_monitor.sum[24]
     44.4 ps  error monitors           lv 18 skew  -32.5  g_monitor[7].u_monitor.count[0] -> g_monitor[7].u_monitor.count[14]

The ten worst hold endpoints at FF::

      9.8 ps  SRAM write paths         lv  3 skew   27.6  u_delay_line.word_s1[0] -> u_delay_line.u_ram_pair1_high.u_macro/wdata_in[0]
      9.9 ps  SRAM write paths         lv  3 skew   25.3  u_delay_line.word_s2[30] -> u_delay_line.u_ram_pair0_low.u_macro/wdata_in[38]
     10.6 ps  SRAM write paths         lv  4 skew   26.7  u_delay_line.word_s1[25] -> u_delay_line.u_ram_pair1_high.u_macro/wdata_in[25]
     11.5 ps  scan and reset           lv  0 skew   23.4  g_correction[4].u_lane.reduced_valid -> g_correction[4].u_lane.total_valid/SI
     11.6 ps  SRAM write paths         lv  3 skew   27.2  u_delay_line.word_s1[14] -> u_delay_line.u_ram_pair1_high.u_macro/wdata_in[14]
     12.2 ps  scan and reset           lv  0 skew   20.9  g_correction[0].u_lane.reduced_sum[2] -> g_correction[0].u_lane.total[1]/SI
     12.4 ps  scan and reset           lv  0 skew   19.1  g_correction[3].u_lane.reduced_sum[1] -> g_correction[2].u_lane.r3_one[0]/SI
     12.6 ps  scan and reset           lv  0 skew   20.1  g_correction[6].u_lane.s2_one[3] -> g_correction[5].u_lane.total[24]/SI
     13.1 ps  scan and reset           lv  0 skew   24.9  g_correction[0].u_lane.r2_one[3] -> g_correction[0].u_lane.partial_row6[6]/SI
     13.5 ps  scan and reset           lv  0 skew   22.6  g_correction[7].u_lane.reduced_valid -> g_correction[7].u_lane.total[23]/SI

Layout figures
--------------

===================================== =============== =============== ===============
Figure                                Release 1.4     Release 2.0.1   Release 2.1
===================================== =============== =============== ===============
clock, SS                             888.889 ps      941.176 ps      888.889 ps
synthesized cells                     33,630          32,757          33,595
placed cells (no taps, fill, SRAMs)   37,738          37,135          37,985
cell area, um2                        4,971           4,949           4,984
utilization at the floorplan, placed  49.8%, 57.6%    54.3%, 61.4%    54.6%, 61.8%
utilization routed                    \-              62.9%           63.3%
hold buffers                          435             802             942
clock-tree buffers                    450             378             376
cells LVT / RVT / SLVT                6,406 / 29,519  5,457 / 30,302  5,992 / 29,865
                                      / 1,813         / 1,376         / 2,128
SLVT share                            4.8%            3.7%            5.6%
insertion delay at SS, clk / axi_clk  222 / 226 ps    213.5 / 223.7   210.3 / 207.9
clock slew at SS, TT, FF              51.9, 40.0,     52.8, 40.5,     53.2, 38.7,
                                      36.0 ps         37.1 ps         34.6 ps
wire length                           250,745 um      237,595 um      233,492 um
static IR drop                        1.92%           1.68%           1.75%
global-route overflow, on a copy      0               0               0
===================================== =============== =============== ===============

Cells are counted from the routed DEF without taps, fill and the SRAMs: hold
buffers by their names (``hold*``), tree buffers as ``clkbuf_*``, the
``axi_clk`` delay buffers and the buffer at the ``clk`` pin. Release 2.1's
hold repairs see the SRAM factors from the clock-tree stage on, and its 942
hold buffers compare with release 2.0.1's 802, of which 211 came from that
release's ECO; how many of release 2.1's serve the SRAMs was not counted.
The grade's synthesis and repairs take more LVT and SLVT cells, 5.6% SLVT
against the specification's bound of 32%.

Power
-----

The cells' power at TT with the testbench run at the grade's period, from
``make checks-2.1`` and ``make power-breakdown-2.1`` on run 142's layout, in
mW:

============ ============ ============= ============ ==============
Window       Release 1.4  Release 2.0.1 Release 2.1  Share of full
============ ============ ============= ============ ==============
full load    20.985       19.622        20.690       100%
half rate    11.556       10.762        11.333       54.8%
idle         2.796        2.598         2.696        13.0%
============ ============ ============= ============ ==============

The full load is 0.295 mW under release 1.4's 20.985 mW, the bound. Per
sample at full load the cells take 2.299 pJ (20.690 mW at 9.0 GS/s), against
2.308 pJ for release 2.0.1 (19.622 mW at 8.5 GS/s) and 2.332 pJ for release
1.4. The cells leak 0.017 mW at TT and 0.135 mW at SS (release 1.4: 0.127,
release 2.0.1: 0.114), under the bound of 0.3205 mW; with the SRAMs at their
stated 1.782 mW each the total at SS is 7.261 mW. The sign-off's power,
which adds the SRAMs' stated 2 mW each, is 52.847 mW against the goal of
53.7 mW.

By unit and kind, full load:

==================== ========== ========== ========= ============= ======= ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total
==================== ========== ========== ========= ============= ======= ======
input stage          0.067      0.177      0.190     0.115         0.000   0.549
correction lanes     0.222      2.412      1.842     4.157         0.003   8.636
delay-line logic     0.004      0.347      0.316     0.586         0.001   1.254
update lanes         0.101      1.068      0.553     0.564         0.001   2.287
accumulator bank     0.166      0.957      0.411     2.233         0.008   3.775
error monitors       0.041      0.447      0.210     0.338         0.002   1.038
AXI block            0.002      0.012      0.002     0.013         0.002   0.030
clock tree           3.005                                         0.001   3.006
ports and spares                                     0.114                 0.114
all                  3.609      5.419      3.525     8.119         0.019   20.690
==================== ========== ========== ========= ============= ======= ======

Half rate:

==================== ========== ========== ========= ============= ======= ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total
==================== ========== ========== ========= ============= ======= ======
input stage          0.038      0.093      0.111     0.111         0.000   0.353
correction lanes     0.113      1.237      0.935     2.065         0.004   4.355
delay-line logic     0.004      0.347      0.183     0.330         0.001   0.865
update lanes         0.075      0.582      0.304     0.315         0.001   1.278
accumulator bank     0.094      0.484      0.198     0.809         0.009   1.595
error monitors       0.024      0.250      0.150     0.313         0.002   0.739
AXI block            0.002      0.012      0.002     0.012         0.002   0.030
clock tree           2.003                                         0.001   2.004
ports and spares                                     0.114                 0.114
all                  2.353      3.006      1.883     4.071         0.021   11.333
==================== ========== ========== ========= ============= ======= ======

Idle:

==================== ========== ========== ========= ============= ======= ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total
==================== ========== ========== ========= ============= ======= ======
input stage          0.004      0.010      0.028     0.105         0.000   0.147
correction lanes     0.018      0.062      0.015     0.005         0.005   0.104
delay-line logic     0.001      0.053      0.013     0.070         0.001   0.137
update lanes         0.006      0.017      0.006     0.009         0.002   0.040
accumulator bank     0.022      0.011      0.001     0.000         0.011   0.045
error monitors       0.041      0.447      0.210     0.338         0.002   1.038
AXI block            0.002      0.012      0.001     0.004         0.002   0.021
clock tree           1.047                                         0.001   1.048
ports and spares                                     0.114                 0.114
all                  1.141      0.611      0.274     0.646         0.024   2.696
==================== ========== ========== ========= ============= ======= ======

The correction lanes (41.7%), the bank (18.2%), the tree (14.5%) and the
update lanes (11.1%) take most of the full load, as in release 1.4, whose
lanes drew 8.616 mW and bank 3.775 mW. The tree draws 3.006 mW against
release 1.4's 3.409 mW, since the 2.x outline's tree is shorter (376 buffers
against 450). The error monitors, which sum every valid error in every mode,
take all of their full-load power when idle, as in every release.

Base layer
----------

The ten chains hold 559 and 560 flops (``build/r21/pnr/reports/scan_chains.rpt``,
SCAN PASS). The 48 spare groups of 12 cells (576) leave every logic cell and
port buffer within 17.70 um of each kind (limit 19.1 um, release 2.0: 46
groups). Each group's clock buffer is on an ungated leaf of ``clk`` that
clocks no port register, traced through buffers and inverters, and within
17.22 um of the nearest other pin of that leaf; the spare check refuses
release 2.0's layout, whose buffers of groups ``east4_0`` and ``engine_10``
lie 36.69 and 25.76 um from theirs (``make spares-selftest-2.1``). The
buffers use 12 of the 13 such leaves; ``clknet_leaf_47_clk`` and
``clknet_leaf_52_clk`` beside the east strip carry 11 and 8, past the count of
six, because the east strip's leaves all clock port registers and no other
leaf lies within reach of the strip's groups. The sign-off's clocks check
holds every port register within 24.6 ps of the mean arrival (limit 44.4 ps)
and no clock pin's slew above 53.2 ps at SS.

The spare groups of the routed layout, as ``make spares-2.1`` writes them
in ``build/r21/pnr/reports/spares_final.rst``:

============ ========== ===== ====== ===== ================== =================
Group        Region     x, um y, um  Cells Clock leaf         Leaf distance, um
============ ========== ===== ====== ===== ================== =================
axi_0        axi        44.41 118.98 12    clknet_leaf_46_clk 6.44
delay_line_0 delay_line 36.30 42.52  12    clknet_leaf_29_clk 1.50
delay_line_1 delay_line 36.27 79.90  12    clknet_leaf_49_clk 1.82
east0_0      east_0     84.42 7.36   12    clknet_leaf_35_clk 9.07
east1_0      east_1     84.31 17.44  12    clknet_leaf_35_clk 9.23
east2_0      east_2     84.40 31.97  12    clknet_leaf_28_clk 8.86
east3_0      east_3     84.50 50.98  12    clknet_leaf_52_clk 7.78
east4_0      east_4     84.44 70.78  12    clknet_leaf_52_clk 8.32
east5_0      east_5     84.40 89.82  12    clknet_leaf_47_clk 9.50
east6_0      east_6     84.32 104.08 12    clknet_leaf_47_clk 7.51
east7_0      east_7     84.33 112.52 12    clknet_leaf_47_clk 7.72
engine_0     engine     55.73 11.86  12    clknet_leaf_35_clk 10.21
engine_1     engine     66.39 11.61  12    clknet_leaf_35_clk 10.96
engine_2     engine     77.10 11.74  12    clknet_leaf_35_clk 9.07
engine_3     engine     55.71 30.78  12    clknet_leaf_28_clk 9.88
engine_4     engine     66.44 30.98  12    clknet_leaf_28_clk 10.85
engine_5     engine     77.11 30.69  12    clknet_leaf_28_clk 8.86
engine_6     engine     55.62 49.81  12    clknet_leaf_52_clk 3.24
engine_7     engine     66.55 49.95  12    clknet_leaf_52_clk 8.26
engine_8     engine     77.19 49.73  12    clknet_leaf_52_clk 7.78
engine_9     engine     55.37 68.96  12    clknet_leaf_52_clk 10.21
engine_10    engine     66.48 68.94  12    clknet_leaf_52_clk 11.12
engine_11    engine     77.31 68.87  12    clknet_leaf_52_clk 8.32
engine_12    engine     55.86 88.06  12    clknet_leaf_47_clk 4.74
engine_13    engine     66.36 88.09  12    clknet_leaf_47_clk 10.91
engine_14    engine     77.42 87.97  12    clknet_leaf_47_clk 9.50
engine_15    engine     55.48 107.17 12    clknet_leaf_47_clk 10.19
engine_16    engine     66.07 107.03 12    clknet_leaf_47_clk 11.02
engine_17    engine     77.63 107.28 12    clknet_leaf_47_clk 7.51
lane0_0      lane_0     14.38 7.25   12    clknet_leaf_37_clk 2.96
lane0_1      lane_0     37.64 7.54   12    clknet_leaf_28_clk 10.04
lane1_0      lane_1     14.48 17.57  12    clknet_leaf_37_clk 2.97
lane1_1      lane_1     37.52 17.71  12    clknet_leaf_28_clk 10.04
lane2_0      lane_2     12.52 32.20  12    clknet_leaf_38_clk 5.02
lane3_0      lane_3     12.73 51.39  12    clknet_leaf_29_clk 5.45
lane4_0      lane_4     12.84 70.67  12    clknet_leaf_32_clk 7.56
lane5_0      lane_5     12.60 90.00  12    clknet_leaf_33_clk 6.75
lane6_0      lane_6     14.40 103.86 12    clknet_leaf_42_clk 6.54
lane6_1      lane_6     37.59 103.84 12    clknet_leaf_47_clk 7.57
lane7_0      lane_7     14.29 112.43 12    clknet_leaf_42_clk 6.22
lane7_1      lane_7     37.70 112.52 12    clknet_leaf_46_clk 7.62
open_0       lane_1     2.73  18.45  12    clknet_leaf_37_clk 15.07
open_1       axi        25.41 119.61 12    clknet_leaf_42_clk 1.39
open_2       axi        66.87 119.70 12    clknet_leaf_47_clk 13.66
open_3       lane_4     2.59  77.58  12    clknet_leaf_33_clk 17.22
open_4       lane_3     2.69  45.05  12    clknet_leaf_29_clk 15.61
open_5       lane_5     2.69  97.16  12    clknet_leaf_42_clk 11.63
open_6       lane_0     47.59 2.43   12    clknet_leaf_35_clk 7.77
============ ========== ===== ====== ===== ================== =================

Revision copy. ``make revision-copy-2.1`` moves the V1 of revision bit 0 of
ID from its low tie to its high tie ("VIA12 moved from 69.849,118.989 on
u_axi_regs.u_revision.g_bit[0].g_tie.u_tie to 69.687,118.989 on
revision_0_tiehi"). Against the release, the copy's masks differ on V1 alone
(two shapes, 0.0006 um2), and the sign-off's layout-versus-schematic check
of the copy passes ("PASS lvs 7 of 7 items passed").

The SRAM's margins on the new layout
====================================

The SRAM's output transition. The factors scale the SRAM's delays but leave
its output transition at the typical view's. ``make sram-read-slew-2.1``
times the read paths with the transition at every first cell after the read
data (217 inputs: 213 AO32x1, 2 AO33x2 and 2 AOI221xp5, all RVT) scaled by
the late factor at SS and by the early one at FF, on the sign-off's
parasitics; the timer carries the scaled transitions on through those cells:

============================== ============== ============== ===========
Read paths                     Transition     Slack before   Slack after
============================== ============== ============== ===========
setup at SS, late factor 1.60  15.5 to 24.8   +170.7         +168.5
hold at FF, early factor 0.65  15.5 to 10.0   +123.4         +122.5
============================== ============== ============== ===========

The widest transition at the first cells is 15.5 ps, so even scaled it sits
low in the cells' tables, and the read class loses 2.2 ps of its 170.7 ps at
SS. The weakness is settled for this layout.

Hold at SS. The kit's flops' hold requirement at the transitions that the
SRAMs' pins see grows from TT to SS by at most 2.098 times (SDFHx1 SLVT, D
falling, 20 ps clock and 320 ps data transition, 8.3 to 17.5 ps), and by at
most 20.4 ps (DFFHQNx1 RVT, 44.3 to 64.8 ps), so the least hold factor at SS
is 2.10 (``scripts/sram_margin.py``, in ``make sram-margin-2.1``), above the
1.65 that the constraints take at every corner. ``make sram-ss-hold-2.1``
times the SRAMs' paths at SS with the SRAM's hold requirement at 2.10 times
its view's (105 ps) and fails where one is below zero. On release 2.1's layout
the write paths keep 100.9 ps in the mode ``func`` and 118.8 ps in ``shift``
(123.4 ps under 1.65), and the read paths, which the SRAM's requirement does
not bind, 124.3 ps: SRAM SS HOLD PASS. A requirement of 5.0 times (250 ps)
must fail, and does at -44.1 ps (``make sram-ss-hold-selftest-2.1``). The
self-test first took 4.0 times, which the write paths still met by 5.9 ps
in the clean rebuild (run 144), so its bad input was not bad; it now takes
5.0 times. The check runs in
``make signoff RELEASE=2.1``; the constraints keep one hold factor, since the
stages time both corners in one session.

Views
=====

``make signoff RELEASE=2.1`` writes the views of run 142's database into
``build/r21/views/``, one corner a session, and reads them back (VIEWS CHECK
PASS). The LEF is byte-identical to releases 2.0 and 2.0.1
(``cmp build/r21/views/tiznit_nlc.lef build/r201/views/tiznit_nlc.lef``; MD5
``940ddb6d``), so a chip places either grade in the same site. The interface
figures at SS, in ps from the clock pin, beside release 2.0.1's:

==================================== ============== ============= =============
Ports                                Figure at SS   Release 2.0.1 Release 2.1
==================================== ============== ============= =============
west inputs (``raw_*``)              setup          31.1          55.0
west inputs                          hold           139.8         127.4
east inputs (``err_*``)              setup          5.5           -0.9
east inputs                          hold           130.0         124.0
AXI inputs                           setup          414.8         429.8
AXI inputs                           hold           159.5         142.4
east outputs (``smp_*``)             clock to out   334.9 - 411.2 333.3 - 391.8
AXI outputs                          clock to out   385.9 - 616.7 364.5 - 632.5
==================================== ============== ============= =============

Pictures
========

The routed layouts of releases 2.0.1 and 2.1 at the same scale (11 pixels a
micrometre, 1,004 pixels wide):

.. list-table::
   :header-rows: 1

   * - Release 2.0.1 (run 134)
     - Release 2.1 (run 142)
   * - .. image:: ../doc/images/layout_2_0_1.png
          :width: 100%
     - .. image:: ../doc/images/layout_2_1.png
          :width: 100%

The lanes stand in green and blue bands, the engine in purple, the delay
line's logic in cyan in the channel between the four SRAMs, the east port
registers in yellow and the AXI block in red along the north edge; the
grade's layout fills the same regions a little more densely. Its
`clock trees <../doc/images/clock_tree_2_1.png>`_ and
`spare groups <../doc/images/spares_2_1.png>`_ are drawn apart
(``make pictures-2.1``).

Clean rebuild
=============

Run 144 rebuilt every release from a fresh clone of commit ``3db8f9d``
(release 2.1 with the refactor of the spare distance, which repeats run
142's layout byte for byte) with an empty build folder and home folder:

=============================== ========= ================================ ========
Step                            Time, s   Verdict                          DEF MD5
=============================== ========= ================================ ========
``make signoff`` (2.0.1)        1,256     SIGNOFF PASS, 30 passed          96fad8fa
``make signoff RELEASE=2.1``    1,361     SIGNOFF PASS, 30 passed          a7ef393a
``signoff run ... --release``   517       SIGNOFF PASS, 30 passed          \-
``RELEASE=2.0``                 874       SIGNOFF PASS, 29 passed          6d29e9d6
``RELEASE=1.4``                 1,210     SIGNOFF PASS, 30 passed          7a42edb3
``RELEASE=1.3``                 1,131     SIGNOFF PASS, 30 passed          cde0ddac
``RELEASE=1.2.1``               1,524     SIGNOFF OPEN, its listed goal    ae20b36d
``RELEASE=1.2``                 1,151     SIGNOFF PASS, 30 passed          d789839a
``RELEASE=1.1``                 1,083     SIGNOFF PASS, 30 passed          badc195b
``RELEASE=1.0``                 1,018     SIGNOFF PASS, 29 passed          a84dc910
=============================== ========= ================================ ========

Every own check of releases 2.0.1 and 2.1 passed, and every final DEF is
byte-identical to its record. The self-tests refused their bad inputs, but
for one: ``make sram-ss-hold-selftest-2.1`` took 4.0 times the SRAM's hold
requirement at SS, which the layout still met by 5.9 ps, so the test failed
for its input, not for the check. It now takes 5.0 times and the check
refuses it at -44.1 ps (commit ``ae45650``, run on run 142's layout, not in a
fresh clone). The other self-tests (spares and revision copy of release 2.1,
the SRAM factors on the layout and the typed case, the spares of release
2.0, the overflow check, the chain balance and the floorplan check) passed.

CI
==

``.ci/run`` on a fresh clone of commit ``db1f4d4`` with an empty home
folder passed its 34 steps in 1,556 s, while the clean rebuild ran beside it
on the same machine, so alone it takes less; the limit is 30 minutes. For
release 2.1 it runs the layout through placement with the SRAM factors in
the flow (37 s), the floorplan check (6 s), the equivalence of the placed
netlist (14 s) and the early sign-off (59 s). It leaves release 2.1's
testbench, mutants and coverage to ``make signoff``: release 1.4's function
step runs the same design description, testbench and period (175 s).
