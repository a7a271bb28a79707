Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and errors, mode changes, and the budgets. Each row
gives the failing case, its severity, the fix now in the specification (or why
there is none), and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=store`` and so on) and are described in the
verification document (Dot-ID decoder verification).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Store read ports over-subscribed. A builder that reads the four
       neighbours, the dot itself and the egress copy from the store puts, for
       a dot at (5, 20) with neighbours in columns 19 and 21 of rows 4 and 6,
       all four neighbour reads on one macro's port 1: 4 cycles per dot
       against 2.
     - high
     - The builder reads each row once into sorted row buffers in flip-flops,
       so the store sees four accesses per dot. Macro = column[0] xor row[1],
       and from 2.3 and 3.1 on also a bit of each column pair that spreads
       every row over both macros. Port 0 reads when it has no write. The
       schedule for the worst cases is in the specification (Dot store,
       Access schedule, and Releases 2.3 and 3.1, Macro balance).
     - ``test=store`` (every neighbour of one parity, a dense row after a
       sparse one, and in 2.3 and 3.1 two frames in the columns of one parity
       held to 2 cycles a dot at dot_out, which fail on the store of 3.0);
       ``test=workload`` (score_cycles_per_dot); ``make macro-balance``;
       ``make r31-rate-rows`` (specification, Release 2.0)
   * - R2
     - Direct-mapped band loses dots. Two dots at x = 203 and 215 fall in one
       column and the second overwrites the first unseen; about a fifth of a
       full random row is lost.
     - high
     - Collision placement within two columns with the true x kept. Dots with
       no cell, late dots and dots out of range are dropped and counted. Only
       the first 32 dots of a row are scored; later ones leave unlabelled and
       are counted.
     - ``test=store`` (two and three dots in one column, a row of 40 dots,
       late and out-of-range dots, counters against the model)
   * - R3
     - An output handshake whose ready only feeds a flip-flop learns of a
       transfer a cycle late and loses or repeats a beat, or runs at half
       rate.
     - high
     - Outputs leave flip-flops. Each ready input drives the load enables of
       its interface's registers. Ready ports carry the other direction's
       budget in the locked limits.
     - ``test=stalls`` (random dot_out_ready, order, count and no duplicate);
       port budgets in the sign-off timing
   * - R4
     - A frame end carried on a dot that the binner drops (the last dot out of
       range) never closes the rows, so the claim bitmap is never cleared and
       the next frame reads its IDs as owned.
     - high
     - The frame end is a token of its own through the binner. It closes all
       rows, the bitmap is cleared after the last row, and the frame end always
       leaves on dot_out, on the last dot or on a marker beat.
     - ``test=frames`` (last dot out of range, empty frame, back-to-back
       frames)
   * - R5
     - Reset of one domain in mid-handshake. A reg reset that clears address
       and data after the core saw the request makes the core write 0 to word
       0. A core reset that clears the read data while the reg side samples it
       returns garbage.
     - high
     - Holding registers without reset. The core completes every request
       that its synchronizer has seen. Each reset alone has a defined outcome
       (interface document, Resets).
     - ``test=core_reset``, ``test=reg_reset`` (each reset alone in
       mid-traffic and mid-access, and an access in the first cycle after it)
   * - R6
     - A one-port claim bitmap. Dot B with candidates (12, 37) right after dot
       A claimed 37 sees 37 free through a one-ID bypass, so 37 gets two
       owners, or each conflict costs a cycle and relaxation falls behind. A
       clear at frame end could erase the new frame's first claim.
     - high
     - Two read ports read both IDs every cycle. The bypass compares both of
       the next dot's IDs with the ID being written. Pass 2 holds for two
       cycles around the clear.
     - ``test=claims`` (back-to-back dots sharing first and second
       candidates, a frame boundary mid-claim)
   * - R7
     - A row window of 3,000 flip-flops is too small. Three rows of 32 dots at
       about 40 bits need 3,840, so scoring and relaxation could not overlap
       and the rate halves.
     - medium
     - The window is sized from its fields (three rows of 32 dots) and passes 1
       and 2 run on consecutive rows.
     - first synthesis (flip-flops per unit in the run record);
       ``test=workload``
   * - R8
     - Lane counts from 5 to 7, and 4 with separate merges, miss the bound.
       Lanes are wired to bank ports, so a bank with one lane reads four entries
       in four cycles (edge 10, 4 cycles per dot).
     - medium
     - Supported values are 4 and 8. At 4 the two merges are one stage
       (edge 9). The first synthesis counts both and takes the one nearer
       38,000 cells.
     - FIGURE score_latency at the chosen value on RTL and netlist; cell
       counts in the first synthesis record
   * - R9
     - The window start had no data. score_issue holds no projector x, and
       reading the table first costs a cycle of every port (3 cycles per dot,
       result at edge 11).
     - medium
     - Window start from a fence table that the pattern writes load, computed
       before the dot is accepted.
     - ``test=claims`` (candidates at window edges, a row crowded to one
       side)
   * - R10
     - Shared address drivers across a bank's halves. About 540 um and two pins
       per net give 80 to 95 fF, and no cell then meets the 0.04 ns pin
       transition.
     - medium
     - One final driver for each macro pin within about 20 um. The pins are
       listed as macro pins with a reason.
     - placed and routed timing: electrical check on every SRAM input pin

Lesser points taken into the specification: coefficient shadows applied at
frame boundaries; table writes while running flagged in STATUS; no read and
write of one store address in a cycle; capture flip-flops at the store macros
as at the pattern macros (both are in the ``sram_256x32`` wrapper); test_mode
raised in one bench run so that its mutants can be caught (``test=test_mode``);
utilization defined by the project's own script beside the sign-off command's
whole-core figure; the read-data capture budget includes the uncertainty; the
48-bit output layout with no constant bit; frames kept apart in the band.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Zero fences hide valid projector dots. A row of 12 projector dots has
       slot 2 at 100 px and slot 8 at 340 px; the unused slots are written as
       zero. For a camera dot whose lowest candidate is at 90 px, an 8-bit
       fence from slot 16 of zero lies below 90, slots 16 to 31 are read, and
       the match in slot 2 is lost. A core reset that clears the fence table
       while the SRAMs keep the table does the same to every row.
     - high
     - Fences come from slots 7 and 15 at 16 bits, and an invalid slot loads
       0xFFFF. The fence table is outside the core reset and is not written
       during it.
     - ``test=claims``, ``test=core_reset``
   * - S2
     - The window can miss a candidate although the disparity range spans nine
       dots. With dots 20 px apart (slot 7 at 240, slot 8 at 260, slot 16 at
       420) and the range 250 to 425, an 8-bit fence of slot 8 (256) is not
       below 250, the window starts at 0 and slot 16 is never scored. With
       slot 7 at 260, slot 8 at 270 and a lower limit of 258, the window starts
       at 8 and slot 7 is lost.
     - high
     - The window starts at 8 or 16 only when the lower limit is above the
       full 16-bit x of slot 7 or slot 15.
     - ``test=claims``; model unit test of both examples
   * - S3
     - An asynchronous core reset writes a wrong pattern entry. A table write
       about to enter the SRAM control registers when core_rst_n falls just
       before an edge can capture an active write with some address bits from
       the cleared arbitration.
     - high
     - The core reset is synchronized on assertion too. It first drives the
       SRAM chip selects inactive as a timed input and resets the other core
       flip-flops one cycle later.
     - ``test=core_reset`` (reset in mid-access, table read back); recovery
       and removal in the sign-off timing. Zero-delay simulation cannot show
       the original fault, so the fix rests on the structure and the timing.
   * - S4
     - No rule closed a row. With rows 5 and 6 interleaved, a row 5 dot that
       arrives after the builder read row 5 is stored but never scored, or is
       dropped if the row has retired, depending on back-pressure.
     - high
     - Row r closes when a dot of row r + 3 or the frame end is taken. The
       builder reads only closed rows, and later dots of a closed row are
       dropped and counted as late.
     - ``test=frames``, ``test=stalls`` (the same frames under random
       back-pressure give the model's output)
   * - S5
     - Collision placement does not keep a row in x order. Dots at 650, 690
       and 670 px in column 10 take cells 10, 11 and 12, and the builder then
       takes 690 as the right neighbour of a dot at 660 in the next row.
     - medium
     - The builder inserts each dot by its true x into a sorted row buffer,
       and neighbour searches in the builder and in relaxation use that order.
     - ``test=store``
   * - S6
     - A frame boundary between coefficient writes applies a mixed transform.
       Three of six coefficients are written when a frame ends, and the next
       frame uses three new and three old values.
     - high
     - Shadows take effect only at a frame boundary after CONTROL.commit is
       set, and a coefficient or threshold write clears a pending commit.
     - ``test=registers``

Findings of the specification work
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The throughput goal had no margin. With the rectifier at exactly one dot
       every 2 cycles and scoring at exactly one every 2 cycles, a single bubble
       per row anywhere in the front end (32 dots, 64 cycles) gives 2.03 cycles
       per dot, so 16.25 against the bound of 16.
     - medium
     - The rectifier uses four multipliers and takes a dot every cycle, so the
       band fills during a frame and the front end never sets the rate. The builder
       has four row buffers, so it loads row r + 2 while it emits row r.
     - ``test=workload`` (FIGURE score_cycles_per_dot)
   * - D2
     - A builder with three row buffers must load row r + 2 after it has
       emitted row r, which stalls scoring for 16 to 32 cycles a row.
     - medium
     - Four row buffers (D1).
     - ``test=workload``
   * - D3
     - A frame whose dots wait for band space could deadlock if rows closed
       only when a dot is stored: the waiting dot is the one that closes the
       row whose retirement frees its slot.
     - high
     - Rows close on the dot that the store takes in input order, before it
       waits for its slot, and the builder loads a row only once it is inside
       the band.
     - ``test=stalls``, ``test=frames``

Findings of the layout runs
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The register block opened every clock gate while its reset was low.
       The core reset is asserted asynchronously, so it could change the
       gates' latch inputs at any time, at 2,060 endpoints.
     - medium
     - The reset is out of every gate enable. The gated registers take their
       reset asynchronously, and the testbench pulses each reset twice at
       power-on so that simulation sees a falling edge.
     - sign-off crossings and gatesim (run record RTL freeze)
   * - L2
     - The placer filled the gaps between macros from the channels, and the
       middle channel carried the traffic between the west and east strips
       in half the height above the south row. Global routing overflowed by
       up to 1,153 tracks at the gaps' mouths.
     - low
     - A soft blockage covers each whole gap, and the middle channel takes
       60% of that height. The overflow was 53 tracks, and detailed routing
       was clean (row C3 takes it to zero).
     - runs mouths_rtl, gap_blockage and rtl_freeze (run record RTL freeze)

Closure findings
----------------

A read-through of the documents, constraints, flow scripts, sign-off
configuration and run records after RTL freeze, with no flow run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The flow solved the outline again from every new netlist, so an ECO,
       a repair setting or a new tool version could move the die by a few
       sites, and with it the macros, pins, keep-out and the supply feed
       points listed at x = 3,190.10 um, while the chip's copy of the
       footprint stayed as it was.
     - high
     - The flow takes the frozen die and core as set figures. The solver
       stays as ``make outline``, which prints its outline beside the frozen
       one (equal for the release netlist). The floorplan check fails on any
       other die or core.
     - ``make check-floorplan``, and ``make check-floorplan-case`` with the
       die a site wider (run record Release 1.0)
   * - C2
     - The locked limits hold the outline as a goal on die_area_um2 (at most
       6,361,000 um2), which the project's copy lacked, so the lock check
       failed.
     - medium
     - The locked limits are copied into signoff/.
     - sign-off lock and goals (release run)
   * - C3
     - Global route ended 53 tracks over, worst at 110% in the builder's
       cluster at (1,076, 359) um, where an ECO would land and reroute
       incrementally.
     - medium
     - met4 straps every 54.28 um, since a strap with its via stacks took a
       third of the vertical tracks of the gcells it crossed; a setup margin
       of 1.3 ns in repair; 10% adjustment on met3 and met4; every net routed
       again after the repairs. Global route ends at zero overflow.
     - runs overflow_1 to overflow_10 (run record Global-route overflow),
       release run
   * - C4
     - The routed netlist, the one handed over, had no complete proof
       against the RTL; sign-off's rtl check rests on random cycles for 248 of
       41,334 compare points.
     - medium
     - ``make signoff`` proves the routed netlist equal to the RTL with the
       project's equivalence check and fails when the proof fails or gives no
       answer.
     - ``make equiv-routed`` (release run), ``make equiv-routed-case`` with
       one AND gate made an OR
   * - C5
     - Mutant survivor 109 (relaxation, ~lookup_clear stuck at 1) rested on
       reasoning and a simulation monitor only.
     - low
     - No stimulus can show it. A k-induction proof on a copy of the units
       from the store to the egress, with the mutation in, shows that pass 2
       never issues in the cycle kept for the bitmap clear. The design is
       unchanged.
     - ``make prove-lookup-clear``, and ``make prove-lookup-clear-case``,
       which fails (run record Mutants)
   * - C6
     - No release sign-off from a clean checkout had been run. The first
       release build, of commit c1bcb48, then failed the floorplan check of
       CI on its placed layout: the closure changes had moved the logic
       beside the dot store, and the legalizer pushed two SRAM pin buffers
       so that their pins' drivers stood 20.7 and 22.5 um off, over the
       20 um of the plan.
     - medium
     - The SRAM pin buffers are fixed on the free site nearest to their spot
       (at most 11.4 um from their pins since). ``make signoff`` from a clean
       checkout with an empty build/ and 8 threads, with the sign-off command
       under --release, on the commit with that fix.
     - release run (run record Release 1.0)

Hand-off findings
-----------------

A read-through of the hand-off target, its scripts and the integration notes,
with no flow run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The abstract blocked every layer over the whole outline, so the chip
       could not place or route its fuse bank in the keep-out. The block's
       density fill also covered about three quarters of the keep-out on met1
       to met4.
     - high
     - The abstract blocks li1, met1 to met4, their vias and pwell as the
       outline less the keep-out; met5 and nwell stay whole. The fill step
       leaves met1 to met4 fill out of the keep-out. The footprint and the
       corner's coordinates are in the integration notes.
     - ``make views`` stops if anything of the block lies on those layers in
       the keep-out; ``make check-floorplan``; sign-off drc with density
   * - H2
     - The hand-off SDC sourced the sign-off command's helper by an absolute
       path and called at_mean_arrival, so a chip's timing session stopped at
       the source line. The shift mode was not delivered.
     - high
     - Plain SDC for func and shift, generated from the constraints, with each
       port delay a number against the clock port, L and its basis stated,
       every exception with its reason.
     - ``make views``; the generator stops on any command it does not know
       or a name that matches nothing; ``make check-handoff`` reads the func
       file
   * - H3
     - The timing views and the abstract were never read back.
     - medium
     - ``make check-handoff`` reads the technology LEF, the abstract and both
       views into one session of a top, compares pins and arcs, and compares
       each interface's slack with sign-off within 80 ps. The check first
       failed on the views by up to 0.44 ns: the insertion delay in the plain
       constraints left out the clock port's driving cell, and the views
       rested on the layout tool's extraction, which differs from sign-off's.
       Both are fixed; the 24 comparisons agree within 9 ps on the release
       views.
     - ``make check-handoff`` in ``make handoff`` (release run, Hand-off
       read-back), ``make check-handoff-case`` (pin moved, arc removed)
   * - H4
     - The views lived only in build/, so nothing compared a new build with
       what the chip team holds.
     - medium
     - The abstract and both Liberty views are committed in handoff/ and
       listed under [[rebuilt]]; ``make signoff`` builds the views first.
     - sign-off rebuilt (release run)
   * - H5
     - The integration notes gave no measured latency, insertion delay, pin
       table or IR share.
     - medium
     - The notes give the scoring and dot latencies on RTL and netlists, the
       rate, L at each corner, the pins by edge, the footprint, the supply
       pins and IR drop, and the chains.
     - release run; integration notes

Release 1.1 findings
--------------------

A review of the plan for release 1.1, in which the event counters hold at 0xFFFF
and the change reaches the routed layout of release 1.0 as a functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Saturation takes 65,536 events, at least 65,536 core cycles of dot
       traffic, while the bench holds at most 65,536 script words and all runs
       together must stay under 40 s, since gate simulation and mutants repeat
       them. A bench run cannot show the hold.
     - high
     - The bench gains the short run ``test=counters`` (VERSION, a clear met
       by a dot_out beat in its own cycle, a fresh count). The hold is proved
       on cfg_regs by k-induction, and an own check counts COUNT_RANGE past
       65,536 events on the patched RTL and the routed netlist of 1.1. Mutants
       of the new term that only a full count shows are listed with the check
       that catches them.
     - ``test=counters``; ``make eco-prove`` and ``eco-prove-case``;
       ``make eco-saturation-rtl``, ``eco-saturation-routed`` and their
       ``-case`` targets on 1.0 (run record Release 1.1 ECO)
   * - E2
     - Goals set from the patch alone fail: the router moves neighbouring
       wires and clock trunks on a routed database, and rerouted nets may need
       diodes.
     - high
     - Only the nets whose pins changed lose their wires, but the router may
       move others. The goals on cells_added, cells_removed and
       nets_rerouted allow for repair buffers, fill cells and moved
       neighbours, with the reason written beside them in the sign-off
       configuration of 1.1, and were set before the ECO stage of the release
       run.
     - sign-off frozen and goals of 1.1 (run record Release 1.1 ECO)
   * - E3
     - Copying the fan-in cones of the registers' D pins misses the change:
       the counters' D logic is unchanged, only their clock gates' enables
       change, so the counters would still wrap and equiv would fail.
     - medium
     - The roots are the D, reset and set pins of the flip-flops, the enable
       pins of the clock gates, the macros' inputs and the output ports. The
       change shows at the six gate enables and at hold_read_data[0] (VERSION
       bit 0). A cone lands on a scan flip-flop's functional pins only, never
       on SCD or SCE.
     - sign-off equiv and rtl of 1.1; ``make eco-equiv-routed``;
       ``make eco-saturation-routed``
   * - E4
     - One hand-off folder for all releases: building the views of 1.1 would
       overwrite those of 1.0, and the rebuilt check of 1.0 would read them.
     - medium
     - Release 1.1 builds under build/flow/release_1_1 and
       build/handoff_1_1, and commits its views in handoff/1.1, with its own
       [[rebuilt]] list. ``make signoff`` signs off both releases.
     - release run of both configurations from one clean checkout (run record
       Release 1.1)

Release 2.0 findings
--------------------

A review of the plan for release 2.0, the eight-lane grade laid out anew in
the footprint of 1.x, by reading the plan, the specification, the RTL of the
builder, issue and merge, the floorplan and the run records of 1.x.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Nine equal chains of about 1,600 flip-flops would put some 1,500
       core_clk flip-flops on the chain of reg_clk (87 flip-flops in 1.x), so
       that chain would cross domains and go untimed in shift.
     - high
     - The stitch keeps one chain per domain: eight core_clk chains of about
       1,790 flip-flops and the reg_clk chain of 1.x, on the same scan ports.
     - scan shift through every chain on the routed netlist of 2.0
       (``make x8-checks``); sign-off crossings and structure of 2.0
   * - X2
     - The footprint leaves no channel height to give, the south port-1
       lanes land in the south-west region that the builder already crowds,
       and the only eight-lane trial on record overflowed by 1,343 tracks.
     - high
     - The first layout step is an eight-lane trial to global route in the
       footprint, judged on overflow and the congestion map against 1.x, and
       each further floorplan is chosen from the map. Trial 1 (the floorplan
       of 1.x) ended the flow's global route 2 tracks over, with free tracks
       on every edge; trial 2 (regions for the port-1 lanes) ended 23 over
       with 5% more wire and was dropped. The layout of 2.0 keeps the
       floorplan of 1.x with the pins of 1.0. Each port-1 dout ends in its
       capture flip-flops beside the pins, and the placer puts the lanes'
       logic in the middle channel beside the merge, not in the north and
       south channels as planned.
     - run records Eight-lane trial 1 and trial 2; sign-off routing,
       placement and goals of 2.0
   * - X3
     - The builder emits a dot every 2 cycles, the eight-lane scoring rate,
       and loads row r + 2 only while row r is emitted, so a full row two rows
       after a sparse one idles scoring. A workload of full rows hides it.
     - high
     - The builder of 2.0 holds a fifth row buffer and loads rows back to
       back, and the sustained workload has rows of mixed density with full
       rows after sparse ones, so that the rate includes the row loads.
     - sign-off goal bench_score_cycles_per_dot of 2.0 (1.992);
       ``make x8-rate``, and ``make x8-rate-case``, in which the builder of
       1.x scores a dot every 2.185 cycles on the same workload

Release 2.1 findings
--------------------

A review of the plan for release 2.1, the eight-lane grade laid out again with
spare cells and a metal revision, by reading the plan, the specification, the
floorplan and integration notes, the scan and floorplan checks, the layout
hooks and the sign-off notes on ECOs and spares.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - About 40 clusters cannot put every flip-flop within 200 um. A 200 um
       diamond covers 0.08 mm2 of some 3.36 mm2 of standard-cell area, and the
       channels' heights waste most of each diamond, so about 70 are needed.
       The west strip was left out, and a flip-flop at (20, 782) um is 199 um
       from both neighbouring regions.
     - high
     - The grid is worked out from each channel's height, the west strip
       included, with a reach of 250 um. The layout of 2.1 needed 73 clusters
       (2.8% of the cells of synthesis), eight of them in the gaps between
       macros, where repair put flip-flops that a grid of the channels alone
       left 286 to 366 um from a cluster.
     - spare check on the routed layout of 2.1, reach of every flip-flop,
       count and kinds (``make r21-checks``)
   * - M2
     - Spare flip-flops of a kind without scan (dfrtp) fail the floorplan and
       scan checks, and a fix that uses one leaves a register that no chain
       reaches and no metal change can make scannable.
     - high
     - Spare flip-flops are sdfrtp_2 with scan enable and scan input tied low,
       under the prefix ``spare_``. The scan and floorplan checks set that
       prefix aside and still fail on any other flip-flop off a chain. A fix
       stitches a used spare into a chain in metal.
     - floorplan and scan checks of 2.1, scan shift through every chain
       (``make r21-checks``); spare check
   * - M3
     - dont_touch on a spare flip-flop stops the tree builder, while the plan
       wants the spare flip-flops as balanced sinks. Clusters legalised right
       after stitching miss the tie cell's padding, and a tie cell beside some
       cells breaks a DRC rule.
     - medium
     - dont_touch on spare gates, tie cells and tie nets only; spare
       flip-flops FIRM and free; the tie cells' padding is set before the
       clusters are legalised. The routed check confirms each spare
       flip-flop's master, place, tied pins and leaf clock net.
     - clock-tree stage of 2.1; sign-off drc of 2.1; spare check
   * - M4
     - Nothing ties a rebuilt 2.1 to the layout handed over. After a tool
       change, make rebuilds 2.1 with cells moved, a later metal-only ECO's
       base-layer check compares against that rebuild and passes, and its
       metal no longer fits the base masks made from the release.
     - medium
     - A digest of the released layout's components (cells, masters, places,
       orientations and fill cells) is committed in
       ``x8/release_2_1.digest``, and ``make r21-digest`` compares every
       rebuild with it. A later ECO of 2.1 starts from ``make r21-digest``.
     - ``make r21-digest`` in ``make signoff``, and ``make r21-digest-case``,
       which fails on a copy of the layout with one cell moved by one site

Release 2.2 findings
--------------------

A review of the plan for release 2.2, the second-candidate claim held to
CONF_MIN as a metal-only ECO on the routed layout of 2.1, by reading the plan,
the release record of 2.1, the spare grid and the sign-off notes on frozen
layers and ECOs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The digest of 2.1 holds only components. A rebuild at another thread
       count or tool version places identically but routes differently,
       passes the digest, and the frozen check compares 2.2 with that
       rebuild, so the new met1 to met3 masks of 2.2 no longer meet the
       released met4 and vias that it keeps.
     - high
     - A digest of the metal of 2.1, layer by layer from li1 up (wires, vias
       and fill of 3,621,088 shapes), is committed in
       ``x8/release_2_1.metal`` before the ECO, from a rebuild of the release
       at 8 threads whose component digest matches. The ECO starts only after
       ``make r22-start`` has compared both digests.
     - ``make r22-start`` before every ECO, ``make r21-metal``, and ``make
       r22-start-case``, which refuses a start with one met4 segment moved by
       a track
   * - N2
     - A tap loads a fixed driver. The registers of relaxation are mostly
       sdfxtp_1, which reach the 0.75 ns slew limit at about 51 fF, and a
       200 um tap adds some 20 to 45 fF, with no resize or new buffer allowed.
     - high
     - Every tapped or cut net is listed before mapping with its driver, load
       and slew at ss from the sign-off of 2.1 and the wire that a tap to each
       of the three nearest clusters adds. The decide registers that the patch
       taps are sdfxtp_2, the cut net is driven by an inverter, and the
       confidence_min registers are tapped only by the cluster 57 to 69 um
       away. The patch was judged on its global routes first; a first mapping
       with repeaters 280 um apart and a multiplexer chain failed there
       (159% of the slew limit, -1.289 ns of setup), the second passed.
     - tapped-net table and global-route judgement in the ECO record
       (``make r22-judge``); sign-off electrical, setup and hold of 2.2
   * - N3
     - Borderline. The known ECO recipes destroy and reroute every net whose
       pins change, so long tapped nets first routed on met4 lose their met4
       and via3 shapes, and a frozen list of layers written ahead fails.
     - medium
     - Nets that only gain a pin keep their wires, and the router adds the
       branch; only nets that lose a pin are routed again. The patch routes on
       met1 to met3, set from its global route, and the one tap whose net ran
       on met4 (the buffered confidence_min[3]) was moved to the register
       output. The frozen check holds via3, met4, via4 and met5.
     - per-net and per-layer comparison in the ECO record (``make r22-layers``);
       sign-off frozen; mask comparison of the streams (``make r22-masks``)


Release 3.0 findings
--------------------

A review of the plan for release 3.0, the function of 2.2 laid out again in an
outline from 60% starting utilization, by reading the plan, the floorplan
document, the trial, release and clock-tree records of 2.x and the macro
script, over ordinary operation, limits and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The outline is sized by cell area, but wiring limits it. Signals on
       met1 to met4 must fit outside the macros, halos and keep-out, an area
       that falls by about a third at 60%, while the wire falls only by the
       linear scale; 2.0 and 2.1 already ended global route 7 to 11 tracks
       over, and the width for crossing a macro row falls from about 780 to
       about 450 um.
     - high
     - Trial floorplans at 60% chosen from 2.0's congestion map, each changing
       one named lever, judged by overflow, map, wire and placed timing. Of
       thirteen, the first twelve did not route (721 to 443,217 tracks over).
       The strips beside the macro rows, 47 and 88 um wide at first, were the
       limit once the density was raised, and bringing the bank pairs 80 um
       apart in place of 100 widened both; with two causes of faults in its
       detailed route removed, that floorplan routes clean at 60%.
     - run record Release 3.0 trial floorplans (t1 to t15); sign-off routing,
       drc and goals of 3.0 (die 5,125,790 um2 against at most 5,150,000)
   * - A2
     - The height that 3.0 gives up is where relaxation and the claim bitmap
       stood in 2.x. About 12,600 cells move into the middle channel beside
       the store, 2.0's tightest gcell, and lengthen the clock trunk.
     - high
     - Trials 1 and 2 gave relaxation, the claim bitmap and egress a region of
       0.3 mm2 beside the store and south-west of it; a region doubled the
       wire of the first placement and overflowed by 286,000 tracks and more,
       so the layout of 3.0 has none. With the placement density at 0.55 the
       claim bitmap stands beside the store in the middle channel, and the
       channel beside the store is not among the hot spots of the maps.
     - run record Release 3.0 trial floorplans (t1, t2, t7, t15 and their
       maps); placed timing at ss in the same record
   * - A3
     - "The same rule" shrinks the keep-out with the outline, to about 1,408
       by 440 um, and a chip that takes 3.0 in place of 2.2 would overlap met1
       to met4 with its fuse bank.
     - high
     - The keep-out keeps the box of 1.x, 1,594.82 by 497.76 um, at the
       south-east corner (15.5% of the new outline), and the outline is
       solved with it.
     - floorplan check of 3.0 with the box, and its bad input with the box of
       the old rule (``check-floorplan-case`` in ``make r30-checks``); the
       views' keep-out query; sign-off of 3.0
   * - A4
     - The two clock goals conflict: evening out the routed tree of 2.1 took
       the skew from 0.378 to 0.277 ns and L from 3.500 to 3.772 ns, and the
       record names placement as the cause.
     - medium
     - Three attempts: relaxation held near the root by a region (no route),
       the tree builder's settings (a slew aim of 0.12 ns took L from 4.487
       to 3.704 ns on one placement), and more clock gate clones and a tighter
       routed evening (skew 0.291 ns at L = 4.218 ns). The layout of 3.0, whose
       placement moved once more when the revision cells were held in one row,
       has L = 4.328 ns and a skew of 0.350 ns; both miss 2.2 and are listed.
     - run record Clock tree of release 3.0; sign-off clocks of 3.0
