Release 3.0
===========

Run release_3_0: a clean checkout of commit 1d546ce with an empty build/ and
8 threads ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` once. The
design files of 1d546ce are those of the release commit e0d1c36; the commits
between them change only documents and records. The run rebuilt every
release from its sources: 1.0 and then the ECO of 1.1 in one lane, 2.1 and
then the ECO of 2.2 on that rebuilt 2.1 in the other, and the layout of 3.0
beside them, whose sign-off and own checks followed 1.1 in the first lane.
Each sign-off ran at 4 checks at a time, so no more than two sign-offs ran at
once. The run took 3 h 32 min (12,728 s) and ended with exit 0
(release_3_0/verdicts.txt)::

    SIGNOFF PASS dot_id_decoder: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dot_id_decoder-release_2_1: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dot_id_decoder-release_1_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dot_id_decoder-release_2_2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dot_id_decoder-release_3_0: 31 passed; not applicable: frozen, levels, faults

Every own check of the five releases passed, and every bad input failed as it
must. release_3_0/own_checks_3_0.txt holds the lines of the own checks of 3.0,
which ran last, alone, after its sign-off: the routed proof against the RTL
of 3.0 (equivalent, scan_en held at 0), the spare flip-flops set aside, scan
through all nine chains, the four-state reset on the synthesized and routed
netlists, the workload on both netlists (scoring latency 8, dot latency 159 to
500 cycles), the floorplan check at the floorplan (utilization 60.0%) and on
the routed layout with its bad inputs, the spare check and its bad input,
revision 0x00 from the tie cells and VERSION 0x0D1D0300 on RTL and routed
netlist with the bad input, the hand-off read back (24 slacks within 3 ps of
the flat timing, tolerance 80 ps), the component and metal digests equal to
the committed ones with a bad input each, the rate of 1.992 cycles a dot, the
pins in 1.0's order with the bad input, second_claims on RTL and routed
netlist, and the six claim-term mutants, all killed, with the bad input of the
unchanged copy of 2.1.

The figures of 3.0 equal those of the development build's sign-off that
e0d1c36 records (runs/signoff.csv), the layout matches the committed digests
(311,773 components; 3,282,421 shapes on 11 layers), and the rebuilt abstract
and Liberty views equal those in handoff/3.0 (sign-off rebuilt). The figures
of 1.0, 1.1, 2.1 and 2.2 equal those of the release run of 2.2
(runs/release_2_2.rst).

The CI script ran on a clean checkout of 1d546ce beside the last hour of this
run: 54 steps passed, 0 failed, in 33 minutes.

Durations
---------

From the times at which each sign-off's folder and report were written, and
a process list taken every minute during the run:

.. list-table::
   :header-rows: 1

   * - Lane
     - Step
     - From
     - To
     - Minutes
   * - 1.x
     - layouts, views and ECO of 1.0 and 1.1
     - 07:08
     - 07:19
     - 11
   * - 1.x
     - sign-off of 1.0
     - 07:19:45
     - 08:18:51
     - 59
   * - 1.x
     - own checks of 1.0
     - 08:18:51
     - 08:23:06
     - 4
   * - 1.x
     - sign-off of 1.1, then its own checks
     - 08:23:06
     - 09:27:47
     - 65
   * - 1.x
     - sign-off of 3.0
     - 09:27:47
     - 10:31:41
     - 64
   * - 1.x
     - own checks of 3.0
     - 10:31:41
     - 10:40:01
     - 8
   * - 2.x
     - layout and views of 2.1
     - 07:08
     - 07:16
     - 8
   * - 2.x
     - sign-off of 2.1
     - 07:16:13
     - 08:19:30
     - 63
   * - 2.x
     - own checks of 2.1, ECO and views of 2.2
     - 08:19:30
     - 08:31:55
     - 12
   * - 2.x
     - sign-off of 2.2
     - 08:31:55
     - 09:37:38
     - 66
   * - 2.x
     - own checks of 2.2
     - 09:37:38
     - 10:04:43
     - 27
   * - beside
     - layout and views of 3.0
     - 07:08
     - 07:16
     - 8

Lane 1.x took 212 minutes and lane 2.x 177. Five sign-offs of about an hour,
two at a time, need three rounds whatever the split, so a run of this kind
ends on a third sign-off in one lane. The split puts the own checks of 2.2,
the longest of any release (27 minutes), beside that third sign-off, which
still ran alone for its last 27 minutes. Each sign-off took 59 to 66 minutes
in this run, where the whole release run of 2.2, with two rounds of
sign-offs at the same 4 checks at a time, took 81 minutes; the cause of the
slower checks was not looked into. Raising the checks at a time for a
sign-off that runs alone was not tried.

Release 3.0 against 2.2
-----------------------

Figures from the sign-offs of this run unless named; power and IR drop rest
on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 3.0
   * - Die
     - 3,190.10 x 1,993.76 um, 6,360,294 um2 (sign-off of this run)
     - 2,863.96 x 1,789.76 um, 5,125,801 um2 (goal at most 5,150,000 um2)
   * - Keep-out
     - 1,594.82 x 497.76 um at the south-east corner
     - the same box at the south-east corner
   * - Utilization, own check at the floorplan and on the routed layout, and
       sign-off's of the whole core
     - 47.0% and 48.8% (after placement), 43.4% (release run of 2.1)
     - 60.0% and 62.2%, 53.5%
   * - Wire length
     - 4,346,439 um
     - 4,120,077 um
   * - Setup slack, func, ss and ff
     - +0.632 ns, +3.332 ns
     - +1.564 ns, +3.279 ns
   * - Hold slack, func, ff and ss
     - +0.095 ns, +0.443 ns
     - +0.108 ns, +0.451 ns
   * - Setup slack, shift, ss
     - +17.368 ns
     - +16.053 ns
   * - Port skew
     - 0.105 ns
     - 0.159 ns
   * - Skew of core_clk, ss
     - 0.276 ns
     - 0.350 ns (worse; runs/clock_tree_3_0.rst)
   * - Insertion delay L of core_clk, ss and ff
     - 3.772 and 1.402 ns
     - 4.328 and 1.606 ns (worse; 1.1's aim of 3.343 ns missed)
   * - L of reg_clk, ss and ff
     - 1.173 and 0.431 ns
     - 1.377 and 0.494 ns
   * - Power on the workload (estimate)
     - 140.16 mW
     - 139.67 mW
   * - IR drop (estimate)
     - 0.52% (9.4 mV)
     - 0.46% (8.3 mV)
   * - Cells at synthesis, placed, cell area
     - 44,703; 63,215; 773,835 um2
     - 44,824; 64,614; 769,693 um2
   * - Spares
     - 73 clusters, farthest flip-flop 238.7 um
     - 52 clusters, 884 cells, 1.97% of the synthesized cells, farthest
       flip-flop 246.2 um
   * - Rate, scoring latency, dot latency
     - 1.992 cycles a dot, 8, 159 to 500
     - 1.992 cycles a dot, 8, 159 to 500 (RTL and routed netlist)
   * - Coverage, mutants
     - 99.8%, 99.6%; 29 of 30, 18 of 20
     - 99.8%, 99.6%; 29 of 30, 18 of 20; the six claim-term mutants all
       killed
   * - DRC, LVS
     - 0, 0
     - 0, 0
   * - Sign-off
     - 32 checks passed, with [frozen] and the ECO goals
     - 31 checks passed; frozen not applicable (not an ECO)

What failed or was not run
--------------------------

No check failed in this run. The clock tree of 3.0 misses "no worse than
2.2" in skew and insertion delay and the aim of 1.1; the sign-off's clocks
check holds the locked limits, which 3.0 meets, and the comparison with 2.2
is a goal of the plan that no check of this run enforces (runs/clock_tree_3_0.rst
records the attempts).
