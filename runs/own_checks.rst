Own checks on the netlists
==========================

The decoder's netlists are checked for three properties that the sign-off run
does not cover: shifting through the nine scan chains, the state of the outputs
after a four-state reset, and the workload's latency figure. ``make check-scan
check-reset check-latency`` runs them for the run named by RUN, and ``make
check-scan-case check-reset-case`` runs them on a damaged copy of the netlist,
which they must fail. The checks read the synthesized netlist and a netlist
written by OpenROAD from the placed DEF, with the taps left out. They never
start the flow, so a run without a layout fails.

Both netlists are simulated from an all-X start with the kit's cell models, the
bench's SRAM model and no timing checks. The flip-flop models carry a unit
delay, so that a flip-flop behind more clock buffers than its neighbour cannot
take the neighbour's new value.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Cells at synthesis
     - Flip-flops
   * - checks
     - ``make place RUN=checks NUM_CORES=4`` in a clean export of commit
       9a60485, the four-lane RTL with these checks
     - 40,833
     - 13,560
   * - base
     - the flow's run in the working tree, synthesized from the eight-lane RTL
       that came before commit de5fa93
     - 42,782
     - 14,410

Run checks gives the same placed timing as the four_lanes placement run
(setup 1.242 ns at the slow corner in func, hold 0.050 ns at the fast corner),
as its RTL is the same.

Scan shift
----------

The trace follows each scan_in through buffers and inverters from one SCD pin
to the next, until it reaches a scan_out. It fails on a fork, a break, a chain
that ends on another chain's port, a flip-flop reached twice, a register
without a scan input, an SCE not driven from scan_en, a chain on any clock but
its own (core_clk for chains 0 to 7, reg_clk for chain 8) and a chain whose
last flip-flop is a synchronizer's first stage (``first_stage`` of
``sync_2ff`` or ``reset_sync``). The lengths are taken from this trace, not
from the flow's scan_chains.tsv.

The shift bench then holds scan_en and test_mode high, both resets inactive,
and clocks core_clk and reg_clk at 40 ns with their rising edges together. It
drives 1100 1010, a one followed by 31 zeros and a maximal-length sequence
into every scan_in, 64 bits longer than the longest chain, and samples every
scan_out at the falling edge. For each chain it searches every delay for the
one at which scan_out gives the whole pattern back. The delay must equal the
traced length, so a chain one flip-flop longer or shorter fails.

.. list-table:: Run checks, 13,560 scan flip-flops
   :header-rows: 1

   * - Chain
     - Clock
     - Traced
     - Pattern back after (cycles)
     - scan_chains.tsv
   * - 0
     - core_clk
     - 1,685
     - 1,685
     - 1,685
   * - 1 to 7, each
     - core_clk
     - 1,684
     - 1,684
     - 1,684
   * - 8
     - reg_clk
     - 87
     - 87
     - 87

::

    ok: every one of 13560 registers is a scan flip-flop
    ok: every scan flip-flop takes SCE from scan_en
    ok: every one of 13560 scan flip-flops stands on exactly one chain
    ok: 4 synchronizer first stages, none at the end of a chain
    shifting 1749 bits through chains of up to 1685 flip-flops, 3498 cycles of 40.0 ns
    ok: chain 0 gives the pattern back after exactly 1685 cycles
    ok: chain 8 gives the pattern back after exactly 87 cycles
    check_scan: passed on build/checks/checks/placed.v

Run base passes in the same way, with chains of 1,791, 1,790, 1,791, 1,790,
1,790, 1,791, 1,790, 1,790 and 87 flip-flops (14,410 in all), equal to its
table. Every chain comes out not inverted in both runs. The target took 11 s
on run checks, the shift simulation about 1 s of it.

Reset
-----

The reset bench runs in functional mode (scan_en and test_mode low) with both
clocks at their functional periods, the dot input idle, dot_out_ready high and
no register request. Both resets are low from time 0 for 16 core_clk cycles.
reg_rst_n is then released at a falling edge of reg_clk and core_rst_n at the
next falling edge of core_clk. dot_in_ready, dot_out_valid, dot_out_last and
cfg_ack must be 0 at every falling core_clk edge from the third rising edge of
the reset on, and for 40 cycles after the release. cfg_rdata must then be 0.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Control outputs
     - cfg_rdata
     - dot_out_data
     - scan_out
   * - checks, synthesized
     - 0 throughout
     - 0
     - 48 bits X
     - 0 (tied)
   * - checks, placed
     - 0 throughout
     - 0
     - 48 bits X
     - 7 of 9 bits X
   * - base, synthesized and placed
     - 0 throughout
     - 0
     - 48 bits X
     - 0 (tied), 5 of 9 bits X (placed)

dot_out_data is the egress entry word, which has no reset, and the interface
gives it no reset value. The RTL leaves it X too under the same bench. In
functional mode scan_out shows the last flip-flop of each chain, which has a
reset on some chains only. Both are printed as notes and do not fail the
check, so the check holds every output that has a reset value to it, and the
data outputs without one are not required to be known.

Latency
-------

The workload run of the testbench (``+test=workload``, core_clk at 12.5 ns)
runs on each netlist of the run. It must end with BENCH PASS and print exactly
one score_latency figure, and the two netlists must agree. Since the testbench
times every dot from dot_in to dot_out, the check also reads dot_latency_min
and dot_latency_max, fails when either is missing, and compares them too.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - score_latency (core_clk cycles)
     - Simulation time
   * - RTL, for reference
     - BENCH PASS
     - 9
     - under 1 s
   * - checks, synthesized
     - BENCH PASS
     - 9
     - 2 s
   * - checks, placed
     - BENCH PASS
     - 9
     - 3 s
   * - base, synthesized
     - BENCH FAIL
     - none
     - 2 s
   * - base, placed
     - BENCH FAIL
     - none
     - 3 s

The base netlists fail because they hold eight lanes and the bench scripts
expect the four-lane results. The first beat already differs:

::

    ERROR at 430162.500 ns, script word 1545: beat 0 is 00XX0x0400e8 last 0 (x 232 row 0
    column 1 label X confidence x rank 0 frame 0 marker 0), expected 00360f0400e8 last 0
    (x 232 row 0 column 1 label 527 confidence 13 rank 0 frame 0 marker 0)

Started from zeros instead of X, the same netlist gives label 0 for most dots,
so the failure is not an X effect. The figure for the README is 9 cycles, from
run checks.

With the dot latency added, the check was run on the routed netlist of run
base (``make check-latency CHECK_DEF=.../6_final.def NETLIST_STAGE=routed
CHECKS=build/checks/base_final NUM_CORES=8``). Both netlists give the RTL's
figures:

::

    ok: workload on the synthesized netlist, BENCH PASS in 2 s, FIGURE score_latency 9, dot_latency_min 345, dot_latency_max 1217
    ok: workload on the routed netlist, BENCH PASS in 3 s, FIGURE score_latency 9, dot_latency_min 345, dot_latency_max 1217

Bad inputs
----------

Each generator reads the placed netlist in OpenROAD, changes one connection and
writes a copy. The make target expects the check to fail with the lines below.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Lines that fail it (run checks)
   * - scan_link_cut
     - SCD of the first flip-flop by name that is fed from another flip-flop's
       Q (``g_lane[0].u_lane.candidate_disparity[0]``) tied low through a new
       conb_1
     - ``FAIL: chain 3 stops after 545 flip-flops without reaching
       scan_out[3]``, ``FAIL: 1139 scan flip-flops stand on no chain``,
       ``FAIL: chain 3 never gives the pattern back on scan_out[3]``
   * - output_reset_removed
     - RESET_B of ``u_egress.entry_valid[0]``, the register behind
       dot_out_valid through an inverter pair and the output buffer, tied
       high
     - ``FAIL: dot_out_valid is X at 37.5 ns, where its reset value is 0``

The cut chain fails both in the trace and in the shift simulation, which runs
after a failed trace with the traced lengths of the other chains. On run base
the same cut falls 1,015 flip-flops into chain 3 and both cases fail in the
same way.

Not checked
-----------

* The netlist after the clock tree and routing, which does not exist yet. The
  checks read 3_place.def and need the final DEF once the flow gets there.
* Capture cycles (scan_en low between shifts) and the scan timing, which
  static timing covers in the shift mode.
* A reset during traffic, a reset in test mode, and either reset alone.
* The flow's base run at the four-lane RTL. Its netlists in the working tree
  predate it, so the latency figure on them fails until the flow is run again.
* CI runs none of these targets yet.
