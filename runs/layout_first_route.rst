=============
First routing
=============

The first run past placement took the stitched design (4 update lanes) through
the clock trees, hold repair at FF and global and detailed routing, with the
regions of the floorplan still exclusive and the platform's uniform
global-route adjustment of 0.25 on M2 to M7. It ran in an experiment folder
with 8 threads.

Global routing ended 389 tracks over the derated capacity on 383 gcell edges
(340 on 335 after the repair on global routes), 233 of them on M6. The
tightest places lay over the SRAM columns, where M2 and M4 are obstructed and
M6, under its supply straps, is the only horizontal layer left:

.. code-block:: text

   M6              180062         83582           46.42%             2 /  0 / 233
   Total          1511719        627350           41.50%             4 /  5 / 389
   [INFO GRT-9011] Tightest area (51.3, 59.3) (53.6, 61.6) um: 113% of what detailed routing can fill

Detailed routing stopped at 682 violations after five rounds, and extraction
then refused the layout (RCX-0577, 152 faults). Of the markers, 602 lay on M4
at x = 45.4 um, the pin edge of the two SRAMs in R0. The M5 tracks there fall
exactly on the 24 nm pins (x = 45.372 um), so the router dropped vias onto
them, and their M4 enclosure reached the supply stripes that start 48 nm inside
the macro:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_delay_line._0200_ net:VDD
     bbox = (45.3950, 25.7760) - (45.4080, 25.8240) on Layer M4

The mirrored column, whose pins lie between M5 tracks, was reached on M4 and
had no marker. A second cause was seen in the same nets: the hold buffer of
``wdata_in[37]`` of an east SRAM stood at x = 29 um, west of the west column,
because buffers of the tree and of the repairs belong to no unit and found
room only outside the exclusive regions.

Fix
===

The route stage blocks M5 over the pin column of every SRAM, so that each pin
is left on M4 as in the mirrored column, and the clock tree stage makes the
regions inclusive, so that the placed units keep their cells and new buffers
may stand next to their loads. The global-route adjustment of M6 was then set
to 0 and that of M7 to 0.1, because over the SRAMs these layers carry the
crossing traffic and no pin access. M4 and M5 went to 0.2 and M2 and M3 stayed
at 0.25.

================================== ============= ============ =============
Figure                             First routing Pin strips,  Adjustments
                                                 inclusive    by layer
================================== ============= ============ =============
Setup WNS at SS, ps (extracted)    not extracted +30.0        +26.1
Hold WNS at FF, ps (extracted)     not extracted +7.4         +6.4
Global-route overflow, tracks      389 / 340     380 / 349    6 / 10
Router violations                  682           0            0
Hold buffers at the clock tree     2,035         2,037        2,037
Cells                              38,654 (CTS)  39,264       39,139
Cell area, um2                     5,527 (CTS)   5,594        5,585
================================== ============= ============ =============

Overflow is given after the first global route and after the repair on global
routes. The remaining overflow is one track over the derated capacity on each
of a few edges, and the router reports free tracks on all of them.
