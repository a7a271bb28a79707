First synthesis: cell counts and the number of scoring lanes
============================================================

The design was synthesized hierarchically at ss_100C_1v60 for a 12.5 ns
core_clk, once with SCORE_LANES = 8 and once with 4, from the same RTL
(commit f1d3687, the package value aside). The counts are the synthesis
tool's cell counts per module, with flip-flops, before scan insertion.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells at 8 lanes
     - Flip-flops at 8
     - Cells at 4 lanes
     - Flip-flops at 4
   * - score_issue
     - 2,847
     - 1,274
     - 2,859
     - 1,277
   * - score_lane (all lanes)
     - 2,954
     - 808
     - 1,482
     - 412
   * - candidate_merge
     - 2,192
     - 739
     - 1,446
     - 526
   * - whole design
     - 43,589
     - 14,490
     - 41,369
     - 13,884

The specification takes the lane count whose design lies nearer the 38,000
cells of the requirements. That is 4 lanes (3,369 cells above, against 5,589
at 8), so SCORE_LANES is 4 from this run on. A dot is then scored every 4
cycles and its top two candidates are registered at edge 9, the bound of the
specification.

The lanes came out far smaller than the plan's estimate of 1,600 cells each
(about 370), so the choice of 4 saves less than the plan expected.

With 4 lanes the workload run measured FIGURE score_cycles_per_dot 4.000 and
FIGURE score_latency 9 on the RTL. The first measurement read 4.012, because
its window ended on a row's last dot, which egress holds until it reads the
next row; the window now runs over whole row periods, from the first dot of
row 2 to the first dot of row 10.
