=====================
Global-route overflow
=====================

The routed design of Layout to GDS ends its first global route 7 tracks over
the derated capacity on 7 gcell edges, and 9 on 9 after the repair on global
routes. This run looked for the cause in the congestion reports and the global
routes, and judged each change at both global routes of the route stage. No
change reached zero at both, so the layout scripts and settings were left as
they are.

Cause
=====

The overflow of the first route lies on the lower layers, next to places where
M6 and M7 are already full:

.. code-block:: text

   M2              231559         60804           26.26%             1 /  0 /  2
   M3              361450        157357           43.53%             0 /  1 /  2
   M4              274509        115776           42.18%             1 /  0 /  1
   M5              282796        117043           41.39%             0 /  1 /  2
   M6              266858         87481           32.78%             0 /  0 /  0
   M7              244120         90212           36.95%             0 /  0 /  0

The global routes were counted per layer on every gcell edge of the two groups
named in Layout to GDS, section Remaining overflow.

At the east mouth of the gap between the SRAM rows (x = 53.3 um), every row of
gcells in the gap carries 11 wires on M2, 9 on M4 and 7 on M6, which is the
derated capacity. Of the 221 nets that pass there, 158 join the update engine
to the channel (the delay line and the SRAM pins) and 50 join it to the lanes.
Over the SRAMs M6 is the only horizontal layer and already carries 6 to 8 of
its 8 tracks per gcell, so the crossings fill the gap. The gap also holds
standard-cell rows. After placement they held 230 cells that belong to no
unit (shared logic and buffers of the placement repair), and the grid generator
laid an extra M6 strap along the middle of the gap (y = 59.9 um) to join the
short M5 straps of those rows.

Below the AXI strip (x = 58 to 88 um, y = 109 to 119 um) the vertical layers
are full over the whole width of the engine (12 wires on M3, 9 on M5 and 8 on
M7 per gcell). Of the 1,368 nets that cross y = 115 um there, 1,140 end in the
AXI strip. They are the accumulator bits that run to the read multiplexer,
whose cells belong to ``u_axi_regs`` and so are placed in the strip. 694
combinational cells of the AXI block take at least half of their inputs from
the engine. Only 67 nets leave them and 90 select nets enter them.

Trials
======

Each trial ran the stages from the one it changes to the end of the route
stage, on the same netlist and with 8 threads. Overflow is given in tracks and
gcell edges after the first global route and after the repair on global
routes. Slacks are those on global routes after the repair (setup at SS, hold
at FF), and cells are counted without fill, taps and SRAMs. Detailed routing
ended with no violation in every trial.

==================================================== =========== ============ ======== ======= ========
Trial                                                First route After repair Setup,   Hold,   Cells
                                                                              ps       ps
==================================================== =========== ============ ======== ======= ========
flow as it is                                        7 on 7      9 on 9       +13.4    +10.1   39,113
M6 straps of the core grid at 10.8 um                5 on 5      5 on 5       +15.9    +10.1   39,341
read multiplexer placed with the engine (M)          3 on 3      11 on 11     +21.1    +10.1   38,598
M and M6 straps at 10.8 um                           4 on 4      9 on 9       +14.7    +10.1   38,451
M and a soft placement blockage over the gap         11 on 11    12 on 11     +14.5    +10.3   38,812
M and no rows over the gap, by the row halo (R)      1 on 1      0            +9.6     +10.1   39,717
M and the rows over the gap taken out (S)            4 on 3      1 on 1       +11.0    +10.1   38,475
M, S and M6 straps at 10.8 um                        3 on 2      3 on 3       +12.0    +10.2   38,992
M and SRAM row gap 6.48 um                           4 on 3      6 on 5       +23.4    +10.0   38,276
M, R and SRAM row gap 6.48 um                        5 on 5      4 on 4       +16.1    +10.0   39,087
flow as it is, placement seed 2                      6 on 6      4 on 4       +14.4    +10.0   39,292
M and R, placement seed 2                            8 on 7      11 on 10     +17.1    +10.4   39,553
==================================================== =========== ============ ======== ======= ========

The read multiplexer was moved by giving the engine's region every
combinational cell of the AXI block that takes at least half of its inputs
from the engine. This removed the group below the AXI strip in every trial
and shortened the global routes from 444,000 um to between 400,000 and
410,000 um. Taking the
rows out of the gap (R by a vertical row halo of half the gap, which also
removes 1.6 um of rows above and below the SRAM group, S by cutting only the
gap rows) left no cell and no extra M6 strap in the gap, and the gap mouths no
longer overflowed.

Other changes were dropped on their global routes. With M and S or M and R,
an M7 strap pitch of 21.6 um left 5 and 1 or 9 and 8 tracks, inclusive regions
from the floorplan on 9 and 9 or 5 and 4, global routes without timing 3 and 2
or 2 and 2, M7 without derating 4 and 4 or 7 and 3, and derates lowered by
0.05 on M2 to M5 1 and 1 or 2 and 2. A second full global route after the
repair, in place of the incremental one, left 5 to 11 tracks. A hard blockage
over the gap failed placement, because the taps of the gap rows lay under it,
and so did a density limit over the areas above and below the SRAM group.

Why no trial was adopted
========================

With the read multiplexer in the engine and no rows over the gap, the two
groups of the flow as it is were gone at both placement seeds, but a third
group remained. Its edges lie at the outer corners of the SRAM group and at
the upper mouth of the channel (for example x = 53.0 um, y = 95.8 um and
x = 29.6 um, y = 23.4 um), where vertical wires run past the corners of the
SRAMs:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:21 usage:23 congestion:2
   	bbox = (53.0100, 95.7600) - (53.5800, 96.3300) on Layer -

The nets at those edges end in the free areas above and below the SRAM group,
which belong to no region. After placement these areas held about 1,400
cells, namely logic shared between units, buffers of the placement repair and
some roots of the clock trees. Every trial that moved cells moved this
overflow between 0 and 11 tracks, and the one result of zero after the repair
(M and R, 1 track on the first route) became 8 and 11 at the second seed.
None of the changes counts as a fix of this third group, so none was kept.

One trial gave those cells a region. With M and R, each cell shared between
units joined the unit of most of its loads, and each buffer of the placement
repair the region of most of the cells it connects. The areas above and below
the SRAM group then stayed almost empty, but the overflow moved into the
channel (x = 38.8 to 44.5 um, y = 33 to 37 um and in the gap) and ended at 3
tracks on 3 edges and 12 on 12, with 40 hold buffers of the route stage in the
part of the channel that lies in the gap.

Note that when the route after the repair ends with no overflow, its
congestion report still lists the markers of the first route. The counts
above are taken from the route summaries.

Not checked
===========

No trial was extracted, so the slacks are estimates on global routes, and the
floorplan check, the GDS and the sign-off checks were not run on any of them.
The trials ran on copies of the stage scripts, so that the layout scripts of
the checkout stayed as they are.
