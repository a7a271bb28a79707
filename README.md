# Dot-ID decoder

The dot-ID decoder is the decoder stage of a structured-light depth processor.
It takes centroided camera dots, rectifies them, bins them into 32 epipolar
rows, builds a constellation of four neighbour offsets for each dot, scores it
against up to 16 projector dots of its row, resolves conflicts by label
propagation and a claim bitmap, and sends every dot out labelled with its
projector ID. It is one flat block, `dot_id_decoder`, on sky130hd at 80 MHz,
with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros: eight for the pattern table
and two for the dot store.

<img src="runs/release/routed.png" alt="routed layout of release 1.0" width="32%"> <img src="runs/revision_2_3/routed_23.png" alt="routed layout of release 2.3" width="32%"> <img src="runs/release_2_3_3_1/routed_31.png" alt="routed layout of release 3.1" width="29%">

Routed layouts of release 1.0 (left, four lanes; 1.1 changes it by 146 cells),
release 2.3 (middle, eight lanes with 73 spare clusters, in the same
footprint) and release 3.1 (right, the eight-lane grade in an outline 19%
smaller, drawn to the same scale).

**Status: `make signoff` from a clean checkout of commit 6eb483d, one
invocation of all four releases, gave SIGNOFF PASS for 1.0, 1.1, 2.3 and 3.1
with every own check passing (exit 0, 2 h 35 min; run record Revision cells of
2.3).** The layouts of 1.0, 1.1 and 3.1 in that run are those signed off
under --release before (3.1 at commit 973ae14, 1.0 and 1.1 at 7d7a9f7); the
layout of 2.3, whose revision cells now move beside their loads on the routed
layout, has not had a run under --release. Releases
2.3 and 3.1 are 2.2 and 3.0 with a dot store that spreads every row over both
of its macros, so that the eight-lane grade keeps one dot every 2 cycles on
rows of 24 to 32 dots whatever columns the dots fall in; 2.2 and 3.0 lose up
to 96 cycles over such rows when every dot lies in columns of one parity
(doc/plan.rst, Releases 2.3 and 3.1). A dot takes the same cell and dot_out
gives the same beats, so nothing changes at the ports but VERSION, 0x0D1D0203
and 0x0D1D0301. 2.3 is laid out again in the footprint and pins of 1.x by the
flow of 2.1, 3.1 in the outline and pins of 3.0 by its flow, both with a
repair of slew and timing on the extraction of the routed layout
(runs/release_2_3_3_1.rst). They replace 2.2 and 3.0 (doc/integration.rst,
Releases 2.3 and 3.1). `make signoff` signs off 1.0, 1.1, 2.3 and 3.1; the
metal-only ECO of 2.2 (eco/release_2_2.mk and its scripts and digests) is no
longer part of the build or CI and runs at commit a4bc438.

Release 3.0 is commit e0d1c36, the function of 2.2 laid out again in an
outline solved for 60% starting utilization, 2,863.96 by 1,789.76 um (19% less
than 2.x), with the fuse bank's keep-out box of 1.x at its south-east corner
and the pins of 1.0 on the same edges in the same order (runs/release_3_0.rst,
runs/r30_trials.rst). Release 2.2 is commit 2eb915e, release 2.1 with the
claim of a dot's second candidate held to CONF_MIN, made as a metal-only ECO
of the routed layout of 2.1 (runs/eco_2_2.rst, runs/release_2_2.rst). Release
2.1 (commit 59d7cea) is the eight-lane grade of 2.0 laid out again for
metal-only changes, with 73 spare clusters, VERSION from eight tie cells, and
a corrected clock tree (runs/release_2_1.rst). Release 2.0 (commit d109944) is
the eight-lane grade in the footprint and pins of 1.x (runs/release_2_0.rst).
Release 1.1 is commit 62a245c and release 1.0 is commit d5d2fc6; the later
releases leave their RTL, flow, tests and committed views as they are, and
`make signoff-2.0`, `signoff-2.1` and `signoff-3.0` still build and sign off
those three.

Release 1.1 makes the six event counters hold at 0xFFFF until a write clears
them, where 1.0 wraps, and reads VERSION as 0x0D1D0101 (doc/interface.rst,
Releases). It reaches the layout of 1.0 as a functional ECO: 66 cells copied in
at seven roots, 80 repair buffers, 32 dead cells removed, no cell of 1.0 moved
or resized, and 437 nets with new wires (runs/eco_1_1.rst). The views of the
releases are in handoff/ (1.0), handoff/1.1, handoff/2.0, handoff/2.1,
handoff/2.2, handoff/3.0, handoff/2.3 and handoff/3.1.

## Targets and results

Figures of 2.3 come from the sign-off of its layout with the revision cells
beside their loads (`make signoff-2.3` with --record at commit e925ccf, whose
views, digests and record are commit 6eb483d; runs/revision_2_3.rst), which
`make signoff` at 6eb483d reproduced. Figures of 3.1 come from its release run
of commit 973ae14 (runs/release_2_3_3_1.rst), which the same `make signoff`
reproduced. Figures of 1.0 and 1.1 come from the release run of
`make signoff-1.x` at commit 7d7a9f7 (runs/release_2_3_3_1.rst), which gave
the same figures as their earlier release runs (runs/release.rst,
runs/release_1_1.rst, runs/release_3_0.rst). Figures of 2.0, 2.1, 2.2 and 3.0 are in their
release records. Figures that rest on the SRAMs' typical-only timing view are
estimates.

| Target | Specification | Release 1.0 | Release 1.1 | Release 2.3 | Release 3.1 | Run |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 80 MHz at ss_100C_1v60 | setup +1.634 ns, hold +0.051 ns | setup +1.637 ns, hold +0.050 ns | setup +0.322 ns, hold +0.100 ns | setup +0.968 ns, hold +0.106 ns | sign-off slack |
| Scan shift | 25 MHz | setup +17.547 ns | setup +17.547 ns | setup +17.023 ns | setup +17.486 ns | sign-off slack |
| Setup and hold uncertainty | 375 ps and 50 ps | in the constraints | the same constraints | the same constraints | the same constraints | sign-off sdc |
| Throughput | one dot every 16/lanes cycles; 2 cycles planned | 4 lanes, 4.000 cycles per dot, so 16.0 | the same | 8 lanes, 1.985 cycles per dot on mixed rows, so 15.9; one dot every 2 cycles at scoring on every frame of 24 to 32 dots a row in eight placements of the dots (run rate_rows_balance) and at dot_out on the parity frames of test=store | as 2.3 | bench test=workload and test=store, make r23-rate, r31-rate, r31-rate-rows |
| Scoring latency | top two within 9 cycles | 9 cycles on RTL and netlists | 9 cycles on RTL and netlists | 8 cycles on RTL and netlists | 8 cycles on RTL and netlists | bench test=workload, make check-latency |
| Dot latency, dot_in to dot_out |  | 345 to 1217 cycles | 345 to 1217 cycles | 157 to 509 cycles (mixed-row workload) | 157 to 509 cycles (mixed-row workload) | bench test=workload, make check-latency |
| Event counters |  | wrap at 16 bits | hold at 0xFFFF until cleared, shown past 65,536 events on RTL and routed netlist, proved on cfg_regs | as 1.1 | as 1.1 | make eco-saturation-*, make eco-prove |
| Macros | ten 256x32, none of the withdrawn shape | ten | the same ten | the same ten, names and places of 2.1 | the same ten, names, columns and orientations of 3.0 | make check-withdrawn, check-floorplan |
| Cells | about 38,000 (estimate) | 40,753 at synthesis, 58,056 placed | 40,791 at synthesis, 58,170 placed | 46,987 at synthesis (15,338 flip-flops), 72,499 placed, 1,241 of them spare (2.6%) | 46,900 at synthesis (15,338 flip-flops), 67,716 placed, with 52 spare clusters | sign-off size, placement |
| Outline | about 1.6:1 from 46% utilization; die at most 6,361,000 um2 | 3,190.10 by 1,993.76 um (6,360,294 um2); 42.2% of the core | the same outline; 42.2% | the outline of 1.x; 47.5% at the floorplan by the own check, 44.5% of the core | the outline of 3.0; 53.9% of the core | make check-floorplan, r23-checks, r31-checks, sign-off goals |
| Keep-out | south-east eighth, no cells or met1 to met4 | empty, fill included | empty (frozen placement, fill removal of 1.0, views' keep-out query) | empty (routed floorplan check) | the fuse bank's box of 1.x, empty (floorplan check) | make check-floorplan, r23-checks, r31-checks |
| Pins | sides and order of 1.x | 199 pins | the same | the same 199 pins and shapes as 1.0 and 2.1 | the same 197 signal pins and shapes as 3.0, in the order of 1.0 | make r23-pins, r31-pins |
| Layers | signals met1 to met4, grid met4 and met5 | no signal above met4 | no signal above met4 | no signal above met4 | no signal above met4 | sign-off routing |
| Port budgets | 5.0, 5.6 and 20 ns | met; port skew 0.092 ns | met; port skew 0.087 ns | met; port skew 0.120 ns | met; port skew 0.131 ns | sign-off slack, clocks |
| Clock tree |  | skew 0.304 ns, L of core_clk 3.338 ns (ss), 1.236 ns (ff) | cells and sinks of 1.0; skew 0.291 ns, L 3.343 ns (ss), 1.237 ns (ff) | skew 0.337 ns, L of core_clk 4.844 ns (ss), 1.742 ns (ff); both above 2.2, open | skew 0.295 ns, L of core_clk 4.033 ns (ss), 1.475 ns (ff); below 3.0, above 2.2, open | sign-off clocks, integration notes |
| Scan | full scan, one chain per domain | 8 core_clk chains and the reg_clk chain of 87 | the same | as 2.1; 146 spare flip-flops outside the chains | as 3.0; spare flip-flops outside the chains | make check-scan, r23-checks, r31-checks |
| Static IR drop | 3% per rail, shared with the chip grid | 0.52% (9.4 mV) (estimate) | 0.52% (9.4 mV) (estimate) | 0.55% (10.0 mV) (estimate) | 0.47% (8.5 mV) (estimate) | sign-off ir |
| Power |  | 131.9 mW on the workload (estimate) | 131.9 mW (estimate) | 144.8 mW (estimate) | 141.2 mW (estimate) | sign-off power |
| DRC, LVS | clean | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off drc, lvs |
| Equivalence, routed netlist |  | proved equal to the RTL, scan_en at 0 | proved equal to the patched RTL, scan_en at 0 | proved equal to the RTL of 2.3, scan_en at 0, clock gate clones folded back | proved equal to the RTL of 3.1, scan_en at 0, clock gate clones folded back | make equiv-routed, eco-checks, r23-checks, r31-checks |
| ECO |  |  | 146 cells added, 32 removed, 0 resized or moved, 437 nets rerouted, against goals of 300, 250 and 1,500 | laid out again for metal-only ECOs: 73 spare clusters within 250 um of every flip-flop, revision tie cells 1.9 um from their loads, component and metal digests | laid out again for metal-only ECOs: 52 spare clusters, revision tie cells, component and metal digests | sign-off frozen, goals; make eco-checks, r23-checks, r23-digest, r23-metal, r31-digest, r31-metal |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.8%, 99.6%; 29 of 30, 19 of 20 | 99.8%, 99.6%; 29 of 30, 19 of 20 | 99.8%, 99.6%; 29 of 30, 18 of 20 | 99.8%, 99.6%; 29 of 30, 18 of 20; six mutants of the claim term, all killed | sign-off coverage, mutants |
| Hand-off views | GDS, abstract, timing models, latency | 24 of 24 slack comparisons within 9 ps | the same 199 pins as 1.0; 24 of 24 within 9 ps; SPEF of each corner | the same 199 pins as 1.0; SPEF of each corner; read back | the same 199 pins as 3.0; SPEF of each corner; read back | make handoff, eco-handoff, r23-handoff, r31-handoff |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under --release, 31 checks | SIGNOFF PASS under --release, 32 checks | SIGNOFF PASS, 31 checks, in `make signoff` at 6eb483d; not yet run under --release | SIGNOFF PASS under --release, 30 checks, lock not applicable in its checkout; 31 in `make signoff` at 6eb483d | runs/release.rst, runs/release_1_1.rst, runs/release_2_3_3_1.rst, runs/revision_2_3.rst |

## Closed and open

Closed: the specification and interface, the reference model, the RTL of every
unit at full size and its freeze, the testbench with its runs that pass
against the model on RTL and netlists, coverage and mutants in CI, the
floorplan with its keep-out and pin sides and the outline fixed at RTL freeze,
the power grid, scan insertion and stitching, the clock tree, routing, GDS,
the whole sign-off under --release of 1.0 and 1.1, the proofs of the routed
netlists against the RTL, the own checks (scan shift through every chain,
four-state reset, latency on the netlists, the hand-off read-back), and the
hand-off views with their integration notes (doc/integration.rst). For release
1.1: the patch with its bench run test=counters, the ECO on the routed database
of 1.0, its sign-off with [frozen] and goals, the saturation proof and full
count, and its views. For release 2.0: the eight-lane model and mixed-row
workload, the builder that runs ahead of scoring (review finding X3, seen on
the builder of 1.x), the RTL freeze, two trial floorplans to global route and
the layout in the footprint with the pins of 1.0 (X2), the nine chains of 1.x
(X1), its own checks, its committed views read back, and its release run. For
release 2.1: the metal revision from eight tie cells, 73 spare clusters on a
grid from the channels' heights with every flip-flop within 250 um (M1), spare
scan flip-flops outside the chains that the scan and floorplan checks accept
by prefix (M2), spare flip-flops held FIRM as balanced sinks of the tree (M3),
the layout digest and its check (M4), the reading of the tree of 2.0 and three
attempts on it with the skew of 1.1 met, the proof of mutant survivor 103, its
own checks with their bad inputs, its views read back, and the release run of
1.0, 1.1 and 2.1 side by side. For release 2.2: the corrected rule in the
specification, interface, RTL and model, the generated second_claims run that
passes on the RTL and routed netlist of 2.2 and fails on those of 2.1, the
metal digest of 2.1 and the ECO's start guard with its bad input (N1), the
tapped nets listed before mapping and two mappings judged on global routes,
the second within the slew limit with margin (N2), routes of the patch made
with every other net held, so that tapped nets keep their wires and met4 and
above stay unchanged (N3), the committed spare map and its check, the
revision check at 0x02 with two bad inputs, the mask comparison of the
streams, its views read back with the pins of 1.0 and 2.1, the bad input of
the clock gate clone fold, and the release run of all four releases in one
invocation. For release 3.0: the outline solved for 60% with the fuse
bank's box held (A3), fifteen trial floorplans to global route with their
reasons, overflow, maps, wire and placed timing, and one chosen that routes
clean at 60% (A1), the die goal written before the trials and met, the pins of
1.0 in their order on the new edges with their check and its bad input, the
floorplan check with the box and the 60% and their bad inputs, 52 spare
clusters by the rules of 2.1, revision 0x00, six mutants of the claim term all
killed after a new second_claims case for the shadow CONF_MIN, the routed proof
and own checks, the committed views, digests and pin table, the integration
notes for a chip that takes 3.0 in place of 2.2, and the release run of all
five releases in one invocation. For releases 2.3 and 3.1: the store's macro
balance in the specification, RTL and the patch x8/store_balance.patch, the
bound of (2n + 1) / 3 dots of a row in one macro searched over every order of
placements with its bad input (`make macro-balance`), the parity frames of
test=store that fail on the store of 3.0 (`make r31-parity-case`), the rate on
3,531 frames in eight placements with the probe's check of the RTL's macros
and its bad input (run rate_rows_balance of commit 0f6f946,
`make r31-rate-rows-case`), the layouts of both with the repair on the routed
extraction, their views, digests and records, their release sign-offs, and
for 2.3 the revision cells moved beside their loads on the routed layout, with
`make signoff` passing in one invocation of all four releases.

Open:

- the clock tree of 3.0 is later than that of 2.2: L of core_clk 4.328 ns at
  ss against 3.772 ns, and skew 0.350 ns against 0.276 ns, after three
  attempts (a region for relaxation, which did not route; tree settings, the
  best of which reached 3.704 ns at a skew of 0.373 ns on one placement; clock
  gate clones and a tighter routed evening, 0.291 ns at 4.218 ns), so the
  plan's "no worse than 2.2" and the aim of 1.1's 3.343 ns are both missed; the
  cause is the placement of relaxation's front end in the south-west corner
  (runs/clock_tree_3_0.rst, review row A4);
- regions, which the plan asks for the late units of 3.0 (A2), doubled the
  wire of the first placement and did not route in any trial, so the layout
  of 3.0 has none (runs/r30_trials.rst);
- the cases of 2.2 let the claim-term mutant that compares the shadow CONF_MIN
  survive; 3.0 adds the case that kills it, and 2.2 keeps its released cases;
- the dot ports of 3.0 are squeezed to the height of the middle channel, so
  their spacing differs from that of 1.0 while their order and edges are kept;
- two trials that differ by 14 um of strip width ended 721 and 4,192 tracks
  over, so the margin of the 60% floorplan against a change of the netlist or
  the tools is unknown;
- release 2.0 meets its rate on the frame of its workload with about 3 cycles
  to spare; on 12 more frames drawn under the same rules, 10 read 1.934 to
  1.995 cycles a dot and 2 read 2.014 and 2.037 (`make x8-rate-frames`), from
  rows that close late while the band is full;
- 2.3 lays out worse than 2.1 in the same footprint: L of core_clk 4.844 ns at
  ss against 3.772 ns, skew 0.337 ns against 0.276 ns, setup +0.322 ns against
  +1.543 ns, 5.50 m of wire against 4.34 m and 72,499 placed cells against
  63,215; the cause was not looked into;
- the clock tree of 3.1 (L 4.033 ns, skew 0.295 ns at ss) is better than that
  of 3.0 but above 2.2's 3.772 ns and 0.276 ns;
- the rule that 2.3 and 3.1 keep one dot every 2 cycles on rows of 24 to 32
  dots whatever the placement rests on the balance bound and on the frames of
  eight placements, not on a proof over every frame; the cycles lost beside
  light rows are read from named placements, not bounded (doc/plan.rst,
  Release 2.0);
- the parity frames of test=store are timed at dot_out, whose window ends move
  with egress; their seed reads 1.986 on the store of 3.1, and two of the
  nine seeds tried read exactly 2.000;
- the layout of 2.3 with its revision cells beside their loads has been
  signed off by `make signoff` and by its own target with --record, not under
  --release;
- the port-1 lanes of 2.0 stand in the middle channel, not in the north and
  south channels as planned, because regions that held them there routed worse
  (runs/x8_trial_2.rst); their capture flip-flops stand at the pins;
- the insertion delay of core_clk in 2.1 is 3.772 ns at ss, above the goal of
  1.1's 3.343 ns after three attempts; the best of them reached 3.500 ns at a
  skew of 0.378 ns, and the length of the tree that the eight-lane placement
  gives limits it (runs/clock_tree_2_1.rst);
- 2.1 needed 73 spare clusters against the plan's estimate of about 45, within
  the 3% bound, because the channels are too low for a cluster's reach and the
  gaps between macros take one each (doc/plan.rst, Release 2.1);
- 2.2 keeps the insertion delay of core_clk of 2.1 (3.772 ns at ss against
  1.1's 3.343 ns), which a metal-only release cannot change;
- the setup slack of 2.2 is +0.632 ns at ss, against +1.543 ns in 2.1, on the
  path from confidence_min through the patch's eight repeaters into the claim
  logic (runs/release_2_2.rst);
- the [frozen] table of 2.2 names the layers that must not change (via3, met4,
  via4, met5), the complement of those that the patch routes on, because
  sign-off compares the layers it names; li1 is left out of it since sign-off
  counts every mcon via landing on a cell pin on li1 too, and the li1 mask is
  held by the own mask comparison instead;
- the nets_rerouted goal of 2.2 was first written as 71, the patch's nets, and
  the first sign-off counted 72 because it counts the cleared metal fill as a
  net; the goal is now 72 with that reason (runs/eco_2_2.rst);
- metal fill of met1 to met3 is cleared within 3 um of the patch's wires and
  not added back (221 shapes), because a new density fill of those layers
  redraws them whole;
- no mutant of the sign-off's draw fell on the new claim term; the term is
  covered by the second_claims run, with both outcomes at every CONF_MIN from
  2 to 7;
- the floorplan check of the routed layout of 2.2 leaves its scan chains to
  the scan check of the routed netlist;
- release 2.0 is signed off by `make signoff-2.0` and was not signed off again
  in the release runs of 2.1 and 2.2;
- mutant survivors: the two of 1.x and survivor 103 of the eight-lane grade
  (the port-1 chip select of u_pattern_b0_hi held active), each shown by a
  proof to change nothing at the ports in functional mode (runs/mutants.rst,
  `make prove-port1-select`), not in test mode;
- mutants of the hold term of 1.1 that only a full count shows pass every
  bench run, and are caught by the proof and the full count (`make
  eco-term-mutants`), which run outside the sign-off command;
- the listed weaknesses of the testbench (doc/verification.rst, Known
  weaknesses), among them that the full count drives COUNT_RANGE only;
- sign-off's own rtl check rests on random simulation for some compare points
  where its proof did not close; the project's own proofs of the routed
  netlists are complete in functional mode, with scan_en held at 0, and shift
  mode rests on the scan shift check;
- the parasitics that `make handoff` hands over for 1.0 (6_final.spef) are the
  layout tool's single extraction; 1.1 and 2.0 hand over the per-corner SPEF;
- the read-back check's 80 ps tolerance rests on one measurement
  (integration notes, Reading the views back);
- hold slack at ff_n40C_1v95 is +0.051 ns in 1.0 and +0.050 ns in 1.1, on the
  dot_in_data port paths counted from the mean clock arrival; paths inside the
  block keep more (runs/release.rst);
- duplicates lists new repeats: the argument and file checks at the head of
  scripts/check_rate.sh, scripts/check_term_mutants.sh,
  scripts/check_claim_rule.sh and scripts/check_claim_mutants.sh, the
  per-release targets of x8/release_3_0.mk (source, views, hand-off, digests),
  which repeat those of 2.0 to 2.2 in shape, and the CI steps of 2.3 and 3.1 in
  scripts/ci.sh;
- the floorplan check (`make check-floorplan`) reads placed layouts only, so
  the keep-out of 1.1 rests on the frozen placement, the fill removal of the
  1.0 finish stage and the views' keep-out query.

## Use

    make ci            # what CI runs: functional sign-off checks, the flow through placement, equivalence, early sign-off, floorplan checks, the bench, proof, full count and term mutants of release 1.1, the patch of release 2.0, and the model, bench, claim cases and flow through placement of releases 2.3 and 3.1 with the bad inputs of the store's checks
    make place         # synthesis, floorplan, placement in build/flow/base
    make cases         # regenerate the bench scripts from the reference model
    make signoff       # releases 1.0 then 1.1 beside 2.3 then 3.1: every stage to GDS, the ECO of 1.1, the views, the four sign-off runs and the own checks, two sign-offs at a time (outside CI)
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
    make x8-source     # release 2.0: the patches of 1.1 and x8/ applied to a copy of the tree in build/x8/source
    make x8-place      # release 2.0: any target of the tree's make file, run inside the copy (x8-gds, x8-congestion, ...)
    make x8-views      # release 2.0: its views in build/x8/work/handoff
    make x8-handoff    # release 2.0: views, GDS, netlist and SPEF of each corner, read back
    make x8-handoff-update       # copy the built LEF and Liberty of 2.0 into handoff/2.0/
    make x8-checks     # release 2.0: routed proof against the eight-lane RTL, scan, reset, latency, floorplan
    make x8-rate       # release 2.0: a dot every 2.0 cycles at most on the mixed workload (x8-rate-case: builder of 1.x, must fail)
    make x8-rate-frames          # release 2.0: the rate on twelve more frames drawn under the workload's rules
    make x8-pins       # release 2.0: the abstract's pins against those of 1.0 (x8-pins-case: one moved, must fail)
    make x8-picture RECORD=NAME  # release 2.0: placed picture and congestion map of a trial in runs/NAME
    make signoff-2.0   # release 2.0: its layout, views, sign-off and own checks (outside CI)
    make r21-source    # release 2.1: the patches of 1.1, 2.0 and 2.1 applied to a copy of the tree in build/r21/source
    make r21-gds       # release 2.1: any target of the tree's make file, run inside the copy (r21-place, r21-views, ...)
    make r21-checks    # release 2.1: routed proof, scan, reset, latency, floorplan, spare cells and metal revision, with their bad inputs
    make r21-handoff   # release 2.1: views, GDS, netlist and SPEF of each corner, read back
    make r21-handoff-update      # copy the built LEF and Liberty of 2.1 into handoff/2.1/
    make r21-digest    # release 2.1: the layout against the committed digest of its base layers (r21-digest-case: one cell moved, must fail)
    make r21-digest-update       # release 2.1: write the digest, at release only
    make prove-port1-select      # proof that mutant survivor 103 changes nothing (outside CI; -case must fail)
    make r21-picture RECORD=NAME # release 2.1: spare clusters and routed layout pictures in runs/NAME
    make r21-metal     # release 2.1: the layout against the committed metal digest (r21-metal-case: one met4 segment moved, must fail)
    make r21-fold-case # the clock gate clone fold must refuse a clone with its enable moved
    make r30-source    # release 3.0: the patches of 1.1, 2.0, 2.1, 2.2 and 3.0 applied to a copy of the tree in build/r30/source
    make r30-sources   # release 3.0: its RTL files in compile order
    make r30-place     # release 3.0: any target of the tree's make file, run inside the copy (r30-gds, r30-views, r30-outline, ...)
    make r30-checks    # release 3.0: routed proof, scan, reset, latency, floorplan, spares and revision, with their bad inputs
    make r30-claims    # release 3.0: second_claims on its RTL and routed netlist
    make r30-rate-rows           # release 3.0 and 1.1: the same measurement on the RTL of 3.0
    make r30-claim-mutants       # release 3.0: six mutants of the claim term, each must fail second_claims (-case: on 2.1, must fail)
    make r30-pins      # release 3.0: the abstract's pins on the edges and in the order of 1.0 (r30-pins-case must fail)
    make r30-digest    # release 3.0: components and metal against the committed digests (r30-metal, -case targets must fail)
    make r30-handoff   # release 3.0: views, GDS, netlist and SPEF of each corner, read back (r30-handoff-update, r30-pin-table)
    make signoff-3.0   # release 3.0: its layout, views, sign-off and own checks (outside make signoff)
    make r23-source    # release 2.3: the patches of 2.2 and x8/store_balance.patch and x8/release_2_3.patch applied to a copy of the tree in build/r23/source
    make r23-gds       # release 2.3: any target of 2.1 with the files of 2.3 (r23-place, r23-views, r23-checks, r23-handoff, r23-digest, ...)
    make r23-claims    # release 2.3: second_claims on its RTL and routed netlist
    make signoff-2.3   # release 2.3: its layout, views, sign-off and own checks, in the lane of 2.3 and 3.1
    make r31-source    # release 3.1: the patches of 3.0 and x8/store_balance.patch and x8/release_3_1.patch applied to a copy of the tree in build/r31/source
    make r31-gds       # release 3.1: any target of 3.0 with the files of 3.1 (r31-place, r31-views, r31-checks, r31-claims, r31-digest, ...)
    make r31-rate-rows # release 3.1 and 1.1: the rate at scoring and at dot_out on frames of given row counts and dot placements (specification, Release 2.0; r31-rate-rows-case: on the RTL of 3.0, must fail)
    make r31-parity-case         # the store test of 3.1 on its RTL with the store of 3.0, must fail on the rate of its parity frames alone
    make macro-balance # the most dots of a row in one macro under the store's rule of 2.3 and 3.1 (macro-balance-case: the rule of 2.0 to 3.0, must fail)
    make signoff-3.1   # release 3.1: its layout, views, sign-off and own checks, after 2.3 in its lane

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
- [runs/x8_rtl_freeze.rst](runs/x8_rtl_freeze.rst), [runs/x8_trial_1.rst](runs/x8_trial_1.rst) and [runs/x8_trial_2.rst](runs/x8_trial_2.rst): the eight-lane RTL freeze and the trial floorplans of 2.0
- [runs/clock_tree_2_1.rst](runs/clock_tree_2_1.rst) and [runs/release_2_1.rst](runs/release_2_1.rst): the clock tree and the release run of 2.1
- [runs/eco_2_2.rst](runs/eco_2_2.rst) and [runs/release_2_2.rst](runs/release_2_2.rst): the ECO and the release run of 2.2
- [runs/r30_trials.rst](runs/r30_trials.rst), [runs/clock_tree_3_0.rst](runs/clock_tree_3_0.rst) and [runs/release_3_0.rst](runs/release_3_0.rst): the trial floorplans, the clock tree and the release run of 3.0
- [runs/rate_rows_3_0.rst](runs/rate_rows_3_0.rst): the rate of the eight-lane grade on rows of given counts
- [runs/rate_rows_placement.rst](runs/rate_rows_placement.rst): the same with the placement of the dots as a variable
- [runs/rate_rows_balance.rst](runs/rate_rows_balance.rst): the same on the store of 2.3 and 3.1
- [runs/release_2_3_3_1.rst](runs/release_2_3_3_1.rst): the layouts and the release sign-offs of 2.3 and 3.1
