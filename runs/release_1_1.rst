Release 1.1
===========

Release 1.1 is commit 62a245c. It was checked out clean into a folder of its
own, with build/ a link to an empty cache folder, and both releases were built
and signed off there by one command with 8 threads:

::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release      117 min 5 s, exit 0
    make handoff NUM_CORES=8                               1.0 views already built, read back
    make eco-handoff NUM_CORES=8                           1.1 views already built, read back
    make check-handoff-case NUM_CORES=8                    the read-back check on broken views of 1.0
    make eco-equiv-start NUM_CORES=8                       the routed netlist of 1.0 against the patched RTL

The CI script (.ci/run) ran on another clean checkout of the same commit
while the layout stages of this build ran, and passed all 24 steps in 14 min
45 s, the ten of release 1.1 among them.

Stage times
-----------

Wall time of each make stage, from the stamps of the build folder. Release
1.1 resynthesizes the patched RTL and runs the ECO on the routed database of
1.0, where a rebuild would run every layout stage again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - kit views and synthesis
     - 83 s
     - patched copy 3 s, synthesis 66 s
   * - floorplan, placement, clock tree, global and detailed route
     - 172 s
     - cone comparison 10 s, ECO stage 18 s
   * - fill, final report, GDS merge
     - 85 s
     - 75 s
   * - hand-off views
     - 85 s
     - 76 s
   * - sign-off command
     - 52 min, drc 3,126 s the longest
     - about 50 min, drc 2,979 s the longest
   * - own checks after sign-off
     - about 2 min
     - about 3 min

Sign-off verdicts
-----------------

Both configurations gave SIGNOFF PASS under --release with nothing pending
(signoff/pending is empty). The check lines and verdicts are in
runs/release_1_1/signoff_1_0.txt and runs/release_1_1/signoff_1_1.txt; in
short:

::

    dot_id_decoder
    SIGNOFF PASS dot_id_decoder: 31 passed; not applicable: frozen, levels, faults
    dot_id_decoder-release_1_1
    SIGNOFF PASS dot_id_decoder-release_1_1: 32 passed; not applicable: levels, faults

The own checks of make signoff passed on both routed layouts: the proof of
each routed netlist against its RTL (EQUIVALENT with scan_en held at 0), scan
shift through all nine chains, the four-state reset on the synthesized and
routed netlists, and the workload latency on both netlists (score latency 9,
dot latency 345 to 1,217 cycles, the same in both releases). For release 1.1
they also ran:

::

    make eco-equiv-routed         EQUIVALENT (the routed netlist of 1.1 against the patched RTL)
    make eco-prove                ok: the six counters ... hold at 0xFFFF until a clear and clear to 0 (k-induction, 4 s)
    make eco-prove-case           failed assertion counter_hold_top.\g_check[4].full_hold (1.0 RTL, expected)
    make eco-saturation-rtl       ok: ... held at 0xFFFF and counted again after a clear, 66600 events in 67099 core cycles
    make eco-saturation-routed    the same on the routed netlist of 1.1, 6 s
    make eco-saturation-*-case    FAIL: COUNT_RANGE reads 0x00000040 after 65600 events (1.0 RTL and routed netlist, expected)
    make eco-term-mutants         five mutants, each failing the proof and the full count; one also fails test=counters
    make eco-term-mutants-case    FAIL: the unchanged copy does not pass all three (1.0 counters, expected)

Their lines are in runs/release_1_1/own_checks_1_1.txt.

Figures of the two releases
---------------------------

Sign-off's figures of this run. IR drop and power rest on the SRAMs'
typical-only view and are estimates, and so do the slacks of SRAM paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, ss_100C_1v60
     - +1.634 ns
     - +1.637 ns
   * - Hold slack, ff_n40C_1v95
     - +0.051 ns (dot_in_data[4] into u_ingress.port_dot[4])
     - +0.050 ns (the same path)
   * - Setup slack, shift, ss_100C_1v60
     - +17.547 ns
     - +17.547 ns
   * - Clock skew, port skew
     - 0.304 ns, 0.092 ns
     - 0.291 ns, 0.087 ns
   * - Mean clock arrival, core_clk, ss
     - 3.340 ns
     - 3.344 ns
   * - Static IR drop, VDD and VSS (estimate)
     - 0.52% (9.39 mV), 0.48% (8.71 mV)
     - 0.52% (9.39 mV), 0.48% (8.71 mV)
   * - Power on the workload (estimate)
     - 131.87 mW
     - 131.89 mW
   * - Cells at synthesis, placed cells
     - 40,753, 58,056
     - 40,791, 58,170
   * - Cell area, utilization of the core
     - 695,765 um2, 42.20%
     - 696,495 um2, 42.21%
   * - Wire length
     - 3,942,930 um
     - 3,974,309 um
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - Coverage, mutants
     - 99.8% lines, 99.6% branches; 29 of 30, 19 of 20
     - the same
   * - Frozen against 1.0
     -
     - 146 cells added, 32 removed, 0 resized, 0 moved, 437 nets rerouted;
       ports, pins, pin order, outline, clock tree and placement unchanged

The layout of 1.0 is byte for byte the one of its own release run (6_final.def
of commit d5d2fc6's build), and its committed views were rebuilt byte for
byte. The wire length of 1.1 is 31,379 um longer: the reused nets of 1.0 now
reach the new cells beside the counters, and the 437 rerouted nets were
routed anew. Clock skew fell by 13 ps, because the router moved clock wires
beside the rerouted nets; the tree's cells and sinks are those of 1.0.

Hand-off read-back
------------------

``make handoff`` read the views of 1.0 back with no failure, as in its own
release run. ``make eco-handoff`` wrote the stream, netlist and SPEF of both
extraction extremes beside the views of 1.1 in build/handoff_1_1, and read
them back (runs/release_1_1/check_handoff_1_1.txt): the abstract is 3,190.10
by 1,993.76 um like the routed die, its 199 pins match the layout, both
Liberty views hold the same 376 arcs, and the 24 slack comparisons agree with
the sign-off of 1.1 within 9 ps against a tolerance of 80 ps. The built LEF
and Liberty views of 1.1 equal those committed in handoff/1.1.
``make check-handoff-case`` failed the check on its two broken views as it
should. ``make eco-equiv-start`` proved the routed netlist of 1.0 NOT
EQUIVALENT to the patched RTL, with the old read multiplexer term of
hold_read_data[0] as the suspect, as it should.

What was not run
----------------

The floorplan check (``make check-floorplan``) reads placed layouts only; its
wire query fails on a routed DEF in OpenROAD 26Q2, so it was not run on the
ECO's layout. The keep-out of 1.1 rests on [frozen] placement (no cell of 1.0
moved, every new cell legalized against the keep-out's placement blockage),
on the fill removal of the 1.0 finish stage, which the ECO reuses, and on the
views' keep-out query in make eco-views. ``make equiv-routed-case`` was not
run again, since 1.0's layout and proof are those of its own release run.
