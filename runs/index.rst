====
Runs
====

Each run that decided something has a record of its own, named in the last
column. Slacks are at SS, in ps. Hold, overflow and DRC are given from the
stage at which they exist; a dash means not reached.

=== ============================================ =========== ======== ========= ======= ======== ===== =========== =========== ====================================
#   Run                                          Stage       WNS      TNS       Hold    Overflow DRC   Area, um2   Idle/half   Record
=== ============================================ =========== ======== ========= ======= ======== ===== =========== =========== ====================================
1   first synthesis, 2 lanes                     synthesis   -54.2    -1,906    \-      \-       \-    5,215       \-          First synthesis
2   first synthesis, 4 lanes                     synthesis   \-       \-        \-      \-       \-    5,683       \-          First synthesis
3   2 lanes, no repair                           placement   -136.6   -3,304    \-      \-       \-    5,868       \-          Placed trial
4   2 lanes, lane change, repair                 placement   -123.0   -11,804   \-      \-       \-    5,983       \-          Placed trial
5   2 lanes, repair without buffer removal       placement   +46.0    0         \-      \-       \-    \-          \-          Placed trial
6   4 lanes, repair without buffer removal       placement   +39.7    0         \-      \-       \-    6,486       \-          Placed trial
7   first routing                                detailed    +27.7    0         +9.3    389/340  682   5,527       \-          First routing
8   SRAM pin strips, inclusive regions           routed      +30.0    0         +7.4    380/349  0     5,594       \-          First routing
9   tree buffers at most 50 um apart             clock tree  +22.4    0         +9.9    \-       \-    5,576       \-          Clock tree
10  tree with long clock wires buffered          clock tree  +23.7    0         +9.5    \-       \-    5,624       \-          Clock tree
11  run 10 with 20 um clusters                   clock tree  +17.7    0         +9.5    \-       \-    5,593       \-          Clock tree
12  global-route adjustments by layer            GDS         +26.1    0         +6.4    6/10     0     5,585       \-          First routing
13  port buffers                                 GDS         +22.6    0         +8.1    7/9      0     5,593       \-          Layout to GDS
14  lower adjustments, dropped                   routed      +14.1    0         +7.7    5/12     0     5,582       \-          Layout to GDS
15  hold margin 5 ps, dropped                    routed      +17.5    0         +6.6    5/12     0     5,569       \-          Layout to GDS
16  ECO repair forced, margin 15 ps              ECO         +22.4    0         +14.8   \-       0     5,661       \-          Layout to GDS
17  SRAM row gap 6.48 um, not adopted            GDS         +24.9    0         +5.1    7/5      0     5,577       \-          Layout to GDS
18  whole sign-off run, both modes, SS/TT/FF     sign-off    +29.2    0         +8.0    \-       0     5,593       12.3/59.0   Sign-off
19  bank border kept, SRAM row gap 6.48 um       routed      +28.8    0         +7.1    3/9      0     5,608       \-          Layout to GDS
20  read mux in the bank region, no gap rows     global      +9.6     \-        \-      1/0      \-    \-          \-          Global-route overflow
21  run 20 with placement seed 2                 global      \-       \-        \-      8/11     \-    \-          \-          Global-route overflow
22  outline frozen, read path as before          ECO         +22.7    0         +7.6    4/4      0     5,616       \-          Read path and outline
23  read path beside the bank (ba3109f)          GDS         +22.7    0         +6.6    7/1      0     5,534       12.1/59.0   Read path and outline
24  scan order by clock leaf (bf34c07)           GDS         +36.5    0         +6.9    6/5      0     5,422       12.2/59.0   Scan order by clock leaf
25  clock gates at their loads, dropped          ECO         +11.9    0         +8.9    12/8     0     5,438       \-          Clock slew at the slow corner
26  tree rule on all levels, dropped             ECO         +24.4    0         +5.4    21/2     0     5,418       \-          Clock slew at the slow corner
27  tree clusters of 32 sinks, dropped           ECO         +19.4    0         +9.4    13/1     0     5,410       \-          Clock slew at the slow corner
28  tree clusters of 20 um, dropped              ECO         +13.9    0         +6.4    9/8      0     5,429       \-          Clock slew at the slow corner
29  ECO grows tree drivers (4849fb4)             GDS         +36.5    0         +8.0    6/5      0     5,425       not run     Clock slew at the slow corner
30  no rows in the SRAM gap (R), dropped         ECO         +6.8     0         +3.9    1/0      0     5,458       \-          Global-route overflow, third attempt
31  R at placement seed 2, dropped               ECO         -4.1     -4.5      +6.2    2/2      0     5,467       \-          Global-route overflow, third attempt
32  gap rows cut (S), dropped                    ECO         +16.1    0         +7.3    8/5      0     5,473       \-          Global-route overflow, third attempt
33  S at placement seed 2, dropped               ECO         +12.4    0         +3.7    5/4      0     5,546       \-          Global-route overflow, third attempt
34  scan enable repaired, ECO in two passes      GDS         +21.0    0         +9.0    7/7      0     5,397       11.6/58.8   Clock slew at the slow corner
35  release 1.0 (fb0b459), clean checkout        sign-off    +24.2    0         +7.6    7/7      0     5,397       11.6/58.8   Release 1.0
36  ECO, nets used again by patterns, dropped    ECO         +20.9    0         +8.3    \-       0     \-          \-          Release 1.1: polarity ECO
37  ECO, inversion ahead of the grant, dropped   ECO         -158.1   \-        +8.5    \-       0     \-          \-          Release 1.1: polarity ECO
38  ECO, inversion after the grant               sign-off    +24.1    0         +7.6    \-       0     5,450       not run     Release 1.1: polarity ECO
39  ECO with the guard of the worst paths        sign-off    +29.0    0         +7.6    \-       0     5,450       11.6/58.8   Release 1.1: polarity ECO
40  release 1.1 (90de393), clean checkout        sign-off    +29.0    0         +7.6    \-       0     5,450       11.6/58.8   Release 1.1
41  1.2 on spares, limit halves by patterns      sign-off    +28.7    0         +8.1    \-       \-    5,450       \-          Release 1.2: change on the spare cells
42  1.2, halves by place, leaves by slack        sign-off    +30.3    0         +7.9    \-       \-    5,450       \-          Release 1.2: change on the spare cells
43  1.2, accumulators at bounds in comparison    sign-off    +30.2    0         +7.8    6 (copy) 0     5,450       11.8/58.8   Release 1.2: change on the spare cells
44  release 1.2 (fbfd7f7), clean checkout        sign-off    +30.2    0         +7.8    6 (copy) 0     5,450       11.8/58.8   Release 1.2
45  1.2.1, untouched nets held, one round        routed      \-       \-        \-      \-       3     \-          \-          Release 1.2.1: change on V1 to M4
46  1.2.1, two rounds, mapping for pin access    sign-off    +8.5     0         +7.2    \-       0     \-          \-          Release 1.2.1: change on V1 to M4
47  1.2.1, repeaters, links and leaves by slack  sign-off    +28.9    0         +8.8    \-       0     \-          \-          Release 1.2.1: change on V1 to M4
48  1.2.1 with clearance in both rounds, dropped sign-off    +29.0    0         +9.1    \-       0     \-          \-          Release 1.2.1: change on V1 to M4
49  release 1.2.1 (make signoff)                 sign-off    +28.9    0         +8.8    8 (copy) 0     5,450       11.8/58.8   Release 1.2.1: change on V1 to M4
50  1.2.1, third round, seven aggressors         sign-off    +28.95   0         +7.6    \-       0     \-          \-          Release 1.2.1: change on V1 to M4
51  third round, twelve nets, side clearance     route       \-       \-        \-      \-       \-    \-          \-          Release 1.2.1: change on V1 to M4
52  third round, eleven nets, side clearance     sign-off    +28.92   0         +7.6    \-       \-    \-          \-          Release 1.2.1: change on V1 to M4
53  third round, seven nets, side clearance      sign-off    +28.90   0         +8.1    \-       \-    \-          \-          Release 1.2.1: change on V1 to M4
54  release 1.2.1 (make signoff, record)         sign-off    +28.95   0         +7.6    8 (copy) 0     5,450       11.8/58.8   Release 1.2.1: change on V1 to M4
55  fourth round, six nets under the trunk       sign-off    +28.99   0         +8.7    \-       \-    \-          \-          Release 1.2.1: change on V1 to M4
56  fourth round, seven nets, side clearance     sign-off    +28.99   0         +8.7    \-       \-    \-          \-          Release 1.2.1: change on V1 to M4
57  fourth round, ten nets, side clearance       sign-off    +28.91   0         +8.2    \-       \-    \-          \-          Release 1.2.1: change on V1 to M4
58  third round with taps among the victims      sign-off    +28.98   0         +8.7    \-       \-    \-          \-          Release 1.2.1: change on V1 to M4
59  third and fourth rounds as kept              sign-off    +28.99   0         +8.7    \-       0     \-          \-          Release 1.2.1: change on V1 to M4
60  release 1.2.1 (make signoff, record)         sign-off    +28.99   0         +8.7    8 (copy) 0     5,450       11.8/58.8   Release 1.2.1: change on V1 to M4
61  clean clone, all four releases               sign-off    +28.99   0         +8.7    8 (copy) 0     5,450       11.8/58.8   Release 1.2.1: change on V1 to M4
62  release 1.2, power by unit and kind          power       \-       \-        \-      \-       \-    \-          11.8/58.8   Release 1.3
63  1.3 trial: 1.2's RTL, stages of 1.0          route       \-       \-        \-      \-       \-    \-          12.2/59.0   Release 1.3
64  1.3 RTL (held operands, ties)                route       +16.3    0         +10.3   \-       \-    \-          12.5/54.1   Release 1.3
65  64 with power recovery                       route       +23.5    0         +11.0   \-       \-    \-          12.5/54.1   Release 1.3
66  68 with a skew limit of 20 ps                route       +25.2    0         +11.6   \-       \-    \-          12.2/53.6   Release 1.3
67  66 with power priced in placement            route       +11.4    0         +10.0   \-       \-    \-          12.4/54.1   Release 1.3
68  65 with RVT flops                            route       +14.4    0         +10.4   \-       \-    \-          12.2/53.7   Release 1.3
69  66 with leaves of 32 sinks, 40 um            route       +35.1    0         +10.7   \-       \-    \-          12.2/53.7   Release 1.3
70  66 with a clock slew aim of 100 ps           route       +12.8    0         +10.7   \-       \-    \-          12.1/53.7   Release 1.3
71  70 with leaves of 64 sinks, 60 um            route       +12.5    0         +12.4   \-       \-    \-          13.0/54.2   Release 1.3
72  66 with a clock slew aim of 150 ps           route       +11.4    0         +10.0   \-       \-    \-          11.9/53.5   Release 1.3
73  68, gates drive up to 48 registers           route       -134.2   -97,189   +10.1   \-       \-    \-          11.9/53.6   Release 1.3
74  66, gates drive up to 64 registers           route       -112.7   -74,260   +10.0   \-       \-    \-          11.5/53.6   Release 1.3
75  68 with the kit's small cells                route       +11.0    0         +10.6   \-       \-    \-          13.3/54.4   Release 1.3
76  68 with small cells of xp5 and up            route       +24.0    0         +11.5   \-       \-    \-          13.3/54.2   Release 1.3
77  75 with a skew limit of 20 ps                route       +25.2    0         +10.5   \-       \-    \-          13.7/54.9   Release 1.3
78  run 75, sign-off timing, layout, decks       sign-off    +32.7    0         +9.6    \-       0     4,893       \-          Release 1.3
79  75 with RVT tree buffers                     route       +11.0    0         +10.8   \-       \-    \-          13.6/54.6   Release 1.3
80  75 with hold margins of 5 and 3 ps           route       +13.2    0         +8.1    \-       \-    \-          13.3/54.4   Release 1.3
81  75 with a 4.32 um SRAM channel               placement   \-       \-        \-      \-       \-    \-          \-          Release 1.3
82  75 with an 8.64 um SRAM channel              route       +21.9    0         +11.2   \-       \-    \-          13.5/54.6   Release 1.3
83  release 1.3 (make signoff)                   sign-off    +36.2    0         +11.0   \-       0     4,960       13.2/54.3   Release 1.3
84  release 1.3 (make signoff, record)           sign-off    +38.8    0         +9.7    \-       0     4,948       13.2/54.3   Release 1.3
85  1.3, spares planned for port buffers         sign-off    +42.9    0         +8.5    0 (copy) 0     4,952       13.2/54.4   Release 1.3
86  clean clones, all five releases              sign-off    +42.9    0         +8.5    0 (copy) 0     4,952       13.2/54.4   Release 1.3
87  1.3's layout timed at 888.889 ps             timing      -9.4     -36.5     +8.5    \-       \-    4,952       \-          Release 1.4
88  1.4, release 1.3's settings                  timing      +36.6    0         +10.0   \-       0     4,979       13.0/54.9   Release 1.4
89  88, power recovery to 10 ps                  timing      +29.4    0         +9.4    \-       0     4,980       12.9/54.8   Release 1.4
90  88, placement density 0.70                   timing      +26.0    0         +7.8    \-       0     4,971       12.7/54.6   Release 1.4
91  88 synthesized for 941 ps                    routed      \-       \-        \-      \-       0     4,978       13.7/54.8   Release 1.4
92  88, BUFx8 tree roots                         timing      +20.3    0         +11.3   \-       0     4,976       12.8/54.9   Release 1.4
93  88, BUFx6f tree roots                        detailed    \-       \-        \-      \-       29    \-          \-          Release 1.4
94  88, spare clock buffers on leaves            routed      \-       \-        \-      \-       0     \-          13.5/55.1   Release 1.4
95  94, joined after the repairs                 routed      \-       \-        \-      \-       0     \-          13.6/55.2   Release 1.4
96  90, 92 and 95                                timing      +32.7    0         +8.9    \-       0     4,972       13.2/55.0   Release 1.4
97  96, port and reset leaves, four a leaf       timing      +25.1    0         +9.0    \-       0     4,971       13.3/55.1   Release 1.4
98  release 1.4 (make signoff, record)           sign-off    +25.1    0         +9.0    0 (copy) 0     4,971       13.3/55.1   Release 1.4
99  98, port registers through buffers           routed      \-       \-        \-      \-       0     4,969       13.7/55.2   Release 1.4
100 98, reset leaf alone                         routed      \-       \-        \-      \-       0     4,969       13.2/54.9   Release 1.4
101 clean clones, all six releases               sign-off    +25.1    0         +9.0    0 (copy) 0     4,971       13.3/55.1   Release 1.4
102 2.0: engine across both fields               placement   -262.5   \-        \-      \-       \-    5,991       \-          Release 2.0
103 102, shared cells kept                       routed      \-       \-        \-      699      48    \-          \-          Release 2.0
104 2.0: field lanes by area                     ECO         +22.9    0         +20.4   73       0     4,987       \-          Release 2.0
105 2.0: lanes across the fields                 timing      +51.5    0         +1.5    61       0     4,988       13.3/54.8   Release 2.0
106 105, gap 6.48 um kept free                   timing      +32.2    0         +8.1    13       0     5,009       13.4/54.8   Release 2.0
107 106, mouth and corner keep-outs              timing      +34.0    0         +0.6    1        0     5,009       13.3/54.8   Release 2.0
108 107, channel 6.912 um                        timing      +43.4    0         +11.7   0        0     5,033       13.9/55.2   Release 2.0
109 108, density 0.78                            routed      \-       \-        \-      1        0     5,019       13.7/55.1   Release 2.0
110 108, placement seed 2                        timing      +5.0     0         +2.0    1        0     4,991       13.4/55.0   Release 2.0
111 108, 452 rows, rows cut, pin buffer          timing      +46.8    0         +3.7    2        0     5,036       14.3/55.5   Release 2.0
112 111, engine at 68%                           timing      +48.1    0         -0.3    3        0     5,050       14.2/55.3   Release 2.0
113 112, placement seed 2                        timing      +48.1    0         +2.7    1        0     5,049       13.6/55.3   Release 2.0
114 111, field lanes by area                     timing      +54.7    0         +6.4    1        0     5,048       13.9/55.0   Release 2.0
115 114, density 0.78                            routed      \-       \-        \-      1        0     5,008       13.9/55.2   Release 2.0
116 111, seams of 1.08 um                        timing      +25.0    0         +8.3    0        0     4,974       13.3/54.9   Release 2.0
117 116, tree with regions lifted                timing      +13.4    0         +8.1    0        0     4,988       13.6/55.1   Release 2.0
118 117, placement seed 2                        timing      +35.8    0         +9.3    0        0     4,969       13.6/55.1   Release 2.0
119 117, sample gates east, skew 30 ps           timing      +27.5    0         +10.7   0        0     4,956       13.3/54.8   Release 2.0
120 119, placement seed 2                        timing      +32.7    0         +10.1   0        0     4,969       13.4/54.9   Release 2.0
121 make signoff of 119                          sign-off    +27.5    0         +10.7   0        0     4,956       13.3/54.8   Release 2.0
122 119 without corner keep-outs                 detailed    \-       \-        \-      \-       1     \-          \-          Release 2.0
123 119, corner strips by the halos              timing      +22.8    0         +8.5    0        0     4,936       13.2/54.8   Release 2.0
124 release 2.0 (make signoff, record)           sign-off    +22.8    0         +8.5    0        0     4,936       13.2/54.8   Release 2.0
125 clean clones, all seven releases             sign-off    +22.8    0         +8.5    0        0     4,936       13.2/54.8   Release 2.0
126 2.0's layout under 2.0.1's SRAM factors      timing      +22.8    0         -24.0   \-       \-    4,936       \-          Release 2.0.1
127 ECO, hold into the SRAMs to 5 ps             sign-off    +22.8    0         -0.3    \-       0     \-          \-          Release 2.0.1
128 ECO to 10 ps, limits after each repair       sign-off    +22.3    0         +8.8    \-       0     \-          \-          Release 2.0.1
129 limits at 20%, revision partners joined      sign-off    +22.3    0         +8.6    0        0     4,950       13.3/54.8   Release 2.0.1
130 repair held to the SRAM paths                sign-off    +22.5    0         +7.0    0        0     4,945       \-          Release 2.0.1
131 130 with the start's cells locked            electrical  \-       \-        \-      \-       0     \-          \-          Release 2.0.1
132 131 with every start cell held               timing      +22.9    0         +3.2    \-       0     \-          \-          Release 2.0.1
133 132 with hold to 15 ps                       timing      +22.7    0         +10.1   \-       0     \-          \-          Release 2.0.1
134 release 2.0.1 (make signoff, record)         sign-off    +22.6    0         +10.1   0        0     4,949       13.2/54.8   Release 2.0.1
135 analysis, seven released layouts             timing      \-       \-        \-      \-       \-    \-          \-          Release 2.0.1
136 clean clones, all eight releases             sign-off    +22.6    0         +10.1   0        0     4,949       13.2/54.8   Release 2.0.1
137 2.0.1 under the 1.125 GHz constraints        timing      -29.7    -85.9     +10.1   \-       \-    4,949       \-          Release 2.1
138 flow's hold reading, releases 2.0 and 2.0.1  timing      \-       \-        \-      \-       \-    \-          \-          Release 2.1
139 2.1: grade, SRAM factors in every stage      clock tree  \-       \-        \-      \-       \-    \-          \-          Release 2.1
140 139, spares joined through neighbours        sign-off    +20.9    0         -1.2    0        0     4,983       13.0/54.8   Release 2.1
141 140 with a third ECO pass                    timing      +20.9    0         -1.2    \-       0     4,983       \-          Release 2.1
142 141, ECO reads its extraction back           sign-off    +20.9    0         +9.8    0        0     4,984       13.0/54.8   Release 2.1
143 release 2.1 (signoff --record)               sign-off    +20.9    0         +9.8    0        0     4,984       13.0/54.8   Release 2.1
144 clean clones, all nine releases              sign-off    +20.9    0         +9.8    0        0     4,984       13.0/54.8   Release 2.1
=== ============================================ =========== ======== ========= ======= ======== ===== =========== =========== ====================================

Areas are the placed design area (cells and SRAMs) as the layout reports it
for runs 3 to 6, the cell area without SRAMs from run 7 on, and the cell area of
the netlist for synthesis runs. Slacks from run 7 on are taken on extracted
wires at SS (setup) and FF (hold), and at the clock-tree stage on estimated
wires. Overflow is given after the first global route and after the repair on
global routes, in gcell edges from run 22 on. Idle and half are the standard-cell
power at idle and at half rate in percent of full load, from the power check
of ``make checks`` on the routed design, where it was run. The ECO runs 36
to 39 route only the nets that they touch, so they give no global-route
overflow; runs 36 and 37 give the flow's slacks, runs 38 and 39 the
sign-off's. The changes of release 1.2 (runs 41 to 43) route only the nets
that they touch as well, and give the sign-off's slacks; their overflow was
measured by a global route of a copy of the final layout (``flow/overflow.tcl``),
in gcell edges. Run 41 failed the equivalence checks and the setup goal, run
42 the equivalence checks (record Release 1.2: change on the spare cells).
Runs 45 to 49 make the change of release 1.2 again with every untouched wire
held; runs 46 to 48 give the sign-off's slack, frozen and electrical checks
alone, run 49 the whole sign-off run, which leaves the setup goal open by
0.13 ps (record Release 1.2.1: change on V1 to M4). Runs 50 to 53 route the
nets that slow the worst setup path again in a third round and give the
sign-off's slack and goals alone; run 51 moved wire above M4 and was not
signed off. Run 54 is the whole sign-off run of run 50's layout, which
leaves the goal open by 0.05 ps. Runs 55 to 59 add a fourth round for the
nets whose new M4 wire runs under the launch clock's M6 trunk; run 60 is the
whole sign-off run of run 59's layout, which leaves the goal open by 0.01 ps.
Run 61 rebuilds all four releases in a fresh clone and signs them off; its
figures are those of release 1.2.1.

Runs 62 to 85 belong to release 1.3 (record Release 1.3). Run 62 splits
release 1.2's power by unit and kind and gives no slack. Runs 63 to 82 are
whole layouts from synthesis to GDS on four threads in folders of their own,
each with the power check, and give the flow's slacks on extracted wires at
the route stage; run 63's slacks were not kept, and run 81 stopped at
placement. Run 78 is the sign-off's timing, layout and deck checks of run
75's layout. Runs 83 to 85 are whole sign-off runs of release 1.3: run 83
failed the structure check (two drivers on each scan output) and had no
record, run 84 passed and recorded its figures, and run 85, after the spare
plan counted the port buffers, passed with the figures now recorded.
Run 86 rebuilds every release from fresh clones of the release commit of
release 1.3 with an empty build folder and home folder, and its figures are
those of release 1.3. Releases 1.3 and 1.2 were signed off in one clone;
releases 1.2.1, 1.1 and 1.0 stopped in that clone when the disk filled, and
were signed off again in a second clone of the same code.

Runs 87 to 101 belong to release 1.4 (record Release 1.4). Run 87 times
release 1.3's routed layout with the constraints of the 1.125 GHz grade;
its slacks are the sign-off's, at 888.889 ps. Runs 88 to 100 are whole
layouts at 888.889 ps in folders of their own, on eight threads (runs 94 and
95 on four), each with the power check; "timing" gives the sign-off's timing
checks of the layout, and "routed" a layout whose timing was not run. Run 93
stopped in detailed routing with 29 shorts. Run 98 is the whole sign-off run
of release 1.4, whose layout gave run 97's figures to the last digit, and runs 99 and 100
tried stricter rules for the spare clock buffers after it. Run 101 rebuilds
every release from a fresh clone of release 1.4's release commit with an
empty build folder and home folder, and its figures are those of release 1.4.

Runs 102 to 125 belong to release 2.0 (record Release 2.0). Runs 102 to 123
are whole layouts in folders of their own on eight threads, each with the
power check; "timing" gives the sign-off's timing checks of the layout, and
the overflow from run 105 on is that of a global route of a copy of the final
layout. Run 102 stopped after placement, run 103 in the ECO stage and run 122
at the finish stage's router check. Run 121 is the whole sign-off run of run
119's settings, which failed the IR drop, and run 124 the whole sign-off run
of release 2.0, whose layout is run 123's to the byte. Run 125 rebuilds every
release from a fresh clone of release 2.0's release commit with an empty
build folder and home folder.

Runs 126 to 136 belong to release 2.0.1 (record Release 2.0.1). Run 126
times release 2.0's final layout with release 2.0.1's SRAM factors; runs 127
to 134 are the ECO stage on release 2.0's routed database, each followed by
the sign-off's checks ("timing" and "electrical" name the checks that ran on
it, "sign-off" the whole run); run 131 was stopped after the electrical
check. Run 135 times the seven released layouts with release 2.0.1's factors,
each with its own configuration, and run 136 rebuilds every release from a
fresh clone of commit ``30cabe6``, release 2.0.1 with its documents, with
an empty build folder and home folder.

Runs 137 to 144 belong to release 2.1 (record Release 2.1). Run 137 times
release 2.0.1's layout with release 2.1's constraints, run 138 reads the
hold of releases 2.0 and 2.0.1 as the flow's stages read it, and runs 139
to 142 are layouts of release 2.1, each followed by ``make signoff
RELEASE=2.1`` (run 141 by its timing checks alone). Run 143 records
release 2.1's sign-off on run 142's layout, and run 144 rebuilds every
release from a fresh clone with an empty build folder and home folder.
