===========
Release 1.2
===========

Release 1.2 is commit ``fbfd7f7``. It was built in a fresh clone with an
empty ``build/`` and an empty home folder, where these ran one after another
on 8 threads:

#. ``make signoff``: synthesis and layout of release 1.0, the sources, the
   synthesis and the ECO of release 1.1, the synthesis of release 1.2 and its
   change on the spare cells, its views, the whole sign-off run of
   ``signoff/tiznit_nlc_1_2.toml``, the project's own checks on the changed
   layout and the read-back of its views, in 15 minutes;
#. ``signoff run signoff/tiznit_nlc_1_2.toml --release`` on the same layout,
   in 6 minutes;
#. ``make signoff RELEASE=1.1``: the whole sign-off run of release 1.1, its
   own checks and the read-back of its views, on the layout that the first
   step built, in 11 minutes;
#. ``make signoff RELEASE=1.0``: the same for release 1.0, in 10
   minutes.

The same commit passed the landing checks (``.ci/run``) in a second fresh
clone: 13 steps, none failed. The self-tests of the project's checks (``make
checks-selftest views-check-selftest eco-spares-selftest eco-bench-selftest
metal-bench-selftest``) passed in the working tree, whose later commits change
only documents: every own check refused its bad input, the read-back refused
every bad view, the report of the spare cells refused the misplaced spares,
and the testbenches of releases 1.1 and 1.2 failed on each of their nine and
five broken copies of the RTL.

The routed DEF files of all three releases came out equal to the last byte to
those of the runs that the record Release 1.2: change on the spare cells
describes.

Sign-off of release 1.2
=======================

Both runs gave SIGNOFF PASS, the record check included, which found the
figures of the run within 2% of those that ``runs/signoff.csv`` holds for
``tiznit_nlc-1.2`` (20 items):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 64 s
         note: clock_tree: frozen.except allows 11 changes
   PASS  slack        36 of 36 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  bench        16 of 16 items passed, 250 s
   PASS  rtl          6 of 6 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 358 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tiznit_nlc-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run:

.. code-block:: text

   SIGNOFF PASS tiznit_nlc-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks on the changed layout:

.. code-block:: text

   SCAN PASS 10 chains, 5595 flops, longest 611
   RESET X PASS                  (RTL and routed netlist)
   POWER PASS idle 11.8%, half 58.8%
   GATED PASS 96.7%
   SLVT PASS 4.9%
   CLOCKS PASS SS, TT and FF, modes func and shift
   LEAKAGE PASS TT, SS
   VIEWS CHECK PASS

Sign-off of releases 1.1 and 1.0
================================

Both gave SIGNOFF PASS with their record checks finding the figures that
``runs/signoff.csv`` holds for them, so the patches of ``releases/`` rebuild
their sources, and their layouts, as they were:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tiznit_nlc-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tiznit_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their own checks passed as at their releases:

.. code-block:: text

   release 1.1: SCAN PASS 10 chains, 5584 flops, longest 602; RESET X PASS;
                POWER PASS idle 11.6%, half 58.8%; GATED PASS 96.9%; SLVT PASS 4.9%;
                CLOCKS PASS at SS, TT and FF in both modes; LEAKAGE PASS TT, SS;
                VIEWS CHECK PASS
   release 1.0: SCAN PASS 10 chains, 5579 flops, longest 601; RESET X PASS;
                POWER PASS idle 11.6%, half 58.8%; GATED PASS 96.9%; SLVT PASS 5.0%;
                CLOCKS PASS at SS, TT and FF in both modes; LEAKAGE PASS TT, SS;
                VIEWS CHECK PASS

