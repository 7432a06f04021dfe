===========
Release 1.0
===========

Release 1.0 is commit ``fb0b459``. It was built in a fresh clone with an
empty ``build/`` and an empty home folder by ``make signoff``, which ran
synthesis, the layout to GDS, the hand-off views, the whole sign-off run, the
project's own checks and the read-back of the views, in 12 minutes on 8
threads. ``signoff run signoff/tiznit_nlc.toml --release`` then ran in the
same clone on the same layout.

Sign-off
========

Both runs gave SIGNOFF PASS. The lock check had nothing to compare in the
clone, which has no copy of the locked limits beside it, and was not
applicable there. It passed in the working checkout. The record check
compared the run's 20 figures with ``runs/signoff.csv`` and found them equal
to the last digit that the file keeps, so the file holds the release's
figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 69 s
   PASS  electrical   13 of 13 items passed, 69 s
   PASS  clocks       16 of 16 items passed, 261 s
   PASS  ir           2 of 2 items passed, 326 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tiznit_nlc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run:

.. code-block:: text

   SIGNOFF PASS tiznit_nlc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Project checks
==============

.. code-block:: text

   SCAN PASS 10 chains, 5579 flops, longest 601
   RESET X PASS                  (RTL and routed netlist)
   POWER PASS idle 11.6%, half 58.8%
   GATED PASS 96.9%
   SLVT PASS 5.0%
   CLOCKS PASS SS, TT and FF, modes func and shift
   SLEW SS func clk pins 6328 max 54.9 at clkbuf_2_2__f_clk/A, 0 above 60 ps
   VIEWS CHECK PASS

Figures
=======

============================================ ===============================
Figure                                       Release 1.0
============================================ ===============================
die                                          91.152 x 127.710 um (1.401)
setup slack at SS, hold slack at FF          +24.2 ps, +7.6 ps
worst clock slew, SS / TT / FF               54.9 / 51.1 / 51.5 ps
idle and half-rate power                     11.6% and 58.8% of full load
power at TT, workload                        54.0 mW, SRAMs 31.4 mW (estimate)
static IR drop                               1.90% (13.3 mV)
placed cells                                 36,207
router violations, DRC outside stock rules   0, 0
global-route overflow                        7 and 7 gcell edges (open)
============================================ ===============================

These are the figures of run 34, rebuilt from the release commit. The one
item still listed in ``signoff/pending`` is the global-route overflow.
