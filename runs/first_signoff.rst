First sign-off
==============

Run base takes the four-lane RTL through the clock tree, routing, fill and the
stream to GDS, and the whole sign-off then runs on it in modes func and shift.
Every SRAM input pin but the clocks has its own buffer, 550 in all, at most
18.2 um from the pin. The core_clk tree has a latency of 3.26 to 3.41 ns at the
slow corner, and each SRAM's clock pins arrive 8 to 63 ps before the
flip-flops that capture its read data, so the half-cycle read paths keep 3.7 ns
or more. Port 1 of the pattern banks reads nothing at four lanes and has no
capture flip-flops. The routed layout is in runs/first_signoff/routed.png.

Global route ended 112 tracks over the derated capacity on 108 gcell edges,
with free tracks on every one, and 0.2% of the die above 100%. The overflow
lies in the middle-channel mouth of the gap between u_pattern_b2_lo and
u_pattern_b2_hi, where 117 of score_issue's fence registers and their gated
clock branches are placed. Detailed routing closed with no violation, and
sign-off's routing, DRC and LVS checks passed, so the run went on.

The first sign-off failed four checks. The intensity bits dot_in_data[39:32]
are not read by the decoder and are now listed as such. One pin,
rebuffer2422/A, had 0.888 ns of slew against 0.75 ns at ss_100C_1v60, on a
253 um net through the same gap mouth that the antenna repair had loaded after
the last slew repair. Repair now runs again after the antenna diodes and aims
20% under the limits. The record check wanted runs/signoff.csv, which the
second run wrote with --record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup, func, slow (ns)
     - 1.243
     - 1.196
   * - Hold, fast (ns)
     - 0.125
     - 0.125
   * - Setup, shift, slow (ns)
     - 17.282
     - 17.273
   * - Worst slew at the slow corner (ns)
     - 0.888
     - 0.147
   * - Clock skew, port skew (ns)
     - 0.269, 0.089
     - 0.248, 0.094
   * - Router, DRC, LVS faults
     - 0, 0, 0
     - 0, 0, 0
   * - Power (mW), IR drop
     - 131.9, 0.48%
     - 131.9, 0.48%
   * - Cells (um2, taps aside)
     - 689,608
     - 689,181
   * - Failed checks
     - structure, crossings, electrical, record
     - crossings
   * - Sign-off time
     - 26 min
     - 28 min

The check that still fails, crossings item reset/core_rst_n, counts 2,060
endpoints that are no flip-flop. The first are the GATE pins of u_cfg_regs'
clock gates, whose enables hold in_reset = ~rst_n, so the core reset that
reset_sync asserts without a clock reaches latch enables through logic. It is
an RTL fix and stands in signoff/pending. The own checks passed on the netlist
of the final DEF: all nine chains shift, the reset holds every control output
low, and the workload latency is 9 on both netlists.

The density rules were not checked (the decks' density option is off),
make handoff was not run, and the gap overflow is not removed. The plan for it
is to keep the interior of the gaps between bank halves free beyond the pin
strips, with the rows cut there so that taps stay in reach.
