=======================================
Release 1.2: change on the spare cells
=======================================

Release 1.2 adds the revision field of ID and the sticky flag ``saturated``
of STATUS (specification, sections Saturation flag and Release 1.2) to the
routed database of release 1.1, in the metal layers alone, on the spare cells
that release 1.1 holds. ``make signoff`` builds release 1.0, the ECO of
release 1.1 and then the stages of ``metal/metal.mk`` on
``build/eco/pnr/final.odb``, and signs off the result with
``signoff/tiznit_nlc_1_2.toml``.

Comparison and mapping
======================

The 1.2 RTL was synthesized with the settings of release 1.0 (32,696 cells,
5,595 flops) and compared with the routed netlist of release 1.1 register input
by register input, by simulation of both netlists on the same patterns
(``metal/map.py``, report ``build/metal/pnr/reports/map.rpt``):

.. code-block:: text

   registers added: 11
     u_axi_regs.read_phase, u_axi_regs.saturated,
     u_coefficient_bank.limit_groups[0..8]
   inputs changed: 3
     u_axi_regs.s_axi_rdata[2], [9], [12] (D)

Synthesis splits each adder's limit condition into a limit at the upper and
one at the lower bound, on nets of their own, so the OR of a group register is
made from the two nets of each of its adders. With random patterns an
accumulator lies next to a bound about once in a thousand, and the first
mapping took, for three groups, nets that matched a rare half on the patterns
but not in function. The sign-off's equivalence check found them (groups 3, 5
and 7 and the flag had no partner). The comparison now holds the
accumulators next to either bound in two thirds of the patterns, and pairs the
halves of one adder by place, since the halves of two adders can look
disjoint on the patterns and still meet, which an XOR2 would get wrong.

Each group's OR takes the cells of one spare group of the bank's west
column: the adder whose limit comes latest takes the NAND2 on its two
inverted halves and passes three cells (NAND2, NOR2, inverter), the next
takes the XOR2 and the third the AO21, joined by the AO22. One group has an
adder whose halves exist in opposite polarities only, so its XOR2 gives the
inverse of the limit and the join is an AND of inverses (NOR2, AO22 as an AND,
inverter). The flag's OR of the nine groups, its set-wins hold and reset, the
read phase, the clear at ``a1`` and the read-data additions take the nearest
free cells. In all 83 spare cells were used, 11 flops and 72 gates, in 19 of
the 44 groups:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Function
     - Spare cells
     - Taps
   * - group registers 0 to 8
     - the flops of ``engine_0`` to ``engine_16`` (even), six gates of each of
       these groups for groups 0 to 5 and 7, four for group 6, one for group 8
     - the upper and lower limit nets of the group's adders
   * - OR of the groups
     - NAND2 of ``engine_9`` to ``engine_17`` (odd), NOR2 of ``engine_11``,
       ``engine_13`` and ``engine_15``, two inverters (10 cells)
     - the group registers' outputs
   * - ``saturated``
     - flop and AO22 of ``engine_13``, NOR2 of ``engine_17``
     - ``core_reset`` inverted, the clear
   * - read phase and clear
     - flop, NOR2 and NAND2 of ``axi_0``, NAND2, NOR2 and inverter of
       ``axi_1``, NOR2 of ``lane7_1``
     - ``read_pending``, ``core_reset``, the access register
   * - ID bits 9 and 12, STATUS bit 2
     - AO21 of ``axi_1``; inverter, NOR2 and AO22 of ``axi_2``; NAND2 and
       inverter of ``open_3``; inverter of ``engine_17`` (7 cells)
     - the old inputs of ``s_axi_rdata[2]``, ``[9]`` and ``[12]``, the access
       register, ``axi_rst_n``

Of the nets that carry one function, the patch taps the least critical within
15 um of the cell: its setup slack less 8 ps over the drive strength of its
driver, the delay that a tap adds at SS. A latest limit is taken before its
inverter where that is the only net of the needed polarity; the tap on the
limits of lane 3, term 2 (the worst group) cost that path 3.7 ps in the
flow, and it stays 0.9 ps above release 1.1's worst slack at sign-off.

Some lines of the patch's report (``build/metal/pnr/reports/metal.rpt``), with
the slack in ps less the tap's cost, the distance from the spare cell and the
number of nets that carry the function:

.. code-block:: text

   spare_engine_10_nand2  u_coefficient_bank._02353_   29.9   0.43   1
   spare_engine_10_nand2  u_coefficient_bank._02360_   20.1   0.92   1
   spare_engine_8_xor2    net1636                      92.6   2.97   2
   spare_engine_13_mux2   net1485                     398.0   0.00 124
   spare_axi_1_ao21       net3710                     343.8  13.04   1

The first two are the limits of lane 3, term 2, which have one net each; the
flag's reset term had 124 nets to choose from, and the buffered branch beside
the cell was taken.

Clocks and scan
===============

A leaf of the ``clk`` tree that feeds clock gates arrives about 90 ps before
the flops' clocks, which the first try gave away from the group registers'
cycle (-100 ps). No leaf that clocks flops directly lies in the bank; the
nearest are those of the east port registers, 12 to 27 um away. A new sink
makes its leaf's edge later, so a leaf whose flops launch paths with less
than 35 ps of setup slack (in the flow) or capture paths with less than 12 ps
of hold slack was left alone, and no leaf took more than two new sinks. A try
that put two group registers on ``clknet_leaf_56_clk``, which launches the
accumulator paths, cut the worst setup slack of the flow from +26.9 to +10.0
ps, and one on two leaves of the delay-line channel cut hold to +2.9 ps.

Each new flop joins the chain of its leaf at the nearest link whose scan
input comes straight from a flop on the same leaf, so that the shift path
sees no skew. All eleven went into chain 0 (600 to 611 flops).

Routing and masks
=================

The touched nets were routed globally on M2 to M4, and the detailed router
kept every layer, since it routes anew any net with wire above its top layer
(5,127 nets in the one try with a top layer of M4). The router routes a touched
net as a whole, and existing nets that gained a pin had wire up to M7, so
their upper wires changed, and the router moved about 200 neighbours as well
(405 nets rerouted at sign-off against 203 touched). Shapes changed on these
layers (``build/metal/pnr/reports/layers.txt``):

.. code-block:: text

   layer  nets whose shapes changed
   V1 218   M2 336   V2 337   M3 362   V3 274   M4 293
   V4 188   M5 202   V5 132   M6 139   V6 81    M7 81
   unchanged: M1 V7 V8 M8 M9

So the change costs twelve masks, V1 to M7. The sign-off holds V7, M8, V8 and
M9 with ``[frozen] layers`` and the cells with ``base_layers``. Keeping the
upper masks would need the untouched nets held as fixed shapes and the tapped
nets given a branch instead of a new route, which this flow does not do.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup slack at SS (sign-off)
     - +30.2 ps
     - +29.0 ps
   * - hold slack at FF (sign-off)
     - +7.8 ps
     - +7.6 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 462, 6, 1, 0
   * - nets rerouted (sign-off)
     - 405
     - 257
   * - placed cells, cell area
     - 36,663, 5,450.4 um2, unchanged
     - 36,663, 5,450.4 um2
   * - flops, gated share
     - 5,595, 96.7%
     - 5,584, 96.9%
   * - SLVT share
     - 4.9%
     - 4.9%
   * - idle and half-rate power of the cells
     - 11.8% and 58.8% of full load
     - 11.6% and 58.8%
   * - power at TT, SRAMs estimated
     - 54.0 mW
     - 54.0 mW
   * - leakage at SS, SRAMs estimated
     - 4.646 mW (cells 0.321 mW)
     - 4.642 mW (cells 0.320 mW)
   * - worst clock slew at SS
     - 55.0 ps
     - 54.9 ps
   * - global-route overflow on a copy
     - 6 tracks on 6 gcell edges
     - 7 tracks on 7 gcell edges
   * - spare cells used and left
     - 83 used, 357 left
     - 440 left

The eleven new flops clock every cycle, so the idle power of the cells rose
from 2.71 to 2.75 mW, 0.2 points of full load. The leaves of the east port
registers that gained the new flops come about 3 ps later, which the timing
models show as 3.3 ps more hold time at the east inputs at TT and FF.

The worst setup path is that of release 1.1, from
``g_update[2].u_lane.increment_valid`` into
``g_sub_adc[6].g_term[1].value[23]``, and its slack rose from +29.0 to +30.2
ps because the capture clock of that accumulator term arrives 1.3 ps later
(1.1298 to 1.1311 ns at SS, through ``clkbuf_leaf_6_clk``, the term's clock
gate and its buffer), where new wires run beside the gated clock net; the data
path is 0.2 ps slower. The worst hold path at FF moved from
``u_input_stage.g_position[7].s2_code[2]`` (+7.6 ps, now +8.7) to
``u_delay_line.word_valid[0]`` (+7.8 ps), which ``clknet_leaf_38_clk``
captures: that leaf gained the clock of group register 4 over 22 um, so its
edge comes later.

On that path the first mapping lost 0.3 ps through the clock tree's leaves
and missed the goal (+28.7 ps against +29.0), and the choice of leaves above
gave it back. The leakage of the cells rose by 0.3 uW at SS (0.3202 to
0.3205 mW), since the used spares' inputs no longer sit at their tie levels
of least leakage, and the SRAMs' estimate, which scales their typical figure
by the cells' ratio of SS to TT, by 4.1 uW with it.

The global-route overflow was measured by ``flow/overflow.tcl``, which routes
every net of a copy of the database globally from scratch with the route
stage's settings and writes nothing back. The same measurement gives 8 tracks
on 7 edges for release 1.0's final layout, whose first global route, on the
placed design before the repair and hold buffers, gave the record's 7 edges;
all lie in the gcell column at x = 52.44 to 53.01 um.

Not done or not checked
=======================

- The upper masks were not kept, as said above.
- The close view of the change is drawn for the middle of the bank only
  (groups 4 and 5); the whole picture marks every group.

What the spares lacked
======================

The change could be made on the spares, but it did not find everything
where it was needed:

- The three groups of the AXI strip hold one NOR2 and one inverter each. The
  clear and the read data needed more, and took a NOR2 of ``lane7_1`` (18 um
  south of the strip), and inverters of ``open_3`` and ``engine_17`` (12 um
  south of it).
- Each group holds one inverter. The scan flops have only an inverted output,
  and many limit nets exist in one polarity only, so every group of the
  bank's west column used its inverter, and the OR of the groups took two
  more from the east column.
- No leaf of the ``clk`` tree that clocks flops lies in the bank, so each
  group register's clock runs 12 to 27 um to a leaf of the east port
  registers.
- A group of ten cells joins at most three adders' limits, which fixed the
  nine groups of the specification.

Pictures
========

``doc/images/spares.png`` (682 x 1000 px) and ``doc/images/change.png`` are
drawn by ``flow/spares_picture.tcl`` through ``make metal-layout``
(``build/metal/pnr/spares.png`` and ``change.png``) and copied. The first marks
every spare group, the 19 that release 1.2 used in magenta and the 25 left
whole in green, with the touched nets ringed; the second shows the cells and
wires of the change around group registers 4 and 5, in the middle of the bank.
