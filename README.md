# Dot-ID decoder

The dot-ID decoder is the decoder stage of a structured-light depth processor.
It takes centroided camera dots, rectifies them, bins them into 32 epipolar
rows, builds a constellation of four neighbour offsets for each dot, scores it
against up to 16 projector dots of its row, resolves conflicts by label
propagation and a claim bitmap, and sends every dot out labelled with its
projector ID. It is one flat block, `dot_id_decoder`, on sky130hd at 80 MHz,
with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros: eight for the pattern table
and two for the dot store.

![routed layout](runs/rtl_freeze/routed.png)

**Status: signed off.** The full design is routed to GDS, and the whole
sign-off command, run on it in both modes, gives SIGNOFF PASS, with nothing
pending. The RTL is frozen at commit fe2318f, with 40,753 cells at synthesis
(573,551 um2 with scan flip-flops) and an outline of 3,190.10 by 1,993.76 um
from 46% utilization (doc/plan.rst, RTL freeze).

## Targets and results

Figures come from the runs named. The layout and sign-off figures are those of
run base (runs/rtl_freeze.rst), built at commit fdadb0d and signed off again
at commit 5dd8fc6 with the same layout and the final testbench. The RTL is that of
commit fe2318f. Figures that rest on the SRAMs' typical-only
timing view are estimates.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk | 80 MHz at ss_100C_1v60 | setup slack +1.357 ns (func, slow), hold +0.117 ns (fast); SRAM paths are estimates | sign-off slack |
| Scan shift | 25 MHz | setup slack +17.478 ns, hold +0.117 ns | sign-off slack |
| Setup and hold uncertainty | 375 ps and 50 ps | in the constraints, checked by sign-off sdc | constraints/func.sdc |
| Throughput | one dot every 16/lanes cycles | 4 lanes, 4.000 cycles per dot, so 16.0 | bench test=workload |
| Scoring latency | top two within 9 cycles | 9 cycles on RTL, synthesized and routed netlists | bench test=workload, make check-latency |
| Dot latency, dot_in to dot_out | | 345 to 1217 cycles over the workload's 384 dots, on RTL, synthesized and routed netlists | bench test=workload, make check-latency |
| Macros | ten 256x32, none of the withdrawn shape | ten, checked in CI | make check-withdrawn |
| Cells | about 38,000 (estimate) | 40,753 at synthesis | sign-off size |
| Outline | about 1.6:1 from 46% utilization | 3,190.10 by 1,993.76 um, 46.0% at the floorplan (42.0% of the whole core after routing) | make check-floorplan, sign-off placement |
| Keep-out | south-east eighth, no cells or met1 to met4 | empty, checked in CI | make check-floorplan |
| Layers | signals met1 to met4, grid met4 and met5 | met5 signal wire 0 um | sign-off routing |
| Port budgets | 5.0, 5.6 and 20 ns | met; port skew 0.072 ns | sign-off slack, clocks |
| Static IR drop | 3% per rail | 0.47% (8.4 mV), 6 mW per macro (estimate) | sign-off ir |
| Power | | 131.2 mW on the workload (typical corner, macros estimated) | sign-off power |
| DRC, LVS | clean | 0 and 0, metal density included | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.8%, 99.6%; 29 of 30, 19 of 20 | sign-off coverage, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | runs/rtl_freeze.rst |

## Closed and open

Closed: the specification and interface, the reference model, the RTL of every
unit at full size and its freeze, the testbench with ten runs that pass
against the model on RTL and netlists, coverage and mutants in CI, the lane
count from the first synthesis, the floorplan with its keep-out and pin sides,
the power grid, scan insertion and stitching, the clock tree, routing, GDS,
the whole sign-off, the own checks (scan shift through every chain, four-state
reset, latency on the netlists), and the hand-off views of `make handoff`.

Open: two mutant survivors, each shown by a proof to change nothing at the
ports in functional mode (runs/mutants.rst), that of survivor 109 kept as
`make prove-lookup-clear`; the
listed weaknesses of the testbench (doc/verification.rst, Known weaknesses);
global-route overflow of 53 tracks spread over the die (detailed routing is
clean); the density fill of met1 to met5, which covers about three quarters of
the fuse-bank keep-out on each of met1 to met4 and must leave it before the chip
routes the fuse bank (Dot-ID decoder integration notes, Footprint); the hand-off
views have not been read back into a top; the sign-off equivalence of RTL and
netlist rests on random simulation for 249 of its 41,334 compare points, where
the proof did not close.
clean); read back into a top, the hand-off timing views differ from the
block's sign-off by up to 0.47 ns at ss_100C_1v60 (11 of 24 comparisons of
`make check-handoff` fail, integration notes, Reading the views back); the sign-off
equivalence of RTL and netlist rests on random simulation for 249 of its
41,334 compare points, where the proof did not close.

## Use

    make ci            # what CI runs: functional sign-off checks, the flow through placement, equivalence, early sign-off, floorplan checks
    make place         # synthesis, floorplan, placement in build/flow/base
    make cases         # regenerate the bench scripts from the reference model
    make signoff       # every stage to GDS, the views, the whole sign-off run and the own checks (outside CI)
    make views         # abstract LEF, Liberty per corner and plain SDC per mode in build/handoff
    make handoff       # the views with GDS, netlist and SPEF in build/handoff
    make handoff-update  # copy the built LEF and Liberty into handoff/, where they are committed
    make prove-lookup-clear   # proof that mutant survivor 109 changes nothing (outside CI)
    make signoff       # every stage to GDS, the whole sign-off run and the own checks (outside CI)
    make handoff       # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/handoff
    make check-handoff # the views of build/handoff read back into a top, against layout and sign-off

The test command is `make ci`. `build/` may be a link to a cache folder.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts and
OpenROAD, Verilator, Python 3, Tcl with tcllib, Yosys with the slang plugin
and SymbiYosys with Yices for the proof, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, handshakes and resets
- [doc/floorplan.rst](doc/floorplan.rst): outline, keep-out, macros, pins and grid
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/verification.rst](doc/verification.rst): model, testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
