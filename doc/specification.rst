=========================
TIZNIT-NLC specification
=========================

TIZNIT-NLC is the nonlinear background calibrator of one slice of a 64-way
time-interleaved receive ADC. Each lane of the 8-lane PAM4 optical DSP samples
at 68 GS/s, and one slice serves eight sub-ADCs of one lane, so a chip carries
64 instances. The block sits between the ADC's retiming flops and the lane
equalizer. It corrects each sub-ADC's raw stage codes with a memory polynomial
and adapts the polynomial by sign-error LMS from the slicer error that the
equalizer returns.

The block is one ASAP7 hard macro, ``tiznit_nlc``, closed at 1.0625 GHz
(941.176 ps) at the SS corner (0.63 V, 100 C). It is implemented flat, as a
single level. Ports, registers and the AXI4-Lite protocol are specified in the
interface document (doc/interface.rst); this document gives the function, the
timing of the data paths, the clocks and resets, and the physical plan.

Throughput is eight samples per cycle (8.5 GS/s). Position ``i`` (0 to 7) of
every bus is sub-ADC ``i``.

Conventions
===========

Time is counted in rising edges of ``clk``. A signal that is at the pins in
cycle ``n`` is sampled by the block at edge ``n``. A register loaded at edge
``n`` drives its new value in cycle ``n + 1``. ``axi_clk`` is ``clk`` divided by
two with rising edges aligned, so every second edge of ``clk`` is also an edge
of ``axi_clk``.

Numbers are two's complement unless they are called unsigned. ``>>`` is a
logical shift of an unsigned value and ``>>>`` an arithmetic shift, which
rounds towards minus infinity.

Correction
==========

Regressors
----------

For position ``i`` and a sample sampled at edge ``k``:

================ ======= ====================================================
Regressor        Format  Value
================ ======= ====================================================
``s1``           s5      stage-1 code, ``raw_s1[5i+4:5i]``
``s2``           s7      stage-2 code, ``raw_s2[7i+6:7i]``
``p``            s5      previous stage-1 code (below)
``r2``           u8      ``(s2 * s2) >> 5``, 0 to 128
``r3``           s8      ``(s2 * s2 * s2) >>> 11``, -128 to 122
================ ======= ====================================================

``p`` is the stage-1 code of the most recent earlier valid sample of the same
position since the last core reset, or 0 if there is none. While
``raw_valid[i]`` is low, the codes of position ``i`` are ignored and ``p`` is
held.

Memory polynomial
-----------------

Each sub-ADC has six 12-bit signed coefficients ``c0`` to ``c5``, the top 12
bits of its six accumulators (see `Adaptation`_). The exact sum is

.. code-block:: text

   y = c0 * 2^6 + c1 * s1 * 2^6 + c2 * s2 + c3 * p * 2^2 + c4 * r2 + c5 * r3

Its magnitude stays below 2^22, and the datapath carries it in 26 bits without
loss. The corrected sample is

.. code-block:: text

   q      = (|y| + 2^12) >> 13            round half away from zero
   sample = sign(y) * q, saturated to -128 .. 127

With the nominal coefficients ``c1 = c2 = 1024`` and ``c0 = c3 = c4 = c5 = 0``
a sample weighs ``s1`` by 8 LSB and ``s2`` by 1/8 LSB. For example,
``s1 = 3, s2 = 4`` gives ``y = 200704 = 24.5 * 2^13`` and a sample of 25, and
``s1 = -3, s2 = -4`` gives -25. ``s1 = -16, s2 = -64`` saturates at -128.

Sample output
-------------

A valid sample sampled at edge ``k`` appears on ``smp_data[8i+7:8i]`` with
``smp_valid[i]`` high in cycle ``k + 6``. The sample latency is therefore 6
cycles, fixed, against a bound of 8. While ``smp_valid[i]`` is low,
``smp_data[8i+7:8i]`` holds the last valid sample of position ``i``, or 0 after
a core reset.

The coefficients that correct a sample sampled at edge ``k`` are those held by
the accumulators in cycle ``k + 2``, which is the cycle in which the lane's
partial products are formed.

Delay line
==========

Every cycle the block writes the 104 bits of the west port register (eight
valids, eight ``s2`` codes, eight ``s1`` codes) into a 256-entry delay line, so
that each error can be paired with the raw codes of its sample. Codes of a
position that is not valid are written as held, so the word of cycle ``k - 1``
gives ``p`` for every position of cycle ``k``. The delay line is built from four
1R1W 128x64 SRAMs: two side by side make a 128-bit word, and address bit 7
selects one of the two pairs.

The programmed decision latency ``D`` (register DELAY) is the number of cycles
from a sample at ``smp_data`` to its error at ``err_data``. An error sampled at
edge ``n`` belongs to the sample sampled at edge ``k = n - 6 - D``, with ``D``
as DELAY holds it in cycle ``n - 1``. ``D`` ranges from 0 to 252. The upper
bound keeps the read of word ``k`` ahead of its overwrite by word ``k + 256``,
so that a read and a write never meet on one SRAM address.

Clear events
------------

A clear event occurs at every core edge at which the core is in reset, and at
each of the two core edges that follow an ``axi_clk`` edge at which a write to
DELAY is accepted, whatever its strobes and value, or the AXI domain is in
reset (DELAY then returns to 0). An
error sampled at edge ``n`` is usable only if its sample satisfies
``k >= c + 2``, where ``c`` is the most recent clear event before edge ``n``.
The rule makes sure that the words of both cycle ``k`` and cycle ``k - 1`` were
written after the event, so that no update uses a word written before a reset,
a word that was never written, or a word read at another latency. In a steady
state an error is usable once ``n >= c + 8 + D``.

Adaptation
==========

Accumulators
------------

Each of the 48 terms (six per sub-ADC) has a 32-bit signed saturating
accumulator ``acc[k][j]``. The coefficient ``cj`` of sub-ADC ``k`` is
``acc[k][j][31:20]``. A core reset sets ``acc[k][1] = acc[k][2] =
0x4000_0000`` (coefficient 1024) and the others to 0.

An update of sub-ADC ``k`` from error ``e`` of sample ``k`` (regressors
``x0 = 1``, ``x1 = s1``, ``x2 = s2``, ``x3 = p``, ``x4 = r2``, ``x5 = r3``)
changes every term at once:

.. code-block:: text

   acc[k][j] = sat32(acc[k][j] + v * sign(e) * (xj << step[j]))

where ``sat32`` limits to -2^31 .. 2^31 - 1, ``step[j]`` (0 to 23) is the
step of term ``j`` for the mode in force at the decision of the update, and
``v`` is the error polarity: -1 if the field ``invert_error`` of CONTROL was 1
in the decision cycle of the error, and +1 otherwise (`Update timing`_). The
slicer error is defined as the decision minus the equalizer's input
(``e = d - y``), so with ``invert_error`` at 0 a positive error means that the
corrected sample was too small and the loop moves the coefficients towards the
decision. An equalizer that delivers ``y - d`` is served by setting
``invert_error``, which makes every update step the other way. The polarity
changes the direction of an update only: a zero error still makes no update, and
the monitors, the samples and the delay line do not depend on it. It is applied
as the sign bit of a non-zero error inverted, never as a negation of ``e``,
because the negation of -32 does not fit in six bits.

Candidates and grants
---------------------

An error sampled at edge ``n`` for position ``i`` is a candidate if
``err_valid[i]`` is high, the error is not zero, its sample ``k = n - 6 - D``
was valid at position ``i``, the error is usable (`Clear events`_), and the mode
is acquire or track. A zero error makes no update and is not a candidate.

Update lane ``u`` (``0 <= u < UPDATE_LANES``) serves the sub-ADCs with
``i mod UPDATE_LANES = u``. ``S = ceil(8 / UPDATE_LANES)`` is the largest number
of sub-ADCs on one lane (2 at the chosen size of four lanes).

Each sub-ADC has an eligibility count ``m[i]`` of its candidates since its last
grant at which it did not request, cleared by a core reset. Its threshold is
``T = S`` in acquire and ``T = S << track_div`` in track. At a candidate the
sub-ADC requests its lane if ``m[i] >= T - 1``; otherwise ``m[i]`` counts up by
one. A requesting sub-ADC that is not granted keeps ``m[i]``; a granted one
restarts at 0. In freeze nothing counts. Thus a sub-ADC is updated at most once
for every ``T`` of its own candidates, whatever the valid pattern, and a
divider can never lock to a periodic pattern of valids.

Each lane grants one request per cycle, in least-recently-granted order: among
the requesting sub-ADCs of the lane, the one whose last grant lies furthest
back wins. After a core reset the order is by ascending sub-ADC number. A
sub-ADC that keeps requesting is granted after at most ``S - 1`` grants to
others.

At full load (all positions valid, every error non-zero, acquire) each
sub-ADC is granted once every ``S`` cycles and the block makes ``8 / S``
updates per cycle (four at the chosen size). At half rate it makes half as
many, so the power of the update path follows the load.

Update timing
-------------

For an error sampled at edge ``n``, the candidate, the request and the grant
are decided at edge ``n + 1``, the increment is formed at edge ``n + 2``, and
the accumulators are written at edge ``n + 3``. The mode, ``track_div`` and
``invert_error`` in force are those that the AXI registers hold in cycle
``n + 1``, and the steps of that mode are those held in cycle ``n + 2``. The
new coefficients are used by the correction lanes from cycle ``n + 4`` onward,
that is for samples sampled at edge ``n + 2`` and later.

The update latency, from the cycle of the error at the pins to the first cycle
in which a lane computes with the new coefficient, is 4 cycles, against a bound
of 4. The testbench measures it at the ports: if the first sample that shows
the change was sampled at edge ``k``, the update latency is ``k + 2 - n``.

Modes
-----

=========== ======================= ================== ========================
Mode        Updates                 Threshold ``T``    Step of term ``j``
=========== ======================= ================== ========================
freeze      none                                       
acquire     at each granted request ``S``              ``STEP_ACQUIRE[j]``
track       at each granted request ``S << track_div`` ``STEP_TRACK[j]``
=========== ======================= ================== ========================

A mode change while samples flow takes effect for the errors whose decision
cycle (edge ``n + 1``) follows it, with no other effect. The eligibility counts
are kept across mode changes. A change of ``invert_error`` takes effect at the
same edge as a mode change written with it, and has no other effect either: the
counts, the grant order and the updates already granted are kept.

The polarity in force at the decision is taken into the grant register of the
update lane with the grant at edge ``n + 1``, and inverts the sign of the
granted error as the increment is formed at edge ``n + 2``. Both registers lie
after the east error port registers, whose window leaves no room for logic, and
ahead of the fan-out of the sign to the accumulators. The inversion sits on the
short path between the grant and increment registers, which has most of a
cycle to spare, and neither latency changes.

Saturation flag
---------------

The core keeps one sticky flag, ``saturated`` (STATUS bit 2), that tells
software that an adaptation loop has run into the bounds of its accumulators,
as it does with a wrong ``invert_error``, a step that is too large or an
equalizer that has not converged. An update is limited when ``sat32`` changes
its sum, at either bound, in any of the ``6 * UPDATE_LANES`` saturating adders
of the accumulator bank. The flag is set at the edge after the limited write,
that is at edge ``n + 4`` for an error sampled at edge ``n``.

An adder adds the increment to the accumulator that the lane's increment
slot selects, which is held between grants (`Operands of the bank's
adders`_), so an adder without a grant may overflow. Its limit condition
therefore counts only in a cycle in which its lane updates, and the flag needs
no other term than these qualified conditions. Up to release 1.2 the operand
was the OR of the accumulators that the lane's update target selects, which is
0 in a cycle without an update, and an increment of at most
``128 << 23 = 2^30`` never limits there. The limit conditions are taken
into nine group registers at the edge of the write, each holding the OR of the
adders that lie together in the bank, and the flag takes the OR of the groups
at the next edge. The groups have no reset: in reset no grant is made, so they
hold 0 from the second edge in reset on.

An AXI write of an accumulator at the edge at which an update of the same term
is limited takes the accumulator (interface document, section Collisions), and
the limit still sets the flag, because the update was decided and made.

The flag lives in the core domain, because a limit lasts one ``clk`` cycle and
``axi_clk`` samples only every second edge. A read of STATUS that is accepted
at ``a0`` returns in bit 2 the flag of cycle ``a1``, which holds every limit
written at edge ``a1 - 2`` or earlier since the flag was last cleared, and
clears the flag at edge ``a1``, the ``clk`` edge at which ``rvalid`` rises. A
limit written at edge ``a1 - 1`` sets the flag at edge ``a1`` (set wins) and is
returned by the next read. A core register that takes the AXI side's read
phase at each ``clk`` edge marks edge ``a1``, because the AXI side's state
holds over both ``clk`` edges between ``a0`` and ``a1``. Every read of STATUS
clears the flag, so every reader of STATUS must keep bit 2 of each value that
it reads.

A limit is returned by at most one read. It is lost when a core reset comes
before the next read, and when the response of the read that cleared it is not
taken: an AXI reset at edge ``a1`` of a read of STATUS, or while its response
waits, drops the response after the flag was cleared. The core does not sample
``axi_rst_n``, which is timed like the bus and reaches only AXI registers.

The flag is cleared at every edge at which the core is in reset, and STATUS bit
2 reads 0 whenever bit 0 reads 1, so a read of STATUS with the core in reset at
edge ``a1`` returns ``0x0000_0001``. An AXI reset leaves the flag as it is.
Writes of STATUS, reads of other registers and changes of the mode or of
``invert_error`` leave it as it is. No update is granted in freeze, but the
updates granted before a change to freeze, or before an AXI reset, are still
written, and can set the flag up to the third ``clk`` edge after ``a0`` of the
write (or after the reset edge).

Error-power monitors
====================

Each sub-ADC has a monitor that sums ``e * e`` over windows of ``2^W`` valid
errors (register WINDOW, ``W`` from 0 to 15) in every mode, including zero
errors and errors whose samples were not valid. At the edge that counts the
last error of a window, the sum of the window, that error included, is posted
to MONITOR[i] and STATUS bit ``8 + i`` toggles. A core reset clears the sums,
the counts, the results and the toggles. A write to WINDOW, whatever its
strobes and value, and a reset of the AXI domain, restart every window at the
two core edges that follow the ``axi_clk`` edge of the write or of the reset,
as for the clear events of the delay line, and leave the posted results as
they are. An error counted at one of those edges is dropped. An error sampled
at edge ``n`` is counted at edge ``n + 1``.

Clocks and resets
=================

Clocks
------

``clk`` (941.176 ps) and ``axi_clk`` (1882.353 ps) come from one source outside
the block, and ``axi_clk`` is ``clk`` divided by two with rising edges aligned.
Each has its own pin on the north edge and its own tree, and both trees are
balanced to the same insertion delay of at most 350 ps. At every corner the
mean arrivals of the two trees at their registers differ by at most 28 ps, the
setup uncertainty, because a port budget keeps no other margin for a clock that
arrives away from the mean that it counts from. Every path between the two
clocks is timed as a synchronous path, whose tightest pair of edges is one ``clk``
period apart in either direction. No path has a synchronizer. The periods and
times in ps and ns of this section and of `Timing budget`_ are those of the
1.0625 GHz grade; sections `Release 1.4`_ and `Release 2.1`_ give those of
the 1.125 GHz grade.

Core reset
----------

``rst_n`` is asynchronous at the pin. It passes a two-flop synchronizer
(``reset_sync``) on ``clk``, and the core is in reset at every edge at which
the synchronizer's second flop holds 0. Neither flop has an asynchronous
clear, so the core is in reset at edge ``n`` exactly when ``rst_n`` was
sampled low at edge ``n - 2``. Every core flop has a synchronous reset
and every core clock gate is enabled while the core is in reset, so one edge in
reset clears the whole core. ``rst_n`` must stay low for at least four ``clk``
cycles (3.8 ns) with both clocks running, so that the core is in reset across
at least one ``axi_clk`` edge and the AXI side clears its half of every
transfer. The core leaves reset two or three edges after ``rst_n`` rises.

A core reset alone clears the correction lanes (``smp_valid`` and ``smp_data``
fall to 0), sets the accumulators to their nominal values, clears the delay
line's fill, the monitors, the eligibility counts and the grant order.
Samples and errors sampled at an edge in reset, or in flight at such an edge,
are dropped. An AXI access to a core resource answers SLVERR and has no
effect if the core is in reset at ``a0`` or at the ``clk`` edge after it.
Otherwise the core serves it, even if the reset begins before the response.
The AXI registers keep their values.

AXI reset
---------

``axi_rst_n`` follows the AXI convention. It is sampled at ``axi_clk`` and timed
like the bus, and the AXI domain is in reset from the first rising edge of
``axi_clk`` at which it is low: at that edge ``s_axi_bvalid``, ``s_axi_rvalid``
and the readies fall and every AXI register returns to its reset value. It must
stay low for at least one ``axi_clk`` cycle.

An AXI reset alone returns the registers to their reset values, so the mode
becomes freeze and DELAY becomes 0, which is a clear event for the delay line
and a restart of the monitor windows. A core write that was accepted before the
reset and performed by the core keeps its effect, but its response is lost.
The correction lanes keep running and the accumulators keep their values,
apart from the updates granted at or before the reset edge. Those complete with
the mode and ``invert_error`` that they were granted with and with the steps
held in cycle ``n + 2``, which can be the reset values. No update is granted
after the reset edge, because the mode is then freeze.

Transfers between the clocks
----------------------------

The AXI registers are read by the core directly. A write or read of a core
resource is carried by a toggle: the AXI side flips it when it accepts the
access, the core acts on it once at the next core edge, and the core loads a
holding register with read data before the AXI side answers. Both ends of the
toggle are cleared while either domain is in reset, so a reset of one domain
never replays or invents a transfer in the other.

The holding register (``read_holding``) is a core register beside the
accumulator bank and the monitors. It takes the accumulator that the bank's
48-way read multiplexer selects, or a monitor result, so that only the
selected 32-bit word runs to the AXI block and the 1,536 accumulator bits stay
in the east part of the core. It loads at the first ``clk`` edge after ``a0``
and is read by the AXI side at ``a1``, so both paths to and from it are timed
over one ``clk`` period.

The AXI slave and its registers are in the AXI domain, so the AXI port is
never in reset while the core alone is. If the core is in reset at ``a0`` or at
the ``clk`` edge after it, the slave answers an access to a core resource with
SLVERR, and nothing reaches the core.

Physical plan
=============

Outline
-------

The macro is a rectangle 1.4 times as tall as it is wide, with the long edges
east and west, sized for 54% starting utilization. The outline was frozen at
RTL freeze as 91.152 um by 127.710 um (11,641 um2), with a core 2.16 um inside
each edge. The die width is a multiple of 0.432 um, which is a multiple of the
site and of the M5 pitch, and the height is the whole number of 0.27 um rows
nearest 1.4 times the width (473 rows, a ratio of 1.401). Of the widths on
that grid, 91.152 um gives the core (86.832 by 123.390 um, 10,714 um2) whose
utilization by the synthesized cells and the SRAMs (5,777 um2, see `Sizes`_)
is nearest 54%, namely 53.9%. Rows and the M4 tracks meet every 2.16 um, so
the margin and every SRAM's corner lie on multiples of 2.16 um, and the SRAMs'
pins stand on M4 tracks.
Signals use M1 to M7; M8 and M9 carry the power grid, which reaches the rails
and the SRAMs' M4 pins through straps on the layers between.

=================== =========================================================
Region              Content
=================== =========================================================
West half           eight horizontal bands, lane ``i`` in band ``i`` from the
                    south: raw port registers at the west edge, regressors,
                    multiplier tree and adder
Centre              the four SRAMs as a 2x2 group, columns mirrored so that
                    their pin edges face a shared channel that holds the delay
                    line's write and read registers
East of the centre  update lanes, accumulator bank with its read multiplexer
                    and the holding register, and monitors, so that error and
                    coefficient wires run straight east and west
East edge           sample and error port registers of lane ``i``, in band
                    ``i``
North edge          AXI4-Lite slave and register block, clock pins at the
                    middle
=================== =========================================================

Pins on the east and west edges are on horizontal layers and those on the
north and south edges on vertical layers. The AXI block takes a strip along the
north edge, and the eight bands divide the core height below it, so that lane
``i`` and the pins of position ``i`` on the east and west edges lie in band
``i``. The SRAMs keep the orientations R0 and MY, so that their pins stay on
horizontal M4, lie on the placement grid, and have halos for pin access.

Clock trees and scan chains
---------------------------

Each clock has its own tree from its pin, and the tree of ``axi_clk`` is
delayed at its pin to the mean arrival of ``clk``. The clock paths have a
slew limit of 60 ps at every corner. The tree builder works on estimated
wires, so the ECO stage grows, on the extracted wires, the driver of every
tree net whose slowest pin is above 54 ps, and routes it again.

A scan chain runs through the flops behind one clock gate, or on the clock
net itself, one group after another, so that the tree reaches the two flops
of nearly every scan link from the same branch. Only the links between
groups (134 of 5,579) can need hold buffers, and hold repair stays on the
data paths.

Timing budget
-------------

At 941 ps, the setup uncertainty of 28 ps and a 5% late derate leave about
780 ps for logic and wire after clock-to-output and setup. West inputs arrive
376 ps (40%) after the clock and leave 537 ps to the first register, enough
for the clock gate that the raw valid drives. East inputs and outputs have
612 ps (65%) outside the block, leaving 301 ps inside it, so the error and
sample port registers sit at the east edge with only a buffer between them and
the pins, and the error port registers are not gated. Port budgets count from
the mean clock arrival at the block's registers, because the neighbours' clocks
are matched to it. AXI inputs and outputs have half of the AXI period
(941 ps) outside.

SRAM timing margins
-------------------

The SRAM's timing view is typical only (0.7 V, 25 C): its read data appear
218 ps after ``rclk`` and every input needs 50 ps of setup and hold, at any
transition and load. The kit has no view of it at the other corners, so the
constraints scale its figures by factors that hold at every corner, taken
from the spread of the kit's own cells between the corners:

- the late factor on its delays is at least the largest SS/TT ratio of the
  delays of the kit's flops (clock to output) and buffers;
- the early factor on its delays is at most the smallest FF/TT ratio of the
  same delays;
- the factor on its setup requirement makes it grow from TT to SS at least as
  much as the setup requirements of the kit's flops grow, both as a ratio and
  in picoseconds, and the factor on its hold requirement does the same from TT
  to FF, where hold binds.

The ratios are read from the kit's Liberty tables of DFFHQNx1, SDFHx1 and
SDFHx2 (clock to QN, setup and hold of D) and of BUFx2 and BUFx4, in the
three threshold voltages that the design uses, at every table entry from the
smallest to the largest transition and load that the SRAMs' pins see in the
routed layout at the three corners: in release 2.0.1 a clock transition of
14.6 to 33.2 ps, a data transition of 35.7 to 225.3 ps and an output load of
0.60 to 11.7 fF. Release 2.0's layout (data transitions of 28.7 to 362.8 ps)
gives the same bounds.
A requirement under 5 ps at TT is judged by its growth in picoseconds alone,
since the ratio of two small numbers says nothing of a 50 ps requirement.
``scripts/sram_margin.py`` reads the tables and holds the factors of a
release to these rules. Each factor is the kit's bound rounded to the next
0.05 in the pessimistic direction:

================ ============ ================================================ ================= ======
Figure           Kit's bound  Binding table entry                              SS / TT / FF, ps  Factor
================ ============ ================================================ ================= ======
delay, late      1.555        DFFHQNx1 (RVT), clock to QN rising, clock 10 ps, 223.9 / 144.0 /   1.60
                              load 23.04 fF                                    99.6
delay, early     0.691        SDFHx1 (RVT), clock to QN rising, clock 10 ps,   226.2 / 145.5 /   0.65
                              load 23.04 fF                                    100.6
setup            2.449        SDFHx2 (RVT), D falling, clock 10 ps, data 20 ps 13.7 / 5.6 / 5.1  2.50
                 (+15.1 ps)
hold             1.623        SDFHx1 (SLVT), D falling, clock 20 ps, data      6.9 / 5.0 / 8.2   1.65
                 (+6.0 ps)    40 ps
================ ============ ================================================ ================= ======

The largest growths in picoseconds are 15.1 ps of setup from TT to SS
(SDFHx1, RVT, rising, 21.0 to 36.1 ps) and 6.0 ps of hold from TT to FF
(DFFHQNx1, RVT, rising, -7.4 to -1.4 ps), which the factors exceed by far
(75 ps and 32.5 ps). With these factors the SRAM's read data appear 349 ps
after ``rclk`` late and 142 ps early, and every input needs 125 ps of setup
and 82.5 ps of hold, at every corner, so that the late figures are
pessimistic at TT and FF and the early ones at SS and TT. The timer scales a
setup requirement by the late check factor and a hold requirement by the
early one (``set_timing_derate -cell_check``). The factors scale delays and
requirements, not transitions: the SRAM's output transition stays its
typical one (7 to 12 ps at the loads of the layout), so the first cell after
it is timed with a faster input edge than a slow part gives it.

The factors are set for each release through the modes' variables of its
sign-off configuration (``SRAM_DELAY_LATE``, ``SRAM_DELAY_EARLY``,
``SRAM_SETUP``, ``SRAM_HOLD``). Releases 1.0 to 2.0 keep their own:
1.10 late and 0.90 early on the delays, twice the cells' derate, and the
requirements as the view gives them. Releases 2.0.1 and 2.1 take the factors
above.

The flops' hold requirement also grows from TT to SS, by up to 2.098 times
(SDFHx1, SLVT, D falling, clock 20 ps, data 320 ps, 8.3 to 17.5 ps) and
20.4 ps (DFFHQNx1, RVT, 44.3 to 64.8 ps) at the transitions of release 2.1's
layout, so the least hold factor at SS is 2.10, past the 1.65 of FF. The
constraints take one hold factor at every corner, because the layout's
stages time both corners in one session. From release 2.1 on, the SRAM's
hold at SS is held to 2.10 times its view's requirement (105 ps) by an own
check of the release (``make sram-ss-hold-2.1``).

Sizes
-----

``UPDATE_LANES`` moves the size most. The plan was two update lanes, with one
to four acceptable after trial synthesis. The first synthesis gave 26,565,
28,553, 30,785 and 32,245 cells for one to four lanes (run record First
synthesis), and about 35% more is expected from timing repair, the clock trees
and hold buffers. No size reaches the planned 48,000 placed cells, and four
lanes come nearest, so ``UPDATE_LANES`` is 4. Each lane then serves two
sub-ADCs, and at full load the block makes four updates per cycle.

======================= ====== ================= ===========================
Unit                    Copies Cells each (plan) Cells each (synthesized)
======================= ====== ================= ===========================
input stage             1                        264
correction lane         8      2,200             1,632
update lane             4      3,500             950
accumulator bank        1      5,000             9,745
holding register        1                        1,120
error monitor           8      300               275
delay line logic        1      600               707
AXI slave and registers 1      1,200             547
======================= ====== ================= ===========================

Cells are counted by the module name that synthesis gives them in the netlist
of the run record Read path and outline (32,645 cells in all), and the 1,147
cells that synthesis leaves at the top level belong to no module. The accumulator bank is
larger than planned because ASAP7 flops have only an inverting output. The
holding register's cells are mostly the 48-way read multiplexer. It is
written in the bank's module, but synthesis optimizes across module boundaries
and names its cells after the holding register that it feeds. The floorplan
puts both modules into the region of the update engine. The synthesized cell
area is 4,653 um2 at four lanes, and with the SRAMs' 1,124 um2 it sets the
outline (see `Outline`_). Scan, timing repair, the clock trees and hold
buffers bring the routed design to 36,207 cells besides fill and taps, 11%
more than synthesis gave (run record Sign-off, section Closed design), which
is less than the 35% that the plan assumed, because the chains are ordered
by clock leaf and need few hold buffers.

Power
-----

Every lane stage register sits behind a clock gate enabled by that stage's
valid, so it holds its operands while no sample is valid and no isolation
gates stand ahead of the multipliers. Accumulators are gated by their write
enables, the increment registers by the grant, the monitors by valid errors,
the delay line's code registers when no position is valid, the AXI registers
by their write strobes and the holding register by its load. Only the valid
bits, the error port registers, pointers, counters and the reset synchronizer
clock every cycle.

Release 1.1
===========

Release 1.1 adds the error polarity (field ``invert_error`` of CONTROL, see
`Adaptation`_) to release 1.0 after its layout was signed off. It is made as
a functional engineering change on the routed database of release 1.0, so
that every cell of 1.0 keeps its place and only the wires of the touched nets
change. The sources of release 1.0 stay as they are, and the changes of the
RTL, the model and the testbench are patches that the build applies to a copy.

The patch copies the cones of the changed registers from a synthesis of the
1.1 RTL with the settings of 1.0. A register input has changed where
simulation of both netlists on the same patterns gives different values, and
its new cone is copied down to nets that the layout already builds the same
way, cell for cell. Logic that no longer drives anything is removed. The new
cells take free sites near the registers that they feed, inside the region
of those registers, with every cell of 1.0 held in place. A new register is a
scan flop on the clock leaf of a register behind the same clock gate, and
joins the chain of that register just ahead of it. The touched nets are routed
again, and repair works only on the touched paths, where they miss.

Spare cells
-----------

Release 1.1 also holds spare cells for a later change in the metal layers.
A group holds an inverter, a buffer, a NAND2, a NOR2, an XOR2, a multiplexer
(an AO22), an AND-OR (AO21), a scan flop and a tie cell for each level, all
of the RVT flavour, which leaks least. The groups are spread so that every
logic cell lies within 20 um of one, with groups in every lane band, the
update engine, the delay-line channel and the AXI strip, for about 1% of the
cells. Inputs are tied to the level of least leakage at SS, outputs are open,
and the cells and tie nets are held against optimization. The spare flops
have their clocks tied low, so that they stay off both trees and draw no
clock power, and they belong to no scan chain until a change uses them. The
integration notes list the groups and the procedure of a change on them.

Release 1.2
===========

Release 1.2 adds the revision field of ID and the saturation flag
(`Saturation flag`_) to release 1.1. ID bits [15:8] read ``0x12``, the major
release number 1 in bits [15:12] and the minor number 2 in bits [11:8].
Releases 1.0 and 1.1 read 0 there.

The change is made in the metal layers alone, on the spare cells of release 1.1:
no cell is added, removed, moved or resized, and only the wires of the touched
nets change. The nine group registers, the flag and the register that marks
edge ``a1`` are spare flops on leaves of the ``clk`` tree without a clock gate,
because they must load at every edge at which a limit or a clear can occur and
no gate of the core is enabled at all of those edges. Each joins the scan chain
of its leaf's clock at the nearest link. The adders of the bank lie in one
column, and each group takes the adders nearest to one spare group of the
column, so that the OR of a group is built from spare gates within a few
micrometres of the adders' limit conditions:

===== ===================================
Group Adders (lane, term), south to north
===== ===================================
0     (1, 2), (1, 1), (0, 5)
1     (1, 3), (0, 2), (1, 5)
2     (0, 4), (1, 4), (0, 3)
3     (0, 1), (2, 1), (2, 2)
4     (2, 4), (2, 5), (2, 3)
5     (3, 1), (3, 3), (3, 2)
6     (3, 5), (3, 4)
7     (0, 0), (1, 0), (2, 0)
8     (3, 0)
===== ===================================

The flag's logic, and the additions to the read data of ID and STATUS, are
built from spare gates as well. The limit conditions are taken where they
branch off after a buffer, so that no critical sink sees more load.

From release 1.2 on, the RTL, the model, the testbench and the documents hold
the newest release, and the sources of each earlier release are rebuilt from
them by patches that the build applies to a copy.

Release 1.3
===========

Release 1.3 has the function, registers and ID of release 1.2 (``0x4E4C_1204``)
and is laid out anew, inside release 1.2's outline and with its pins, for
less power. It is the first base-layer release since 1.0, so it also carries
the base-layer changes that the metal releases could not make: balanced scan
chains, spare cells placed with the logic, and a revision field that a
change in metal alone can set.

Operands of the bank's adders
-----------------------------

Each update lane has one adder per term in the accumulator bank, whose
operand is the accumulator of the sub-ADC that the lane updates. Up to
release 1.2 the operand was selected by the lane's update target, which is 0
in every cycle without a grant, so at half load the operands fell to zero
and rose again with every grant, and the adders and saturation logic switched
in cycles that update nothing. From release 1.3 the operand is selected by
the lane's increment slot, which its gated register holds between grants, so
an idle lane's adders keep their inputs. An adder between grants thus adds
the held increment to the accumulator of the last grant and may overflow, so
its limit condition counts only in a cycle in which its lane updates. The
accumulators, their enables and the saturation flag behave exactly as in
release 1.2.

Revision field
--------------

ID bits [15:8] come from eight tie cells, one per bit, each a tie-high or
tie-low cell of the kit, held through synthesis and layout. Beside each the
layout places a tie cell of the other level with its output open, so that a
later change in the metal layers sets a bit by moving its net from one cell of
the pair to the other. The field reads ``0x12``.

Scan chains and spare cells
---------------------------

The ten chains hold 559 or 560 flops each. The chains run through the flops
of one clock leaf after another, as before, in one path through both clocks
that is cut into ten; the 176 flops of ``axi_clk`` close chain 9, which they
enter from a ``clk`` flop behind a clock gate, whose clock arrives with
theirs. No chain ends on the first stage of the reset synchronizer.

The spare cells stand in the base layout, placed with the logic before the
clock trees: groups of twelve cells (a scan flop, an XOR2, an AO22, an AO21,
a NAND2, a NOR2, a buffer, two inverters, a clock buffer and a tie cell of
each level), about 1% of the cells and at least the 440 of release 1.1, so
that every logic cell and every port's buffer lies within 20 um of a group
of each kind. The clock buffer is the tree's own cell (BUFx4, LVT), so that a
change can add a leaf that matches the tree; the other cells are RVT. Ties,
open outputs, held cells and the spare flops' tied clocks are as in release
1.1.

Power bounds
------------

The limits are those of `Power`_ and of the specification's targets; release
1.3 also keeps the cells' power at TT in the full-load window (the workload
run) at or under 90% of release 1.2's, the half-rate and idle windows at or
under release 1.2's in mW, and the cells' leakage at SS at or under release
1.2's. Release 1.2's figures, from its routed layout and parasitics with the
testbench's activity, are 23.337 mW at full load, 13.733 mW at half rate and
2.745 mW idle, and 0.3205 mW of leakage at SS, so the bounds are 21.003 mW,
13.733 mW, 2.745 mW and 0.3205 mW.


Release 1.4
===========

Release 1.4 is the 1.125 GHz speed grade of release 1.3, for a DSP whose lanes
sample at 72 GS/s. Its function, registers and ID (``0x4E4C_1204``) are
release 1.3's, and so are its outline, pins and pin order. It is synthesized
and laid out again for its own clock, with no change to the RTL. Software
can't tell the two grades apart by ID; the part number tells them apart.
Release 1.3 stays the 1.0625 GHz grade.

Clocks of the grade
-------------------

``clk`` is 888.889 ps (1.125 GHz) and ``axi_clk`` 1777.778 ps (562.5 MHz),
still ``clk`` divided by two with rising edges aligned. The shift mode keeps
5 ns on both clocks. The uncertainties (28 ps setup, 8 ps hold), the port
budgets as shares of the period, the insertion-delay limit of 350 ps and the
match of the two trees within 28 ps are those of `Clocks`_ and of the targets.
The neighbours of this grade are built to the same shares, so the time
outside the block shrinks with the period as the time inside it does.

======================= ============== ============ ============== ==============
Interface               Share          Outside      Inside         Inside, less
                                                                   uncertainty
======================= ============== ============ ============== ==============
west inputs             40% of ``clk`` 355.6 ps     533.3 ps       505.3 ps
east inputs and outputs 65% of ``clk`` 577.8 ps     311.1 ps       283.1 ps
AXI4-Lite               50% of         888.9 ps     888.9 ps       860.9 ps
                        ``axi_clk``
======================= ============== ============ ============== ==============

The east window is 18.3 ps shorter than release 1.3's. The setup uncertainty
and a 5% late derate leave about 730 ps of the period for logic and wire after
clock-to-output and setup. The block takes eight samples per cycle, 9.0 GS/s,
with release 1.3's sample latency of 6 cycles (5.333 ns) and update latency
of 4 cycles (3.556 ns). The largest decision latency, 252 cycles, is 224 ns,
and a monitor window of ``2^W`` errors lasts ``2^W`` cycles of 888.889 ps.

``rst_n`` must stay low for at least four ``clk`` cycles (3.556 ns) with both
clocks running, and the core leaves reset two or three edges (1.78 to
2.67 ns) after ``rst_n`` rises. ``axi_rst_n`` must stay low for at least one
``axi_clk`` cycle (1.778 ns). The bound on ``rst_n``'s wire is one ``clk``
period, 888.9 ps, in both modes.

Base layer
----------

The scan chains and spare groups are those of release 1.3, with two changes.
The input of each spare group's clock buffer is on an ungated leaf of the
``clk`` tree that clocks flops, at most four buffers a leaf, with its output
open, so that a change can clock new flops from it. The leaf of the reset
synchronizer takes none, nor a leaf with a register that has a pin on a port's
net or on the net of a port's own buffer; a port register that reaches its
buffer through hold buffers is not recognized, and its leaf may take spare
buffers, whose load the sign-off's check of the port registers' clock arrival
judges. A flop clocked from a spare buffer is one BUFx4 later than the flops
of its leaf (about 40 ps at SS), which a change must time.

Each revision bit's net has metal over the output pins of both ties of its
pair, and a V1 on one of them: a change sets a bit by moving that V1 alone.
The layout's last stage checks that the metal over the open tie's pin is in
place, and a copy with one bit flipped passes the layout-versus-schematic
check. A metal fix of either grade takes a revision value of its own, so that
software tells the fixes apart.

Power of the grade
------------------

The energy per sample at full load is held. The cells' power at TT in the
full-load window, clock trees and spare clock buffers included, is at most
release 1.3's 19.866 mW times 1.125/1.0625, that is 21.03 mW; the half-rate
and idle windows stay within 60% and 15% of the new full load; and the
cells' leakage at SS is at most release 1.2's 0.3205 mW. The sign-off's
power, which adds the SRAMs' stated 2 mW each and their Liberty figures to the
cells, is at most 53.7 mW, release 1.3's 50.72 mW times the ratio of the
clocks; the part that scales with the clock alone gives 53.2 mW. The
testbench runs at the grade's period, so that each window's activity is taken
at 1.125 GHz.

Release 2.0
===========

Release 2.0 is release 1.3's function, registers and ID (``0x4E4C_1204``) at
the specification's clock, 1.0625 GHz, laid out anew for new chips in a
smaller outline. The outline of releases 1.0 to 1.4 was sized at RTL freeze
for cells that the later syntheses with the kit's small cells replaced, so
release 1.3's netlist started at 49.5% utilization in it, with two empty
fields north and south of the SRAMs. Release 2.0 takes the area back. Its
pins keep their names, edges and order, and their positions move with the
edges, so release 2.0 is a new macro with a LEF of its own and no drop-in
replacement for a 1.x release.

Outline of release 2.0
----------------------

The die is 87.264 um by 122.040 um (10,650 um2, a ratio of 1.3985), 202
steps of 0.432 um by the 452 rows nearest 1.4 times the width, and the core
lies 2.16 um inside each edge, 82.944 um by 117.720 um (9,764 um2). Release
1.3's netlist starts at 5,302 um2 (4,178 um2 of cells, scan flops at the area
of the plain flops that they replace and taps left out, and 1,124 um2 of
SRAMs), which is 54.3% of that core. The next widths on the grid give 54.8%
and 53.7%.

Floorplan of release 2.0
------------------------

The regions tile the core: no part of it is left outside a region but the
SRAMs' halos, the keep-outs round the SRAM group and the seams that this
section names. The AXI block takes the eight rows along the north edge, which
it fills to 57%. The SRAM group lies at the middle of the height below them,
its west column mirrored so that the pins of both columns face the channel
between them, as in release 1.0, with the rows 6.48 um and the columns
6.912 um apart before the corners are rounded to the 2.16 um grid. The bands
of the lanes follow the group:

================ ==================================== =========================
Region           Extent                               Content
================ ==================================== =========================
lanes 2 to 5     the group's height with its halos,   correction lanes 2 to 5,
                 four equal bands, from the west      with their raw port
                 edge to the seam west of the group   registers at the west edge
lanes 0 and 1    the field south of the group, two    correction lanes 0 and 1
                 bands, from the west edge over the
                 group's column to the engine's seam
lanes 6 and 7    the field north of the group, two    correction lanes 6 and 7
                 bands, likewise
delay line       the channel between the SRAM         write, read and fill logic
                 columns
engine           from the seam east of the group to   update lanes, accumulator
                 the seam west of the east strip,     bank, monitors, holding
                 up to the seam below the AXI strip   register
east strip       2.16 um along the east edge, in      sample and error port
                 the bands of the lanes               registers of lane ``i``,
                                                      and the clock gate of the
                                                      sample registers
AXI strip        eight rows along the north edge      AXI4-Lite slave and
                                                      register block
================ ==================================== =========================

The lanes beside the group and the engine share the width between the west
edge and the east strip at one fill, 63% of their regions, which places the
group. The lanes of the fields fill their longer bands to 50 to 59%. The
lanes of the fields take the fields because a lane's cells talk mostly to
each other, to the west pins and to the coefficient bank, so that a lane that
reaches the engine brings its coefficient wires short; logic of the engine in
the fields would instead send the bank's wiring north and south through the
channel, where it crosses the wires between the lanes and the engine. The
clock gate of each lane's sample registers stands with them in the east strip,
so that its gated net is short and the port registers' clock arrives with the
tree's.

Seams of 1.08 um run between the regions: west of the group beside lanes 2 to
5, west and east of the engine, and south of the AXI strip. The cells that
two units share, the placer's and the repairs' buffers and the trees' cells
stand there, next to the wires that cross from one unit to the next. Each
region is exclusive of the other units' cells; a cell that a repair or a tree
adds inside a region joins it. The tree builder keeps its cells out of every
region, so the regions are lifted while it works and put back with their
groups after it.

Channels and keep-outs
----------------------

Only M5 and above pass over an SRAM, so the wires between the lanes beside
the group and the engine cross it on M6, through the gap between its rows
on M2 and M4, or round its ends through the fields. The gap and the channel
meet at the middle of the group, where the global routes of releases 1.0 to
1.2.1 overflowed at its corners and at the mouths of the gap. Release 2.0
keeps those places for wires:

- the halo of 1.08 um round each SRAM holds no cells;
- the gap between the rows, 7.44 um from SRAM to SRAM, holds no rows, its part
  in the channel included, and the keep-out reaches 2.16 um past the halos
  into the lanes and the engine at both mouths;
- a keep-out of 2.16 um by 2.16 um stands outside the halo at each outer
  corner of the group;
- the delay line's region is the channel beside the SRAMs, 7.0 um wide, north
  and south of the gap, so that its read and write registers lie next to the
  pins of the SRAMs that they serve.

The keep-outs cut the rows rather than block them, so that the taps and
endcaps stand at the new row ends.

Clock trees of release 2.0
--------------------------

The root of each tree stands at the middle of its sinks, which the keep-outs
leave far from the ``clk`` pin, so a BUFx8 at the pin drives the wire to the
root. The tree builder keeps the skew of each tree within 30 ps, so that the
port registers, which the east strip's far corners make the latest, stay well
within the 5% of the period that the port budgets allow them. The trees are
balanced once the clock stage's repairs and legalization are done, with
``axi_clk`` delayed at its pin to the mean arrival of ``clk``.

Pins of release 2.0
-------------------

The pins keep release 1.3's edges, layers, order and grouping. The west and
east pins of position ``i`` are spread evenly over band ``i``, so that those
of positions 0, 1, 6 and 7 lie closer together than those of positions 2 to
5. The north pins lie at 10% to 90% of the width, with the clock pins at the
middle, and the scan pins at 30% to 70% of the south edge, as before. The
integration notes give every pin's position.

Base layer of release 2.0
-------------------------

The scan chains, spare groups and revision vias are those of release 1.4,
with every spare group within 19.1 um (release 1.4's worst reach) of every
logic cell and port buffer, and a stricter rule for the spare clock buffers.
A register is a port register when a port, or the port's own buffer, can be
reached from one of its pins through buffers and inverters alone: backward
from an input pin to its driver and forward from its output to its loads, the
scan enable left out. The leaf of a port register takes no spare clock
buffer, nor does the leaf of the reset synchronizer. Few ungated leaves of
the tree clock no port register, so the tree of ``clk`` is built with each
group's spare flop as a sink. Every group then has a leaf near it; the clock
buffers and the allowed leaves are paired from the nearest on, at most six
buffers a leaf, and the spare flops' clocks are tied low again. A leaf may
then clock only spare clock buffers.

Power of release 2.0
--------------------

The cells' power at TT in the full-load window, clock trees and spare clock
buffers included, is at most release 1.3's 19.866 mW; the half-rate and idle
windows stay within 60% and 15% of the full load; the cells' leakage at SS is
at most release 1.2's 0.3205 mW; and the sign-off's power, with the SRAMs'
stated 2 mW each, is at most release 1.3's 50.72 mW.

Release 2.0.1
=============

Release 2.0.1 is release 2.0 with the SRAM's timing held to the kit's corner
spread, as the section SRAM timing margins gives it: its delays at 1.60 late
and 0.65 early, its setup requirement at 2.50 times and its hold requirement
at 1.65 times the view's, at every corner. Its RTL, netlist, floorplan,
outline, pins and pin order are release 2.0's, at the same clocks, so its LEF
is release 2.0's and it is a drop-in for it.

Under these factors the paths into the SRAMs' inputs need 32.5 ps more hold
than release 2.0's layout gives some of them at FF. Release 2.0.1 is
therefore release 2.0's routed database with hold buffers added by an ECO
stage (``flow/sram_eco.tcl``). The stage may only add buffers, and only on
the paths into the SRAMs' data, address and enable pins (the nets from each
pin back through its buffers to the first logic cell); every cell of the
start keeps its master and place. It mends those paths to 15 ps of hold
slack at FF on the stage's own timing, since the sign-off read them up to
7 ps lower, repairs the limits of slew and capacitance with a margin of 30%
on the estimated wires, and stops if the routed wires break a limit. The new
and changed nets are routed again with the SRAMs' pin columns blocked on M5 as
in the route stage, and each revision bit's partner tie joins its net for
that route and is opened after it, so that every bit can still be set by one
V1. The scan chains, spare groups and revision ties are release 2.0's.

Release 2.1
===========

Release 2.1 is the 1.125 GHz speed grade for new chips, for a DSP whose lanes
sample at 72 GS/s, in the outline of the 2.x releases. Its function,
registers and ID (``0x4E4C_1204``) are release 2.0's, and so are its outline,
pins, pin order and LEF, so that a chip places either grade in the same
site. It is synthesized and laid out again for its own clock, with no change
to the RTL, and takes release 2.0.1's SRAM factors (section SRAM timing
margins) in the constraints of every stage of its layout. Release 2.0.1 stays
the 1.0625 GHz grade of the 2.x outline.

The clocks, port budgets, latencies and resets are those of section
`Release 1.4`_: ``clk`` at 888.889 ps and ``axi_clk`` at 1777.778 ps, the west
inputs at 40%, the east ports at 65% and AXI4-Lite at 50% of their clocks'
periods, 9.0 GS/s with a sample latency of 6 cycles and an update latency of
4. The uncertainties, the insertion-delay limit and the other targets are
the specification's, with the die within the 2.x releases' 10,500 to
10,950 um2 and the starting utilization at 54% within 2 points.

The base layer is release 2.0's, with one more rule: each spare group's
clock buffer, on an ungated leaf of ``clk`` that clocks no port register,
lies within the spare groups' reach (19.1 um) of the nearest other pin of
that leaf, so that a change never runs a long wire from the leaf. A buffer
joins a leaf through a neighbour's buffer on it where no flop of the leaf
is that near; a leaf then takes more than six buffers only where no other
leaf with room lies within reach.

The cells' power at TT in the full-load window is at most release 1.4's
20.985 mW, whose figures the chips of this grade budget; the half-rate and
idle windows stay within 60% and 15% of the new full load, the cells'
leakage at SS is at most 0.3205 mW, and the sign-off's power at most
53.7 mW, release 1.4's goal.
