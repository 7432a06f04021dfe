=============
Placed trial
=============

The full-size design was taken through floorplan, scan swap, power grid and
timing-driven global placement (``make place``), and timed at SS with the scan
flops, clock gates, 5% derates and 28 ps of setup uncertainty, with ideal
clocks. The bound for this trial is a setup WNS no worse than -47 ps, 5% of
the period.

Coefficients across the SRAM group
==================================

The first placement, at two update lanes and without timing repair, missed by
137 ps. The ten worst endpoints were all partial-product registers of the
lanes, fed by the accumulators across the SRAM group:

.. code-block:: text

   -136.6  g_correction[1].u_lane.partial_row0[12]/D
   -113.3  g_correction[1].u_lane.partial_row1[13]/D
   -104.5  g_correction[6].u_lane.partial_row0[11]/D

The accumulator flop and its output inverter took about 465 ps to bring a
coefficient bit to the lane, and four compressor levels followed in the same
stage. The next stage had about 480 ps to spare, so the fourth compressor level
was moved behind the partial register, at a cost of 28 flops per lane and no
cycle of latency. Timing repair (``repair_timing -setup``) was added after
global placement.

Inverter pairs folded across regions
====================================

With repair in place the report still read -123 ps, now on the accumulator
loop of the bank:

.. code-block:: text

   u_coefficient_bank.g_sub_adc[1].g_term[1].value[21]/QN   23.0 fF  294 ps slew
   g_correction[1].u_lane._2805_/Y (INVx1)                 241 ps
   u_coefficient_bank._06924_/Y (AO32x1)                    136 ps
   ...
   -123.0  u_coefficient_bank.g_sub_adc[1].g_term[1].value[22]/D

Buffer removal in the repair had folded the accumulator's own output inverter
into the lane's copy. That cell belongs to the lane's region west of the SRAMs,
so the loop of the accumulator ran across the die and back, and legalization
moved it there after the repair had timed it in place (a displacement of
104 um). Buffer removal is now left out of the repair.

Results
=======

============================== ======== ========= =========================================
Run                            WNS, ps  TNS, ps   Worst path
============================== ======== ========= =========================================
2 lanes, no repair             -136.6   -3,304    coefficient to partial product
2 lanes, repair, lane change   -123.0   -11,804   accumulator loop through a lane inverter
2 lanes, no buffer removal     +46.0    0         26-bit add of lane 7
4 lanes, no buffer removal     +39.7    0         26-bit add of lane 6
============================== ======== ========= =========================================

At four lanes the placed database holds 36,011 cells and 2,525 taps at 61.0%
utilization of the core.

The design at four lanes meets the bound with 40 ps to spare. Its worst paths
are the lanes' carry-propagate adders and the monitor sums, within 50 ps of
each other. Hold, the clock trees and routed parasitics were not part of this
trial.

.. image:: ../doc/images/placed.png

The picture shows the placed design at four lanes: the lanes' bands on the
west, the SRAM group in the centre with its pin channel, the update path,
accumulators and monitors east of it, and the AXI strip along the north edge.
