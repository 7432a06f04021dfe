====
Runs
====

Each run that decided something has a record of its own, named in the last
column. Slacks are at SS, in ps. Hold, overflow and DRC are given from the
stage at which they exist; a dash means not reached.

=== ============================================ =========== ======== ========= ======= ======== ===== =========== ===================
#   Run                                          Stage       WNS      TNS       Hold    Overflow DRC   Area, um2   Record
=== ============================================ =========== ======== ========= ======= ======== ===== =========== ===================
1   first synthesis, 2 lanes                     synthesis   -54.2    -1,906    \-      \-       \-    5,215       First synthesis
2   first synthesis, 4 lanes                     synthesis   \-       \-        \-      \-       \-    5,683       First synthesis
3   2 lanes, no repair                           placement   -136.6   -3,304    \-      \-       \-    5,868       Placed trial
4   2 lanes, lane change, repair                 placement   -123.0   -11,804   \-      \-       \-    5,983       Placed trial
5   2 lanes, repair without buffer removal       placement   +46.0    0         \-      \-       \-    \-          Placed trial
6   4 lanes, repair without buffer removal       placement   +39.7    0         \-      \-       \-    6,486       Placed trial
=== ============================================ =========== ======== ========= ======= ======== ===== =========== ===================

Areas are the placed design area (cells and SRAMs) as the layout reports it,
and the cell area of the netlist for synthesis runs.
