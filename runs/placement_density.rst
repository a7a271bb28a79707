Placement density
=================

Runs store_builder_rtl, density_040 and test_mode_bound, on the RTL with the
new dot store and constellation builder. With the placement density at 0.55,
the placer packed nearly all the logic into the middle channel
(runs/store_builder_rtl/placed.png), and the trial route overflowed by 4,848
tracks on 3,243 edges, with 4.1% of the die above 100%. Most of that logic
reads port 0 of the macros or feeds the merge tree, both in the middle channel,
so the placer's pull kept it there up to the density limit, and the channel's
tracks could not carry its wires.

At 0.40 the same cells spread into the north channel, the south channel west
of the keep-out and the east strip (runs/test_mode_bound/placed.png), where the
port-1 lanes and the store's logic belong. The overflow fell to 922 tracks and
0.7% of the die.

density_040 then missed the slow corner in the flow's view by 0.619 ns:

::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: u_cfg_regs.frames_in_flight[2]$_DFFE_PP0P_ (recovery check against rising-edge clock core_clk)
    ...
                                    -0.619   slack (VIOLATED)

Every failing path ran from test_mode through a reset synchronizer's bypass to
the reset pins. The flow leaves test_mode free, so that the bypass is built and
repaired, and had timed it as a core_clk input with 2 ns of delay. test_mode is
static in both modes, so the flow now bounds its paths by the shift period
(40 ns) and drops their hold check. The sign-off modes hold test_mode by case
analysis, and their view met the clock in both runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Overflow (tracks)
     - Die above 100%
     - WNS, flow (ns)
     - WNS, func (ns)
     - WNS, shift (ns)
   * - store_builder_rtl
     - 0.55
     - 4,848
     - 4.1%
     - -0.106
     - 0.578
     - 17.315
   * - density_040
     - 0.40
     - 922
     - 0.7%
     - -0.619
     - 0.541
     - not run
   * - test_mode_bound
     - 0.40
     - 1,343
     - 0.8%
     - 0.756
     - 0.756
     - 17.523

test_mode_bound passed the floorplan check. Its equivalence check ended without
an answer, because score_issue was edited between synthesis and the writing of
the reference; synthesis now reads a copy of the RTL that the check reads too.
Its closest core_clk paths, with 0.76 to 0.91 ns of slack before the clock tree,
are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start
     - End
     - Cells
     - Slack (ns)
   * - constellation_builder
     - u_builder.phase
     - u_builder.found_left_x, found_right_x
     - 23 to 24
     - 0.76
   * - dot_store
     - u_store.retired_count[5]
     - u_store.stream_used
     - 24 to 26
     - 0.77
   * - relaxation
     - u_relaxation.arrival
     - u_relaxation.held (support bits)
     - 24 to 28
     - 0.84
   * - score_lane
     - u_pattern_b3_lo.port1_read_data[1]
     - g_lane[7].u_lane.disparity[15]
     - 20
     - 0.90
   * - score_issue
     - u_builder.constellation_data
     - u_issue.issue_group, port addresses
     - 28
     - over 0.91

The score_lane path is a ripple chain of full adders (about 0.9 ns each at the
slow corner). The trial route's overflow of 1,343 tracks is larger than that of
density_040 from a different draw of the same setting. Routing, the clock tree
and hold repair were not run.
