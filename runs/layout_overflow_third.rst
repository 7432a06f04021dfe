====================================
Global-route overflow, third attempt
====================================

With the read path beside the accumulator bank (run record Read path and
outline) the group of overflow below the AXI strip was gone at both global
routes. On the closed design what is left lies in one column of gcells,
x = 52.44 to 53.01 um, which the east edge of the east SRAM column
(x = 52.856 um) cuts, at the corners of both SRAMs and in the mouth of the
gap between the SRAM rows:

.. code-block:: text

   Horizontal congestion   bbox = (52.4400, 25.6500) - (53.0100, 26.2200)
   Horizontal congestion   bbox = (52.4400, 59.2800) - (53.0100, 59.8500)
   Horizontal congestion   bbox = (52.4400, 62.1300) - (53.0100, 62.7000)
   Horizontal congestion   bbox = (52.4400, 63.8400) - (53.0100, 64.4100)
   Vertical congestion     bbox = (52.4400, 25.0800) - (53.0100, 25.6500)

Each edge is one track over its derated capacity, which the macro's blockage
has already cut by three quarters. The nets there are those that the record
Global-route overflow found at the gap's mouth: wires between the update
engine and the channel or the lanes, with placement-repair buffers and
top-level cells that belong to no unit.

Trials
======

The trials took the cause found there, the cells and the extra M6 strap in
the rows of the gap, away in two ways, and each was run at two placement
seeds to the ECO stage. R keeps rows half the SRAM row gap (2.64 um) away from
the SRAMs above and below, so that no row is left in the gap. S cuts out only
the rows of the gap between the outer halos of the group. Worst clock slew is
that of the project's check on the extracted wires at SS, and the tree
builder's own worst register slew on estimated wires is given beside it.

============================= ============= ============= ========= ============== ==========
Trial                         First route   After repair  Setup,    Clock slew at  Tree's own
                                                          ps        SS, ps         estimate
============================= ============= ============= ========= ============== ==========
rows as they are, seed 1      6 on 6        5 on 5        +36.5     55.9           81.5
rows as they are, seed 2      19 on 17      19 on 17      +19.9     54.9           84.1
R, seed 1                     1 on 1        0             +6.8      86.4           138.5
R, seed 2                     2 on 2        2 on 2        -4.1      82.4           127.0
S, seed 1                     9 on 8        5 on 5        +16.1     86.3           119.8
S, seed 2                     5 on 5        4 on 4        +12.4     80.2           145.4
============================= ============= ============= ========= ============== ==========

A trial at the route stage alone, with the macros widened by one gcell for
the global router (``set_macro_extension 1``), gave 13 on 11 and 2 on 2.

R removed the overflow at seed 1 and left two tracks at seed 2, but at both
seeds the clock trees broke the 60 ps limit at up to 247 pins and setup lost
30 ps or more. The clock pins sit at the middle of the north edge, above the
SRAM group, and the trunk of the ``clk`` tree and the leaf buffers near the
group lost the rows that they stood in, so the tree builder placed them
farther away. S lost fewer rows and broke the trees in the same way.

Result
======

No trial removed the overflow without breaking the clock trees, so the rows
stay as they are. After the later repair of the scan enable's slew the closed
design ends both global routes with 7 tracks on 7 gcell edges, all in the
column above, against 7 on 7 and 9 on 9 before this work (run record Layout
to GDS). Detailed routing ends with no violation. The item stays in
``signoff/pending`` under ``global_route_overflow`` with this figure.

Not checked
===========

The trials were not signed off. The slack column is that of the flow after
the ECO stage, and the power ratios were not measured on them.
