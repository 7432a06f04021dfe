===================================
Release 1.2.1: change on V1 to M4
===================================

Release 1.2 changed wires and vias on M1 to M7 and V1 to V6 and routed 405
nets again for the 203 that its change touches, because the detailed router
loads every regular wire as movable and moved about 200 untouched neighbours
and the upper wire of touched nets. Release 1.2.1 makes the same change again
from the routed database of release 1.1, with every wire that the change does
not touch held, so that only V1 to M4 change. ``make signoff`` builds it with
the stages of ``metal/masks.mk`` (runs 45 to 60 of the table). Runs 45 to 49
made the change in two rounds and left the setup goal open by 0.13 ps; runs
50 to 60 traced that loss to the new nets that cause it and routed them again
in a third and a fourth round, which leave it open by 0.01 ps.

How the wires are held
======================

The patch stage applies the mapping of release 1.2 to ``build/eco/pnr/final.odb``
but removes no wire (``METAL_HOLD``), and writes the design as DEF with the
pins that each net lost and gained. ``metal/held_routes.py prune`` then takes
off, from each net that lost pins, the pieces of wire that led only to them:
wires are cut where other wire meets them, and pieces and vias with an end
that meets nothing and no kept pin go until none is left. The pruned pieces
lie on M2 to M4 and V1 to V3 for all 46 such nets that have wire.

``metal/hold.tcl`` reads that DEF in a session of its own and turns every
untouched net into special wiring, shape by shape, since the router moves
regular wire of other nets, also fixed wire and wire under dont_touch, but
never special wiring. The touched nets keep their regular wire, which the
router loads as it is and joins the new pins to. They are routed in two
rounds, and ``held_routes.py splice`` puts each round's routes into the held
design:

- the 174 touched nets that lie on M4 and below, with the router's top layer
  at M4, so that no new wire can leave M4;
- the 44 nets with wire above M4 (taps on nets of the coefficient bank, clock
  leaves and the scan enable tree), with the router's top layer at M7, since
  the router routes anew any net with wire above its top layer, and with
  a layer range of M2 to M4 set on these nets for their new wire. Around their new
  pins, within 15 um, vias from M4 to M5 are barred by obstructions on V4 that
  leave room round every via that is there already.

``metal/join.tcl`` reads the spliced DEF into a database for the final stage
of release 1.1 (``eco/finish.tcl``), whose checker found no router violation.

Tries
=====

Each try was judged by ``metal/layers.py`` (nets whose shapes changed, by
layer, against release 1.1) and by the sign-off's ``frozen``, ``slack`` and
``electrical`` checks.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Try
     - Result
     - Next
   * - untouched nets special, touched nets regular, guides on M2 to M4, the
       router up to M7 (run 45)
     - no untouched net moved; 65 touched nets gained wire on M5 and 6 on M7,
       3 router violations
     - keep new wire to M2 to M4
   * - router top layer M4
     - nets with wire above M4 routed anew: ``net198`` lost its wire up to M7
     - dropped
   * - a layer range of M2 to M4 set on the touched nets
     - 4 nets over M4: two joined their own M5 and M6 wire through new vias,
       two new nets jogged through M5
     - hold the upper wire apart
   * - a touched net's wire above M4 as special wiring of the net, router top
       M4
     - the router does not count special wiring as joining a net: it routed
       the lower pieces of each such net together again, 215 violations (min
       area at the old V4 sites)
     - dropped
   * - a net cut down to its new pins and an anchor pin on its own wire
     - the pins left open met the held wire (2,720 violations); an anchor on
       a holder net of the wire has no way in
     - dropped
   * - two rounds as above (run 46)
     - only V1 to M4 change, but the output of the XOR2 of spare group
       engine_12 has no access under three held wires, and B1 of the AO22 of
       engine_0 shares its only free track with the tie on B2 (3 violations);
       after the mapping changes below, 0 violations, but setup +8.5 ps, hold
       +7.2 ps and 6 slew violations at SS
     - mapping for short branches
   * - spare buffers repeat the group registers' outputs every 30 um; scan
       links, clock leaves and the scan enable chosen for short branches and
       by slack (run 47)
     - frozen and electrical pass, setup +28.85 ps, hold +8.8 ps
     - keep new wire off the worst paths
   * - new wire a track away from the nets (and their clock nets) of the paths
       within 5 ps of the worst, in both rounds (run 48)
     - setup +28.98 ps, but the router moved the upper wire of three
       coefficient-bank nets in the second round (V4 to M6). The clearance
       covers 62 nets, the nets of those paths and their clock nets
     - dropped
   * - the same clearance in the first round only (run 49)
     - frozen and electrical pass, setup +28.87 ps, hold +8.8 ps
     - kept

The setup loss at its cause
===========================

Run 49 left the worst setup path of release 1.1 (``increment_valid`` of
update lane 2 to bit 23 of the accumulator of sub-ADC 6, term 1) at +28.87 ps
at SS against +29.03 ps, and no other path lay within a picosecond of the goal
of +29.0 ps. ``make mask-aggressors`` times that path in both layouts from the
parasitics that the sign-off extracted (``metal/paths.tcl``, whose timer reads
both layouts 0.22 ps under the sign-off's, so that it lists every path under
+30.0 ps by its own reading) and compares, net by net, the capacitance that
the extraction gives each net of the path, each side input of its cells and
each of its clock nets (``metal/aggressors.py``). For every new coupling it
names the touched net and where its new wire lies: beside the victim on one
layer (length and spacing in tracks) or across it on the layer above or below.
Its table for run 49, shortened to the rows that moved the path:

.. list-table:: Aggressors of the worst setup path, run 49 against release 1.1
   :header-rows: 1
   :widths: 14 30 10 46

   * - Part of path
     - Net
     - Delay, ps
     - Added capacitance and its source
   * - launch clock
     - ``clknet_leaf_0_clk``
     - +0.029
     - +0.046 fF of ground capacitance: 22 um of new M4 wire of seven nets
       under its M6 wire (``metal_rdata_9`` 5.5 um, ``metal_group_8_state_n``
       5.1 um, ``metal_rdata_9_inverted`` 4.5 um, ``metal_group_6_state_n``
       4.0 um, ``net2475`` 2.8 um, two more 0.5 um each)
   * - launch clock
     - ``clknet_leaf_13_clk``, ``clknet_4_8__f_clk``
     - +0.018
     - none of their own: the slower slew from ``clknet_leaf_0_clk``
   * - data
     - ``_04425_`` (carry out of ``_12834_``)
     - +0.085
     - +0.011 fF from the new branch of ``clknet_leaf_67_clk`` (the clock
       leaf of a new flop), M3 0.11 um on the next track
   * - data
     - ``_04290_``
     - +0.010
     - +0.007 fF from ``clknet_leaf_67_clk``
   * - data
     - ``_04439_``
     - +0.017
     - +0.002 fF from ``metal_group_0_state_n_1`` at a pin, M2 0.04 um
   * - data
     - ``_04443_``
     - +0.035
     - the slew of side input A1 of ``_12849_`` (net ``_04318_``) grows from
       70.4 to 74.2 ps: 0.5 fF more, of it the pin and branch of
       ``spare_engine_6_nand2`` that taps the net for group 3, and
       ``metal_group_1_state_n`` (+0.11 fF, M3 0.72 um on the next track) and
       ``clknet_leaf_67_clk`` (+0.07 fF, M3 at 2 to 3 tracks)
   * - side inputs
     - ``_04289_``, ``net2423``, ``net1827``
     - (slew)
     - +0.45 and +0.26 fF from ``metal_group_3_state_n`` and
       ``clknet_leaf_67_clk`` (M4 4.2 and 2.4 um on the next track),
       +0.20 fF from ``metal_group_1_state_n`` and +0.17 fF from
       ``metal_group_0_state_n_1_2`` (M3 on the next track)
   * - capture clock
     - ``clknet_0_u_coefficient_bank__00011_``
     - +0.044
     - +0.13 fF from ``metal_group_3_state_n`` and +0.05 fF from
       ``clknet_leaf_67_clk`` (M4 1.0 and 0.5 um on the next track); a later
       capture gives this path time

The data path lost 0.20 ps, the launch clock 0.05 ps, and the later capture
clock and a shorter setup time gave 0.08 ps back. Within the data path the
stages lose time both to coupling on their own nets and to slower slews at
side inputs, since the timer carries the worst slew of a pin's arcs on.

The third round (``MASK_MOVE`` of ``metal/masks.mk``) takes the touched nets
that couple to the path's data nets and its clock leaf off their new wire
(their entry of ``1_pruned.def``), holds every other net, and routes them
again with the clearance of the first round: new wire keeps a track away from
the M2 to M4 wires of the nets of the paths within 5 ps of the worst and of
their clock nets. The route takes seconds and moves no wire above M4.

.. list-table:: Tries of the third round (the sign-off's slack and goals alone, but run 54)
   :header-rows: 1
   :widths: 8 46 22 24

   * - Run
     - Nets routed again, clearance around
     - Setup at SS, hold at FF
     - Result
   * - 50
     - seven: ``clknet_leaf_67_clk``, ``metal_group_3_state_n``,
       ``metal_group_0_state_n_1``, ``metal_rdata_9_inverted``,
       ``u_coefficient_bank._03116_``, ``_03119_`` and ``_04311_``; the nets
       of the paths within 5 ps
     - +28.95, +7.6 ps
     - ``_04425_`` loses 0.019 ps in place of 0.085
   * - 51
     - twelve: the seven, the three other group state nets and the taps
       ``_07210_`` and ``_07214_``; the same nets and the other nets on every
       cell of those paths (187 nets)
     - \-
     - ``_07214_``, which has wire up to M7, had its upper wire moved (V4 to
       M7): dropped
   * - 52
     - eleven, without ``_07214_``; as run 51
     - +28.92, +7.6 ps
     - ``metal_group_1_state_n`` moved onto ``net2425`` at a pin and the
       capture clock lost coupling: dropped
   * - 53
     - the seven; as run 51
     - +28.90, +8.1 ps
     - dropped
   * - 54
     - the layout of run 50, whole sign-off run (below)
     - +28.95, +7.6 ps
     - recorded, goal open by 0.05 ps

The launch clock was what run 50 left most of. Timed against release 1.1,
``clknet_leaf_0_clk`` still carried 0.045 fF more ground capacitance, and the
first version of the table, which looked for new wire on the same layer and
the next, found none near it. Extracting both layouts again with OpenROAD,
the extractor of the sign-off, and node coordinates put the increase at the nodes of
three M6 segments of that net (at y = 85.4, 95.9 and 112.1 um), and with the
wire of every touched net removed from both layouts the net's capacitance
came out the same in both (19.205 fF). (The layout tool's own extractor gave
the net only 0.008 fF more and refuses a layout with open nets, so OpenROAD
stood in for these two extractions.) New M4 wire runs parallel under those
M6 segments, within 0.35 um of their centre lines, and the extraction counts
wire two layers down as ground for the upper wire through the gaps of M5.
The table now lists such runs too (within 0.5 um), and for run 49 it names
the nets in the first row above.

A fourth round (``MASK_MOVE_UNDER``) routes the six that the node
coordinates showed, all of them on M4 and below (the table's wider window
adds ``metal_group_0_state_n_1_2_3``, 0.5 um under M6, which stays),
again with the router kept to M4 and new M4 and M3 wire kept 0.5 um clear of
the M6 and M5 wire of the same nets of the paths with the least slack
(``HOLD_CLEAR_BELOW`` of ``metal/hold.tcl``).

.. list-table:: Tries of the fourth round, on the third round of run 50 (the sign-off's slack alone)
   :header-rows: 1
   :widths: 8 46 22 24

   * - Run
     - Nets routed again, clearance around
     - Setup at SS, hold at FF
     - Result
   * - 55
     - the six; the nets of the paths within 5 ps, and 0.5 um under their
       M5 and M6 wire
     - +28.99, +8.7 ps
     - the launch clock loses 0.010 ps in place of 0.051
   * - 56
     - the six and ``metal_group_1_state_n``; as run 55, and the side inputs
       of the worst path (119 nets)
     - +28.99, +8.7 ps
     - ``_04443_`` gains 0.001 ps only: dropped for run 55
   * - 57
     - as run 56, with ``metal_group_3_state_n``, ``metal_group_2_state_n``
       and ``metal_group_0_state_n_1_2``
     - +28.91, +8.2 ps
     - the capture clock lost its coupling and ``_04290_`` and ``_04421_``
       lost more: dropped
   * - 58
     - the third round with ``_04318_``, and with ``_07214_``, ``_04189_``,
       ``_04190_`` and ``_04419_`` among the nets kept clear, each followed by
       run 56's fourth round
     - +28.99 and +28.98 ps
     - no gain: dropped
   * - 59
     - the third round of run 50 without ``metal_rdata_9_inverted``, which
       moves to the fourth round as in run 55
     - +28.99, +8.7 ps
     - kept (``metal/masks.mk``); the same DEF from ``make mask-layout``

After the fourth round the path loses 0.04 ps to release 1.1 by the table
(``make mask-aggressors`` on run 60, which gives 0.046 ps by the timer of
``metal/paths.tcl``):

- 0.035 ps at ``_04443_``, from the tap of ``_04318_``: the slew at side
  input A1 of ``_12849_`` grows from 70.4 to 74.2 ps with the pin of
  ``spare_engine_6_nand2``, 0.27 fF of ground capacitance from its branch and
  0.23 fF of coupling (0.11 fF of it from ``metal_group_1_state_n`` and
  0.07 fF from ``clknet_leaf_67_clk``; moving the first away in run 56
  gained 0.001 ps). The mapping finds no other net that carries this input
  of group 3's first adder, so the pin and its branch are load that the
  function needs. By their share of the added capacitance (1.2 of 1.4 fF)
  they cost about 0.03 ps, which alone takes release 1.1's +29.03 ps to
  about +29.00 ps; no route of the other nets can then reach the goal with
  a margin.
- 0.01 ps on the launch clock, and 0.01 to 0.02 ps on each of five adder
  stages from slews at side inputs and 0.002 to 0.005 fF of coupling at
  pins, which the later capture (0.047 ps) and the shorter setup time
  (0.035 ps) make good.

Moving more nets, or keeping new wire off the side inputs too, moved the
coupling onto other nets of the same cluster of adders, within a few microns
of the spare group engine_6 and of ``clknet_leaf_67_clk``'s new branch, or
took away the capture clock's coupling; none of those tries gained.

The hold slack at FF of runs 50 to 54 fell from +8.8 to +7.6 ps without a
hold path changing: the input delay of the west ports refers to the clock pin
of the register whose arrival is nearest the mean, and with arrivals 0.1 ps
apart another register was chosen, 1.2 ps earlier at FF. From run 55 on it is
+8.7 ps again.

Mapping and taps
================

The function and the netlist of release 1.2 stay as they are. The mapping
differs where a route showed a cause, and each difference is a setting of
``metal/masks.mk`` or a rule of the patch stage in ``METAL_HOLD``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change against release 1.2
     - Why
   * - the XOR2 of group 6's second adder is ``spare_engine_13_xor2``, not
       ``spare_engine_12_xor2``
     - the output pin of the XOR2 of engine_12 lies under three held M2
       wires, whose line ends leave no legal via (``MASK_AVOID``)
   * - A2 and B2 of ``spare_engine_0_mux2`` join A1 and B1 instead of the tie
     - B1 and the tie on B2 share the one free M2 track over both pins, and
       their line ends face each other. The cell's OR is unchanged
       (``MASK_JOIN_PAIRS``); the first fix, the AO22 of engine_1 16 um
       away, left the path into group register 0 at +8.5 ps
   * - 12 spare buffers repeat the outputs of group registers 0 to 5 and 8
       (``MASK_REPEAT_UM`` = 30)
     - those outputs run up to 100 um to the flag's OR; on M3 and M4 a spare
       flop's QN reached 0.34 ns of slew (limit 0.32)
   * - the scan enable of each new flop comes from the nearest net of its
       tree, not from the link's neighbour
     - the neighbour's enable net ``net159`` has wire up to M6, and routing
       its branch moved part of it
   * - scan links whose driver's setup slack, less 1.5 ps per um of branch,
       falls under 35 ps are passed over (spare flops of engine_2, 4, 6 and 8
       moved to other links)
     - the link of engine_2's flop hung a 30 um branch on the QN of
       ``error_data[1]``, which cost that path 13 ps (21.7 ps at sign-off)
   * - clock leaves are judged on hold at both corners, with the scan inputs
       timed, and must keep 15 ps; ``spare_engine_8_flop`` takes
       ``clknet_leaf_57_clk`` instead of ``clknet_leaf_38_clk``
     - its 22 um branch on leaf 38 delayed the capture of
       ``u_delay_line.word_valid[0]``, the worst hold path of release 1.1,
       to +7.2 ps

Per layer
=========

Nets whose shapes changed against release 1.1, compared by geometry
(``metal/layers.py``: a wire cut at a new junction counts as unchanged, and a
via counts on its cut layer and on both of its metals):

======= =========== =============
Layer   Release 1.2 Release 1.2.1
======= =========== =============
M1      218         200
V1      218         200
M2      343         218
V2      337         216
M3      362         216
V3      274         132
M4      293         132
V4      188         0
M5      202         0
V5      132         0
M6      139         0
V6      81          0
M7      81          0
V7..M9  0           0
total   405         218
======= =========== =============

M1 counts here by the pads of the new V1 vias on the spare cells' pins; no
M1 wire was drawn. The sign-off's ``[frozen] layers`` compares wires and vias
in the same way and counts M1 too. The nets rerouted equal the nets touched:
218 of 218 (``nets_rerouted`` of the frozen check), against 405 for 203
touched in release 1.2. The change touches 15 nets more than release 1.2's
because of the 12 repeater nets and the other scan and enable nets.

Masks
=====

A mask is remade when the merged geometry of its layer changes, and a via's
pad that lies inside the M1 pin that it lands on leaves the M1 mask as it
was. ``metal/mask_xor.py`` reads the GDS of release 1.1 and of the later
release with KLayout, merges each layer's shapes (drawn and pin purposes
together, labels left out) and takes their exclusive or (``make mask-xor``,
reports ``build/metal/pnr/reports/mask_xor.txt`` and
``build/masks/pnr/reports/mask_xor.txt`` with the box of every differing
shape). The front-end layers, V0, V7 to V9, M8 and M9 differ in neither
release:

======= ====================== ======================
Mask    Release 1.2            Release 1.2.1
        (shapes, um2)          (shapes, um2)
======= ====================== ======================
M1      0                      0
V1      544, 0.176             327, 0.106
M2      1,060, 7.17            657, 4.13
V2      1,490, 0.483           894, 0.290
M3      1,203, 12.82           866, 18.51
V3      1,047, 0.452           848, 0.366
M4      814, 23.42             417, 20.85
V4      629, 0.362             0
M5      529, 13.76             0
V5      429, 0.330             0
M6      336, 17.92             0
V6      289, 0.296             0
M7      144, 16.71             0
masks   12                     6
======= ====================== ======================

Release 1.2.1 changes six masks, V1, M2, V2, M3, V3 and M4, which is the
target; release 1.2 changes twelve. Every new V1 pad of both releases lies
inside the M1 of the pin below it, so no via had to be placed anew. The
frozen check's count of seven layers for release 1.2.1 (thirteen for release
1.2) includes M1 because it compares the via with its pad, not the merged
mask. ``make mask-xor-selftest`` moves one M4 shape of release 1.1's top cell
by 0.5 um in a copy of its GDS: the comparison reports M4 alone, with two
differing shapes of 0.108 um2 together.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of run 50 (run 54)
and again on that of run 59 (run 60), and wrote the figures to
``runs/signoff.csv``. Run 60 gave ``SIGNOFF OPEN tiznit_nlc-1.2.1 (not signed
off): 28 passed; open: goals``:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 44 s
   PASS  slack        36 of 36 items passed, 62 s
   OPEN  goals        7 of 8 items passed, 0 s
         fail setup_slack_ns: 0.028988 (at least 0.029)

The goal stays listed in ``signoff/pending`` with +28.99 ps and what limits
it. Release 1.2 remains the newest signed-off release.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Release 1.1
     - Release 1.2
     - 1.2.1, run 49
     - 1.2.1, run 54
     - 1.2.1, run 60
   * - setup slack at SS, hold slack at FF
     - +29.03, +7.6 ps
     - +30.2, +7.8 ps
     - +28.87, +8.8 ps
     - +28.95, +7.6 ps
     - +28.99, +8.7 ps
   * - idle and half-rate power
     - 11.6%, 58.8%
     - 11.8%, 58.8%
     - 11.8%, 58.8%
     - 11.8%, 58.8%
     - 11.8%, 58.8%
   * - flops behind clock gates
     - 96.9%
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7% (5,413 of 5,595)
   * - leakage at SS (SRAMs estimated)
     - 4.642 mW
     - 4.646 mW
     - 4.647 mW
     - 4.646 mW
     - 4.646 mW
   * - worst clock slew at SS
     - 54.9 ps
     - 55.0 ps
     - 54.9 ps
     - 54.9 ps
     - 54.9 ps
   * - global-route overflow on a copy
     - 7 tracks on 7 edges
     - 6 on 6
     - 8 on 8
     - 8 on 8
     - 8 on 8
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - nets rerouted, touched
     - \-
     - 405, 203
     - 218, 218
     - 218, 218
     - 218, 218
   * - masks remade (mask data)
     - \-
     - 12
     - 6
     - 6
     - 6
   * - spare cells used, left
     - 0, 440
     - 83, 357
     - 96, 344
     - 96, 344
     - 96, 344

The project's own checks passed on the layout of run 60: scan shift through
all ten chains (5,595 flops, longest 611), reset X on the RTL and the
netlist, power ratios, gated share, SLVT share (4.9%), the clock trees at SS,
TT and FF in both modes (insertion 200.4 and 213.0 ps at SS, means 12.7 ps
apart), leakage and the read-back of the views, whose interface figures are
those of run 49.

Release runs
============

Commit ``25aaa89``, whose layout comes from the flow of ``44c435b``, was built
in a fresh clone beside the locked limits, with an empty ``build/`` and an
empty home folder, where these ran one after another on 8 threads:

#. ``make signoff``: synthesis and layout of release 1.0, the ECO of release
   1.1, the change of release 1.2.1 in four rounds, its views, the whole
   sign-off run, the project's own checks and the read-back of the views, in
   14 minutes. ``SIGNOFF OPEN tiznit_nlc-1.2.1 (not signed off): 29 passed;
   open: goals``, with the lock and record checks passing and the setup goal
   open at 0.028988; every own check passed (scan, reset X on RTL and
   netlist, power, gated share, SLVT share, clock trees at SS, TT and FF in
   both modes, leakage, views read-back);
#. ``signoff run signoff/tiznit_nlc_1_2_1.toml --release``: ``SIGNOFF FAIL
   tiznit_nlc-1.2.1 (not signed off): 29 passed; failed: goals``, since the
   release bars fail an open item;
#. ``make signoff RELEASE=1.2``: ``SIGNOFF PASS tiznit_nlc-1.2: 30 passed``,
   record check 20 of 20, every own check passed;
#. ``make signoff RELEASE=1.1``: ``SIGNOFF PASS tiznit_nlc-1.1: 30 passed``,
   record check 20 of 20, every own check passed;
#. ``make signoff RELEASE=1.0``: ``SIGNOFF PASS tiznit_nlc: 29 passed``,
   record check 20 of 20, every own check passed;
#. ``make mask-xor-selftest`` passed, and ``make mask-aggressors`` gave the
   table of run 60.

The routed DEF files of all four releases came out equal to the last byte to
those of the working tree. A fresh clone of commit ``02da9ee`` (the layout of
run 54) had given the same verdicts with +28.95 ps. The landing checks
(``.ci/run``) passed in another fresh clone of ``25aaa89``: 13 steps, none
failed.

Not done
========

- The setup goal stays open by 0.01 ps, for the causes above. The held
  session routes without timing, since it reads no Liberty, so each try was
  judged by a sign-off run after it.
- Taps were not moved to nets whose wire near the spare group lies on M2 to
  M4 where a function has several nets: a try that preferred such nets moved
  the routes of the second round and made three coefficient-bank nets change
  V4 to M6, and was dropped.
