Dot-ID decoder verification
===========================

The decoder is verified by a self-checking top-level testbench that executes
scripts made by a bit-accurate reference model. Both are written from the
specification (Dot-ID decoder specification) and the interface document, by
others than the authors of the RTL.

Reference model
---------------

``model/dot_id_model.py`` computes, for a stream of input dots, a register
state and a pattern table, the exact ``dot_out`` beats and the status
counters. It follows the specification unit by unit: rectifier arithmetic,
binning, row closing, collision placement, the 32-dot window, the sorted row
buffers and neighbour offsets, the window start, scoring, both relaxation
passes with the claim bitmap, and egress. ``model/test_model.py`` holds unit
tests of the model on hand-worked examples (``python3 -m unittest discover -s
model``).

``model/make_cases.py`` writes one script per bench run into
``tests/cases/``. The scripts are generated files and are committed with their
generator; ``make cases`` rewrites them and ``python3 model/make_cases.py
--check`` fails when a committed script differs from a fresh generation. The
generator also fails when a run set stops reaching any of the rules it lists
(each placement order, each window start, each row of the claim table and so
on).

Testbench
---------

``tb/dot_id_decoder_tb.sv`` drives both clocks, both resets, the register port
as a four-phase host, and the dot input with optional random gaps. It compares
every beat taken at ``dot_out`` with the script's expected beats in order, and
checks the port rules of the interface document: data held while valid and not
ready, no beat lost or repeated, no transfer while the logic behind a port is
in reset, dot_in_ready low while CONTROL.enable is 0, and the handshake order
of the register port. Every run has a watchdog, and ends with ``BENCH PASS``
only when no check failed.

At power-on each reset is asserted, released and asserted again before the
script starts. A simulation starts with the synchronized resets already low,
and the registers behind stopped clock gates take their reset values only on
the falling edge that the second assertion gives them.

Script operations are one 64-bit word each: register write and read (also
with a reset of either domain in mid-access, and a read held through a core
reset), input dot, expected beat, the source dot of the next expected beat,
synchronization, reset of either domain, test mode, reset bypass, traffic
shaping, the throughput measurement window and the latency read.

Dot latency
-----------

The workload script names, before each expected beat, the input dot that the
model stored in that beat's cell. Dots are numbered in script order from 0.
The testbench records the core_clk edge at which each dot is taken at dot_in
(dot_in_valid and dot_in_ready high) and the edge at which its beat is taken
at dot_out (dot_out_valid and dot_out_ready high). The difference, in core_clk
cycles, is the dot's latency, and the run prints the least and the greatest as
FIGURE dot_latency_min and FIGURE dot_latency_max.

Every dot that leaves at dot_out is timed, whether it is labelled or leaves
with label 0. A dot dropped out of range, late or for a full row never leaves
and is not counted, and a frame's marker beat has no source dot. Latency
includes the wait in egress, where the last dot of a row is held until the
next dot is read. In the workload every one of the 384 dots is stored, so all
384 are timed.

.. list-table::
   :header-rows: 1

   * - Model
     - dot_latency_min
     - dot_latency_max
     - score_latency
   * - RTL
     - 345
     - 1217
     - 9
   * - Synthesized netlist, run base
     - 345
     - 1217
     - 9
   * - Routed netlist, run base
     - 345
     - 1217
     - 9

Row 0 gives the least. Latency grows by about 100 cycles a row up to row 7,
because the store takes the first eight rows as fast as they come while
scoring passes a row about every 128 cycles. Later rows wait at dot_in until
the store's band moves on, and stay between 985 and 1217 cycles, the greatest
in row 11.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``test=workload``
     - Rows 0 to 11 of a full projector band, identity transform, one frame
       of 384 dots in scan order with no gaps. The throughput is measured over
       rows 2 to 9 (FIGURE score_cycles_per_dot), every dot is timed from
       dot_in to dot_out (FIGURE dot_latency_min and dot_latency_max), then
       the latency is read (FIGURE score_latency). This run gives the
       activity for power.
   * - ``test=stalls +seed=1``
     - Rows 4 to 8 with a rotated transform under random gaps on both streams
       (70% valid, 60% then 30% ready): the interleaved frames of
       ``test=frames`` unchanged, a dense frame, an empty frame and frames
       with 50 to 100% of their dots, back to back.
   * - ``test=store``
     - Every dot of rows 12 to 15 in even columns (one macro a row), a sparse
       row before a 64-dot row and a 40-dot row (unscored dots, rank held at
       31), three dots in column 10 at 650, 690 and 670 px with neighbours in
       the rows around them, two dots in one column, every placement position
       of both halves at the row ends, full columns, late dots and dots out of
       range on both sides.
   * - ``test=frames``
     - Interleaved rows with late dots, a frame whose last dot is out of
       range, frames that store no dot (marker beats), 18 frames back to back
       so that the frame number wraps, and rows closed only by the frame end.
   * - ``test=claims``
     - Rows with empty neighbours, so that the table's offsets set the scores:
       the window start examples of the second review (a partial row with
       zeroed slots, ranges spanning nine dots), lower limits on a fence,
       disparities at both bounds, candidates at the window edges, a crowded
       row, every row of the claim table, shared first and second candidates
       in consecutive dots, and a claim at a frame end repeated first in the
       next frame.
   * - ``test=registers``
     - Reset values and read-back of every register, unmapped words, the
       boot load of the table and its read-back, a table write while running
       (flag set and cleared), coefficient writes mid-frame without commit,
       a commit during a frame, a commit cleared by a later write, counters
       and their clearing, a non-identity transform.
   * - ``test=core_reset``
     - A core reset while a frame streams in, an access in the first cycle
       after it, core resets during writes of CONTROL, DISP_MAX and a table
       entry, a read whose request is held through a core reset, and the
       window examples again after the reset (table and fences kept).
   * - ``test=reg_reset``
     - A reg reset while a frame streams (the dots still match), reg resets
       during writes at three delays, each followed by a read that accepts the
       old or the new value, and an access right after each reset.
   * - ``test=test_mode``
     - Table writes under test_mode are not done (read-back and labels
       unchanged), then the reset bypass.
   * - ``test=random +seed=7``
     - Rows 12 to 19, a rotated and mirrored transform, random thresholds,
       random gaps, ten frames with near-duplicate and late dots, and a second
       threshold set committed partway through.

The runs take about 5 s together in the RTL simulator. The sign-off command
runs them on the RTL, on the synthesized and final netlists, for coverage and
for mutants.

Own checks
----------

The sign-off command does not trace scan chains or simulate four-state reset,
so the project has its own scripts for these; they are listed with their
results in the run records. ``make check-latency`` runs the workload on the
synthesized and layout netlists, fails when a run lacks any of the three
latency figures, and requires both netlists to give the same figures.

Proof of a surviving mutant
---------------------------

Survivor 109 of the mutant check lets pass 2 issue in the cycle after row 31
of a frame, which is kept free for the clear of the claim bitmap. ``make
prove-lookup-clear`` (outside CI) copies the store, builder, scoring issue,
candidate merge, relaxation and egress into ``build/formal``, with the
mutation in, each clock gate turned into a load enable and the RTL's own
assertions removed. A top of the proof connects them as in the decoder and
leaves everything else free in every cycle: the binned dots, the read data of
the macros, the scoring lanes, the claim bitmap, the registers, dot_out_ready
and the core reset. The trace starts in reset and scan_en is held low, as in
functional mode.

The property is that pass 2 never issues while lookup_clear is high. It is
proved by k-induction at depth 2, together with 56 assertions that count rows
from the start of the store's frame at each unit boundary and tie the counts
to the units' registers. The proof closes in about 5 s, so the mutant changes
nothing at the ports for any input sequence in functional mode.

``make prove-lookup-clear-case`` runs the same proof on a copy in which the
store takes the next frame without waiting for the last one to retire, and
expects it to fail.

Release 1.1
-----------

Release 1.1 holds the event counters at 0xFFFF and reads VERSION as
0x0D1D0101 (Dot-ID decoder interface, Releases). Its RTL, model and bench are
the patch in eco/, which ``make eco-source`` applies to a copy of the tree in
build/flow/release_1_1/source, where the model writes the copy's scripts. The
copy's bench differs from the one above in three ways:

* it reads ``<name>.mem`` from the folder given by ``+cases=DIR`` (DIR ends in
  '/', default ``tests/cases/``), because sign-off runs every bench from the
  project's root;
* it can hold dot_out_ready low, and can make a register write meet one
  dot_out beat in a chosen core_clk cycle;
* it has an eleventh run, ``test=counters``: VERSION, then COUNT_DOTS_OUT
  cleared while beats wait at dot_out, with one beat taken in the core_clk
  cycle of the clear (not counted, the counter goes from 8 to 0), one a cycle
  before it (counted, then cleared) and one a cycle after it (counted), and
  last the fresh count once the held beats leave.

Four scripts of 1.0 read VERSION and differ only in the value they expect. The
eleven runs take about 8 s together in the RTL simulator.

Saturation takes 65,535 events, which no bench run reaches within its time, so
three own checks cover it:

* ``make eco-prove`` proves by k-induction on cfg_regs alone, with every input
  free and the clock gates modelled as latches, that a counter at 0xFFFF stays
  there until a write clears it, that a clear gives 0 even with an event in its
  cycle, and that otherwise a counter goes up by exactly one for each event or
  holds. ``make eco-prove-case`` runs it on the RTL of 1.0, where the induction
  step fails on the hold.
* ``make eco-saturation-rtl`` and ``eco-saturation-routed`` run
  tb/saturation_tb.sv on the RTL and on the routed netlist of 1.1. COEF_C at its
  most negative puts every dot out of range, so COUNT_RANGE counts one event a
  cycle. The count must read 0xFFDC after 65,500 dots, 0xFFFF after 65,600, 0
  after a clear and 1,000 after 1,000 more dots. The ``-case`` targets run it on
  the RTL and the routed netlist of 1.0, which read 0x0040 after 65,600.
* ``make eco-term-mutants`` plants five mutants of the hold term in copies of
  the patched RTL and runs ``test=counters``, the proof and the full count on
  each. Only the mutant that stops the counters entirely fails the bench run.
  counter_held stuck at 0, ~counter_held stuck at 1, and bit 15 or bit 0 left
  out of the reduction pass it and fail both the proof and the full count.
  ``make eco-term-mutants-case`` shows the check failing on a copy with the
  counters of 1.0.

Release 2.0
-----------

Release 2.0 scores with eight lanes and reads VERSION as 0x0D1D0200. Its RTL
and model are the patch ``x8/release_2_0.patch``, which ``make x8-source``
applies after the patch of 1.1 to a copy of the tree in build/x8/source, where
the model writes the copy's scripts. The bench is that of 1.1, unchanged. The
model counts eight lanes (SCORE_LANES), and five scripts of 1.1 differ only in
the VERSION they expect.

The sustained workload of 2.0 (``test=workload``) is one frame of 24 rows and
542 dots, with the row counts drawn from seed 2020:

    0 7 22 10 32 17 26 21 32 32 10 32 32 23 31 8 32 32 8 32 32 7 32 32

Each row is full with a chance of 0.4, sparse (6 to 12 dots) with 0.3, between
13 and 31 dots with 0.2 and nearly empty (0 to 3) with 0.1. The measure runs
from the first dot of row 4 to the first dot of row 20, 400 dots between two
full rows, so the egress delay of a row's first dot, which grows with the
row's count, is the same at both ends. The sparse rows 10, 15 and 18 are
followed by full rows right after them and two rows on, inside the window.
A row is drawn again when relaxation, whose window holds three rows, would
hold scoring even with full rows after it (a row's slot frees a dot a cycle
from 14 cycles after its last dot is accepted, and 32 cycles are kept for
write-backs that wait on ingest writes), and the frame is drawn again unless
it has three places of each sparse-then-full kind, a nearly empty row and a
window of at least 12 rows. 509 of the 542 dots take their true label, and the
labels, beats, counters and dot latencies are checked as in the other runs.
The eleven runs take about 9 s together in Verilator.

.. list-table:: Sustained workload on the eight-lane RTL
   :header-rows: 1

   * - RTL
     - Cycles per scored dot
     - Run
   * - 2.0 (five row buffers)
     - 1.992
     - sign-off bench of 2.0, ``make x8-rate``
   * - 2.0 with the builder of 1.x
     - 2.185
     - ``make x8-rate-case``, which must fail

``make_cases.py --workload-seed N --out DIR`` draws another frame under the
same rules, and ``make x8-rate-frames`` runs the frames of seeds 1 to 12.
With the builder of 1.x all the idle cycles in the window are waits on the
builder, at rows 7, 10, 15 and 18. With the builder of 2.0 one wait of 6
cycles is left, at row 18, where the band is full and the next full row closes
late.

``make r31-rate-rows`` runs frames drawn under rules on their row counts, the
frames of light rows beside a full row, and the frames of the full row before
two empty rows, on the RTL of 3.1 and of 1.1 with the bench of each
(``make r30-rate-rows`` runs them on the RTL of 3.0). The placements of the
dots are those of the specification (Release 2.0). The probe
``tb/rate_probe.sv`` instantiates the bench and prints each dot accepted at
scoring, each cycle held for a row credit, the write-backs, the builder's
loads, the dots taken at the store input, the macro of each dot that the store
places, and the first beat of each row at dot_out. ``scripts/rate_rows.py``
times the window from row 4 to row 28 at scoring and at dot_out. It fails when
a frame cannot be run or its bench run fails, and when the macros that the
store takes for a placement drawn against the rule of 2.3 and 3.1 are not
those of the rule, never on a rate. Its figures are in the specification
(Release 2.0) and come from run rate_rows_balance.

Release 2.1
-----------

Release 2.1 reads VERSION as 0x0D1D0201 and is otherwise the function of 2.0.
Its patch ``x8/release_2_1.patch`` is applied after those of 1.1 and 2.0 by
``make r21-source``, in build/r21/source. The model and the five scripts that
read VERSION change with it, and the bench is that of 1.x, unchanged. The RTL
of metal_revision is a plain assignment of its parameter, so no kit model
enters the simulation; synthesis reads its cell view with the eight tie cells,
and the equivalence checks compare that netlist with the RTL.

The layout of 2.1 adds three own checks, run by ``make r21-checks`` on the
routed layout beside those of 2.0:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input it must fail on
   * - ``check-spares``
     - count and kinds of every cluster, at most 3% of the cells of synthesis;
       every spare placed outside the keep-out and the macros' halos; every
       input tied to its cluster's tie cell, resets high, scan enable, scan and
       data inputs low; every output open; each spare flip-flop an
       sdfrtp_2, FIRM, on a leaf of the ungated core_clk tree; every flip-flop
       of the design within 250 um (Manhattan) of a cluster's centre
     - ``check-spares-case``: input A of the first spare NAND2 left floating
   * - ``check-revision``
     - eight conb_1 cells, each with one output used on a net of its own, giving
       the revision of the RTL package; one group beside the gates they feed;
       the register test reading VERSION against the model on the RTL and on
       the routed netlist
     - none of its own; the RTL package, the cases and the netlist are read
       separately, so a revision that differs in any one of them fails
   * - ``r21-digest``
     - the components of the routed layout (cells, masters, places,
       orientations, fill cells) against the digest committed at release
     - ``r21-digest-case``: one placed cell moved by one site

The scan and floorplan checks set flip-flops with the prefix ``spare_`` aside
and still fail on any other flip-flop off a chain.

Mutant survivor 103 (port-1 chip select of u_pattern_b0_hi held active) is
proved unobservable in functional mode by ``make prove-port1-select`` on the
RTL of 2.1 (formal/prove_port1_select.sh). The proof is a miter of the issue
unit and reset synchronizer, shared, and two copies of bank 0 high's wrapper,
lane 4 and the merge, one with the mutant, with an abstract macro that returns
a free word at every read. It shows by k-induction (depth 10) that results,
latencies, port-0 data and the port-1 words and candidates that lane 4 takes
are equal in both copies, from any input sequence after a core reset. A cover
task reaches a result of lane 4 after an extra read of the mutant. The proof
takes about 30 s, and ``make prove-port1-select-case`` must fail, on a copy
whose issue unit selects port 1 for the first batch of a dot only.

Release 2.2
-----------

Release 2.2 holds the claim of a dot's second candidate to CONF_MIN and reads
VERSION as 0x0D1D0202. Its patch ``eco/release_2_2.patch`` is applied after
those of 1.1, 2.0 and 2.1 by ``make r22-source``, in build/r22/source. The
model changes in the one rule, and a refused claim counts as an event of its
own. The testbench is unchanged. A new generated run, second_claims, has in
each of 16 frames, one for every CONF_MIN from 0 to 15, an owner dot that
claims ID A and a dot whose best candidate is A, whose second candidate B is
supported and free, and whose conf1 lies at, below and above 2 x CONF_MIN:

.. list-table::
   :header-rows: 1

   * - CONF_MIN
     - conf1
     - Outcome
   * - 0
     - 1
     - B claimed
   * - 1
     - 1, 2, 3
     - B claimed
   * - 2 to 7
     - 2 x CONF_MIN - 1; 2 x CONF_MIN and 2 x CONF_MIN + 1
     - refused, the dot unlabelled; B claimed
   * - 8 to 15
     - 15
     - refused

The run passes on the RTL of 2.2 and fails on that of 2.1 with the same cases
(``make r22-claims-rtl``, ``make r22-claims-rtl-21``, both in CI), and likewise
on the routed netlists of 2.2 and 2.1 (``make r22-claims``, ``make
r22-claims-21``). Seven earlier runs change with the model: store, core_reset,
reg_reset and counters for VERSION, stalls, frames and claims because some
second claims are now refused, and registers for both.

Every own check of 2.2 reads the ECO's result, never its start. Beside the
checks of 2.1, the layout of 2.2 has these:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input it must fail on
   * - ``r22-start``
     - the components and the metal of every layer of the routed 2.1 that the
       ECO starts from, against ``x8/release_2_1.digest`` and
       ``x8/release_2_1.metal``
     - ``r22-start-case``: one met4 segment moved by a track
   * - ``check-spares-map``
     - the used spares are exactly those of the committed spare map
       ``eco/release_2_2_spares.tsv``, each pin on the net and tie that the map
       names, with master, place and orientation as listed; every free spare
       as in 2.1
     - ``check-spares-map-case``: one used spare left out of the map
   * - ``check-revision``
     - the tie cells give 0x02 and VERSION reads 0x0D1D0202 on the RTL and the
       routed netlist
     - ``check-revision-case`` with bit 1, and again with bit 0, re-strapped
   * - ``r22-digest``
     - the components of 2.2 against the digest of 2.1 (base layers)
     - as ``r21-digest-case``
   * - ``r22-masks``
     - li1, via3, met4, via4 and met5 of the stream of 2.2 equal those of 2.1
       (per-layer XOR)
     - a copy of the stream with a rectangle added on li1 and on met4
   * - ``check_floorplan.tcl`` at the routed stage
     - outline, keep-out free of cells and of met1 to met4 shapes (each wire
       shape tested), utilization, macros, supply pins, SRAM input drivers and
       pin sides on the routed layout; the scan chains are left to the scan
       check of the routed netlist
     - ``r22-floorplan-case``: a met2 wire added in the keep-out

The fold of clock gate clones before the routed proof has its own bad input
since 2.2: ``make r21-fold-case`` moves the enable of one clone to the enable of
another gate, and the fold must refuse it.

Release 3.0
-----------

Release 3.0 is the RTL of 2.2 with VERSION 0x0D1D0300 and metal revision 0x00.
Its patch ``x8/release_3_0.patch`` is applied after those of 1.1, 2.0, 2.1 and
2.2 by ``make r30-source``, in build/r30/source, and ``make r30-sources`` lists
its RTL files in compile order. The testbench is unchanged. The runs of 2.2
are run on its RTL and routed netlist, with second_claims extended by three
frames in which CONF_MIN is written without a commit, so that the shadow value
differs from the active one, first lower and then higher (run with the active
value at 15, then 2 twice).

The claim term has mutants of its own, each a sed edit of a copy of the RTL,
and each must fail second_claims on the RTL (``make r30-claim-mutants``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Killed by
   * - term_dropped
     - take_second without the CONF_MIN term
     - the refused cases at CONF_MIN 2 to 15
   * - greater
     - ``>=`` made ``>``
     - conf1 = 2 x CONF_MIN and 2 x CONF_MIN + 1
   * - low_bits
     - ``max(1, conf1[2:0])`` in place of ``max(1, conf1 >> 1)``
     - the refused cases
   * - quarter
     - ``max(1, conf1 >> 2)``
     - the claimed cases
   * - no_floor
     - ``conf1 >> 1`` without the floor of 1
     - conf1 = 1 at CONF_MIN = 1, one case only
   * - shadow_min
     - the shadow CONF_MIN compared in place of the active one
     - the three frames with a pending write; the cases of 2.2 alone let it
       survive, since every frame of them follows a commit

The check fails on the RTL of 2.1 with the cases of 3.0, whose unchanged copy
already fails second_claims (``make r30-claim-mutants-case``). The unhalved
conf1 is not a mutant of its own: pass 1 already clears every confidence below
CONF_MIN, so it behaves as term_dropped.

The own checks of 3.0 are those of 2.1, read from the layout of 3.0:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input it must fail on
   * - ``check-floorplan``
     - the outline that the flow fixes, utilization at the floorplan within a
       point of 60%, the keep-out as the fuse bank's box at the south-east
       corner, free of cells and of met1 to met4, the macros in their columns
       and gaps, pins on their edges and in the order of the abstract of 1.0,
       supply pins, and the nine chains
     - ``check-floorplan-case``: a macro moved into the keep-out, the die a
       site wider, a floorplan with one macro taken out (utilization off its
       target), and one whose keep-out is the east half of the south quarter
   * - ``r30-pins``
     - the abstract's signal pins keep the name, direction, layer, shape size
       and edge of 1.0, in the same order along every edge
     - ``r30-pins-case``: dot_in_valid moved to the far end of the west edge
   * - ``check-spares``, ``check-revision``
     - every flip-flop within 250 um of a cluster, the kinds and ties of 2.1,
       and revision 0x00 from the tie cells with VERSION 0x0D1D0300 on the RTL
       and the routed netlist
     - as for 2.1
   * - ``r30-digest``, ``r30-metal``
     - components and metal of every layer against the digests committed at
       release, for later metal-only changes
     - ``r30-digest-case`` (a cell moved by a site), ``r30-metal-case`` (a
       met4 segment moved by a track)
   * - ``r30-rate``, ``check-latency``, ``r30-claims``
     - the workload at 2.0 cycles a dot or less and scoring latency 8 on the
       RTL and routed netlist, and second_claims on both
     - as for 2.0 and 2.2

Releases 2.3 and 3.1
--------------------

Releases 2.3 and 3.1 are 2.2 and 3.0 with the store's macro balance
(specification, Releases 2.3 and 3.1). Their RTL is that of 2.2 with
``x8/store_balance.patch`` and VERSION 0x0D1D0203 or 0x0D1D0301, built by
``make r23-source`` and ``make r31-source``. The patch also changes the bench
and the model's cases, in three ways:

* ``test=store`` ends with two frames whose dots all lie in the columns that
  the store of 2.0 to 3.0 puts in macro 0 (``c[0] = r[1]``), at x = c x 1,024
  + 64 to 959 and one disparity of 800 to 2,000 a row (12.4), with dot_in
  valid in every cycle and dot_out_ready high: rows of 24 to 32 dots with rows
  4 and 28 of one count, then 32-dot rows, which fill every such column. The
  bench fails a frame whose window from the first beat of row 4 to the first
  beat of row 28 at dot_out takes more than 2 cycles for each dot of rows 4 to
  27. The store of 2.3 and 3.1 reads 1.986 on both frames. The RTL of 3.1
  with the store of 3.0 in its place reads 2.111 on the first, so the run
  fails there and on nothing else (``make r31-parity-case``), and 1.990 on the
  second.
* A MEASURE word of a script may carry a rate limit, and a script may hold
  several. The scripts of the other runs are unchanged.
* The runs stay twelve, the most that sign-off takes, so the frames join
  ``test=store`` rather than a run of their own.

``make macro-balance`` searches every order of placements of one row under
the rule of 2.3 and 3.1 and holds every row of 1 to 42 dots to at most
(2n + 1) / 3 in one macro; ``make macro-balance-case`` sees it fail on the
rule of 2.0 to 3.0. ``make r31-rate-rows-case`` sees the rate measurement fail
on the RTL of 3.0, whose store takes other macros than the rule for the frames
of the placement pairs last.

The own checks of 2.3 are those of 2.1 and the claim rule of 2.2
(``make r23-checks``, ``r23-claims`` and the targets of ``signoff-2.3``), read
from the layout of 2.3, and those of 3.1 are those of 3.0, read from the
layout of 3.1, each against its own digests.

Known weaknesses
----------------

* The bench does not see when the core itself acknowledged an access, so it
  takes an acknowledge within three reg_clk cycles of core_rst_n falling as one
  whose write may be either cleared or carried out again. The DISP_MAX case at
  17 cycles in the core_reset run expects the repeated write, which is what the
  RTL does. A design with other crossing latencies could clear the write there
  and still meet the interface document, and would fail that case.
* The store and core_reset cases that catch mutants rest on cycle timing, so a
  change of RTL latency can take their effect away without failing them. The
  read held through a core reset, for one, drops cfg_req 12 reg_clk cycles
  after the release, and a slower repeat of the read would fall after it.
* Release 2.0 meets its rate with about 3 cycles to spare in the window of
  the workload: with no wait at all it would read about 1.99. On 12 other
  frames drawn under the same rules from seeds 1 to 12 (``make
  x8-rate-frames``), 10 read between 1.934 and 1.995 cycles a dot and 2 read
  2.014 (seed 5) and 2.037 (seed 10), from rows that close late while the band
  is full. The goal is met on the workload's own frame. The rate on other
  frames, and how it follows the row counts and the placement of the dots in
  the store, is in the specification (Release 2.0).
* The workload of 2.0 leaves out, by its drawing rule, every sequence in which
  relaxation's three-row window holds scoring, such as a full row followed by
  two empty rows, and its dots are spread along each row as in the spread
  placement of the specification (Release 2.0). The rule rests on a timing
  estimate of relaxation (14 cycles, and a margin of 32 cycles for
  write-backs), which the write-backs of a 32-dot row exceed when its dots
  and those of the rows that ingest writes meanwhile fall in one macro. What
  such frames cost is in the specification (Release 2.0).
* The rule that 2.3 and 3.1 keep one dot every 2 cycles on rows of 24 to 32
  dots whatever the placement rests on the balance bound, which is searched
  over every order of one row's placements, and on the frames of the named
  placements, the hardest of which fill about two thirds of every row into one
  macro. It is not proved over every frame. The cycles lost beside light rows
  are likewise read from named placements, not bounded.
* The balance bound is searched on the rule as the specification gives it.
  That the RTL's store follows the rule is held by the probe's check on the
  frames of five placements and by the rate, not proved.
* The parity frames of test=store are timed at dot_out, where the window ends
  move by about 3 cycles for each dot that rows 4 and 28 differ by and egress
  adds a few cycles either way. The seed of the frames was chosen from nine
  that all failed on the store of 3.0 (2.011 to 2.111): on the store of 2.3 and
  3.1 it reads 1.986, and two others read exactly 2.000, which the limit
  passes.
* No bench run checks the acknowledge bounds of the register port, a reg reset
  held for a single reg_clk cycle, reg_clk stopped between accesses, or the
  dot from which a rewritten window fence applies (interface, Register port,
  Ports and Requests that meet). A change of the RTL that broke one of them
  would pass the bench.
* The proof of survivor 103 covers functional mode only. With test_mode high
  every chip select is off and the capture gates stay open, so lane 4 takes
  what the macro last read, which differs under the mutant; the specification
  leaves scoring in test mode open, and no bench run scores while test_mode is
  high. The proof leaves relaxation, egress and the ports out (relaxation reads
  result_data only with result_valid, by reading its RTL), and that the
  mutated net reaches lane 4 alone rests on reading the top level.
* The bad input of the proof of survivor 109 (store_takes_early) fails only in
  the induction step, with no trace from reset, so it shows that the proof can
  fail but not a real counterexample.
* test=counters (release 1.1) places its beat in the clear's cycle by a fixed
  distance from the rise of cfg_req, 8 falling core_clk edges: two reg_clk
  edges in cfg_port, two synchronizer stages and access_valid, at 12.5 and
  50 ns with reg_clk 17.3 ns late. From the ports a clear that counts its own
  cycle's event looks like a clear one cycle earlier, so the run rests on that
  latency. The beats one cycle either side make a change of it fail the run
  rather than pass unseen.
* The full count of release 1.1 drives COUNT_RANGE alone. The other five
  counters rest on the proof, which takes cfg_regs alone and so does not check
  how their event pulses are wired at the top, and on test=counters, which
  clears COUNT_DOTS_OUT only. Neither the full count nor a bench run resets a
  domain while a counter is held.
* On the RTL of 1.0 the proof fails in the induction step, not with a trace
  from reset, because 65,535 events are beyond a bounded search.
* cfg_rdata is not checked while cfg_ack is low, where the interface leaves it
  undefined.
* The dot latency figures rest on the model's placement of each dot in a
  cell. A design that placed two dots of the workload in each other's cells
  would fail on the beats first, so the figures are only read on a passing
  run.
* The proof of survivor 109 names registers of the RTL, so a change to the
  units it covers needs its invariants reviewed. A renamed register stops the
  proof with an error rather than letting it pass. It covers functional mode
  only, with scan_en low.
