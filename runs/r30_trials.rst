Release 3.0 trial floorplans
============================

Release 3.0 lays out the function of 2.2 again in a smaller outline. The
outline solved for 60% starting utilization from the synthesized netlist of
3.0 (630,241 um2 of cells with their scan twins, 1,907,126 um2 of macros), with
the fuse bank's keep-out box of 1,594.82 by 497.76 um held, is 2,863.96 by
1,789.76 um (5,125,790 um2). Every trial below was synthesized, placed, given
its clock tree and routed globally by the flow of 3.0 (``make grt``) at four or
eight threads, and judged by the router's overflow after its repair, the share
of the die above 100%, the tightest gcell, the wire length and the placed
setup slack at ss with scan flip-flops, clock gates, 5% derates and 375 ps of
uncertainty (``3_place_timing.rpt``). CTS latency and skew are the tree
builder's own estimates (CTS-0901), not sign-off's. The congestion maps are
OpenROAD's own trial route of the placed DEF (``scripts/congestion_picture.tcl``),
since the flow's router draws no picture.

Before the first trial, 2.0's congestion map and the 2.1 layout were read. The
hot places were the gaps between macros, where traffic crosses a row, and the
middle channel beside the store; the north-west and north-east corners and the
west strip held little logic. At 60% the core narrows to 2,855 um, so the west
and east strips together keep 136 um beside the 2,719 um of the macro rows,
and the height above the keep-out leaves some 490 um for the north strip, the
middle channel and the strip above the keep-out, against about 695 um in 2.x.

.. list-table:: Trials at 60% unless named, global route after the tree
   :header-rows: 1

   * - Run
     - Floorplan
     - Tracks over
     - Die above 100%
     - Tightest gcell
     - Wire (m)
     - Placed setup, ss
   * - t1
     - 2.x column order, store east; region of 0.3 mm2 for relaxation, claim bitmap and egress at the east end of the middle channel, beside the store
     - 443,217
     - 43.7%
     - 3,915%
     - 12.61
     - not kept
   * - t2
     - store in the centre column, under the clock entry; the same region west of the keep-out, below the south store
     - 286,405
     - 25.5%
     - 4,399%
     - 10.70
     - -2.787 ns
   * - t3
     - 2.x column order, no region, placement density 0.40
     - 4,525
     - 4.1%
     - 136%
     - 6.70
     - +0.748 ns
   * - t4
     - store in the centre column, no region, density 0.40
     - 15,472
     - 6.7%
     - 159%
     - 7.60
     - +0.789 ns
   * - t5
     - t3 with placement density 0.55
     - 2,028
     - 3.6%
     - 131%
     - 5.60
     - +1.414 ns
   * - t6
     - t4 with placement density 0.55
     - 21,429
     - 11.3%
     - 325%
     - 6.92
     - +1.295 ns
   * - t7
     - t5 with the dot ports of the west and east edges facing the middle channel
     - 2,244
     - 4.2%
     - 143%
     - 5.64
     - +1.517 ns
   * - t8
     - t7 with a region for the issue unit's fence table and a west strip of 82 um
     - 18,821
     - 8.3%
     - 1,245%
     - 7.12
     - -0.079 ns
   * - t12
     - t7 with a west strip of 82 um and an east strip of 54 um
     - 721
     - 1.7%
     - 135%
     - 5.46
     - +1.061 ns
   * - t13
     - t7 with a west strip of 109 um and an east strip of 27 um
     - 5,781
     - 4.7%
     - 421%
     - 5.90
     - +1.503 ns
   * - t14
     - t7 with strips of 68 um on either side
     - 4,192
     - 4.3%
     - 149%
     - 5.92
     - +0.244 ns
   * - t15
     - t7 with the bank pairs and the store 80 um apart in place of 100, strips of 97 um (west) and 79 um (east)
     - 27
     - 2.2%
     - 112%
     - 5.48
     - +1.768 ns
   * - r30
     - t15 with the revision cells set at their loads after global placement and the rows three sites short of the keep-out (release 3.0)
     - 529
     - 3.9%
     - 121%
     - 5.52
     - +1.557 ns
   * - t10, 55%
     - t7 in the outline solved for 55%
     - 4
     - 2.0%
     - 113%
     - 5.27
     - +1.367 ns
   * - t11, 50%
     - t7 in the outline solved for 50%
     - 1
     - 0.4%
     - 110%
     - 4.99
     - +1.701 ns

Releases 2.0 and 2.1 ended global route 7 to 11 tracks over with 0.3% of the
die above 100%, and then routed clean.

Trial 1 kept the column order of 2.x and gave relaxation, the claim bitmap
and egress an inclusive region of 0.3 mm2 beside the store, where 2.0 was
hottest, so that their wires stay off the rest of the channel. With the fan-in
of their flip-flops as members the region held 14,442 cells, 76% of its area;
the placer raised its target density to 0.77, and global route stopped on
congestion with 8.79 m of wire and a tree skew of 2.79 ns. With only their
5,975 flip-flops and clock gates as members, the first global placement already
had twice the wire of the same floorplan without the region (5.57 against
2.92 m), because the gates of the units, left free, stayed where their other
loads pulled them.

Trial 2 moved the store to the centre column, under the clock entry, so that
relaxation, the builder and the issue unit, which all use the store, stand
near the tree's root as in 1.0 (the first attempt of the clock-tree plan). It
overflowed more in every form (t2, t4, t6): the lanes of banks 0 and 1 lie on
either side of the store, so the merge and the batch broadcast cross the store
column, and the tree's estimated latency rose to 5.0 ns.

Trial 3 kept the column order of 2.x without a region, and each change went at
a cause found on the map or in the placement. At density 0.40 the placer spread
every unit evenly over the smaller core (40% in almost every 100 um bin), and
the wire grew; 0.55 cut the overflow by half (t5). The worst gcells were then
in the west strip, 47 um wide, beside the north row: the dot input pins, at
1.0's heights scaled to the new edge, faced the macro, and the placer had
stacked the issue unit's fence table (1,088 flip-flops, written from the
register port and read by the builder) in the strip, 900 um high. Pins facing
the middle channel (t7) moved the hot spot but did not lower the count. A
region for the fence table at the west end of the channel (t8) made a hot spot
of 1,245% there. A wider west strip (t12) took the overflow to 721 tracks;
wider still (t13), the east strip of 27 um could no longer hold the drivers of
the store's port-1 address pins.

The bank pairs and the store stood 100 um apart in 2.x, against 60 um
between the halves of a bank. At 80 um (t15) the 40 um saved widen both strips,
to 97 um on the west and 79 um on the east, and the global route ended 27
tracks over on 22 gcell edges, with no edge short of tracks, near the 7 to 11
with which 2.0 and 2.1 routed. Its detailed route left one met1 spacing fault
against the keep-out's obstruction, where a cell abutted its west edge, and
three antenna faults on nets of the metal revision cells, which the first
placement had put at the centre of their loads and the later one had moved
470 um away; a held tie net takes no diode. The layout of 3.0 is t15 with both
causes removed: rows end three sites short of the keep-out's west edge, and
the revision cells are set again at the centre of their loads after the global
placement. Its global route ends 529 tracks over on 449 edges, all with free
tracks, and the detailed route leaves no fault and no antenna violation
(release build of 3.0, 8 threads). The outline solved for 60% stands, and so
does the die goal written before the trials, at most 5,150,000 um2.

Each change moves the placement, and the overflow with it, by more than its
own effect: t12 and t14 differ only by 14 um of strip width and end 721 and
4,192 tracks over. The overflow of a single trial is therefore a coarse guide,
and the choice rests on the detailed route of the final layout.

The outlines solved for 55% (2,974.36 by 1,860.48 um) and 50% routed globally
with the floorplan of t7 as 2.1 did (4 and 1 tracks over), and were kept as
the fallback that was not needed.

Not tried: regions that hold only the gates with the flip-flops of a unit, and
turning macros, which trades their width for the height that the channels
lack.

Pictures: ``r30_trials/t7_congestion.png``, ``t12_congestion.png``,
``t15_congestion.png`` and ``t10_congestion.png``, each with the macros,
keep-out and the congestion of its placed layout by OpenROAD's trial route.
Trials 1 and 2 have none: that route had not finished on them after half an
hour and was stopped.
