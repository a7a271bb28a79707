# Dot-ID decoder

The dot-ID decoder is the decoder stage of a structured-light depth processor.
It takes centroided camera dots, rectifies them, bins them into 32 epipolar
rows, builds a constellation of four neighbour offsets for each dot, scores it
against up to 16 projector dots of its row, resolves conflicts by label
propagation and a claim bitmap, and sends every dot out labelled with its
projector ID. It is one flat block, `dot_id_decoder`, on sky130hd at 80 MHz,
with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros: eight for the pattern table
and two for the dot store.

![routed layout of release 1.0, which 1.1 changes by 146 cells](runs/release/routed.png)

**Status: releases 1.0 and 1.1, both signed off.** Release 1.1 is commit
62a245c, and release 1.0 is commit d5d2fc6, whose RTL, flow and hand-off views
1.1 leaves as they are. From a clean checkout of 62a245c with an empty build/
and 8 threads, one `make signoff` rebuilt release 1.0 to GDS and signed it
off, then ran the ECO of release 1.1 on its routed database and signed that
off too, each under --release with SIGNOFF PASS and nothing pending, each
followed by the proof of its routed netlist and the own checks
(runs/release_1_1.rst). The RTL of 1.0 is frozen at commit fe2318f, with
40,753 cells at synthesis, and the outline of 3,190.10 by 1,993.76 um fixed in
the flow from RTL freeze on (doc/plan.rst, RTL freeze).

Release 1.1 makes the six event counters hold at 0xFFFF until a write clears
them, where 1.0 wraps, and reads VERSION as 0x0D1D0101 (doc/interface.rst,
Releases). The change is a patch in eco/ that make applies to a copy of the
tree, and reaches the layout as a functional ECO: 66 cells copied in at seven
roots, 80 repair buffers, 32 dead cells removed, no cell of 1.0 moved or
resized, and 437 nets with new wires (runs/eco_1_1.rst). Its views are in
handoff/1.1, beside those of 1.0 in handoff/.

## Targets and results

Figures of 1.1 come from the release run of commit 62a245c
(runs/release_1_1.rst), and those of 1.0 from the release run of commit
d5d2fc6 (runs/release.rst), unless another run is named. Figures that rest on
the SRAMs' typical-only timing view are estimates.

| Target | Specification | Release 1.0 | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| core_clk | 80 MHz at ss_100C_1v60 | setup +1.634 ns, hold +0.051 ns | setup +1.637 ns, hold +0.050 ns | sign-off slack |
| Scan shift | 25 MHz | setup +17.547 ns | setup +17.547 ns | sign-off slack |
| Setup and hold uncertainty | 375 ps and 50 ps | in the constraints | the same constraints | sign-off sdc |
| Throughput | one dot every 16/lanes cycles | 4 lanes, 4.000 cycles per dot, so 16.0 | the same | bench test=workload |
| Scoring latency | top two within 9 cycles | 9 cycles on RTL and netlists | 9 cycles on RTL and netlists | bench test=workload, make check-latency |
| Dot latency, dot_in to dot_out | | 345 to 1217 cycles | 345 to 1217 cycles | bench test=workload, make check-latency |
| Event counters | | wrap at 16 bits | hold at 0xFFFF until cleared, shown past 65,536 events on RTL and routed netlist, proved on cfg_regs | make eco-saturation-*, make eco-prove |
| Macros | ten 256x32, none of the withdrawn shape | ten | the same ten | make check-withdrawn |
| Cells | about 38,000 (estimate) | 40,753 at synthesis, 58,056 placed | 40,791 at synthesis, 58,170 placed | sign-off size, placement |
| Outline | about 1.6:1 from 46% utilization; die at most 6,361,000 um2 | 3,190.10 by 1,993.76 um (6,360,294 um2); 42.2% of the core | the same outline; 42.2% | make check-floorplan, sign-off goals, frozen |
| Keep-out | south-east eighth, no cells or met1 to met4 | empty, fill included | empty (frozen placement, fill removal of 1.0, views' keep-out query) | make check-floorplan, make views, eco-views |
| Layers | signals met1 to met4, grid met4 and met5 | no signal above met4 | no signal above met4 | sign-off routing |
| Port budgets | 5.0, 5.6 and 20 ns | met; port skew 0.092 ns | met; port skew 0.087 ns | sign-off slack, clocks |
| Clock tree | | skew 0.304 ns, L of core_clk 3.338 ns (ss), 1.236 ns (ff) | cells and sinks of 1.0; skew 0.291 ns, L 3.343 ns (ss), 1.237 ns (ff) | sign-off clocks, frozen, integration notes |
| Static IR drop | 3% per rail, shared with the chip grid | 0.52% (9.4 mV) (estimate) | 0.52% (9.4 mV) (estimate) | sign-off ir |
| Power | | 131.9 mW on the workload (estimate) | 131.9 mW (estimate) | sign-off power |
| DRC, LVS | clean | 0 and 0 | 0 and 0 | sign-off drc, lvs |
| Equivalence, routed netlist | | proved equal to the RTL, scan_en at 0 | proved equal to the patched RTL, scan_en at 0 | make equiv-routed, make eco-equiv-routed |
| ECO | | | 146 cells added, 32 removed, 0 resized or moved, 437 nets rerouted, against goals of 300, 250 and 1,500 | sign-off frozen, goals |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.8%, 99.6%; 29 of 30, 19 of 20 | 99.8%, 99.6%; 29 of 30, 19 of 20 | sign-off coverage, mutants |
| Hand-off views | GDS, abstract, timing models, latency | 24 of 24 slack comparisons within 9 ps | the same 199 pins as 1.0; 24 of 24 within 9 ps; SPEF of each corner | make handoff, make eco-handoff |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under --release, 31 checks | SIGNOFF PASS under --release, 32 checks | runs/release_1_1.rst |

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
their integration notes (doc/integration.rst). For release 1.1: the patch with
its model and bench run test=counters, the ECO stage on the routed database
of 1.0, its own sign-off with [frozen] and goals, the proof of its routed
netlist against the patched RTL, the saturation proof and full count (each
seen to fail on 1.0), the hold-term mutants, and its hand-off views with the
parasitics of each corner, read back.

Open:

- two mutant survivors, each shown by a proof to change nothing at the ports
  in functional mode (runs/mutants.rst), that of survivor 109 kept as
  `make prove-lookup-clear`; release 1.1 draws the same two;
- mutants of the hold term of 1.1 that only a full count shows (counter_held
  stuck at 0, ~counter_held stuck at 1, bit 15 or bit 0 left out of the
  reduction) pass every bench run, and are caught by the proof and the full
  count (`make eco-term-mutants`), which run outside the sign-off command;
- the listed weaknesses of the testbench (doc/verification.rst, Known
  weaknesses), among them that the full count drives COUNT_RANGE only;
- sign-off's own rtl check rests on random simulation for some compare points
  where its proof did not close; the project's own proofs of the routed
  netlists are complete in functional mode, with scan_en held at 0, and shift
  mode rests on the scan shift check;
- the parasitics that `make handoff` hands over for 1.0 (6_final.spef) are the
  layout tool's single extraction; 1.1 hands over the per-corner SPEF;
- the read-back check's 80 ps tolerance rests on one measurement
  (integration notes, Reading the views back);
- hold slack at ff_n40C_1v95 is +0.051 ns in 1.0 and +0.050 ns in 1.1, on the
  dot_in_data port paths counted from the mean clock arrival; paths inside the
  block keep more (runs/release.rst);
- the floorplan check (`make check-floorplan`) reads placed layouts only, so
  the keep-out of 1.1 rests on the frozen placement, the fill removal of the
  1.0 finish stage and the views' keep-out query.

## Use

    make ci            # what CI runs: functional sign-off checks, the flow through placement, equivalence, early sign-off, floorplan checks, and the bench, proof, full count and term mutants of release 1.1
    make place         # synthesis, floorplan, placement in build/flow/base
    make cases         # regenerate the bench scripts from the reference model
    make signoff       # both releases: every stage to GDS, the ECO, the views, both sign-off runs and the own checks (outside CI)
    make views         # abstract LEF, Liberty per corner and plain SDC per mode in build/handoff
    make handoff       # the views with GDS, netlist and SPEF in build/handoff, then make check-handoff
    make handoff-update  # copy the built LEF and Liberty into handoff/, where they are committed
    make prove-lookup-clear   # proof that mutant survivor 109 changes nothing (outside CI)
    make check-handoff # the views of build/handoff read back into a top, against layout and sign-off
    make check-handoff-case   # the read-back check on an abstract with a pin moved and a view without an arc
    make equiv-routed  # the routed netlist proved equal to the RTL (part of make signoff)
    make equiv-routed-case    # the same proof on the routed netlist with one gate swapped, which must fail
    make outline       # the outline that the solver gives for the current netlist, against the frozen one
    make eco-source    # release 1.1: the patch of eco/ applied to a copy of the tree
    make eco-gds       # release 1.1: resynthesis, cone patch, the ECO on the routed 1.0 database, fill and GDS
    make eco-views     # release 1.1: its views in build/handoff_1_1
    make eco-handoff   # release 1.1: views, GDS, netlist and SPEF of each corner, read back
    make eco-handoff-update   # copy the built LEF and Liberty of 1.1 into handoff/1.1/
    make eco-checks    # release 1.1: routed proof against the patched RTL, scan, reset, latency
    make eco-prove     # release 1.1: counters hold at 0xFFFF, proved on cfg_regs (eco-prove-case on 1.0)
    make eco-saturation-rtl      # release 1.1: COUNT_RANGE past 65,536 events (-routed, and -case on 1.0)
    make eco-term-mutants        # release 1.1: mutants of the hold term against bench, proof and count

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
- [runs/eco_1_1.rst](runs/eco_1_1.rst) and [runs/release_1_1.rst](runs/release_1_1.rst): the ECO and the release run of 1.1
