RTL freeze
==========

Runs mouths_rtl, gap_blockage and rtl_freeze, and the whole sign-off of run
base at commit fdadb0d. The RTL is that of commit fe2318f, frozen with this
record. The routed layout is in runs/rtl_freeze/routed.png.

Core reset into clock-gate enables
----------------------------------

The crossing check of the first sign-off failed on 2,060 endpoints that the
synchronized core reset reached through logic without passing a flip-flop:

::

    FAIL  crossings    6 of 7 items passed
            fail reset/core_rst_n: 2,060 endpoints that are no flip-flop, first the GATE pins of u_cfg_regs' clock gates

cfg_regs opened every clock gate while its reset was low, and cfg_port did the
same for the gate of cfg_rdata. The reset is asserted asynchronously, so it
could change a gate's latch input at any time. The gated registers take their
reset values asynchronously, so the gates served only a simulation that starts
with the synchronized reset already low, in which no falling edge ever reaches
them. The reset is now out of every gate enable. The testbench pulses each
reset twice at power-on, so that the second assertion reaches every
asynchronous reset as a falling edge. With the new RTL and the old power-on
sequence, three bench runs fail, for example:

::

    fail run/test=core_reset: BENCH FAIL, after: ERROR at 215962.500 ns, script word 399: beat 0 is 000000000000 ...,
         expected 003323184370 last 0 (x 880 row 2 column 6 label 803 confidence 12 ...

With the new sequence all ten runs pass, on RTL and, from random and all-ones
starts, on both netlists (sign-off gatesim, 20 of 20). The crossing check
now finds three reset crossings, all through reset_sync, and no path into a
gate enable.

Channel overflow
----------------

The first routed layout overflowed 112 tracks at the middle-channel mouth of
the gap between u_pattern_b2_lo and u_pattern_b2_hi, where 117 registers of
score_issue stood below the 80 um mouth blockages. Figures here are the flow's
global route at its end, after repair and the antenna diodes. On the new RTL
the same floorplan (run mouths_rtl) overflowed 1,153 tracks, most of them in and around
the gap between u_pattern_b1_lo and u_pattern_b1_hi, where the placer had put
logic between the mouth blockages again. A soft blockage over each whole gap
(run gap_blockage) took that to 296 tracks, nearly all horizontal in the
middle channel at x = 1,700 to 2,000 um, while the north channel held little
logic. The middle channel then took 60% of the height above the south row
instead of half (run rtl_freeze), which gave it 62 um more and left 53 tracks
scattered over the die, with no gcell edge short of raw tracks. Detailed
routing closed with no violation in all three runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Gap blockage
     - Middle channel (um)
     - Overflow (tracks)
     - Setup, flow, slow (ns)
     - Driver check
   * - mouths_rtl
     - 80 um at each end
     - 299.40
     - 1,153
     - 0.903
     - passed
   * - gap_blockage
     - whole gap
     - 299.40
     - 296
     - 0.897
     - failed, addr1[2] of u_store_0 23.0 um from its driver
   * - rtl_freeze
     - whole gap
     - 361.50
     - 53
     - 1.394
     - passed

The placer puts the constellation builder's row buffers (2,442 flip-flops) in
the south channel west of the keep-out, and the relaxation window (4,669) in
the middle channel. The tightest area of the last global route, 110% of what
detailed routing can fill at (1,076, 359) um, lies inside the builder's
cluster, and the rest of the overflow is spread over the die in ones and
twos. The gaps hold the SRAM input drivers, tie cells and a few
inverters.

Sign-off
--------

The whole sign-off of run base passed every check that applies (30) at
commit fdadb0d, with drc now reading the kit's density rules too. It ran again
at commit 5dd8fc6 on the same layout with the testbench of run record Mutants
and coverage (third pass), and passed again with the figures below:

::

    PASS  crossings    7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): bit 15 of 'not' stuck at 0, in the logic of u_store.slot_column (Yosys's $not, pin Y, bit 15 of 24)
            note: survivor 109 (control): rtl/relaxation.sv:465: '~lookup_clear' stuck at 1, in the logic of u_relaxation.issue
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dot_id_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off, run 2
     - RTL freeze
   * - Setup, func, slow (ns)
     - 1.196
     - 1.357
   * - Hold, fast (ns)
     - 0.125
     - 0.117
   * - Setup, shift, slow (ns)
     - 17.273
     - 17.478
   * - Clock skew, port skew (ns)
     - 0.248, 0.094
     - 0.270, 0.072
   * - Router, DRC, LVS faults
     - 0, 0, 0
     - 0, 0, 0
   * - Power (mW), IR drop
     - 131.9, 0.48%
     - 131.2, 0.47%
   * - Cells at synthesis
     - 40,823
     - 40,753
   * - Cell area after routing (um2)
     - 689,181
     - 682,761
   * - Utilization of the whole core
     - 42.1%
     - 42.0%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Failed checks
     - crossings
     - none

The worst setup path at the slow corner runs from u_egress.egress_row[2] to
u_store.stream_used[1] with 1.357 ns to spare, and the worst hold path from
scan_in[4] into a relaxation window register at the fast corner with 0.117 ns.
Sign-off reads a core_clk latency of 3.02 ns at the slow corner. Every SRAM's
clock pins arrive 133 ps before to 92 ps after the flip-flops
that capture its port-0 read data, and the half-cycle read paths keep 4.1 ns
or more at the slow corner (flow report of the clock tree). These figures,
the power and the IR drop rest on the SRAMs' typical view and are estimates.

The own checks passed on the routed netlist: scan shift through all nine
chains, the four-state reset simulation of the synthesized and routed
netlists, and a scoring latency of 9 cycles on both.

The hand-off views (make handoff) were written from this layout for the first
time: GDS, abstract LEF, Liberty for ss_100C_1v60 and ff_n40C_1v95 from a
session each, netlist, SPEF and the constraints without driving cells. The
clock-to-output of dot_out_valid at the smallest load is 4.72 ns in the slow
view and 1.78 ns in the fast one. The views were not read back into a top.

What went wrong on the way
--------------------------

make handoff was first run with another thread count than the flow, and the
thread count is part of each stage's command, so it rebuilt the stages from
the clock tree on while the first sign-off of this layout was reading them. A
second build at the flow's thread count gave a DEF identical to the first
build's, byte for byte, and the sign-off figures above come from a run on that
build with nothing else running.

On the new layout, repair drives dot_out_valid from a
sky130_fd_sc_hd__bufinv_8. The bad input of the reset check, which removes the
reset of the register behind that port, followed only buffers and inverters
and stopped there, so CI's reset-bad-input step failed before the check ran.
The case now follows that cell too, and the reset check fails on it, on the
placed and on the routed netlist:

::

    FAIL: dot_out_valid is X at 37.5 ns, where its reset value is 0
