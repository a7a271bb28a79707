Releases 2.3 and 3.1
====================

Releases 2.3 and 3.1 are 2.2 and 3.0 with the store's macro balance
(specification, Releases 2.3 and 3.1), laid out again: 2.3 in the footprint
of 1.x by the flow of 2.1, 3.1 in the outline of 3.0 by its flow. The release
runs were made from clean checkouts of commit 973ae14 with an empty build/
and 8 threads, ``make signoff-3.1 SIGNOFF_FLAGS=--release`` and ``make
signoff-2.3 SIGNOFF_FLAGS=--release``, side by side in two checkouts (55 and
50 minutes):

* SIGNOFF PASS dot_id_decoder-release_3_1 and dot_id_decoder-release_2_3,
  30 checks passed each, the record of the development sign-offs reproduced
  (21 of 21 figures each); the lock check was not applicable, because those
  checkouts stood where sign-off finds no locked limits to compare, and it
  passed in the development sign-offs of the same files;
* both layouts equal their committed component and metal digests (315,050
  components and 3,308,530 shapes for 3.1, 483,591 and 3,940,898 for 2.3),
  and the rebuilt abstract and Liberty views equal those in handoff/;
* every own check of 3.1 passed and every bad input failed as it must:
  routed proof, scan shift through the nine chains, four-state reset,
  latency on both netlists, floorplan and spares (52 clusters, 884 cells,
  farthest flip-flop 245.7 um), revision 0x01 and VERSION 0x0D1D0301, the
  views read back (24 slacks within 6 ps), digests, rate 1.985, pins in the
  order of 1.0, second_claims on RTL and routed netlist, and the six
  claim-term mutants;
* the own checks of 2.3 passed likewise (73 clusters, 1,241 cells, revision
  0x03 and VERSION 0x0D1D0203, the views read back within 9 ps, digests,
  rate 1.985, the 199 pins of 1.0, second_claims, the clone fold's bad input)
  but for check-revision, which failed on the group's distance from its loads
  (below), so ``make signoff-2.3`` exited 2.

The rest of the eight-lane checks ran in CI and by hand on the same commit:
``make r31-rate-rows-case``, ``macro-balance`` and ``macro-balance-case``, and
``r31-parity-case`` in its corrected form (commit 7d7a9f7).

First layout and the pair bits
------------------------------

The first RTL of the balance wrote the row counts and the pair bits in the
cycle of the placement, from the placement's choice of column: a 64-column
decode enabled 256 pair bits and an adder took the chosen macro. Synthesis
reported the count at -2.80 ns in its unbuffered path report, where the worst
path of 3.0 stood at -1.99 ns, and the layout of 3.1 ended global route 4,220
tracks over on 2,287 gcell edges, 187 of them short of tracks (3.0: 529 on
449, none short). It was stopped in the detailed route. Both are now written a
cycle later from the placed write, whose registered address decodes the bit,
and the next dot of the same row takes the placed write through a bypass; the
macro of each of the five candidate columns is found beside the choice. The
same placements then give the same macros (identical rate figures on the
frames tried). The next layout of 3.1 ended global route 7 tracks over on 7
edges, with no routing violation. Since the overflow of one trial moves by more
than a change's own effect (run record Release 3.0 trial floorplans), the
attribution to the RTL change is not proved.

Slew after the detailed route
-----------------------------

The first development sign-offs of 2.3 and 3.1 failed only on slew at ss:

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins over 0.75 ns
     - Worst
   * - 2.3
     - 16
     - 1.142 ns, on the inv_8 that drives ``_014756_`` from lane 6
   * - 3.1
     - 1
     - 0.796 ns

The net of 2.3 runs from its driver at (689.5, 489.6) um to four loads near
(690, 1,042 to 1,077) um, and the detailed route took it some 530 um west on
met3 and met4 and back on met2 and met3. The repair after global route had
met the limit with its 20% margin on the router's estimate. The route hook of
2.3 and 3.1 now repairs slew, capacitance and timing again on the slow
corner's extraction of the routed layout and routes the touched nets again
(``tools/routed_repair.tcl``). It added 34 repeaters in 2.3 (29 pins over
the margin) and 6 in 3.1 (3), and left no pin over a limit. The development
sign-offs then passed with 30 checks each and wrote the records of
runs/signoff.csv.

The sign-off's bench also failed once on its count of runs, 13 against at
most 12, when the parity frames were a run of their own; they are now part of
test=store.

The revision group of 2.3
-------------------------

The own checks of 2.3 pass but for check-revision, which finds the group of
eight revision tie cells 386.6 um from the centre of their loads, against
100 um. The flow of 2.1 sets the cells at their loads after the first global
placement, and the read multiplexer of VERSION moves in the next one. 3.0
fixed this by setting the cells again before legalisation, and that fix was
tried on 2.3: the cells then stood at (535.4, 1,047.2) um, but the placement
moved with them, global route ended 344 tracks over on 321 edges, and the
routed repair stopped after its first round with three pins over the slew
limit (sign-off: 0.962 ns) and setup at +0.132 ns. Its further rounds for
limits changed nothing, so the trial was taken back and 2.3 kept the layout
of the development sign-off, with the check failing. Its layout now moves the
cells on the routed layout instead (run record Revision cells of 2.3).

2.3 against 2.2 and 3.1 against 3.0
-----------------------------------

Figures of 2.2 and 3.0 from runs/release_3_0.rst; power and IR drop rest on
the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
     - 3.0
     - 3.1
   * - Cells at synthesis, placed
     - 44,703; 63,215
     - 46,987; 72,500
     - 44,824; 64,614
     - 46,900; 67,716
   * - Setup slack, func, ss; hold, ff
     - +0.632, +0.095 ns
     - +0.454, +0.102 ns
     - +1.564, +0.108 ns
     - +0.968, +0.106 ns
   * - Setup slack, shift, ss
     - +17.368 ns
     - +17.057 ns
     - +16.053 ns
     - +17.486 ns
   * - Skew and L of core_clk, ss
     - 0.276, 3.772 ns
     - 0.352, 4.819 ns
     - 0.350, 4.328 ns
     - 0.295, 4.033 ns
   * - Port skew
     - 0.105 ns
     - 0.111 ns
     - 0.159 ns
     - 0.131 ns
   * - Wire length
     - 4.35 m
     - 5.51 m
     - 4.12 m
     - 4.04 m
   * - Power, IR drop (estimates)
     - 140.2 mW, 0.52%
     - 144.9 mW, 0.56%
     - 139.7 mW, 0.46%
     - 141.2 mW, 0.47%
   * - Rate on the workload, dot latency
     - 1.992, 159 to 500
     - 1.985, 157 to 509
     - 1.992, 159 to 500
     - 1.985, 157 to 509
   * - Coverage, mutants
     - 99.8%, 99.6%; 29 of 30, 18 of 20
     - the same
     - the same
     - the same
   * - DRC, LVS
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

2.3 lays out worse than 2.1 did in the same footprint with the same flow: more
wire, more cells placed, a later clock and less setup margin. Its netlist
differs from 2.1's by the store and the claim rule of 2.2, which was never laid
out in this footprint before. The cause was not looked into.

Releases 1.0 and 1.1 were signed off again from a clean checkout of commit
7d7a9f7, whose design files are those of 973ae14, by ``make signoff-1.x
SIGNOFF_FLAGS=--release`` beside the two runs above (68 minutes, exit 0):
SIGNOFF PASS for dot_id_decoder (31 checks) and dot_id_decoder-release_1_1
(32 checks), the lock check passing there, and every own check of both
passing with every bad input failing as it must. Their figures equal those of
their earlier release runs (setup +1.634 and +1.637 ns, hold +0.051 and +0.050
ns). Not run: ``make signoff`` as one invocation of all four releases.
