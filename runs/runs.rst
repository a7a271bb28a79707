Placement runs
==============

Every run goes through synthesis, the floorplan and placement at the slow
corner ss_100C_1v60, with scan flip-flops and clock gates in, 5% derates and
375 ps of setup uncertainty, and with the clock tree still ideal. WNS and TNS
are setup at the slow corner, hold is at the fast corner ff_n40C_1v95.
Overflow is the trial global route's, in tracks over the adjusted capacity.
Runs from first_signoff on are routed. Overflow is then that of the flow's
global route, and the DRC count is the sign-off deck's. Area is the placed standard
cells and taps, the macros' 1,907,126 um2 left out. Figures that rest on the
SRAMs rest on their typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first_place
     - placement
     - -0.735
     - -3.551
     - 0.110
     - not run
     - not routed
     - 761,012
   * - place_margin
     - placement
     - 1.335
     - 0
     - 0.132
     - 835
     - not routed
     - 756,201
   * - mouths_middle
     - placement
     - 1.162
     - 0
     - 0.048
     - 401
     - not routed
     - 755,370
   * - mouths_both
     - placement
     - 0.772
     - 0
     - 0.123
     - 395
     - not routed
     - 751,590
   * - store_builder_rtl
     - placement
     - -0.106 (func 0.578)
     - -0.434 (func 0)
     - 0.049
     - 4,848
     - not routed
     - 758,768
   * - density_040
     - placement
     - -0.619 (func 0.541)
     - -8.572 (func 0)
     - 0.044
     - 922
     - not routed
     - 758,613
   * - test_mode_bound
     - placement
     - 0.756 (func 0.756)
     - 0
     - 0.047
     - 1,343
     - not routed
     - 753,332
   * - four_lanes
     - placement
     - 1.242 (func 1.242)
     - 0
     - 0.050
     - 291
     - not routed
     - 714,286
   * - first_signoff
     - GDS, whole sign-off
     - 1.243 (func 1.243)
     - 0
     - 0.125
     - 146
     - 0
     - 748,341
   * - slew_margin
     - GDS, whole sign-off
     - 1.196 (func 1.196)
     - 0
     - 0.125
     - 112
     - 0
     - 747,914
   * - mouths_rtl
     - GDS
     - 0.903
     - 0
     - 0.131
     - 1,153
     - not run (router 0)
     - 723,558
   * - gap_blockage
     - GDS
     - 0.897
     - 0
     - 0.087
     - 296
     - not run (router 0)
     - 722,058
   * - rtl_freeze
     - GDS, whole sign-off
     - 1.394 (func 1.357)
     - 0
     - 0.117
     - 53
     - 0
     - 729,666
   * - overflow_1
     - global route
     - 1.235
     - 0
     - 0.150
     - 53
     - not routed
     - not measured
   * - overflow_2
     - global route
     - 0.639
     - 0
     - 0.150
     - 11
     - not routed
     - not measured
   * - overflow_3
     - global route
     - 0.870
     - 0
     - 0.150
     - 26
     - not routed
     - not measured
   * - overflow_4
     - global route
     - 0.681
     - 0
     - 0.150
     - 9
     - not routed
     - not measured
   * - overflow_5
     - global route
     - 1.492
     - 0
     - 0.150
     - 6
     - not routed
     - not measured
   * - overflow_6
     - global route
     - 1.655
     - 0
     - 0.150
     - 21
     - not routed
     - not measured
   * - overflow_7
     - global route
     - 1.496
     - 0
     - 0.150
     - 9
     - not routed
     - not measured
   * - overflow_8
     - global route
     - 1.559
     - 0
     - 0.150
     - 4
     - not routed
     - not measured
   * - overflow_9
     - global route
     - 1.545
     - 0
     - 0.145
     - 0
     - not routed
     - not measured
   * - overflow_10
     - global route
     - 1.507
     - 0
     - 0.142
     - 9
     - not routed
     - not measured
   * - release_1_0
     - GDS, whole sign-off under --release
     - 1.634 (func)
     - 0
     - 0.051
     - 0
     - 0
     - 695,765 (sign-off cell area)
   * - eco_names
     - ECO of 1.1, GDS, trial sign-off without drc
     - 1.559 (flow)
     - 0
     - 0.072 (flow)
     - 0
     - not run
     - not measured
   * - eco_1_1
     - ECO of 1.1, GDS, whole sign-off
     - 1.637 (func)
     - 0
     - 0.050
     - 0
     - 0
     - 696,495 (sign-off cell area)
   * - release_1_1
     - both releases, GDS, whole sign-off under --release
     - 1.634 (1.0), 1.637 (1.1)
     - 0
     - 0.051 (1.0), 0.050 (1.1)
     - 0
     - 0 and 0
     - 695,765 (1.0), 696,495 (1.1)
   * - x8_trial_1
     - release 2.0, floorplan of 1.x, global route
     - 1.409
     - 0
     - 0.138
     - 2
     - not routed
     - not measured
   * - x8_trial_2
     - release 2.0, regions for the port-1 lanes, global route
     - 1.515
     - 0
     - 0.047
     - 23
     - not routed
     - not measured
   * - x8_rtl_freeze
     - release 2.0, frozen RTL, pins of 1.0, GDS, sign-off without drc and lvs, then those
     - 1.302 (func)
     - 0
     - 0.097
     - 7
     - 0 (router)
     - 763,141 (sign-off cell area)
   * - release_2_0
     - all three releases, GDS, whole sign-off under --release
     - 1.634 (1.0), 1.637 (1.1), 1.302 (2.0)
     - 0
     - 0.051 (1.0), 0.050 (1.1), 0.097 (2.0)
     - 0 (1.0), 7 (2.0)
     - 0, 0 and 0
     - 695,765 (1.0), 696,495 (1.1), 763,141 (2.0)
   * - r21_attempt_1
     - release 2.1, spare clusters, wide clock gates cloned, GDS, sign-off clocks
     - 1.518
     - 0
     - 0.116
     - 11
     - 0 (router)
     - not measured
   * - r21_attempt_2
     - attempt 1 with the non-default rule on every level of the tree, GDS, sign-off clocks
     - 1.451
     - 0
     - 0.117
     - 8
     - 0 (router)
     - not measured
   * - r21_attempt_3
     - attempt 1 with the routed tree evened out, GDS, whole sign-off
     - 1.543 (func)
     - 0
     - 0.095
     - 11
     - 0
     - 773,835 (sign-off cell area)
   * - release_2_1
     - releases 1.0, 1.1 and 2.1, GDS, whole sign-off under --release
     - 1.634 (1.0), 1.637 (1.1), 1.543 (2.1)
     - 0
     - 0.051 (1.0), 0.050 (1.1), 0.095 (2.1)
     - 0 (1.0), 11 (2.1)
     - 0, 0 and 0
     - 695,765 (1.0), 696,495 (1.1), 773,835 (2.1)
   * - eco_2_2
     - release 2.2, metal-only ECO on the routed 2.1, GDS, whole sign-off
     - 0.632 (func)
     - 0
     - 0.095
     - 11 (of 2.1)
     - 0
     - 773,835 (sign-off cell area, as 2.1)
   * - release_2_2
     - releases 1.0, 1.1, 2.1 and 2.2, GDS, whole sign-off under --release, one invocation
     - 1.634 (1.0), 1.637 (1.1), 1.543 (2.1), 0.632 (2.2)
     - 0
     - 0.051 (1.0), 0.050 (1.1), 0.095 (2.1), 0.095 (2.2)
     - 0 (1.0), 11 (2.1 and 2.2)
     - 0, 0, 0 and 0
     - 695,765 (1.0), 696,495 (1.1), 773,835 (2.1 and 2.2)
   * - r30_t1
     - global route, failed
     - not kept
     - not kept
     - not kept
     - 443,217
     - not routed
     - not kept
   * - r30_t2
     - global route, failed
     - -2.787
     - -110.930
     - 0.046
     - 286,405
     - not routed
     - 844,896
   * - r30_t3
     - global route
     - 0.748
     - 0
     - 0.069
     - 4,525
     - not routed
     - 786,908
   * - r30_t4
     - global route
     - 0.789
     - 0
     - 0.046
     - 15,472
     - not routed
     - 798,010
   * - r30_t5
     - global route
     - 1.414
     - 0
     - 0.058
     - 2,028
     - not routed
     - 763,096
   * - r30_t6
     - global route
     - 1.295
     - 0
     - 0.071
     - 21,429
     - not routed
     - 782,425
   * - r30_t7
     - global route
     - 1.517
     - 0
     - 0.048
     - 2,244
     - not routed
     - 762,523
   * - r30_t8
     - global route
     - -0.079
     - -0.137
     - 0.060
     - 18,821
     - not routed
     - 792,299
   * - r30_t12
     - global route
     - 1.061
     - 0
     - 0.041
     - 721
     - not routed
     - 779,376
   * - r30_t13
     - global route, failed
     - 1.503
     - 0
     - 0.044
     - 5,781
     - not routed
     - 763,274
   * - r30_t14
     - global route, failed
     - 0.244
     - 0
     - 0.072
     - 4,192
     - not routed
     - 767,187
   * - r30_t15
     - GDS
     - 1.768
     - 0
     - 0.068
     - 27
     - 1 (router)
     - 763,791
   * - r30_t10 (55%)
     - global route
     - 1.367
     - 0
     - 0.055
     - 4
     - not routed
     - 784,257
   * - r30_t11 (50%)
     - global route
     - 1.701
     - 0
     - 0.069
     - 1
     - not routed
     - 771,859
   * - r30_c1
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 1,179
     - 0 (router)
     - not read
   * - r30_c2
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 798
     - 0 (router)
     - not read
   * - r30_c3
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 460
     - 0 (router)
     - not read
   * - r30_c4
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 531
     - 0 (router)
     - not read
   * - r30_c5
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 61
     - 0 (router)
     - not read
   * - r30_c6
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 107
     - 0 (router)
     - not read
   * - r30_c7
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 719
     - 0 (router)
     - not read
   * - r30_c8
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 61
     - 0 (router)
     - not read
   * - r30_d1
     - GDS, sign-off clocks only
     - not read
     - not read
     - not read
     - 407
     - 0 (router)
     - not read
   * - release_3_0
     - releases 1.0, 1.1, 2.1, 2.2 and 3.0, GDS, whole sign-off under --release, one invocation
     - 1.634 (1.0), 1.637 (1.1), 1.543 (2.1), 0.632 (2.2), 1.564 (3.0)
     - 0
     - 0.051 (1.0), 0.050 (1.1), 0.095 (2.1), 0.095 (2.2), 0.108 (3.0)
     - 0 (1.0), 11 (2.1 and 2.2), 529 (3.0)
     - 0, 0, 0, 0 and 0
     - 695,765 (1.0), 696,495 (1.1), 773,835 (2.1 and 2.2), 769,693 (3.0)
   * - rate_rows_3_0
     - RTL of 3.0 and 1.1 only, simulation of 2,708 frames, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rate_rows_placement
     - RTL of 3.0 and 1.1 only, simulation of 3,131 frames, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rate_rows_balance
     - RTL of 3.1 and 1.1 only, simulation of 3,531 frames, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r31_first
     - 3.1 with the first RTL of the store's balance, stopped in the detailed route
     - 0.831 (placed)
     - 0
     - 0.043 (placed)
     - 4,220
     - not routed
     - not read
   * - r23_r31_first_signoff
     - 2.3 and 3.1 routed, development sign-off failed on slew
     - not read (2.3), 0.969 (3.1)
     - 0
     - not read (2.3), 0.090 (3.1)
     - 29 (2.3), 7 (3.1)
     - not run (2.3), 0 (3.1)
     - not read
   * - r23_revision
     - 2.3 with the revision cells set again after the global placement, routed, sign-off slack and electrical only (failed)
     - 0.132
     - 0
     - 0.109
     - 344
     - not run
     - not read
   * - release_2_3_3_1
     - releases 2.3 and 3.1, GDS, whole sign-off under --release, one invocation each
     - 0.454 (2.3), 0.968 (3.1)
     - 0
     - 0.102 (2.3), 0.106 (3.1)
     - 29 (2.3), 7 (3.1)
     - 0 and 0
     - 841,993 (2.3), 791,505 (3.1)
   * - signoff_f9aa2ed
     - releases 1.0, 1.1, 2.3 and 3.1, GDS, whole sign-off, one invocation (exit 2 on check-revision of 2.3)
     - 1.634 (1.0), 1.637 (1.1), 0.454 (2.3), 0.968 (3.1)
     - 0
     - 0.051 (1.0), 0.050 (1.1), 0.102 (2.3), 0.106 (3.1)
     - 0 (1.0 and 1.1), 29 (2.3), 7 (3.1)
     - 0
     - 695,765 (1.0), 696,495 (1.1), 841,993 (2.3), 791,505 (3.1)
   * - revision_2_3
     - 2.3 with the revision cells moved on the routed layout, GDS, whole sign-off
     - 0.322
     - 0
     - 0.100
     - 29
     - 0
     - 841,779

The records are Placed timing (first_place to place_margin), Channel mouths
(place_margin to mouths_both), Placement density (store_builder_rtl to
test_mode_bound), Four lanes, First sign-off (first_signoff and
slew_margin), RTL freeze (mouths_rtl to rtl_freeze), Global-route
overflow (overflow_1 to overflow_10), Release 1.0 (release_1_0, commit
d5d2fc6, built from a clean checkout), Release 1.1 ECO (eco_names, the trial
whose patch reused nets by their synthesized names, and eco_1_1, the corrected
stage), Release 1.1 (release_1_1, commit 62a245c, both releases from one
clean checkout), Eight-lane trial 1 and trial 2 (x8_trial_1, x8_trial_2, on
the eight-lane netlist with the builder of 1.x) and Eight-lane RTL freeze
(x8_rtl_freeze, the layout of release 2.0 at commit d109944), and Release 2.0
(release_2_0, commit d109944, all three releases from one clean checkout), Clock tree
of release 2.1 (r21_attempt_1 to r21_attempt_3) and Release 2.1 (release_2_1, commit
59d7cea, releases 1.0, 1.1 and 2.1 from one clean checkout), ECO of release 2.2
(eco_2_2, the development build of commit 4009e2b) and Release 2.2 (release_2_2, commit
2eb915e, all four releases from one clean checkout in one invocation), and Release 3.0
trial floorplans (r30_t1 to r30_t15, at 60% unless named; WNS, TNS and hold are
placed, overflow that of the flow's global route after the tree), Clock tree of
release 3.0 (r30_c1 to r30_c8 and r30_d1, routed trials of the tree whose sign-off ran the
clocks check only), and Release 3.0 (release_3_0, commit 1d546ce, all five releases
from one clean checkout in one invocation), Rate on rows of given counts
(rate_rows_3_0, commit aad2bfb, a simulation of the RTL with no layout) and
Rate and the placement of the dots (rate_rows_placement, commit f3951aa, the
same with more frames), and Rate with the store's macro balance
(rate_rows_balance, commit 0f6f946, the same on the store of 3.1 with five
more placements), and Releases 2.3 and 3.1 (r31_first, the first layout of 3.1;
r23_r31_first_signoff, before the repair on the routed extraction;
r23_revision, a trial taken back; release_2_3_3_1, commit 973ae14), and
Revision cells of 2.3 (signoff_f9aa2ed, ``make signoff`` in one invocation,
and revision_2_3, the layout with the cells moved). The ECO runs do not route globally from scratch; their
overflow is that of the layout of 1.0 that they start from. In the runs that reached GDS without a
sign-off, WNS and hold are the flow's own final report, and in the runs that
stopped at global route they are the router's estimates there.
The cell count of the first synthesis is in First synthesis. The runs up to
test_mode_bound are at eight lanes, the runs of 1.0 and 1.1 after them at four,
and the runs of 2.0 at eight.
