Clock tree of release 3.0
=========================

Release 3.0 must have a core_clk tree no worse than that of 2.2 (skew 0.277 ns
and mean insertion delay L 3.772 ns at ss, release run Release 2.2) and aims
at 1.1's L of 3.343 ns. Skew is the latest register clock pin less the
earliest and L their mean, both as sign-off's clocks check gives them. Every
figure below is sign-off's clocks check (``signoff run --only clocks``, or the
whole sign-off for the layout of 3.0) on a routed layout of the floorplan of
3.0, built at four threads in a copy of the tree with one setting changed,
unless named. The sinks that set the figures come from
``scripts/clock_sinks.tcl`` on the same layout with sign-off's parasitics at
ss; its times stand about 0.19 ns above sign-off's, since it reads the
flow's constraints, but its spread and order agree.

Reading of the first layout
---------------------------

With the tree settings of 2.1 the layout of 3.0 had L = 4.487 ns and a skew of
0.323 ns at ss (1.651 ns at ff), 0.7 ns later than 2.2. Its registers were
balanced to within 0.34 ns, so the whole tree was late, not one branch. The
tree builder gave paths of 15 to 20 cells, against 15 to 17 in 2.1, and
routed stages of 0.35 to 0.39 ns where a buffer drove 0.16 pF.

The cause is the placement. Relaxation's best-disparity banks (``g_bank``,
1,152 flip-flops), which the merge writes, and part of its arrival and held
registers, 1,299 flip-flops in all, stood in the south-west corner under the
south row (x = 322 to 571 um, y = 266 to 522 um), 1,300 um from the rest of
relaxation, beside the builder, merge and issue unit, which also stood south
of the middle channel. The clock enters on the north edge at x = 1,432 um, so
its trunk crossed both macro rows to reach them, and the builder balanced
every other branch to that one.

Attempts
--------

.. list-table:: core_clk tree of 3.0, sign-off's clocks check
   :header-rows: 1

   * - Run
     - Change against the first layout
     - Skew, ss
     - L, ss
     - L, ff
   * - 2.2 (release run Release 2.2)
     - 
     - 0.277 ns
     - 3.772 ns
     - 1.402 ns
   * - first layout of 3.0
     - tree settings of 2.1
     - 0.323 ns
     - 4.487 ns
     - 1.651 ns
   * - t16, t17
     - relaxation's flip-flops held in the middle channel by a region, from
       bank 1 or from the west end
     - global route failed, 265,000 and more tracks over
     -
     -
   * - c1
     - sink clusters of 40 within 100 um
     - 0.358 ns
     - 4.748 ns
     - 1.719 ns
   * - c2
     - c1 with tree cells at most 300 um apart
     - 0.492 ns
     - 4.980 ns
     - 1.748 ns
   * - c3
     - no non-default rule on the tree
     - 0.375 ns
     - 4.576 ns
     - 1.655 ns
   * - c4
     - clock gates cloned when their registers span over 250 um, not 400
     - 0.361 ns
     - 3.931 ns
     - 1.451 ns
   * - c5
     - slew aim of 0.12 ns at the registers (release 3.0)
     - 0.373 ns
     - 3.704 ns
     - 1.344 ns
   * - c6
     - c5 with c4's clones
     - 0.525 ns
     - 3.935 ns
     - 1.434 ns
   * - c7
     - c5 with a tree skew bound of 0.15 ns
     - 0.372 ns
     - 5.004 ns
     - 1.812 ns
   * - c8
     - c5 with the routed tree evened out to 0.15 ns in place of 0.2 ns
     - 0.291 ns
     - 4.218 ns
     - 1.492 ns
   * - release 3.0
     - c5 with the revision cells held in one row (8 threads, whole sign-off)
     - 0.350 ns
     - 4.328 ns
     - 1.606 ns
   * - d1
     - release 3.0 with the libraries' slew aim
     - 0.492 ns
     - 4.704 ns
     - 1.729 ns

The first attempt followed the plan: keep relaxation near the tree's root, as
1.0 had it. A region that held relaxation's flip-flops in the middle channel,
from bank 1 east (t16) or along the whole channel (t17), left the global route
265,000 to 272,000 tracks over, like every region of the trial floorplans
(run record Release 3.0 trial floorplans), so no tree was built on it.

The second attempt changed the tree builder's settings. Only a sharper slew
aim helped: at 0.12 ns (c5) the builder drove shorter wires with each cell,
and L fell to 3.704 ns, below 2.2's; larger or farther clusters (c1, c2) and
trees without the wider clock wires (c3) came later. The third attempt cloned
clock gates over 250 um (c4, L 3.931 ns), which with the sharper aim (c6) put
the skew up to 0.525 ns.

The routed tree is evened out by the router's own step to 0.2 ns by its
estimate, as in 2.1. On c5 that step undid its own round, which made the skew
worse, and the tree stayed as built. Evened to 0.15 ns (c8) it kept two rounds
and brought the skew to 0.291 ns, but it delays every early branch to meet the
late ones and L rose by 0.514 ns. Each change moves the placement of the tree
and the routes by more than its own effect, as the trial floorplans did.

Result
------

Release 3.0 takes the slew aim of c5. Its layout differs from that of c5 in one
step: on c5 the revision check failed, because legalisation had spread the
eight metal revision cells over 40 um, and they are now held as one row in the
nearest stretch free of fixed cells after the global placement. That moved the
placement around them and the tree with it, and the layout of 3.0 has
L = 4.328 ns at ss and 1.606 ns at ff and a skew of 0.350 ns (sign-off of the
development build; the release run release_3_0 gave the same figures). Both miss "no worse
than 2.2" (3.772 ns and 0.277 ns), and L misses 1.1's aim of 3.343 ns; they
stay open with these figures. The tree of the same layout with the libraries'
slew aim is run d1: L = 4.704 ns and a skew of 0.492 ns, so the aim of
0.12 ns helps on this placement too, by 0.376 ns of L and 0.142 ns of skew.

The tree's lateness comes from the placement, as the reading above found: the
part of relaxation that the merge writes stands in the south-west corner, and
every register is balanced to it. The settings of the tree builder move L by
up to 1.3 ns between runs of one floorplan (c5 to c7), with no setting better
in every run, so they are no cure. What is left untried is a placement that
keeps relaxation's front end beside the rest of it without a region, for
example by moving the merge's result registers next to relaxation in the RTL.

In c5 the earliest registers were spare flip-flops (spare_37, spare_06,
spare_05) and a few store registers, and the latest the store's occupancy
bitmaps, the builder and relaxation. The spread is broad, not a few outliers:
the latest 0.1 ns held 1,161 registers and the earliest 0.1 ns 332, so a delay
cell on a handful of early sinks cannot bring the skew to 0.277 ns.
