# Dot-ID decoder

The dot-ID decoder is the decoder stage of a structured-light depth processor.
It takes centroided camera dots, rectifies them, bins them into 32 epipolar
rows, builds a constellation of four neighbour offsets for each dot, scores it
against up to 16 projector dots of its row, resolves conflicts by label
propagation and a claim bitmap, and sends every dot out labelled with its
projector ID. It is one flat block, `dot_id_decoder`, on sky130hd at 80 MHz,
with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros: eight for the pattern table
and two for the dot store.

![routed layout](runs/release/routed.png)

**Status: release 1.0, signed off.** Release 1.0 is commit d5d2fc6. From a
clean checkout with an empty build/ and 8 threads, `make signoff` rebuilt it
to GDS, proved the routed netlist equal to the RTL, ran the own checks, and
ran the whole sign-off command under --release, which gave SIGNOFF PASS with
nothing pending; `make handoff` then wrote the views and read them back with
no failure (runs/release.rst). The RTL is frozen at commit fe2318f, with
40,753 cells at synthesis (573,551 um2 with scan flip-flops), and the outline
of 3,190.10 by 1,993.76 um fixed in the flow from RTL freeze on (doc/plan.rst,
RTL freeze).

## Targets and results

Figures come from the release run of commit d5d2fc6 (runs/release.rst),
unless another run is named. The RTL is that of commit fe2318f. Figures that
rest on the SRAMs' typical-only timing view are estimates.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk | 80 MHz at ss_100C_1v60 | setup slack +1.634 ns (func, slow), hold +0.051 ns (fast, a dot_in port path); SRAM paths are estimates | sign-off slack |
| Scan shift | 25 MHz | setup slack +17.547 ns, hold +0.051 ns | sign-off slack |
| Setup and hold uncertainty | 375 ps and 50 ps | in the constraints, checked by sign-off sdc | constraints/func.sdc |
| Throughput | one dot every 16/lanes cycles | 4 lanes, 4.000 cycles per dot, so 16.0 | bench test=workload |
| Scoring latency | top two within 9 cycles | 9 cycles on RTL, synthesized and routed netlists | bench test=workload, make check-latency |
| Dot latency, dot_in to dot_out | | 345 to 1217 cycles over the workload's 384 dots, on RTL, synthesized and routed netlists | bench test=workload, make check-latency |
| Macros | ten 256x32, none of the withdrawn shape | ten, checked in CI | make check-withdrawn |
| Cells | about 38,000 (estimate) | 40,753 at synthesis | sign-off size |
| Outline | about 1.6:1 from 46% utilization; die area at most 6,361,000 um2 | 3,190.10 by 1,993.76 um (6,360,294 um2), fixed in the flow; 42.2% of the core after routing | make check-floorplan, sign-off goals, placement |
| Keep-out | south-east eighth, no cells or met1 to met4 | empty, fill included, checked in CI; the abstract leaves it open on met1 to met4 | make check-floorplan, make views |
| Layers | signals met1 to met4, grid met4 and met5 | met5 signal wire 0 um | sign-off routing |
| Global route | | 0 tracks over capacity | flow log, runs/global_route_overflow.rst |
| Port budgets | 5.0, 5.6 and 20 ns | met; port skew 0.092 ns | sign-off slack, clocks |
| Clock tree | | skew 0.304 ns, mean insertion delay of core_clk 3.338 ns (ss) and 1.236 ns (ff) | sign-off clocks, integration notes |
| Static IR drop | 3% per rail, shared with the chip grid | 0.52% (9.4 mV), 6 mW per macro (estimate) | sign-off ir |
| Power | | 131.9 mW on the workload (typical corner, macros estimated) | sign-off power |
| DRC, LVS | clean | 0 and 0, metal density included | sign-off drc, lvs |
| Equivalence, routed netlist | | proved equal to the RTL in functional mode (scan_en held at 0) | make equiv-routed in make signoff |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.8%, 99.6%; 29 of 30, 19 of 20 | sign-off coverage, mutants |
| Hand-off views | GDS, abstract, timing models, latency | read back into a top: pins and arcs match, 24 of 24 slack comparisons within 9 ps of sign-off | make handoff (make check-handoff) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under --release, 31 checks | runs/release.rst |

## Closed and open

Closed: the specification and interface, the reference model, the RTL of every
unit at full size and its freeze, the testbench with ten runs that pass
against the model on RTL and netlists, coverage and mutants in CI, the lane
count from the first synthesis, the floorplan with its keep-out and pin sides
and the outline fixed at RTL freeze, the power grid, scan insertion and
stitching, the clock tree, a global route with no overflow, routing, GDS,
the whole sign-off under --release, the proof of the routed netlist against
the RTL, the own checks (scan shift through every chain, four-state reset,
latency on the netlists, the hand-off read-back), and the hand-off views with
their integration notes (doc/integration.rst).

Open:

- two mutant survivors, each shown by a proof to change nothing at the ports
  in functional mode (runs/mutants.rst), that of survivor 109 kept as
  `make prove-lookup-clear`;
- the listed weaknesses of the testbench (doc/verification.rst, Known
  weaknesses);
- sign-off's own rtl check rests on random simulation for 248 of its 41,334
  compare points, where its proof did not close; the project's own proof of
  the routed netlist (`make equiv-routed`) is complete in functional mode,
  with scan_en held at 0, and shift mode rests on the scan shift check;
- the parasitics handed over with the netlist (6_final.spef) are the layout
  tool's single extraction, which differs from sign-off's by up to 0.11 ns on
  long port paths; the per-corner SPEF that the views rest on is not yet part
  of `make handoff`;
- the read-back check's 80 ps tolerance rests on one measurement
  (integration notes, Reading the views back);
- hold slack at ff_n40C_1v95 is +0.051 ns, on the dot_in_data port paths
  counted from the mean clock arrival (it was +0.117 ns at RTL freeze); paths
  inside the block keep +0.122 ns or more (runs/release.rst).

## Use

    make ci            # what CI runs: functional sign-off checks, the flow through placement, equivalence, early sign-off, floorplan checks
    make place         # synthesis, floorplan, placement in build/flow/base
    make cases         # regenerate the bench scripts from the reference model
    make signoff       # every stage to GDS, the views, the whole sign-off run and the own checks (outside CI)
    make views         # abstract LEF, Liberty per corner and plain SDC per mode in build/handoff
    make handoff       # the views with GDS, netlist and SPEF in build/handoff, then make check-handoff
    make handoff-update  # copy the built LEF and Liberty into handoff/, where they are committed
    make prove-lookup-clear   # proof that mutant survivor 109 changes nothing (outside CI)
    make check-handoff # the views of build/handoff read back into a top, against layout and sign-off
    make check-handoff-case   # the read-back check on an abstract with a pin moved and a view without an arc
    make equiv-routed  # the routed netlist proved equal to the RTL (part of make signoff)
    make equiv-routed-case    # the same proof on the routed netlist with one gate swapped, which must fail
    make outline       # the outline that the solver gives for the current netlist, against the frozen one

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
