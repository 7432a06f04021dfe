=============
Release 2.0.1
=============

Release 2.0.1 is release 2.0 with the SRAM's timing held to the kit's corner
spread (specification, section SRAM timing margins): the SRAM's delays at
1.60 late and 0.65 early and its setup and hold requirements at 2.50 and 1.65
times its typical view's, at every corner, where releases 1.0 to 2.0 took
1.10 and 0.90 on the delays and the requirements as the view gives them. Its
RTL, netlist, floorplan, outline, pins and pin order are release 2.0's, and
its targets are release 2.0's. Runs 126 to 136 of the table belong to it.
It is built by ``make signoff`` (the default release) with the settings of
``flow/release_2_0_1.mk``, from release 2.0's routed database, on eight
threads in the layout stages and four elsewhere.

The kit's spread
================

``make sram-margin-2.0.1`` reads the transitions and loads at the SRAMs'
pins in the routed layout at SS, TT and FF on the sign-off's parasitics
(``scripts/sram_pins.tcl``), and the kit's Liberty tables over those entries
(``scripts/sram_margin.py``): 468 delay entries and 630 each of setup and
hold, of DFFHQNx1, SDFHx1, SDFHx2, BUFx2 and BUFx4 in RVT, LVT and SLVT. Run
134 gave::

  pins seen: clock transition 14.6 to 33.2 ps, data transition 35.7 to 225.3 ps, output load 0.60 to 11.68 fF
  delay SS/TT largest 1.555 at DFFHQNx1_ASAP7_75t_R QN cell_rise 10 ps, 23.04 (223.9 / 144.0 / 99.6)
  delay FF/TT smallest 0.691 at SDFHx1_ASAP7_75t_R QN cell_rise 10 ps, 23.04 (226.2 / 145.5 / 100.6)
  setup SS/TT largest 2.449 at SDFHx2_ASAP7_75t_R D fall_constraint 10 ps, 20 (13.7 / 5.6 / 5.1), of 427 entries of 5 ps or more at TT
  setup growth SS-TT largest 15.1 ps at SDFHx1_ASAP7_75t_R D rise_constraint 20 ps, 20 (36.1 / 21.0 / 17.1)
  hold FF/TT largest 1.623 at SDFHx1_ASAP7_75t_SL D fall_constraint 20 ps, 40 (6.9 / 5.0 / 8.2), of 276 entries of 5 ps or more at TT
  hold growth FF-TT largest 6.0 ps at DFFHQNx1_ASAP7_75t_R D rise_constraint 40 ps, 20 (-6.8 / -7.4 / -1.4)
  hold SS/TT largest 2.098 at SDFHx1_ASAP7_75t_SL D fall_constraint 20 ps, 320 (not binding: hold binds at FF)
  least factors: delay late 1.56, delay early at most 0.69, setup 2.45, hold 1.63
  factors given: delay late 1.60, early 0.65, setup 2.50, hold 1.65
  SRAM FACTORS PASS

The same check on release 2.0's layout (run 126) and on run 129's read the
same bounds, with data transitions of 28.7 to 362.8 ps and 26.0 to 363.7 ps.
The factors are the bounds rounded to the next 0.05 in the pessimistic
direction. ``make sram-margin-selftest`` gives the check factors a step short
of each bound (1.50, 0.75, 2.40, 1.60), which it refuses for all four; the
landing checks run the same pair on the widest figures of those layouts,
typed into ``tests/cases/sram_pins_2_0_1.tsv``.

The flops' hold requirements grow up to 2.10 times from TT to SS, which the
hold factor does not follow. At SS the paths into the SRAMs of release 2.0's
layout kept 45.8 ps of hold under the new factors, more than the 22.5 ps that
a factor of 2.10 would add, so the check at SS holds as well.

Release 2.0's layout under the factors
======================================

Run 126 timed release 2.0's final layout with release 2.0.1's configuration
(``signoff run signoff/tiznit_nlc_2_0_1.toml --only timing``)::

  fail hold/func/FF: -0.02403 ns (at least 0), u_delay_line.word_valid[5]$_SDFF_PP0_/QN to
    u_delay_line.u_ram_pair1_low.u_macro/wdata_in[5]; 50 of 11594 endpoints miss, by 0.3923 ns in all
  fail hold/shift/FF: the same
  figures: setup_slack_ns=0.022816 hold_slack_ns=-0.02403

Setup was unchanged at +22.8 ps, on an AXI crossing. The 50 endpoints were
41 write-data pins, 5 write-address pins, 2 read-address pins and 2 read
enables, on all four SRAMs. Each path is two cells (the delay line's word or
address register and a buffer), and the SRAM's clock pin, on a deeper leaf
than the registers', arrives 18 to 30 ps after them at FF, which adds to the
hold requirement, now 82.5 ps. The read paths kept 231.1 ps of setup at SS.

Class table
===========

Worst slack in ps by class, with failing endpoints in parentheses, in the
mode ``func`` (``make endpoint-classes-2.0``,
``make endpoint-classes-2.0-under-2.0.1``, ``make endpoint-classes-2.0.1``, on
each run's sign-off parasitics). The SRAM's read paths start at its clock
pins; its write paths end at its data, address and enable pins.

======================= ========== ========== ========== ========== ========== ==========
Class                   Setup SS,  Setup SS,  Setup SS,  Hold FF,   Hold FF,   Hold FF,
                        2.0        2.0, new   2.0.1      2.0        2.0, new   2.0.1
======================= ========== ========== ========== ========== ========== ==========
update loop             +47.6      +47.6      +47.5      +24.0      +24.0      +24.0
correction lanes        +55.6      +55.6      +55.6      +17.4      +17.4      +17.4
delay line              > 100      > 100      > 100      +41.6      +41.6      +41.6
SRAM read paths         +340.1     +231.1     +230.8     +181.2     +126.7     +126.6
SRAM write paths        +281.4     +206.4     +123.0     +8.5       -24.0 (50) +13.1
east inputs             +67.2      +67.2      +65.3      +18.7      +18.7      +18.2
east outputs            +93.6      +93.6      +95.3      +54.7      +54.7      +55.3
west inputs             > 100      > 100      > 100      +12.7      +12.7      +12.0
AXI block and crossings +22.8      +22.8      +22.6      +10.1      +10.1      +10.1
error monitors          +57.9      +57.9      +57.9      +21.4      +21.4      +21.4
scan and reset          +89.2      +89.2      +90.6      +11.2      +11.2      +11.2
======================= ========== ========== ========== ========== ========== ==========

The worst path of each SRAM class: the read paths' setup at SS ends at the
enable of the read register's clock gate (``rdata_out[2]`` of pair 1 to
``u_read_gate``, three cells after the SRAM, the gate's clock 132.6 ps ahead
of the SRAM's); their hold at FF is the direct load of a read register
(126.7 ps). The write paths' setup at SS starts at the reset synchronizer
(``second_stage`` to ``wen_in``, six cells); their hold at FF is the word
register and one buffer to a data pin, with the SRAM clocked 20 to 30 ps
later. In the mode ``shift`` the hold checks are those of ``func`` (the same
-24.0 ps before the ECO, +13.3 ps after it), and setup has over 4 ns
in every class.

The mode ``shift``, likewise. The project's timing sessions read the kit's
clock gates with the conditions of their Liberty arcs, so in this mode, where
the scan enable holds each gate's test enable at 1, the registers behind the
gates are left untimed, which the sign-off times: the table covers only the
paths that both time (17 of the 50 SRAM inputs that miss). The sign-off's own
figures for the mode ``shift`` equal those of ``func``: hold at FF -24.0 ps
with 50 endpoints missing on release 2.0's layout (run 126), and +10.1 ps on
release 2.0.1's (run 134).

======================= ========== ========== ========== ========== ========== ==========
Class                   Setup SS,  Setup SS,  Setup SS,  Hold FF,   Hold FF,   Hold FF,
                        2.0        2.0, new   2.0.1      2.0        2.0, new   2.0.1
======================= ========== ========== ========== ========== ========== ==========
update loop             > 100      > 100      > 100      +29.7      +29.7      +29.9
correction lanes        > 100      > 100      > 100      +28.4      +28.4      +28.4
delay line              > 100      > 100      > 100      +41.6      +41.6      +41.6
SRAM read paths         +4399.0    +4290.0    +4290.0    +275.7     +221.2     +221.3
SRAM write paths        +4340.0    +4265.0    +4182.0    +8.5       -24.0 (17) +13.3
east inputs             > 100      > 100      > 100      +19.2      +19.2      +19.2
east outputs            > 100      > 100      > 100      +54.2      +54.2      +54.2
west inputs             > 100      > 100      > 100      +16.5      +16.5      +16.4
AXI block and crossings > 100      > 100      > 100      +20.0      +20.0      +20.0
error monitors          > 100      > 100      > 100      > 100      > 100      > 100
scan and reset          > 100      > 100      > 100      +15.5      +15.5      +15.5
======================= ========== ========== ========== ========== ========== ==========

The worst path of every class of release 2.0.1, with its levels, cell and
wire delay, the capture clock's arrival less the launch clock's and the mix
of threshold voltages (``build/r201/checks/classes/classes.txt``; the path
column is cut)::

  setup func SS
    class                     fail  near  worst ps  lv   cell   wire   skew Vt              xp  worst path
    update loop                  0     0      47.5  20  709.3   11.1  -24.2 L6 R2 SL12      11  g_update[1].u_lane.increment_negative$_SDFF_PP0_/QN -> u_coefficient_bank.g_sub_adc[1].g_term[2].value[2]$_SDFFE_PP0P_/D
    correction lanes             0     0      55.6  22  727.9    1.7  -23.1 L9 R4 SL9        9  g_correction[2].u_lane.reduced_carry[6]$_SDFF_PP0_/QN -> g_correction[2].u_lane.total[24]$_SDFF_PP0_/D
    SRAM read paths              0     0     230.8   3  151.1    6.1 -132.7 R2 SL1           2  u_delay_line.u_ram_pair1_low.u_macro/rdata_out[2] -> u_delay_line.u_read_gate.u_icg/ENA
    SRAM write paths             0     0     123.0   8  556.1   19.7  -20.6 L3 R3 SL2        3  u_reset_sync.second_stage$_DFF_P_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wen_in
    east inputs                  0     0      65.3   3  176.6    1.3   port R3               3  err_valid[4] -> error_sampled[4]$_DFF_P_/D
    east outputs                 0     0      95.3   2   94.2    1.0   port L2               2  g_correction[3].u_lane.sample[3]$_SDFF_PP0_/QN -> smp_data[27]
    AXI block and crossings      0     0      22.6  19  723.4    6.2  -34.8 L1 R17 SL1      14  u_axi_regs.threshold[2]$_SDFF_PP0_/QN -> g_update[2].u_lane.count[14]$_SDFFE_PP0P_/D
    error monitors               0     0      57.9  20  694.5    5.8  -40.2 L10 R3 SL7      11  error_data[12]$_DFF_P_/QN -> g_monitor[2].u_monitor.result[24]$_SDFF_PP0_/D
    scan and reset               0     0      90.6   3  214.3   19.1   port L2 SL1           2  u_axi_regs.window[3]$_SDFFE_PP1P_/QN -> scan_out[9]

  hold func FF
    class                     fail  near  worst ps  lv   cell   wire   skew Vt              xp  worst path
    update loop                  0     0      24.0   1   13.6    0.3   20.1 R1               1  g_update[0].u_lane.grant_slot[1]$_SDFF_PP0_/QN -> g_update[0].u_lane.increment_slot[1]$_SDFF_PP0_/D
    correction lanes             0     0      17.4   1   10.6    0.2   27.8 R1               1  g_correction[2].u_lane.reduced_sum[2]$_SDFF_PP0_/QN -> g_correction[2].u_lane.total[2]$_SDFF_PP0_/D
    delay line                   0     0      41.6   1   12.0    0.2   17.2 R1               1  u_delay_line.fill[4]$_SDFFE_PP0P_/QN -> u_delay_line.fill[4]$_SDFFE_PP0P_/D
    SRAM read paths              0     0     126.6   1   15.8    0.1   20.3 R1               0  u_delay_line.u_ram_pair0_high.u_macro/rdata_out[22] -> u_delay_line.read_s1[22]$_SDFF_PP0_/D
    SRAM write paths             0     0      13.1   4   64.8   12.3   20.9 R2 SL2           1  u_delay_line.word_s2[48]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair0_low.u_macro/wdata_in[56]
    east inputs                  0     0      18.2   2   45.7    0.5   port R2               2  err_data[23] -> error_data[23]$_DFF_P_/D
    east outputs                 0     0      55.3   2   31.5    0.7   port L2               2  g_correction[7].u_lane.sample_valid$_SDFF_PP0_/QN -> smp_valid[7]
    west inputs                  0     0      12.0   3   46.4    0.4   port R3               2  raw_s2[51] -> u_input_stage.g_position[7].s2_code[2]$_SDFF_PP0_/D
    AXI block and crossings      0     0      10.1   3   34.4    0.8   port R3               3  s_axi_wdata[17] -> u_axi_regs.step_acquire[17]$_SDFFE_PP1P_/D
    error monitors               0     0      21.4   1   10.0    0.1   29.4 L1               1  g_monitor[0].u_monitor.sum[24]$_SDFF_PP0_/QN -> g_monitor[0].u_monitor.result[25]$_SDFF_PP0_/D
    scan and reset               0     0      11.2   0    0.0    0.1   23.2                  0  g_correction[6].u_lane.reduced_sum[21]$_SDFF_PP0_/QN -> g_correction[6].u_lane.partial_row2[20]$_SDFF_PP0_/SI

Ten worst endpoints
===================

Setup at SS, mode ``func``, release 2.0.1 (run 134)::

  22.6 ps  AXI block and crossings  lv 19 skew  -34.8  u_axi_regs.threshold[2]$_SDFF_PP0_/QN -> g_update[2].u_lane.count[14]$_SDFFE_PP0P_/D
  26.7 ps  AXI block and crossings  lv 19 skew  -34.8  u_axi_regs.threshold[2]$_SDFF_PP0_/QN -> g_update[2].u_lane.count[15]$_SDFFE_PP0P_/D
  47.5 ps  update loop              lv 20 skew  -24.2  g_update[1].u_lane.increment_negative$_SDFF_PP0_/QN -> u_coefficient_bank.g_sub_adc[1].g_term[2].value[2]$_SDFFE_PP0P_/D
  47.8 ps  update loop              lv 20 skew  -24.0  g_update[1].u_lane.increment_negative$_SDFF_PP0_/QN -> u_coefficient_bank.g_sub_adc[5].g_term[2].value[0]$_SDFFE_PP0P_/D
  47.8 ps  update loop              lv 20 skew  -24.2  g_update[1].u_lane.increment_negative$_SDFF_PP0_/QN -> u_coefficient_bank.g_sub_adc[5].g_term[2].value[2]$_SDFFE_PP0P_/D
  48.2 ps  update loop              lv 20 skew  -23.5  g_update[1].u_lane.increment_negative$_SDFF_PP0_/QN -> u_coefficient_bank.g_sub_adc[5].g_term[2].value[6]$_SDFFE_PP0P_/D
  48.4 ps  update loop              lv 20 skew  -24.9  g_update[1].u_lane.increment_negative$_SDFF_PP0_/QN -> u_coefficient_bank.g_sub_adc[5].g_term[2].value[24]$_SDFFE_PP0P_/D
  48.4 ps  update loop              lv 15 skew  -48.8  g_update[0].u_lane.grant_s2[3]$_SDFF_PP0_/QN -> g_update[0].u_lane.term5[8]$_SDFF_PP0_/D
  50.4 ps  update loop              lv 20 skew  -24.0  g_update[1].u_lane.increment_negative$_SDFF_PP0_/QN -> u_coefficient_bank.g_sub_adc[1].g_term[2].value[0]$_SDFFE_PP0P_/D
  50.6 ps  update loop              lv 15 skew  -48.8  g_update[0].u_lane.grant_s2[3]$_SDFF_PP0_/QN -> g_update[0].u_lane.term5[24]$_SDFF_PP0_/D

Hold at FF, mode ``func``, release 2.0 under the new factors (run 126) and
release 2.0.1 (run 134)::

  -24.0 ps  SRAM write paths         lv  2 skew   20.1  u_delay_line.word_valid[5]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[5]
  -22.8 ps  SRAM write paths         lv  2 skew   20.9  u_delay_line.word_valid[4]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[4]
  -17.9 ps  SRAM write paths         lv  2 skew   30.4  u_delay_line.word_s2[0]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[8]
  -17.8 ps  SRAM write paths         lv  2 skew   18.7  u_delay_line.word_s1[33]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair0_high.u_macro/wdata_in[33]
  -17.4 ps  SRAM write paths         lv  2 skew   20.4  u_delay_line.word_s2[38]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair0_low.u_macro/wdata_in[46]
  -17.3 ps  SRAM write paths         lv  2 skew   20.6  u_delay_line.word_s2[39]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair0_low.u_macro/wdata_in[47]
  -16.5 ps  SRAM write paths         lv  2 skew   18.7  u_delay_line.word_s1[37]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair0_high.u_macro/wdata_in[37]
  -16.2 ps  SRAM write paths         lv  2 skew   29.9  u_delay_line.word_s2[13]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[21]
  -14.9 ps  SRAM write paths         lv  2 skew   26.9  u_delay_line.word_valid[2]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[2]
  -14.4 ps  SRAM write paths         lv  2 skew   18.4  u_delay_line.word_s1[36]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair0_high.u_macro/wdata_in[36]

  10.1 ps  AXI block and crossings  lv  3 skew   port  s_axi_wdata[17] -> u_axi_regs.step_acquire[17]$_SDFFE_PP1P_/D
  11.2 ps  scan and reset           lv  0 skew   23.2  g_correction[6].u_lane.reduced_sum[21]$_SDFF_PP0_/QN -> g_correction[6].u_lane.partial_row2[20]$_SDFF_PP0_/SI
  12.0 ps  west inputs              lv  3 skew   port  raw_s2[51] -> u_input_stage.g_position[7].s2_code[2]$_SDFF_PP0_/D
  12.3 ps  scan and reset           lv  0 skew   16.7  u_axi_regs.invert_error$_SDFFE_PP0P_/QN -> u_axi_regs.step_acquire[9]$_SDFF_PP0_/SI
  12.4 ps  scan and reset           lv  0 skew   19.5  g_correction[5].u_lane.reduced_sum[4]$_SDFF_PP0_/QN -> g_correction[5].u_lane.total[3]$_SDFF_PP0_/SI
  12.8 ps  west inputs              lv  3 skew   port  raw_s2[54] -> u_input_stage.g_position[7].s2_code[5]$_SDFF_PP0_/D
  13.1 ps  scan and reset           lv  0 skew   21.7  g_correction[0].u_lane.r3_one[0]$_SDFF_PP0_/QN -> g_correction[1].u_lane.total[1]$_SDFF_PP0_/SI
  13.1 ps  SRAM write paths         lv  4 skew   20.9  u_delay_line.word_s2[48]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair0_low.u_macro/wdata_in[56]
  13.2 ps  AXI block and crossings  lv  3 skew   port  s_axi_wdata[16] -> u_axi_regs.step_acquire[16]$_SDFFE_PP1P_/D
  13.3 ps  SRAM write paths         lv  4 skew   26.9  u_delay_line.word_valid[2]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[2]

ECO trials
==========

Each trial is the ECO stage (``flow/sram_eco.tcl``) on release 2.0's final
database, then the sign-off's checks; "cells" counts the cells added, "nets"
the nets routed again by the stage.

=== ================================================== ====== ====== ======== ======== ===========================
Run Change                                             Cells  Nets   Setup ps Hold ps  Outcome
=== ================================================== ====== ====== ======== ======== ===========================
126 none: release 2.0's layout, timing checks only     \-     \-     +22.8    -24.0    50 endpoints miss hold
127 hold repair to 5 ps at FF                          119    204    +22.8    -0.3     hold, slew 546 ps, cap
128 to 10 ps, limits repaired after, three rounds      234    493    +22.3    +8.8     slew 360.5 ps at SS
129 limits at a 20% margin, revision partners joined   236    507    +22.3    +8.6     passed, paths beyond SRAMs
130 repair held to the paths into the SRAMs            153    350    +22.5    +7.0     passed, 13 cells moved
131 130 with the start's cells locked                  154    319    \-       \-       slew 386.7 ps at SS
132 131 with every cell of the start held              167    309    +22.9    +3.2     passed
133 132 with hold to 15 ps                             196    342    +22.7    +10.1    slew 342.9 ps at SS
134 133 with limits at a 30% margin, recorded          211    358    +22.6    +10.1    SIGNOFF PASS
=== ================================================== ====== ====== ======== ======== ===========================

Hold at 5 ps (run 127). The repair added 119 hold buffers and resized 10
cells, and reached 5.1 ps at FF on the stage's own timing. The sign-off read
one endpoint 5.4 ps lower, at -0.3 ps (``word_s2[38]`` to ``wdata_in[46]``),
and two new buffers drove the long wires to the SRAM pins alone:
``hold4399/Y`` at 546 ps of slew at SS against 320 ps and 24.1 fF against
23.04 fF. The project's scan check found no chain report in the new folder,
and the overflow check's sub-make, which named the new folder as its layout
folder, began to build the whole layout there and was stopped. The margin
went to the layout stages' 10 ps, the limits are repaired after each hold
repair, the stage copies release 2.0's chain report (it adds no flop), and
release 2.0.1's overflow is measured by a rule of its own.

Limits and revision bits (runs 128 and 129). With the limits repaired after
each hold repair, up to three rounds, the estimate showed none, but the
routed wires read three pins over at SS (``hold4533/Y`` 360.5 ps): the
incremental global route's estimate read up to 13% less slew than the routed
wires. Run 129 repaired the limits at a margin of 20%, and the stage now also
counts the limits on the routed wires and stops on any. In run 128 the
revision copy failed: "revision bit 0: u_axi_regs._0144_ has no metal over a
via site on revision_0_tiehi". The bit nets had been routed again without
their partner ties, whose pins the finish stage had opened, so the metal over
the partner was lost. The stage now joins each partner to its net for the
route and opens it after, as the route and finish stages do, and the copy
passes. Run 129's own clock check read no parasitics, because the stage
wrote none, and found slews of 91.2 ps; the stage now writes ``final.spef``
and the checks name it. Run 129 then passed every check, but its repair had
mended every endpoint under 10 ps on the stage's timing, and its cells went
also onto the error and AXI port registers' inputs and onto scan links,
which moved the hold figures of the Liberty views' inputs by up to 11 ps.

Repair held to the SRAM paths (runs 130 to 134). From run 130 on, the stage
holds every net outside the paths into the SRAMs (679 nets are free). Run 130
passed every check with 153 cells, but the repair had shifted 13 inverters of
the bank by a site or two to make room for its buffers, so run 131 locked
every cell of the start in place; the repair then swapped 21 of release 2.0's
buffers on the SRAM paths for delay cells, two of which drove their long
wires at 386.7 ps of slew at SS (the run was stopped after the sign-off's
electrical check). Run 132 holds every cell of the start in its master and
place, so that the stage only adds buffers. The sign-off then read the SRAM
paths 6.9 ps below the stage's own timing (+3.2 ps against 10.1 ps), so run
133 mends them to 15 ps; its extra delay cells drove three pins over the slew
limit at SS (``hold3537/A`` 342.9 ps) where the stage's routed wires read
under 320 ps, up to 7% less than the sign-off's extraction, and run 134
repairs the limits at a margin of 30%.

Sign-off of release 2.0.1
=========================

Run 134 (``make signoff SIGNOFF_FLAGS=--record``)::

  PASS  frozen       4 of 4 items passed, 40 s
  PASS  electrical   13 of 13 items passed, 47 s
  PASS  slack        36 of 36 items passed, 50 s
  PASS  sdc          21 of 21 items passed, 146 s
          note: constraints/func.sdc:55: derating factor greater than 2.0.
  PASS  power        4 of 4 items passed, 233 s
  PASS  ir           2 of 2 items passed, 251 s
  figures: ... cell_area_um2=4948.8 wire_length_um=2.376e+05 power_mw=50.461 period_ns=0.94118
    setup_slack_ns=0.022589 hold_slack_ns=0.010142
  SIGNOFF PASS tiznit_nlc-2.0.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed: SCAN PASS (ten chains of 559 and 560 flops), RESET X
PASS on the RTL and the netlist, POWER PASS, GATED PASS 96.7%, SLVT PASS
3.7%, CLOCKS PASS at SS, TT and FF in both modes, LEAKAGE PASS, SRAM FACTORS
PASS, the floorplan check of release 2.0's floorplan, OVERFLOW PASS, SPARES
PASS, VIEWS CHECK PASS, and the revision copy (REVISION XOR PASS: V1 alone
changed, and LVS of the copy). The sign-off's frozen check counts 211 cells
added and none removed, resized or moved. The sign-off's note on the
derating factor is the timer's: the setup factor of 2.50 is over 2.0.

Figures of release 2.0.1 against release 2.0's targets (run 134, beside
release 2.0's run 124):

===================================== ======================= =======================
Figure                                Release 2.0             Release 2.0.1
===================================== ======================= =======================
sign-off                              PASS, 29 (run 124)      PASS, 29
setup at SS, hold at FF               +22.8, +8.5 ps          +22.6, +10.1 ps
hold at SS, TT                        +30.2, +19.1 ps         +28.9, +19.1 ps
SRAM factors: late, early, setup,     1.10, 0.90, 1.0, 1.0    1.60, 0.65, 2.50, 1.65
hold
insertion delay at SS, clk, axi_clk   213.4, 223.7 ps         213.5, 223.7 ps
trees matched at SS                   10.2 ps                 10.1 ps
sign-off skew, port skew at SS        34.4, 6.4 ps            33.9, 6.4 ps
clock slew, SS / TT / FF              52.8, 40.5, 37.1 ps     52.8, 40.5, 37.1 ps
static IR drop                        1.68%                   1.68%
gated flops                           96.7%                   96.7%
SLVT share of cells                   3.6%                    3.7%
global-route overflow (copy)          0                       0
starting utilization (floorplan)      54.3%                   54.3% (release 2.0's)
cells' power at TT, full load         19.499 mW               19.622 mW
half rate                             10.677 mW, 54.8%        10.762 mW, 54.8%
idle                                  2.577 mW, 13.2%         2.598 mW, 13.2%
cells' leakage at SS                  0.1162 mW               0.1141 mW
sign-off power (``power_mw``)         50.35 mW                50.46 mW
placed cells                          36,924                  37,135
cell area                             4,936 um2               4,949 um2
scan chains                           559 and 560             559 and 560
spare groups, worst reach             46, 17.51 um            46, 17.51 um
revision copy                         V1 alone, LVS clean     V1 alone, LVS clean
===================================== ======================= =======================

Analysis of the released layouts
================================

Run 135 times each released layout with release 2.0.1's factors, leaving its
configuration as it is (``make sram-analysis``: ``signoff run CONFIG --only
timing`` with ``-D`` of the four factors, each run in a folder of its own,
and ``scripts/sram_paths.tcl`` on that run's parasitics with each set of
factors). Worst slack in ps, setup at SS and hold at FF, modes ``func`` /
``shift``; "own" is the release's factors, "new" release 2.0.1's:

::

  SRAM read and write paths, worst slack in ps: setup at SS and hold at FF, modes func / shift
  own: the release's factors; new: release 2.0.1's factors; the whole design's figures are the sign-off's

  release 2.0: recorded setup 22.8 ps, hold 8.5 ps; under the new factors the sign-off reads setup 22.8 / 858.6 ps at SS, hold -24.0 / -24.0 ps at FF (func / shift)
    hold/func/FF: -0.02403 ns (at least 0), u_delay_line.word_valid[5]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wdata_in[5]; 50 of 11594 endpoints miss, by 0.3923 ns in all
    hold/shift/FF: -0.02403 ns (at least 0), u_delay_line.word_valid[5]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wdata_in[5]; 50 of 11594 endpoints miss, by 0.3923 ns in all
  release  factors       read setup     write setup       read hold      write hold
  2.0      own       340.1 / 4398.9  281.4 / 4340.3   181.2 / 275.7       8.5 / 8.5
  2.0      new       231.1 / 4289.9  206.4 / 4265.3   126.7 / 221.2   -24.0 / -24.0

  release 1.4: recorded setup 25.1 ps, hold 9.0 ps; under the new factors the sign-off reads setup 25.1 / 807.0 ps at SS, hold -15.0 / -15.0 ps at FF (func / shift)
    hold/func/FF: -0.015019 ns (at least 0), u_delay_line.read_address[2]$_SDFF_PP1_/QN to u_delay_line.u_ram_pair1_low.u_macro/raddr_in[2]; 79 of 11594 endpoints miss, by 0.3437 ns in all
    hold/shift/FF: -0.015019 ns (at least 0), u_delay_line.read_address[2]$_SDFF_PP1_/QN to u_delay_line.u_ram_pair1_low.u_macro/raddr_in[2]; 79 of 11594 endpoints miss, by 0.3437 ns in all
  release  factors       read setup     write setup       read hold      write hold
  1.4      own       320.0 / 4431.1  232.0 / 4343.1   182.1 / 257.2     17.5 / 17.5
  1.4      new       211.0 / 4322.1  157.0 / 4268.1   127.6 / 202.7   -15.0 / -15.0

  release 1.3: recorded setup 42.9 ps, hold 8.5 ps; under the new factors the sign-off reads setup 42.9 / 868.5 ps at SS, hold -11.9 / -11.9 ps at FF (func / shift)
    hold/func/FF: -0.011916 ns (at least 0), u_delay_line.word_s2[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wdata_in[15]; 20 of 11594 endpoints miss, by 0.08929 ns in all
    hold/shift/FF: -0.011916 ns (at least 0), u_delay_line.word_s2[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wdata_in[15]; 20 of 11594 endpoints miss, by 0.08929 ns in all
  release  factors       read setup     write setup       read hold      write hold
  1.3      own       381.5 / 4440.4  209.6 / 4268.4   170.6 / 259.3     20.6 / 21.4
  1.3      new       272.5 / 4331.4  134.6 / 4193.4   116.1 / 204.8   -11.9 / -11.1

  release 1.2.1: recorded setup 29.0 ps, hold 8.7 ps; under the new factors the sign-off reads setup 29.0 / 900.5 ps at SS, hold -12.8 / -12.8 ps at FF (func / shift)
    hold/func/FF: -0.012847 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 110 of 11594 endpoints miss, by 0.6576 ns in all
    hold/shift/FF: -0.012847 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 110 of 11594 endpoints miss, by 0.6576 ns in all
  release  factors       read setup     write setup       read hold      write hold
  1.2.1    own       328.2 / 4387.1  407.2 / 4466.0   179.1 / 268.5     19.7 / 19.7
  1.2.1    new       219.2 / 4278.1  332.2 / 4391.0   124.6 / 214.0   -12.8 / -12.8

  release 1.2: recorded setup 30.2 ps, hold 7.8 ps; under the new factors the sign-off reads setup 30.2 / 900.2 ps at SS, hold -12.8 / -12.8 ps at FF (func / shift)
    hold/func/FF: -0.012846 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 108 of 11594 endpoints miss, by 0.6493 ns in all
    hold/shift/FF: -0.012846 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 108 of 11594 endpoints miss, by 0.6493 ns in all
  release  factors       read setup     write setup       read hold      write hold
  1.2      own       327.8 / 4386.6  407.4 / 4466.3   179.3 / 268.5     19.7 / 19.7
  1.2      new       218.8 / 4277.6  332.4 / 4391.3   124.8 / 214.0   -12.8 / -12.8

  release 1.1: recorded setup 29.0 ps, hold 7.6 ps; under the new factors the sign-off reads setup 29.0 / 900.0 ps at SS, hold -12.8 / -12.8 ps at FF (func / shift)
    hold/func/FF: -0.012847 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 110 of 11572 endpoints miss, by 0.6575 ns in all
    hold/shift/FF: -0.012847 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 110 of 11572 endpoints miss, by 0.6575 ns in all
  release  factors       read setup     write setup       read hold      write hold
  1.1      own       328.2 / 4387.1  407.3 / 4466.1   179.1 / 268.5     19.7 / 19.7
  1.1      new       219.2 / 4278.1  332.3 / 4391.1   124.6 / 214.0   -12.8 / -12.8

  release 1.0: recorded setup 24.2 ps, hold 7.6 ps; under the new factors the sign-off reads setup 24.2 / 900.0 ps at SS, hold -12.8 / -12.8 ps at FF (func / shift)
    hold/func/FF: -0.012848 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 110 of 11562 endpoints miss, by 0.6571 ns in all
    hold/shift/FF: -0.012848 ns (at least 0), u_delay_line.write_address[7]$_SDFF_PP0_/QN to u_delay_line.u_ram_pair1_low.u_macro/wen_in; 110 of 11562 endpoints miss, by 0.6571 ns in all
  release  factors       read setup     write setup       read hold      write hold
  1.0      own       328.4 / 4387.2  407.8 / 4466.6   179.1 / 268.5     19.7 / 19.7
  1.0      new       219.4 / 4278.2  332.8 / 4391.6   124.6 / 214.0   -12.8 / -12.8

  SRAM paths that miss under the new factors (func)
  release 2.0: SRAM write hold -24.0 ps, u_delay_line.word_valid[5]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[5]
  release 1.4: SRAM write hold -15.0 ps, u_delay_line.read_address[2]$_SDFF_PP1_/QN -> u_delay_line.u_ram_pair1_low.u_macro/raddr_in[2]
  release 1.3: SRAM write hold -11.9 ps, u_delay_line.word_s2[7]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wdata_in[15]
  release 1.2.1: SRAM write hold -12.8 ps, u_delay_line.write_address[7]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wen_in
  release 1.2: SRAM write hold -12.8 ps, u_delay_line.write_address[7]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wen_in
  release 1.1: SRAM write hold -12.8 ps, u_delay_line.write_address[7]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wen_in
  release 1.0: SRAM write hold -12.8 ps, u_delay_line.write_address[7]$_SDFF_PP0_/QN -> u_delay_line.u_ram_pair1_low.u_macro/wen_in

Every release's SRAM paths miss hold at FF under the new factors, by 11.9 to
24.0 ps, in both modes; setup holds everywhere, the SRAM's read paths by at
least 211.0 ps at SS. The release note and the README carry the erratum; the
releases' own verdicts stand.

Clean rebuild
=============

Run 136 rebuilt every release from a fresh clone of commit ``30cabe6``
beside the locked limits, with an empty build folder and home folder, one
sign-off at a time on the pinned thread counts (eight in the layout stages,
four in synthesis and the checks):

======================================== ==========================================
Run                                      Verdict
======================================== ==========================================
``make signoff`` (release 2.0.1)         SIGNOFF PASS, 30 passed; setup +22.6 ps,
                                         hold +10.1 ps; every own check, SRAM
                                         FACTORS PASS, the floorplan, overflow and
                                         spare checks, the views' read-back and the
                                         revision copy passed (1,598 s, release
                                         2.0's layout included)
``signoff run ... --release`` (2.0.1)    SIGNOFF PASS, 30 passed (687 s)
release 2.0.1's self-tests               ``sram-margin-selftest``,
                                         ``sram-margin-case``,
                                         ``revision-selftest-2.0.1``,
                                         ``spares-selftest-2.0`` and
                                         ``overflow-check-selftest`` refuse their
                                         bad inputs
``make signoff RELEASE=2.0``             SIGNOFF PASS, 29 passed; own checks passed
``make signoff RELEASE=1.4``             SIGNOFF PASS, 30 passed; own checks passed
``make signoff RELEASE=1.3``             SIGNOFF PASS, 30 passed
``make signoff RELEASE=1.2.1``           SIGNOFF OPEN on its listed setup goal
                                         (+28.99 ps), 29 passed
``make signoff RELEASE=1.2``             SIGNOFF PASS, 30 passed
``make signoff RELEASE=1.1``             SIGNOFF PASS, 30 passed
``make signoff RELEASE=1.0``             SIGNOFF PASS, 29 passed
``make base-selftest-1.3``,              refuse their bad inputs
``make check-floorplan-selftest``
======================================== ==========================================

Every final DEF is byte for byte that of the recorded layouts: release
2.0.1 ``96fad8fa`` (run 134), 2.0 ``6d29e9d6``, 1.4 ``7a42edb3``, 1.3
``cde0ddac``, 1.2.1 ``ae20b36d``, 1.2 ``d789839a``, 1.1 ``badc195b`` and
1.0 ``a84dc910``, so the per-release SRAM factors leave every earlier
release's layout, constraints and verdict as they were. Each own check's
failure would have failed its ``make`` target, and no target failed.

Pictures
========

``doc/images/layout_2_0_1.png`` is release 2.0.1's routed layout at release
2.0's scale (11 px/um, 1,004 px wide); the hold buffers stand in the delay
line's channel and the seams beside the SRAMs.

Not run
=======

- The SRAM's output transition is not scaled by the factors: the first cell
  after it is timed with the typical transition (7 to 12 ps), and the effect
  at SS was not measured.
- Hold at SS is judged with the hold factor of FF; the flops' larger SS/TT
  growth was checked against release 2.0's layout (45.8 ps against 22.5 ps),
  not against each release's.
- Moving the SRAMs' clock pins to earlier leaves, which would remove the 20
  to 30 ps of skew behind the misses, was not tried.
- The analysis's SRAM figures come from the project's own timing sessions on
  the sign-off's parasitics; they equal the sign-off's where both report the
  same path. Its whole-design figures are the sign-off's. In the mode
  ``shift`` those sessions leave the registers behind clock gates untimed
  (the gates' conditional arcs with the test enable at 1), so their shift
  figures cover the ungated registers alone.
