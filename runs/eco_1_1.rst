Release 1.1 ECO
===============

Release 1.1 makes the six event counters hold at 0xFFFF and reads VERSION as
0x0D1D0101. The RTL change is three lines of cfg_regs and one of dot_id_pkg:
each counter's clock gate enable gains "not all ones" on the event term, so no
flip-flop is added, renamed or moved. It reaches the signed-off layout of
release 1.0 as a functional ECO (``make eco``, flow/eco.tcl), which starts
from the routed database before metal fill and hands its result to the fill,
final report and stream stages of 1.0.

The patch
---------

The patched RTL is synthesized with the settings of 1.0 (``make eco-synth``).
``eco/cones.py`` then simulates that netlist and the routed netlist of 1.0 on
8,192 random patterns of their shared leaves (register, clock gate and macro
outputs, input ports), in blocks with more ones or more zeros than even, and
compares 17,407 roots: the D, reset and set pins of every flip-flop, the
enable of every clock gate, the macro inputs and the output ports but
scan_out. Seven roots differ, as the RTL change predicts:

::

    roots compared: 17407
    roots changed: 7
      u_cfg_bridge.hold_read_data[0]$_DFF_P_/D: 13 cells
      u_cfg_regs.g_counter[0].u_gate.u_cell/GATE: 13 cells
      u_cfg_regs.g_counter[1].u_gate.u_cell/GATE: 7 cells
      u_cfg_regs.g_counter[2].u_gate.u_cell/GATE: 10 cells
      u_cfg_regs.g_counter[3].u_gate.u_cell/GATE: 7 cells
      u_cfg_regs.g_counter[4].u_gate.u_cell/GATE: 10 cells
      u_cfg_regs.g_counter[5].u_gate.u_cell/GATE: 6 cells
    cells in the patch: 66
    leaves: 143, 58 of them nets of the old netlist
    nets of the old netlist matched over all leaf values: 60, on samples alone: 0, refused: 2

Each new cone stops where one of its nets has the same function as a net of
the layout, so the write decode, address decode and read multiplexer terms of
1.0 are reused and only the terms that change are copied: 19 nand4 and 4
o41ai gates for the all-ones detection, and the bit-0 read multiplexer that
carries VERSION's new bit. A reused pair is compared over every value of its
leaves (at most 20); two pairs that the samples had matched were refused there.

The ECO stage
-------------

flow/eco.tcl copies the 66 cells in and reconnects the seven roots, which are
functional pins only (D and GATE), never SCD or SCE. It then removes the 32
cells of the old cones that drive nothing any more, takes out the fill,
places each new cell at the cell that it drives and legalizes them with every
other cell locked. The new cones load some nets of 1.0 that lie far from the
roots, so the changed nets are routed globally and repair runs on those routes
with every cell of the start under dont_touch: it adds buffers and sizes new
cells, but no old cell changes its master. Fill that no new cell overlaps is
put back under its own name, the gaps get new fill, and only the nets whose
pins changed lose their wires and are routed again.

::

    eco: 66 cells added at 7 roots
    eco: 32 cells of dead logic removed
    eco: 80 cells added by repair          (74 buffers on 60 nets, 6 hold buffers)
    eco: 206 fill cells dropped under new cells, 372469 put back
    eco: 319 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco: antenna round 1, 0 nets over the rule

Goals and frozen figures
------------------------

Figures of the release run of commit 62a245c (run record Release 1.1), equal
to those of the trial sign-off of the same layout.

The goals of the sign-off configuration of 1.1 were written after the first
trial of the ECO stage (below) and before the corrected stage ran: at most 300
cells added (the patch of 63 to 70 cells and the repair of the nets it loads),
250 removed (the old cones) and 1,500 nets with new wires (about 300 nets that
change pins, and the neighbours that the router may move). [frozen] keeps
ports, pins, pin order, outline, clock tree and placement against the signed-off
DEF of 1.0, with the 32 removed cells listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells_added
     - at most 300
     - 146
   * - cells_removed
     - at most 250
     - 32
   * - cells_resized
     -
     - 0
   * - cells_moved
     -
     - 0
   * - nets_rerouted
     - at most 1,500
     - 437
   * - ports, pins, pin_order, outline, clock_tree, placement
     - no change but the 32 listed
     - no change but the 32 listed

Fill cells count in none of the figures. 437 nets have new wires where 319
lost theirs: the router moved the wires of 118 neighbours, clock nets among
them, which moved the insertion delay of core_clk by 5 ps at ss_100C_1v60.

What failed on the way
----------------------

The stage took five trials before the one above. Each ran in a development
build; the figures are from their logs and from a trial sign-off.

* Cones compared by structure. The two synthesized netlists were hashed cone
  by cone, with drive strengths left out. 7,950 roots differed, because
  synthesis of the whole design maps much of the unchanged logic anew. The
  comparison became the simulation above.
* Whole cones copied. The seven roots' cones from the new netlist held 140
  cells, of which most rebuilt decode and multiplexer terms that 1.0 already
  has. Reusing nets of equal value took the patch to 63 cells.
* Antenna repair with a margin. ``repair_antennas -ratio_margin 30`` after the
  incremental global route of 197 nets found 677 violations and put jumpers on
  677 nets of 1.0, all of which passed the rule without the margin. Antennas
  are now checked on the detailed routes and repaired only where the rule is
  broken; none were.
* No repair. The global-route estimate gave setup -0.248 ns at ss_100C_1v60,
  against +1.536 ns for 1.0, on the register read path from
  u_cfg_port.hold_address to u_cfg_bridge.hold_read_data[8] (a max-delay
  crossing that had +3.08 ns). The new cones had loaded the address decode
  nets of 1.0, whose drivers were sized for their old loads: _29913_ (nor2_1)
  drove 95 fF with a 2.7 ns slew. Repair with every old cell under dont_touch
  brought setup back to +1.533 ns.
* Nets reused by name. That layout failed its trial sign-off, and
  ``make check-latency`` on its routed netlist failed the same way:

  ::

      FAIL  gatesim      11 of 22 items passed
              fail final/test=workload,cases=: ... read of 011 gave 00008d2e, expected 00000000
      FAIL  equiv        5 of 6 items passed
              fail registers: 17 of 13560 registers' next states differ from the synthesised netlist:
                   u_cfg_bridge.hold_read_data[0], u_cfg_regs.counter[16], ...
      FAIL  electrical   17 of 19 items passed
              fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew26503/A 0.9118 ns (at most 0.75)
      FAIL  frozen       5 of 7 items passed
              fail placement: 32 changes: _29152_ (removed), _29801_ (removed), ...
              fail listed: 1 frozen.except names that match no change: FILLER_*

  COUNT_LATE counted every cycle. The patch had been taken from the two
  synthesized netlists and named each reused net by its gate in the netlist
  of 1.0, but repair in the layout had rebuilt some of those gates under the
  same names, so a name could lead to another function. The patch now
  compares the patched netlist with the routed netlist of 1.0 itself, and
  reuses a net only after an exhaustive comparison (two pairs refused). The
  slew miss was a repair buffer at the end of a long net, which the
  placement estimate had taken for 20% under the limit; repair now runs on
  the global routes. The configuration now lists the 32 removed cells under
  except, and fill cells turned out not to count.

The routed netlist of the corrected stage is proved equal to the patched RTL
(``make eco-equiv-routed``: EQUIVALENT, with scan_en held at 0), and its
workload gives the latencies of 1.0 (score latency 9, dot latency 345 to
1,217 cycles).

Before and after
----------------

Sign-off's figures of the release run of commit 62a245c; IR drop and power
rest on the SRAMs' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, ss_100C_1v60
     - +1.634 ns
     - +1.637 ns
   * - Hold slack, ff_n40C_1v95
     - +0.051 ns
     - +0.050 ns
   * - Static IR drop, VDD (estimate)
     - 0.52% (9.39 mV)
     - 0.52% (9.39 mV)
   * - Power (estimate)
     - 131.87 mW
     - 131.89 mW
   * - Cell area
     - 695,765 um2
     - 696,495 um2

Run time
--------

In the release build the ECO path took 97 s up to the routed database: 3 s
for the patched copy, 66 s for synthesis, 10 s for the cone comparison and
18 s for the ECO stage. Rebuilding 1.0 up to its routed database took 255 s,
of which 172 s were floorplan, placement, clock tree and routing. Both then
run the same fill, final report and stream stages (75 and 85 s) and views
(76 and 85 s).

