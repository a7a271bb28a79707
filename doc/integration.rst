Dot-ID decoder integration notes
================================

The decoder is delivered as a hard block, ``dot_id_decoder``. ``make views``
writes its abstract, Liberty timing views and constraints from the routed
layout, and ``make handoff`` adds the stream, the netlist and the parasitics,
all in build/handoff. The abstract and the Liberty views are also committed in
handoff/, and every sign-off checks that they equal the views just built.
``make handoff-update`` copies new views there.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - dot_id_decoder.lef
     - abstract, committed
   * - dot_id_decoder_ss_100C_1v60.lib, dot_id_decoder_ff_n40C_1v95.lib
     - timing views of the slow and fast corners, each written with only its
       corner loaded, committed
   * - dot_id_decoder_func.sdc, dot_id_decoder_shift.sdc
     - constraints of each mode in plain SDC, port delays against the clock
       ports
   * - 6_final.gds, 6_final.v, 6_final.spef
     - stream, netlist and parasitics of the routed layout

Boot sequence
-------------

1. Hold core_rst_n and reg_rst_n low with both clocks running for at least four
   cycles of each clock, then release them in either order.
2. With CONTROL.enable at 0, load the pattern table through the register port
   (words 0x800 to 0xFFF). Each row's projector dots go into slots 0 to 31
   sorted by x, unused slots written with the valid bit clear. The window
   fences are loaded by the writes of slots 7 and 15.
3. Write the coefficients and thresholds, then write CONTROL with commit = 1.
   The values take effect at the next frame boundary.
4. Write CONTROL.enable = 1. dot_in_ready then rises.

A core reset alone keeps the pattern table, so after it only steps 3 and 4 are
needed. The table may be rewritten while the decoder runs, at the cost of
STATUS.table_write_live and of dots of that frame seeing either entry.

Clocks and timing
-----------------

core_clk and reg_clk are asynchronous. The block's port budgets count from the
mean clock arrival at its port registers, so the chip-level clock tree should
deliver core_clk to the block's clock pin with the insertion delay given in
the Liberty views. The budgets of the block are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - dot_in_* (input), dot_in_ready (output)
     - west
     - 5.0 ns of the 12.5 ns core_clk period
   * - dot_out_* (output), dot_out_ready (input)
     - east, north of the keep-out
     - 5.6 ns of the core_clk period
   * - cfg_* (inputs and outputs)
     - north
     - 20 ns of the 50 ns reg_clk period
   * - scan_en, test_mode, scan_in, scan_out
     - south, west half
     - shift mode only, 40 ns

Test
----

test_mode bypasses both reset synchronizers and holds every SRAM chip select
inactive. scan_en shifts eight chains on core_clk (scan_in[7:0] to
scan_out[7:0]) and one on reg_clk (scan_in[8] to scan_out[8]). Both clocks run
at 25 MHz in shift mode. The chains are stitched by placement, so their lengths
are given in the hand-off record of the run that built the views.

Physical
--------

Signals use met1 to met4. The block's power grid uses met4 and met5, and its
supply pins are the met5 strap ends on the west and east edges. The static
IR-drop limit of the specification (3% per rail) is shared between the block and
the chip grid above it, since the drops add: the block's own share is measured
with its supply pins held at the nominal voltage, and the chip grid must keep
its own drop to what is left.

Footprint
---------

The outline is a rectangle of 3,190.10 by 1,993.76 um with its origin at the
south-west corner. Its south-east corner, the east half of the south quarter,
is kept out for the chip's fuse bank:

The south-east corner of the outline, the east half of its south quarter, is
kept free of cells, macros and routing on met1 to met4 for the chip's fuse
bank. met5 power straps cross it. Signals use met1 to met4; the block's power
grid uses met4 and met5, and its supply pins are the met5 strap ends on the
west and east edges. The static IR-drop limit of the specification (3% per
rail) is shared between the block and the chip grid above it, since the drops
add: the block's own share is measured with its supply pins held at the
nominal voltage, and the chip grid must keep its own drop to what is left.

Reading the views back
----------------------

``make check-handoff`` reads the views of ``build/handoff`` the way a top
will. The kit's technology LEF and the abstract, both Liberty views as the
corners ss_100C_1v60 and ff_n40C_1v95 of one OpenSTA session, and a generated
top that holds one instance of the block, with every port tied to a top port
of the same name, are read together. The hand-off constraints are applied at
the top with the clocks propagated, and the ports get the driver
(sky130_fd_sc_hd__buf_4) and the load (10 fF) of the block's own constraints,
so that both sides are timed alike. The check compares:

* every pin of the abstract (name, layer, edge and position of each shape)
  with the routed layout, and the abstract's size with the die,
* the timing arcs of the two Liberty views with each other, because the timer
  takes a cell's arcs from the view read first, and an arc missing from the
  other view would go unseen,
* the worst setup and hold slack of each interface at each corner with the
  block's own figure for the same interface and corner, taken from the
  per-endpoint slacks of the sign-off's func timing runs.

A port that the sign-off times and the top does not is a failure, and so is a
missing view, layout or sign-off file or a line of them that can't be read.
``make check-handoff-case`` shows the check failing on an abstract with
dot_in_valid's pin moved 10 um north and on a slow view without dot_in_valid's
setup arc.

The block was signed off with its port delays counted from a reference
register near the mean clock arrival. Its late arrival enters the -max delays
and its early arrival the -min delays, which with the 5% derates is the mean
arrival R times 1.05 or 0.95. The hand-off constraints carry plain numbers,
with the slow corner's mean arrival L_slow in -max and the fast corner's
L_fast in -min. The top's slack is therefore expected to be the block's plus
this offset:

.. list-table::
   :header-rows: 1

   * - Keep-out corner
     - x (um)
     - y (um)
   * - South-west
     - 1,595.28
     - 0.00
   * - North-east
     - 3,190.10
     - 497.76

Inside the keep-out the block has no cells and no pins or wires on li1 and
met1 to met4. The abstract LEF blocks these layers, the vias between them
and pwell over the outline less the keep-out, as two rectangles for each
layer. The chip
may place its fuse bank there and route it on li1 and met1 to met4. met5 is
blocked over the whole outline, because the block's power straps and their
east supply pins cross the keep-out. nwell is blocked over the whole outline
too, because the wells of the cells along the keep-out's west edge reach
0.19 um into it, and the fuse bank's wells must keep their spacing from them.

The kit's technology LEF has no overlap layer, so a placer sees the block as
the whole rectangle. The fuse bank is placed by hand as a fixed instance
inside the keep-out, and its overlap with the block's rectangle is expected
there.

Note that the GDS of the signed-off layout still holds the block's density
fill inside the keep-out on met1 to met5, which must be taken out before the
fuse bank is routed (Dot-ID decoder README, Closed and open).

   * - Check
     - Inputs
     - Outputs
   * - setup
     - 1.05 R - L_slow
     - L_slow - 1.05 R
   * - hold
     - L_fast - 0.95 R
     - 0.95 R - L_fast

R is the reference register's arrival at the corner being timed. At the corner
whose L the numbers carry, the offset is the clock's on-chip variation at the
reference register (0.151 ns for core_clk at ss_100C_1v60). At the other
corner it also holds the spread of the insertion delay between the corners
(1.820 ns for core_clk in setup at ff_n40C_1v95). The difference between the
reference register and the mean (at most 4 ps) is in it too.

The tolerance is 80 ps. It covers what the model loses at the boundary, since
the offset takes the clock terms exactly. The wire of an output's port net is
inside the model's arc and is counted again at the top as the pin's
capacitance. The model is also written with an ideal slew at the clock pin,
where the block was timed with the driving buffer's. This loss was measured with a model written by
OpenSTA from the signed-off layout and its sign-off parasitics without derates
and read back the same way. It agreed with the block, timed without derates,
to within 80 ps at ss_100C_1v60 and 40 ps at ff_n40C_1v95. That measurement
was made in the build folder and is not part of the check.

Figures of run base
~~~~~~~~~~~~~~~~~~~

The check was run at commit 7a07720 on the layout and sign-off output of run
base and on the views that ``make handoff`` wrote for that layout, with the
Liberty views copied to their corner names. The generated hand-off constraints
did not exist yet, so a stand-in was written by hand from the port budgets and
the sign-off's mean arrivals (core_clk 3.013 and 1.137 ns, reg_clk 1.364 and
0.504 ns, slow and fast). The abstract's size and its 199 pins match the
routed layout, and both views hold the same 376 timing arcs. Of the 24 slack
comparisons, 13 pass and 11 fail:

.. csv-table:: Worst slack in ns, top against block
   :header: Interface, Check, Corner, Top, Block, Offset, Off by, Result

   dot_in inputs, setup, ss_100C_1v60, +4.419, +4.439, +0.151, -0.171, FAIL
   dot_in inputs, hold, ss_100C_1v60, -0.944, +0.591, -1.726, +0.190, FAIL
   dot_in inputs, setup, ff_n40C_1v95, +4.497, +6.322, -1.820, -0.006, ok
   dot_in inputs, hold, ff_n40C_1v95, +0.185, +0.121, +0.057, +0.007, ok
   dot_in_ready, setup, ss_100C_1v60, +4.736, +4.463, -0.151, +0.423, FAIL
   dot_in_ready, hold, ss_100C_1v60, +4.023, +2.171, +1.726, +0.126, FAIL
   dot_in_ready, setup, ff_n40C_1v95, +8.073, +6.215, +1.820, +0.039, ok
   dot_in_ready, hold, ff_n40C_1v95, +0.820, +0.722, -0.057, +0.155, FAIL
   dot_out outputs, setup, ss_100C_1v60, +4.429, +4.108, -0.151, +0.471, FAIL
   dot_out outputs, hold, ss_100C_1v60, +2.910, +1.179, +1.726, +0.005, ok
   dot_out outputs, setup, ff_n40C_1v95, +7.581, +5.731, +1.820, +0.030, ok
   dot_out outputs, hold, ff_n40C_1v95, +0.403, +0.366, -0.057, +0.093, FAIL
   dot_out_ready, setup, ss_100C_1v60, +2.608, +2.586, +0.151, -0.129, FAIL
   dot_out_ready, hold, ss_100C_1v60, -0.843, +0.705, -1.726, +0.178, FAIL
   dot_out_ready, setup, ff_n40C_1v95, +3.395, +5.243, -1.820, -0.029, ok
   dot_out_ready, hold, ff_n40C_1v95, +0.261, +0.195, +0.057, +0.010, ok
   cfg inputs, setup, ss_100C_1v60, +27.693, +27.592, +0.072, +0.029, ok
   cfg inputs, hold, ss_100C_1v60, -0.222, +0.571, -0.796, +0.003, ok
   cfg inputs, setup, ff_n40C_1v95, +28.175, +28.987, -0.835, +0.022, ok
   cfg inputs, hold, ff_n40C_1v95, +0.162, +0.140, +0.025, -0.003, ok
   cfg outputs, setup, ss_100C_1v60, +28.120, +28.025, -0.072, +0.167, FAIL
   cfg outputs, hold, ss_100C_1v60, +1.842, +0.947, +0.796, +0.100, FAIL
   cfg outputs, setup, ff_n40C_1v95, +29.934, +29.087, +0.835, +0.012, ok
   cfg outputs, hold, ff_n40C_1v95, +0.321, +0.281, -0.025, +0.065, ok

No port path starts or ends at an SRAM, so none of these figures rests on the
SRAMs' typical-only view.

At ss_100C_1v60 the views are off by 0.10 to 0.47 ns, optimistic on the
outputs and pessimistic on the dot_in and dot_out_ready inputs. The slow view
is written from the flow's one parasitics file and not from the sign-off's
slow-corner extraction. Timed with the flow's parasitics, the mean core_clk
arrival at ss_100C_1v60 is 2.695 ns, against 3.013 ns in sign-off. The early
and late groups of an output arc in the views also differ by a few ps only
(4.795 against 4.800 ns at the first point of dot_out_last), so the views do
not carry the sign-off's derates either. At ff_n40C_1v95 the hold of
dot_in_ready and of the dot_out outputs is optimistic by 0.155 and 0.093 ns.
The views must be written again from the sign-off's corner parasitics and with
the derates before the check can pass.

The hand-off constraints give one -min number for both corners, which carries
the fast corner's insertion delay. At ss_100C_1v60 the top therefore shows
hold slacks of -0.944 ns (dot_in inputs), -0.843 ns (dot_out_ready) and
-0.222 ns (cfg inputs) that the block does not have, as the offsets predict.
A top must take the hold of these ports from ff_n40C_1v95 only, or be given
numbers for each corner.

Both Liberty views name their library ``dot_id_decoder``. OpenSTA warns and
keeps each for its corner, but a tool that keys libraries by name may not.
The sign-off output keeps the worst path of each endpoint only, so an input
whose path ends at a register with a worse path from elsewhere is not in the
block's figure. In this run each interface's figure matched a search from its
ports.
