===========
Release 1.4
===========

Release 1.4 is the 1.125 GHz speed grade of release 1.3: release 1.3's RTL,
registers and ID (``0x4E4C_1204``) synthesized and laid out for an 888.889 ps
core clock at SS inside release 1.3's outline, with its pins in the same
order. Its targets are SIGNOFF PASS at 888.889 ps and 1777.778 ps in both
modes at SS, TT and FF; the cells' power at TT in the full-load window at most
21.03 mW (release 1.3's 19.866 mW times 1.125/1.0625); half rate and idle
within 60% and 15% of it; the cells' leakage at SS at most 0.3205 mW; and the
sign-off's power at most 53.7 mW. It is built by ``make signoff`` (the
default release) with the stages of ``flow/`` and the settings of
``flow/release_1_4.mk``. Runs 87 to 101 of the table belong to it.

What breaks at 888.889 ps
=========================

Run 87 timed release 1.3's routed layout (run 85) with the grade's
constraints: ``signoff run signoff/tiznit_nlc_1_4.toml --only timing -D
layout=build/r13/pnr/final``, then ``make endpoint-classes`` on the
parasitics that it extracted, which times each corner and mode in a session
of its own and sorts every endpoint within 100 ps of zero into a class by its
start and end (``scripts/endpoint_classes.py``). The sign-off gave::

    FAIL  slack        35 of 36 items passed, 52 s
          fail setup/func/SS: -0.009406 ns (at least 0), g_update[3].u_lane.increment_slot[1]$_SDFF_PP0_/QN
          to u_coefficient_bank.g_sub_adc[7].g_term[5].value[14]$_SDFFE_PP0P_/D; 5 of 11595 endpoints miss,
          by 0.03652 ns in all
    figures: period_ns=0.88889 setup_slack_ns=-0.009406 hold_slack_ns=0.008534

Setup at SS in the mode ``func``, by class (fail: below 0; near: 0 to 10 ps;
worst path: levels of logic after the launching flop, cell and wire delay in
ps, capture less launch clock arrival in ps, the cells' threshold voltages and
how many are the kit's small xp cells):

=========================== ==== ==== ======= ====== ====== ====== ====== ============ ====
Class                       Fail Near Worst   Levels Cells  Wires  Skew   Vt           xp
=========================== ==== ==== ======= ====== ====== ====== ====== ============ ====
update loop                 5    9    -9.4    19     695.7  6.1    -34.4  L6 R7 SL6    4
correction lanes            0    4    +2.0    22     705.7  1.7    -44.1  L12 R2 SL8   9
delay line and SRAMs        0    0    +94.6   10     595.0  1.2    -50.2  L1 R9        3
east inputs                 0    0    +53.5   4      174.7  1.6    port   R4           4
east outputs                0    0    +68.0   2      77.7   1.5    port   SL2          2
west inputs                 0    0    > 100
AXI block and crossings     0    0    +31.2   17     650.1  13.0   -40.4  R17          7
error monitors              0    2    +8.8    19     651.1  6.7    -43.6  L12 SL7      4
scan and reset              0    0    > 100
=========================== ==== ==== ======= ====== ====== ====== ====== ============ ====

The worst paths: the update loop's is the increment slot of update lane 3
through the bank's operand select, the 32-bit add and the saturation into bit
14 of accumulator term 5 of sub-ADC 7; the lanes' is the last carry-propagate
add of lane 5 into its 26-bit sum; the monitors' is the square and sum of
error position 7; the AXI block's is a crossing from the window register to a
monitor's count. Every one of them is cells, not wire (at most 13 ps of wire),
and each captures 34 to 50 ps before it launches: the capturing registers sit
behind clock gates, whose branches arrive earlier than the launching
registers' branches.

At TT and FF no setup endpoint is within 100 ps of zero, nor any in the mode
``shift``. Hold, the worst endpoint of each class in the mode ``func``:

=========================== ============ ============ ============
Class                       SS           TT           FF
=========================== ============ ============ ============
update loop                 +77.1        +45.0        +25.6
correction lanes            +45.5        +27.3        +15.6
delay line and SRAMs        +84.9        +49.3        +20.6
east inputs                 +64.1        +36.8        +21.9
east outputs                > 100        +70.0        +46.7
west inputs                 +43.0        +21.7        +8.5 (2 near)
AXI block and crossings     +48.1        +27.2        +14.6
error monitors              +56.1        +34.3        +19.2
scan and reset              +33.2        +22.3        +10.9
=========================== ============ ============ ============

The west inputs at FF are the raw codes into the input stage, with the
input delay's minimum of 0 and two buffers of repair; the clock does not
change hold, so these figures are release 1.3's.

The ten worst setup endpoints at SS::

     -9.4 ps  update loop       lv 19 skew  -34.4  g_update[3].u_lane.increment_slot[1] -> g_sub_adc[7].g_term[5].value[14]
     -8.5 ps  update loop       lv 18 skew  -26.1  g_update[0].u_lane.increment_negative -> g_sub_adc[4].g_term[0].value[14]
     -7.7 ps  update loop       lv 18 skew  -25.2  g_update[0].u_lane.increment_negative -> g_sub_adc[0].g_term[0].value[14]
     -6.5 ps  update loop       lv 19 skew  -34.8  g_update[3].u_lane.increment_slot[1] -> g_sub_adc[3].g_term[5].value[15]
     -4.4 ps  update loop       lv 19 skew  -34.5  g_update[3].u_lane.increment_slot[1] -> g_sub_adc[7].g_term[5].value[15]
     +0.8 ps  update loop       lv 19 skew  -34.7  g_update[3].u_lane.increment_slot[1] -> g_sub_adc[3].g_term[5].value[14]
     +2.0 ps  correction lanes  lv 22 skew  -44.1  g_correction[5].u_lane.reduced_carry[6] -> g_correction[5].u_lane.total[24]
     +2.2 ps  update loop       lv 17 skew  -34.2  g_update[3].u_lane.increment_slot[1] -> g_sub_adc[3].g_term[0].value[23]
     +3.4 ps  correction lanes  lv 22 skew  -46.0  g_correction[0].u_lane.reduced_carry[6] -> g_correction[0].u_lane.total[24]
     +3.9 ps  correction lanes  lv 21 skew  -45.8  g_correction[0].u_lane.reduced_carry[6] -> g_correction[0].u_lane.total[22]

(The accumulators are ``u_coefficient_bank.g_sub_adc[k].g_term[j].value``.)

Plan
====

The update loop has no spare cycle (its latency is 4 of at most 4 cycles in
the bench's count) and the sample path keeps its 6 cycles of a fixed 8, so no
register moves. Release 1.3's netlist was synthesized for 941 ps and its
layout repaired to that period; the misses are 9.4 ps at most, in cells, on
paths whose capture clock is early. The plan per class:

.. list-table::
   :header-rows: 1
   :widths: 22 42 14 22

   * - Class
     - Fix at the cause
     - Expected
     - Cost
   * - update loop
     - Synthesis and the layout's repair at 888.889 ps, which map the
       operand select and the adder for the shorter period and size the
       few cells of the worst paths; no RTL change, since every class passes
       once repaired
     - +30 to +40 ps
     - about 3% more cells, 0.1 to 0.3 mW
   * - correction lanes, monitors
     - the same; their paths are 2 and 9 ps short of 10 ps
     - +30 ps
     - within the above
   * - east and west ports, delay line, AXI
     - none: 31 to 95 ps of slack at 888.889 ps
     - \-
     - \-
   * - hold at FF
     - none: the hold repair's margin holds the west inputs at +8.5 ps
     - \-
     - \-

Release 1.3's power settings all stay: the kit's small cells, RVT flops and
power recovery above a 20 ps margin. No faster cell or useful skew is
planned for a class; the repair spends LVT and SLVT cells where a path needs
them (the SLVT share stays under 5%). The spare clock buffers on clock
leaves, which the base layer now asks for, add load that switches in every
cycle, so the plan also looks for power in the clock tree, whose roots
under the 92 clock gates are BUFx16f driving a few leaf buffers each, and in
the wire of the placement.

Trials
======

Each trial is a whole layout from the grade's synthesis to GDS in a folder of
its own on eight threads (runs 94 and 95 on four), with the power check of
``make checks`` at 888.889 ps and the sign-off's timing checks (``--only
timing``); slacks are the sign-off's, setup at SS and hold at FF, in ps, and
power is the cells' at TT in mW.

.. list-table::
   :header-rows: 1
   :widths: 5 39 9 8 8 8 8 15

   * - Run
     - Layout
     - Setup
     - Hold
     - Full
     - Half
     - Idle
     - Result
   * - 88
     - release 1.3's settings, synthesis and layout at 888.889 ps
     - +36.6
     - +10.0
     - 20.952
     - 11.510
     - 2.719
     - every class passes; 37,680 cells
   * - 89
     - 88 with power recovery down to 10 ps
     - +29.4
     - +9.4
     - 21.052
     - 11.539
     - 2.708
     - +0.10, dropped
   * - 90
     - 88 with a placement density of 0.70 (0.62)
     - +26.0
     - +7.8
     - 20.872
     - 11.405
     - 2.642
     - -0.08, kept
   * - 91
     - 88 synthesized for 941.176 ps, laid out at 888.889 ps
     - not timed
     - \-
     - 21.426
     - 11.731
     - 2.945
     - +0.47, dropped
   * - 92
     - 88 with BUFx8 at the roots of the trees (BUFx16f)
     - +20.3
     - +11.3
     - 20.895
     - 11.478
     - 2.677
     - -0.06, kept
   * - 93
     - 88 with BUFx6f at the roots
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29 shorts left by the router, stopped
   * - 94
     - 88 with the spare clock buffers on the nearest leaves before the
       repairs after the tree
     - \-
     - \-
     - 21.293
     - 11.735
     - 2.871
     - +0.34, over the bound
   * - 95
     - 94 with the buffers joined after the repairs
     - \-
     - \-
     - 21.104
     - 11.659
     - 2.870
     - +0.15
   * - 96
     - 90, 92 and 95 together
     - +32.7
     - +8.9
     - 20.979
     - 11.540
     - 2.778
     - under the bound
   * - 97
     - 96 with no spare buffer on the leaves of port registers and of the
       reset synchronizer, and at most four on a leaf
     - +25.1
     - +9.0
     - 20.985
     - 11.556
     - 2.796
     - kept: release settings

What each change gained, and why:

- Synthesis at the grade's period (run 88) closed every class. It maps the
  update loop's operand select and adder and the lanes' final adders for the
  shorter cycle (33,630 cells against release 1.3's 32,761), and its full
  load came out 0.4% under release 1.3's scaled by the clock. Synthesis at
  release 1.3's period left the repair to the layout, which spent 0.47 mW
  more (run 91), so the grade's own synthesis stays.
- Power recovery down to 10 ps (run 89) gave nothing: the repair of a
  shorter margin took other cells, and the full load rose by 0.10 mW, inside
  the spread between layouts.
- The spare clock buffers on leaves cost 0.34 mW when joined before the
  repairs (run 94): 0.12 mW in the 49 to 51 BUFx4 LVT buffers themselves,
  which switch in every cycle, 0.04 mW in the wire and pins on the leaves,
  and the rest in a repair that the later leaves led elsewhere. Joined after
  the repairs (run 95) they cost 0.15 mW, which release 1.3's settings did
  not have to spare.
- A placement density of 0.70 (run 90) packs the units closer in their
  regions and shortens the wires; it saved 0.08 mW at full load and 0.08 mW
  idle, for 10 ps of setup.
- The gated trees' roots (run 92): each of the 92 clock gates drove a
  BUFx16f, which drove a few leaf buffers; the 92 roots drew 1.24 mW of the
  tree's 3.50 mW in run 88. BUFx8 roots saved 0.06 mW, and BUFx6f left
  shorts that the router could not clear (run 93).
- With all three (run 96) the full load is 20.979 mW. Run 97 then keeps the
  spare buffers off the leaves that clock port registers or the reset
  synchronizer, whose arrival the port budgets count from, and puts at most
  four on a leaf; it costs 0.006 mW.

Release run
===========

Run 98 is ``make signoff SIGNOFF_FLAGS=--record`` with release 1.4's
settings on eight threads (layout from the flow of commit ``9050d6b``, the
same settings as run 97, whose figures it repeats to the last digit)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        9 of 9 items passed
    figures: ... synth_cells=33630 die_area_um2=11641 core_area_um2=10714 cell_area_um2=4970.8
      wire_length_um=2.5075e+05 power_mw=53.146 period_ns=0.88889 setup_slack_ns=0.025085
      hold_slack_ns=0.009013 ...
    SIGNOFF PASS tiznit_nlc-1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/tiznit_nlc_1_4.toml --release`` then gave SIGNOFF PASS
with 30 checks, the record among them. The goals hold the grade's periods
(``period_ns`` 0.888889, ``period_axi_clk_ns`` 1.77778, the figure given to
10 fs) and the sign-off's power (53.146 mW against 53.7 mW; the part that
scales with the clock alone would allow 53.2 mW). The own checks: SCAN PASS
(ten chains, 559 and 560 flops), RESET X PASS on the RTL and the netlist,
POWER PASS, GATED PASS 96.7%, SLVT PASS 4.8%, CLOCKS PASS at SS, TT and FF in
both modes, LEAKAGE PASS (cells 0.1273 mW at SS against 0.3205 mW), SPARES
PASS, VIEWS CHECK PASS, and the revision copy (below).

The testbench ran at the grade's period in every sign-off run, since
``design.json`` gives 0.888889 ns and the sign-off adds ``+period_ns`` to
each run. The power check gives the same plusarg to its window runs and
checks each window's length against its count of cycles: the full-load
window is 12,000 cycles of 0.8891 ns, the half-rate window 1,200 of
0.8902 ns and the idle window 5,000 of 0.8890 ns (the bench rounds the period
to 889 ps, and the printed times to 0.1 ns); at release 1.3's period they
would be 0.941 ns.

Classes after
-------------

``make endpoint-classes-1.4`` on the sign-off's parasitics, setup at SS in
the mode ``func``:

=========================== ==== ==== ======= ====== ====== ====== ====== ============ ====
Class                       Fail Near Worst   Levels Cells  Wires  Skew   Vt           xp
=========================== ==== ==== ======= ====== ====== ====== ====== ============ ====
update loop                 0    0    +25.1   14     633.3  1.4    -48.4  L1 R13       13
correction lanes            0    0    +63.1   20     663.2  2.4    -31.1  L11 R1 SL8   8
delay line and SRAMs        0    0    +90.8   10     558.9  2.1    -38.5  L2 R8        3
east inputs                 0    0    +59.9   4      173.1  1.9    port   R4           4
east outputs                0    0    +79.9   2      88.0   0.9    port   L1 SL1       2
west inputs                 0    0    > 100
AXI block and crossings     0    0    +95.1   12     575.8  14.1   -51.4  L1 R10 SL1   9
error monitors              0    0    +39.9   18     649.5  4.4    -44.1  L8 SL10      8
scan and reset              0    0    > 100
=========================== ==== ==== ======= ====== ====== ====== ====== ============ ====

No setup endpoint is within 100 ps of zero at TT or FF, nor in the mode
``shift``. The worst path of the update loop is now inside update lane 2, from
the held stage-2 code of its grant to bit 13 of the term-5 increment (the
cube), and the bank's adders, the worst before, have 35.6 ps. Hold, the worst
endpoint of each class in the mode ``func``:

=========================== ============ ============ ============
Class                       SS           TT           FF
=========================== ============ ============ ============
update loop                 +64.8        +38.8        +20.1
correction lanes            +58.4        +37.2        +22.4
delay line and SRAMs        +94.6        +47.5        +17.5
east inputs                 +52.5        +27.3        +14.9
east outputs                > 100        +82.6        +58.0
west inputs                 +42.2        +22.4        +9.0 (1 near)
AXI block and crossings     +42.6        +23.3        +12.0
error monitors              +71.9        +44.4        +27.6
scan and reset              +24.9        +17.5        +10.1
=========================== ============ ============ ============

The ten worst setup endpoints at SS::

     25.1 ps  update loop       lv 14 skew -48.4  g_update[2].u_lane.grant_s2[0] -> g_update[2].u_lane.term5[13]
     29.7 ps  update loop       lv 14 skew -48.6  g_update[2].u_lane.grant_s2[0] -> g_update[2].u_lane.term5[29]
     31.2 ps  update loop       lv 17 skew -40.9  g_update[3].u_lane.grant_s2[4] -> g_update[3].u_lane.term5[18]
     35.4 ps  update loop       lv 17 skew -35.1  g_update[3].u_lane.grant_s2[4] -> g_update[3].u_lane.term5[24]
     35.6 ps  update loop       lv 14 skew -48.4  g_update[2].u_lane.grant_s2[0] -> g_update[2].u_lane.term5[6]
     35.6 ps  update loop       lv 17 skew -40.2  g_update[0].u_lane.increment_negative -> g_sub_adc[4].g_term[1].value[27]
     37.9 ps  update loop       lv 17 skew -40.5  g_update[3].u_lane.grant_s2[4] -> g_update[3].u_lane.term5[8]
     39.6 ps  update loop       lv 14 skew -42.0  g_update[2].u_lane.grant_s2[2] -> g_update[2].u_lane.term4[26]
     39.9 ps  error monitors    lv 18 skew -44.1  error_data[13] -> g_monitor[2].u_monitor.result[24]
     40.2 ps  update loop       lv 17 skew -40.1  g_update[3].u_lane.grant_s2[4] -> g_update[3].u_lane.term5[26]

Layout figures
--------------

===================================== =============== ===============
Figure                                Release 1.3     Release 1.4
===================================== =============== ===============
synthesized cells                     32,761          33,630
placed cells (no taps)                36,940          37,738
cell area, um2                        4,952           4,971
utilization at the floorplan, placed  49.5%, 57.4%    49.8%, 57.6%
hold buffers                          546             435
clock-tree buffers, axi_clk delay     380 + 3         446 + 4
buffers
cells LVT / RVT / SLVT                5,945 / 29,690  6,406 / 29,519
                                      / 1,305         / 1,813
SLVT share                            3.5%            4.8%
insertion delay at SS, clk / axi_clk  195 / 198 ps    222 / 226 ps
wire length                           254,597 um      250,745 um
static IR drop                        1.98%           1.92%
global-route overflow, on a copy      0               0
===================================== =============== ===============

The tree buffers are counted from the routed netlists (``clkbuf_*``, and the
delay buffers ``axi_clk_delay*`` that bring ``axi_clk`` to the mean of
``clk``). Release 1.4 has 66 more. Its trees have BUFx8 roots in a denser
placement; the trials' trees were not counted, so the part of each is not
known.

Power
-----

The cells' power at TT by unit and kind (``make power-breakdown-1.4``, on the
activity of the power check), mW:

==================== ========== ========== ========= ============= ======= ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total
==================== ========== ========== ========= ============= ======= ======
input stage          0.040      0.177      0.200     0.120         0.000   0.537
correction lanes     0.206      2.408      1.844     4.156         0.003   8.616
delay-line logic     0.025      0.349      0.309     0.470         0.000   1.153
update lanes         0.119      1.071      0.549     0.578         0.001   2.318
accumulator bank     0.204      0.954      0.414     2.196         0.008   3.775
error monitors       0.054      0.437      0.200     0.336         0.002   1.029
AXI block            0.002      0.012      0.002     0.015         0.001   0.032
clock tree           3.408                                         0.001   3.409
spare clock buffers                                  0.117                 0.117
all                  4.057      5.407      3.518     7.987         0.017   20.985
==================== ========== ========== ========= ============= ======= ======

Half rate, mW:

==================== ========== ========== ========= ============= ======= ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total
==================== ========== ========== ========= ============= ======= ======
input stage          0.016      0.093      0.117     0.116         0.000   0.343
correction lanes     0.107      1.236      0.936     2.071         0.004   4.354
delay-line logic     0.025      0.349      0.179     0.267         0.000   0.821
update lanes         0.085      0.586      0.303     0.311         0.001   1.286
accumulator bank     0.112      0.482      0.200     0.807         0.009   1.609
error monitors       0.030      0.241      0.142     0.310         0.002   0.726
AXI block            0.002      0.012      0.002     0.013         0.001   0.031
clock tree           2.267      0.000      0.000     0.000         0.001   2.269
spare clock buffers  0.000      0.000      0.000     0.117         0.000   0.117
all                  2.645      2.999      1.879     4.014         0.019   11.556
==================== ========== ========== ========= ============= ======= ======

Idle, mW:

==================== ========== ========== ========= ============= ======= ======
Unit                 Clock tree Reg. clock Reg. data Combinational Leakage Total
==================== ========== ========== ========= ============= ======= ======
input stage          0.004      0.010      0.028     0.114         0.000   0.156
correction lanes     0.018      0.063      0.017     0.006         0.005   0.108
delay-line logic     0.001      0.055      0.012     0.048         0.000   0.117
update lanes         0.006      0.022      0.009     0.010         0.001   0.048
accumulator bank     0.022      0.011      0.001     0.000         0.010   0.044
error monitors       0.054      0.437      0.200     0.334         0.002   1.027
AXI block            0.002      0.012      0.001     0.007         0.001   0.023
clock tree           1.154      0.000      0.000     0.000         0.002   1.156
spare clock buffers  0.000      0.000      0.000     0.117         0.000   0.117
all                  1.260      0.609      0.269     0.635         0.022   2.796
==================== ========== ========== ========= ============= ======= ======

The three windows, against release 1.3 scaled by the clock (its figures times
1.125/1.0625):

============ =========== ============= ========================= ======
Window       Release 1.4 Share of full Release 1.3 scaled        Change
============ =========== ============= ========================= ======
full load    20.985      100%          21.035 (bound 21.03)      -0.2%
half rate    11.556      55.1%         11.444                    +1.0%
idle         2.796       13.3%         2.783                     +0.5%
============ =========== ============= ========================= ======

Each unit keeps release 1.3's shares in the other windows (half rate: lanes
50.5%, bank 42.6%, tree 66.6%; idle: monitors 99.8%, tree 33.9%). The spare
clock buffers add 0.117 mW to every window, which is why half rate and idle
come out a little above release 1.3's energy per sample while full load does
not; neither window has its own bound in mW. The cells leak 0.0152 mW at TT
and 0.1273 mW at SS (L 38.5, R 36.4, SL 52.4 uW); with the SRAMs' stated
1.782 mW each the total at SS is 7.253 mW.

Base layer
----------

The ten chains hold 559 and 560 flops (``build/r14/pnr/reports/scan_chains.rpt``,
balanced within one flop), chain 9 ending with the 176 flops of
``axi_clk``. The 49 spare groups of 12 cells (588) leave every logic cell and
port buffer within 19.10 um of each kind (``make spares-1.4``; release 1.3:
47 groups, 18.94 um). Each group's clock buffer is on the ``clk`` leaf
nearest to its input, at most four a leaf: 49 buffers on 18 leaves, the
farthest 56.8 um of wire from a pin of its leaf, which raised no clock pin's
slew above 51.9 ps at SS (limit 60 ps). The leaf of east error registers 0 to
5 carries four, since they reach their port buffers through hold buffers,
which the leaf rule does not follow; the sign-off's clocks check holds every
port register within 14.6 ps of the mean arrival.

The spare groups of the routed layout, with each clock buffer's leaf and the
wire from the buffer's input to the nearest pin of that leaf, as ``make
spares-1.4`` writes them in ``build/r14/pnr/reports/spares_final.rst``; every
kind reaches every logic cell within 19.10 um:

============ ========== ===== ====== ===== ================== =================
Group        Region     x, um y, um  Cells Clock leaf         Leaf distance, um
============ ========== ===== ====== ===== ================== =================
axi_0        axi        46.38 124.54 12    clknet_leaf_39_clk 16.64            
delay_line_0 delay_line 42.11 44.01  12    clknet_leaf_33_clk 4.53             
delay_line_1 delay_line 42.02 80.33  12    clknet_leaf_56_clk 3.13             
east0_0      east_0     88.48 9.29   12    clknet_leaf_46_clk 1.73             
east1_0      east_1     88.28 24.23  12    clknet_leaf_44_clk 4.69             
east2_0      east_2     88.38 38.79  12    clknet_leaf_47_clk 1.99             
east3_0      east_3     88.33 53.44  12    clknet_leaf_47_clk 2.69             
east4_0      east_4     88.34 68.17  12    clknet_leaf_48_clk 2.53             
east5_0      east_5     88.34 82.42  12    clknet_leaf_38_clk 2.97             
east6_0      east_6     88.31 97.09  12    clknet_leaf_37_clk 3.70             
east7_0      east_7     88.35 111.71 12    clknet_leaf_37_clk 1.54             
engine_0     engine     59.74 11.88  12    clknet_leaf_46_clk 12.72            
engine_1     engine     69.83 12.29  12    clknet_leaf_46_clk 16.58            
engine_2     engine     79.79 12.06  12    clknet_leaf_46_clk 5.83             
engine_3     engine     59.71 31.57  12    clknet_leaf_33_clk 19.10            
engine_4     engine     69.66 31.43  12    clknet_leaf_45_clk 16.86            
engine_5     engine     79.86 31.30  12    clknet_leaf_45_clk 7.88             
engine_6     engine     59.93 50.85  12    clknet_leaf_53_clk 1.51             
engine_7     engine     69.78 51.01  12    clknet_leaf_53_clk 11.50            
engine_8     engine     79.97 51.05  12    clknet_leaf_52_clk 5.97             
engine_9     engine     59.79 70.29  12    clknet_leaf_53_clk 15.57            
engine_10    engine     69.94 70.27  12    clknet_leaf_48_clk 19.44            
engine_11    engine     79.89 70.33  12    clknet_leaf_48_clk 8.70             
engine_12    engine     59.87 89.84  12    clknet_leaf_54_clk 20.08            
engine_13    engine     69.91 89.73  12    clknet_leaf_38_clk 15.53            
engine_14    engine     80.09 89.84  12    clknet_leaf_38_clk 5.92             
engine_15    engine     59.75 109.01 12    clknet_leaf_39_clk 11.39            
engine_16    engine     69.78 109.26 12    clknet_leaf_39_clk 15.63            
engine_17    engine     80.10 109.37 12    clknet_leaf_37_clk 8.38             
lane0_0      lane_0     14.88 9.47   12    clknet_leaf_35_clk 9.99             
lane1_0      lane_1     14.75 24.12  12    clknet_leaf_35_clk 10.26            
lane2_0      lane_2     14.93 38.72  12    clknet_leaf_55_clk 13.29            
lane3_0      lane_3     14.94 53.30  12    clknet_leaf_55_clk 12.87            
lane4_0      lane_4     8.83  68.08  12    clknet_leaf_55_clk 16.52            
lane4_1      lane_4     20.78 67.79  12    clknet_leaf_55_clk 4.97             
lane5_0      lane_5     8.79  82.46  12    clknet_leaf_42_clk 19.17            
lane5_1      lane_5     20.90 82.42  12    clknet_leaf_42_clk 7.45             
lane6_0      lane_6     8.90  97.16  12    clknet_leaf_42_clk 15.77            
lane6_1      lane_6     20.90 97.29  12    clknet_leaf_42_clk 3.51             
lane7_0      lane_7     14.88 111.73 12    clknet_leaf_43_clk 36.72            
open_0       none       40.04 2.32   12    clknet_leaf_35_clk 20.83            
open_1       none       23.93 123.08 12    clknet_leaf_39_clk 37.27            
open_2       none       42.14 100.26 12    clknet_leaf_60_clk 2.40             
open_3       none       36.62 24.16  12    clknet_leaf_33_clk 11.56            
open_4       none       70.62 123.05 12    clknet_leaf_37_clk 11.84            
open_5       none       42.43 62.08  12    clknet_leaf_53_clk 8.94             
open_6       none       26.50 31.39  12    clknet_leaf_35_clk 9.33             
open_7       none       3.10  120.04 12    clknet_leaf_43_clk 56.91            
open_8       none       26.50 3.22   12    clknet_leaf_33_clk 43.28            
============ ========== ===== ====== ===== ================== =================

Runs 99 and 100 tried stricter rules on the routed layout's inputs: following
each register's nets through buffers excluded every leaf but ten, so each
took five buffers up to 101.5 um away, and the full load rose to 21.070 mW;
leaving out the reset synchronizer's leaf alone, at most four a leaf, gave
21.065 mW. Both broke the bound of 21.03 mW, so run 97's rule stays.

The revision copy (``make revision-copy-1.4``) moves bit 0's V1 from
``u_axi_regs.u_revision.g_bit[0].g_tie.u_tie`` to ``revision_0_tiehi``::

    revision bit 0: VIA12 moved from 70.767,124.389 on u_axi_regs.u_revision.g_bit\[0\].g_tie.u_tie
      to 70.605,124.389 on revision_0_tiehi, which now drives u_axi_regs._0140_
    masks changed: 1 (V1)
    REVISION XOR PASS: V1 alone changed
    PASS  lvs          7 of 7 items passed

``make revision-selftest-1.4`` showed the comparison refusing a copy whose
change also cut the M2 (``masks changed: 2 (V1 M2)``) and the revision check
refusing a bit net without metal over its partner; ``make
spares-selftest-1.4`` showed the spare check refusing a clock buffer on its
tie, one on a gated leaf and one that drives a net.

Pictures
--------

``doc/images/layout_1_4.png`` (1,000 x 1,364 px) is the routed layout,
``doc/images/clock_tree_1_4.png`` the clock trees and
``doc/images/spares_1_4.png`` the spare groups, written by ``make
pictures-1.4`` from the layout's own pictures with their colours rounded.

Clean rebuild
=============

Run 101 rebuilt every release from a fresh clone of commit ``9050d6b``
beside the locked limits, with an empty build folder and home folder, one
sign-off at a time on the pinned thread counts (eight in the layout stages,
four in synthesis and the checks):

======================================== ==========================================
Run                                      Verdict
======================================== ==========================================
``make signoff`` (release 1.4)           SIGNOFF PASS, 30 passed; every own check and
                                         the revision copy passed (753 s)
``signoff run ... --release`` (1.4)      SIGNOFF PASS, 30 passed
release 1.4's self-tests                 ``spares-selftest-1.4`` and
                                         ``revision-selftest-1.4`` refuse their bad
                                         copies
``make signoff RELEASE=1.3``             SIGNOFF PASS, 30 passed, record included
``make signoff RELEASE=1.2.1``           SIGNOFF OPEN (setup goal, +28.99 ps)
``make signoff RELEASE=1.2``             SIGNOFF PASS, 30 passed, record 20/20
``make signoff RELEASE=1.1``             SIGNOFF PASS, 30 passed, record 20/20
``make signoff RELEASE=1.0``             SIGNOFF PASS, 29 passed
``make base-selftest-1.3``               the chain balance and spare checks refuse
                                         their bad inputs
======================================== ==========================================

Release 1.4's routed DEF is the same byte for byte as run 98's (MD5
``7a42edb3``), and release 1.3's as the one kept from run 85 (``cde0ddac``),
so release 1.3's pinned eight layout threads repeat its layout. Those of
releases 1.0, 1.1, 1.2 and 1.2.1 are as before (``a84dc910``, ``badc195b``,
``d789839a``, ``ae20b36d``). The own checks passed on every release; their
leakage tables now give the SRAMs at 1.782 mW each at SS, so the totals at
SS are 7.446 mW for releases 1.2.1, 1.2 and 1.1, 7.445 mW for release 1.0,
7.241 mW for release 1.3 and 7.253 mW for release 1.4. ``.ci/run`` on a fresh
clone of ``6253dd3`` (release 1.4 with documents after it) with an empty home
folder and no ``FLOW_HOME`` in the environment passed its 23 steps in 595 s.

Not done
========

- The port-register rule for the spare clock buffers follows no buffer, so
  port registers behind hold buffers (the first six east error registers)
  share their leaf with four spare buffers; the two stricter rules tried
  broke the power bound (runs 99 and 100).
- Half rate and idle are 1.0% and 0.5% above release 1.3's energy per sample,
  mostly the spare clock buffers' 0.117 mW; the grade bounds them only as
  shares of full load.
- The full load is 0.045 mW under its bound. Layouts that differ in one
  setting moved it by up to 0.1 mW (runs 88 to 100), so a change to the flow
  of release 1.4 must be checked against it again.
- No useful skew was spent: every class met the period after the grade's
  synthesis, though the update loop's and the lanes' worst paths still
  capture 31 to 48 ps before they launch.
- The sign-off's DRC ran on 36 of 130 windows of the die, as in every release;
  whether one of them covers the revision ties was not checked, and the
  router's own check of the whole layout is clean.
- The trials ran on eight threads like the release, but runs 94 and 95 on
  four.
