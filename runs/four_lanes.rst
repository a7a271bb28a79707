Four lanes
==========

Run four_lanes is the flow of CI on a clean checkout of the RTL with
SCORE_LANES = 4, from synthesis through placement, with the settings of
test_mode_bound. Synthesis gave 40,833 cells and 13,560 flip-flops, 2,215 cells
fewer than the first synthesis at eight lanes. The outline shrank with them to
3,190.10 by 1,993.76 um, at 46.0% at the floorplan and 47.5% after placement.
With no lanes on port 1 the north and south channels hold less logic, and the
trial route's overflow fell to 291 tracks, with 0.3% of the die above 100%
(runs/four_lanes/placed.png). The hot spot is the middle-channel mouth of the
gap between u_pattern_b2_lo and u_pattern_b2_hi.

.. list-table::
   :header-rows: 1

   * - Figure
     - test_mode_bound (8 lanes)
     - four_lanes
   * - Cells at synthesis
     - 42,782
     - 40,833
   * - Flip-flops
     - 14,410
     - 13,560
   * - WNS, slow, func (ns)
     - 0.756
     - 1.242
   * - Hold, fast (ns)
     - 0.047
     - 0.050
   * - WNS, slow, shift (ns)
     - 17.523
     - 17.025
   * - Overflow (tracks)
     - 1,343
     - 291
   * - Die above 100%
     - 0.8%
     - 0.3%
   * - Cells and taps (um2)
     - 753,332
     - 714,286

Every CI step passed: the functional sign-off checks, the flow, the constraint
gaps, the equivalence of the placed netlist with the RTL, the early sign-off
run, the floorplan check, its bad-input case and the withdrawn-macro check, in
4 minutes on 8 threads.

The closest core_clk paths before the clock tree:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start
     - End
     - Cells
     - Slack (ns)
   * - relaxation
     - u_relaxation.arrival
     - u_relaxation.finish, held (support bits)
     - 25 to 26
     - 1.24
   * - score_issue
     - u_builder.constellation_data
     - u_issue.port0_address, issue_group
     - 29 to 30
     - 1.27
   * - rectifier
     - u_rectifier.stage0_y
     - u_rectifier.by_high
     - 20
     - 1.39
   * - constellation_builder
     - u_builder.phase
     - u_builder.found_left_index
     - 22
     - over 1.41

The clock tree, hold repair and routing were not run. The SRAM timing rests on
the typical view and is an estimate.
