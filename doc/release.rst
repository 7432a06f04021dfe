===========
Release 1.0
===========

Release 1.0 is the hard macro ``tiznit_nlc`` at four update lanes, routed,
with the views that the chip integrator receives. The README names the
commit of the release and the sign-off run that gave its figures, and the
integration notes describe how the views are used.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Content
   * - RTL and model
     - ``rtl/`` (one module per file), ``model/`` (cycle-exact reference model), ``sim/`` (SRAM model)
   * - Testbench
     - ``tb/``, twelve self-checking runs against the model
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Flow
     - ``flow/`` (setup, floorplan, scan, power grid, placement, scan stitching, clock trees, routing, ECO, fill, reports, views), ``tools/`` (synthesis script and tool settings)
   * - Sign-off
     - ``signoff/`` (configuration, the specification's locked limits, the open item)
   * - Documents
     - specification, interface, design review, integration notes, this note
   * - Records
     - ``runs/``, with the table of runs and ``runs/signoff.csv``

Views
=====

``make views`` builds the views from the routed database into
``build/views/``, and ``make views-check`` reads them back against the
routed design and the kit. ``make signoff`` builds everything from a clean
checkout, runs the whole sign-off and the project's own checks, and reads the
views back.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - View
   * - ``tiznit_nlc.gds``
     - layout, with the SRAMs as empty cells of their LEF
   * - ``tiznit_nlc.lef``
     - abstract
   * - ``tiznit_nlc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one session per corner
   * - ``tiznit_nlc.v``
     - routed netlist
   * - ``tiznit_nlc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics
   * - ``tiznit_nlc.sdc``
     - constraints of mode ``func`` as the layout holds them

Known limitations
=================

- Global routing ends 7 gcell edges one track over the derated capacity at
  the east edge of the SRAM group. Detailed routing is clean. The item stays
  in ``signoff/pending`` (run record Global-route overflow, third attempt).
- The SRAMs have a typical-only timing view. Paths and power that involve
  them, and the IR drop, which takes 2 mW per macro from the specification,
  are estimates.
- The polarity of ``err_data`` (the decision minus the equalizer's input)
  must be confirmed with the equalizer.
- The ASAP7 kit has no LVS deck. The sign-off traced the GDS's metal to the
  cells' pins and extracted no device, and the SRAMs are black boxes.
- The kit has no antenna rules, so antennas were not judged.
- The testbench does not drive an AXI protocol error (valids dropped before
  the handshake) and does not check the STATUS toggle bits at the first edge
  in reset.
- The placed design has 36,207 cells against the plan's estimate of about
  48,000, since no legal number of update lanes comes nearer.
