==============================
Power of the full-load window
==============================

The first run of the power check on the routed design (run record First
project checks) read 62.9% for half rate against full load, over the limit of
60%. The standard-cell power was split by unit with the same layout,
parasitics and activity files:

======================= ========== ========== ========== =========
Unit                    Full, mW   Half, mW   Idle, mW   Half/full
======================= ========== ========== ========== =========
correction lanes        9.31       4.69       0.08       0.50
clock tree              3.61       2.38       1.24       0.66
accumulator bank        2.83       2.82       0.04       0.99
update lanes            2.42       1.33       0.02       0.55
monitors                0.93       0.60       0.93       0.64
======================= ========== ========== ========== =========

Only the accumulator bank kept its power at half load. The full-load window of
the workload run gave every sub-ADC errors of one sign, so that term 0 could
count the updates, and with the default steps five of the six accumulators of
each sub-ADC saturate within about a thousand updates. The adaptation was
quiet for most of the window, which made full load look lighter than it is.
The half-rate window already used nonzero errors of random sign.

The workload run now counts updates in a shorter window with fixed signs and
measures power over a second window of 12,000 cycles with nonzero errors of
random sign. The design was not changed.

======================= ============ ============
Figure                  Before       After
======================= ============ ============
full load, mW           22.59        24.06
half rate, mW           14.20        14.20
idle, mW                2.97         2.97
idle / full             13.1%        12.3%
half / full             62.9%        59.0%
======================= ============ ============

The half-rate ratio now passes by one point. The windows are those that the
testbench prints (workload 3,186.7 to 14,480.1 ns, half_rate 1,352.7 to
2,483.3 ns, idle 243.2 to 4,948.2 ns), on ``build/pnr/final`` with the
parasitics of ``9_eco.spef``. SRAM power is not included.
