# TIZNIT-NLC

TIZNIT-NLC is the nonlinear background calibrator of one slice of a 64-way
time-interleaved receive ADC. A slice serves eight sub-ADCs of one 68 GS/s
lane of a PAM4 optical DSP: it corrects each sub-ADC's raw stage codes with a
memory polynomial and adapts the polynomial by sign-error LMS from the slicer
error that the lane equalizer returns. It is one flat ASAP7 hard macro,
`tiznit_nlc`, for 1.0625 GHz at SS (0.63 V, 100 C), with four 1R1W 128x64
SRAMs as a 256-cycle delay line.

![Routed layout of release 1.2.1](doc/images/layout.png)

The die is 91.152 x 127.710 um (11,641 um2, 1.4:1 with the long edges east
and west), with a core of 86.832 x 123.390 um. `tiznit_nlc` is the only
level, so flat timing across a hierarchy does not apply. The picture shows
the routed layout of release 1.2.1 with its legend: the lanes in alternating
green and blue bands on the west side, the east port registers in yellow, the
delay-line logic in cyan between the four pale green SRAMs, the update engine
in purple and the AXI block in red along the north edge. The
[spare groups](doc/images/spares.png) and a
[close view of the change](doc/images/change.png) of release 1.2.1 are drawn
apart.

## Releases

Release 1.2.1 is release 1.2's change made again on the routed database of
release 1.1 with every untouched wire held: it remakes six masks (V1, M2, V2,
M3, V3, M4) against twelve for release 1.2, by a comparison of each layer's
merged shapes in the GDS, and M1 and V4 to M9 keep every shape of release 1.1.
The nets routed again are the 218 nets that the change touches, against 405
for 203 touched in release 1.2. Its function and ID (`0x12`) are release
1.2's. `make signoff` (run 60, record Release 1.2.1: change on V1 to M4) gave
every check of the sign-off run and every own check a pass but for one goal:
the setup slack at SS is +28.99 ps, 0.01 ps under release 1.1's +29.0 ps, so
the sign-off leaves the goal open and release 1.2.1 is **not signed off**.
Release 1.2 is the newest signed-off release. The layout of release 1.2.1
comes from the flow of commit `44c435b`, which routes the nets that
slowed the worst path again in a third and a fourth round; the record names
what still limits the path, the pin and branch of a spare gate's tap on a
side input of the path, which the function needs. A clean rebuild of commit
`25aaa89` gave the same verdict for release 1.2.1, with every own check
passing, and SIGNOFF PASS for releases 1.2, 1.1 and 1.0 with their recorded
figures (run 61). The limits of the specification are all met.

Release 1.2 is commit `fbfd7f7`. It adds a revision field to ID (bits
[15:8] read `0x12`) and the sticky flag `saturated` to STATUS (bit 2), which
tells software that an update has limited an accumulator since the last read
of STATUS, as a loop that runs away does. It was made in the metal layers
alone, on the spare cells of release 1.1: no cell was added, removed, moved
or resized, 83 spare cells were connected and 405 nets routed again (run
record Release 1.2: change on the spare cells, runs 41 to 43 of the
[table of runs](runs/index.rst)). A clean rebuild of the release commit gave
SIGNOFF PASS for release 1.2 (30 checks, both modes at SS, TT and FF), with
its release run, and again for releases 1.1 and 1.0 with their recorded
figures (run 44, record Release 1.2).

From release 1.2 on, `rtl/`, `model/`, `tb/` and the documents hold the
newest release. `releases/1.1.patch` and `releases/1.0.patch` rebuild the
sources of the earlier releases on copies, and `make signoff RELEASE=1.1` and
`RELEASE=1.0` build and sign them off.

Release 1.1 is commit `90de393`. It adds the field `invert_error` (CONTROL
bit 8), which reverses the direction of every update so that an equalizer
that delivers the error with the other sign is served, and 44 groups of spare
cells for a later change in metal alone. It was made as a functional ECO on
the routed layout of release 1.0 (runs 36 to 40, records Release 1.1: polarity
ECO and Release 1.1).

Release 1.0 is commit `fb0b459` (runs 34 and 35, record Release 1.0).

The [release note](doc/release.rst) lists what each release holds and its
known limitations, and the [integration notes](doc/integration.rst) tell the
chip's integrator how to use the views and what changed in them.

## Status

Releases 1.2, 1.1 and 1.0 pass every check of the whole sign-off run, and the
project's own checks pass on each; release 1.2 is the newest signed-off
release. Two items are open and listed in `signoff/pending`. Release 1.2.1's
setup slack at SS is +28.99 ps against its goal of +29.0 ps, release 1.1's
figure, so release 1.2.1 is not signed off. Global routing of release 1.0 ends
7 gcell edges one track over the derated capacity, all in the column of gcells
that the east edge of the SRAM group cuts, while detailed routing is clean
there. Three attempts recorded in runs/ moved it but did not remove it
without breaking the clock trees. The same global route on copies of the
final layouts gives 8, 7, 6 and 8 tracks on 7, 7, 6 and 8 edges for releases
1.0, 1.1, 1.2 and 1.2.1. Figures that involve the SRAMs rest on their
typical-only timing view and on the
specification's 2 mW per macro, and are estimates.

The change of release 1.2 remade twelve masks, V1 to V6 and M2 to M7, since
the router moved neighbours and the upper wire of touched nets; a comparison
of wires and vias counts M1 as well, for the pads of new V1 vias that lie
inside M1 that was there. Release 1.2.1 leaves its setup goal open by 0.01 ps
(`signoff/pending`).

## Targets

| Target | Specification | Release 1.2.1 | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|---|
| Clock, SS | 941.176 ps (1.0625 GHz) | setup +28.99 ps at SS (goal +29.0 ps, open), hold +8.7 ps at FF, both modes | setup +30.2 ps at SS, hold +7.8 ps at FF, both modes | +29.0 ps, +7.6 ps | +24.2 ps, +7.6 ps | Sign-off of each release |
| Throughput | 8 samples per cycle | 8 | 8 | 8 | 8 | testbench `workload` |
| Raw code to corrected sample | fixed, at most 8 cycles | 6 | 6 in every run | 6 | 6 | testbench, all runs |
| Error to updated coefficient in use | at most 4 cycles | 4 | 4 | 4 | 4 | testbench `workload`, `acquire`, `single` |
| Updates per cycle at full load | follows `UPDATE_LANES` | 4 | 4 at `UPDATE_LANES` = 4 | 4 | 4 | testbench `workload` |
| Bit-exact against the model | acquire, track, freeze, half rate | 12 runs, as release 1.2 | 12 runs, every output bit in every cycle, RTL and both netlists | 12 runs | 12 runs | Sign-off (bench, gatesim) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | Sign-off |
| RTL coverage | 90% of lines and branches | 100%, 99.3% | 100% of lines, 99.3% of branches | 100%, 99.3% | 100%, 99.3% | Sign-off |
| Setup and hold uncertainty | 28 ps and 8 ps | same | in the constraints of both modes | same | same | `constraints/` |
| Insertion delay | at most 350 ps, trees matched | clk 200 ps, axi_clk 213 ps mean at SS, means within 12.7 ps | clk 201 ps, axi_clk 211 ps mean at SS, means within 10.7 ps at every corner | clk 200, axi_clk 211 ps, within 10.9 ps | 200 and 211 ps, within 10.8 ps | project checks |
| Clock slew | at most 60 ps on the clock paths | 54.9, 51.2, 51.5 ps | 55.0 ps at SS, 51.2 at TT, 51.5 at FF | 54.9, 51.2, 51.5 ps | 54.9, 51.1, 51.5 ps | project checks |
| Clock-gated flops | at least 90% | 96.7% (5,413 of 5,595) | 96.7% (5,413 of 5,595) | 96.9% (5,413 of 5,584) | 96.9% (5,408 of 5,579) | project checks |
| SLVT share of cells | at most 32% | 4.9% (1,805 cells) | 4.9% (1,805 cells) | 4.9% (1,805 cells) | 5.0% (1,804 cells) | project checks |
| Idle power | at most 15% of full load | 11.8% | 11.8% (2.75 of 23.38 mW) | 11.6% | 11.6% (2.71 of 23.28 mW) | project checks |
| Half-rate power | at most 60% of full load | 58.8% | 58.8% | 58.8% | 58.8% (13.68 of 23.28 mW) | project checks |
| Leakage at SS | not set | 4.646 mW (SRAMs estimate) | 4.646 mW, of which the SRAMs 4.326 mW (estimate) | 4.642 mW | 4.637 mW | project checks |
| Static IR drop | at most 3% per rail | 1.91% | 1.91% | 1.91% | 1.90% (13.3 mV) | Sign-off |
| Placed cells | about 48,000 (estimate) | 36,663, 344 of them unused spare cells | 36,663 besides fill and taps, 357 of them unused spare cells | 36,663, 440 of them spare cells | 36,207, 798 of them hold buffers | Sign-off |
| Starting utilization | 54% | as release 1.0 | as release 1.0 | as release 1.0 | 53.9% at the floorplan, 62% routed | Read path and outline, Sign-off |
| Outline | 1.4:1, long edges east and west | as release 1.0 (frozen) | as release 1.0 (frozen) | as release 1.0 (frozen) | die 91.152 x 127.710 um (1.401) | Read path and outline |
| Signal and grid layers | signals on M1 to M7, grid on M8 and M9 | held by the sign-off routing check, V4 to M9 frozen, six masks remade | held by the sign-off routing check, V7 to M9 frozen | same | same | Sign-off |
| Router violations, DRC, LVS | none | 0, 0 outside the stock rules, LVS clean | 0, 0 outside the stock rules, LVS clean | same | same | Sign-off |
| Global-route overflow | none | 8 tracks on 8 edges, on a copy | 6 tracks on 6 edges, on a copy | 7 on 7, on a copy | 7 edges one track over, 7 after repair (open) | Release 1.2, Global-route overflow, third attempt |

Runs and their records are in [runs/](runs/index.rst); each row of the table
names the record that holds it. The figures of release 1.2.1 were measured
on the layout of run 60 (record Release 1.2.1: change on V1 to M4), those of
release 1.2 on the layout of run 43 (record Release 1.2: change on the spare cells), those of
release 1.1 on the layout of run 39 (record Release 1.1: polarity ECO), and
those of release 1.0 on the RTL and flow of commit `d0949c6`.

## Use

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and KLayout. The ASAP7 kit is taken from the flow's
platform folder (`$FLOW_HOME/platforms/asap7`).

| Command | Does |
|---|---|
| `make ci` | the checks of every landing: for release 1.2 its testbench, mutants and coverage, the testbench in the four-state simulator and the equivalence of its synthesis; for release 1.0 its testbench, mutants and coverage, synthesis, layout through placement, floorplan check, equivalence of the placed netlist and early sign-off of the placed design; for release 1.1 its testbench, mutants, coverage, four-state runs and the equivalence of its synthesis |
| `make signoff` | release 1.2.1: synthesis and layout of release 1.0 to GDS, the ECO of release 1.1, the change of release 1.2.1, its hand-off views, the whole sign-off run, then the project's own checks and the read-back of the views (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff RELEASE=1.2`, `RELEASE=1.1`, `RELEASE=1.0` | the same for release 1.2, 1.1 or 1.0 |
| `make sources-1.1`, `make sources-1.0` | the sources of the earlier releases, from `rtl/`, `model/`, `tb/` and the patches of `releases/` |
| `make bench` | every testbench run of release 1.2 in the four-state simulator, and the reset runs also from a random start |
| `make synth` | synthesis of release 1.0, whose layout the later releases change, into `build/syn/` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching into `build/pnr/` |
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
| `rtl/` | the design of release 1.2, one module per file |
| `model/` | the cycle-exact reference model |
| `sim/` | the SRAM simulation model |
| `tb/` | the self-checking testbench |
| `constraints/` | timing constraints of the modes `func` and `shift` |
| `flow/` | the layout flow, one stage per file |
| `scripts/` | the project's own checks, the GDS merge and the landing checks |
| `signoff/` | the sign-off configurations of the four releases, the specification's locked limits and the open items |
| `releases/` | the patches and design descriptions that rebuild the sources of releases 1.1 and 1.0 |
| `eco/` | release 1.1: the ECO stages on release 1.0 with their settings |
| `metal/` | releases 1.2 and 1.2.1: the mapping of the change onto spare cells and its stages, and the routing with every untouched wire held |
| `tools/` | everything that is particular to the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each that decided something |
