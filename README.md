# TIZNIT-NLC

TIZNIT-NLC is the nonlinear background calibrator of one slice of a 64-way
time-interleaved receive ADC. A slice serves eight sub-ADCs of one lane of a
PAM4 optical DSP: it corrects each sub-ADC's raw stage codes with a memory
polynomial and adapts the polynomial by sign-error LMS from the slicer error
that the lane equalizer returns. It is one flat ASAP7 hard macro,
`tiznit_nlc`, with four 1R1W 128x64 SRAMs as a 256-cycle delay line, made in
two speed grades at SS (0.63 V, 100 C): 1.0625 GHz for 68 GS/s lanes and
1.125 GHz for 72 GS/s lanes. Release 2.0, for new chips, puts the 1.0625 GHz
grade in a smaller outline, and release 2.0.1, a drop-in for it, is signed off
with the SRAM's timing held to the kit's corner spread. Release 2.1 is the
1.125 GHz grade in the same outline with the same LEF and SRAM margin.

## Releases

| Release | Grade and clock | State | Release commit | Run |
|---|---|---|---|---|
| 2.1 | 1.125 GHz (888.889 ps), AXI 562.5 MHz; release 2.0's outline, pins and LEF; SRAM held to the kit's corner spread | signed off | `3b9ff23` | 142, record 143, clean rebuild 144 |
| 2.0.1 | 1.0625 GHz (941.176 ps), AXI 531.25 MHz; release 2.0's outline, pins and LEF; SRAM held to the kit's corner spread | signed off | `59a092c` | 134, clean rebuild 136 |
| 2.0 | 1.0625 GHz (941.176 ps), AXI 531.25 MHz; outline 87.264 x 122.040 um | signed off | `84e3094` | 124, clean rebuild 125 |
| 1.4 | 1.125 GHz (888.889 ps), AXI 562.5 MHz | signed off | `9050d6b` | 98, clean rebuild 101 |
| 1.3 | 1.0625 GHz (941.176 ps), AXI 531.25 MHz; outline 91.152 x 127.710 um, as 1.0 to 1.4 | signed off | `4692126` | 85, clean rebuilds 86 and 101 |
| 1.2.1 | 1.0625 GHz | not signed off: setup goal +29.0 ps missed by 0.01 ps | `25aaa89` (layout from `44c435b`) | 60, 61, 101 |
| 1.2 | 1.0625 GHz | signed off | `fbfd7f7` | 43, 44, 101 |
| 1.1 | 1.0625 GHz | signed off | `90de393` | 39, 40, 101 |
| 1.0 | 1.0625 GHz | signed off | `fb0b459` | 34, 35, 101 |

The [release note](doc/release.rst) gives what each release holds, its
sign-off and its known limitations; the [integration notes](doc/integration.rst)
tell the chip's integrator how to use the views and what changed in them.

## Release 2.1

[Routed layout of release 2.1](doc/images/layout_2_1.png).

Release 2.1 is the 1.125 GHz speed grade for new chips with 72 GS/s lanes:
release 2.0's RTL, registers and ID (`0x4E4C_1204`) synthesized and laid out
for an 888.889 ps core clock at SS, with AXI4-Lite at 562.5 MHz from the same
source and scan shift at 200 MHz, in release 2.0's outline with its pins in
the same order. Its LEF is byte-identical to releases 2.0 and 2.0.1, so a chip
places either grade in the same site. The SRAM is held to the kit's corner
spread with release 2.0.1's factors in the constraints of every stage, so the
layout flow meets hold into the SRAMs without a late ECO. It takes eight
samples per cycle (9.0 GS/s) with a fixed sample latency of 6 cycles and an
update latency of 4, as release 2.0. `make signoff RELEASE=2.1` (run 142,
recorded in run 143, record Release 2.1) gave SIGNOFF PASS in both modes at
SS, TT and FF with setup +20.9 ps at SS and hold +9.8 ps at FF, `--release`
passed, and every own check passed; a fresh clone with an empty build folder
repeats it with the same DEF (run 144). The cells draw 20.690 mW at full load at TT with the testbench
run at the grade's period, under release 1.4's 20.985 mW, with half rate at
54.8% and idle at 13.0% of it (2.299 pJ a sample, against 2.308 pJ for release
2.0.1 and 2.332 pJ for release 1.4); they leak 0.135 mW at SS, and the
sign-off's power with the SRAMs' estimate is 52.85 mW against 53.7 mW. On
release 2.1's layout the SRAM's output transition scaled by the late factor
costs its read paths 2.2 ps of 170.7 ps at SS, and its write paths keep
100.9 ps of hold at SS under the kit's larger growth of hold to SS (2.10
times), which `make signoff RELEASE=2.1` checks.

## Release 2.0.1

![Routed layout of release 2.0.1](doc/images/layout_2_0_1.png)

Release 2.0.1 is release 2.0 signed off with the SRAM's timing held to the
kit's corner spread. The SRAM has a typical view only, which releases 1.0 to
2.0 derated by 1.10 late and 0.90 early on its delays and not at all on its
50 ps setup and hold requirements. The kit's own flops and buffers, measured
at the transitions and loads that the SRAMs' pins see in the layout, move up
to 1.555 times from TT to SS and down to 0.691 times at FF, and the flops'
setup requirement grows up to 2.45 times to SS and their hold up to 1.62
times to FF. Release 2.0.1 takes 1.60 and 0.65 on the SRAM's delays and 2.50
and 1.65 on its setup and hold requirements, at every corner
(specification, section SRAM timing margins). Under these factors release
2.0's layout missed hold at FF by up to 24.0 ps on 50 inputs of the SRAMs
(run 126), while setup held. An ECO stage on release 2.0's routed database
adds 211 hold buffers on the paths into the SRAMs and nothing else: every
cell of release 2.0 keeps its master and place, and the RTL, netlist,
floorplan, pins, pin order and LEF are release 2.0's, so release 2.0.1 is a
drop-in for it. `make signoff` (run 134, record Release 2.0.1) gave SIGNOFF
PASS in both modes at SS, TT and FF with setup +22.6 ps at SS and hold
+10.1 ps at FF, and every own check passed. The cells draw 19.622 mW at full
load at TT against 19.866 mW, with half rate at 54.8% and idle at 13.2% of
it, and the sign-off's power is 50.46 mW against 50.72 mW.

### SRAM paths of the released layouts

Each released layout was timed again with release 2.0.1's factors (run 135,
`make sram-analysis`), its own configuration and verdict left as they are.
Worst slack in ps of the paths into the SRAMs' inputs; setup held
everywhere, by at least 134.6 ps on the SRAMs' write paths and 211.0 ps on
their read paths at SS.

| Release | Recorded setup, hold | Hold into the SRAMs at FF, own factors | Same, release 2.0.1's factors | Endpoints that miss |
|---|---|---|---|---|
| 2.0 | +22.8, +8.5 | +8.5 | -24.0 | 50 |
| 1.4 | +25.1, +9.0 | +17.5 | -15.0 | 79 |
| 1.3 | +42.9, +8.5 | +20.6 | -11.9 | 20 |
| 1.2.1 | +28.99, +8.7 | +19.7 | -12.8 | 110 |
| 1.2 | +30.2, +7.8 | +19.7 | -12.8 | 108 |
| 1.1 | +29.0, +7.6 | +19.7 | -12.8 | 110 |
| 1.0 | +24.2, +7.6 | +19.7 | -12.8 | 110 |

Erratum for releases 1.0 to 2.0: with the SRAM's hold requirement grown as
the kit's flops grow theirs at FF, the write data, write and read addresses
and enables of the SRAMs miss hold by 11.9 to 24.0 ps in every release but
2.0.1, in both modes. On a fast part a word of the delay line could then be
written with the next cycle's data or address, or a read could start from a
changing address. The corrected samples do not pass through the SRAMs, but
the update engine would adapt the coefficients with wrong regressors. The
releases' own verdicts stand under their own margin; a chip that takes one
of them should check the risk against its own view of the SRAM at FF, and
new chips take release 2.0.1, whose views replace release 2.0's with the
same LEF, or release 2.1 for 72 GS/s lanes, with the same LEF again.

## Release 2.0

[Routed layout of release 2.0](doc/images/layout_2_0.png).

Release 2.0 is release 1.3's function, registers and ID (`0x4E4C_1204`) at
1.0625 GHz, with AXI4-Lite at 531.25 MHz from the same source and scan shift
at 200 MHz, in a new outline of 87.264 x 122.040 um (10,650 um2, 1.3985:1,
the long edges east and west) sized for 54% starting utilization of its
netlist: 54.3% of the core of 82.944 x 117.720 um, against 49.5% for release
1.3 in the 1.x outline of 11,641 um2. Its pins keep their names, edges and
order at new positions, so it is a new macro with a new LEF, not a drop-in
for 1.x. It takes eight samples per cycle (8.5 GS/s) with a fixed sample
latency of 6 cycles and an update latency of 4. `make signoff` (run 124,
record Release 2.0) gave SIGNOFF PASS in both modes at SS, TT and FF, with
setup +22.8 ps at SS and hold +8.5 ps at FF, no global-route overflow on the
final layout, and every own check passed. The cells draw 19.499 mW at full
load at TT, under release 1.3's 19.866 mW, with half rate at 54.8% and idle
at 13.2% of it; they leak 0.116 mW at SS, and the sign-off's power with the
SRAMs' estimate is 50.35 mW against 50.72 mW.

The regions tile the core: the lanes in alternating green and blue bands,
lanes 2 to 5 beside the four pale green SRAMs and lanes 0, 1, 6 and 7 across
the fields north and south of them that the 1.x outline left empty, the
delay-line logic in cyan in the channel, the update engine in purple, the
east port registers in yellow and the AXI block in red along the north edge,
with seams between them for the buffers and the shared cells and no rows in
the gap between the SRAM rows. The base layer keeps ten chains of 559 and
560 flops, 46 spare groups within 17.5 um of every logic cell, each spare
clock buffer on a leaf of the `clk` tree that clocks no port register
(traced through buffers and inverters), and revision bits set by one V1.
Its [clock trees](doc/images/clock_tree_2_0.png),
[spare groups](doc/images/spares_2_0.png), [density](doc/images/density_2_0.png)
and [congestion](doc/images/congestion_2_0.png) are drawn apart, beside
[release 1.4's layout at the same scale](doc/images/layout_1_4_beside_2_0.png).

## Release 1.4

[Routed layout of release 1.4](doc/images/layout_1_4.png).

Release 1.4 is the 1.125 GHz speed grade of release 1.3: the same RTL,
registers, ID (`0x4E4C_1204`), outline, pins and pin order, synthesized and
laid out again for an 888.889 ps core clock, with AXI4-Lite at 562.5 MHz
from the same source and scan shift at 200 MHz. It takes eight samples per
cycle (9.0 GS/s) with a fixed sample latency of 6 cycles and an update
latency of 4. `make signoff` (run 98, record Release 1.4) gave SIGNOFF PASS
in both modes at SS, TT and FF, with setup +25.1 ps at SS and hold +9.0 ps at
FF, and every own check passed. The energy per sample is held: the cells
draw 20.985 mW at full load at TT with the testbench run at the grade's
period, under release 1.3's 19.866 mW scaled by the clock (21.03 mW), with
half rate at 55.1% and idle at 13.3% of it; the cells leak 0.127 mW at SS,
and the sign-off's power with the SRAMs' estimate is 53.15 mW against 53.7 mW.
The base layer keeps release 1.3's ten chains of 559 and 560 flops and its
spare groups (49 groups of 12 cells, every logic cell within 19.1 um of
each kind), with each spare clock buffer's input on a leaf of the `clk` tree,
and each revision bit of ID can be set by moving one V1: a copy with bit 0
flipped differs from the release on V1 alone and passes the
layout-versus-schematic check.

The die is 91.152 x 127.710 um (11,641 um2, 1.4:1 with the long edges east
and west), with a core of 86.832 x 123.390 um. `tiznit_nlc` is the only
level, so flat timing across a hierarchy does not apply. The linked picture
shows the routed layout of release 1.4: the lanes in alternating green and blue
bands on the west side, the east port registers in yellow, the delay-line
logic in cyan between the four pale green SRAMs, the update engine in purple
and the AXI block in red along the north edge. Its
[spare groups](doc/images/spares_1_4.png) and
[clock trees](doc/images/clock_tree_1_4.png) are drawn apart, as are release
1.3's [layout](doc/images/layout_1_3.png), [spare groups](doc/images/spares_1_3.png)
and [clock trees](doc/images/clock_tree_1_3.png) and release 1.2.1's
[layout](doc/images/layout.png), [spare groups](doc/images/spares.png) and
[change](doc/images/change.png).

From release 1.2 on, `rtl/`, `model/`, `tb/` and the documents hold the
newest function, which releases 1.3, 1.4, 2.0, 2.0.1 and 2.1 share. `releases/1.2.patch`,
`releases/1.1.patch` and `releases/1.0.patch` rebuild the sources of the
earlier releases on copies, and `make signoff RELEASE=1.4`, `1.3`, `1.2.1`,
`1.2`, `1.1` and `1.0` build and sign them off, each on the thread counts that
built its recorded layout.

## Status

Release 2.0.1 passes every check of the whole sign-off run and of its release
run against the limits of the 2.x outline with the SRAM held to the kit's
corner spread, and the project's own checks pass on it, the SRAM factors'
check against the kit's tables among them. Release 2.1 passes the same at
888.889 ps, with the SRAM's hold at SS under the kit's growth to SS as well. Release 2.0 passes every check
under its own SRAM factors, its 54% starting utilization and a final layout
free of global-route overflow among them. Releases 1.4 and 1.3, the two
grades in the 1.x outline, and releases 1.2, 1.1 and 1.0 pass every check as
well under their own factors, and under release 2.0.1's factors every release
before it misses hold into the SRAMs at FF (the erratum above); release
1.2.1 is not signed off, since its setup slack at SS is +28.99 ps against its
goal of +29.0 ps, release 1.1's figure. Three items are listed in
`signoff/pending`: that goal; the global-route overflow of releases 1.0 to
1.2.1 (8, 7, 6 and 8 tracks on a copy of each final layout, in the gcell
column that the east edge of the SRAM group cuts, while detailed routing is
clean there), which releases 1.3, 1.4 and 2.0 do not have; and the starting
utilization of releases 1.3 and 1.4, 49.5% and 49.8% against the target of
54%, since they keep release 1.2's outline and pins with smaller cells,
which releases 2.0 and 2.0.1 resize. Figures that involve the SRAMs rest on
their typical-only timing view, scaled by each release's factors, and on the
specification's 2 mW per macro, and are estimates.

## Targets

| Target | Specification | Release 2.1 | Release 2.0.1 | Release 2.0 | Release 1.4 | Release 1.3 | Release 1.2.1 | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---| --- | --- |---|---|---|---|---|---|---|---|
| Clock, SS | 941.176 ps (1.0625 GHz); releases 1.4 and 2.1: 888.889 ps (1.125 GHz) | 888.889 ps (1.125 GHz), its grade: setup +20.9 ps at SS, hold +9.8 ps at FF, both modes, with the SRAM at the kit's corner spread | 941.176 ps: setup +22.6 ps at SS, hold +10.1 ps at FF, both modes, with the SRAM at the kit's corner spread | 941.176 ps: setup +22.8 ps at SS, hold +8.5 ps at FF, both modes | 888.889 ps (1.125 GHz), its grade: setup +25.1 ps at SS, hold +9.0 ps at FF, both modes | setup +42.9 ps at SS, hold +8.5 ps at FF, both modes | setup +28.99 ps at SS (goal +29.0 ps, open), hold +8.7 ps at FF, both modes | setup +30.2 ps at SS, hold +7.8 ps at FF, both modes | +29.0 ps, +7.6 ps | +24.2 ps, +7.6 ps | Sign-off of each release |
| Throughput | 8 samples per cycle | 8 (9.0 GS/s) | 8 (8.5 GS/s) | 8 (8.5 GS/s) | 8 (9.0 GS/s) | 8 | 8 | 8 | 8 | 8 | testbench `workload` |
| Raw code to corrected sample | fixed, at most 8 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 in every run | 6 | 6 | testbench, all runs |
| Error to updated coefficient in use | at most 4 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | testbench `workload`, `acquire`, `single` |
| Updates per cycle at full load | follows `UPDATE_LANES` | 4 | 4 | 4 | 4 | 4 | 4 | 4 at `UPDATE_LANES` = 4 | 4 | 4 | testbench `workload` |
| Bit-exact against the model | acquire, track, freeze, half rate | 12 runs at 888.889 ps, RTL and both netlists, locked testbench | 12 runs, RTL and both netlists, locked testbench | 12 runs, RTL and both netlists, locked testbench | 12 runs at 888.889 ps, RTL and both netlists, locked testbench | 12 runs, RTL and both netlists, locked testbench | 12 runs, as release 1.2 | 12 runs, every output bit in every cycle, RTL and both netlists | 12 runs | 12 runs | Sign-off (bench, gatesim) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | Sign-off |
| RTL coverage | 90% of lines and branches | 100%, 99.3% | 100%, 99.3% | 100%, 99.3% | 100%, 99.3% | 100%, 99.3% | 100%, 99.3% | 100% of lines, 99.3% of branches | 100%, 99.3% | 100%, 99.3% | Sign-off |
| Setup and hold uncertainty | 28 ps and 8 ps | same | same | same | same | same | same | in the constraints of both modes | same | same | `constraints/` |
| Insertion delay | at most 350 ps, trees matched | clk 210.3 ps, axi_clk 207.9 ps mean at SS, within 2.5 ps | clk 213.5 ps, axi_clk 223.7 ps mean at SS, within 10.1 ps | clk 213 ps, axi_clk 224 ps mean at SS, within 10.2 ps | clk 222 ps, axi_clk 226 ps mean at SS, within 4.1 ps | clk 195 ps, axi_clk 198 ps mean at SS, within 3.4 ps | clk 200 ps, axi_clk 213 ps mean at SS, means within 12.7 ps | clk 201 ps, axi_clk 211 ps mean at SS, means within 10.7 ps at every corner | clk 200, axi_clk 211 ps, within 10.9 ps | 200 and 211 ps, within 10.8 ps | project checks |
| Clock slew | at most 60 ps on the clock paths | 53.2, 38.7, 34.6 ps | 52.8, 40.5, 37.1 ps | 52.8, 40.5, 37.1 ps | 51.9, 40.0, 36.0 ps | 53.9, 42.7, 37.9 ps | 54.9, 51.2, 51.5 ps | 55.0 ps at SS, 51.2 at TT, 51.5 at FF | 54.9, 51.2, 51.5 ps | 54.9, 51.1, 51.5 ps | project checks |
| Clock-gated flops | at least 90% | 96.7% (5,413 of 5,595) | 96.7% (5,413 of 5,595) | 96.7% (5,413 of 5,595) | 96.7% (5,413 of 5,595) | 96.7% (5,413 of 5,595) | 96.7% (5,413 of 5,595) | 96.7% (5,413 of 5,595) | 96.9% (5,413 of 5,584) | 96.9% (5,408 of 5,579) | project checks |
| SLVT share of cells | at most 32% | 5.6% (2,128 cells) | 3.7% (1,376 cells) | 3.6% (1,319 cells) | 4.8% (1,813 cells) | 3.5% (1,305 cells) | 4.9% (1,805 cells) | 4.9% (1,805 cells) | 4.9% (1,805 cells) | 5.0% (1,804 cells) | project checks |
| Idle power | at most 15% of full load | 13.0% (2.696 of 20.690 mW) | 13.2% (2.598 of 19.622 mW) | 13.2% (2.577 of 19.499 mW) | 13.3% (2.796 of 20.985 mW) | 13.2% (2.628 of 19.866 mW) | 11.8% | 11.8% (2.75 of 23.38 mW) | 11.6% | 11.6% (2.71 of 23.28 mW) | project checks |
| Half-rate power | at most 60% of full load | 54.8% (11.333 mW) | 54.8% (10.762 mW) | 54.8% (10.677 mW) | 55.1% (11.556 mW) | 54.4% (10.808 mW) | 58.8% | 58.8% | 58.8% | 58.8% (13.68 of 23.28 mW) | project checks |
| Cells' power at full load, TT | release 1.3: at most 90% of release 1.2's 23.337 mW, half rate and idle no higher; release 1.4: at most 21.03 mW; release 2.0: at most 19.866 mW; release 2.1: at most 20.985 mW | 20.690 mW against release 1.4's 20.985 mW; 11.333 and 2.696 mW | 19.622 mW against release 1.3's 19.866 mW; 10.762 and 2.598 mW | 19.499 mW against release 1.3's 19.866 mW; 10.677 and 2.577 mW | 20.985 mW against 21.03 mW (release 1.3 scaled by the clock); 11.556 and 2.796 mW | 19.866 mW (85.1%); 10.808 and 2.628 mW | \- | 23.337, 13.733 and 2.745 mW | \- | \- | project checks, Release 1.3 |
| Sign-off power | release 1.3: at most 51.8 mW; releases 1.4 and 2.1: at most 53.7 mW; release 2.0: at most 50.72 mW | 52.85 mW (goal 53.7 mW, met) | 50.46 mW (goal 50.72 mW, met) | 50.35 mW (goal 50.72 mW, met) | 53.15 mW (goal 53.7 mW, met) | 50.72 mW (goal met) | \- | 54.05 mW | \- | \- | Sign-off |
| Leakage at SS | releases 1.3, 1.4 and 2.1: cells no higher than release 1.2's 0.321 mW | 7.261 mW, of which the cells 0.135 mW and the SRAMs 7.126 mW (estimate) | 7.240 mW, of which the cells 0.114 mW and the SRAMs 7.126 mW (estimate) | 7.242 mW, of which the cells 0.116 mW and the SRAMs 7.126 mW (estimate) | 7.253 mW, of which the cells 0.127 mW and the SRAMs 7.126 mW (estimate, 1.782 mW a macro) | 7.241 mW, of which the cells 0.115 mW | 7.446 mW | 7.446 mW, of which the cells 0.321 mW | 7.446 mW | 7.445 mW | project checks |
| Static IR drop | at most 3% per rail | 1.75% | 1.68% | 1.68% | 1.92% | 1.98% | 1.91% | 1.91% | 1.91% | 1.90% (13.3 mV) | Sign-off |
| Placed cells | about 48,000 (estimate) | 37,985, 576 of them spare cells, 942 hold buffers | 37,135, 552 of them spare cells, 802 hold buffers | 36,924, 552 of them spare cells, 599 hold buffers | 37,738, 588 of them spare cells, 435 hold buffers | 36,940, 564 of them spare cells, 546 hold buffers | 36,663, 344 of them unused spare cells | 36,663 besides fill and taps, 357 of them unused spare cells | 36,663, 440 of them spare cells | 36,207, 798 of them hold buffers | Sign-off |
| Starting utilization | 54% | release 2.0's floorplan, 54.6% of its own netlist; 63.3% routed | release 2.0's floorplan, 54.3%; 62.9% routed | 54.3% at the floorplan, 61.4% placed, 62.1% routed | 49.8% in release 1.3's outline (open), 57.6% routed | 49.5% in release 1.2's outline (open), 57.4% routed | as release 1.0 | as release 1.0 | as release 1.0 | 53.9% at the floorplan, 62% routed | Read path and outline, Sign-off |
| Outline | 1.4:1, long edges east and west | as release 2.0 (frozen), the same LEF | as release 2.0 (frozen), the same LEF | die 87.264 x 122.040 um (1.3985), 10,650 um2 | as release 1.3 (frozen) | as release 1.2 (frozen) | as release 1.0 (frozen) | as release 1.0 (frozen) | as release 1.0 (frozen) | die 91.152 x 127.710 um (1.401) | Read path and outline |
| Signal and grid layers | signals on M1 to M7, grid on M8 and M9 | held by the sign-off routing check | held by the sign-off routing check | held by the sign-off routing check | held by the sign-off routing check | held by the sign-off routing check | held by the sign-off routing check, V4 to M9 frozen, six masks remade | held by the sign-off routing check, V7 to M9 frozen | same | same | Sign-off |
| Router violations, DRC, LVS | none | 0, 0 outside the stock rules, LVS clean | 0, 0 outside the stock rules, LVS clean | 0, 0 outside the stock rules, LVS clean | 0, 0 outside the stock rules, LVS clean | 0, 0 outside the stock rules, LVS clean | 0, 0 outside the stock rules, LVS clean | 0, 0 outside the stock rules, LVS clean | same | same | Sign-off |
| Global-route overflow | none | 0 tracks on the final layout (copy), held by the overflow check | 0 tracks on the final layout (copy), held by the overflow check | 0 tracks on the final layout (copy), held by the overflow check | 0 tracks, on a copy | 0 tracks, on a copy | 8 tracks on 8 edges, on a copy | 6 tracks on 6 edges, on a copy | 7 on 7, on a copy | 7 edges one track over, 7 after repair (open) | Release 1.2, Global-route overflow, third attempt |
Runs and their records are in [runs/](runs/index.rst); each row of the table
names the record that holds it. The figures of release 2.1 were measured on
the layout of run 142 (record Release 2.1), its cells' power on that layout's
parasitics at TT with the testbench's activity at 888.889 ps. The figures of release 2.0.1 were measured on
the layout of run 134 (record Release 2.0.1), its cells' power on that
layout's parasitics at TT with the testbench's activity. The figures of release 2.0 were measured on
the layout of run 124 (record Release 2.0), its cells' power on that layout's
parasitics at TT with the testbench's activity. The figures of release 1.4 were measured on
the layout of run 98 (record Release 1.4), its cells' power on that layout's
parasitics at TT with the testbench's activity at 888.889 ps, and its leakage
with the SRAMs taken at a stated 1.782 mW each at SS. The figures of release 1.3 were measured on
the layout of run 85 (record Release 1.3), its cells' power on that layout's
parasitics at TT with the testbench's activity. The figures of release 1.2.1 were measured
on the layout of run 60 (record Release 1.2.1: change on V1 to M4), those of
release 1.2 on the layout of run 43 (record Release 1.2: change on the spare cells), those of
release 1.1 on the layout of run 39 (record Release 1.1: polarity ECO), and
those of release 1.0 on the RTL and flow of commit `d0949c6`.

## Use

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and KLayout. The ASAP7 kit is taken from the open flow's
platform folder, `$FLOW_HOME/platforms/asap7`, where `FLOW_HOME` comes from
the environment that the installed tools set; make stops when it is unset or
holds no kit.

| Command | Does |
|---|---|
| `make ci` | the checks of every landing: for releases 2.0, 1.4 and 1.3 their testbench, mutants and coverage, layout through placement, floorplan check, equivalence of the placed netlist and early sign-off, and the testbench in the four-state simulator; for release 2.1 its layout through placement with the SRAM factors in the flow, floorplan check, equivalence and early sign-off, while its testbench, mutants and coverage are left to `make signoff` (release 1.4's step runs the same design description, testbench and period); for release 2.0.1 the SRAM factors' check on the typed case and its early sign-off; for release 1.2 its testbench, mutants, coverage and the equivalence of its synthesis; for release 1.0 the same steps as release 1.3; for release 1.1 its testbench, mutants, coverage, four-state runs and the equivalence of its synthesis |
| `make signoff` | release 2.0.1: release 2.0's synthesis and layout to GDS, the ECO stage on it and release 2.0.1's hand-off views, the whole sign-off run, then the project's own checks, the SRAM factors' check, the floorplan check at 54%, the overflow check, the spare check, the read-back of the views and the revision copy (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff RELEASE=2.1` | release 2.1: releases 2.0 and 2.0.1 for its frozen check, release 2.1's synthesis and layout to GDS and its views, the whole sign-off run, then the own checks with its power and leakage bounds, the SRAM factors' check, hold into the SRAMs at SS under the kit's growth to SS, the floorplan check, the overflow check, the spare check, the read-back of the views and the revision copy |
| `make layout-2.1`, `make views-2.1`, `make views-check-2.1`, `make checks-2.1`, `make spares-2.1`, `make revision-copy-2.1`, `make pictures-2.1` | release 2.1 into `build/r21/`: the stages of `flow/` with the settings of `flow/release_2_1.mk`, its views and their read-back, the own checks, the spare check, the revision copy and the committed pictures |
| `make endpoint-classes-2.0.1-at-2.1`, `make endpoint-classes-2.1`, `make sram-margin-2.1`, `make sram-ss-hold-2.1`, `make sram-read-slew-2.1`, `make power-breakdown-2.1` | release 2.0.1's layout timed at 888.889 ps and its endpoints by class; after the sign-off run, release 2.1's endpoints by class, its SRAM factors against the kit, its SRAM hold at SS, its SRAM read paths with the first cells' transition scaled, and its power by unit and kind |
| `make hold-reading-2.0`, `make hold-reading-2.1` | hold at FF of a routed database as the flow's stages read it and on the sign-off's extraction (`build/r21/hold_2_0/`, `build/r21/pnr/hold_reading/`) |
| `make spares-selftest-2.1`, `make sram-ss-hold-selftest-2.1`, `make revision-selftest-2.1` | release 2.0's layout, whose spare clock buffers lie out of reach of their leaves, which the spare check must refuse; a hold factor at SS past the slack, which the SRAM hold check must refuse; and the revision copies that the comparison and the revision check must refuse |
| `make signoff RELEASE=2.0`, `RELEASE=1.4`, `RELEASE=1.3`, `RELEASE=1.2.1`, `RELEASE=1.2`, `RELEASE=1.1`, `RELEASE=1.0` | the same for release 2.0, 1.4 (with release 1.3's layout for its frozen check), 1.3 (with release 1.2's layout for its frozen check), 1.2.1 (the synthesis and layout of release 1.0, the ECO of release 1.1 and the change of release 1.2.1), 1.2, 1.1 or 1.0 |
| `make layout-2.0.1`, `make views-2.0.1`, `make views-check-2.0.1`, `make checks-2.0.1`, `make overflow-check-2.0.1`, `make spares-2.0.1`, `make revision-copy-2.0.1`, `make revision-selftest-2.0.1` | release 2.0.1 into `build/r201/`: the ECO stage (`flow/sram_eco.tcl`) on release 2.0's routed database with the settings of `flow/release_2_0_1.mk`, its views and their read-back, the own checks, the overflow check, the spare check, and the revision copy with its self-tests |
| `make sram-margin-2.0.1`, `make sram-margin-selftest`, `make sram-margin-case` | after the sign-off run: the transitions and loads at the SRAMs' pins of release 2.0.1 at SS, TT and FF, the kit's spread over them and the check of the factors; factors a step short of the kit's spread, which the check must refuse, on the layout and on the typed case |
| `make endpoint-classes-2.0.1`, `make endpoint-classes-2.0-under-2.0.1`, `make sram-analysis` | after the sign-off runs: release 2.0.1's endpoints by class, release 2.0's under release 2.0.1's factors, and the timing of every released layout under release 2.0.1's factors, with the SRAM paths under both (`build/analysis/analysis.txt`) |
| `make layout-2.0`, `make views-2.0`, `make views-check-2.0`, `make checks-2.0`, `make check-floorplan-2.0`, `make overflow-check-2.0` | release 2.0 into `build/r20/`: the stages of `flow/` with the settings of `flow/release_2_0.mk`, its views, their read-back, the own checks with its power and leakage bounds, the floorplan check and the overflow check of the final layout |
| `make spares-2.0`, `make spares-selftest-2.0`, `make revision-copy-2.0`, `make revision-selftest-2.0`, `make overflow-check-selftest` | release 2.0's spare table and check, with each clock buffer's leaf, and the spoiled copies that the check must refuse (a clock buffer on a port register's leaf among them); its revision copy and the copies that the comparison and the revision check must refuse; and a report with one track of overflow that the overflow check must refuse |
| `make endpoint-classes-2.0`, `make endpoint-classes-placed-2.0`, `make maps-2.0`, `make power-breakdown-2.0`, `make pictures-2.0` | release 2.0's endpoints by class at sign-off and at placement, the density and congestion maps of its placed design, its power by unit and kind, and the committed pictures (with release 1.4's layout at the same scale) |
| `make layout-1.4`, `make views-1.4`, `make views-check-1.4`, `make checks-1.4` | release 1.4 into `build/r14/`: the stages of `flow/` with the settings of `flow/release_1_4.mk` at 888.889 ps, its views, their read-back and the own checks with its power and leakage bounds |
| `make spares-1.4`, `make spares-selftest-1.4` | the spare table and check of release 1.4's routed layout, with each clock buffer's leaf, and a spoiled copy that the check must refuse |
| `make revision-copy-1.4`, `make revision-selftest-1.4` | a copy of release 1.4's layout with one revision bit moved to its other tie by its V1, the layer comparison with the release (V1 alone) and the layout-versus-schematic check of the copy; and the copies that the comparison and the revision check must refuse |
| `make endpoint-classes-1.4` | after the sign-off run: the failing and near-zero endpoints of release 1.4 by class, setup and hold, at every corner and mode, and the ten worst |
| `make power-breakdown-1.4`, `make overflow-1.4`, `make clock-picture-1.4`, `make pictures-1.4` | release 1.4's power by unit and kind, its global-route overflow on a copy, the picture of its clock trees, and the committed pictures |
| `make layout-1.3`, `make views-1.3`, `make views-check-1.3`, `make checks-1.3` | release 1.3 into `build/r13/`: the stages of `flow/` with the settings of `flow/release_1_3.mk`, its views, their read-back and the own checks with release 1.3's power and leakage bounds |
| `make spares-1.3`, `make base-selftest-1.3` | the spare table and check of release 1.3's routed layout with its picture, and the self-tests of the chain balance and spare checks |
| `make equiv-1.3`, `make equiv-1.3-1.2` | proves release 1.3's netlist equal to its RTL, and to release 1.2's RTL with the clock gates taken as enables |
| `make select-bench`, `make select-bench-selftest` | the bank's own testbench (`tests/bank_select_tb.sv`) on releases 1.3 and 1.2, and on broken copies of the RTL |
| `make power-breakdown-1.3`, `make metal-power-breakdown` | the cells' power of release 1.3 or 1.2 at TT by unit and kind in the three windows |
| `make near-endpoints`, `make overflow-1.3`, `make clock-picture-1.3` | the setup endpoints within 10 ps of zero slack on the sign-off's parasitics, the global-route overflow of release 1.3 on a copy, and the picture of its clock trees |
| `make sources-1.2`, `make sources-1.1`, `make sources-1.0` | the sources of the earlier releases, from `rtl/`, `model/`, `tb/` and the patches of `releases/` |
| `make bench` | every testbench run of release 2.0 in the four-state simulator at its period, and the reset runs also from a random start |
| `make synth` | synthesis of release 1.0, whose layout the later releases change, into `build/syn/` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching of release 1.0 into `build/pnr/` (`make place-1.3` for release 1.3) |
| `make layout` | everything to `build/pnr/final.gds`, with the ECO stage |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make views-check` | reads the hand-off views back against the routed design and the kit, and writes the interface timing of the Liberty models to `build/views/readback.txt` |
| `make checks-selftest`, `make views-check-selftest` | show that each own check refuses its bad input |
| `make checks` | the project's own checks on the routed design |
| `make check-floorplan` | holds the floorplan and the placed design to the floorplan and scan targets |
| `make equiv` | proves a netlist equal to the RTL |
| `make eco-layout` | the sources of release 1.1 in `build/eco/src/`, their synthesis, and the ECO stages on the routed database of release 1.0 into `build/eco/pnr/` |
| `make eco-views`, `make eco-views-check`, `make eco-checks` | the views of release 1.1 in `build/eco/views/`, their read-back, and the project's own checks on the patched layout |
| `make eco-bench`, `make eco-equiv` | the 1.1 testbench in the four-state simulator, and the equivalence of the 1.1 synthesis with its RTL |
| `make eco-bench-selftest`, `make eco-spares-selftest` | show that the 1.1 testbench fails on broken copies of its RTL, and that the report of the spare cells refuses misplaced spares |
| `make metal-bench-selftest` | shows that the 1.2 testbench fails on broken copies of its RTL: the flag cleared at the first edge after `a0`, clear winning over set, bit 2 read in core reset, an adder left out of a group, and a wrong revision field |
| `make metal-layout` | the synthesis of release 1.2 and its change on the spare cells of release 1.1 into `build/metal/pnr/`, with the pictures of the spares, the table of spares used, the changed layers and the global-route overflow on a copy |
| `make metal-views`, `make metal-views-check`, `make metal-checks` | the views of release 1.2 in `build/metal/views/`, their read-back, and the project's own checks on the changed layout |
| `make mask-layout` | release 1.2.1: the change of release 1.2 on the routed database of release 1.1 with every untouched wire held, into `build/masks/pnr/`, with the large picture of the layout, the pictures of the spares, the changed layers and the global-route overflow on a copy |
| `make mask-views`, `make mask-views-check`, `make mask-checks` | the views of release 1.2.1 in `build/masks/views/`, their read-back, and the project's own checks on its layout |
| `make mask-xor`, `make mask-xor-selftest` | the masks that releases 1.2 and 1.2.1 remake, by an exclusive or of each layer's merged shapes against release 1.1's GDS, and a copy with one moved M4 shape that the comparison must find |
| `make mask-aggressors` | after the sign-off runs of releases 1.1 and 1.2.1: the setup paths of release 1.2.1 within a picosecond of its goal against release 1.1, with the capacitance that each new net adds to their nets and side inputs (`build/masks/aggressors/table.txt`) |
| `make metal-bench`, `make metal-equiv` | the 1.2 testbench in the four-state simulator, and the equivalence of the 1.2 synthesis with its RTL |

The test command is `make ci`. `build/` holds every result and is never
committed.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release note |
| `rtl/` | the design of releases 1.3, 1.4, 2.0, 2.0.1 and 2.1, one module per file |
| `model/` | the cycle-exact reference model |
| `sim/` | the SRAM simulation model |
| `tb/` | the self-checking testbench |
| `constraints/` | timing constraints of the modes `func` and `shift` |
| `flow/` | the layout flow, one stage per file |
| `scripts/` | the project's own checks, the GDS merge, the pin table and the landing checks |
| `signoff/` | the sign-off configurations of the nine releases, the specification's locked limits of the 1.x and 2.x outlines and the open items |
| `releases/` | the patches and design descriptions that rebuild the sources of releases 1.2, 1.1 and 1.0, and the design descriptions of release 1.3 and of the 1.125 GHz grade (releases 1.4 and 2.1) |
| `eco/` | release 1.1: the ECO stages on release 1.0 with their settings |
| `metal/` | releases 1.2 and 1.2.1: the mapping of the change onto spare cells and its stages, and the routing with every untouched wire held |
| `tools/` | everything that is particular to the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each that decided something |
| `tests/` | the accumulator bank's own testbench and the inputs that the self-tests write (`tests/cases/`) |
