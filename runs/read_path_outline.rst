=====================
Read path and outline
=====================

Two changes of the floorplan's inputs were made together at the start of the
closure work, with the locked outline goal (``die_area_um2`` between 11,450
and 11,700 um2) copied into the sign-off limits first. Each was judged on a
whole layout to the ECO stage at 8 threads, placement seed 1.

Accumulator read multiplexer
============================

In the routed design of Layout to GDS every accumulator bit ran north from
the update engine to cells of ``u_axi_regs`` at the top of the engine
(x = 62 to 78 um, y = 115 to 117 um), one of the two places where global
routing overflowed (run record Global-route overflow, section Cause). The
48-way read multiplexer is written in the accumulator bank's module, but
synthesis optimizes across module boundaries and named its cells after the
holding register that it feeds, which stood in the AXI block. The floorplan
gives cells to units by name, so the multiplexer was placed in the AXI strip
and 1,536 bits crossed the engine to reach it, where one 32-bit word would do.

The holding register now has a module of its own, ``read_holding``, which
takes the selected accumulator or a monitor result, and the floorplan gives
it to the engine's region. Synthesis then names the multiplexer's cells after
it:

.. code-block:: text

   before    1,450 \u_axi_regs._N_         after     363 \u_axi_regs._N_
                                                     1,087 \u_read_holding._N_

   region engine      17062 cells   2654.4 um2,  71% of  31.9 x 116.9 um at  53.9   2.2
   region axi           551 cells    103.2 um2,  55% of  86.8 x   2.2 um at   2.2 122.0

The AXI region holds 551 cells in place of 1,698. The change of the RTL was
read by one reviewer against the requirements and the changed plan (design
review, section Read path and outline). The testbench passed bit-exact in
every run, 30 of 30 and 20 of 20 mutants were killed, and coverage stayed at
100% of lines and 99.3% of branches (``signoff run --only
lock,design,bench,mutants,coverage``). Synthesis gives 32,645 cells, 5,579
flops and 134 clock gates.

Outline
=======

The die was computed from each netlist and came out 91.584 x 126.360 um, a
ratio of 1.380, because only the core was made 1.4 times as tall as wide and
the margins were added after. The outline is now frozen among the floorplan's
settings as a die of 91.152 x 127.710 um (ratio 1.401, 11,641 um2), derived in
the specification, section Outline. The floorplan stops if a value lies off
its grid, and the floorplan check holds the die's width, height and ratio:

.. code-block:: text

   cells 4653.2 um2, macros 1123.6 um2, die 91.152 x 127.710 um, core 86.832 x 123.390 um, utilization 53.9%
   die 91.152 x 127.710 um, height over width 1.4011, core 86.832 x 123.390 um
   floorplan check passed on build/pnr/6_stitch.def

Its bad layout, the placed one with one SRAM flipped, the die one grid step
wider and one west pin moved north, is refused with ``die is 91.584 um wide,
not 91.152`` among its reasons.

Results
=======

Slacks are on extracted wires after the ECO stage (setup at SS, hold at FF),
as the flow reports them. Hold buffers are those that the tree and route
stages inserted. Overflow is given in tracks on gcell edges, after the first
global route and after the repair on global routes.

========================= ============= ============= =============
Figure                    Before        Outline       Outline and
                          (8cb01b4)     only          read path
========================= ============= ============= =============
die, um                   91.584 x      91.152 x      91.152 x
                          126.360       127.710       127.710
setup at SS, ps           +22.6         +22.7         +22.7
hold at FF, ps            +8.1          +7.6          +6.6
hold buffers              2,265         2,546         2,469
cells                     39,113        39,406        37,867
cell area, um2            5,593         5,616         5,534
overflow                  7 on 7,       4 on 4,       7 on 7,
                          9 on 9        4 on 4        1 on 1
router violations         0             0             0
idle / half power         12.3% / 59.0% not run       12.1% / 59.0%
gated flops               96.9%         not run       96.9%
worst clock slew, SS / TT 66.8 / 58.6   not run       58.8 / 54.1
insertion, SS, clk /      230.4 / 227.9 not run       199.4 / 211.1
axi_clk, ps
========================= ============= ============= =============

The column before is the routed design of Layout to GDS at commit 8cb01b4,
whose whole sign-off run gave +29.2 ps and +8.0 ps. With the read path moved,
the group below the AXI strip is gone from both global routes, and what is
left lies at the corners of the SRAM group (see Global-route overflow, third
attempt). The project checks were not run on the outline-only layout. Those
of the last column were run on a rebuild of commit ``ba3109f`` in a clone of
its own, which gave the same layout figures again.
