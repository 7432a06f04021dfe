============
Release note
============

Release 2.1
===========

Release 2.1 is the 1.125 GHz speed grade in the outline of the 2.x releases,
for new chips with 72 GS/s lanes. Its RTL, registers and ID
(``0x4E4C_1204``) are release 2.0's, synthesized and laid out again for an
888.889 ps core clock with AXI4-Lite at 562.5 MHz; its outline, pins, pin
order and LEF are release 2.0's, and its SRAM margin is release 2.0.1's. It
takes eight samples per cycle (9.0 GS/s) with a sample latency of 6 cycles
and an update latency of 4, so a chip's programmed decision latency holds
for either grade. Its layout was signed off in run 142 and recorded in run
143 (run record Release 2.1).

Sign-off
--------

``make signoff RELEASE=2.1`` gave SIGNOFF PASS against the limits of the 2.x
releases at 888.889 ps and 1,777.778 ps in both modes at SS, TT and FF, with
setup +20.9 ps and hold +9.8 ps under the 28 ps and 8 ps uncertainties and
release 2.0.1's SRAM factors, and ``--release`` passed. Every own check
passed, the SRAM factors' check and the SRAM's hold at SS under the kit's
growth of hold to SS (2.10 times) among them. The cells draw 20.690 mW at
full load at TT, under release 1.4's 20.985 mW, with half rate at 11.333 mW
(54.8%) and idle at 2.696 mW (13.0%); they leak 0.135 mW at SS, and the
sign-off's power with the SRAMs' estimate is 52.85 mW against 53.7 mW.

History
-------

- The 1.125 GHz grade existed only as release 1.4, in the 1.x outline,
  whose paths into the SRAMs miss hold at FF by 15.0 ps under release
  2.0.1's factors (run 135).
- Release 2.0.1's layout at 888.889 ps missed setup by 29.7 ps on a crossing
  from the AXI block into an update lane's count, and by 4.8 ps in the
  update loop, both in cells (19 and 20 levels), not wire (run 137).
  Synthesis at the grade's period, as for release 1.4, took both to 13 and
  11 levels: +81.3 and +49.1 ps (run 142).
- The SRAM factors stand in the constraints of every stage, and the hold
  repairs of the layout flow meet hold into the SRAMs; no ECO on a finished
  database was needed.
- The ECO stage of the flow judged each pass on the route stage's wires,
  which hid a miss of 1.2 ps into one SRAM input (runs 140 and 141); it now
  reads each pass's extraction back.

Changes
-------

- ``flow/release_2_1.mk``: release 2.0's floorplan and settings with the
  grade's synthesis, the SRAM factors in the stages, a third ECO pass and
  the extraction read back between passes.
- The spare clock buffers join their leaves through neighbours on them, and
  the spare check refuses one that lies farther than the spare groups'
  reach (19.1 um) from the nearest other pin of its leaf.
- ``make sram-ss-hold-2.1`` holds the SRAM's hold at SS to the kit's growth
  from TT to SS; ``make sram-read-slew-2.1`` and ``make hold-reading-2.1``
  measure the SRAM's output transition and the flow's hold reading.

Views
-----

``make signoff RELEASE=2.1`` builds the views into ``build/r21/views/`` and
reads them back. The LEF is byte-identical to releases 2.0 and 2.0.1; the
GDS, netlist, SPEF and Liberty views are the grade's own.

Known limitations
-----------------

- The SRAM's figures rest on its typical-only view under the factors, and
  are estimates. Its output transition is not scaled by the factors; on
  release 2.1's layout the scaled transition costs the read paths 2.2 ps of
  170.7 ps at SS.
- The constraints take one hold factor, 1.65, at every corner; the SRAM's
  hold at SS under the kit's growth to SS (2.10) is held by an own check,
  not by the sign-off.
- Two leaves of ``clk`` beside the east strip carry 11 and 8 spare clock
  buffers, past the count of six that the other leaves keep, since the east
  strip's groups reach no other leaf that clocks no port register.
- The sign-off reads hold up to 2.5 ps below the flow's own extraction; the
  ECO stage's 5 ps margin covers it. On one database a further 1.5 ps on one
  path was not explained.
- The limitations of releases 2.0 and 2.0.1 stand.

Release 2.0.1
=============

Release 2.0.1 is release 2.0 signed off with the SRAM's timing held to the
kit's corner spread. Its RTL, registers, ID (``0x4E4C_1204``), synthesized
netlist, floorplan, outline, pins, pin order and LEF are release 2.0's, so it
is a drop-in for it; its layout is release 2.0's with 211 hold buffers on the
paths into the SRAMs. Its layout was signed off in run 134 (run record
Release 2.0.1).

Sign-off
--------

``make signoff`` (run 134) gave SIGNOFF PASS against the limits of the 2.x
releases in both modes at SS, TT and FF with setup +22.6 ps and hold
+10.1 ps, the SRAM's delays at 1.60 late and 0.65 early and its setup and
hold requirements at 2.50 and 1.65 times its view's, and every own check
passed, the check of those factors against the kit's tables among them. The
cells draw 19.622 mW at full load at TT, under release 1.3's 19.866 mW, with
half rate at 10.762 mW (54.8%) and idle at 2.598 mW (13.2%); the sign-off's
power with the SRAMs' estimate is 50.46 mW against 50.72 mW.

History
-------

- Releases 1.0 to 2.0 derated the SRAM's typical-only view by 1.10 late and
  0.90 early on its delays and left its setup and hold requirements as the
  view gives them, while the kit's flops and buffers move up to 1.555 times
  from TT to SS and down to 0.691 times at FF, and the flops' setup grows up
  to 2.45 times to SS and their hold up to 1.62 times to FF.
- Release 2.0's layout under the new factors kept its setup but missed hold
  at FF by up to 24.0 ps on 50 inputs of the SRAMs (run 126): the SRAMs'
  clock pins arrive 18 to 30 ps after the delay line's registers, and the
  hold requirement rose to 82.5 ps.
- An ECO stage on release 2.0's routed database adds hold buffers on the
  paths into the SRAMs alone and keeps every other cell in its master and
  place (runs 127 to 134).

Changes
-------

- The constraints take the SRAM's factors from each release's sign-off
  configuration; releases 1.0 to 2.0 keep theirs.
- ``flow/sram_eco.tcl``: the hold buffers, 15 ps of hold at FF on the
  stage's own timing, the limits repaired at a margin of 30%, the SRAM pin
  strips and the revision partners during the route.
- ``scripts/sram_margin.py`` holds the factors to the kit's spread at the
  SRAMs' pins; ``make sram-analysis`` times every released layout under
  them.

Views
-----

``make signoff`` builds the views of release 2.0.1 into
``build/r201/views/`` and reads them back. The LEF is byte-identical to
release 2.0's; the GDS, netlist, SPEF and Liberty views are new, with every
interface figure within 0.2 ps of release 2.0's.

Erratum for releases 1.0 to 2.0
-------------------------------

Timed with release 2.0.1's factors (run 135), every earlier release's paths
into the SRAMs miss hold at FF, in both modes, while setup holds:

============= ============================================ ========== ===========
Release       Worst path                                   Hold, own  Hold, new
============= ============================================ ========== ===========
2.0           ``word_valid[5]`` to ``wdata_in[5]``         +8.5       -24.0 (50)
1.4           ``read_address[2]`` to ``raddr_in[2]``       +17.5      -15.0 (79)
1.3           ``word_s2[7]`` to ``wdata_in[15]``           +20.6      -11.9 (20)
1.2.1         ``write_address[7]`` to ``wen_in``           +19.7      -12.8 (110)
1.2           ``write_address[7]`` to ``wen_in``           +19.7      -12.8 (108)
1.1           ``write_address[7]`` to ``wen_in``           +19.7      -12.8 (110)
1.0           ``write_address[7]`` to ``wen_in``           +19.7      -12.8 (110)
============= ============================================ ========== ===========

Slack in ps at FF, mode ``func``, with the endpoints that miss in
parentheses; all on pair 1's low SRAM. If the SRAM's hold requirement grows
at FF as the kit's flops grow theirs, a fast part could write a word of the
delay line with the next cycle's data, address or enable, or start a read
from a changing address. The corrected samples do not pass through the
SRAMs, but the update engine would then adapt the coefficients with wrong
regressors. The releases' own verdicts stand under their own margin. A chip
that uses one of them should check this against its own knowledge of the
SRAM at FF; new chips take release 2.0.1, or release 2.1 for 72 GS/s
lanes.

Known limitations
-----------------

- The factors scale the SRAM's delays and requirements, not its output
  transition, which stays the typical one; its effect at SS was not measured.
- Hold at SS is judged with the hold factor of FF; on release 2.0's layout
  the paths into the SRAMs kept 45.8 ps at SS, more than the flops' larger
  growth to SS would add.
- The limitations of release 2.0 stand.

Release 2.0
===========

Release 2.0 is release 1.3's function for new chips, at the 1.0625 GHz grade
in a smaller outline. Its RTL, registers and ID (``0x4E4C_1204``) are release
1.3's and the locked testbench runs on it unchanged and bit-exact; its
outline is 87.264 by 122.040 um (10,650 um2) against the 1.x releases'
11,641 um2, sized for 54% starting utilization of release 1.3's netlist, and
its pins keep their names, edges and order at new positions. It is a new
macro, not a drop-in replacement for a 1.x release. Its layout was signed off
in run 124 (run record Release 2.0).

Sign-off
--------

``make signoff`` (run 124) gave SIGNOFF PASS against the limits of the 2.x
releases in both modes at SS, TT and FF with setup +22.8 ps and hold
+8.5 ps, and every own check passed, the floorplan's 54.3% and a final
layout free of global-route overflow among them. The cells draw 19.499 mW at
full load at TT with the testbench's activity, under release 1.3's
19.866 mW, with half rate at 10.677 mW (54.8%) and idle at 2.577 mW (13.2%);
the sign-off's power with the SRAMs' estimate is 50.35 mW against 50.72 mW.

History
-------

- The outline of releases 1.0 to 1.4 was sized at RTL freeze for 53.9%, and
  release 1.3's smaller cells started at 49.5% in it, with empty fields north
  and south of the SRAMs; release 2.0 sizes the outline anew.
- A first plan gave the fields to the engine; the bank's wiring then crossed
  the SRAM channel and the global route overflowed by 699 tracks (runs 102
  to 104). The fields went to lanes 0, 1, 6 and 7, the gap between the SRAM
  rows and its mouths were kept for wires, and the channel widened (runs 105
  to 108).
- Seams between the regions gave the placer's and the repairs' buffers a
  place, and the tree built with the regions lifted took the full load from
  about 20.0 to 19.5 mW (runs 116 to 120); the sample registers' clock gates
  moved beside them and the tree's skew was bounded to 30 ps, for a port
  skew of 10.9 ps.
- A corner keep-out that cut one row shorter than its neighbour left a rail
  without its vias (IR drop 4.01%); keep-outs that cut both rows alike gave
  1.68% (runs 121 to 123).

Changes
-------

- The outline, pins and floorplan are new (specification, section Release
  2.0): regions that tile the core, seams of 1.08 um, the SRAM rows 6.48 um
  and columns 6.912 um apart, no rows in the gap between them or beside the
  group's corners, and a BUFx8 at the ``clk`` pin.
- A spare clock buffer takes no leaf that clocks a port register, traced
  through buffers and inverters; the tree is built with the spare flops as
  sinks so that such leaves lie near every group (46 groups, 552 cells, every
  logic cell within 17.5 um of each kind).
- Scan chains, revision vias, synthesis settings and the power settings are
  release 1.4's.

Figures
-------

===================================== ================= =================
Figure                                Release 1.3       Release 2.0
===================================== ================= =================
die                                   11,641 um2        10,650 um2
starting utilization                  49.5%             54.3%
cells' power at TT, full load         19.866 mW         19.499 mW
half rate                             10.808 mW, 54.4%  10.677 mW, 54.8%
idle                                  2.628 mW, 13.2%   2.577 mW, 13.2%
cells' leakage at SS                  0.1154 mW         0.1162 mW
sign-off power (``power_mw``)         50.72 mW          50.35 mW
setup at SS, hold at FF               +42.9, +8.5 ps    +22.8, +8.5 ps
cell area                             4,952 um2         4,936 um2
hold buffers                          546               599
static IR drop                        1.98%             1.68%
===================================== ================= =================

Views
-----

``make signoff`` builds the views of release 2.0 into ``build/r20/views/``
and reads them back. Every view is new, the LEF abstract included; the
integration notes give the new pin positions and interface figures.

Known limitations
-----------------

- Two spare clock buffers stand 25.8 and 36.7 um from the nearest other pin
  of their leaf, where the nearest allowed leaf was full.
- The full load has 0.37 mW of margin on this layout; layouts of the same
  settings at other placement seeds differed by up to 0.2 mW.
- The limitations of release 1.3 that concern the function stand.

Release 1.4
===========

Release 1.4 is the 1.125 GHz grade of release 1.3: the same RTL, registers,
ID, outline, pins and pin order, synthesized and laid out again for an
888.889 ps core clock (run record Release 1.4). ``make signoff RELEASE=1.4``
(run 98) gave SIGNOFF PASS with setup +25.1 ps and hold +9.0 ps at the
grade's clocks, and every own check passed; its cells draw 20.985 mW at full
load against release 1.3's 19.866 mW scaled by the clock (21.03 mW). Its
spare clock buffers take their inputs from ungated leaves of the ``clk``
tree; a port register behind a hold buffer is not recognized, so the leaf of
the first six east error registers carries four of them. The integration
notes give the grade's interface figures.

Release 1.3
===========

Release 1.3 is release 1.2's function laid out anew for power. Its RTL,
registers and ID (``0x4E4C_1204``) are release 1.2's, and the locked
testbench runs on it unchanged and bit-exact, so software cannot tell the two
apart. It is the first release since 1.0 that changes the base layers: the
outline, the pins and their order are release 1.2's, and everything inside is
new. Its layout comes from the flow of commit ``61f9c04`` and was signed off
in run 85 (run record Release 1.3).

Sign-off
--------

``make signoff`` (run 85) gave SIGNOFF PASS in both modes at SS, TT and FF
with setup +42.9 ps and hold +8.5 ps, and every own check passed. The release
commit is ``4692126``, whose clean rebuild is run 86. The cells draw 19.866 mW
at full load at TT with the testbench's activity, 85.1% of release 1.2's
23.337 mW, with half rate at 10.808 mW (54.4%) and idle at 2.628 mW (13.2%);
the sign-off's power with the SRAMs' estimate is 50.72 mW against 54.05 mW.

Changes
-------

- The accumulator bank selects each lane's adder operands by the lane's held
  increment slot, so an idle lane's adders keep their inputs; the limit
  condition of an adder counts only in a cycle of its lane's update. No
  register or enable changed, and the netlist is proved equal to release
  1.2's RTL with the clock gates taken as enables (``make equiv-1.3-1.2``).
- The revision field of ID comes from eight tie cells, each with a tie cell
  of the other level abutting it, so that a later release in metal alone can
  set each bit by moving its net to the other cell of its pair.
- Synthesis and layout use the kit's small (xp) cells, the flops are the RVT
  scan flop, and power is recovered on paths with more than 20 ps of slack
  after the clock tree.
- Ten scan chains of 559 and 560 flops, the 176 flops of ``axi_clk`` closing
  chain 9 behind one crossing from a ``clk`` flop behind a clock gate.
- 47 groups of 12 spare cells (564) in the base layout, three in the AXI strip,
  each with two inverters and a clock buffer (the tree's BUFx4, LVT); every
  logic cell and port buffer lies within 18.94 um of a group of each kind.

Figures
-------

===================================== ================= =================
Figure                                Release 1.2       Release 1.3
===================================== ================= =================
cells' power at TT, full load         23.337 mW         19.866 mW (85.1%)
half rate                             13.733 mW, 58.8%  10.808 mW, 54.4%
idle                                  2.745 mW, 11.8%   2.628 mW, 13.2%
cells' leakage at SS                  0.3205 mW         0.1154 mW
sign-off power (``power_mw``)         54.05 mW          50.72 mW
setup at SS, hold at FF               +30.2, +7.8 ps    +42.9, +8.5 ps
cell area                             5,450 um2         4,952 um2
hold buffers                          798               546
===================================== ================= =================

The cells' power is measured on the routed layout and parasitics at TT with
the testbench's activity (``make checks``); the SRAMs' stated 2 mW each is
apart. ``power_mw`` holds the SRAMs' typical-only figures, an estimate.

Views
-----

``make signoff`` builds the views of release 1.3 into ``build/r13/views/``
and reads them back. The LEF keeps the outline and pins of release 1.2, and
the Liberty and SPEF views are new. The integration notes give what changed
for the chip.

Known limitations
-----------------

- In release 1.2's outline the smaller cells start at 49.5% utilization, 4.5
  points under the target of 54% that sized the outline at RTL freeze; the
  outline and pins were kept, as the release asks (``signoff/pending``).
- The idle window is 2.628 mW against release 1.2's 2.745 mW, a margin of
  0.12 mW; the monitors and the trunk of the tree hold 83% of it.
- A revision bit is set by moving its net's V1 and the end of its M2 wire to
  the abutting tie cell of the other level, a change on two masks rather
  than one via, and no such change has been made yet.
- The spare groups' tie nets are routed where the router takes them, and no
  tracks are reserved over the groups, so a later change in metal may need
  V4 and up near a group, as release 1.2.1 found.
- The limitations of release 1.2 below that concern the function stand.

Release 1.2.1
=============

Release 1.2.1 is release 1.2's change made again on fewer masks. Its function,
RTL, model, testbench and netlist are release 1.2's, and ID still reads
``0x12``, since software sees no difference. It starts from the routed
database of release 1.1, like release 1.2, and remakes six masks, V1, M2, V2,
M3, V3 and M4, against twelve for release 1.2 (M1 keeps its mask data, since
every new V1 pad lies inside M1 that was there). Every wire that the change
does not touch keeps its shapes, and M1 and V4 to M9 keep every shape of
release 1.1. Its layout comes from the flow of commit ``44c435b`` and was
signed off in run 60 (run record Release 1.2.1: change on V1 to M4).

Sign-off
--------

``make signoff`` (run 60) gave every check of the sign-off run and every own
check a pass but one goal: the setup slack at SS is +28.99 ps, 0.01 ps under
release 1.1's +29.0 ps, so the sign-off leaves the goal open and release 1.2.1
is not signed off. The nets routed again are the 218 nets that the change
touches, against 405 for 203 touched in release 1.2. The record names what
still limits the path, the pin and branch of a spare gate's tap on a side
input of the path, which the function needs. A clean rebuild of commit
``25aaa89`` gave the same verdict, with every own check passing (run 61).

Change
------

``metal/masks.mk`` applies release 1.2's mapping to the routed database of
release 1.1 without removing any wire, takes off the branches that led to pins
that their nets lost, and routes the touched nets in a session read from DEF
in which every untouched net is special wiring, which the router never moves.
The touched nets are routed in two rounds: those on M4 and below with the
router kept to M4, then those with wire above M4, whose wire the router loads
as it is and joins the new pins to on M2 to M4, with vias to M5 barred around
their new pins. The routes are spliced into the held design, and the final
stage of release 1.1 checks it. The nets whose shapes changed are exactly the
218 touched nets. Two more rounds route again the touched nets whose new
wire slowed release 1.1's worst setup path: six beside its data nets and
clock leaf, a track or more away from the nets of the paths with the least
slack, and six whose new M4 wire ran under the M6 trunk of its launch clock,
0.5 um clear of it.

The mapping differs from release 1.2's in a few cells, each for a cause that a
route showed (run record Release 1.2.1: change on V1 to M4): the XOR2 of group
6's second adder is that of spare group engine_13, the AO22 of engine_0 takes
each input on both pins of its pair, twelve spare buffers repeat the outputs
of the group registers, and the scan links, clock leaves and scan enables of
the new flops are chosen for short branches. The configuration
``signoff/tiznit_nlc_1_2_1.toml`` keeps what release 1.2's keeps and holds the
masks V4 to M9 with ``[frozen] layers``.

Spare cells
-----------

Release 1.2.1 uses 96 of the 440 spare cells (11 flops, 85 gates and buffers)
and leaves 344.

Views
-----

``make signoff`` builds the views of release 1.2.1 into ``build/masks/views/``
and reads them back. The LEF, the pins and the base layers are those of
release 1.1. The integration notes give how to tell the mask sets of 1.2 and
1.2.1 apart and what changed in each view.

Known limitations
-----------------

- The setup slack at SS is +28.99 ps, 0.01 ps under the goal of release
  1.1's +29.0 ps, on release 1.1's worst path. The tap that group 3 needs on
  a side input of the path limits it (run record Release 1.2.1: change on V1
  to M4). The sign-off
  leaves the goal open (``signoff/pending``), so release 1.2.1 is not signed
  off, and release 1.2 was then the newest signed-off release. The limits of the
  specification are all met.
- The frozen check of the sign-off counts M1 among the changed layers, since
  it compares each new V1 via with its pad; the mask data of M1 are
  unchanged.
- The limitations of release 1.2 below stand.

Release 1.2
===========

Release 1.2 adds two fields for software to release 1.1: a revision field in
ID bits [15:8], which reads ``0x12`` (release 1.2) where the earlier releases
read 0, and the sticky flag ``saturated`` in STATUS bit 2, which tells that an
update has limited an accumulator at either bound since the last read of
STATUS, as a loop that runs away does. It was made in the metal layers alone,
on the spare cells of release 1.1: no cell was added, removed, moved or
resized. The README names the commit of the release and its sign-off run.

Sign-off
--------

Release 1.2 is commit ``fbfd7f7``. It was made in the metal layers alone, on
the spare cells of release 1.1 (runs 41 to 43, record Release 1.2: change on
the spare cells). A clean rebuild of the release commit gave SIGNOFF PASS for
release 1.2 (30 checks, both modes at SS, TT and FF), with its release run,
and again for releases 1.1 and 1.0 with their recorded figures (run 44).

Change
------

From this release on, ``rtl/``, ``model/``, ``tb/`` and the documents hold the
newest release, and ``releases/1.1.patch`` and ``releases/1.0.patch`` rebuild
the sources of the earlier releases on copies (``make sources-1.1``,
``sources-1.0``). ``make signoff`` builds release 1.0, the ECO of release 1.1
and the change of release 1.2 on it, in that order, from the committed files.
The change was reviewed before its RTL was written (design review, section
Saturation flag and revision field), which moved the setting of the flag one
edge after the limited write: the limit conditions of the 24 saturating adders
are taken into nine group registers beside the spare groups of the bank, and
the flag takes their OR one edge later. Both latencies stay as they were.

``metal/metal.mk`` synthesizes the 1.2 RTL with the settings of release 1.0,
finds the nets of the 1.1 layout that carry each new input, maps the new logic
onto 83 spare cells (11 flops, 72 gates in 19 groups), connects the spare flops
to leaves of the ``clk`` tree and into scan chain 0, and routes the 203 touched
nets (run record Release 1.2: change on the spare cells). The configuration
``signoff/tiznit_nlc_1_2.toml`` holds the locked limits, a frozen table
against release 1.1 that keeps the base layers, ports, pins, pin order, outline
and clock tree (the eleven used spare flops excepted) and the masks V7 to M9,
and, as goals, release 1.1's worst setup and hold slacks.

Spare cells
-----------

Release 1.2 used 83 of the 440 spare cells and left 357. Seven groups of the
bank's west column are left with their buffer and tie cells alone, and 33
spare flops remain. The integration notes list the groups that it used and
what the next release that changes the base layers should add to the spare
plan.

Views
-----

``make signoff`` builds the views of release 1.2 into ``build/metal/views/``,
with the same files and names as release 1.0's, and reads them back. The LEF,
the pins and the base layers are those of release 1.1. The integration notes
give what changed in the masks, the Liberty views and the netlist.

Known limitations
-----------------

- The change remakes twelve masks, V1 to V6 and M2 to M7, because the router
  loads every regular wire as movable and moved neighbours and the upper wire
  of touched nets. A comparison of wires and vias counts M1 as well, for the
  pads of the new V1 vias, but every pad lies inside M1 that was there and
  the mask data of M1 are unchanged (``make mask-xor``). Release 1.2.1 makes
  the same change on six masks.
- Every read of STATUS clears ``saturated``, so two readers of STATUS must
  share bit 2. An AXI reset at ``a1`` of a read of STATUS, or while its
  response waits, loses the limits that the read cleared.
- Software that compares ID or STATUS as whole words must change for this
  release (interface, section Registers).
- The testbench race of ``invert_error`` with a STEP write is a stream of
  updates across two writes eight edges apart, since the slave takes one
  access at a time.
- The items of release 1.1 below stand, but for the testbench gaps that it
  listed, which this release closed (the inverted loop at half rate, WINDOW 15,
  valids raised again before the handshake or with an AXI reset, the polarity
  racing STEP writes and a core reset, and the AXI reset with updates in
  flight checked against values of the bench's own).

Release 1.1
===========

Release 1.1 adds the error polarity to release 1.0: the field
``invert_error`` at bit 8 of CONTROL reverses the direction of every update,
so that an equalizer that delivers ``y - d`` is served without a change at
the chip's top. With the field at 0 the block behaves as release 1.0. It was
made as a functional engineering change on the routed layout of release 1.0,
which keeps every cell, pin, pin order, the outline and the clock trees of
release 1.0 in place and routes only the nets that it touches, and it designs
spare cells in for the next change. The README names the commit of the
release and its sign-off run.

Sign-off
--------

Release 1.1 is commit ``90de393``, made as a functional ECO on the routed
layout of release 1.0 (runs 36 to 40, records Release 1.1: polarity ECO and
Release 1.1).

Change
------

The RTL, the model and the testbench of release 1.1 were written as patches
on the sources of release 1.0. Since release 1.2 they are built from the newest
sources by ``releases/1.1.patch`` in ``build/eco/src/``, and those of release
1.0 from them by ``releases/1.0.patch`` in ``build/base/src/``. The polarity is taken with each grant and
inverts the granted error's sign as the increment is formed, and both
latencies stay as they were (6 cycles for a sample, 4 for an update). The
change was reviewed before its RTL was written (design review, section Error
polarity bit).

``eco/eco.mk`` synthesizes the 1.1 RTL with the settings of release 1.0 and
patches the routed database: 17 copied gates and 5 new scan flops, 6 gates
removed as dead logic, one cell of the worst paths changed to SLVT in place,
and 257 nets routed again (run record Release 1.1: polarity ECO). The
configuration ``signoff/tiznit_nlc_1_1.toml`` holds the specification's
locked limits, a frozen table against release 1.0 and, as goals, release
1.0's worst setup and hold slacks.

Spare cells
-----------

44 groups of ten spare cells (an inverter, a buffer, NAND2, NOR2, XOR2, a
multiplexer, an AND-OR, a scan flop and two tie cells) lie within 20 um of
every logic cell: 440 cells, 50.04 um2 of area (0.93% of the cells'), 0.4 uW
of leakage at SS, and no change of the power ratios. The integration notes
list the groups and the procedure of a change in metal alone.

Views
-----

``make signoff`` builds the views of release 1.1 into ``build/eco/views/``,
with the same files and names as release 1.0's, and reads them back. The LEF
and the pins are those of release 1.0. The integration notes give what
changed in the Liberty views of each corner and in the netlist.

Known limitations
-----------------

- The items of release 1.0 below stand, but that of the polarity of
  ``err_data``, which the field now serves, and that of the testbench, which
  now drives an AXI protocol error and checks STATUS at the first edge in
  reset.
- The guard that kept release 1.0's worst setup slack rests on the flow's
  extraction ranking the same paths worst as the sign-off's, which it did
  here; the two differ by about 3 ps in their figures.
- The testbench checks the polarity at the ports, not where inside the
  update lane it is applied. It runs the inverted loop in acquire and track
  from nominal coefficients at one set of gain errors, not at half rate, and
  it leaves out WINDOW 15, a dropped AXI valid raised again before the
  handshake or at the same edge as a reset, and a change of the field at the
  same time as a write to STEP_* or during a core reset.
- The leakage of the SRAMs at SS is an estimate, their typical figure scaled
  by the cells' ratio of SS to TT.
- The global-route overflow of release 1.0 was not measured again, since the
  ECO routes only the nets that it touches. Release 1.2 measured it on a copy
  of each layout: 7 tracks on 7 gcell edges for release 1.1.

Release 1.0
===========

Release 1.0 is the hard macro ``tiznit_nlc`` at four update lanes, routed,
with the views that the chip integrator receives. The README names the
commit of the release and the sign-off run that gave its figures, and the
integration notes describe how the views are used.

Sign-off
--------

Release 1.0 is commit ``fb0b459`` (runs 34 and 35, record Release 1.0).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Content
   * - RTL and model
     - ``rtl/`` (one module per file), ``model/`` (cycle-exact reference model), ``sim/`` (SRAM model)
   * - Testbench
     - ``tb/``, twelve self-checking runs against the model
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Flow
     - ``flow/`` (setup, floorplan, scan, power grid, placement, scan stitching, clock trees, routing, ECO, fill, reports, views), ``tools/`` (synthesis script and tool settings)
   * - Sign-off
     - ``signoff/`` (configuration, the specification's locked limits, the open item)
   * - Documents
     - specification, interface, design review, integration notes, this note
   * - Records
     - ``runs/``, with the table of runs and ``runs/signoff.csv``

Views
-----

``make views`` builds the views from the routed database into
``build/views/``, and ``make views-check`` reads them back against the
routed design and the kit. ``make signoff`` builds everything from a clean
checkout, runs the whole sign-off and the project's own checks, and reads the
views back.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - View
   * - ``tiznit_nlc.gds``
     - layout, with the SRAMs as empty cells of their LEF
   * - ``tiznit_nlc.lef``
     - abstract
   * - ``tiznit_nlc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one session per corner
   * - ``tiznit_nlc.v``
     - routed netlist
   * - ``tiznit_nlc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics
   * - ``tiznit_nlc.sdc``
     - constraints of mode ``func`` as the layout holds them

Known limitations
-----------------

- Global routing ends 7 gcell edges one track over the derated capacity at
  the east edge of the SRAM group. Detailed routing is clean. The item stays
  in ``signoff/pending`` (run record Global-route overflow, third attempt).
- The SRAMs have a typical-only timing view. Paths and power that involve
  them, and the IR drop, which takes 2 mW per macro from the specification,
  are estimates.
- The polarity of ``err_data`` (the decision minus the equalizer's input)
  must be confirmed with the equalizer.
- The ASAP7 kit has no LVS deck. The sign-off traced the GDS's metal to the
  cells' pins and extracted no device, and the SRAMs are black boxes.
- The kit has no antenna rules, so antennas were not judged.
- The testbench does not drive an AXI protocol error (valids dropped before
  the handshake) and does not check the STATUS toggle bits at the first edge
  in reset.
- The placed design has 36,207 cells against the plan's estimate of about
  48,000, since no legal number of update lanes comes nearer.
