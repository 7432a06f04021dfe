# TIZNIT-NLC

TIZNIT-NLC is the nonlinear background calibrator of one slice of a 64-way
time-interleaved receive ADC. A slice serves eight sub-ADCs of one 68 GS/s
lane of a PAM4 optical DSP: it corrects each sub-ADC's raw stage codes with a
memory polynomial and adapts the polynomial by sign-error LMS from the slicer
error that the lane equalizer returns. It is one flat ASAP7 hard macro,
`tiznit_nlc`, for 1.0625 GHz at SS (0.63 V, 100 C), with four 1R1W 128x64
SRAMs as a 256-cycle delay line.

![Routed layout](doc/images/layout.png)

The die is 91.6 x 126.4 um (11,573 um2), with a core of 87.3 x 122.0 um.
`tiznit_nlc` is the only level, so flat timing across a hierarchy does not
apply.

## Status

The whole sign-off run of the routed design (run record Sign-off) passes
every check of the sign-off command, and the project's own checks pass. One
item is open and listed in `signoff/pending`: global routing ends a few gcell
edges one track over the derated capacity, although detailed routing is clean
there. Figures that involve the SRAMs rest on
their typical-only timing view and on the specification's 2 mW per macro, and
are estimates.

The RTL is frozen at commit `a8b8cdc`. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS | 941.176 ps (1.0625 GHz) | setup slack +29.2 ps at SS, hold +8.0 ps at FF, both modes | Sign-off |
| Throughput | 8 samples per cycle | 8 | testbench `workload` |
| Raw code to corrected sample | fixed, at most 8 cycles | 6 in every run | testbench, all runs |
| Error to updated coefficient in use | at most 4 cycles | 4 | testbench `workload`, `acquire`, `single` |
| Updates per cycle at full load | follows `UPDATE_LANES` | 4 at `UPDATE_LANES` = 4 | testbench `workload` |
| Bit-exact against the model | acquire, track, freeze, half rate | 12 runs, every output bit in every cycle, RTL and both netlists | Sign-off (bench, gatesim) |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | Sign-off |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | Sign-off |
| Setup and hold uncertainty | 28 ps and 8 ps | in the constraints of both modes | `constraints/` |
| Insertion delay | at most 350 ps, trees matched | clk 230 ps, axi_clk 227 ps mean at SS | Sign-off, First project checks |
| Clock slew at TT | at most 60 ps | 45 ps at register clock pins, 58.6 ps at any tree pin | Sign-off, First project checks |
| Clock-gated flops | at least 90% | 96.9% (5,408 of 5,579) | First project checks |
| SLVT share of cells | at most 32% | 4.7% (1,832 of 39,113) | First project checks |
| Idle power | at most 15% of full load | 12.3% (2.97 of 24.06 mW) | Power of the full-load window |
| Half-rate power | at most 60% of full load | 59.0% (14.20 of 24.06 mW) | Power of the full-load window |
| Static IR drop | at most 3% per rail | 2.2% (15.5 mV) | Sign-off |
| Placed cells | about 48,000 (estimate) | 39,113 besides fill and taps | Sign-off |
| Starting utilization | 54% | 54.2% at the floorplan, 63.7% routed | Placed trial, Sign-off |
| Outline | 1.4:1, long edges east and west | core 87.3 x 122.0 um (1.40) | Sign-off |
| Signal and grid layers | signals on M1 to M7, grid on M8 and M9 | held by the sign-off routing check | Sign-off |
| Router violations, DRC, LVS | none | 0, 0 outside the stock rules, LVS clean | Sign-off |
| Global-route overflow | none | 7 edges one track over, 9 after repair (open) | Layout to GDS |

Runs and their records are in [runs/](runs/index.rst); each row of the table
names the record that holds it. Every figure was measured on the RTL and flow
of commit `8cb01b4`, which later commits leave unchanged. The placed design is
pictured in the record Placed trial.

## Use

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and KLayout. The ASAP7 kit is taken from the flow's
platform folder (`$FLOW_HOME/platforms/asap7`).

| Command | Does |
|---|---|
| `make ci` | the checks of every landing: testbench, mutants and coverage, the testbench in the four-state simulator, synthesis, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off of the placed design |
| `make signoff` | synthesis and layout to GDS, the hand-off views, the whole sign-off run, then the project's own checks |
| `make bench` | every testbench run in the four-state simulator, and the reset runs also from a random start |
| `make synth` | synthesis into `build/syn/` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching into `build/pnr/` |
| `make layout` | everything to `build/pnr/final.gds`, with the ECO stage |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make views-check` | reads the hand-off views back against the routed design and the kit, and writes the interface timing of the Liberty models to `build/views/readback.txt` |
| `make checks` | the project's own checks on the routed design |
| `make check-floorplan` | holds the floorplan and the placed design to the floorplan and scan targets |
| `make equiv` | proves a netlist equal to the RTL |

The test command is `make ci`. `build/` holds every result and is never
committed.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, design review |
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
