# TIZNIT-NLC

TIZNIT-NLC is the nonlinear background calibrator of one slice of a 64-way
time-interleaved receive ADC. A slice serves eight sub-ADCs of one 68 GS/s
lane of a PAM4 optical DSP: it corrects each sub-ADC's raw stage codes with a
memory polynomial and adapts the polynomial by sign-error LMS from the slicer
error that the lane equalizer returns. It is one flat ASAP7 hard macro,
`tiznit_nlc`, for 1.0625 GHz at SS (0.63 V, 100 C), with four 1R1W 128x64
SRAMs as a 256-cycle delay line.

![Placed design](doc/images/placed.png)

The design is **not signed off**. The trial has been taken through global
placement; clock trees, routing and the sign-off run are the next work.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS | 941.176 ps (1.0625 GHz) | placed setup WNS +39.7 ps, TNS 0 (ideal clocks) | Placed trial, run 6 |
| Throughput | 8 samples per cycle | 8 | testbench `+test=workload` |
| Raw code to corrected sample | fixed, at most 8 cycles | 6 in every run | testbench, all runs |
| Error to updated coefficient in use | at most 4 cycles | 4 | testbench `workload`, `acquire`, `single` |
| Updates per cycle at full load | follows `UPDATE_LANES` | 4 at `UPDATE_LANES` = 4 | testbench `workload` |
| Bit-exact against the model | acquire, track, freeze, half rate | 12 runs, every output bit every cycle | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff run --only mutants` |
| RTL coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff run --only coverage` |
| Placed cells | about 48,000 | 36,011 and 2,525 taps before the clock trees | Placed trial, run 6 |
| Starting utilization | 54% | 54.2% at the floorplan, 61.0% placed | Placed trial, run 6 |
| Outline | 1.4:1, long edges east and west | core 87.3 x 122.0 um | Placed trial, run 6 |
| Insertion delay | at most 350 ps, both trees matched | not measured yet | |
| Setup and hold uncertainty | 28 ps and 8 ps | in the constraints of both modes | `constraints/` |
| Clock-gated flops | at least 90% | not measured yet | |
| SLVT share of cells | at most 32% | 3.9% at synthesis (2 lanes) | First synthesis |
| Idle and half-rate power | at most 15% and 60% of full load | not measured yet | |
| Static IR drop | at most 3% per rail | not measured yet | |

Runs and their records are in [runs/](runs/index.rst). Figures from the
testbench and the sign-off command come from the runs named there at the
commit that carries them.

## Use

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and Verilator. The ASAP7 kit is taken from the flow's platform folder
(`$FLOW_HOME/platforms/asap7`).

| Command | Does |
|---|---|
| `make ci` | the checks of every landing: testbench, mutants and coverage, synthesis, layout through placement, floorplan check, equivalence of the placed netlist, early sign-off of the placed design |
| `make synth` | synthesis into `build/syn/` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching into `build/pnr/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves a netlist equal to the RTL |

The test command is `make ci`. `build/` holds every result and is never
committed.

`tiznit_nlc` is the only level, so flat timing across a hierarchy does not
apply.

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `tools/` | everything that is particular to the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each that decided something |
