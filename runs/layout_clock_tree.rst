==========
Clock tree
==========

The trees are built from the north-edge pins of ``clk`` and ``axi_clk`` with
BUFx16f at the root, BUFx4 to BUFx12f below it, clock wires estimated on M5
and a slew aim of 60 ps at SS. The register tree of ``clk`` holds 5,408 flops,
127 clock gates and the eight SRAM clock pins, that of ``axi_clk`` 175 flops
and seven gates.

Tree balance
============

The first tree of ``axi_clk`` ended 150 ps before that of ``clk`` (mean
arrival 147 to 168 ps against 274 to 321 ps at SS, without the tree builder's
own wait for hold), because it only spans the AXI strip. Paths from the AXI
registers into the core then missed hold at FF by up to 63 ps, as did the
east port registers, whose input delays count from the mean arrival:

.. code-block:: text

   u_axi_regs.request_seen$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  193.54  130.45  -63.09 (VIOLATED)
   error_sampled[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)           205.18  145.55  -59.63 (VIOLATED)

The stage now inserts BUFx4 cells at the ``axi_clk`` pin until its mean
arrival at SS is within 10 ps of that of ``clk``, and takes the last one back
if it overshoots. Two buffers were needed once the tree builder had delayed
the AXI tree by 49 ps for hold. The SRAM clock pins stay on the clock net:
the tree builder gives each its own leaf of the register tree, and on the
routed design they arrive 131 ps (FF) to 223 ps (SS) after the edge, inside
the spread of the flops.

Slew at far leaves
==================

The placed estimate showed 87 ps at TT at the input of one leaf buffer of the
increment gate of update lane 0, which stands 100 um from its driver, and
71 ps at the clock pins of the accumulator terms, whose 32 flops share one
BUFx16f over 27 x 24 um. Three changes were tried and dropped:

================================= ============ ============ ============== ===========
Change                            Register     Farthest     Hold buffers   Setup WNS
                                  slew, SS     port         at the tree    at SS, ps
                                  (placed)     register
================================= ============ ============ ============== ===========
none                              73.3 ps      14.4 ps      2,037          +25.6
buffers 50 um apart at most       150.6 ps     16.5 ps      2,331          +22.4
long clock wires buffered (60 um) 73.8 ps      42.3 ps      3,015          +23.7
the same, clusters of 20 um       68.1 ps      42.4 ps      2,780          +17.7
================================= ============ ============ ============== ===========

Buffering the long wires after the tree put the port registers behind them up
to 42 ps away from the mean arrival and added about 1,000 hold buffers. The
placed estimate is pessimistic for clock wires: on the routed and extracted
design the tree without changes gives at most 45 ps at a register clock pin at
TT (sign-off reads 46 ps, against 60 ps), and 59 ps at the worst buffer input.

Routed result
=============

Extracted, on the design that passed the sign-off checks of the layout:

======== ======= ================ ============ ============ =================
Corner   Clock   Mean arrival, ps Spread, ps   Clock gates  Port registers,
                                               arrive, ps   farthest, ps
======== ======= ================ ============ ============ =================
SS       clk     230.4            48.9         127 to 192   15.4
SS       axi_clk 227.9            4.0          147 to 200
TT       clk     169.9            37.7         95 to 141    11.1
TT       axi_clk 167.7            3.6          108 to 148
FF       clk     136.5            31.3         78 to 113    9.6
FF       axi_clk 133.7            3.6          86 to 118
======== ======= ================ ============ ============ =================

The spread is that of the register arrivals, each taken midway between early
and late, and the port registers are the 424 flops that a port feeds or that
feed one, scan chain ends included. Every clock gate arrives at least 28 ps
before the mean of its registers, so it stands high in its subtree.
