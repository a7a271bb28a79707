Global-route overflow
=====================

Runs overflow_1 to overflow_10 and the whole sign-off of run base at commit
1042eca with the fixes below applied (uncommitted at the time, committed
with this record). Each run goes from placement, or from the floorplan where
the grid changed, to the end of the flow's global route. Overflow is in
tracks over the adjusted capacity at the end of global route, after the
repairs and the antenna diodes. Slacks there are the router's estimates, setup
at ss_100C_1v60 and hold at ff_n40C_1v95.

Cause
-----

The layout at RTL freeze ended global route with 53 tracks over, 46 of them
vertical, in three clusters:

::

    [INFO GRT-9010] 52 gcell edges exceed the adjusted capacity by 53 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1076.4, 358.8) (1104.0, 386.4) um: 110% of what detailed routing can fill

* the constellation builder's neighbour search at x = 1,048 to 1,125 um,
  y = 269 to 414 um (14 tracks): 806 cells in 90 by 160 um, most of them
  a22o, a22oi and a221oi of the selects that gather found_left_x and
  found_right_x from the row buffers, at the placement density target of 0.40
  but 0.44 pins per um2 against about 0.3 elsewhere;
* the store's occupancy bits at x = 2,891 to 2,974 um, y = 1,331 to 1,373 um
  (12 tracks);
* the claim bitmap in the east strip at x = 3,112 to 3,181 um (18 tracks).

Every overflowed edge had a vertical capacity of 12 to 17 tracks. A gcell
holds 15 met2 and 7.5 met4 tracks, 18 after the 20% adjustment. The gcells
that a met4 strap crossed kept 12 to 14: the strap and the via stacks from
the met1 rails beneath it block about a third of their vertical tracks. The
straps stood every 27.14 um, so every fourth column of gcells lost that much,
and the clusters' overflowed edges lay mostly in those columns. The placer's
routability mode saw the same clusters (top 1% of gcells at 1.05 to 1.08 of
its target) but spread them little.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup (ns)
     - Hold (ns)
   * - rtl_freeze
     - layout at RTL freeze
     - 53
     - +1.235
     - +0.150
   * - overflow_1
     - the placer given the router's layer adjustments
     - 53
     - +1.235
     - +0.150
   * - overflow_2
     - routability target of 0.9 in global placement
     - 11
     - +0.639
     - +0.150
   * - overflow_3
     - routability target of 0.95
     - 26
     - +0.870
     - +0.150
   * - overflow_4
     - met4 straps every 54.28 um
     - 9
     - +0.681
     - +0.150
   * - overflow_5
     - 4, and a setup margin of 1.3 ns in repair after the tree
     - 6
     - +1.492
     - +0.150
   * - overflow_6
     - 5 with the margin at the floorplan too, and a routability target of 0.95
     - 21
     - +1.655
     - +0.150
   * - overflow_7
     - 5, and a site of padding beside the and-or cells in global placement
     - 9
     - +1.496
     - +0.150
   * - overflow_8
     - 4, a setup margin of 1.3 ns at every stage, and met3 and met4 adjusted by 10%
     - 4
     - +1.559
     - +0.150
   * - overflow_9
     - 8, and all nets routed again after the repairs
     - 0
     - +1.545
     - +0.145
   * - overflow_10
     - 9 without the met3 and met4 adjustment
     - 9
     - +1.507
     - +0.142

The placer already judges congestion the same way with or without the
router's adjustments (overflow_1 is identical to the layout at RTL freeze).
A lower routability target spreads the clusters, but also everything near
them, and the builder's selects, which hold the worst setup paths, lost up to
0.6 ns. Padding the and-or cells did not move the result. The strap pitch
removed most of the overflow in the columns that the straps crossed. Any
change of the placement moved the worst setup path by 0.5 ns or more either
way, so repair now aims at 1.3 ns at the floorplan, after the tree and at
global route, which holds the slack that the layout at RTL freeze reached.

The last tracks were single edges that the repairs' incremental routes left
(the first route of overflow_8 ended at 1 track, the repair buffers raised it
to 4). In overflow_9 every net is routed again once the repairs are in, and
met3 and met4, which hold no cell pins and whose grid blockages the router
already counts, keep 10% of their tracks rather than 20%. Without the
second change the reroute still ends at 9 (overflow_10). The tightest gcell
rose from 110% to 114% of what detailed routing can fill, in the middle
channel at (2,111, 1,145) um, and 0.5% of the die is above 100% against 0.2%.
Detailed routing ends with no violation.

::

    [INFO GRT-0096] Final congestion report:
    Total          2756870        566405           20.55%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (2111.4, 1145.4) (2139.0, 1173.0) um: 114% of what detailed routing can fill; 0.5% of the die is above 100%.

Sign-off
--------

The whole sign-off of the new layout passed every check but record, whose
figures moved beyond 2% (setup slack, cell area and wire length), so the
figures were recorded again at the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze (5dd8fc6)
     - This record
   * - Global-route overflow
     - 53 tracks
     - 0
   * - Setup slack, func, ss_100C_1v60
     - +1.357 ns
     - +1.635 ns
   * - Hold slack, ff_n40C_1v95
     - +0.117 ns
     - +0.121 ns
   * - Setup slack, shift, ss_100C_1v60
     - +17.478 ns
     - +17.545 ns
   * - Clock skew, port skew
     - 0.270 ns, 0.072 ns
     - 0.227 ns, 0.081 ns
   * - Static IR drop (estimate)
     - 0.47% (8.4 mV)
     - 0.52% (9.4 mV)
   * - Power (estimate)
     - 131.2 mW
     - 132.0 mW
   * - Cell area, placed cells
     - 682,761 um2, 55,892
     - 696,623 um2, 58,295
   * - Wire length
     - 3,708,437 um
     - 3,956,753 um
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0

The routed netlist was proved equal to the RTL (make equiv-routed), and the
scan, reset and latency checks passed on it. The IR-drop and power figures
rest on the SRAMs' typical-only view and are estimates.
