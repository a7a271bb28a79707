Release 2.0
===========

Run release_2_0: a clean checkout of commit d109944 with an empty build/ and
8 threads ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``, which
rebuilt releases 1.0, 1.1 and 2.0 to GDS with their views, signed off each of
them, and ran the own checks of each.

The run took 185 minutes and ended with exit 0. Its verdicts
(release_2_0/verdicts.txt):

::

    SIGNOFF PASS dot_id_decoder: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dot_id_decoder-release_1_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dot_id_decoder-x8: 31 passed; not applicable: frozen, levels, faults

Nothing was pending. The layout of 2.0 in this run is byte for byte the one of
the development build (DEF compared), its views equal the committed ones in
handoff/2.0 (sign-off rebuilt), and its figures lie within the record of
runs/signoff.csv (sign-off record, 21 of 21). The goals of 2.0 passed:
bench_score_cycles_per_dot 1.992 (at most 2.0), bench_score_lanes 8 (at least
8), score_throughput 15.936 (at most 16), bench_max_score_latency 8 (at most 9)
and the die area of the footprint. The excerpt of the sign-off of 2.0 is
release_2_0/signoff_2_0.txt.

Layout
------

The layout of 2.0 uses the floorplan scripts of 1.x unchanged, as trial 1
did, with the pins copied from the abstract of 1.0 (Dot-ID decoder floorplan,
Release 2.0). The flow's global route after the tree ended with 7 tracks over
on 7 gcell edges, each with free tracks, and 0.3% of the die above 100%
(tightest gcell 108% at (2,249, 1,104) um), and detailed routing ended with no
violation. The congestion map (congestion.png, from OpenROAD's own route of
the placed DEF) no longer shows the hot spot of trial 1 in the south-west.
With the pins of 1.0 the placer put the ingress and the rectifier at the west
end of the middle channel (the dot_in pins lie between y = 600 and 1,600 um on
the west edge), the builder in the middle channel east of the lanes, the
issue unit in the south-west under banks 2 and 3, and the claim bitmap in the
north channel by the store. The port-1 lanes' logic stands in the middle
channel beside the merge. Each dout bus ends in its capture flip-flops beside
the pins (farthest load 85 um from its pin), the capture of lane (3,1) stands
in the strip above the keep-out, and its logic lies west of the keep-out.

.. list-table:: Release 2.0 against release 1.1, sign-off figures unless named
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - Cells at synthesis
     - 40,791
     - 44,800
   * - Flip-flops
     - 13,560
     - 15,025
   * - Placed cells
     - 58,170
     - 64,159
   * - Cell area
     - 696,495 um2
     - 763,141 um2
   * - Utilization, own check at the floorplan, and sign-off's of the whole core
     - 46.0% at RTL freeze of 1.0, 42.2%
     - 47.0%, 43.3%
   * - Setup slack, func, ss_100C_1v60
     - +1.637 ns
     - +1.302 ns
   * - Hold slack, ff_n40C_1v95
     - +0.050 ns
     - +0.097 ns
   * - Setup slack, shift
     - +17.547 ns
     - +16.944 ns
   * - Clock skew, port skew
     - 0.291 ns, 0.087 ns
     - 0.529 ns, 0.111 ns
   * - Insertion delay L of core_clk, ss and ff
     - 3.343 ns, 1.237 ns
     - 4.003 ns, 1.488 ns
   * - Power on the workload (estimate)
     - 131.89 mW
     - 139.54 mW
   * - Static IR drop (estimate)
     - 0.52% (9.4 mV)
     - 0.54% (9.6 mV)
   * - Wire length
     - 3,974,310 um
     - 4,399,461 um
   * - Throughput, cycles per scored dot
     - 4.000 (full rows)
     - 1.992 (mixed rows)
   * - Scoring latency
     - 9 cycles
     - 8 cycles
   * - dot_in to dot_out latency, each grade's workload
     - 345 to 1,217 cycles
     - 159 to 500 cycles

The clock skew over all registers is 0.529 ns, against 0.291 ns in 1.1;
its cause was not analysed. The port skew, which the port budgets count, is
0.111 ns. Power rises by 5.8%, with twice the lanes and both ports of every
pattern macro read on the workload.

Own checks
----------

The own checks of 2.0 in the same run (release_2_0/own_checks_2_0.txt) all
passed: the routed netlist proved EQUIVALENT to the eight-lane RTL with scan_en
at 0; nine chains (eight core_clk chains of 1,867 or 1,868 flip-flops and the
reg_clk chain of 87) each give the pattern back after exactly their length;
the four-state reset check on the synthesized and routed netlists; the
workload on both netlists with score_latency 8 and dot latencies 159 to 500;
the floorplan check at the floorplan and after placement; ``make x8-rate``
(1.992) and ``x8-rate-case`` (2.185 with the builder of 1.x, failing as it
must); ``make x8-pins`` (199 pins equal those of 1.0) and ``x8-pins-case``
(a moved pin, failing as it must). The own checks of 1.0 and 1.1, with their
``-case`` targets, behaved as in the release run of 1.1.

Hand-off read-back
------------------

``make x8-handoff`` in the same checkout after the run read the views of 2.0
back against its sign-off with 0 failures (release_2_0/check_handoff_2_0.txt):
the abstract of 3,190.10 by 1,993.76 um, its 199 pins matching the layout,
376 timing arcs in both Liberty views, and 24 slack comparisons within 6 ps of
the sign-off of 2.0. The hand-offs of 1.0 and 1.1 were not read back again in
this run.
