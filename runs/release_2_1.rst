Release 2.1
===========

Run release_2_1: a clean checkout of commit 59d7cea with an empty build/ and
8 threads ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``, which
rebuilt releases 1.0, 1.1 and 2.1 to GDS with their views and ran their three
sign-offs side by side, each at 4 checks at a time, with the own checks of
each lane after its sign-off.

The run took 65 minutes and ended with exit 2. The sign-offs of 1.0 and 2.1
passed, and every own check of both passed (release_2_1/verdicts.txt):

::

    SIGNOFF PASS dot_id_decoder-release_2_1: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dot_id_decoder: 31 passed; not applicable: frozen, levels, faults

The sign-off of 1.1 did not end: the machine ran out of its 48 GB with three
sign-offs at once, and the kernel killed a process of it (``Out of memory:
Killed process 9813 (python3) ... anon-rss:11622032kB``), so make stopped that
lane (``eco-signoff ... Killed``). The own checks of 1.1, which run in the lane
of 1.0, all passed. ``make signoff-1.1
NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in the same checkout then
kept every built stage (inputs unchanged) and ran the sign-off of 1.1 alone in
53 minutes, with exit 0::

    SIGNOFF PASS dot_id_decoder-release_1_1: 32 passed; not applicable: levels, faults

So all three releases are signed off from the one clean checkout of 59d7cea,
in two invocations of make rather than one.

The make file now runs two sign-offs side by side, 1.0 and then 1.1 in one
lane and 2.1 in the other, as the development build of 2.1 and the release
run of 2.0 did without running short of memory. That arrangement has not been
run as a whole.

The layout of 2.1 in this run is byte for byte the one of the development
build (DEF compared), its views equal the committed ones in handoff/2.1
(sign-off rebuilt), its layout matches the committed digest
(``make r21-digest``), and its figures lie within the record of
runs/signoff.csv (sign-off record, 21 of 21). The goals of 2.0 held:
bench_score_cycles_per_dot 1.992 (at most 2.0), bench_score_lanes 8 (at least
8), score_throughput 15.936 (at most 16) and bench_max_score_latency 8 (at
most 9). Excerpts: release_2_1/signoff_2_1.txt (from the sign-off's
report.json) and release_2_1/own_checks_2_1.txt.

Release 2.1 against release 2.0
-------------------------------

.. list-table:: Sign-off figures unless named
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Cells at synthesis
     - 44,800
     - 44,536 by the spare check's count, 44,526 by sign-off's (1,241 spare
       cells come on top in the layout)
   * - Placed cells
     - 64,159
     - 63,215
   * - Cell area
     - 763,141 um2
     - 773,835 um2
   * - Utilization, own check at the floorplan and after placement, and
       sign-off's of the whole core
     - 47.0%, 43.3%
     - 47.0% and 48.8%, 43.4%
   * - Setup slack, func, ss_100C_1v60
     - +1.302 ns
     - +1.543 ns
   * - Hold slack, ff_n40C_1v95
     - +0.097 ns
     - +0.095 ns
   * - Setup slack, shift
     - +16.944 ns
     - +17.368 ns
   * - Clock skew, port skew
     - 0.529 ns, 0.111 ns
     - 0.277 ns, 0.105 ns
   * - Insertion delay L of core_clk, ss and ff
     - 4.003 ns, 1.488 ns
     - 3.772 ns, 1.402 ns
   * - Insertion delay L of reg_clk, ss and ff
     - 1.514 ns, 0.558 ns
     - 1.173 ns, 0.431 ns
   * - Largest clock slew at tt
     - 124.8 ps
     - 119.5 ps
   * - Power on the workload (estimate)
     - 139.54 mW
     - 140.15 mW
   * - Static IR drop (estimate)
     - 0.54% (9.6 mV)
     - 0.52% (9.4 mV)
   * - Wire length
     - 4,399,461 um
     - 4,340,590 um
   * - Throughput, cycles per scored dot
     - 1.992
     - 1.992
   * - Scoring latency, dot latency
     - 8 cycles, 159 to 500 cycles
     - 8 cycles, 159 to 500 cycles
   * - Coverage, mutants
     - 99.8% and 99.6%, 29 of 30 and 18 of 20
     - 99.8% and 99.6%, 29 of 30 and 18 of 20
   * - DRC, LVS
     - 0, 0
     - 0, 0

The clock tree is the subject of its own record (Clock tree of release 2.1):
skew is within 1.1's 0.291 ns, and L at ss is above 1.1's 3.343 ns, which
stays open.

Own checks
----------

The own checks of 2.1 in the same run all passed: the routed netlist proved
equivalent to the RTL of 2.1 with the clock gate clones folded back; nine
chains that each give the pattern back after exactly their length, with the
146 spare flip-flops set aside by prefix; the four-state reset check and the
workload on both netlists (score_latency 8, dot latencies 159 to 500); the
floorplan check at the floorplan and after placement; the spare check (73
clusters, 1,241 cells, 2.79% of synthesis, every flip-flop within 250 um, the
farthest at 238.7 um) and its bad input, one floating input, failing as it
must; the revision check (eight tie cells giving 0x01 in one group of 18.9 by
10.9 um, VERSION 0x0D1D0201 read by the register test on the RTL and on the
routed netlist) and its bad input, bit 1 moved to HI, failing as it must; the
digest (475,965 components equal the release) and its bad input, one cell
moved by a site, failing as it must; ``make r21-rate`` (1.992); ``make
r21-pins`` (199 pins equal those of 1.0); the proof of survivor 103 (30 s) and
its bad input failing as it must.

``make r21-handoff`` read the views of 2.1 back against its sign-off with 0
failures: the abstract of 3,190.10 by 1,993.76 um, 199 pins matching the
layout, 376 timing arcs in both Liberty views, and 24 slack comparisons within
15 ps.
