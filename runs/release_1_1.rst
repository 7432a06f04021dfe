===========
Release 1.1
===========

Release 1.1 is commit ``90de393``. It was built in a fresh clone with an
empty ``build/`` and an empty home folder, where these ran one after another
on 8 threads:

#. ``make signoff``: synthesis and layout of release 1.0, the sources and the
   synthesis of release 1.1, the ECO stages, the views of release 1.1, the
   whole sign-off run of ``signoff/tiznit_nlc_1_1.toml``, the project's own
   checks on the patched layout and the read-back of its views, in 14 minutes;
#. ``signoff run signoff/tiznit_nlc_1_1.toml --release`` on the same layout,
   in 6 minutes;
#. ``make signoff RELEASE=1.0``: the whole sign-off run of release 1.0, its own
   checks and the read-back of its views, on the layout that the first step
   built;
#. the self-tests of the project's checks: ``make checks-selftest
   views-check-selftest eco-spares-selftest eco-bench-selftest``.

The routed DEF files of both releases came out equal to the last byte to those
of the run that the record Release 1.1: polarity ECO describes. The self-tests
passed in 4 minutes: every own check refused its bad input, the read-back
refused every bad view, the report of the spare cells refused the misplaced
spares, and the testbench of release 1.1 failed on each of nine broken copies
of its RTL.

Sign-off of release 1.1
=======================

Both runs gave SIGNOFF PASS, the record check included, which found the 20
figures of the run equal to those that ``runs/signoff.csv`` holds for
``tiznit_nlc-1.1``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 58 s
   PASS  slack        36 of 36 items passed, 71 s
   PASS  clocks       16 of 16 items passed, 195 s
   PASS  ir           2 of 2 items passed, 326 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tiznit_nlc-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run:

.. code-block:: text

   SIGNOFF PASS tiznit_nlc-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks on the patched layout:

.. code-block:: text

   SCAN PASS 10 chains, 5584 flops, longest 602
   RESET X PASS                  (RTL and routed netlist)
   POWER PASS idle 11.6%, half 58.8%
   GATED PASS 96.9%
   SLVT PASS 4.9%
   CLOCKS PASS SS, TT and FF, modes func and shift
   LEAKAGE PASS TT, SS
   VIEWS CHECK PASS

Sign-off of release 1.0
=======================

``make signoff RELEASE=1.0`` gave SIGNOFF PASS in 12 minutes, with the
record check finding the 20 figures of release 1.0 equal to those that
``runs/signoff.csv`` holds for ``tiznit_nlc``, so the sources, the flow and the
layout of release 1.0 are unchanged:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tiznit_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks passed as before, with the leakage check that release 1.1
added:

.. code-block:: text

   SCAN PASS 10 chains, 5579 flops, longest 601
   RESET X PASS                  (RTL and routed netlist)
   POWER PASS idle 11.6%, half 58.8%
   GATED PASS 96.9%
   SLVT PASS 5.0%
   CLOCKS PASS SS, TT and FF, modes func and shift
   LEAKAGE PASS TT, SS
   VIEWS CHECK PASS

Figures
=======

====================================== =============================== ===============================
Figure                                 Release 1.1                     Release 1.0
====================================== =============================== ===============================
commit                                 ``90de393``                     ``fb0b459``
setup slack at SS, hold slack at FF    +29.0 ps, +7.6 ps               +24.2 ps, +7.6 ps
idle and half-rate power               11.6%, 58.8%                    11.6%, 58.8%
gated flops                            96.9% (5,413 of 5,584)          96.9% (5,408 of 5,579)
placed cells besides fill and taps     36,663 (440 spare)              36,207
cells added, removed, resized, moved   462, 6, 1, 0                    \-
nets routed again                      257                             \-
power at TT (SRAMs estimated)          54.0 mW                         54.0 mW
leakage at SS (SRAMs estimated)        4.642 mW                        4.637 mW
IR drop                                1.91%                           1.90%
worst clock slew, SS / TT / FF         54.9 / 51.2 / 51.5 ps           54.9 / 51.1 / 51.5 ps
====================================== =============================== ===============================

Still open
==========

``signoff/pending`` lists one item, ``global_route_overflow``: global routing
of release 1.0 ends 7 gcell edges one track over the derated capacity at the
east edge of the SRAM group, and detailed routing is clean there. The ECO of
release 1.1 did not route globally again.
