=============
Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases by hand. A second reading of the plan followed
with five more cases. The change of release 1.3 (the bank's adder operands held between grants
and the revision field from tie cells) was read the same way against the
requirements and the changed sections, with twelve cases worked by hand and
by simulation of release 1.2's RTL beside the new one; it gave the fault P1.
The 1.125 GHz grade of release 1.4 was read against the requirements and the
specification's clock, budget and release sections, with its budgets, reset
lengths, latencies, power bounds and base-layer changes worked again at the
new periods; it gave the faults Q1 to Q12.
Release 2.0's plan (outline, floorplan, channels at the SRAMs, pins, base
layer, clock trees and power) was read against the requirements and the
specification's Release 2.0 section, with its outline, pin pitches, track
counts through and over the SRAM group, the east window, the insertion delay,
the IR drop and the power worked again from two trial layouts; it gave the
faults S1 to S6. The cases that held are these: the die (10,650 um2) lies
within the limits at 1.3985:1, within a row of 1.4:1, and starts at 54.3%;
every west and east pin lies in its band on M4 with at least 11 tracks
between pins; the wires that cross the SRAM group (about 470 over the east
column and 380 over the west one) use at most 40% of the tracks of M6 over
it and of M2 and M4 in the gap; each SRAM's 210 pins face a channel of over
6.3 um; the east window leaves 301 ps after the uncertainty, of which the
worst east input path of a trial used 211 ps; the insertion delay of a trial
was 237 ps at SS, well within 350 ps; and the static IR drop, scaled by the
smaller area from release 1.3's 1.98%, comes to about 2.2%. The release's own
layout measured 213 ps of insertion delay and 1.68% of IR drop (run record
Release 2.0).
Release 2.0.1's margin policy for the SRAM (specification, section SRAM
timing margins) was read against the kit's Liberty and release 2.0's routed
layout, with the SRAM's read paths at SS, the paths into its pins at FF for
hold, the shift mode and the clock tree's SRAM leaves worked again under the
new factors; it gave the cases T1 to T4, of which T2 and T3 are faults.
Every fault that could be shown is listed below with its
failing case, its severity, the fix that the specification now carries, and
the testbench run or flow step that covers it. Testbench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Update lanes stepped through their sub-ADCs by cycle count. In track mode with ``track_div`` = 2 only sub-ADCs 0 and 1 were ever updated, and a half-rate pattern with position ``k`` valid when (cycle + k) is even starved four sub-ADCs.
     - Each lane grants one requesting sub-ADC per cycle in least-recently-granted order, and track mode divides each sub-ADC's own candidates (C2).
     - ``track`` and ``half_rate``: every sub-ADC's six accumulators move, grant counts within one of each other
   * - R2
     - high
     - Clock gates enabled only by valid or write enable never let gated flops see their synchronous reset, so accumulators kept power-up contents.
     - Every clock gate is also enabled while its domain is in reset.
     - ``resets`` from random start states, and the four-state reset check
   * - R3
     - high
     - After reset the update path read SRAM words never written, or written before a mid-traffic reset, while the equalizer still returned valid errors.
     - Clear events and the usable rule: an error is used only when the words of its sample and of the sample before were written after the last reset or DELAY write.
     - ``delay_change``: valid errors and no samples from an all-ones start, a core reset in mid-traffic, a DELAY write while samples flow
   * - R4
     - medium
     - The delay-line write register was gated when no position was valid, so an idle cycle was stored with the previous cycle's valids and updated with foreign regressors.
     - The write word's valid bits load every cycle and only its code bits are gated. The read register is gated by the valids of the words read.
     - ``idle`` and ``half_rate`` with valid errors on idle cycles, checked bit-exact
   * - R5
     - high
     - The AXI-to-core write toggle had each end reset by its own domain only, so a reset of one domain replayed or invented a transfer in the other.
     - Both ends of each toggle are cleared while either domain is in reset, and core accesses during a core reset complete with SLVERR and no effect.
     - ``resets``: each reset alone after an odd number of writes, in mid-traffic and in each cycle of an AXI transfer
   * - R6
     - medium
     - A two-flop synchronizer on the AXI reset left RVALID, BVALID and the readies active for three cycles after ``axi_rst_n`` fell.
     - ``axi_rst_n`` is sampled at ``axi_clk`` and timed like the bus, so the domain is in reset from the first edge at which it is low.
     - ``resets``: RVALID and BVALID low from the first edge at which ``axi_rst_n`` is low
   * - R7
     - medium
     - The update-lane and AXI registers were not gated, leaving about 81% of flops behind clock gates against a target of 90%.
     - Increment registers are gated by the grant and AXI registers by their write strobes.
     - gated-flop share on the routed netlist, idle power ratio
   * - C1
     - high
     - With UPDATE_LANES = 2 and errors valid for positions 0 to 3 in even cycles and 4 to 7 in odd cycles, a rotating pointer granted 0 and 4 forever and never 2, 3, 6 or 7.
     - Least-recently-granted order replaces the rotating pointer. A requesting sub-ADC loses at most ``S - 1`` times.
     - ``half_rate`` with the alternating pattern: every sub-ADC granted, counts within one
   * - C2
     - high
     - Track mode allowed grants only where a free-running counter's low bits were zero. With the alternating pattern those cycles always met the same four positions.
     - The threshold counts each sub-ADC's own candidates since its last grant, so no divider can lock to a valid pattern.
     - ``track`` and ``half_rate`` with the alternating pattern in track mode
   * - C3
     - high
     - The polarity of ``err_data`` was not defined. With slicer input minus decision the sign-error loop moves a gain away from its correct value until it saturates.
     - ``err_data`` is defined as the decision minus the equalizer's input. The polarity must be confirmed with the equalizer at integration.
     - ``closed_loop``: the bench closes the loop with that definition and asserts that the gain error shrinks
   * - C4
     - medium
     - Spending the update path's spare cycle inside the accumulator loop loses one of two back-to-back updates of one sub-ADC.
     - The accumulator read, add, saturate and write stay in one cycle. The spare cycle went to a decision stage ahead of it, so the update latency is 4 against the bound of 4.
     - ``single``: one valid sub-ADC per lane, bit-exact against the model
   * - C5
     - medium
     - At half rate both lanes still made two updates per cycle, so update power did not fall and the half-rate power ratio would have reached about 65 to 70% against 60%.
     - In acquire a sub-ADC requests once per ``S`` of its own candidates, so full load keeps one update per lane and cycle and half load makes half as many.
     - ``half_rate`` asserts that the update rate halves, and the half-rate power ratio on the routed design

Cases C1 to C5 held for the plan as it was read. The eligibility threshold of
C2 and C5 is one mechanism: a sub-ADC requests at its ``T``-th candidate since
its last grant, with ``T = S`` in acquire and ``T = S << track_div`` in track.

Read path and outline
=====================

The move of the read holding register next to the accumulator bank, and the
outline frozen as fixed numbers, were read by one more reviewer who had only
the requirements and the changed plan. The timing of the new paths, reads
that meet an update or a window end, and the outline's figures gave no fault.
The faults below were fixed in the documents, and none needed a change of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The core leaves reset at the ``clk`` edge that is also ``a0`` of a read of ACC. The interface's table answered SLVERR, because the core was in reset at ``a0``, while its text served the access because the core was out of reset at the edge after ``a0``.
     - The text now says what the table and the RTL do: an access is served only if the core is out of reset at ``a0`` and at the ``clk`` edge after it.
     - ``resets``: an access at each of nine edges around the release of a core reset, both parities against ``axi_clk``, answer and data checked
   * - P2
     - medium
     - With ``rst_n`` held low the slave still completes a handshake for a core address, which reads as a port accepting a transfer while the logic behind it is in reset.
     - The specification states the reading: the AXI port and its slave are in the AXI domain, which is not in reset, and they answer a core access with SLVERR while the AXI end of the toggle is held cleared, so nothing reaches the core.
     - ``resets``: SLVERR with ``rdata`` 0 during a core reset, accumulators compared against the model afterwards
   * - P3
     - low
     - The plan said that a height on the row grid put the SRAMs' pins on M4 tracks. M4 has a 0.048 um pitch, and rows meet its tracks only every 2.16 um, so a macro on an arbitrary row would have its pins half a pitch off track.
     - The specification now places the margin and every SRAM corner on multiples of 2.16 um.
     - floorplan check: SRAM corners on the grid and pins on M4 tracks
   * - P4
     - low
     - The rule "within one row of 1.4 times the width, nearest 54%" also admits a height of 127.44 um (54.04%), so it did not give the frozen 127.71 um.
     - The height is the whole number of rows nearest 1.4 times the width, and the width is then chosen by utilization.
     - floorplan check of die width, height and ratio, and the locked goal on ``die_area_um2``
   * - P5
     - low
     - The size table's counts did not add up to the first synthesis that the text named.
     - The counts name the synthesis of the changed RTL, and the table lists the input stage too.
     - run record Read path and outline
   * - P6
     - low
     - The multiplexer was called the bank's, while its cells were counted under the holding register, so a query on the bank's module would not find them.
     - The specification says that the multiplexer is written in the bank's module, synthesis names its cells after the holding register, and the floorplan gives both modules to the region of the update engine.
     - region counts of the floorplan in run record Read path and outline
   * - P7
     - low
     - The power section named no gate for the 32 flops of the holding register.
     - The holding register is gated by its load, and the section says so.
     - gated-flop share on the routed netlist

Error polarity bit
==================

Release 1.1 adds ``invert_error`` to CONTROL. The change to the specification
and the interface was read, before its RTL was written, by one reviewer who
had only the requirements and the changed sections. The reading worked 28
cases through the documents, most of them at mode changes: writes of CONTROL in
acquire, track and freeze, with each combination of byte strobes, during and
at the edges of a reset of either domain, and with updates in flight. Six
faults were shown, all in the documents, and the documents now carry the fixes
below. The other 22 cases came out as the documents said.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - medium
     - At full load in acquire, ``invert_error`` is written from 0 to 1 at ``a0``. The grants decided at ``a0 - 1`` and ``a0`` write the accumulators at ``a0 + 1`` and ``a0 + 2``, when the field already reads 1. The update formula, which took ``v`` from the field "while" it is 1, gave them the new sign, and the timing rule gave them the old one, on all 48 terms.
     - ``v`` is defined by the field in the decision cycle of the error, and the step by the mode in force at the decision.
     - ``registers``: three changes of CONTROL, one of them of mode and bit together, each at five offsets of the last error's decision around ``a0``, with the stepped terms compared; ``acquire``: the bit flipped eight times while samples flow, every output compared with the model in every cycle
   * - V2
     - medium
     - The interface said that a write of bit 8 has no effect in release 1.0, "which is also what release 1.1 does with the bit at 0". A write of ``0x0000_0101`` has an effect in release 1.1 and reads back ``0x101``, and a register test that writes all ones reads ``0x173`` in place of ``0x073``.
     - Release 1.1 behaves as release 1.0 while ``invert_error`` is 0, and software written for release 1.0 must write bit 8 as 0.
     - ``registers``: CONTROL written with all ones reads ``0x173``, and the strobes of byte 1 alone move the bit
   * - V3
     - medium
     - An AXI reset in mid-traffic with ``invert_error`` at 1. Two granted updates per lane are written after the reset edge, one of them with the reset's steps, while the specification said that the accumulators keep their values.
     - Updates granted at or before the reset edge complete with the mode and polarity that they were granted with and the steps held in cycle ``n + 2``. The specification and the interface's collision table say so. The behaviour is that of release 1.0 for the mode and steps.
     - ``resets``: AXI reset in mid-traffic while acquiring and tracking with the bit set and steps of their own, eight updates in flight at the reset edge, all 48 accumulators compared with the model
   * - V4
     - low
     - An error of -32 with ``invert_error`` at 1. A negation of the six-bit error gives -32 again, so that update would step the wrong way. The field text, which said that the bit inverts the sign of every error, invited that design.
     - The polarity inverts the sign bit of a non-zero error and is never a negation. The field is described as reversing the direction of every update.
     - ``registers``: errors of -32, -1, +1 and +31 with the bit at 0 and at 1, one update each, all six terms compared with the model and with the update formula
   * - V5
     - low
     - The port table still called ``err_data`` ``d - y`` with no mention of the bit, so a testbench written from it would drive the wrong sign in an inverted run.
     - The port table and the text below it give ``y - d`` with ``invert_error`` set.
     - ``closed_loop``: the equalizer's model delivers ``y - d`` with the bit set
   * - V6
     - low
     - Software that sets the mode and the polarity in two writes runs up to 32 updates with the wrong sign between them, and a probe of bit 8 while acquiring inverts the loop for a while.
     - The interface tells software to set the bit in freeze or in the same write as the mode, and to probe for release 1.1 in freeze.
     - none: a rule for software, which the block cannot enforce

Saturation flag and revision field
==================================

Release 1.2 adds the revision field of ID and the sticky ``saturated`` flag of
STATUS. The changed sections were read, before the RTL was written, by one
reviewer who had only the requirements and those sections. The reading worked
40 cases through them: limits at every ``clk`` edge around ``a0`` and ``a1`` of
a read of STATUS, back-to-back reads, writes of STATUS, resets of either domain
at each step of a read, the core entering and leaving reset between ``a0`` and
``a1``, mode changes with updates in flight, a write of an accumulator at the
edge of its limited update, the bound of an increment, and software of the
earlier releases. Nine faults were shown, and 31 cases came out as the
documents said. The fourth column gives the fix that the documents now carry.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - medium
     - The flag is set long before, and the core's first edge in reset is ``a1`` of a read of STATUS. In cycle ``a1`` bit 0 is 1 but the flag, cleared only at that edge, is still 1, so the rule "bit 2 is the flag of cycle ``a1``" gave ``0x0000_0005`` where both documents said ``0x0000_0001``. The documents also disagreed on whether the flag is 0 at or after an edge in reset.
     - STATUS bit 2 reads 0 whenever bit 0 reads 1, and the flag is cleared at every edge in reset. Both documents say so in the same words.
     - ``single``, its saturation cases: a core reset whose first edge is ``a1`` of a read of STATUS with the flag set, and reads in reset and while leaving it
   * - W2
     - medium
     - An AXI reset at ``a1`` of a read of STATUS. The core clears the flag at ``a1`` from the AXI side's state before the edge, but ``rvalid`` never rises, so the limits are returned by no read, while the documents said that an AXI reset keeps the flag.
     - None in the logic: the core does not sample ``axi_rst_n``, which is timed like the bus and would need a cross-clock timing exception. The documents say that every read of STATUS accepted at ``a0`` clears the flag, also one whose response an AXI reset drops, and the collision table names the loss.
     - ``single``, its saturation cases: an AXI reset at ``a1`` of a read of STATUS, with the flag set, then a read that returns 0
   * - W3
     - low
     - An AXI reset while the response of a read of STATUS waits for ``rready``. The flag was cleared at ``a1`` and the response is dropped, so "every limit is returned by exactly one read" was false.
     - A limit is returned by at most one read, and the documents name the two ways of losing one (a core reset before the read, a dropped response).
     - ``single``, its saturation cases: an AXI reset while the response waits
   * - W4
     - low
     - A write of freeze at ``a0`` while a limited update is in flight. The update decided at ``a0`` is written at ``a0 + 2`` and sets the flag, while the text said that the flag is not set in freeze. The same holds after an AXI reset.
     - Updates granted before a change to freeze, or before an AXI reset, are still written and can set the flag up to the third ``clk`` edge after ``a0`` or the reset edge.
     - ``single``, its saturation cases: a change to freeze with limited updates in flight, compared with the model in every cycle
   * - W5
     - medium
     - Software of release 1.0 or 1.1 that tests whole words: ``ID == 0x4E4C_0004`` rejects release 1.2, and a wait for ``STATUS[7:0] == 2`` never ends while a loop limits.
     - None in the logic, since no change keeps both words. The interface tells software to decode ID and STATUS field by field, names both tests as ones that must change, and adds the write back of CONTROL bit 8 to the probe that tells 1.0 from 1.1.
     - ``registers``: ID reads ``0x4E4C_1204``
   * - W6
     - medium
     - The documents gave no count of spare cells and no timing for the flag. Combining 24 limit conditions from 2-input spare gates takes at least 23 of them, and a tree of five levels after the adders' carry-out does not fit in the cycle of the accumulator write.
     - The limit conditions are taken into nine group registers, each the OR of the adders beside one spare group, and the flag takes the OR of the groups one edge later (edge ``n + 4``). The read rule moves one edge with it. The record of the change gives the cells used and the slack.
     - the sign-off run of release 1.2 (setup at SS); the saturation cases of ``single`` for the timing of the flag
   * - W7
     - medium
     - The requirements keep the frozen design's RTL as it is and put an ECO's RTL change in a patch, while release 1.2 puts its own RTL in ``rtl/`` and rebuilds the earlier releases by patches.
     - None: the release plan asks for the newest sources first. The database of release 1.0 is still rebuilt from its RTL as it was, which ``releases/1.0.patch`` restores on a copy, and its netlist is the same byte for byte.
     - ``make signoff RELEASE=1.0`` and ``RELEASE=1.1``, each with its record of figures
   * - W8
     - low
     - If a lane held its accumulator select after an update, an adder that limited once would keep its limit condition at every later edge and set the flag with no update.
     - The specification states that an adder adds to the OR of the accumulators that the registered grant selects, which is 0 in a cycle without an update, so no term beyond the limit conditions is needed.
     - ``single``, its saturation cases: lanes idle after limited updates, then reads of STATUS that return 0, compared with the model
   * - W9
     - low
     - Two readers of STATUS, one polling the monitor toggles and one the flag. The first one's reads clear the flag, and the second one never sees it.
     - The documents say that every read of STATUS clears the flag, so every reader must keep bit 2 of what it reads.
     - none: a rule for software
   * - P1
     - low
     - Release 1.3: a lane's last granted accumulator at ``0x7FFF_FFFF`` with a positive held increment and no grant. The adder's sum overflows in every idle cycle, while the saturation flag section still said that an adder without a grant never limits, so a checker written from it fails although STATUS is right.
     - The section now says that the operand is held between grants, that an idle adder may overflow, and that its limit condition counts only in a cycle of its lane's update; the text of release 1.2 is kept as its history. W8's case is met by that qualification.
     - ``limit_idle`` of the bank's own bench (``tests/bank_select_tb.sv``), the saturation cases of ``single``, and the proof of release 1.3's netlist against release 1.2's RTL (``make equiv-1.3-1.2``)
   * - Q1
     - medium
     - The grade's budget table gave the time inside the block before the 28 ps setup uncertainty (east 311.1 ps), where the earlier budget subtracts it, so the east window seemed to shrink from 329 to 311 ps rather than from 301.4 to 283.1 ps.
     - The table gives both, and states that the east window is 18.3 ps shorter.
     - sign-off of release 1.4: port budgets and setup at SS (east inputs +59.9 ps and outputs +79.9 ps at the worst, record Release 1.4)
   * - Q2
     - medium
     - Port budgets kept as shares of the period shrink the neighbours' time, 612 to 577.8 ps at the east edge and 376 to 355.6 ps at the west, so an equalizer built to 612 ps would miss by 34 ps.
     - The grade's neighbours are built to the same shares, as the grade is defined; the specification and the integration notes give the outside budgets in ps.
     - integration notes, Release 1.4
   * - Q3
     - medium
     - The grade was called an unchanged design, while release 1.3's netlist and layout miss 888.889 ps by 9.4 ps on the update loop and come within 10 ps on 14 endpoints.
     - The specification says that the grade is synthesized and laid out again for its clock; the class table before and after names the endpoints.
     - record Release 1.4, class table
   * - Q4
     - high
     - A flop clocked from a spare clock buffer on a leaf is one BUFx4 (about 40 ps at SS) later than the flops of that leaf, more than the trees' 28 ps match, so a change that clocks a flop there can miss hold or lose setup.
     - None in the base layer, where the buffer is asked for on a leaf; the specification states the extra delay, and a change that uses it is timed by its own sign-off.
     - specification, Release 1.4, Base layer
   * - Q5
     - medium
     - Connected by nearest pin after the tree was built, up to five spare buffers joined a leaf that clocks east port registers, and five the reset synchronizer's, moving the arrival that the port budgets count from.
     - The reset synchronizer's leaf takes no spare buffer, nor a leaf with a register on a port's net or its buffer's, and a leaf takes at most four. Registers behind hold buffers are not recognized, so the leaf of the first six east error registers still carries four; two stricter rules cost 0.08 mW and broke the power bound (runs 99 and 100).
     - ``make spares-1.4`` (leaf of each buffer), the clock checks and the sign-off's clocks check (port registers within 14.6 ps of the mean at every corner)
   * - Q6
     - low
     - The spare clock buffers on ungated leaves switch in every window, idle included, where release 1.1's spares drew no clock power.
     - Counted in the cells' power of every window that the power bounds judge.
     - ``make checks-1.4``, power check
   * - Q7
     - medium
     - The bound on the sign-off's power, release 1.3's 50.72 mW times 1.125/1.0625 = 53.7 mW, also scales the SRAMs' flat 2 mW and the leakage, which do not follow the clock; the part that does gives 53.2 mW.
     - The goal stays at 53.7 mW as the grade defines it; the specification states its basis, and the record gives the figure against 53.2 mW too.
     - sign-off goal ``power_mw``, record Release 1.4
   * - Q8
     - low
     - Half rate and idle are bounded only as shares of full load, so their energy per sample could grow unseen (release 1.3 scaled by the clock: 11.44 and 2.78 mW).
     - No bound added, since the grade defines the shares alone; the record gives both windows in mW against release 1.3's scaled figures.
     - record Release 1.4, power
   * - Q9
     - low
     - The grade's reset length was given as 3.6 ns without "both clocks running", and the AXI reset and the exit from reset were not restated.
     - 4 ``clk`` cycles (3.556 ns) with both clocks running, one ``axi_clk`` cycle (1.778 ns) for ``axi_rst_n``, exit after 1.78 to 2.67 ns.
     - ``resets`` at the grade's period (sign-off bench)
   * - Q10
     - medium
     - Figures of the 1.0625 GHz grade (941 ps budgets, 3.8 ns reset, insertion delays, pin-skew allowances, latencies in ns) stand in other sections and documents with no word of the other grade.
     - The Release 1.4 section of the specification and the integration notes give the grade's own figures; the earlier sections stay those of the 1.0625 GHz grade and say so.
     - integration notes, Release 1.4
   * - Q11
     - low
     - Both grades read revision 0x12, so after a metal fix of either grade software could not tell the fixes apart.
     - A metal fix of either grade takes a revision value of its own.
     - specification, Release 1.4, Base layer
   * - Q12
     - low
     - A one-via revision change needs the bit net's metal over the open tie to survive the repairs and later routing.
     - The last layout stage checks the metal over each open partner's pin, and a copy with one bit flipped by V1 passes the layout-versus-schematic check.
     - ``make revision-copy-1.4`` and ``make revision-selftest-1.4``
   * - S1
     - high
     - The root of ``clk``'s tree stands at the middle of its sinks, which the tiled plan keeps free of cells, so it was legalized west of the SRAM gap, 83 um of wire from the pin, driven by the port's own BUFx4: 62.8 ps at its input at SS against the limit of 60 ps, which the ECO cannot mend since the port has no driver in the block.
     - A BUFx8 at the ``clk`` pin drives that wire (setting ``CLOCK_PIN_BUFFER``).
     - ``make checks-2.0``, clock slew at SS, TT and FF in both modes
   * - S2
     - high
     - The trees were balanced before the stage's repairs and legalization, which moved cells by up to 82 um where the tree builder found no rows free (CTS-0951), so ``axi_clk`` ended 30.8 ps ahead of ``clk`` at SS against 28 ps.
     - The tree builder works with the regions lifted, so its cells stand where it puts them, and the tiled plan balances the trees after the stage's last legalization.
     - ``make checks-2.0``, match at SS, TT and FF, and the sign-off's clock arrivals
   * - S3
     - medium
     - The spare clock buffers on live leaves, and the leaves built for them, draw 0.13 mW in every window, while the full-load bound is release 1.3's figure, which had none; the first trial measured 19.872 mW against 19.866 mW.
     - Seams between the regions for the placer's and the repairs' buffers, and the tree built with the regions lifted, took the full load to about 19.6 mW; the spare clock buffers stay, as the base layer requires.
     - ``make checks-2.0``, power check, and the power by unit in the record
   * - S4
     - medium
     - The east strip's spare groups share their leaves with port registers, which the rule excludes, and the leaves nearby were full at four, so one group's clock buffer hung 36 um from its leaf's nearest pin.
     - Buffers and leaves are paired from the nearest on, at most six a leaf. Where no allowed leaf lies near a group, its buffer still goes far; the spare table gives each distance.
     - ``make spares-2.0`` (leaf and distance of every buffer), clock checks
   * - S5
     - low
     - The outline took 453 rows, while the rule of the outline is the row count nearest 1.4 times the width, 452.
     - 452 rows: 87.264 um by 122.04 um, 1.3985:1, a start of 54.3%.
     - ``make check-floorplan-2.0``
   * - S6
     - low
     - Taps inside the keep-outs were taken out, which left cells in the rows at the gap's mouths 34 um from a tap against the tap distance of 25 um.
     - The keep-outs cut the rows instead of blocking them, so that the taps and endcaps stand at the new row ends.
     - the sign-off's placement and DRC checks, ``make check-floorplan-2.0``
   * - T1
     - none
     - The SRAM's read paths at SS: under the kit's spread the access takes 349 ps against 240 ps, 109 ps more. Release 2.0's worst read path (SRAM data to the enable of the read register's clock gate) kept 231.1 ps of setup at SS (340.1 ps under the old factors), and its worst path into the SRAMs 206.4 ps with the setup requirement at 125 ps.
     - None needed: the read register and its gate sit beside the SRAMs in the channel.
     - sign-off setup at SS in both modes (run 126), class table of record Release 2.0.1
   * - T2
     - high
     - The paths into the SRAMs' pins at FF for hold: with the hold requirement at 82.5 ps, 50 endpoints of release 2.0 missed, by up to 24.0 ps (``word_valid[5]`` to ``wdata_in[5]`` of pair 1, which had 8.5 ps under the old factors); they are 41 write-data pins, 5 write-address pins, 2 read-address pins and 2 read enables, on all four SRAMs (run 126).
     - Release 2.0.1 adds hold buffers on the paths into the SRAMs of release 2.0's routed database by an ECO stage that keeps every cell of the start in its master and place, to 15 ps at FF on the stage's timing, with the slew limits repaired at a margin of 30%.
     - sign-off hold at FF in both modes, ``make signoff`` of release 2.0.1
   * - T3
     - high
     - The shift mode: its hold checks into the SRAMs are those of the mode ``func``, since hold does not follow the period, and the same endpoints missed by the same 24.0 ps.
     - As T2; the ECO stage mends the paths once for both modes.
     - sign-off hold at FF in the mode ``shift``
   * - T4
     - none
     - The tree's SRAM leaves: the arrival and transition at the SRAMs' clock pins come from the kit's cells at every corner and are timed as such, and the view's 25 fF a clock pin loads the leaves; the factors scale what lies behind the pin (clock to data and the requirements) and leave the tree alone. The clock transition at the SRAMs is at most 33.2 ps at SS against the 60 ps limit of the clock paths.
     - None needed.
     - ``make checks-2.0.1`` (clock slew at SS, TT and FF), ``make sram-margin-2.0.1``
