==============================
Clock slew at the slow corner
==============================

Failing case
============

The trees are built with a clock-path slew limit of 60 ps, but on the routed
design of Layout to GDS two pins of the clk tree reached 66.8 ps at SS, and
the project's clock check judged slew only at TT (58.6 ps there):

.. code-block:: text

   SLEW SS func clk pins 6426 max 66.8 at clkbuf_0_g_monitor_6__u_monitor__041_/A, 2 above 60 ps

The pin is the input of the first buffer of the subtree behind the result
gate of monitor 6. The gate stood at y = 20.8 um and its 26 flops at y = 95
to 117 um, so a 98 um wire joined the gate to its subtree. Placement may put
a gate anywhere inside the box of its loads without changing the wire
length, and 52 of the 134 gates stood more than 30 um from their farthest
load. The tree builder aims at 46 ps at the registers on its own estimate of
the wires, but it leaves such nets, and long nets to far leaves, to the
extracted wires.

Trials
======

Each trial ran the tree, route and ECO stages on the placed design of run
record Scan order by clock leaf (worst clock pin 59.6 ps at SS), and was read
at SS and TT by the project's clock check on the extracted wires. Setup and
hold are those of the flow after the ECO stage.

======================================================= ========== ========== ======= =======
Change of the tree stage                                Worst SS,  Worst TT,  Setup,  Hold,
                                                        ps         ps         ps      ps
======================================================= ========== ========== ======= =======
none (scan order by clock leaf)                         59.6       52.1       +36.5   +6.9
each clock gate moved to the middle of its loads        63.5       56.2       +11.9   +8.9
non-default rule on every level above the registers     57.7       52.9       +24.4   +5.4
the same, clusters of 32 sinks                          58.2       53.5       +16.7   +6.0
the same, clusters of at most 20 um                     66.7       61.1       +28.6   +6.8
the same, BUFx16f among the tree's buffers              64.3       59.7       +18.0   +6.0
slew aim of 48 ps at the registers                      60.3       50.4       +18.0   +8.9
clusters of 32 sinks                                    62.5       53.7       +19.4   +9.4
clusters of at most 20 um                               73.0       66.1       +13.9   +6.4
======================================================= ========== ========== ======= =======

Moving the gates lengthened their enable paths and spread the arrivals (1,343
hold buffers in place of 959). Smaller or narrower clusters made more leaves
and longer nets into them, and the worst pin moved from a register to a
leaf buffer's input. No setting of the tree builder kept every pin with a
margin under the limit.

Change
======

The ECO stage now reads both trees on the extracted wires of the route. For
every tree net whose slowest pin is above 54 ps, a tenth under the limit, it
grows the driver by one size (BUFx4 to BUFx24, clock gates up to ICGx8DC), up
to three rounds, routes the touched nets again, and reports the tree nets
that are still above the aim on its own extraction. On the closed design it
grew eight drivers:

.. code-block:: text

   clock slew: 8 tree drivers grown, 0 nets still over 54 ps
   after the ECO: 3 tree nets over 54 ps

The three nets left are leaf nets that the second route made longer, and
all of them stay under the limit. The clock check of ``make checks`` now
fails wherever a pin of either tree is over 60 ps at any corner and mode,
and its self-test refuses, at SS, the routed layout with its most loaded
tree buffer shrunk to BUFx2 (``FAIL SS func: 33 pins of the clk tree have a
slew above 60 ps, up to 205.6``), beside the placed layout without a tree.

Results
=======

============================== =============== =============== ===============
Figure                         Before          Scan order      ECO on the tree
                               (8cb01b4)       by clock leaf
============================== =============== =============== ===============
worst clock slew, SS           66.8 ps         59.6 ps         55.9 ps
worst clock slew, TT           58.6 ps         52.1 ps         52.4 ps
worst clock slew, FF           56.3 ps         51.6 ps         52.8 ps
insertion, SS, clk / axi_clk   230.4 / 227.9   197.2 / 210.8   197.0 / 210.8
setup at SS, ps                +22.6           +36.5           +36.5
hold at FF, ps                 +8.1            +6.9            +8.0
hold buffers                   2,265           959             985
cells                          39,113          36,579          36,605
============================== =============== =============== ===============

Insertion is the mean arrival at the registers. The means of the two trees
differ by at most 13.8 ps at any corner, against 28 ps.

Scan enable and a second pass
=============================

The whole sign-off run of this layout failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 74 s
           fail slew/func/SS: 47 pins over; worst rebuffer41/A 0.3653 ns (at most 0.32),
                g_correction[4].u_lane.reduced_sum[8]$_SDFF_PP0_/SE 0.3639 ns (at most 0.32)

The pins are on the buffer tree of ``scan_en``, where a BUFx2 drove 28 scan
enable pins over 23 x 33 um. In function mode ``scan_en`` is held at 0, and
the flow's timer gives a constant net no slew (109 ps at that pin against the
sign-off's 365 ps), so no repair had judged the tree. Every repair of slew,
load and fanout, and the stage reports, now take the case off ``scan_en``
while they run. This changed the placement, and one ECO pass then left the
worst clock pin at 59.4 ps at SS, because the nets that it routed again came
out longer. The ECO now runs a second pass on its own extraction:

.. code-block:: text

   pass 1, clock slew: 5 tree drivers grown, 0 nets still over 54 ps
   pass 2, clock slew: 5 tree drivers grown, 1 nets still over 54 ps
   after the ECO: 1 tree nets over 54 ps

============================== =============== ===============
Figure                         ECO on the tree Closed design
                               (4849fb4)       (run 34)
============================== =============== ===============
worst clock slew, SS           55.9 ps         54.9 ps
worst clock slew, TT           52.4 ps         51.1 ps
worst clock slew, FF           52.8 ps         51.5 ps
insertion, SS, clk / axi_clk   197.0 / 210.8   200.2 / 211.0
setup at SS, flow / sign-off   +36.5 / +43.9   +21.0 / +24.2
hold at FF, flow / sign-off    +8.0 / +7.6     +9.0 / +7.6
hold buffers                   985             798
cells                          36,605          36,207
cell area, um2                 5,424.8         5,397.4
overflow                       6 on 6, 5 on 5  7 on 7, 7 on 7
router violations              0               0
idle / half power              not run         11.6% / 58.8%
gated flops                    not run         96.9%
============================== =============== ===============

The sign-off figures of the first column are those of the failed run, whose
other checks of timing passed. The closed design passes the whole sign-off
run (run record Sign-off, section Closed design).
