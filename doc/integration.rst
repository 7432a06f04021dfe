======================
TIZNIT-NLC integration
======================

``tiznit_nlc`` is delivered to the chip as one flat ASAP7 hard macro, of
87.264 by 122.040 um from release 2.0 (sections `Release 2.0`_,
`Release 2.0.1`_, a drop-in for it, and `Release 2.1`_) and of 91.152
by 127.710 um in releases 1.0 to 1.4, in two speed grades at the SS corner
(0.63 V, 100 C): 1.0625 GHz (941.176 ps, releases 1.0 to 1.3, 2.0 and 2.0.1) and
1.125 GHz (888.889 ps, releases 1.4 and 2.1, sections `Release 1.4`_ and
`Release 2.1`_). It has one
supply pair on M8 and M9, two clocks from one
source, a core reset and an AXI reset, and ten scan chains. Its function is
given in the specification, and its ports, registers and cycle timing in the
interface document.

Release 1.1 adds the field ``invert_error`` of CONTROL and spare cells to
release 1.0 as an engineering change on its routed layout, which keeps every
cell, pin and clock tree of release 1.0 in place. Release 1.2 adds the
revision field of ID and the flag ``saturated`` of STATUS to release 1.1 in
the metal layers alone, on those spare cells. Release 1.3 lays release 1.2's
function out anew for power in the same outline and with the same pins, with
its own spare cells (section `Release 1.3`_). The sections `Release 1.2`_ and
`Release 1.1`_ give what changed in each view and in the figures, and the
section `Spare cells`_ the spares, which of them release 1.2 used, and the
procedure of a change in metal alone. The other figures of this manual belong to release 1.0, the closed
design at commit ``d0949c6`` and one layout of it, run 34 of the table of
runs. They come from three runs on that layout, and each table names its run:

* the read-back of the hand-off views (``make views-check``),
* the whole sign-off run of the routed design, in the modes ``func`` and
  ``shift`` at SS, TT and FF (run record Sign-off, section Closed design),
* the project checks (``make checks``), whose clock figures the run record
  Clock slew at the slow corner discusses.

Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the routed database
of ``make layout`` (``build/pnr/final.odb``). The timing views are written
against ``views_input.sdc``, which is ``constraints/func.sdc`` without its
``set_driving_cell`` lines, because a timing model would count the driving
cell of the clock port into each arc. Each corner is written in a separate
session, so that no corner's delays leak into another. The views that do not
depend on the corner are written once, in the TT session.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - Corner
     - Content
   * - ``tiznit_nlc.gds``
     - all
     - the merged layout, a copy of ``build/pnr/final.gds``. The SRAM cell
       ``fakeregfile_128x64`` is left empty, because the kit has no layout
       for it.
   * - ``tiznit_nlc.lef``
     - all
     - abstract: outline, signal pins, the VDD and VSS pins on M8 and M9, and
       obstructions on M1 to M9 over the whole outline
   * - ``tiznit_nlc.v``
     - all
     - netlist of the routed design, with the four SRAMs and the tap, fill and
       decap cells
   * - ``tiznit_nlc.sdc``
     - TT session
     - the function-mode constraints as the timer holds them, with each port
       delay counted from the clock pin of one register (``-reference_pin``)
   * - ``tiznit_nlc_SS.lib``, ``tiznit_nlc_TT.lib``, ``tiznit_nlc_FF.lib``
     - SS, TT, FF
     - timing model of the function mode, libraries ``tiznit_nlc_SS``,
       ``tiznit_nlc_TT`` and ``tiznit_nlc_FF``
   * - ``tiznit_nlc_SS.spef``, ``tiznit_nlc_TT.spef``, ``tiznit_nlc_FF.spef``
     - SS, TT, FF
     - parasitics extracted from the routed metal with the kit's rules
   * - ``readback.txt``
     - SS, TT, FF
     - interface timing of the three models, written by ``make views-check``

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Library
     - Voltage
     - Temperature
     - Corner of the kit
   * - ``tiznit_nlc_SS``
     - 0.63 V
     - 100 C
     - slow
   * - ``tiznit_nlc_TT``
     - 0.70 V
     - 25 C
     - typical
   * - ``tiznit_nlc_FF``
     - 0.77 V
     - 0 C
     - fast

Rebuilding the views
--------------------

In a fresh checkout ``make views`` first runs synthesis and the layout, since
the views depend on ``build/pnr/final.gds``. ``make views-check`` then reads
each view back as the chip receives it: the abstract against the routed DEF
(outline and pin shapes), each SPEF against the netlist, and each timing model
against the kit's Liberty of its corner (conditions, pins, and an arc for
each port that the netlist times). It writes the interface timing of the models to ``readback.txt`` and
ends with ``VIEWS CHECK PASS``. ``make views-check-selftest`` makes a wrong
view of each kind and holds that the read-back refuses it.

Limits of the views
-------------------

The timing models hold the function mode with ``scan_en`` at 0, so
``scan_en`` has no arc and the shift mode is not modelled. Paths inside the
block between ``clk`` and ``axi_clk`` are not in the models either, which is
why the chip must deliver both clock pins aligned (see `Clocks`_). The models
give ``rst_n`` a setup arc to ``clk`` and no hold arc.

Paths that touch the SRAMs rest on the SRAM's typical-only timing view, which
the constraints derate twice as much as the cells (0.90 and 1.10), so their SS
and FF figures are estimates. The kit has one set of RC rules for all
corners, so the three SPEF files carry the same wires.

Release 2.1
===========

Release 2.1 is the 1.125 GHz grade of release 2.0.1 for chips with 72 GS/s
lanes (run record Release 2.1). ``make signoff RELEASE=2.1`` builds it and
its views in ``build/r21/views/``, signs it off with
``signoff/tiznit_nlc_2_1.toml``, runs the own checks and reads the views back
(``make views-check-2.1``).

What a chip gets:

- LEF: release 2.0's, byte for byte: the same outline, pins, pin order,
  layers and obstructions, so a chip places either grade in the same site
  and routes to the same pins.
- Timing views: the grade's own Liberty at SS, TT and FF, for an 888.889 ps
  ``clk`` and a 1,777.778 ps ``axi_clk``, with the port budgets at the
  specification's shares of the shorter periods (west inputs 40%, east ports
  65%, AXI4-Lite 50%). At SS, in ps from the clock pin:

  ==================================== ============== ============= =============
  Ports                                Figure at SS   Release 2.0.1 Release 2.1
  ==================================== ============== ============= =============
  west inputs (``raw_*``)              setup          31.1          55.0
  west inputs                          hold           139.8         127.4
  east inputs (``err_*``)              setup          5.5           -0.9
  east inputs                          hold           130.0         124.0
  AXI inputs                           setup          414.8         429.8
  AXI inputs                           hold           159.5         142.4
  east outputs (``smp_*``)             clock to out   334.9 - 411.2 333.3 - 391.8
  AXI outputs                          clock to out   385.9 - 616.7 364.5 - 632.5
  ==================================== ============== ============= =============

- Clocks: insertion delay 210.3 ps for ``clk`` and 207.9 ps for ``axi_clk``
  at SS (153.3 and 152.3 ps at TT, 121.3 and 120.0 ps at FF), the trees
  matched within 2.5 ps. The chip matches the equalizer's clock to these
  figures, 3.2 ps earlier than release 2.0.1's at SS.
- Power: the cells draw 20.690 mW at full load, 11.333 mW at half rate and
  2.696 mW idle at TT, and leak 0.135 mW at SS; with the SRAMs' stated
  2 mW each the sign-off's figure is 52.85 mW, against release 1.4's
  53.15 mW for the same grade.
- The same function, registers and ID (``0x4E4C_1204``) as releases 1.3 to
  2.0.1: software tells the grades apart by the chip's part number only,
  since no register holds the grade. The sample latency (6 cycles) and the
  update latency (4) are those of release 2.0, so the programmed decision
  latency D is the same for either grade, counted in cycles of the chip's
  clock.

The SRAM's figures carry release 2.0.1's factors (1.60 and 0.65 on its
delays, 2.50 and 1.65 on its setup and hold requirements, at every corner)
and remain estimates. On release 2.1's layout its hold into the SRAMs also
holds at SS under the kit's larger growth of hold from TT to SS (2.10
times), and the SRAM's output transition scaled by the late factor costs its
read paths 2.2 ps of 170.7 ps at SS.

Release 2.0.1
=============

Release 2.0.1 is release 2.0 with the SRAM's timing held to the kit's corner
spread and hold buffers added on the paths into the SRAMs (run record
Release 2.0.1). ``make signoff`` builds it (the default release) and its
views in ``build/r201/views/``, signs it off with
``signoff/tiznit_nlc_2_0_1.toml``, runs the own checks and reads the views
back (``make views-check-2.0.1``). It is a drop-in for release 2.0.

What changes for the chip:

- LEF: none. The abstract is byte-identical to release 2.0's: the same
  outline, pins, pin order, layers and obstructions.
- GDS and netlist: 211 hold buffers (delay cells) in the delay line's channel
  and the seams beside the SRAMs, on the paths into the SRAMs' data, address
  and enable pins, and the wires of 461 nets routed again; every cell of
  release 2.0 keeps its master and place, and M8 and M9 are unchanged.
- Liberty views: new files, with the area 6,049.6 um2 against 6,036.3 um2
  and every interface figure within 0.2 ps of release 2.0's at SS, TT and FF
  (``build/r201/views/readback.txt`` against ``build/r20/views/readback.txt``):

  ==================================== ============== ============= =============
  Ports                                Figure at SS   Release 2.0   Release 2.0.1
  ==================================== ============== ============= =============
  west inputs (``raw_*``)              setup          31.2          31.1
  west inputs                          hold           139.7         139.8
  east inputs (``err_*``)              setup          5.3           5.5
  east inputs                          hold           129.9         130.0
  AXI inputs                           setup          414.8         414.8
  AXI inputs                           hold           159.5         159.5
  east outputs (``smp_*``)             clock to out   334.8 - 411.2 334.9 - 411.2
  AXI outputs                          clock to out   385.9 - 616.7 385.9 - 616.7
  ==================================== ============== ============= =============

- Clocks, insertion delay and port budgets: as release 2.0 (213.5 ps for
  ``clk`` and 223.7 ps for ``axi_clk`` at SS).
- Power: the cells draw 19.622 mW at full load, 10.762 mW at half rate and
  2.598 mW idle at TT (release 2.0: 19.499, 10.677 and 2.577 mW); the
  sign-off's figure with the SRAMs' estimate is 50.46 mW.

The margin behind the SRAM's figures: its view is typical only, and release
2.0.1's constraints scale its delays by 1.60 late and 0.65 early and its
50 ps setup and hold requirements by 2.50 and 1.65, at every corner, at or
past the spread of the kit's own flops and buffers between the corners at the
transitions and loads that the SRAMs' pins see (specification, section SRAM
timing margins). Releases 1.0 to 2.0 took 1.10 and 0.90 on the delays and
the requirements as the view gives them; under release 2.0.1's factors their
paths into the SRAMs miss hold at FF by 11.9 to 24.0 ps (the release note's
erratum). The SRAM's figures at SS and FF remain estimates, since no corner
view of the SRAM exists.

Release 2.0
===========

Release 2.0 is a new macro: release 1.3's function, registers and ID
(``0x4E4C_1204``) at 1.0625 GHz in a smaller outline (run record Release
2.0). ``make signoff`` builds it (the default release) and its views in
``build/r20/views/``, signs it off with ``signoff/tiznit_nlc_2_0.toml``, runs
the own checks and reads the views back (``make views-check-2.0``). A chip
that took a 1.x release must take release 2.0's LEF and views anew: the
pins keep their names, edges, layers, order and grouping, but their
positions move with the smaller edges.

What changes for the chip:

- Outline: 87.264 by 122.040 um (10,650 um2, 1.3985:1), 8.5% less than the
  1.x releases' 91.152 by 127.710 um, with the core 2.16 um inside each edge.
  The LEF abstract is new; the supply pins stay on M8 and M9 over the whole
  outline and the obstructions cover M1 to M9.
- Pins: the positions below, which ``scripts/pin_table.py`` writes from the
  final DEF (``python3 scripts/pin_table.py build/r20/pnr/final.def``). The
  west and east pins of position ``i`` lie in band ``i``, whose height now
  follows the SRAM group: positions 2 to 5 beside the group, 0 and 1 south of
  it and 6 and 7 north of it.
- Clocks: as release 1.3: ``clk`` at 941.176 ps and ``axi_clk`` at
  1882.353 ps from one source with rising edges aligned, and the same port
  budgets. A BUFx8 at the ``clk`` pin drives the tree's root. The insertion
  delay at SS is 213.4 ps for ``clk`` and 223.7 ps for ``axi_clk`` (release
  1.3: 195 and 198 ps), matched within 10.2 ps.
- Timing views: every Liberty view is new. The interface figures at SS, read
  back from the views (``build/r20/views/readback.txt`` against release
  1.3's, in ps from the clock pin):

  ==================================== ============== ============= =============
  Ports                                Figure         Release 1.3   Release 2.0
  ==================================== ============== ============= =============
  west inputs (``raw_*``)              setup          46.0          31.2
  west inputs                          hold           118.9         139.7
  east inputs (``err_*``)              setup          30.4          5.3
  east inputs                          hold           91.5          129.9
  AXI inputs                           setup          378.2         414.8
  AXI inputs                           hold           126.4         159.5
  east outputs (``smp_*``)             clock to out   294.9 - 391.8 334.8 - 411.2
  AXI outputs                          clock to out   351.9 - 577.8 385.9 - 616.7
  ==================================== ============== ============= =============

  Every port meets its budget at sign-off (run 124).
- Power: the cells draw 19.499 mW at full load, 10.677 mW at half rate and
  2.577 mW idle at TT with the testbench's activity (release 1.3: 19.866,
  10.808 and 2.628 mW), and leak 0.116 mW at SS. The sign-off's figure with
  the SRAMs' estimate is 50.35 mW (release 1.3: 50.72 mW). The static IR
  drop is 1.68% on VDD and 1.41% on VSS, with the SRAMs at 2 mW each; the
  power density is 7% higher than release 1.3's for the same function.
- Scan: ten chains of 559 and 560 flops, as release 1.3.
- Spare cells: 46 groups of 12 cells (552), every logic cell and port buffer
  within 17.5 um of each kind. Each clock buffer takes its input from an
  ungated leaf of the ``clk`` tree that clocks no port register, traced
  through buffers and inverters, at most six on a leaf; such a leaf may clock
  nothing but spare clock buffers. A flop clocked from one is a BUFx4 later
  than the leaf (about 40 ps at SS), which the change must time.
- Revision field: as release 1.4, each bit set by one V1.

.. list-table:: West edge of release 2.0, y of the pins in um
   :header-rows: 1
   :widths: 10 30 30 30

   * - Position
     - ``raw_valid[i]``
     - ``raw_s1[5i+4:5i]``
     - ``raw_s2[7i+6:7i]``
   * - 0
     - 2.892
     - 3.612 to 6.540
     - 7.308 to 11.676
   * - 1
     - 13.164
     - 13.884 to 16.812
     - 17.532 to 21.948
   * - 2
     - 24.060
     - 25.404 to 30.876
     - 32.268 to 40.476
   * - 3
     - 43.212
     - 44.604 to 50.076
     - 51.420 to 59.628
   * - 4
     - 62.412
     - 63.756 to 69.228
     - 70.620 to 78.828
   * - 5
     - 81.564
     - 82.908 to 88.428
     - 89.772 to 97.980
   * - 6
     - 99.996
     - 100.572 to 103.068
     - 103.692 to 107.388
   * - 7
     - 108.636
     - 109.212 to 111.708
     - 112.332 to 116.028

.. list-table:: East edge of release 2.0, y of the pins in um
   :header-rows: 1
   :widths: 10 22 22 22 22

   * - Position
     - ``err_valid[i]``
     - ``err_data[6i+5:6i]``
     - ``smp_valid[i]``
     - ``smp_data[8i+7:8i]``
   * - 0
     - 2.748
     - 3.372 to 6.396
     - 6.972
     - 7.596 to 11.820
   * - 1
     - 13.020
     - 13.644 to 16.668
     - 17.244
     - 17.868 to 22.092
   * - 2
     - 23.820
     - 24.924 to 30.588
     - 31.692
     - 32.844 to 40.716
   * - 3
     - 42.972
     - 44.124 to 49.740
     - 50.892
     - 51.996 to 59.916
   * - 4
     - 62.172
     - 63.276 to 68.892
     - 70.044
     - 71.148 to 79.068
   * - 5
     - 81.324
     - 82.428 to 88.092
     - 89.196
     - 90.348 to 98.220
   * - 6
     - 99.852
     - 100.380 to 102.924
     - 103.404
     - 103.932 to 107.484
   * - 7
     - 108.492
     - 109.020 to 111.564
     - 112.044
     - 112.572 to 116.124

.. list-table:: North edge of release 2.0, from west to east, x of the pins in um
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - x
   * - ``s_axi_awaddr[11:0]``
     - 11.004 to 17.244
   * - ``s_axi_awready``
     - 17.820
   * - ``s_axi_awvalid``
     - 18.396
   * - ``s_axi_wdata[31:0]``
     - 18.972 to 36.540
   * - ``s_axi_wready``
     - 37.116
   * - ``s_axi_wstrb[3:0]``
     - 37.644 to 39.372
   * - ``s_axi_wvalid``
     - 39.948
   * - ``s_axi_bready``
     - 40.476
   * - ``s_axi_bresp[0]``
     - 41.052
   * - ``clk``
     - 43.116
   * - ``axi_clk``
     - 44.124
   * - ``s_axi_bresp[1]``
     - 46.188
   * - ``s_axi_bvalid``
     - 46.764
   * - ``axi_rst_n``
     - 47.340
   * - ``rst_n``
     - 47.916
   * - ``s_axi_araddr[11:0]``
     - 48.444 to 54.684
   * - ``s_axi_arready``
     - 55.260
   * - ``s_axi_arvalid``
     - 55.836
   * - ``s_axi_rdata[31:0]``
     - 56.412 to 73.980
   * - ``s_axi_rready``
     - 74.556
   * - ``s_axi_rresp[1:0]``
     - 75.132 to 75.660
   * - ``s_axi_rvalid``
     - 76.236

.. list-table:: South edge of release 2.0, from west to east, x of the pins in um
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - x
   * - ``scan_en``
     - 28.572
   * - ``scan_in[9:0]``
     - 30.060 to 43.644
   * - ``scan_out[9:0]``
     - 45.132 to 58.716


Release 1.4
===========

Release 1.4 is the 1.125 GHz grade of release 1.3 (run record Release 1.4).
Its pins, their order, the outline and the LEF abstract are release 1.3's
(the LEF is the same byte for byte), and it reads the same ID,
``0x4E4C_1204``, with the same registers, so software cannot tell the grades
apart by ID or otherwise; the part number and the mask set tell them apart.
``make signoff`` builds it (the default release) and its views in
``build/r14/views/``, signs it off with ``signoff/tiznit_nlc_1_4.toml``,
whose frozen table holds the ports, pins, pin order and outline to release
1.3's layout, and reads the views back (``make views-check-1.4``).

What changes for the chip:

- Clocks: ``clk`` at 888.889 ps and ``axi_clk`` at 1777.778 ps, from the same
  source with rising edges aligned; shift stays at 5 ns. The port budgets are
  the same shares of the shorter periods, so the neighbours of this grade
  are built to 355.6 ps (west inputs), 577.8 ps (east inputs and outputs) and
  888.9 ps (AXI4-Lite) outside the block, and the scan ports to 444.4 ps. A
  neighbour built to release 1.3's 376 ps and 612 ps does not fit this grade.
- Timing views: every Liberty view is new and holds the grade's clocks.
  The interface figures at SS, read back from the views
  (``build/r14/views/readback.txt`` against release 1.3's):

  ==================================== ============== ============= =============
  Ports                                Figure         Release 1.3   Release 1.4
  ==================================== ============== ============= =============
  west inputs (``raw_*``)              setup          46.0          20.4
  west inputs                          hold           118.9         135.3
  east inputs (``err_*``)              setup          30.4          2.8
  east inputs                          hold           91.5          120.8
  AXI inputs                           setup          378.2         434.4
  AXI inputs                           hold           126.4         156.3
  east outputs (``smp_*``)             clock to out   294.9 - 391.8 323.9 - 396.3
  AXI outputs                          clock to out   351.9 - 577.8 383.9 - 624.9
  ==================================== ============== ============= =============

  Times are in ps from the clock pin, as the section Hand-off views defines
  them. Every port meets its budget at the grade's period at sign-off (run
  98); a chip timed against release 1.3's views must be timed again with
  these. The insertion delay at SS is 222 ps for ``clk`` and 226 ps for
  ``axi_clk`` (release 1.3: 195 and 198 ps), matched within 4.1 ps.
- Power: the cells draw 20.985 mW at full load, 11.556 mW at half rate and
  2.796 mW idle at TT with the testbench's activity at 1.125 GHz (release
  1.3 at 1.0625 GHz: 19.866, 10.808 and 2.628 mW), so the energy per sample
  at full load is release 1.3's; they leak 0.127 mW at SS. The sign-off's
  figure with the SRAMs' estimate is 53.15 mW (50.72 mW). The static IR drop
  is 1.92%. The SRAMs are taken at the specification's 2 mW each for IR in
  both grades.
- Scan: ten chains of 559 and 560 flops, as release 1.3; chain 9 ends with the
  flops of ``axi_clk``.
- Spare cells: 49 groups of 12 cells (588), every logic cell within 19.1 um of
  each kind (``make spares-1.4``). Each group's clock buffer (BUFx4, LVT)
  takes its input from an ungated leaf of the ``clk`` tree, at most four on a
  leaf, with its output open: a change can clock new flops from it, one
  buffer later than the flops of that leaf (about 40 ps at SS), which the
  change must time. The buffers draw 0.117 mW in every window.
- Revision field: each of the eight bits of ID [15:8] has its net's metal over
  both ties of its pair and one V1 on the tie that sets it; a later release
  changes a bit by moving that V1 alone (``make revision-copy-1.4`` shows a
  copy with bit 0 changed: V1 alone differs, and the copy passes the
  layout-versus-schematic check). A metal fix of either grade takes a
  revision value of its own.

Release 1.3
===========

Release 1.3 is release 1.2's function laid out anew for power (run record
Release 1.3). It reads the same ID as release 1.2, ``0x4E4C_1204``, and no
register differs, so software cannot tell the two apart by ID or otherwise;
the chip team tells them apart by the mask set. ``make signoff`` builds it
(the default release) and its views in ``build/r13/views/``, signs it off
with ``signoff/tiznit_nlc_1_3.toml``, whose frozen table holds the ports,
pins, pin order and outline to release 1.2's layout, and reads the views back
(``make views-check-1.3``). Every other release still builds with
``make signoff RELEASE=1.2.1``, ``1.2``, ``1.1`` or ``1.0``.

What changed for the chip:

- Outline, pins, pin order and the LEF abstract are those of release 1.2;
  the LEF is the same byte for byte, so the
  obstructions over the block are unchanged. The GDS is new on every layer
  below M8, and the power grid on M8 and M9 keeps its straps.
- Every Liberty view is new. The interface figures at SS, read back from the
  views (``build/r13/views/readback.txt`` against release 1.2's):

  ==================================== ============== ============= =============
  Ports                                Figure         Release 1.2   Release 1.3
  ==================================== ============== ============= =============
  west inputs (``raw_*``)              setup          15.1          46.0
  west inputs                          hold           141.1         118.9
  east inputs (``err_*``)              setup          1.5           30.4
  east inputs                          hold           122.7         91.5
  AXI inputs                           setup          267.4         378.2
  AXI inputs                           hold           152.6         126.4
  east outputs (``smp_*``)             clock to out   273.2 - 362.0 294.9 - 391.8
  AXI outputs                          clock to out   297.8 - 484.3 351.9 - 577.8
  ==================================== ============== ============= =============

  Times are in ps from the clock pin, as the section Hand-off views defines
  them. The outputs are later than in release 1.2 because the port buffers
  are now the kit's small cells; every port still meets its budget at
  sign-off (the port checks of run 85), and a chip timed against release
  1.2's views must be timed again with these.
- Power: the cells draw 19.866 mW at full load, 10.808 mW at half rate and
  2.628 mW idle at TT with the testbench's activity (release 1.2: 23.337,
  13.733 and 2.745 mW), and leak 0.115 mW at SS (0.321 mW). The sign-off's
  figure with the SRAMs' typical-only estimate is 50.72 mW (54.05 mW). The
  static IR drop is 1.98% (1.91%).
- Scan: ten chains of 559 and 560 flops. Chain 9 holds the 176 flops of
  ``axi_clk`` at its end, after one crossing from a ``clk`` flop behind a
  clock gate, so the shift mode must keep both clocks running, as it already
  did.
- Spare cells: 47 groups of 12 cells (564), new in the base layout, listed in
  ``build/r13/pnr/reports/spares_final.rst`` (``make spares-1.3``). Each group
  holds a scan flop, XOR2, AO22, AO21, NAND2, NOR2, buffer, two inverters, a
  clock buffer (BUFx4, LVT, as the tree's) and a tie cell of each level; the
  other cells are RVT. Three groups stand in the AXI strip. The procedure of a
  change is that of the section Spare cells.
- Revision field: bits [15:8] of ID come from eight tie cells in the AXI
  strip, each abutting a tie cell of the other level with its output open; a
  later release sets a bit by moving its net to the other cell of its pair.

Release 1.2.1
=============

Release 1.2.1 is release 1.2's change made again from the routed database of
release 1.1 on fewer masks (``metal/masks.mk``, run record Release 1.2.1:
change on V1 to M4). Its function and netlist are release 1.2's, and ID still
reads ``0x12``. ``make signoff`` builds release 1.0, the ECO of release 1.1,
release 1.2.1 and its views in ``build/masks/views/``, signs them off with
``signoff/tiznit_nlc_1_2_1.toml`` and reads them back (``make
mask-views-check``). ``make signoff RELEASE=1.2`` still builds release 1.2.

Release 1.2.1 remakes six masks: V1, M2, V2, M3, V3 and M4. The comparison
of the mask data (``make mask-xor``: each layer's merged shapes in the GDS
against release 1.1's) finds no other layer changed, and M1 keeps its mask
data because every new V1 pad lies inside M1 that was there. The sign-off's
frozen check compares wires and vias with their pads and lists M1 as well
(seven layers); the chip team orders masks by the comparison of the mask
data, which is what the mask shop makes. Release 1.2 remakes twelve masks,
V1 to V6 and M2 to M7, by the same comparison (thirteen layers by the frozen
check).

.. list-table:: Masks remade against release 1.1 (``make mask-xor``)
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Masks remade
     - Masks kept
   * - 1.2.1
     - V1, M2, V2, M3, V3, M4
     - M1, V4 to V8, M5 to M9, the front-end layers
   * - 1.2
     - V1 to V6, M2 to M7
     - M1, V7, V8, M8, M9, the front-end layers

The two mask sets of release 1.2 and 1.2.1 give the same function and the
same ID, so the chip team tells them apart by the masks: a die of release
1.2.1 has the V4 to M7 masks of release 1.1, and one of release 1.2 its own.
The mask set's name, kept with the masks, is the only record of which one a
part carries.

.. list-table:: What changed in each view (read-back of release 1.2.1, run 60)
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - Change from release 1.1
     - Change from release 1.2
   * - LEF, pins
     - none
     - none
   * - GDS, base layers
     - none: every cell, tap and fill cell in its place
     - none
   * - GDS, masks
     - V1, M2, V2, M3, V3 and M4; the 218 touched nets and no other changed
       shapes
     - V4 to M7 are release 1.1's again; M1 to M4 differ in the routes of
       the touched nets
   * - Liberty, SS
     - within 2.6 ps: the largest clock-to-output of ``smp_*`` is 364.1 ps
       (361.6) and of ``s_axi_*`` 487.2 ps (484.6)
     - within 2.9 ps
   * - Liberty, TT and FF
     - the hold time of the east inputs grew by 3.5 ps at TT (95.6 ps) and
       3.6 ps at FF (81.5 ps); the rest moved by 1.6 ps or less
     - within 1.2 ps
   * - netlist
     - 96 spare cells connected (11 flops, 73 gates, 12 buffers), the inputs
       of ``s_axi_rdata[2]``, ``[9]`` and ``[12]`` changed
     - the XOR2 of engine_13 in place of engine_12's, the AO22 of engine_0
       with both pins of a pair joined, 12 repeater buffers, other scan links
       for four spare flops and one other clock leaf
   * - SPEF
     - 218 nets routed again, all of them touched
     - 218 against 405
   * - scan chains
     - chain 0 holds 611 flops, as in release 1.2
     - the same lengths

Release 1.2.1 uses 96 spare cells and leaves 344; ``make mask-layout`` writes
the table of the groups used and left to
``build/masks/pnr/reports/spare_table.rst``.

.. list-table:: Figures of release 1.2.1 (commit ``44c435b``, run 60)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1
     - Release 1.2
   * - setup slack at SS, hold slack at FF
     - +28.99 ps (goal +29.0 ps, open), +8.7 ps
     - +30.2 ps, +7.8 ps
   * - idle and half-rate power of the cells
     - 11.8% and 58.8% of full load
     - 11.8% and 58.8%
   * - flops behind clock gates
     - 96.7%
     - 96.7%
   * - leakage at SS, SRAMs estimated
     - 7.446 mW (cells 0.321 mW)
     - 7.446 mW
   * - global-route overflow, on a copy
     - 8 tracks on 8 gcell edges
     - 6 on 6

Release 1.2
===========

Release 1.2 is made from release 1.1 by the change of ``metal/metal.mk`` on the
spare cells (run record Release 1.2: change on the spare cells). ``make
signoff`` builds release 1.0, the ECO of release 1.1, the change of release
1.2 and its views in ``build/metal/views/``, with the same files and names as
release 1.0's, signs them off with ``signoff/tiznit_nlc_1_2.toml`` and reads
them back (``make metal-views-check``). ``make signoff RELEASE=1.1`` and
``RELEASE=1.0`` build and sign off the earlier releases.

For software, release 1.2 adds the revision field ``0x12`` in ID bits [15:8]
and the flag ``saturated`` in STATUS bit 2, which every read of STATUS clears
(interface, section Registers). Software must decode both registers field by
field. Release 1.2 changes nothing else at the ports.

.. list-table:: What changed in each view (read-back of release 1.2)
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.1
   * - LEF
     - none: outline, pins, layers and obstructions are those of release 1.1
   * - pins
     - none: the frozen check of the sign-off holds every pin's shape, edge
       and order
   * - GDS, base layers
     - none: the frozen check holds every cell, tap and fill cell in its place
       (``base_layers``)
   * - GDS, masks
     - shapes changed on M1 (the pads of the new V1 vias), V1, M2, V2, M3,
       V3, M4, V4, M5, V5, M6, V6 and M7; V7, M8, V8 and M9 are unchanged,
       and the sign-off holds them. The first read of this view counted M1
       as unchanged, since it compared wires alone
   * - Liberty, SS
     - interface figures within 1.7 ps of release 1.1's: the smallest
       clock-to-output of ``smp_valid`` is 273.2 ps (271.5), and the other
       figures moved by 0.4 ps or less
   * - Liberty, TT and FF
     - the hold time of the east inputs grew by 3.3 ps at TT (95.4 ps on
       ``err_valid[6]``, 92.1 before) and by 3.2 ps at FF (81.1 ps), since the
       leaves of the east port registers gained the new flops. The other
       figures moved by 0.2 ps or less
   * - netlist
     - no cell added, removed, resized or moved. 83 spare cells of release
       1.1 are connected (11 flops and 72 gates), and the inputs of
       ``s_axi_rdata[2]``, ``[9]`` and ``[12]`` changed
   * - SPEF
     - 405 nets routed again, of which 203 the change touched
   * - scan chains
     - chain 0 holds 611 flops, eleven more: the new registers are spare flops
       that joined it beside the flops of their clock leaves. The 33 unused
       spare flops are in no chain

.. list-table:: Figures of release 1.2 (sign-off and project checks)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup slack at SS, hold slack at FF
     - +30.2 ps, +7.8 ps
     - +29.0 ps, +7.6 ps
   * - placed cells besides fill and taps
     - 36,663
     - 36,663
   * - flops, behind clock gates
     - 5,595, 96.7%
     - 5,584, 96.9%
   * - idle and half-rate power of the cells
     - 11.8% and 58.8% of full load
     - 11.6% and 58.8%
   * - leakage at SS, SRAMs estimated
     - 7.446 mW (cells 0.321 mW)
     - 7.446 mW (cells 0.320 mW)
   * - worst clock slew, SS / TT / FF
     - 55.0 / 51.2 / 51.5 ps
     - 54.9 / 51.2 / 51.5 ps
   * - global-route overflow, measured on a copy
     - 6 tracks on 6 gcell edges
     - 7 tracks on 7 gcell edges

Release 1.1
===========

Release 1.1 is made from release 1.0 by the ECO of ``eco/eco.mk`` (run
record Release 1.1: polarity ECO). ``make signoff`` builds release 1.0, the
ECO and the views of release 1.1 in ``build/eco/views/``, with the same files
and names as release 1.0's, signs them off with
``signoff/tiznit_nlc_1_1.toml`` and reads them back
(``make eco-views-check``). ``make signoff RELEASE=1.0`` builds and signs off
release 1.0 alone, whose views stay in ``build/views/``.

For software, release 1.1 adds the field ``invert_error`` at bit 8 of
CONTROL (interface, section Registers). With the field at 0 the block behaves
as release 1.0.

.. list-table:: What changed in each view (read-back of both releases)
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.0
   * - LEF
     - none: the file is the same, outline, pins, layers and obstructions
   * - pins
     - none: the frozen check of the sign-off holds every pin's shape, edge
       and order
   * - Liberty, SS
     - interface figures within 1.7 ps of release 1.0's. The hold time of the
       AXI inputs is 152.7 ps on ``s_axi_wdata[7]`` (151.0 ps on
       ``s_axi_wdata[8]`` before), the setup time of ``s_axi_wstrb[0]``
       267.5 ps (266.8), and the other figures moved by 0.3 ps or less
   * - Liberty, TT
     - within 0.4 ps of release 1.0's
   * - Liberty, FF
     - within 0.3 ps of release 1.0's
   * - netlist
     - 462 cells added (17 gates and 5 scan flops of the patch, 440 spare
       cells), 6 gates removed, 1 cell changed from LVT to SLVT, no cell
       moved
   * - SPEF
     - 257 nets routed again, the nets of the spare cells new
   * - GDS
     - the cells above and the rerouted wires. M8 and M9 and the supply
       straps are unchanged
   * - scan chains
     - chains 2, 3, 4, 5 and 9 hold one flop more: 602, 601, 602, 601 and
       176 flops. The spare flops are in no chain

.. list-table:: Figures of release 1.1 (sign-off and project checks)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup slack at SS, hold slack at FF
     - +29.0 ps, +7.6 ps
     - +24.2 ps, +7.6 ps
   * - placed cells besides fill and taps
     - 36,663
     - 36,207
   * - power at TT, SRAMs estimated
     - 54.0 mW
     - 54.0 mW
   * - idle and half-rate power of the cells
     - 11.6% and 58.8% of full load
     - 11.6% and 58.8%
   * - leakage at TT
     - 0.554 mW
     - 0.554 mW
   * - leakage at SS, SRAMs estimated
     - 7.446 mW (cells 0.320 mW)
     - 7.445 mW (cells 0.320 mW)
   * - static IR drop
     - 1.91%
     - 1.90%
   * - worst clock slew, SS / TT / FF
     - 54.9 / 51.2 / 51.5 ps
     - 54.9 / 51.1 / 51.5 ps
   * - mean insertion at SS, ``clk`` / ``axi_clk``
     - 200 / 211 ps
     - 200 / 211 ps

Spare cells
===========

Release 1.1 holds 44 groups of spare cells, 440 cells in all, so that a later
change of the logic can be made in the metal layers alone. Each group is ten
cells on free sites close together, with its own tie cells. The spares drive
nothing, and every spare cell and tie net is marked dont_touch, so that no
repair of the flow resizes, buffers or removes them.

Group contents
--------------

Every group holds the cells below, all of the RVT flavour. RVT leaks least of
the three flavours that the design uses (a group leaks 0.93 nW at TT, against
8.7 nW in LVT and 88 nW in SLVT), and most of the design's logic is RVT too.
Note that a metal-only change cannot change a cell's flavour, and that the
spare flop is slower than the design's LVT flops.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Kind
     - Cell
     - Inputs tied to
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - ``A`` low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - ``A`` high
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - ``A``, ``B`` low
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - ``A``, ``B`` high
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - ``A``, ``B`` low
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B1``, ``B2`` high
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B`` high
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - ``D``, ``SI``, ``SE``, ``CLK`` low
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - drives the net ``spare_<group>_hi``
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - drives the net ``spare_<group>_lo``

The kit has no multiplexer, so ``mux2`` is an AO22 that takes the select on
``A1`` and its complement on ``B1``, from the group's inverter or from a
complement that the netlist already has. A spare is named
``spare_<group>_<kind>``, for example ``spare_lane3_1_nand2``. The group name
is that of its region with the lane or port number joined to it and the
group's index appended, and ``open_<n>`` for a group outside the regions.

Placement
---------

Every logic cell lies within 20 um of a group, measured as the Manhattan
distance from the cell's centre to the group's centre, which is the mean of
the centres of its ten cells. Each region is cut into equal tiles with one
group at the centre of each. A region starts with one group for every ten
spare cells that 1% of its logic cells would make, and more groups are added
until the whole region is within reach. Logic outside the regions then gets
groups of its own where it is still out of reach. The cells of a group take
the free sites nearest its centre, all within 3.6 um of it. A group inside a
region stays inside that region's box and joins its group, so that
legalization keeps it there.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Region
     - Groups
     - Placement
   * - ``lane_0`` to ``lane_7``
     - 2 each
     - side by side in the band
   * - ``engine``
     - 18
     - two columns of nine
   * - ``delay_line``
     - 2
     - in the channel between the SRAM columns
   * - ``axi``
     - 3
     - along the strip
   * - ``east_0`` to ``east_7``
     - none
     - reached by the east column of the engine's groups
   * - outside the regions
     - 5
     - south and north of the SRAM group, between its rows, at the south end
       of the channel and in the strip below the AXI region

The farthest logic cell is 17.45 um from its group. The table below is
written by the patch stage of the ECO (``build/eco/pnr/reports/spare_groups.rst``)
and copied here from the run of release 1.1.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 22 22 20 20 16

   * - Group
     - Region
     - x, um
     - y, um
     - Cells
   * - axi_0
     - axi
     - 16.51
     - 124.58
     - 10
   * - axi_1
     - axi
     - 45.49
     - 124.39
     - 10
   * - axi_2
     - axi
     - 74.23
     - 124.77
     - 10
   * - delay_line_0
     - delay_line
     - 41.45
     - 44.06
     - 10
   * - delay_line_1
     - delay_line
     - 41.36
     - 80.19
     - 10
   * - engine_0
     - engine
     - 61.82
     - 8.21
     - 10
   * - engine_1
     - engine
     - 77.71
     - 8.72
     - 10
   * - engine_2
     - engine
     - 61.70
     - 21.90
     - 10
   * - engine_3
     - engine
     - 77.89
     - 21.73
     - 10
   * - engine_4
     - engine
     - 61.74
     - 34.61
     - 10
   * - engine_5
     - engine
     - 77.78
     - 34.67
     - 10
   * - engine_6
     - engine
     - 61.74
     - 47.52
     - 10
   * - engine_7
     - engine
     - 77.82
     - 47.95
     - 10
   * - engine_8
     - engine
     - 62.13
     - 60.59
     - 10
   * - engine_9
     - engine
     - 78.07
     - 60.83
     - 10
   * - engine_10
     - engine
     - 61.99
     - 73.55
     - 10
   * - engine_11
     - engine
     - 78.33
     - 73.68
     - 10
   * - engine_12
     - engine
     - 62.01
     - 86.59
     - 10
   * - engine_13
     - engine
     - 77.80
     - 86.89
     - 10
   * - engine_14
     - engine
     - 61.82
     - 99.47
     - 10
   * - engine_15
     - engine
     - 77.74
     - 99.58
     - 10
   * - engine_16
     - engine
     - 61.87
     - 112.70
     - 10
   * - engine_17
     - engine
     - 77.92
     - 112.54
     - 10
   * - lane0_0
     - lane_0
     - 8.59
     - 9.37
     - 10
   * - lane0_1
     - lane_0
     - 21.64
     - 9.26
     - 10
   * - lane1_0
     - lane_1
     - 8.47
     - 24.19
     - 10
   * - lane1_1
     - lane_1
     - 21.48
     - 23.98
     - 10
   * - lane2_0
     - lane_2
     - 8.44
     - 38.69
     - 10
   * - lane2_1
     - lane_2
     - 21.30
     - 38.66
     - 10
   * - lane3_0
     - lane_3
     - 8.74
     - 53.35
     - 10
   * - lane3_1
     - lane_3
     - 21.46
     - 53.51
     - 10
   * - lane4_0
     - lane_4
     - 8.48
     - 67.96
     - 10
   * - lane4_1
     - lane_4
     - 21.65
     - 67.80
     - 10
   * - lane5_0
     - lane_5
     - 8.73
     - 82.54
     - 10
   * - lane5_1
     - lane_5
     - 21.70
     - 82.51
     - 10
   * - lane6_0
     - lane_6
     - 8.61
     - 97.25
     - 10
   * - lane6_1
     - lane_6
     - 21.63
     - 97.25
     - 10
   * - lane7_0
     - lane_7
     - 8.56
     - 111.51
     - 10
   * - lane7_1
     - lane_7
     - 21.46
     - 111.89
     - 10
   * - open_0
     - none
     - 40.05
     - 8.29
     - 10
   * - open_1
     - none
     - 40.23
     - 100.55
     - 10
   * - open_2
     - none
     - 37.34
     - 62.26
     - 10
   * - open_3
     - none
     - 45.50
     - 122.39
     - 10
   * - open_4
     - none
     - 43.08
     - 24.46
     - 10


Ties and open pins
------------------

Each input is tied to the level at which its cell leaks least at SS, where
the cells leak about 12 times more than at TT. The TIEHI net of a group has
ten loads and the TIELO net nine. Neither the kit's Liberty nor the sign-off
limits the fanout, and the tie cells have no load limit. All outputs are left
open.

The flop's ``CLK`` is tied low, so it is on neither clock tree, loads no tree
net and draws no clock power. Its ``D``, ``SI`` and ``SE`` are tied low as
well, and its state after power-up is unknown and read by nothing. The
spare flops belong to no scan chain, and the timer lists their clock pins as
unclocked.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - cells
     - 440 (1.2% of the 36,207 cells besides fill and taps)
   * - area
     - 50.04 um2 (0.93% of the 5,397.4 um2 of standard cells)
   * - leakage at TT
     - 40.8 nW
   * - leakage at SS
     - 494.8 nW
   * - idle and half-rate power
     - 11.6% and 58.8% of full load, unchanged

Leakage was read from the kit's TT and SS Liberty with the tie levels above.
The power ratios are read at TT, and the spares add the same 0.00004 mW to
the full-load, idle and half-rate figures, which moves each ratio by less
than 0.001 points.

Metal-only change
-----------------

A change on the spares keeps every cell, tap and fill cell where it is and
alters only wires and vias. Release 1.2 was made so (``metal/``), and the
steps below are those that it needed:

#. Synthesize the new RTL with the settings of release 1.0 and compare it
   with the routed netlist register input by register input, by simulation
   of both on the same patterns. Hold the accumulators next to their bounds
   in many of the patterns, or rare functions such as the limit conditions are
   not told apart.
#. Find the nets that carry each input of the new logic. Synthesis splits a
   function such as an adder's limit into parts (the limits at the upper and
   at the lower bound), which the change must OR again. Pair parts by their
   place in the layout, not by patterns alone.
#. Take the cells from the group nearest the logic, and from the next group
   where one group does not have enough of a kind. Put the latest input
   through the fewest cells.
#. Clear dont_touch on the spare cells and on their tie nets for the edit,
   disconnect the inputs to be used from the tie nets, and connect them.
   Inputs that the change does not use stay tied; an AND is an AO21 or AO22
   with its other inputs on the group's TIELO net.
#. Of the nets that carry one function, tap the least critical: the highest
   setup slack less the delay that the tap adds to its driver, a branch of a
   buffered tree rather than the input of a critical sink.
#. Clock a spare flop from the nearest leaf of its clock that clocks flops
   directly. A leaf that feeds clock gates arrives about 90 ps before the
   flops' clocks. Leave alone a leaf whose flops launch or capture paths near
   the worst of the block, since the new sink makes its edge later, and give
   no leaf more than two new sinks.
#. Connect ``SE`` to the ``scan_en`` net of the flop beside it, and ``SI`` and
   ``QN`` into the chain at the nearest link whose scan input comes straight
   from a flop on the same leaf. That chain then holds one flop more, and its
   output inverts once more (see `Scan chains`_).
#. Hold every untouched wire: in a session read from DEF, turn each untouched
   net into special wiring, which the router never moves (fixed wire and
   dont_touch do not stop it). Take off only the branches that led to pins
   that a net lost. Route the touched nets on M2 to M4, first those with no
   wire above M4 with the router's top layer at M4, then the others with the
   top layer at M7, since a lower one routes anew every net with wire above
   it, with vias up from M4 barred around their new pins. Splice the routes
   into the held design (release 1.2.1).
#. Check each spare pin's access before the mapping is fixed: under held
   wires a pin can have no legal via at all, and a new input beside a tied
   pin can share its only track with the tie. Take another cell, or join the
   tied pin of the pair to the new input where the cell's function allows it.
#. Keep the new wires short on M2 to M4, whose resistance is higher than the
   upper layers': repeat a spare flop's output with spare buffers every
   30 um, take the scan enable from the nearest net of its tree, and pass
   over scan links and clock leaves whose slack would not pay for the branch.
   Judge hold at both corners with the scan inputs timed.
#. Extract the parasitics again, and time both modes at SS, TT and FF, the
   clock slew of each leaf net that gained a pin included.
#. Run the whole sign-off again with a ``[frozen]`` table whose start is the
   routed database of the release before and whose ``keep`` list holds
   ``base_layers``. Keep the spare cells' names: a renamed cell counts as
   removed and added, and the equivalence checks find the registers that the
   spare flops hold by their function.

Use by release 1.2
------------------

Release 1.2 used 83 spare cells, 11 flops and 72 gates, in 19 groups, and
left 357. The table below is written by ``metal/spare_table.py`` into
``build/metal/pnr/reports/spare_table.rst`` and copied here from the run of
release 1.2. Tie cells are not listed, since every group keeps both.

.. list-table:: Spare groups after release 1.2
   :header-rows: 1
   :widths: 16 12 36 36

   * - Group
     - x, y um
     - Used by release 1.2
     - Left
   * - axi_0
     - 16.2, 124.5
     - nand2, nor2, flop
     - inv, buf, xor2, mux2, ao21
   * - axi_1
     - 45.3, 124.2
     - inv, nand2, nor2, ao21
     - buf, xor2, mux2, flop
   * - axi_2
     - 74.2, 124.6
     - inv, nor2, mux2
     - buf, nand2, xor2, ao21, flop
   * - delay_line_0
     - 41.1, 44.0
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - delay_line_1
     - 41.2, 80.0
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - engine_0
     - 61.8, 7.9
     - inv, nand2, nor2, xor2, mux2, ao21, flop
     - buf
   * - engine_1
     - 77.7, 8.6
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - engine_2
     - 61.5, 21.7
     - inv, nand2, nor2, xor2, mux2, ao21, flop
     - buf
   * - engine_3
     - 77.7, 21.5
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - engine_4
     - 61.6, 34.4
     - inv, nand2, nor2, xor2, mux2, ao21, flop
     - buf
   * - engine_5
     - 77.5, 34.6
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - engine_6
     - 61.6, 47.5
     - inv, nand2, nor2, xor2, mux2, ao21, flop
     - buf
   * - engine_7
     - 77.7, 47.7
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - engine_8
     - 61.9, 60.4
     - inv, nand2, nor2, xor2, mux2, ao21, flop
     - buf
   * - engine_9
     - 77.8, 60.6
     - nand2
     - inv, buf, nor2, xor2, mux2, ao21, flop
   * - engine_10
     - 61.6, 73.4
     - inv, nand2, nor2, xor2, mux2, ao21, flop
     - buf
   * - engine_11
     - 78.1, 73.4
     - nand2, nor2
     - inv, buf, xor2, mux2, ao21, flop
   * - engine_12
     - 62.0, 86.4
     - inv, nand2, nor2, xor2, flop
     - buf, mux2, ao21
   * - engine_13
     - 77.5, 86.8
     - inv, nand2, nor2, mux2, flop
     - buf, xor2, ao21
   * - engine_14
     - 61.6, 99.3
     - inv, nand2, nor2, xor2, mux2, ao21, flop
     - buf
   * - engine_15
     - 77.7, 99.4
     - inv, nand2, nor2
     - buf, xor2, mux2, ao21, flop
   * - engine_16
     - 61.5, 112.6
     - nand2, flop
     - inv, buf, nor2, xor2, mux2, ao21
   * - engine_17
     - 77.8, 112.3
     - inv, nand2, nor2
     - buf, xor2, mux2, ao21, flop
   * - lane0_0
     - 8.2, 9.2
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane0_1
     - 21.4, 9.3
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane1_0
     - 8.1, 24.1
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane1_1
     - 21.3, 23.8
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane2_0
     - 8.3, 38.4
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane2_1
     - 21.2, 38.5
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane3_0
     - 8.6, 53.1
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane3_1
     - 21.1, 53.4
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane4_0
     - 8.3, 67.9
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane4_1
     - 21.2, 67.7
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane5_0
     - 8.5, 82.4
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane5_1
     - 21.5, 82.4
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane6_0
     - 8.4, 96.9
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane6_1
     - 21.5, 97.1
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane7_0
     - 8.2, 111.4
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - lane7_1
     - 21.2, 111.7
     - nor2
     - inv, buf, nand2, xor2, mux2, ao21, flop
   * - open_0
     - 39.8, 8.1
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - open_1
     - 40.0, 100.5
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - open_2
     - 37.0, 62.1
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop
   * - open_3
     - 45.3, 122.3
     - inv, nand2
     - buf, nor2, xor2, mux2, ao21, flop
   * - open_4
     - 42.9, 24.3
     - none
     - inv, buf, nand2, nor2, xor2, mux2, ao21, flop

83 of 352 logic cells and flops used, in 19 of 44 groups.

The change found every kind that it needed, but not always in the group
nearest the logic (run record Release 1.2: change on the spare cells). The
three groups of the AXI strip have one NOR2 and one inverter each, and the
clear and the read data took a NOR2 18 um away and two inverters 12 um away.
Every group of the bank's west column used its only inverter. No leaf of the
``clk`` tree that clocks flops lies in the bank, so the clocks of the group
registers run 12 to 27 um.

Plan for the next base-layer release
------------------------------------

The next release that changes the base layers should change the spare plan
as follows:

* Give every group two inverters, and the groups of the AXI strip, which hold
  the register decode and read data, two NOR2 cells each, with twice as many
  groups along the strip.
* Put a spare clock buffer of each clock beside every group of the bank, its
  input on a leaf that clocks flops and its output open, so that a spare
  flop's clock is a short wire at the tree's arrival.
* Make the revision field of ID, bits [15:8], of eight tie pairs: each bit of
  the read data's ID input is a short wire to a TIEHI and a TIELO cell side by
  side in the AXI strip, joined to one of them by a single via, so that a
  later release sets a bit by moving one via on one mask.
* Route the spare groups' tie nets and pins on M1 and M2 only, and reserve
  tracks of M2 to M4 over the groups, so that a change can connect them
  without the upper masks. Release 1.2.1 found the output of one XOR2 and an
  input of one AO22 without a legal via under the wires around them.
* Balance the scan chains. Chain 0 holds 611 flops against a mean of 560
  (5,595 flops in ten chains), and the longest chain sets the shift: each
  pattern takes 611 shift cycles, 51 more (9%) than ten chains of 560, or
  255 ns more at the 200 MHz of the shift mode. The nine ``clk`` chains
  differ by 11 flops at most; most of the spread is chain 9, which holds the
  176 flops of ``axi_clk`` alone. Stitch ten chains of 559 or 560 flops with a
  lockup latch where a chain passes from one clock to the other, and stitch
  the spare flops into the chains at that time, so that a change on spares
  lengthens no chain.

Release 1.3 took this plan in part. Every group has two inverters and a
clock buffer, whose input is tied rather than on a leaf, so that a change
joins it to the nearest leaf; three groups stand in the AXI strip, with one
NOR2 each. The revision field comes from eight tie cells, each abutting a
tie cell of the other level, and a change moves the bit's V1 and the end of
its M2 wire rather than a single via. The chains hold 559 or 560 flops, with
the ``axi_clk`` flops at the end of chain 9 after a crossing whose clocks
arrive together, and no lockup latch; the spare flops stay out of the chains.
The tie nets and the tracks over the groups are still left to the router.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - die
     - 91.152 x 127.710 um (11,641.0 um2)
   * - height over width
     - 1.401, long edges east and west
   * - core
     - 86.832 x 123.390 um, 2.16 um inside each edge
   * - utilization of the core, routed
     - 61.6% (whole sign-off run)

The pins lie at the die boundary, 0.024 um wide and 0.084 um deep. The
positions below are pin centres in um from the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 104
     - ``raw_valid``, ``raw_s1``, ``raw_s2``
   * - east
     - M4
     - 128
     - ``err_valid``, ``err_data``, ``smp_valid``, ``smp_data``
   * - north
     - M5
     - 110
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``s_axi_*``
   * - south
     - M5
     - 21
     - ``scan_en``, ``scan_in``, ``scan_out``

West and east edges
-------------------

The AXI block takes a strip of 6.48 um along the north edge of the core
(y = 119.07 to 125.55 um). The eight bands share the core height below it,
14.614 um each from y = 2.16 um, and lane ``i`` and the west and east pins of
position ``i`` lie in band ``i``. Inside a band the pins are spread evenly in
the order of the columns below, from south to north, and each bus in
ascending bit order. The tables give the y of each group.

.. list-table:: West edge
   :header-rows: 1
   :widths: 8 22 16 27 27

   * - Band
     - Band y
     - ``raw_valid[i]``
     - ``raw_s1[5i+4:5i]``
     - ``raw_s2[7i+6:7i]``
   * - 0
     - 2.16 to 16.77
     - 3.228
     - 4.236 to 8.412
     - 9.468 to 15.708
   * - 1
     - 16.77 to 31.39
     - 17.820
     - 18.876 to 23.052
     - 24.060 to 30.348
   * - 2
     - 31.39 to 46.00
     - 32.412
     - 33.468 to 37.644
     - 38.700 to 44.940
   * - 3
     - 46.00 to 60.62
     - 47.052
     - 48.108 to 52.284
     - 53.292 to 59.580
   * - 4
     - 60.62 to 75.23
     - 61.644
     - 62.700 to 66.876
     - 67.932 to 74.172
   * - 5
     - 75.23 to 89.84
     - 76.284
     - 77.340 to 81.516
     - 82.524 to 88.812
   * - 6
     - 89.84 to 104.46
     - 90.876
     - 91.932 to 96.108
     - 97.164 to 103.404
   * - 7
     - 104.46 to 119.07
     - 105.516
     - 106.524 to 110.700
     - 111.756 to 118.044

.. list-table:: East edge
   :header-rows: 1
   :widths: 8 18 13 22 13 26

   * - Band
     - Band y
     - ``err_valid[i]``
     - ``err_data[6i+5:6i]``
     - ``smp_valid[i]``
     - ``smp_data[8i+7:8i]``
   * - 0
     - 2.16 to 16.77
     - 3.036
     - 3.900 to 8.172
     - 9.036
     - 9.900 to 15.900
   * - 1
     - 16.77 to 31.39
     - 17.628
     - 18.492 to 22.812
     - 23.628
     - 24.492 to 30.540
   * - 2
     - 31.39 to 46.00
     - 32.268
     - 33.084 to 37.404
     - 38.268
     - 39.132 to 45.132
   * - 3
     - 46.00 to 60.62
     - 46.860
     - 47.724 to 51.996
     - 52.860
     - 53.724 to 59.772
   * - 4
     - 60.62 to 75.23
     - 61.452
     - 62.316 to 66.636
     - 67.500
     - 68.364 to 74.364
   * - 5
     - 75.23 to 89.84
     - 76.092
     - 76.956 to 81.228
     - 82.092
     - 82.956 to 89.004
   * - 6
     - 89.84 to 104.46
     - 90.684
     - 91.548 to 95.868
     - 96.732
     - 97.596 to 103.596
   * - 7
     - 104.46 to 119.07
     - 105.324
     - 106.188 to 110.460
     - 111.324
     - 112.188 to 118.188

North and south edges
---------------------

The clock pins stand at the middle of the north edge. The AXI pins are split
into two halves on either side of them, each bus in ascending bit order from
west to east.

.. list-table:: North edge, from west to east
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - x, um
   * - ``s_axi_awaddr[11:0]``
     - 11.436 to 17.964
   * - ``s_axi_awready``, ``s_axi_awvalid``
     - 18.588, 19.164
   * - ``s_axi_wdata[31:0]``
     - 19.788 to 38.220
   * - ``s_axi_wready``
     - 38.796
   * - ``s_axi_wstrb[3:0]``
     - 39.420 to 41.196
   * - ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_bresp[0]``
     - 41.772, 42.396, 42.972
   * - ``clk``, ``axi_clk``
     - 45.084, 46.092
   * - ``s_axi_bresp[1]``, ``s_axi_bvalid``
     - 48.156, 48.780
   * - ``axi_rst_n``, ``rst_n``
     - 49.356, 49.980
   * - ``s_axi_araddr[11:0]``
     - 50.556 to 57.084
   * - ``s_axi_arready``, ``s_axi_arvalid``
     - 57.708, 58.284
   * - ``s_axi_rdata[31:0]``
     - 58.908 to 77.340
   * - ``s_axi_rready``
     - 77.916
   * - ``s_axi_rresp[1:0]``
     - 78.540 to 79.116
   * - ``s_axi_rvalid``
     - 79.692

.. list-table:: South edge, from west to east
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - x, um
   * - ``scan_en``
     - 29.772
   * - ``scan_in[9:0]``
     - 31.356 to 45.564
   * - ``scan_out[9:0]``
     - 47.148 to 61.356

``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not read, and
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are always 0, because the slave
answers only OKAY and SLVERR.

Layers over the block
---------------------

The abstract obstructs M1 to M9 across the whole outline and asks for no halo
outside it. The sign-off routing check holds the block's signal nets at or
below M7 and its supply shapes at or below M9. The chip can therefore route
none of its signals over the block, on any layer, and must take them around
it.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Layer
     - Use in the block
     - Open to the chip over the block
   * - M1
     - cell pins and rails
     - nothing
   * - M2 to M7
     - signal routing, rails on M2, and supply straps on M5, M6 and M7 down
       to the rails and the SRAMs' M4 supply pins
     - nothing
   * - M8
     - horizontal supply straps, which are the VDD and VSS pins
     - the chip's supply, landing on the block's straps
   * - M9
     - vertical supply straps, which are the VDD and VSS pins
     - the chip's supply, landing on the block's straps

Power
=====

Supply pins
-----------

The block has one supply pair, ``VDD`` (power) and ``VSS`` (ground). Each strap
of M8 and M9 is a pin shape of its net, and the chip's grid must land on
them. Because the rest of M8 and M9 is obstructed, the chip's straps over the
block must lie on the positions and widths below.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 10 9 13 14 14 12

   * - Layer
     - Direction
     - Width
     - VSS to VDD spacing
     - Pitch of a net
     - Offset
     - VSS centres
     - VDD centres
     - Extent
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - 2.0 um from the core edge
     - y = 4.16 + 21.6 k, k = 0 to 5
     - y = 7.36 + 21.6 k, k = 0 to 5
     - x = 2.16 to 88.992
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - 2.0 um from the core edge
     - x = 4.16 + 21.6 k, k = 0 to 3
     - x = 7.36 + 21.6 k, k = 0 to 3
     - y = 2.151 to 125.559

Static IR drop
--------------

The block's drop was computed at TT (0.70 V) for the 54.0 mW of the workload
run, static, with ideal supplies at the four M9 pin shapes of each net (whole
sign-off run). The limit of 3% holds per rail from the chip's supply to the
cells, and the drops of the two levels add, so the chip's grid may lose only
the remainder between its supply and the block's M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 30

   * - Rail
     - Worst drop
     - At
     - Left to the chip's grid
   * - VDD
     - 13.3 mV (1.90%)
     - ``u_delay_line._0833_``, (43.2, 82.89) um
     - 1.10% (7.7 mV)
   * - VSS
     - 13.3 mV (1.90%)
     - ``clkbuf_leaf_53_clk``, (42.39, 98.82) um
     - 1.10% (7.7 mV)

The power behind the drop includes the SRAMs' estimate (see `Power figures`_),
so the drop is an estimate too.

Clocks
======

Insertion delay
---------------

The project checks measure both trees on the extracted wires at each corner,
each register's arrival taken midway between early and late. The ``clk`` tree
holds 5,404 flops and the eight SRAM clock pins, and the ``axi_clk`` tree 175
flops. The mode ``shift`` gives the same arrivals, because the trees are the
same.

.. list-table:: Insertion delay, ps (project checks)
   :header-rows: 1
   :widths: 10 22 12 22 14 20

   * - Corner
     - ``clk`` registers, mean (range)
     - ``clk`` SRAM pins, mean
     - ``axi_clk`` registers, mean (range)
     - Difference of the means
     - Worst slew, ``clk`` / ``axi_clk``
   * - SS
     - 200.2 (166.0 to 224.8)
     - 200.0
     - 211.0 (203.6 to 216.8)
     - 10.8
     - 54.9 / 43.1
   * - TT
     - 145.3 (121.1 to 163.6)
     - 142.6
     - 155.0 (149.5 to 159.6)
     - 9.6
     - 51.1 / 33.5
   * - FF
     - 115.5 (97.0 to 133.2)
     - 111.2
     - 122.7 (118.5 to 126.4)
     - 7.2
     - 51.5 / 29.5

The limits are 350 ps of insertion, 28 ps between the means and 60 ps of slew
at any pin of either tree. Inside the block the tree of ``axi_clk`` is delayed
at its pin by BUFx4 cells to the mean arrival of ``clk``.

The models state the earliest and latest arrival behind each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's tree
builder can read. At an ideal rising edge on the pin they are:

.. list-table:: Clock tree paths of the models, ps
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``axi_clk`` earliest
     - ``axi_clk`` latest
   * - SS
     - 142.9
     - 211.5
     - 193.2
     - 214.5
   * - TT
     - 106.5
     - 157.4
     - 142.4
     - 158.1
   * - FF
     - 86.7
     - 129.1
     - 113.5
     - 125.6

Matching the neighbours
-----------------------

The port budgets count from the mean arrival of each tree at the block's
registers, because the clocks of the neighbours are matched to it. The chip's
tree must clock the lane equalizer and the ADC's retiming flops at the instant
at which the block's registers see ``clk``. It must reach the block's ``clk``
pin earlier than those flops by the block's insertion delay (200.2 ps at SS,
145.3 ps at TT, 115.5 ps at FF). The AXI master is matched to
``axi_clk`` in the same way (211.0, 155.0 and 122.7 ps).

Relation of the two clocks
--------------------------

``clk`` (941.176 ps) and ``axi_clk`` (1,882.353 ps) must come from one source,
with ``axi_clk`` divided by two from ``clk`` and rising edges aligned at the
block's pins. The block times all paths between them as synchronous paths
whose tightest pair of edges is one ``clk`` period apart, and it has no
synchronizer. Both trees were timed from pins that switch together.

A skew between the two pins, as the chip delivers them, adds to the difference
of the means above and moves all paths between the clocks by the same amount.
The means may differ by at most 28 ps, and ``axi_clk`` already arrives the
later of the two. The chip may therefore deliver ``axi_clk`` at most 17.2 ps
(SS), 18.4 ps (TT) and 20.8 ps (FF) after ``clk``, or at most 38.8, 37.6 and
35.2 ps before it. The paths between the clocks are not in the models, so the
chip's flat timing must read them from the netlist and SPEF with the skew that
the chip delivers.

Shift mode
----------

In mode ``shift`` the tester drives both clock pins with one shift clock of
5 ns, so ``clk`` and ``axi_clk`` share one period and one waveform, and
``scan_en`` is 1.

Port timing
===========

Budgets
-------

Port delays count from the mean arrival of the tree of the port's clock at the
block's registers. In the SDC they count from the clock pin of the register
nearest that mean (``-reference_pin``). The block was signed off with
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. The part
left inside the block holds the clock-to-output and setup of its registers,
and it is given after the setup uncertainty of 28 ps. The minimum input and
output delays are 0.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1
   :widths: 30 12 24 18 16

   * - Ports
     - Clock
     - Outside the block
     - Left inside
     - Period
   * - west inputs (``raw_*``)
     - ``clk``
     - 376.5 ps (40%)
     - 536.7 ps
     - 941.2 ps
   * - east inputs (``err_*``)
     - ``clk``
     - 611.8 ps (65%)
     - 301.4 ps
     - 941.2 ps
   * - east outputs (``smp_*``)
     - ``clk``
     - 611.8 ps (65%)
     - 301.4 ps
     - 941.2 ps
   * - AXI inputs (``s_axi_*``, ``axi_rst_n``)
     - ``axi_clk``
     - 941.2 ps (50%)
     - 913.2 ps
     - 1,882.4 ps
   * - AXI outputs (``s_axi_*``)
     - ``axi_clk``
     - 941.2 ps (50%)
     - 913.2 ps
     - 1,882.4 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 470.6 ps (50%)
     - 442.6 ps
     - 941.2 ps
   * - ``rst_n``
     - none
     - ``set_max_delay`` of 941.2 ps from the pin, no hold check
     -
     -

In mode ``shift`` each port keeps its share of the 5 ns period: 2,000 ps for
the west inputs, 3,250 ps for the east ports, and 2,500 ps for the AXI and
scan ports. ``rst_n`` keeps its bound of 941.2 ps.

The boundary in the models
--------------------------

The read-back gives the boundary as the models state it, with ideal
transitions at the inputs and 5 fF on the outputs. Setup and hold are the
times before and after the rising edge at the block's clock pin between which
an input must be stable. Clock-to-output is the time from that edge to the
output pin.

.. list-table:: Interface timing of the models, ps (read-back of the views)
   :header-rows: 1
   :widths: 26 20 10 10 10 24

   * - Ports
     - Figure
     - SS
     - TT
     - FF
     - Worst port at SS
   * - west inputs
     - setup
     - 15.1
     - 6.9
     - 2.1
     - ``raw_valid[3]``
   * - west inputs
     - hold
     - 141.1
     - 107.9
     - 88.3
     - ``raw_s1[23]``
   * - east inputs
     - setup
     - 1.6
     - -14.9
     - -19.6
     - ``err_data[15]``
   * - east inputs
     - hold
     - 122.6
     - 92.0
     - 77.9
     - ``err_data[45]``
   * - AXI inputs
     - setup
     - 266.8
     - 177.5
     - 127.9
     - ``s_axi_wstrb[0]``
   * - AXI inputs
     - hold
     - 151.0
     - 115.1
     - 93.9
     - ``s_axi_wdata[8]``
   * - east outputs
     - clock to output, min
     - 271.5
     - 198.4
     - 154.5
     - ``smp_valid[1]``
   * - east outputs
     - clock to output, max
     - 361.6
     - 254.3
     - 192.4
     - ``smp_data[14]``
   * - AXI outputs
     - clock to output, min
     - 297.3
     - 215.5
     - 167.8
     - ``s_axi_rdata[25]``
   * - AXI outputs
     - clock to output, max
     - 484.6
     - 343.3
     - 261.7
     - ``s_axi_wready``

The models also give a minimum ``clk`` period of 920.3 ps at SS, 665.5 ps at
TT and 530.2 ps at FF. They limit input transitions to 310 to 320 ps,
depending on the pin, and output loads to 92.16 fF.

The boundary in sign-off
------------------------

.. list-table:: Worst slack at the ports in mode ``func``, ps (whole sign-off run)
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - west inputs
     - setup
     - 307.1
     - 374.6
     - 410.1
   * - west inputs
     - hold
     - 33.9
     - 17.5
     - 7.6
   * - east inputs
     - setup
     - 93.3
     - 166.0
     - 199.8
   * - east inputs
     - hold
     - 36.5
     - 24.5
     - 13.2
   * - AXI inputs
     - setup
     - 426.9
     - 575.0
     - 657.7
   * - AXI inputs
     - hold
     - 35.5
     - 20.8
     - 12.1
   * - east outputs
     - setup
     - 120.2
     - 179.9
     - 217.2
   * - east outputs
     - hold
     - 83.3
     - 57.2
     - 40.3
   * - AXI outputs
     - setup
     - 629.3
     - 717.7
     - 769.2
   * - AXI outputs
     - hold
     - 85.3
     - 56.9
     - 40.2

At SS the sign-off names the same worst port as the models in every row.

Reference of the two
--------------------

The models count from the edge at the clock pin, while the budgets and the
sign-off count from the mean arrival of the tree at the registers, which lies
one insertion delay later. Each pair of figures gives back the arrival that
the budget counts from, with ``T`` the period of the port's clock and the
uncertainties of 28 ps (setup) and 8 ps (hold):

.. code-block:: text

   input setup     T - 28 - budget - model setup - slack
   input hold      slack + model hold + 8
   output setup    slack + model max clock to output + budget + 28 - T
   output hold     model min clock to output - 8 - slack

.. list-table:: Arrival given back by the models and the sign-off, ps
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Ports
     - Check
     - SS
     - TT
     - FF
     - Clock
   * - west inputs
     - setup / hold
     - 214.5 / 183.0
     - 155.2 / 133.4
     - 124.5 / 103.9
     - ``clk``
   * - east inputs
     - setup / hold
     - 206.5 / 167.1
     - 150.3 / 124.5
     - 121.2 / 99.1
     - ``clk``
   * - east outputs
     - setup / hold
     - 180.4 / 180.2
     - 132.8 / 133.2
     - 108.2 / 106.2
     - ``clk``
   * - mean insertion of ``clk``
     -
     - 200.2
     - 145.3
     - 115.5
     - ``clk``
   * - AXI inputs
     - setup / hold
     - 219.5 / 194.5
     - 160.7 / 143.9
     - 127.6 / 114.0
     - ``axi_clk``
   * - AXI outputs
     - setup / hold
     - 200.7 / 204.0
     - 147.8 / 150.6
     - 117.7 / 119.6
     - ``axi_clk``
   * - mean insertion of ``axi_clk``
     -
     - 211.0
     - 155.0
     - 122.7
     - ``axi_clk``

The arrivals so given back lie between 34 ps below and 15 ps above the mean
insertion of their tree, so the models and the layout agree on the boundary.
The rest is of the size of the 5% clock derates and of the driving cell that
sign-off puts on all inputs, clock pins included, where the read-back applies
ideal edges. It was not split further. The chip's timer sees the same boundary
from either view, from the models against the edge at the clock pin, and from
the netlist, SPEF and SDC against the mean arrival.

Resets and scan
===============

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 48 20

   * - Reset
     - Minimum length
     - Alone, at the ports
     - Timing
   * - ``rst_n``
     - 4 ``clk`` cycles (3.8 ns), both clocks running
     - The core is in reset at each ``clk`` edge two edges after one at which
       ``rst_n`` was sampled low, and leaves reset at the second or third edge
       after ``rst_n`` rises. In reset ``smp_valid`` and ``smp_data`` are 0,
       samples and errors are dropped, accesses to ACC and MONITOR with the
       core in reset at ``a0`` or at the ``clk`` edge after it answer SLVERR,
       reads with ``rdata`` 0, and STATUS reads ``0x0000_0001``. The AXI
       registers keep their values and the AXI port keeps answering.
     - asynchronous at the pin, into a two-flop synchronizer on ``clk``
   * - ``axi_rst_n``
     - 1 ``axi_clk`` cycle, sampled low at one rising edge
     - From the first ``axi_clk`` edge at which it is low, ``s_axi_bvalid``,
       ``s_axi_rvalid`` and the readies are low, ``bresp``, ``rresp`` and
       ``rdata`` are 0, and the registers return to their reset values (mode
       freeze, DELAY 0, WINDOW 10). This clears the delay line and restarts
       the monitor windows. ``smp_*`` keep running and the accumulators keep
       their values. The slave can raise a ready at the first edge at which
       ``axi_rst_n`` is sampled high.
     - timed like the AXI inputs

The minimum of ``rst_n`` keeps the core in reset across at least one
``axi_clk`` edge, so that the AXI side clears its half of each transfer.

Scan chains
-----------

The ten chains were stitched after placement, each through the flops behind
one clock gate at a time. Chain ``c`` runs from ``scan_in[c]`` to
``scan_out[c]`` and holds the flops of one clock only.

.. list-table:: Scan chains (layout's chain report, traced by the project checks)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops in each
   * - 0, 1, 3, 5, 7
     - ``clk``
     - 600
   * - 2, 4, 6, 8
     - ``clk``
     - 601
   * - 9
     - ``axi_clk``
     - 175

The chains hold 5,579 flops in all. ``scan_en`` selects the scan inputs and
opens the clock gates through their test enables, and it must be 0 in function
mode, where the value of ``scan_out`` is not defined. Each flop passes on the
inverse of its scan input, because the scan flops have only an inverting
output. A bit at ``scan_in[c]`` appears at ``scan_out[c]`` after as many
shift edges as the chain has flops, inverted when that number is odd. The
project checks shift a pattern through all ten chains of the routed netlist
and read back all 640 bits as expected.

The scan ports are budgeted on ``clk`` in both modes, with half of its period
outside the block. The models relate ``scan_in[9]`` and ``scan_out[9]`` to
``axi_clk``, whose flops chain 9 holds, and the other scan ports to ``clk``.

Power figures
=============

The sign-off reads power at TT on the workload run of the testbench in mode
``func``, over the whole run of 14,540 ns.

.. list-table:: Power at TT on the workload run (whole sign-off run)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - mW
   * - standard cells, sequential
     - 9.0
   * - standard cells, combinational
     - 9.7
   * - clock tree
     - 3.9
   * - SRAMs (estimate)
     - 31.4
   * - total
     - 54.0
   * - of the total, leakage
     - 0.55

The project checks read the cells over the windows of run record Power of the
full-load window, at TT with the parasitics of the routed design. Their cell
figures include the clock tree. The SRAMs add 23.38 mW in each window by
their Liberty figure, and are left out of the ratios.

.. list-table:: Power at TT by load (project checks)
   :header-rows: 1
   :widths: 10 14 24 18 14 20

   * - Load
     - Bench run
     - Window, ns
     - Cells, mW
     - Clock, mW
     - Of full load
   * - full
     - ``workload``
     - 3,186.7 to 14,480.1
     - 23.28
     - 3.99
     - 100%
   * - half
     - ``half_rate``
     - 1,352.7 to 2,483.3
     - 13.68
     - 2.56
     - 58.8% (at most 60%)
   * - idle
     - ``idle``
     - 243.2 to 4,948.2
     - 2.71
     - 1.12
     - 11.6% (at most 15%)

The SRAM figures rest on the SRAM's typical-only view and on the
specification's 2 mW per macro, which the sign-off limits state, so the total
of 54.0 mW and the IR drop are estimates. The cell figures and the ratios do
not depend on them. Glitch power is left out, because the activity comes from
a simulation without cell delays.

Leakage
-------

The project checks measure leakage on the routed netlist, read over its DEF
and with its SPEF, at TT and at SS (``make checks``, target
``check-leakage``). Each corner is read in a separate session with the kit's
Liberty of that corner for the L, R and SL cells, and the SS files state
0.63 V and 100 C. The leakage of a cell depends on its state, which follows
the timer's default activity. The tap, fill and decap cells have no Liberty
view and count as zero. The table is written to
``build/checks/leakage/leakage.txt``.

.. list-table:: Leakage by corner (project checks)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Conditions
     - Standard cells, mW
     - SRAMs, mW
     - Total, mW
   * - TT
     - 0.70 V, 25 C
     - 0.038
     - 0.516
     - 0.554
   * - SS
     - 0.63 V, 100 C
     - 0.320
     - 7.126 (estimate)
     - 7.445 (estimate)

The TT total agrees with the 0.55 mW of the whole sign-off run. The SRAMs
have a typical view only, so their SS figure is an estimate: each macro's
Liberty figure at TT, 0.1289 mW, times 13.82, the ratio of SS to TT leakage of
the kit's RVT inverter INVx1 (707.2 pW against 51.16 pW), that is 1.782 mW a
macro. The factor is stated once and is the same in every release, so the
SRAMs' estimate does not move with the standard cells' mix of threshold
voltages; up to release 1.3 the tables scaled it by the standard cells' own
ratio of SS to TT, 8.37 for release 1.0 and 8.67 for release 1.3.

.. list-table:: Leakage of the standard cells by flavour (project checks)
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - Flavour
     - Cells
     - TT, uW
     - SS, uW
     - SS over TT
   * - L
     - 10,856
     - 20.30
     - 195.78
     - 9.6
   * - R
     - 23,547
     - 1.89
     - 26.32
     - 13.9
   * - SL
     - 1,804
     - 15.98
     - 97.72
     - 6.1

Scaled by the SL or the L ratio instead, the SRAMs would leak 3.1 or 4.9 mW
at SS. The SL cells are 5% of the cells and give 31% of their leakage at SS.

Integration items
=================

The integrator must confirm or carry the following.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - What the chip must do
   * - polarity of ``err_data``
     - The block takes the slicer error as the decision minus the equalizer's
       input (``e = d - y``). With the opposite sign the sign-error loop moves
       a gain away from its correct value until it saturates (design review,
       case C3). The polarity must be confirmed with the equalizer. From
       release 1.1 on, an equalizer that delivers ``y - d`` is served by
       setting ``invert_error`` (CONTROL bit 8) in freeze or in the same write
       as the mode, and no change at the chip's top is needed.
   * - hold at the boundary
     - The constraints let an input change at the mean arrival of its tree,
       with no clock-to-output or wire of the neighbour, and leave 7.6 ps of
       hold at FF on the west inputs (``raw_s2[51]``), 13.2 ps on the east
       inputs and 12.1 ps on the AXI inputs. In the frame of the models the
       inputs must be held 88.3 ps (west), 77.9 ps (east) and 93.9 ps (AXI)
       after the edge at the clock pin at FF, and 141.1, 122.6 and 151.0 ps at
       SS. The chip's flat timing must show that the neighbours'
       clock-to-output and wires cover the skew between their clocks and the
       block's, with the chip's hold uncertainty.
   * - clock pins
     - ``clk`` and ``axi_clk`` from one source with rising edges aligned, and
       the skew between the pins within the share of 28 ps that the block
       leaves (see `Relation of the two clocks`_).
   * - ``rst_n``
     - ``rst_n`` is asynchronous at the pin and reaches only the block's
       reset synchronizer. The chip's constraints should bound it by a
       maximum delay with no hold check, as the block's do, rather than time
       the setup arc of the models as a synchronous input.
   * - SRAM layout
     - The SRAM cell is empty in the GDS and was taken as its LEF pins by the
       layout-versus-schematic check, so the chip's merge must supply it.
   * - global-route overflow (open)
     - Listed in ``signoff/pending`` as ``global_route_overflow``. Global
       routing ends 7 gcell edges one track over the derated capacity after
       the first route and after the repair, all in the gcell column at
       x = 52.44 to 53.01 um that the east edge of the east SRAM column cuts.
       Detailed routing is clean there, so the views are not affected.

Not checked by the sign-off
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State in the whole sign-off run
   * - antenna rules
     - not judged, because the kit has none
   * - DRC
     - the flow's deck ran on 36 of the die's 130 windows, and 26,235
       markers in 14 rules that stock blocks break too were not judged
   * - layout against schematic
     - the GDS's metal and vias were traced to the cells' pins, and no device
       was extracted, because the kit has no LVS deck
   * - SRAM timing and power
     - typical-only view, so paths and power that touch the SRAMs are
       estimates
   * - IR drop
     - static only, with ideal supplies at the M9 pins. Dynamic drop and
       electromigration were not judged.
   * - equivalence
     - with ``scan_en`` at 0 only, and ``scan_out`` was not compared. The
       project checks shift the chains instead.
   * - crossings in mode ``shift``
     - not searched, because that mode only shifts the chains
   * - RC corners
     - one set of RC rules serves the slow and the fast corner
   * - fanout
     - limited neither by Liberty nor by the SDC
   * - leakage at SS
     - not measured. The project checks give it, with the SRAMs' share
       estimated (see `Leakage`_).

For release 1.0 the sign-off checks ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge, and ``record`` wrote its figures without a
comparison. For release 1.1 ``frozen`` compares the routed layout with that of
release 1.0, ``record`` compares the figures with those that
``runs/signoff.csv`` holds for ``tiznit_nlc-1.1``, and ``rebuilt``,
``levels`` and ``faults`` had nothing to judge.
