===========
Release 2.0
===========

Release 2.0 is release 1.3's function, registers and ID (``0x4E4C_1204``) at
1.0625 GHz in a smaller outline of 1.4:1, sized for 54% starting utilization
of its own netlist, with the pins of release 1.3 in their order on the new
edges. Its targets are SIGNOFF PASS against the limits of the 2.x releases
(a die of 10,500 to 10,950 um2) in both modes at SS, TT and FF; the floorplan
check's 54% held within 2 points; no global-route overflow on the final
layout; the cells' power at TT in the full-load window at most release 1.3's
19.866 mW, half rate and idle within 60% and 15% of it; the cells' leakage at
SS at most 0.3205 mW; and the sign-off's power at most release 1.3's
50.72 mW. It is built by ``make signoff`` (the default release) with the
stages of ``flow/`` and the settings of ``flow/release_2_0.mk``. Runs 102 to
125 of the table belong to it. Every trial ran on eight threads in the layout
stages and four elsewhere, the release's own counts, each in a folder of its
own; "timing" in the tables is the sign-off's timing checks of the trial's
layout (``signoff run --only timing``).

Outline and area budget
=======================

Release 1.3's netlist starts at 5,302 um2 (4,178 um2 of cells with the scan
flops at their plain flops' area, and 1,124 um2 of SRAMs). The die of
87.264 um by 122.040 um (202 steps of 0.432 um by 452 rows, 1.3985:1) has a
core of 82.944 um by 117.720 um, 2.16 um inside each edge, and the start
fills 54.3% of it (``make check-floorplan-2.0``: "utilization 54.3% without
taps and scan"); the die is 10,650 um2 against the limits' 10,500 to
10,950 um2. The core is shared out as follows (from the floorplan of the
recorded layout, run 124):

======================================= ======== ====== ============ ======
Part                                    um2      Core   Cells, um2   Fill
======================================= ======== ====== ============ ======
lanes 2 to 5, 19.4 by 19.2 um each      1,490.7  15.3%  942.5        63%
lanes 0, 1, 6 and 7, 46.2 um wide       1,744.8  17.9%  942.2        54%
engine, 32.5 by 114.5 um                3,716.5  38.1%  2,371.0      64%
delay line, the channel                 343.3    3.5%   137.5        40%
east strip, 2.16 um wide                247.3    2.5%   52.0         21%
AXI strip, eight rows                   179.2    1.8%   102.5        57%
four SRAMs                              1,123.6  11.5%  1,123.6      \-
halos, gap between the rows, corners    502.2    5.1%   \-           \-
seams between the regions               416.6    4.3%   shared cells \-
core                                    9,764.2  100%   5,301.8      54.3%
======================================= ======== ====== ============ ======

The lanes beside the group and the engine share the width at one fill
(63.4%), the lanes of the fields take the fields, and the seams hold the 523
cells that two units share and the buffers that the placer, the repairs and
the trees add. The plan and its reasons are in the specification's section
Release 2.0, and its review (faults S1 to S6) in the design review.

Trials
======

Each trial is a whole layout from the synthesis (release 1.3's netlist,
byte-identical) to GDS, with the overflow of a global route of a copy of the
final layout (``make overflow``), the power check and the sign-off's timing
checks. Power is the cells' at TT in the three windows, in mW.

=== ============================================ ======== ======== ====== ====== ====== ====== ==========================
Run Change                                       Setup ps Hold ps  Overfl Full   Half   Idle   Outcome
=== ============================================ ======== ======== ====== ====== ====== ====== ==========================
102 engine across both fields (multi-box region) \-       \-       \-     \-     \-     \-     placement -262 ps
103 102, shared cells kept, new cells joined     \-       \-       699    \-     \-     \-     48 router violations
104 lanes 0, 1, 6, 7 by area, engine the rest    \-       \-       73     \-     \-     \-     spare buffer 107 um off
105 lanes 0, 1, 6 and 7 across the fields        +51.5    +1.5     61     19.872 10.897 2.636  overflow, power
106 105, rows 6.48 um apart, crossing kept free  +32.2    +8.1     13     19.751 10.830 2.653  overflow
107 106, keep-outs at mouths and corners         +34.0    +0.6     1      20.021 10.972 2.664  power
108 107, channel 6.912 um                        +43.4    +11.7    0      20.042 11.054 2.790  power
109 108, density 0.78                            \-       \-       1      19.832 10.930 2.714  overflow
110 108, placement seed 2                        +5.0     +2.0     1      19.835 10.901 2.667  overflow
111 108, 452 rows, rows cut, pin buffer          +46.8    +3.7     2      20.044 11.125 2.864  overflow, power
112 111, engine at 68%                           +48.1    -0.3     3      20.028 11.084 2.853  hold, power
113 112, placement seed 2                        +48.1    +2.7     1      20.185 11.161 2.752  overflow, power
114 111, field lanes by area                     +54.7    +6.4     1      20.115 11.067 2.806  overflow, power
115 114, density 0.78                            \-       \-       1      19.847 10.961 2.755  overflow
116 111 with seams of 1.08 um                    +25.0    +8.3     0      19.978 10.972 2.654  power
117 116, tree built with the regions lifted      +13.4    +8.1     0      19.546 10.777 2.667  port skew 54.9 ps
118 117, placement seed 2                        +35.8    +9.3     0      19.616 10.802 2.677  port skew 50.2 ps
119 117, sample gates east, tree skew 30 ps      +27.5    +10.7    0      19.680 10.790 2.615  met
120 119, placement seed 2                        +32.7    +10.1    0      19.418 10.668 2.609  met
121 ``make signoff`` of 119                      +27.5    +10.7    0      19.680 10.790 2.615  IR drop 4.01%
122 119 without the corner keep-outs             \-       \-       \-     \-     \-     \-     1 router violation
123 119, corner strips beside the halos          +22.8    +8.5     0      19.499 10.677 2.577  met, IR 1.68%
124 ``make signoff`` of 123, recorded            +22.8    +8.5     0      19.499 10.677 2.577  SIGNOFF PASS
=== ============================================ ======== ======== ====== ====== ====== ====== ==========================

Engine in the fields (runs 102 to 104). The first plan let the engine's
region take both fields as extra boxes, so that the placer would draw the
bank's cells next to the lanes. It did, but the bank's read and write wiring
then ran north and south through the channel, where it crossed the wires
between the lanes and the engine: the first routes overflowed by 26,895
tracks and 699 were left, all at the meeting of the channel and the gap
between the SRAM rows (``build/r20/pnr/reports/congestion.rpt``:
"capacity:26 usage:27" at x 45.6 um, y 58.1 um). Repair buffers placed over
an SRAM were moved by the legalizer into the gap, 27 um from their loads
(placement at -262 ps on ``g_correction[2]``'s partial products). Lanes 0,
1, 6 and 7 across the fields (run 105) remove that traffic: their lanes
reach the engine, whose bank stays whole.

Gap and channel (runs 105 to 108). The overflow left in run 105 (61 tracks)
sat at the gap's mouths and the group's corners, at x 33 to 40 um and y 56 to
61 um. Rows 6.48 um apart with no cells in the gap, the channel's part
included, left 13 tracks at the east mouth and the north-east corner (run
106); keep-outs 2.16 um past the halos at the mouths and at the corners left
1 (run 107), on vertical M5 in the channel, which a channel of 6.912 um cleared
(run 108). Runs 107 to 115 each came out 0.1 to 0.3 mW over the bound; two
placement seeds of the same settings differed by 0.2 mW (runs 108 and 110),
so no single setting could be judged on one layout.

Seams (run 116). The global placer keeps a cell that no region holds out of
every region, and the tiled plan left it only slivers: before the repair,
placement missed by 375 ps on 919 endpoints, and the repair added 631
buffers and resized 30,038 cells (release 1.3: none missed, 15 buffers). The
power breakdown of run 111 against release 1.3's showed where it went:
repair buffers +0.17 mW (3,364 against 2,164), hold buffers +0.01 mW, the
spare clock buffers +0.11 mW. Seams of 1.08 um between the regions give
the shared cells and the placer's buffers a place next to the wires that
they serve: placement then met timing before the repair (+53 ps, 182
buffers) and the overflow went to 0.

Tree with the regions lifted (runs 117 to 120). The tree builder keeps its
cells out of every region too, so in run 116 it built the trees in the seams
(12,648 um of tree wire in run 106, 17,359 um in run 116, a skew of 59.9 ps
and 213 more hold buffers than run 106). Lifting the regions while it works,
and putting them back with their groups after, took the tree to 11,292 um
and the full load to 19.546 mW (run 117). The sample port registers then
arrived up to 55 ps after the mean, over the 47 ps that their budget allows
(the sign-off's clocks check: "port_skew/func/SS/clk: 0.05488 ns (at most
0.047059), g_correction[5].u_lane.sample[0]"): their clock gate stood in the
lane, 65 um from them, behind three leaf buffers. Run 119 puts the sample
registers' clock gates in the east strip beside them and bounds the tree's
skew to 30 ps (``CTS_MAX_SKEW``): port skew 10.9 ps and skew 27.9 ps at SS,
and 15.2 and 35.4 ps at seed 2 (run 120).

IR drop and the corners (runs 121 to 124). ``make signoff`` of run 119 passed
every check but ``ir``::

    FAIL  ir           1 of 2 items passed, 234 s
            fail drop/VSS: 4.0097 % (at most 3), 28.1 mV at g_correction[2].u_lane.total[2]$_SDFF_PP0_ (8.937, 22.68)

Every cell on the VSS rail at y = 22.68 um from x = 2.16 to 22.68 um read
28.1 mV while the rails around it read at most 4.5 mV: the power grid had
put no V1 between that rail's M1 and M2, where the south-west corner
keep-out had cut the row below the rail shorter than the row above it. Without
the corner keep-outs (run 122) the router left one cut-spacing fault on V5
over an SRAM ("Cure: fewer wires over blocks"), which the ECO's second route
of that net did not clear. Strips 2.16 um wide beside the halos, cutting the
rows beside the halo and beyond it alike (run 123), keep the corners for the
wires and give each rail one end: the drop is 1.68% on VDD and 1.41% on VSS,
the overflow 0 and the full load 19.499 mW. Run 124, ``make signoff
SIGNOFF_FLAGS=--record``, built the same layout byte for byte (DEF md5
``6d29e9d6``).

Sign-off of release 2.0
=======================

Run 124 gave::

    figures: bench_update_latency_cycles=4 bench_samples_per_cycle=8 bench_updates_per_cycle=4
    bench_sample_latency_cycles=6 synth_cells=32757 die_area_um2=10650 core_area_um2=9764.2
    cell_area_um2=4935.6 wire_length_um=2.3424e+05 power_mw=50.35 period_ns=0.94118
    setup_slack_ns=0.022816 hold_slack_ns=0.00847 ...
    SIGNOFF PASS tiznit_nlc-2.0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed: ``SCAN PASS 10 chains, 5595 flops, longest 560,
shortest 559``, ``RESET X PASS`` on the RTL and the netlist, ``POWER PASS``
(full 19.499 mW against 19.866 mW, idle 13.2%, half 54.8%), ``GATED PASS
96.7%``, ``SLVT PASS 3.6%``, ``CLOCKS PASS`` at SS, TT and FF in both modes,
``LEAKAGE PASS`` (cells 0.1162 mW at SS against 0.3205 mW), the floorplan
check at 54.3% (placed 61.4%), ``OVERFLOW PASS`` (0 tracks on 0 gcell
edges), ``SPARES PASS``, ``VIEWS CHECK PASS``, and the revision copy
(``REVISION XOR PASS: V1 alone changed`` and LVS PASS).

Class table
-----------

Setup at SS and hold at FF in the mode ``func``, worst slack in ps by class,
at placement (the stitched placement with ideal clocks, on the placer's
wire estimate, ``make endpoint-classes-placed-2.0``) and at sign-off (the
sign-off's extraction, ``make endpoint-classes-2.0``); fail counts endpoints
below 0 and near those within 10 ps:

=========================== =============== =============== ============= ==============
Class                       Setup, placed   Setup, sign-off Hold, placed  Hold, sign-off
=========================== =============== =============== ============= ==============
update loop                 +31.6           +47.6           +37.7         +24.0
correction lanes            -118.3 (25)     +55.6           +36.9         +17.4
delay line and SRAMs        > 100           > 100           +1.1 (127)    +8.5 (2)
east inputs                 > 100           +67.2           -6.1 (56)     +18.7
east outputs                -54.7 (1)       +93.6           +44.6         +54.7
west inputs                 > 100           > 100           +5.6 (96)     +12.7
AXI block and crossings     -69.5 (286)     +22.8           +7.5 (8)      +10.1
error monitors              +6.6 (3)        +57.9           +39.0         +21.4
scan and reset              > 100           +89.2           -6.1 (2)      +11.2
=========================== =============== =============== ============= ==============

The worst path of each class at sign-off: the AXI block's is a crossing from
the ``threshold`` register of the AXI domain to the count of update lane 2
(19 levels, 723 ps of cells, 6 ps of wire); the update loop's is the
increment sign of update lane 1 through the bank's operand select, the add
and the saturation into accumulator term 2 of sub-ADC 1 (20 levels, 709 ps
of cells, 11 ps of wire); the lanes' is the carry-propagate add of lane 2
into its 26-bit sum; the monitors' is the square and sum of error position
2. Each is cells, not wire, and each captures 23 to 40 ps before it launches,
behind a clock gate. At placement the lanes' partial products of lane 5 miss
by 118 ps from the sign bit of stage 1, which fans out to four rows of
partial products unbuffered until the clock stage's repair, and the AXI
window register's fan-out to the eight monitors misses by 70 ps; hold with
ideal clocks is no guide. No class has a setup endpoint within 10 ps at
sign-off, and none within 100 ps at TT and FF or in the mode ``shift``. The
ten worst setup endpoints at SS::

     22.8 ps  AXI block and crossings  u_axi_regs.threshold[2] -> g_update[2].u_lane.count[14]
     26.9 ps  AXI block and crossings  u_axi_regs.threshold[2] -> g_update[2].u_lane.count[15]
     47.6 ps  update loop              g_update[1].u_lane.increment_negative -> g_sub_adc[1].g_term[2].value[2]
     47.8 ps  update loop              g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[0]
     47.9 ps  update loop              g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[2]
     48.2 ps  update loop              g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[6]
     48.4 ps  update loop              g_update[0].u_lane.grant_s2[3] -> g_update[0].u_lane.term5[8]
     48.4 ps  update loop              g_update[1].u_lane.increment_negative -> g_sub_adc[5].g_term[2].value[24]
     50.5 ps  update loop              g_update[1].u_lane.increment_negative -> g_sub_adc[1].g_term[2].value[0]
     50.6 ps  update loop              g_update[0].u_lane.grant_s2[3] -> g_update[0].u_lane.term5[24]

(``g_sub_adc`` stands for ``u_coefficient_bank.g_sub_adc``.)

Cells and clocks
----------------

36,924 cells are placed besides taps, fill and the four SRAMs: 552 spare
cells, 599 hold buffers, 2,134 repair buffers, 354 port buffers and 378
cells of the clock trees (the pin buffer and four delay buffers of
``axi_clk`` among them); 81.6% RVT, 14.8% LVT and 3.6% SLVT; 4,935.6 um2 of
cells, 62.1% of the core with the SRAMs once routed. The insertion delay at
SS is 213.4 ps for ``clk`` (197.5 to 231.9 ps) and 223.7 ps for ``axi_clk``,
matched within 10.2 ps (6.6 ps at TT, 3.8 ps at FF); the largest clock slew
is 52.8 ps at SS, 40.5 at TT and 37.1 at FF. The sign-off's skew is 27.9 ps
and its port skew 10.9 ps.

Power by unit and kind
----------------------

The cells' power at TT in mW, on the final layout's parasitics with the
testbench's activity (``make power-breakdown-2.0``); release 1.3's full
load is given beside it:

=================== ====== ====== ====== ================
Unit                Full   Half   Idle   Release 1.3 full
=================== ====== ====== ====== ================
input stage         0.525  0.329  0.130  0.519
correction lanes    8.126  4.094  0.094  8.119
delay-line logic    1.143  0.781  0.116  1.144
update lanes        2.137  1.186  0.031  2.198
accumulator bank    3.564  1.520  0.052  3.518
error monitors      0.969  0.681  0.969  0.988
AXI block           0.033  0.031  0.021  0.030
clock tree          2.900  1.954  1.064  3.350
spare clock buffers 0.102  0.102  0.102  0.000
total               19.499 10.677 2.577  19.866
=================== ====== ====== ====== ================

By kind, in mW (release 1.3's full load beside it):

=================== ====== ====== ====== ================
Kind                Full   Half   Idle   Release 1.3 full
=================== ====== ====== ====== ================
clock trees         3.478  2.289  1.150  3.905
registers' clocks   5.120  2.840  0.578  5.108
registers' data     3.366  1.790  0.258  3.384
combinational       7.521  3.742  0.572  7.455
leakage             0.014  0.017  0.019  0.014
=================== ====== ====== ====== ================

The smaller core's shorter trees save 0.43 mW, of which the spare clock
buffers on their leaves take 0.10 mW back (counted as combinational); half
rate is 54.8% and idle 13.2% of the full load. The cells leak 0.1162 mW at
SS (LVT 32.4 uW, RVT 37.5 uW, SLVT 46.4 uW); with the SRAMs at
the stated 1.782 mW each the leakage at SS is 7.24 mW. The sign-off's power
is 50.35 mW against 50.72 mW.

Maps of the placed design
-------------------------

``make maps-2.0`` draws the placed design's density and a global route's
congestion in 10 um bins (the congestion map in gcells), as pictures and as
tables (``build/r20/pnr/maps/``):

.. image:: ../doc/images/density_2_0.png
   :width: 40%

.. image:: ../doc/images/congestion_2_0.png
   :width: 40%

The density is 58.5% on average over the bins, at most 86.1% and above 80%
in 4 of 108 bins, all beside the SRAM columns' pins in the channel. The
global route of the placed design uses at most 100% of any gcell's
capacity, 90% or more in 878 of 32,742, along the SRAMs' edges and in the
channel; the routed layout's own global route overflows nowhere.

Base layer
----------

The ten chains hold 559 and 560 flops. The 46 spare groups (552 cells,
release 1.4's twelve kinds) are within 17.51 um of every logic cell and
port buffer, against release 1.4's 19.10 um. The tree of ``clk`` was built
with every spare flop as a sink; the 46 clock buffers then took 22 of the 26
ungated leaves that clock no port register, at most six a leaf, paired from
the nearest on (mean 10.0 um from the nearest other pin of the leaf, the
farthest 36.7 um), and the spare flops' clocks were tied low again. The
spare check (``make spares-2.0``) traces each leaf's registers through
buffers and inverters; ``make spares-selftest-2.0`` spoils a copy so that one
clock buffer clocks from the leaf of ``error_data[0]``, which its port
reaches through a hold buffer, and the check refuses it ("which clocks the
port register error_data\[0\]"), besides the three faults of release 1.4's
self-test. The spare table of the routed layout, which ``make spares-2.0`` writes
(``build/r20/pnr/reports/spares_final.rst``; each group's centre, and its
clock buffer's leaf with the distance to that leaf's nearest other pin):

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 16 14 10 10 8 28 14

   * - Group
     - Region
     - x, um
     - y, um
     - Cells
     - Clock leaf
     - Leaf distance, um
   * - axi_0
     - axi
     - 44.60
     - 118.78
     - 12
     - clknet_leaf_51_clk
     - 13.62
   * - delay_line_0
     - delay_line
     - 36.28
     - 42.48
     - 12
     - clknet_leaf_65_clk
     - 4.52
   * - delay_line_1
     - delay_line
     - 36.22
     - 79.76
     - 12
     - clknet_leaf_71_clk
     - 2.47
   * - east0_0
     - east_0
     - 84.42
     - 7.65
     - 12
     - clknet_leaf_59_clk
     - 11.07
   * - east1_0
     - east_1
     - 84.40
     - 17.91
     - 12
     - clknet_leaf_68_clk
     - 14.31
   * - east2_0
     - east_2
     - 84.41
     - 32.29
     - 12
     - clknet_leaf_68_clk
     - 14.31
   * - east3_0
     - east_3
     - 84.41
     - 51.46
     - 12
     - clknet_leaf_68_clk
     - 9.83
   * - east4_0
     - east_4
     - 84.41
     - 70.63
     - 12
     - clknet_leaf_36_clk
     - 36.69
   * - east5_0
     - east_5
     - 84.42
     - 89.78
     - 12
     - clknet_leaf_72_clk
     - 13.82
   * - east6_0
     - east_6
     - 84.38
     - 103.84
     - 12
     - clknet_leaf_37_clk
     - 8.64
   * - east7_0
     - east_7
     - 84.38
     - 112.48
     - 12
     - clknet_leaf_37_clk
     - 8.64
   * - engine_0
     - engine
     - 58.35
     - 9.16
     - 12
     - clknet_leaf_59_clk
     - 16.01
   * - engine_1
     - engine
     - 74.57
     - 9.20
     - 12
     - clknet_leaf_59_clk
     - 11.07
   * - engine_2
     - engine
     - 58.41
     - 23.69
     - 12
     - clknet_leaf_66_clk
     - 12.82
   * - engine_3
     - engine
     - 74.54
     - 23.60
     - 12
     - clknet_leaf_68_clk
     - 14.58
   * - engine_4
     - engine
     - 58.31
     - 37.87
     - 12
     - clknet_leaf_66_clk
     - 11.69
   * - engine_5
     - engine
     - 74.66
     - 37.94
     - 12
     - clknet_leaf_68_clk
     - 5.32
   * - engine_6
     - engine
     - 58.27
     - 52.16
     - 12
     - clknet_leaf_72_clk
     - 14.80
   * - engine_7
     - engine
     - 74.41
     - 52.20
     - 12
     - clknet_leaf_68_clk
     - 9.83
   * - engine_8
     - engine
     - 58.28
     - 66.47
     - 12
     - clknet_leaf_72_clk
     - 8.75
   * - engine_9
     - engine
     - 74.52
     - 66.69
     - 12
     - clknet_leaf_72_clk
     - 0.86
   * - engine_10
     - engine
     - 58.35
     - 80.89
     - 12
     - clknet_leaf_70_clk
     - 25.76
   * - engine_11
     - engine
     - 74.42
     - 80.84
     - 12
     - clknet_leaf_72_clk
     - 3.35
   * - engine_12
     - engine
     - 58.41
     - 95.13
     - 12
     - clknet_leaf_36_clk
     - 11.91
   * - engine_13
     - engine
     - 74.53
     - 95.29
     - 12
     - clknet_leaf_72_clk
     - 12.60
   * - engine_14
     - engine
     - 58.20
     - 109.51
     - 12
     - clknet_leaf_51_clk
     - 14.73
   * - engine_15
     - engine
     - 74.71
     - 109.35
     - 12
     - clknet_leaf_37_clk
     - 7.56
   * - lane0_0
     - lane_0
     - 14.43
     - 7.38
     - 12
     - clknet_leaf_57_clk
     - 1.68
   * - lane0_1
     - lane_0
     - 37.59
     - 7.51
     - 12
     - clknet_leaf_59_clk
     - 6.89
   * - lane1_0
     - lane_1
     - 14.47
     - 17.59
     - 12
     - clknet_leaf_56_clk
     - 2.48
   * - lane1_1
     - lane_1
     - 37.58
     - 17.68
     - 12
     - clknet_leaf_58_clk
     - 14.77
   * - lane2_0
     - lane_2
     - 12.69
     - 32.20
     - 12
     - clknet_leaf_29_clk
     - 9.96
   * - lane3_0
     - lane_3
     - 7.84
     - 51.55
     - 12
     - clknet_leaf_30_clk
     - 10.40
   * - lane3_1
     - lane_3
     - 17.63
     - 51.59
     - 12
     - clknet_leaf_64_clk
     - 2.59
   * - lane4_0
     - lane_4
     - 12.71
     - 70.56
     - 12
     - clknet_leaf_40_clk
     - 3.06
   * - lane5_0
     - lane_5
     - 12.72
     - 89.71
     - 12
     - clknet_leaf_41_clk
     - 16.44
   * - lane6_0
     - lane_6
     - 14.62
     - 103.91
     - 12
     - clknet_leaf_54_clk
     - 8.66
   * - lane6_1
     - lane_6
     - 37.59
     - 103.79
     - 12
     - clknet_leaf_50_clk
     - 6.91
   * - lane7_0
     - lane_7
     - 14.48
     - 112.45
     - 12
     - clknet_leaf_55_clk
     - 4.51
   * - lane7_1
     - lane_7
     - 37.58
     - 112.45
     - 12
     - clknet_leaf_52_clk
     - 14.26
   * - open_0
     - lane_6
     - 2.74
     - 102.78
     - 12
     - clknet_leaf_54_clk
     - 9.32
   * - open_1
     - axi
     - 66.10
     - 119.45
     - 12
     - clknet_leaf_37_clk
     - 7.18
   * - open_2
     - lane_4
     - 2.62
     - 77.02
     - 12
     - clknet_leaf_41_clk
     - 6.73
   * - open_3
     - lane_2
     - 2.59
     - 29.27
     - 12
     - clknet_leaf_29_clk
     - 6.03
   * - open_4
     - axi
     - 26.25
     - 119.59
     - 12
     - clknet_leaf_52_clk
     - 3.67
   * - open_5
     - lane_0
     - 47.56
     - 2.45
     - 12
     - clknet_leaf_59_clk
     - 7.42

.. list-table:: Spare kinds
   :header-rows: 1
   :widths: 12 26 12 16 34

   * - Kind
     - Cell
     - Count
     - Worst reach, um
     - Farthest logic cell
   * - flop
     - SDFHx1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - xor2
     - XOR2x1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - mux2
     - AO22x1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - ao21
     - AO21x1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - nand2
     - NAND2x1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - nor2
     - NOR2x1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - buf
     - BUFx2_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - inv1
     - INVx1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - inv2
     - INVx1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - clkbuf
     - BUFx4_ASAP7_75t_L
     - 46
     - 17.51
     - u_delay_line._0872_
   * - tiehi
     - TIEHIx1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_
   * - tielo
     - TIELOx1_ASAP7_75t_R
     - 46
     - 17.51
     - u_delay_line._0872_

The revision copy moves bit 0's V1 from
``u_axi_regs.u_revision.g_bit[0].g_tie.u_tie`` to ``revision_0_tiehi``:
V1 alone differs (2 shapes, 0.0006 um2), and the copy passes LVS.

Pictures
--------

Release 2.0's routed layout and release 1.4's, both at 11 pixels a
micrometre (``make pictures-2.0``): the lanes in alternating green and blue
bands, the east port registers in yellow, the delay line in cyan between the
four SRAMs, the engine in purple and the AXI block in red. The fields north
and south of the SRAMs that release 1.4 left empty hold lanes 0, 1, 6 and 7.

.. image:: ../doc/images/layout_2_0.png
   :width: 48%

.. image:: ../doc/images/layout_1_4_beside_2_0.png
   :width: 50%

The `clock trees <../doc/images/clock_tree_2_0.png>`_ and the
`spare groups <../doc/images/spares_2_0.png>`_ are drawn apart.

Clean rebuild
=============

Run 125 rebuilt every release from a fresh clone of commit ``84e3094``
beside the locked limits, with an empty build folder and home folder, one
sign-off at a time on the pinned thread counts (eight in the layout stages,
four in synthesis and the checks):

======================================== ==========================================
Run                                      Verdict
======================================== ==========================================
``make signoff`` (release 2.0)           SIGNOFF PASS, 29 passed with the record;
                                         every own check, the floorplan and overflow
                                         checks and the revision copy passed (610 s)
``signoff run ... --release`` (2.0)      SIGNOFF PASS, 29 passed
release 2.0's self-tests                 ``spares-selftest-2.0``,
                                         ``revision-selftest-2.0`` and
                                         ``overflow-check-selftest`` refuse their bad
                                         inputs
``make signoff RELEASE=1.4``             SIGNOFF PASS, 30 passed; own checks passed;
                                         its self-tests refuse their bad inputs
``make signoff RELEASE=1.3``             SIGNOFF PASS, 30 passed
``make signoff RELEASE=1.2.1``           SIGNOFF OPEN on its listed setup goal
                                         (+28.99 ps), 29 passed
``make signoff RELEASE=1.2``, ``1.1``    SIGNOFF PASS, 30 passed each
``make signoff RELEASE=1.0``             SIGNOFF PASS, 29 passed
``make base-selftest-1.3``,              refuse their bad inputs
``make check-floorplan-selftest``
======================================== ==========================================

Every final DEF is byte for byte that of the recorded layouts: release 2.0
``6d29e9d6`` (run 124), 1.4 ``7a42edb3``, 1.3 ``cde0ddac``, 1.0
``a84dc910``, 1.1 ``badc195b``, 1.2 ``d789839a`` and 1.2.1 ``ae20b36d``,
so the flow's changes for release 2.0 leave the earlier releases as they
were.

Not done
========

- The trials were judged on one layout each, and two placement seeds of the
  same settings differed by up to 0.2 mW at full load (runs 108 and 110, 119
  and 120); the release's 0.37 mW of margin rests on its own layout, which
  repeats byte for byte on its thread counts.
- The placement class table is taken with ideal clocks on the placer's
  estimate, before the clock stage's repair; its hold column is no guide.
- Two spare clock buffers stand more than 20 um from the nearest other pin of
  their leaf (25.8 and 36.7 um), where the nearest allowed leaf was full; the
  check bounds the leaf, not the distance.
- The density and congestion maps come from OpenROAD's global router on the
  placed design, not from the layout's own router.
- The sign-off timing runs of runs 114 and 115 stopped part way, when their
  folders were removed to free the disk; their figures are the slack check's.
