Release 2.2
===========

Run release_2_2: a clean checkout of commit 2eb915e with an empty build/ and
8 threads ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` once. Its
two lanes rebuilt 1.0 and then the ECO of 1.1 in one, and 2.1 and then the ECO
of 2.2 on that rebuilt 2.1 in the other, each with its views, its sign-off at
4 checks at a time and its own checks, so no more than two sign-offs ran at
once. The run took 81 minutes (4,847 s) and ended with exit 0
(release_2_2/verdicts.txt)::

    SIGNOFF PASS dot_id_decoder-release_2_1: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dot_id_decoder: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dot_id_decoder-release_1_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dot_id_decoder-release_2_2: 32 passed; not applicable: levels, faults

Every own check of the four releases passed, and every bad input failed as it
must (release_2_2/own_checks_2_2.txt holds the lines of the lane of 2.2,
including the checks of 2.1 that the claim check on the routed netlist of 2.1
needs). The layout of 2.2 is byte for byte that of the development build
(DEF compared), its spare map equals the committed one, its views equal those
in handoff/2.2 (sign-off rebuilt), and the start guard passed on the rebuilt
2.1 before the ECO ran.

Release 2.2 against 2.1
-----------------------

Figures from the sign-offs of this run; power and IR drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup slack, func, ss
     - +1.543 ns
     - +0.632 ns, on the path from confidence_min[1] through the patch to
       u_claims.owned[797]
   * - Hold slack, ff
     - +0.095 ns
     - +0.095 ns
   * - Setup slack, shift, ss
     - +17.368 ns
     - +17.368 ns
   * - Skew of core_clk, ss
     - 0.277 ns
     - 0.276 ns
   * - Insertion delay L of core_clk, ss and ff
     - 3.772 and 1.402 ns
     - 3.772 and 1.402 ns
   * - L of reg_clk, ss and ff
     - 1.173 and 0.431 ns
     - 1.173 and 0.431 ns
   * - Port skew
     - 0.105 ns
     - 0.105 ns
   * - Power on the workload (estimate)
     - 140.15 mW
     - 140.16 mW
   * - IR drop (estimate)
     - 0.52% (9.4 mV)
     - 0.52% (9.4 mV)
   * - Wire length
     - 4,340,590 um
     - 4,346,439 um
   * - Cells at synthesis, placed, cell area
     - 44,526; 63,215; 773,835 um2
     - 44,703 (the RTL of 2.2); 63,215; 773,835 um2
   * - Rate, scoring latency, dot latency
     - 1.992 cycles a dot, 8, 159 to 500
     - 1.992 cycles a dot, 8, 159 to 500 (RTL and routed netlist)
   * - Coverage, mutants
     - 99.8%, 99.6%; 29 of 30, 18 of 20
     - 99.8%, 99.6%; 29 of 30, 18 of 20 (survivors 25, 103 and 110, as 2.1)
   * - DRC, LVS
     - 0, 0
     - 0, 0
   * - Frozen
     -
     - ports, pins, pin order, outline, clock tree, base layers, via3, met4,
       via4 and met5 unchanged; 0 cells added, removed, resized or moved; 72
       nets rerouted (goal at most 72)
   * - Hand-off read-back
     - 24 slacks within 15 ps
     - 24 slacks within 15 ps; the 199 pins of 1.0 and of 2.1

The setup slack of 2.2 falls by 0.911 ns because the new term is the latest
input of the claim logic: confidence_min leaves its register 5.02 ns into the
cycle, crosses about 1,000 um through eight repeaters (2.37 ns), passes the
comparison, the claim gate and its buffer (1.95 ns) and reaches the input of
the claim logic's inverter at 9.34 ns (release_2_2 sign-off, timing of func at
ss). The global route had foretold +0.615 ns (run record ECO of release 2.2).

The tapped nets at ss with the sign-off parasitics of 2.1 and 2.2
(release_2_2/tapped_nets.tsv):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - 2.1: load, slew
     - 2.2: load, slew
   * - confidence_min[0]
     - sdfrtp_2
     - 23.6 fF, 0.206 ns
     - 33.7 fF, 0.275 ns
   * - confidence_min[1]
     - sdfrtp_1
     - 14.7 fF, 0.214 ns
     - 36.5 fF, 0.487 ns
   * - confidence_min[2]
     - sdfrtp_1
     - 12.4 fF, 0.190 ns
     - 29.1 fF, 0.394 ns
   * - confidence_min[3]
     - sdfrtp_1
     - 5.1 fF, 0.103 ns
     - 23.3 fF, 0.321 ns
   * - decide.entry.confidence[1]
     - sdfxtp_2
     - 17.6 fF, 0.156 ns
     - 51.2 fF, 0.409 ns
   * - decide.entry.confidence[2]
     - sdfxtp_2
     - 23.6 fF, 0.200 ns
     - 69.3 fF, 0.547 ns
   * - decide.entry.confidence[3]
     - sdfxtp_2
     - 26.0 fF, 0.219 ns
     - 57.8 fF, 0.459 ns
   * - second_supported, inverted (cut)
     - inv_2
     - 44.6 fF, 0.326 ns
     - 43.9 fF, 0.321 ns

The worst slew of a touched net is 0.547 ns, 73% of the 0.75 ns limit, on
confidence[2], which feeds three pins of cluster 30; the worst of the new nets
is 0.523 ns, the claim gate's buffer driving 370 um to the claim logic.

Masks against 2.1 (``make r22-masks``, release_2_2/masks_2_1_2_2.txt): mcon,
met1, via, met2, via2 and met3, with the met2 and met3 fill layers, differ;
li1, via3, met4, via4, met5 and every layer below li1 are equal, pins and
labels included.

What failed or was not run
--------------------------

Nothing failed in this run. The bench cases of 2.2 were run on its RTL and
routed netlist and on those of 2.1; they were not run on the synthesized
netlist of 2.2, which the sign-off's gate-level bench runs. The judgement on
global routes and the tapped-net tables are records, not checks with a limit.
