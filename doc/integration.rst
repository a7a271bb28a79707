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
