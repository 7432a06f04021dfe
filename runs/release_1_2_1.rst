===================================
Release 1.2.1: change on V1 to M4
===================================

Release 1.2 changed shapes on thirteen masks, M1 to M7 and V1 to V6, and
routed 405 nets again for the 203 that its change touches, because the
detailed router loads every regular wire as movable and moved about 200
untouched neighbours and the upper wire of touched nets. Release 1.2.1 makes
the same change again from the routed database of release 1.1, with every
wire that the change does not touch held, so that only M1 to M4 and V1 to V3
change. ``make signoff`` builds it with the stages of ``metal/masks.mk``
(runs 45 to 49 of the table).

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

M1 changes only by the pads of the new V1 vias on the spare cells' pins; no
M1 wire was drawn. Release 1.2 also changed M1 that way, which its record had
counted as unchanged because it compared wires alone. Release 1.2.1 changes
seven masks (M1, V1, M2, V2, M3, V3, M4) against thirteen, and the sign-off
holds V4 to M9 with ``[frozen] layers``. The nets rerouted equal the nets
touched: 218 of 218 (``nets_rerouted`` of the frozen check), against 405 for
203 touched in release 1.2. The change touches 15 nets more than release 1.2's
because of the 12 repeater nets and the other scan and enable nets.

Sign-off
========

``make signoff`` (run 49) gave ``SIGNOFF FAIL tiznit_nlc-1.2.1: 28 passed;
failed: record; open: goals``. The record check failed only because
``runs/signoff.csv`` had no row for the new configuration yet; the row was
then written with ``--record``. The one open item:

.. code-block:: text

   OPEN  goals        7 of 8 items passed
         fail setup_slack_ns: 0.028868 (at least 0.029)

The worst path is release 1.1's (``increment_valid`` of update lane 2 to bit
23 of the accumulator of sub-ADC 6, term 1). Against release 1.1 its launch
clock and data nets gained about 0.1 fF of coupling from the new wires, for
0.13 ps; release 1.2 had passed it because its capture clock came 1.3 ps later.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.2.1
   * - setup slack at SS, hold slack at FF
     - +29.0, +7.6 ps
     - +30.2, +7.8 ps
     - +28.87, +8.8 ps
   * - idle and half-rate power
     - 11.6%, 58.8%
     - 11.8%, 58.8%
     - 11.8%, 58.8%
   * - flops behind clock gates
     - 96.9%
     - 96.7%
     - 96.7% (5,413 of 5,595)
   * - worst clock slew at SS
     - 54.9 ps
     - 55.0 ps
     - 54.9 ps
   * - global-route overflow on a copy
     - 7 tracks on 7 edges
     - 6 on 6
     - 8 on 8
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - spare cells used, left
     - 0, 440
     - 83, 357
     - 96, 344
   * - scan chain 0
     - 600
     - 611
     - 611

The project's own checks passed on the layout: scan shift through all ten
chains (5,595 flops, longest 611), reset X on the RTL and the netlist, power
ratios, gated share, SLVT share (4.9%), the clock trees at SS, TT and FF in
both modes, leakage and the read-back of the views.

Not done
========

- The setup goal stays open by 0.13 ps. Clearance around the worst paths in
  the round of the nets with wire above M4 reached +28.98 ps but moved the
  upper wire of three nets, and the router runs without timing in the held
  session, since the session reads no Liberty.
- Taps were not moved to nets whose wire near the spare group lies on M2 to
  M4 where a function has several nets: a try that preferred such nets moved
  the routes of the second round and made the same three nets change V4 to
  M6, and was dropped.
