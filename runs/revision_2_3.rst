Revision cells of 2.3
=====================

``make signoff`` from a clean checkout of commit f9aa2ed (8 threads, one
invocation of all four releases, 2 h 24 min) exited 2. Sign-off passed at
every level (SIGNOFF PASS for dot_id_decoder with 31 checks,
dot_id_decoder-release_1_1 with 32, and the 2.3 and 3.1 configurations with
31 each), and every own check passed but one, check-revision of 2.3::

    ok: eight tie cells give revision 0x03, bit 0 to 7 from HI HI LO LO LO LO LO LO
    FAIL: the group stands 386.6 um from the centre of its loads, more than 100 um
    make[5]: *** [Makefile:520: check-revision] Error 1

Cause
-----

The flow of 2.1 sets the eight tie cells at the centre of their loads after
the first global placement and holds them FIRM. In 2.3 the read multiplexer
gates of VERSION then move in the global placement that follows, from
(925.7, 1,040.1) um to (545.3, 1,048.6) um, and the eight tie nets ran some
380 um west along the middle channel (``revision_before.png``). Setting the
cells again ahead of legalisation, as 3.0 does, moved the placement of 2.3
and failed the slew limit (run r23_revision in runs/release_2_3_3_1.rst).

Fix
---

The route hook of 2.3 (``flow/revision_routed.tcl`` in
``x8/release_2_3.patch``) now moves the cells on the routed layout, before
the routed clock step and the repair on the routed extraction. Each cell goes
into the free stretch of row nearest the centre of its loads with a site free
on both sides, no other cell moves, and the eight tie nets alone are routed
again::

    [INFO GRT-0752] Incremental routing of 8 nets left an overflow of 5. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
    [INFO DRT-0199]   Number of violations = 0.
    metal revision: 8 tie cells in 9.7 by 16.3 um at 545.8 1049.9 um, loads at 545.3 1048.6 um

The first pass of that detailed route left one met1 short, which its second
pass cleared. ``revision_after.png`` shows the group and its nets, and
``routed_23.png`` the routed layout.

Figures
-------

Before: the release run of 2.3 at commit 973ae14 (runs/release_2_3_3_1.rst).
After: ``make signoff-2.3 SIGNOFF_FLAGS=--record`` in the development build
of commit e925ccf, with the views, digests and record then committed as
6eb483d (SIGNOFF PASS, 30 checks, exit 0 with every own check passing). Power
and IR drop rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Revision group, distance from its loads
     - 386.6 um (check fails)
     - 9.7 by 16.3 um, 1.9 um
   * - Setup slack, func, ss; hold, ff
     - +0.454, +0.102 ns
     - +0.322, +0.100 ns
   * - Setup slack, shift, ss
     - +17.057 ns
     - +17.023 ns
   * - Skew and L of core_clk, ss
     - 0.352, 4.819 ns
     - 0.337, 4.844 ns
   * - Port skew
     - 0.111 ns
     - 0.120 ns
   * - Placed cells, cell area
     - 72,500; 841,993 um2
     - 72,499; 841,779 um2
   * - Wire length
     - 5.51 m
     - 5.50 m
   * - Flow's global route overflow
     - 29 tracks on 29 edges
     - the same route
   * - Power, IR drop (estimates)
     - 144.9 mW, 0.56%
     - 144.8 mW, 0.55%
   * - DRC, LVS
     - 0, 0
     - 0, 0

The global route and everything before it are unchanged. The routed repair
that follows the move came to other choices, which cost 0.132 ns of setup
slack on the worst path and left the other figures within 2%. The abstract is
unchanged, and the Liberty views, digests and record of 2.3 were written
again. 3.1 is untouched.

One invocation
--------------

``make signoff`` from a clean checkout of commit 6eb483d (8 threads, 2 h 35
min) exited 0. Sign-off gave SIGNOFF PASS for dot_id_decoder (31 checks),
dot_id_decoder-release_1_1 (32), and the 2.3 and 3.1 configurations (31
each), every record check passing (21 of 21 for 2.3 and for 3.1). The layout
of 2.3 equalled its new component and metal digests, its revision group stood
1.9 um from its loads again, and every own check of the four releases passed
with every bad input failing as it must. Not run: 2.3 under --release.
