Release 1.0
===========

Release 1.0 is commit d5d2fc6. It was checked out clean into a folder of its
own, with build/ a link to an empty cache folder, and built and signed off
there with 8 threads:

::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release     74 min 14 s, exit 0
    make handoff NUM_CORES=8                              16 s (views already built), exit 0
    make check-handoff-case NUM_CORES=8                   32 s, exit 0
    make equiv-routed-case NUM_CORES=8                    11 min 15 s, exit 0

The CI script (.ci/run) ran on another clean checkout of the same commit at
the same time, and passed all 15 steps in 15 min 37 s; the stage times below
are therefore those of a loaded machine.

Stage times
-----------

Wall time of each make stage, from the stamps of the build folder, and the
longest steps inside them from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Longest steps
   * - kit views and synthesis
     - 71 s
     -
   * - floorplan
     - 14 s
     -
   * - placement
     - 60 s
     - global placement 25 s
   * - clock tree and repair
     - 57 s
     - 55 s
   * - global route
     - 21 s
     - 18 s
   * - detailed route
     - 17 s
     - 13 s
   * - fill, final report, GDS merge
     - 79 s
     - GDS merge 33 s, final report 15 s
   * - hand-off views (two extractions, four constraint runs, two models)
     - 110 s
     -
   * - sign-off command, 31 checks
     - 3,908 s
     - drc 3,908 s, lvs 2,299 s, ir 1,477 s, rtl 1,369 s (checks run side by side)
   * - own checks after sign-off (routed proof, scan, reset, latency)
     - about 2 min
     - the proof about 30 s

Sign-off verdicts
-----------------

The sign-off command gave SIGNOFF PASS under --release, with nothing pending
(signoff/pending is empty). Its check lines, notes and verdict are in
runs/release/signoff.txt; in short:

::

    PASS  lock, rebuilt, design, size, bench, coverage, structure, crossings, equiv,
          placement, antenna, parasitics, electrical, slack, corners, grid, macros,
          power, gatesim, constrained, exceptions, clocks, sdc, routing, mutants,
          ir, rtl, lvs, drc, goals, record
    N/A   frozen (the configuration freezes nothing), levels, faults (none listed)
    SIGNOFF PASS dot_id_decoder: 31 passed; not applicable: frozen, levels, faults

The own checks of make signoff passed on the routed layout:

::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    check_scan: passed on build/checks/base_final/layout.v
        (nine chains of 1685, 1684 x 7 and 87 flip-flops, each gives the pattern back after its length)
    check_reset: passed on build/flow/base/synth/dot_id_decoder.v
    check_reset: passed on build/checks/base_final/layout.v
    ok: workload on the synthesized netlist, BENCH PASS in 7 s, FIGURE score_latency 9, dot_latency_min 345, dot_latency_max 1217
    ok: workload on the routed netlist, BENCH PASS in 8 s, FIGURE score_latency 9, dot_latency_min 345, dot_latency_max 1217

make equiv-routed-case, the same proof on the routed netlist with one AND
gate made an OR, ended ``Verdict: NOT-EQUIVALENT (exit 1)``, as it must.

The proof for mutant survivor 109 ran on the same checkout after the
hand-off:

::

    make prove-lookup-clear         ok: the proof passed in 16 s (basecase and induction pass)
    make prove-lookup-clear-case    failed assertion lookup_clear_top.restart_alone
                                    FAIL: the proof on store_takes_early ended UNKNOWN after 12 s
                                    (both expected; exit 0)

Figures at RTL freeze and at release
------------------------------------

Before is run base at RTL freeze (run record RTL freeze, layout of commit
fdadb0d). After is this run. Sign-off's figures; IR drop and power rest on the
SRAMs' typical-only view and are estimates, and so do the slacks of SRAM
paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze
     - Release 1.0
   * - Die, core
     - 3,190.10 by 1,993.76 um, solved
     - the same, fixed in the flow; 6,360,294 um2 against the goal of 6,361,000
   * - Global-route overflow
     - 53 tracks
     - 0
   * - Setup slack, func, ss_100C_1v60
     - +1.357 ns
     - +1.634 ns
   * - Hold slack, ff_n40C_1v95
     - +0.117 ns
     - +0.051 ns (dot_in_data[4] into u_ingress.port_dot[4])
   * - Setup slack, shift, ss_100C_1v60
     - +17.478 ns
     - +17.547 ns
   * - Clock skew, port skew
     - 0.270 ns, 0.072 ns
     - 0.304 ns, 0.092 ns
   * - Mean clock arrival, core_clk, ss and ff
     - not in its record
     - 3.338 ns, 1.236 ns
   * - Static IR drop (estimate)
     - 0.47% (8.4 mV)
     - 0.52% (9.4 mV)
   * - Power (estimate)
     - 131.2 mW
     - 131.9 mW
   * - Cell area, placed cells
     - 682,761 um2, 55,892
     - 695,765 um2, 58,056
   * - Utilization of the core after routing
     - 42.0%
     - 42.2%
   * - Wire length
     - 3,708,437 um
     - 3,942,930 um
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - Routed netlist against the RTL
     - random cycles for 249 of 41,334 compare points (sign-off rtl)
     - proved with scan_en at 0 (make equiv-routed); sign-off rtl as before,
       248 of 41,334 points on random cycles

Hold slack fell from +0.117 to +0.051 ns. The worst hold path is now a port
path, dot_in_data[4] into the ingress register, whose hold the block's
constraints count from the mean clock arrival; the next are dot_in_data[27]
(+0.090 ns) and dot_in_data[9] (+0.102 ns), and the worst path inside the
block has +0.122 ns (figures of the record run on the same layout,
build/signoff/record, from the per-endpoint slacks). The flow's own final
report gave no hold miss.

First release build
-------------------

The release was first built from commit c1bcb48. Its sign-off passed every
check that finished (28, up to lvs; drc was stopped), but the CI run on the
same commit failed the floorplan check on its placed layout:

::

    FAIL: 2 of 550 SRAM input pins lack a driver of their own within 20 um, such as u_store_0.u_sram/addr1[3] (22.5 um)
      u_store_0.u_sram/addr1[3] (22.5 um)
      u_store_1.u_sram/addr1[2] (20.7 um)

The closure changes had moved the logic beside the dot store's east edges,
and the legalizer pushed those two pin buffers 14 um east of their spot. The
pin buffers are now fixed on the free site nearest to their spot (commit
21800ba); the farthest driver is 11.4 um from its pin, global route still
ends with no overflow, and the sign-off record was renewed with --record for
the figure checks (commit d5d2fc6). That build was stopped and this one
started from a new clean checkout.

Hand-off read-back
------------------

make handoff of this build ran make check-handoff last; all its lines are in
runs/release/check_handoff.txt. It passed: the abstract is 3,190.10 by
1,993.76 um like the routed die, its 199 pins match the routed layout in
name, layer, edge and position, both Liberty views hold the same 376 arcs,
and the 24 slack comparisons of the six interfaces, setup and hold at both
corners, agree with sign-off within 9 ps against a tolerance of 80 ps. The
built LEF and Liberty views are byte for byte those committed in handoff/.
make check-handoff-case failed the check on an abstract with dot_in_valid's
pin moved 10 um north and on a slow view without dot_in_valid's setup arc, as
it must.

The views read back this way only after two fixes, measured on the layout of
commit c1bcb48 in the working tree before this run:

.. list-table::
   :header-rows: 1

   * - Views
     - Comparisons over 80 ps
     - Largest
   * - insertion delay measured without the clock port's driving cell, the
       layout tool's extraction
     - 18 of 24
     - 0.44 ns
   * - driving cell on the clock port while measuring, the layout tool's
       extraction written as SPEF and read back
     - 2 of 24
     - 0.111 ns, dot_out_ready setup at ss_100C_1v60
   * - the same views written from sign-off's own SPEF of that layout
     - 0 of 24
     - 0.026 ns
   * - driving cell on the clock port, OpenROAD's extraction of the routed
       DEF (as committed)
     - 0 of 24
     - 0.009 ns

The layout tool's extraction differs from OpenROAD's with the same rules and
cut resistances (59,584 nets and 110.7 MB of SPEF at the max extreme, against
59,576 and 97.2 MB from the same DEF), and the views took the difference into
every long port path. With OpenROAD's extraction the plain constraints'
insertion delays also equal sign-off's mean clock arrival.

Not run
-------

- The bench's long runs and the mutant campaign were run only by the sign-off
  command's own checks (bench, coverage, mutants, gatesim), not by the
  project's scripts.
- No flat timing of the block inside a chip was run; the views were read back
  into a top with one instance only.
- make views of the release build wrote the views once; the committed copies
  were not written by it but compared with it (equal).
