=========================
Scan order by clock leaf
=========================

Failing case
============

The routed design of Layout to GDS carried about 2,250 hold buffers, about
1,880 of them on scan links where a flop of one gated subtree feeds the scan
input of a flop in another that the tree clocks later, up to 43 ps at FF:

.. code-block:: text

   130.8 ^ g_correction[7].u_lane.sample_valid$_SDFF_PP0_/CLK
   161.5 v g_monitor[7].u_monitor.result[4]$_SDFF_PP0_/SI
   173.8 ^ g_monitor[7].u_monitor.result[4]$_SDFF_PP0_/CLK
   -21.7   slack (VIOLATED)

The chains were cut into vertical strips of equal flop count and ordered by
height inside each strip, so nearly every link joined two clock groups. On
the design with the frozen outline and the moved read path (run record Read
path and outline) the stages inserted 2,469 hold buffers, and 1,651 of the
2,546 of the outline-only layout ended at a scan input.

Change
======

The stitching stage now groups the scan flops of each clock by the net at
their clock pin before the tree is built, so that a group is the flops
behind one clock gate, or those on the clock net itself. Each chain runs
through one group at a time, nearest flop first from the end of the last
link, and then goes on to the group whose nearest flop is closest, so that
the links between groups are short and join flops that the tree reaches at
nearby places. The path of each clock is then cut into chains of equal
length. The ten chains keep clk and axi_clk apart (nine of 600 or 601 flops
on clk, one of 175 on axi_clk), and no chain ends on the first stage of the
reset synchronizer:

.. code-block:: text

   clk: 5404 flops in 128 clock groups
   axi_clk: 175 flops in 8 clock groups
   134 links between clock groups

Results
=======

Both layouts ran to the ECO stage, placement seed 1, with the
same netlist. Hold buffers are those that the tree and route stages inserted,
and the share on scan links was found by following each buffer to the pin
that it ends at. The checks are those of ``make checks`` on the routed
netlist.

=============================== =============== ===============
Figure                          Before          After
=============================== =============== ===============
setup at SS, ps                 +22.7           +36.5
hold at FF, ps                  +6.6            +6.9
hold buffers                    2,469           959
of them on scan links           1,713           131
cells                           37,867          36,579
cell area, um2                  5,533.5         5,421.9
overflow                        7 on 7, 1 on 1  6 on 6, 5 on 5
router violations               0               0
idle / full power               12.1%           12.2%
half / full power               59.0%           59.0%
gated flops                     96.9%           96.9%
scan shift, all chains          not run         pass, 640 bits
worst clock slew, SS / TT       58.8 / 54.1 ps  59.6 / 52.1 ps
insertion, SS, clk / axi_clk    199.4 / 211.1   197.2 / 210.8
=============================== =============== ===============

Of the 959 hold buffers that remain, 371 end at a register's data input, 317
at other cells and about 150 at the SRAMs' inputs, which need 50 ps of hold.
The scan shift simulation passed every chain of the routed netlist, and the
floorplan check found the chains balanced and every scan flop in one chain.

The column before is commit ba3109f, whose layout was rebuilt in a clone of
its own and gave the same figures again, and the column after is commit
bf34c07. The scan shift was not run on the layout before. The overflow after the repair rose from 1 to 5 tracks, which the third
attempt of Global-route overflow takes up.
