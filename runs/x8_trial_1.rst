Eight-lane trial 1: the floorplan of 1.x
========================================

Run x8_trial_1, the first layout step of release 2.0. The eight-lane netlist
(the RTL of 1.1 with SCORE_LANES = 8 and the builder of 1.x, 43,102 cells and
14,410 flip-flops at synthesis) was placed in the footprint of 1.x with the
floorplan scripts of 1.x unchanged, and routed globally twice: by the trial
route of the placed design (make x8-congestion) and by the flow's global route
after the clock tree (make x8-grt). The layout of release 1.0 was taken through
the same trial route (make congestion) for comparison. Starting utilization,
by the project's own floorplan check, is 46.7% (670,125 um2 of cells and taps,
1,907,126 um2 of macros, 5,524,446 um2 of core outside the keep-out), and 48.2%
after placement.

.. list-table:: Trial route of the placed design, in tracks over the adjusted capacity
   :header-rows: 1

   * - Layout
     - First routes
     - After the first reroute
     - Final
     - Die above 100%
     - Tightest gcell
     - Wire (um)
   * - 1.0 (four lanes)
     - 12,241
     - 1,073
     - 14 on 13 edges
     - 0.3%
     - 111% at (2,111, 1,159)
     - 5,085,319
   * - x8_trial_1
     - 13,635
     - 1,034
     - 8 on 8 edges
     - 0.2%
     - 111% at (980, 235)
     - 5,324,048

The flow's global route after the tree ended with 2 tracks over on 2 edges,
all with free tracks (1.0: none), with 0.3% of the die above 100% and a wire
length of 5,519,602 um (1.0: 5,231,839). Setup slack at the slow corner, with
scan flip-flops, clock gates, 5% derates and 375 ps of uncertainty, was
+1.524 ns after placement with an ideal clock and +1.409 ns at global route
(1.0: +1.536 ns); hold at the fast corner was +0.138 ns. The worst paths are
the rectifier's multiply into ey_high and by_high (+1.41 ns) and lane 3's
score (+1.47 ns).

The congestion map (congestion.png, and congestion_1_0.png for 1.0) comes from
OpenROAD's own global route of the placed DEF with the trial route's
adjustment, since the flow's router draws no picture. Against 1.0, the middle
channel is cooler, because the four port-1 lanes left it. New hot spots are
the north channel over bank 0, the gaps on either side of u_pattern_b0_hi in
both rows, and a spot in the south-west at (980, 235) um, under
u_pattern_b2_hi, where the builder's row buffers stand (its flip-flops lie
between x = 890 and 1,456 um, y = 54 and 473 um).

The port-1 lanes went where their data leaves the macros without any
constraint: the flip-flops of lanes (0,1) and (1,1) have their median in the
north channel (y = 1,757 and 1,768 um), those of lanes (2,1) and (3,1) in the
south strip (y = 560 um), and lane (3,1)'s logic lies west of the keep-out
(x from 911 to 1,290 um). The lanes are not compact, though: a tenth of the
flip-flops of lanes (0,1) and (1,1) stand in the middle channel, reached
through the gaps beside u_pattern_b0_hi. Every SRAM dout net has its farthest
load within 110 um of the pin, and all 550 SRAM input pins have their own
driver within 11.4 um. Scan stitched eight core_clk chains of 1,782 to 1,799
flip-flops and the reg_clk chain of 87.

Next: trial 2 puts the port-1 lanes in regions of their channels, to take
their traffic out of the gaps beside u_pattern_b0_hi.
