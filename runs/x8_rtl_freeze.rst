Eight-lane RTL freeze
=====================

Run x8_rtl_freeze. The derivative's RTL is the tree of 1.0 with the patch of
1.1 and its own change: SCORE_LANES = 8, VERSION 0x0D1D0200, and a fifth row
buffer in the constellation builder. It was frozen at commit d2b72a8, once the
eight-lane bench passed against the eight-lane model and the placed timing was
known.

The eight-lane model and its scripts came first. The sustained workload of
2.0 has rows of mixed density (Dot-ID decoder verification, Release 2.0). On
the RTL of 1.1 with only SCORE_LANES and VERSION changed, every run passed and
the workload scored a dot every 2.185 cycles, against 1.973 on the full-row
frame of 1.x. All 78 idle cycles of scoring in the measured window were waits
on the builder, at rows 7, 10, 15 and 18 (2, 22, 28 and 26 cycles), each a
full row loaded behind a sparse one. This is review finding X3, seen on the
eight-lane RTL.

The builder of 2.0 loads rows back to back into a fifth buffer (specification,
Release 2.0). A fourth buffer with the faster loading alone read 2.115, a sixth
read 2.002, because the band then limits the loads and not the buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight lanes, builder of 1.x
     - Release 2.0
   * - Cycles per scored dot, sustained workload
     - 2.185 (``make x8-rate-case``)
     - 1.992 (sign-off bench, ``make x8-rate``)
   * - Scoring latency
     - 8
     - 8
   * - Cells at synthesis (the flow's)
     - 43,102
     - 44,810
   * - Flip-flops at synthesis
     - 14,410
     - 15,025
   * - Bench runs, Verilator and the simulator
     - 11 of 11 pass
     - 11 of 11 pass

The builder adds 608 flip-flops for the ahead row's x and column (no reset,
as for the other row buffers) and 7 for its count and done flag. Its worst
path is the unchanged neighbour search; the new insertion into the ahead
buffer has 1.35 ns to spare in the synthesis estimate. The builder's read
stream now sees back-pressure from the builder, which only the bench runs
cover. One assertion holds that no beat reaches a load buffer that still
holds a finished row; it was seen to fail with the guard forced open.

Placed timing at ss_100C_1v60, with scan flip-flops, clock gates, 5% derates
and 375 ps of uncertainty and an ideal clock, was -0.700 ns on one endpoint
(g_lane[5].u_lane.difference[15]) in the first placement of the frozen RTL:
placement repair had left a nor2_1 driving 141 fF, with a slew of 3.99 ns.
Every other endpoint met, and repair after the tree took the design to
+1.149 ns at global route. With the pins of 1.0 (run record Release 2.0) the
placement reads +1.202 ns. Coverage of the eight-lane RTL is 99.8% of lines
and 99.6% of branches, and the mutants bench catches 29 of 30 and 18 of 20
(sign-off run x8_function). Of the three survivors, 25 and 110 are those of
1.x; 103 holds the port-1 chip select of u_pattern_b0_hi active, and changes
only reads whose data no lane takes (listed in Dot-ID decoder verification,
Known weaknesses).

The footprint of 1.x holds the eight-lane netlist at 47.0% utilization at
the floorplan by the project's own check (689,434 um2 of cells and taps,
1,907,126 um2 of macros, 5,524,446 um2 of core outside the keep-out; 41.2% of
the whole core), and at 49.0% after placement.
