# TIZNIT-NLC

TIZNIT-NLC is the nonlinear background calibrator of one slice of a 64-way
time-interleaved receive ADC. A slice serves eight sub-ADCs of one 68 GS/s
lane of a PAM4 optical DSP: it corrects each sub-ADC's raw stage codes with a
memory polynomial and adapts the polynomial by sign-error LMS from the slicer
error that the lane equalizer returns. It is one flat ASAP7 hard macro,
`tiznit_nlc`, for 1.0625 GHz at SS (0.63 V, 100 C), with four 1R1W 128x64
SRAMs as a 256-cycle delay line.

![Routed layout](doc/images/layout.png)

The die is 91.152 x 127.710 um (11,641 um2, 1.4:1 with the long edges east
and west), with a core of 86.832 x 123.390 um. `tiznit_nlc` is the only
level, so flat timing across a hierarchy does not apply. The picture shows
the lanes in alternating green and blue bands on the west side, the east
port registers in yellow, the delay-line logic in cyan between the four pale
green SRAMs, the update engine in purple and the AXI block in red along the
north edge.

Release 1.0 is commit `fb0b459`. Its figures below come from run 34 of the
[table of runs](runs/index.rst), and a clean rebuild of the release commit
(run 35, record Release 1.0) gave SIGNOFF PASS again, the release run of the
sign-off command included, with the same figures. The release note
([Release 1.0](doc/release.rst)) lists what the release holds and its known
limitations, and the [integration notes](doc/integration.rst) tell the chip's
integrator how to use the views.

## Status

The routed design passes every check of the whole sign-off run (run record
Sign-off, section Closed design), and the project's own checks pass. One item
is open and listed in `signoff/pending`: global routing ends 7 gcell edges
one track over the derated capacity, all in the column of gcells that the
east edge of the SRAM group cuts, while detailed routing is clean there.
Three attempts recorded in runs/ moved it but did not remove it without
breaking the clock trees. Figures that involve the SRAMs rest on their
typical-only timing view and on the specification's 2 mW per macro, and are
estimates.

The RTL was frozen at commit `a8b8cdc`. The one change since, which moved the
read holding register beside the accumulator bank, was made for a
congestion report and reviewed as the design review records.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS | 941.176 ps (1.0625 GHz) | setup slack +24.2 ps at SS, hold +7.6 ps at FF, both modes | Sign-off |
| Throughput | 8 samples per cycle | 8 | testbench `workload` |
| Raw code to corrected sample | fixed, at most 8 cycles | 6 in every run | testbench, all runs |
| Error to updated coefficient in use | at most 4 cycles | 4 | testbench `workload`, `acquire`, `single` |
| Updates per cycle at full load | follows `UPDATE_LANES` | 4 at `UPDATE_LANES` = 4 | testbench `workload` |
| Bit-exact against the model | acquire, track, freeze, half rate | 12 runs, every output bit in every cycle, RTL and both netlists | Sign-off (bench, gatesim) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | Sign-off |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | Sign-off |
| Setup and hold uncertainty | 28 ps and 8 ps | in the constraints of both modes | `constraints/` |
| Insertion delay | at most 350 ps, trees matched | clk 200 ps, axi_clk 211 ps mean at SS, means within 10.8 ps at every corner | Clock slew at the slow corner |
| Clock slew | at most 60 ps on the clock paths | 54.9 ps at SS, 51.1 at TT, 51.5 at FF, at any tree pin | Clock slew at the slow corner |
| Clock-gated flops | at least 90% | 96.9% (5,408 of 5,579) | project checks |
| SLVT share of cells | at most 32% | 5.0% (1,804 cells) | project checks |
| Idle power | at most 15% of full load | 11.6% (2.71 of 23.28 mW) | project checks |
| Half-rate power | at most 60% of full load | 58.8% (13.68 of 23.28 mW) | project checks |
| Static IR drop | at most 3% per rail | 1.90% (13.3 mV) | Sign-off |
| Placed cells | about 48,000 (estimate) | 36,207 besides fill and taps, 798 of them hold buffers | Sign-off |
| Starting utilization | 54% | 53.9% at the floorplan, 62% routed | Read path and outline, Sign-off |
| Outline | 1.4:1, long edges east and west | die 91.152 x 127.710 um (1.401) | Read path and outline |
| Signal and grid layers | signals on M1 to M7, grid on M8 and M9 | held by the sign-off routing check | Sign-off |
| Router violations, DRC, LVS | none | 0, 0 outside the stock rules, LVS clean | Sign-off |
| Global-route overflow | none | 7 edges one track over, 7 after repair (open) | Global-route overflow, third attempt |

Runs and their records are in [runs/](runs/index.rst); each row of the table
names the record that holds it. The figures were measured on the RTL and
flow of commit `d0949c6`, which later commits leave unchanged, and the
project checks are those of `make checks` on that layout.

## Use

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and KLayout. The ASAP7 kit is taken from the flow's
platform folder (`$FLOW_HOME/platforms/asap7`).

| Command | Does |
|---|---|
| `make ci` | the checks of every landing: testbench, mutants and coverage, the testbench in the four-state simulator, synthesis, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off of the placed design |
| `make signoff` | synthesis and layout to GDS, the hand-off views, the whole sign-off run, then the project's own checks and the read-back of the views (`SIGNOFF_FLAGS=--record` records the figures) |
| `make bench` | every testbench run in the four-state simulator, and the reset runs also from a random start |
| `make synth` | synthesis into `build/syn/` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching into `build/pnr/` |
| `make layout` | everything to `build/pnr/final.gds`, with the ECO stage |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make views-check` | reads the hand-off views back against the routed design and the kit, and writes the interface timing of the Liberty models to `build/views/readback.txt` |
| `make checks-selftest`, `make views-check-selftest` | show that each own check refuses its bad input |
| `make checks` | the project's own checks on the routed design |
| `make check-floorplan` | holds the floorplan and the placed design to the floorplan and scan targets |
| `make equiv` | proves a netlist equal to the RTL |

The test command is `make ci`. `build/` holds every result and is never
committed.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release note |
| `rtl/` | the design, one module per file |
| `model/` | the cycle-exact reference model |
| `sim/` | the SRAM simulation model |
| `tb/` | the self-checking testbench |
| `constraints/` | timing constraints of the modes `func` and `shift` |
| `flow/` | the layout flow, one stage per file |
| `scripts/` | the project's own checks, the GDS merge and the landing checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `tools/` | everything that is particular to the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each that decided something |
