Eight-lane trial 2: regions for the port-1 lanes
================================================

Run x8_trial_2, the netlist of trial 1 in the floorplan of 1.x with one
change. Trial 1 showed the port-1 lanes spread from their channels into the
middle channel through the gaps beside u_pattern_b0_hi, which were hot on the
map. Each port-1 lane got an inclusive region 150 um deep beside its bank's
dout1 pins (flow/lane_regions.tcl, after macro placement): lanes (0,1) and
(1,1) in the north channel, lane (2,1) in the south strip under bank 2, and
lane (3,1) in a box 360 um wide that ends 10 um west of the keep-out. Its
members are each lane's 101 flip-flops and the gates of their fan-in that no
other lane shares, about 314 cells a lane.

.. list-table::
   :header-rows: 1

   * - Route
     - Figure
     - x8_trial_1
     - x8_trial_2
   * - trial route of the placement
     - first routes
     - 13,635
     - 21,069
   * -
     - after the first reroute
     - 1,034
     - 3,491
   * -
     - final
     - 8 on 8 edges
     - 6 on 6 edges
   * -
     - die above 100%
     - 0.2%
     - 0.5%
   * -
     - wire (um)
     - 5,324,048
     - 5,696,177
   * - flow's global route after the tree
     - final
     - 2 on 2 edges
     - 23 on 23 edges
   * -
     - die above 100%
     - 0.3%
     - 0.8%
   * -
     - tightest gcell
     - 113% at (980, 235)
     - 113% at (1,270, 1,642)
   * -
     - wire (um)
     - 5,519,602
     - 5,803,321
   * - setup slack, slow corner
     - at global route
     - +1.409 ns
     - +1.515 ns

The regions held the lanes (the flip-flops of lanes (0,1) and (1,1) now lie
between y = 1,752 and 1,882 um, those of (2,1) and (3,1) between 454 and
566 um), but every lane still meets the merge in the middle channel and
takes its batch from the issue unit at the west end of that channel. The
traffic moved from the lanes' own wires to the candidates and the batch
broadcast, which now cross the rows through the gap between u_pattern_b0_hi
and u_pattern_b1_lo, the hottest place of this map. Wire grew by 5%, the
area above 100% more than doubled, and the flow's route ended with 23 tracks
over. The regions were dropped: the placer's own spread of trial 1 routes
better, and it already meets the plan's placement of the port-1 lanes.

Next: the frozen RTL with the faster builder, in the floorplan of trial 1.
