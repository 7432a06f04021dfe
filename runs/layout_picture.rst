==============
Layout picture
==============

The routed picture in the README was drawn with every layer on, so one
routing layer covered the die and neither the four SRAMs, the regions of the
units nor the placed cells could be seen at the README's size of 280 px.

``flow/picture.tcl`` now draws the DEF with the gui hidden. It gives each
region's group of cells a highlight colour by the group's name, shows the
cells, the SRAMs and the outlines of the regions, and leaves out nets,
supply straps, fill, taps, rulers, tracks and the grid. It stops if the DEF
has no groups, if a group has no colour, or if no picture was written, since
the viewer only warns when it cannot write one. Each was seen to stop the
script on a copy of the placed DEF without groups, with a group renamed, and
with a folder that does not exist.

The picture of the closed design (``make layout``, 286 px wide, 146 kB)
shows the lanes in alternating dark green and blue bands on the west side,
the east port registers in yellow along the east edge, the delay-line logic
in cyan between the pale green SRAMs, the update engine in purple and the
AXI block in red along the north edge. The placed picture of the record
Placed trial stays as it was drawn for that run.
