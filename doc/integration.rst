Dot-ID decoder integration notes
================================

The decoder is delivered as a hard block, ``dot_id_decoder``, of 3,190.10 by
1,993.76 um with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros inside. ``make
views`` writes its abstract, Liberty timing views and constraints from the
routed layout, and ``make handoff`` adds the stream, the netlist and the
parasitics, all in build/handoff, and then reads the views back into a top
(Reading the views back). The abstract and the Liberty views are also committed
in handoff/, and every sign-off checks that they equal the views just built.
``make handoff-update`` copies new views there.

Figures in these notes come from the release run (run record Release 1.0) unless
another run is named. Figures that rest on the SRAMs' typical-only timing
view are estimates.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - dot_id_decoder.lef
     - abstract, committed
   * - dot_id_decoder_ss_100C_1v60.lib, dot_id_decoder_ff_n40C_1v95.lib
     - timing views of the slow and fast corners, each written with only its
       corner loaded and from its own extraction, committed
   * - dot_id_decoder_func.sdc, dot_id_decoder_shift.sdc
     - constraints of each mode in plain SDC, port delays against the clock
       ports
   * - 6_final.gds, 6_final.v, 6_final.spef
     - stream, netlist and parasitics of the routed layout; the parasitics are
       the layout tool's single extraction, which differs from sign-off's by
       up to 0.11 ns on long port paths, while the views rest on the
       per-corner extraction that sign-off uses (open, see README)

Release 1.1
-----------

Release 1.1 is the layout of release 1.0 with a functional ECO: the six event
counters hold at 0xFFFF until a write clears them, and VERSION reads
0x0D1D0101 (Dot-ID decoder interface, Releases). Nothing else changes at the
ports or registers, and the boot sequence, latency, throughput and test are
those of 1.0. ``make eco-views`` writes the views of 1.1 into build/handoff_1_1
and ``make eco-handoff`` adds the stream, the netlist and the parasitics of
each corner, then reads the views back as below against the sign-off of 1.1.
The abstract and Liberty views of 1.1 are committed in handoff/1.1 (``make
eco-handoff-update``), beside those of 1.0 in handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - 1.1 against 1.0
   * - dot_id_decoder.lef
     - the same 199 pins with the same shapes, and the same obstructions; only
       the first line, which names the release, differs
   * - Liberty views
     - the same 376 arcs; the rerouted nets and the moved neighbouring wires
       shift table values by at most 27 ps at ss_100C_1v60 and 8 ps at
       ff_n40C_1v95, the most on the clock-to-output of scan_out[3] (the
       committed views of both releases compared table by table)
   * - plain constraints
     - the insertion delay L of core_clk is 3.343 ns at ss_100C_1v60 and
       1.237 ns at ff_n40C_1v95, 5 ps and 1 ps later than in 1.0, because the
       router moved clock wires beside the rerouted nets; the cells and sinks
       of the clock tree are those of 1.0
   * - dot_id_decoder_max.spef, dot_id_decoder_min.spef
     - parasitics of the routed layout at the two extremes of the kit's
       extraction rules, which the timing views and sign-off rest on; 1.0
       handed over the layout tool's single extraction (6_final.spef) instead
   * - 6_final.gds, 6_final.v
     - stream and netlist of the ECO layout

On the views of 1.1 the read-back check passes as on those of 1.0: the 199
pins match the layout, and the 24 slack comparisons agree with the sign-off
of 1.1 within 9 ps (run record Release 1.1, Hand-off read-back).

Release 2.0
-----------

Release 2.0 is the eight-lane grade: the function of 1.1, scored by eight
lanes, in a layout of its own with the footprint of 1.x. A chip takes one
grade or the other, and the floorplan of the chip does not change between
them. ``make x8-views`` writes its views into build/x8/work/handoff, ``make
x8-handoff`` adds the stream, the netlist and the parasitics of each corner and
reads the views back against the sign-off of 2.0, and the abstract and Liberty
views are committed in handoff/2.0 (``make x8-handoff-update``). Figures of
2.0 come from its sign-off record and its views (run record Release 2.0).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1
     - 2.0
   * - VERSION
     - 0x0D1D0101
     - 0x0D1D0200
   * - Scoring lanes, rate
     - 4, a dot every 4.000 cycles
     - 8, a dot every 1.992 cycles on the mixed-row workload (conditions in
       the specification, Release 2.0)
   * - Scoring latency (SCORE_LATENCY)
     - 9 cycles
     - 8 cycles
   * - dot_in to dot_out latency on the workload of each grade
     - 345 to 1,217 cycles
     - 159 to 500 cycles
   * - Power on the workload (estimate)
     - 131.9 mW
     - 139.5 mW
   * - Insertion delay L of core_clk, ss_100C_1v60 and ff_n40C_1v95
     - 3.343 ns and 1.237 ns
     - 4.003 ns and 1.488 ns
   * - Insertion delay L of reg_clk
     - 1.307 ns and 0.478 ns
     - 1.514 ns and 0.558 ns
   * - Abstract
     - 199 pins
     - the same 199 pins, shapes and positions as 1.0 (``make x8-pins``);
       the obstructions follow the layout of 2.0
   * - Ports, registers, budgets, clocks, modes, scan ports and chains
     - as 1.0
     - the same

The plain constraints of each grade carry that grade's insertion delays, so
a top reads the views and constraints of the grade that it takes. The workloads
of the two grades differ (full rows in 1.x, mixed rows in 2.0), so their dot
latencies are not a comparison of the same frame.

Release 2.1
-----------

Release 2.1 is the eight-lane grade laid out again so that a later functional
fix can be made in metal and vias alone. Its function, ports, registers,
budgets, footprint, pins and macro places are those of 2.0, and VERSION reads
0x0D1D0201. It replaces 2.0 for the eight-lane grade. ``make r21-views``
writes its views into build/r21/work/handoff, ``make r21-handoff`` adds the
stream, the netlist and the parasitics of each corner and reads the views back
against the sign-off of 2.1, and the abstract and Liberty views are committed
in handoff/2.1 (``make r21-handoff-update``). Figures of 2.1 come from its
sign-off in the release run (run record Release 2.1).

.. list-table::
   :header-rows: 1

   * - Item
     - 2.0
     - 2.1
   * - VERSION
     - 0x0D1D0200
     - 0x0D1D0201, bits 7:0 the metal revision
   * - Insertion delay L of core_clk, ss_100C_1v60 and ff_n40C_1v95
     - 4.003 ns and 1.488 ns
     - 3.772 ns and 1.402 ns
   * - Skew of core_clk at ss
     - 0.529 ns
     - 0.277 ns
   * - Insertion delay L of reg_clk
     - 1.514 ns and 0.558 ns
     - 1.173 ns and 0.431 ns
   * - Power on the workload (estimate)
     - 139.5 mW
     - 140.2 mW
   * - Abstract
     - the 199 pins of 1.0
     - the same 199 pins (``make r21-pins``)

Metal-only changes
~~~~~~~~~~~~~~~~~~

The base layers of 2.1 are every layer up to and including li1 (wells,
diffusion, poly, contacts and li1), since the cells' pins are drawn on li1. A
metal-only change may touch mcon, met1 to met4, their vias, and met5 only where
the power grid allows. It must start from the released layout:
``x8/release_2_1.digest`` holds a digest of the routed layout's components
(cells, masters, places, orientations and fill cells), and ``make
r21-digest`` fails on a rebuild that differs from it, so an ECO of 2.1 is run
only after that target passes.

Spare cells stand in 73 clusters, each of 17 cells named
``spare_NN_KIND_I`` with NN the cluster's number:

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Pins as released
   * - ``spare_NN_flop_0``, ``_1``
     - sky130_fd_sc_hd__sdfrtp_2
     - CLK on a leaf of the ungated core_clk tree, RESET_B high, D, SCD and
       SCE low, Q open
   * - ``spare_NN_nand2_0`` to ``_2``, ``spare_NN_nor2_0`` to ``_2``
     - sky130_fd_sc_hd__nand2_2, nor2_2
     - inputs low, output open
   * - ``spare_NN_inv_0``, ``_1``, ``spare_NN_buf_0``
     - sky130_fd_sc_hd__inv_2, buf_2
     - input low, output open
   * - ``spare_NN_mux2_0``, ``_1``, ``spare_NN_xor2_0``
     - sky130_fd_sc_hd__mux2_2, xor2_2
     - inputs low, output open
   * - ``spare_NN_a21oi_0``, ``spare_NN_o21ai_0``
     - sky130_fd_sc_hd__a21oi_2, o21ai_2
     - inputs low, output open
   * - ``spare_NN_tie``
     - sky130_fd_sc_hd__conb_1
     - LO on net ``spare_NN_low``, HI on ``spare_NN_high``

Every flip-flop of the design lies within 250 um of a cluster's centre. A
fix that uses a spare gate cuts its inputs from the tie net and wires them to
the logic. A fix that uses a spare flip-flop also cuts its scan input from the
tie net and inserts it into a chain: its scan input from a neighbour on the
chain, its Q to the scan input that the neighbour's Q fed, and its scan enable
to the scan_en tree, so that full scan is kept. The spare flip-flops' clock is
already balanced, and their reset is on the tie cell until a fix needs it.

The metal revision is eight tie cells ``u_cfg_regs.u_metal_revision.g_bit[i].u_tie``
(sky130_fd_sc_hd__conb_1), in one group of about 19 by 11 um at (1,115, 1,262)
um, beside the read multiplexer of cfg_regs.
Bit i reads 1 where the HI output drives the bit's net and 0 where the LO
output does; 2.1 has bit 0 on HI and the others on LO. A metal-only release
moves those wires.

.. include:: spare_clusters.rst

Release 2.2
-----------

Release 2.2 is release 2.1 with one rule changed: a dot whose best ID is owned
claims its second candidate only if its confidence there, ``max(1, conf1 >>
1)``, is at least CONF_MIN, and is unlabelled otherwise (interface, Releases).
In 1.0 to 2.1 such a dot may leave labelled with a confidence below CONF_MIN,
so a consumer that relies on CONF_MIN as a floor takes 2.2. VERSION reads
0x0D1D0202. Ports, pins, footprint, port budgets, clocks, scan chains and the
power grid are those of 2.1, and 2.2 replaces 2.1 for the eight-lane grade once
signed off. ``make r22-views`` writes its views into build/r22/work/handoff,
``make r22-handoff`` adds the stream, the netlist and the parasitics of each
corner and reads the views back against the sign-off of 2.2, and the abstract
and Liberty views are committed in handoff/2.2. Figures of 2.2 come from its
sign-off in the release run (run record Release 2.2): setup +0.632 ns at ss,
hold +0.095 ns at ff, and the insertion delays, skew and port skew of 2.1.

2.2 is a metal-only change of 2.1: the same cells in the same places, fill
cells included. Against 2.1 its masks differ on mcon, met1, via, met2, via2 and
met3, and li1, via3, met4, via4, met5 and every layer below li1 are those of
2.1 (``make r22-masks``, a per-layer comparison of the two streams). It uses 43
spare cells in clusters 22 to 30 of the middle channel, listed with every pin
in ``eco/release_2_2_spares.tsv``, and moves the loads of revision bits 0 and
1 to the other output of their tie cells. The spares left for a later change:

.. list-table::
   :header-rows: 1

   * - Kind
     - In 2.1
     - Used by 2.2
     - Left
   * - sdfrtp_2
     - 146
     - 0
     - 146
   * - nand2_2
     - 219
     - 16
     - 203
   * - nor2_2
     - 219
     - 5
     - 214
   * - inv_2
     - 146
     - 16
     - 130
   * - mux2_2
     - 146
     - 0
     - 146
   * - xor2_2
     - 73
     - 0
     - 73
   * - a21oi_2
     - 73
     - 1
     - 72
   * - o21ai_2
     - 73
     - 1
     - 72
   * - buf_2
     - 73
     - 4
     - 69

Clusters 22 to 29 have used their inverters, and 22 to 28 their NAND2 or
buffer repeaters, so a later change near the middle channel between x = 1,300
and 2,450 um finds fewer of those kinds there. A later metal-only release of
2.2 starts from its layout as 2.2 started from 2.1, with a metal digest of 2.2
committed first.

Release 3.0
-----------

Release 3.0 is the function of 2.2 laid out again in a smaller outline, for a
chip that gives the decoder a smaller slot. Its registers, address map, ports,
port budgets, clocks, modes, rate and scoring latency are those of 2.2, with the
claim rule of 2.2 built as ordinary logic, and VERSION reads 0x0D1D0300 (metal
revision 0x00 from the eight tie cells). 2.2 stays the grade for the outline
of 1.x. ``make r30-views`` writes the views of 3.0 into build/r30/work/handoff,
``make r30-handoff`` adds the stream, the netlist and the parasitics of each
corner and reads the views back against the sign-off of 3.0, and the abstract
and Liberty views are committed in handoff/3.0.

.. list-table::
   :header-rows: 1

   * - Item
     - 2.2
     - 3.0
   * - Outline
     - 3,190.10 x 1,993.76 um (6,360,294 um2)
     - 2,863.96 x 1,789.76 um (5,125,790 um2)
   * - Keep-out for the fuse bank, no cells and no met1 to met4
     - 1,594.82 x 497.76 um at the south-east corner, from x = 1,595.28 um
     - the same box at the south-east corner, from x = 1,269.14 um
   * - Signal pins
     - 197 on the edges and in the order of 1.0
     - the same names on the same edges in the same order, at the positions of
       the table below
   * - Supply feed points
     - met5 strap ends on the west and east edges, VDD at y = 32.64 + 27.2 k um
       and VSS at y = 19.04 + 27.2 k um, 72 and 73 on either edge
     - the same pitch and offsets, 65 of each on either edge up to y = 1,773.44
       um, at x = 0 and 2,863.96 um
   * - VERSION
     - 0x0D1D0202
     - 0x0D1D0300
   * - Insertion delay L of core_clk, ss and ff; skew at ss
     - 3.772 ns and 1.402 ns; 0.276 ns
     - 4.328 ns and 1.606 ns; 0.350 ns
   * - Insertion delay L of reg_clk, ss and ff
     - 1.173 ns and 0.431 ns
     - 1.377 ns and 0.494 ns
   * - Port skew
     - 0.105 ns
     - 0.159 ns
   * - Power on the workload (estimate)
     - 140.2 mW
     - 139.7 mW

A chip that takes 3.0 in place of 2.2 keeps its fuse bank where it was if the
block's south-east corner stays where that of 2.2 stood, that is with the block
326.14 um further east and 203.99 um lower at its north edge than 2.2. It
moves its wiring to the pins of the table below, feeds the grid at the strap
ends of the new edges, reads the new abstract and timing views, and expects
VERSION 0x0D1D0300. The clock arrives later inside 3.0 than inside 2.2, by
0.556 ns at ss, which the port budgets of the specification already cover
(sign-off slack of 3.0), and a top that balances its own tree to the block's
must take the figures above. Nothing else at the ports changes.

.. include:: pins_3_0.rst

Releases 2.3 and 3.1
--------------------

Releases 2.3 and 3.1 are 2.2 and 3.0 with a dot store that spreads every row
over both of its macros, so that the eight-lane grade keeps one dot every 2
cycles on rows of 24 to 32 dots whatever columns the dots fall in
(specification, Releases 2.3 and 3.1). In 2.2 and 3.0 a frame whose dots all
lie in columns of one parity loses up to 96 cycles over such rows. A dot takes
the same cell, and dot_out gives the same beats in the same order, so a chip
sees no change at the ports but VERSION and the timing of the new layouts.
2.3 replaces 2.2 in the outline of 1.x and 3.1 replaces 3.0 in its smaller
outline, each with the same pins, pin shapes and supply feed points
(``make r23-pins``, ``make r31-pins`` and a comparison of the abstracts). The
views are built by ``make r23-views`` and ``make r31-views``, read back by
``make r23-handoff`` and ``make r31-handoff``, and committed in handoff/2.3
and handoff/3.1. Figures of 2.3 come from the sign-off of its layout with the
revision cells beside their loads (run record Revision cells of 2.3), and
those of 3.1 from its release run (run record Releases 2.3 and 3.1).

.. list-table::
   :header-rows: 1

   * - Item
     - 2.2
     - 2.3
     - 3.0
     - 3.1
   * - VERSION
     - 0x0D1D0202
     - 0x0D1D0203
     - 0x0D1D0300
     - 0x0D1D0301
   * - Insertion delay L of core_clk, ss and ff; skew at ss
     - 3.772 ns and 1.402 ns; 0.276 ns
     - 4.844 ns and 1.742 ns; 0.337 ns
     - 4.328 ns and 1.606 ns; 0.350 ns
     - 4.033 ns and 1.475 ns; 0.295 ns
   * - Insertion delay L of reg_clk, ss and ff
     - 1.173 ns and 0.431 ns
     - 1.345 ns and 0.502 ns
     - 1.377 ns and 0.494 ns
     - 1.062 ns and 0.393 ns
   * - Port skew
     - 0.105 ns
     - 0.120 ns
     - 0.159 ns
     - 0.131 ns
   * - Setup slack at ss, hold slack at ff
     - +0.632 ns, +0.095 ns
     - +0.322 ns, +0.100 ns
     - +1.564 ns, +0.108 ns
     - +0.968 ns, +0.106 ns
   * - Power on the workload (estimate)
     - 140.2 mW
     - 144.8 mW
     - 139.7 mW
     - 141.2 mW

A chip that takes 2.3 or 3.1 in place of 2.2 or 3.0 reads the new abstract
and timing views, expects the new VERSION, and balances its tree to the
insertion delays above. The clock arrives 1.072 ns later at ss inside 2.3
than inside 2.2, within the port budgets of the specification (sign-off slack
of 2.3), and 0.295 ns earlier inside 3.1 than inside 3.0. Both are laid out
for metal-only changes as 2.1 and 3.0 were, with spare clusters, the eight
revision tie cells and component and metal digests committed at release
(``x8/release_2_3.digest``, ``.metal`` and those of 3.1); a later metal-only
release of either starts from its released layout.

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
STATUS.table_write_live and of dots of that frame seeing either entry. No
control output (dot_in_ready, dot_out_valid, dot_out_last, cfg_ack) is unknown
or high from the third core_clk edge of a reset until 40 cycles after its
release (four-state reset check, both netlists).

Throughput and latency
----------------------

The block has four scoring lanes, so it scores one dot every 4 core_clk cycles
(16 divided by the lanes). The workload of the testbench measures this and the
latencies below, in core_clk cycles, on the RTL and, by the same bench, on the
synthesized and the routed netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Synthesized
     - Routed
   * - Dot accepted at scoring to its top two candidates registered
     - 9
     - 9
     - 9
   * - Dot accepted at dot_in to its labelled dot leaving at dot_out, least
     - 345
     - 345
     - 345
   * - The same, greatest
     - 1,217
     - 1,217
     - 1,217
   * - Scoring rate, cycles per dot
     - 4.000
     - not measured
     - not measured

The dot_in to dot_out latency counts every dot of the workload that leaves at
dot_out, labelled or not. It is long because relaxation works on whole rows of
the band, so a dot leaves only after the rows around it have been scored and
passed through both relaxation passes. Dropped dots and frame markers are not
timed.

Clocks and port budgets
-----------------------

core_clk (12.5 ns) and reg_clk (50 ns) are asynchronous. The block's port
budgets count from the mean clock arrival at its registers, so the chip's
clock tree should deliver each clock to the block's clock pin balanced with
the chip's own registers minus the insertion delay below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - dot_in_* (input), dot_in_ready (output)
     - west
     - 5.0 ns of the core_clk period
   * - dot_out_* (output), dot_out_ready (input)
     - east, north of the keep-out
     - 5.6 ns of the core_clk period
   * - cfg_* (inputs and outputs)
     - north
     - 20 ns of the reg_clk period
   * - scan_en, test_mode, scan_in, scan_out
     - south, west half
     - shift mode only, 8 ns of the 40 ns shift period

The insertion delay L is the mean over the rising-edge registers of a clock,
macros and clock gates left out, of the midpoint of early and late arrival,
from the clock port with the block constraints' driving cell
(sky130_fd_sc_hd__buf_4) on it, which stands for the chip's clock buffer.
``make views`` measures it with one corner loaded and that corner's
parasitics, extracted from the routed layout with the kit's rules as sign-off
extracts them. It equals sign-off's mean clock arrival of each clock and
corner to within a picosecond. The plain constraints carry it: an input delay is
the budget plus L, an output delay the budget less L, -max with L at
ss_100C_1v60 and -min with L at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Clock
     - L at ss_100C_1v60
     - L at ff_n40C_1v95
   * - core_clk
     - 3.338 ns
     - 1.236 ns
   * - reg_clk
     - 1.307 ns
     - 0.478 ns

Because one -min number carries the fast corner's L, a top that times hold at
ss_100C_1v60 with these constraints sees hold misses at the inputs that the
block does not have (-1.49 ns at dot_in, -1.27 ns at dot_out_ready and
-0.25 ns at cfg, read back by ``make check-handoff``). Port hold must be taken
from ff_n40C_1v95. Every exception of the block's constraints is carried over
with its reason. The plain constraints set no driving cell, because the
timing views are written from them and a driving cell on the clock ports
would count into every arc of the model; the chip's own clock buffer takes
its place.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges. Positions are the pin centres, in um from the south-west
corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - met3
     - dot_in_data[39:0], dot_in_valid, dot_in_last, dot_in_ready
     - y = 598.74 to 1,594.26
   * - east
     - met3
     - dot_out_data[47:0], dot_out_valid, dot_out_last, dot_out_ready
     - y = 1,141.38 to 1,314.10
   * - north
     - met2
     - cfg_req, cfg_we, cfg_addr[11:0], cfg_wdata[31:0], cfg_ack,
       cfg_rdata[31:0]
     - x = 895.39 to 1,454.75
   * - north
     - met2
     - reg_clk, reg_rst_n
     - x = 1,475.91, 1,476.83
   * - north
     - met2
     - core_clk, core_rst_n
     - x = 1,603.79, 1,604.71
   * - south
     - met2
     - scan_in[8:0], scan_out[8:0], scan_en, test_mode
     - x = 160.31 to 1,435.43
   * - west and east
     - met5
     - VDD (72 strap ends on each edge), VSS (73 on each edge)
     - every 27.2 um, from y = 19.04 um

Footprint
---------

The outline is a rectangle of 3,190.10 by 1,993.76 um with its origin at the
south-west corner. Its south-east corner, the east half of the south quarter,
is kept out for the chip's fuse bank.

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

Inside the keep-out the block has no cells, and no pins, wires or fill on li1
and met1 to met4. The abstract blocks these layers, the vias between them and
pwell over the outline less the keep-out, as two rectangles for each layer, so
the chip may place its fuse bank there and route it on li1 and met1 to met4.
met5 is blocked over the whole outline, because the block's power straps and
their east supply pins cross the keep-out. nwell is blocked over the whole
outline too, because the wells of the cells along the keep-out's west edge
reach 0.19 um into it, and the fuse bank's wells must keep their spacing from
them.

The kit's technology LEF has no overlap layer, so a placer sees the block as
the whole rectangle. The fuse bank is placed by hand as a fixed instance inside
the keep-out, and its overlap with the block's rectangle is expected there.

Power
-----

The block's supply pins are the met5 strap ends on the west and east edges.
Inside, met1 rails run along the rows, met4 straps of 1.6 um stand every
54.28 um where no macro or keep-out is, and met5 straps of 1.6 um cross the
whole block every 27.2 um. The macros' vccd1 and vssd1 are on VDD and VSS.

The static IR-drop limit of the specification, 3% per rail, is shared between
the block and the chip grid above it, since the drops add. The block's own drop
is measured with its supply pins held at the nominal voltage: 0.52% (9.4 mV) at
a power of 131.9 mW, with 6 mW for each macro, both estimates. The chip grid
must keep its own drop at the block's pins to 2.48% or less.

Test
----

test_mode bypasses both reset synchronizers and holds every SRAM chip select
inactive. scan_en shifts nine chains, each clocked at 25 MHz in shift mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - scan_in[0] to scan_out[0]
     - core_clk
     - 1,685
   * - scan_in[1..7] to scan_out[1..7]
     - core_clk
     - 1,684 each
   * - scan_in[8] to scan_out[8]
     - reg_clk
     - 87

The lengths are those of the routed layout (scan shift check, which shifts a
pattern through every chain of the routed netlist). The chains are stitched by
placement, so they change with any new layout.

Reading the views back
----------------------

``make check-handoff`` reads the views of build/handoff the way a top will.
The kit's technology LEF and the abstract, both Liberty views as the corners
ss_100C_1v60 and ff_n40C_1v95 of one OpenSTA session, and a generated top that
holds one instance of the block, with every port tied to a top port of the
same name, are read together. The hand-off func constraints are applied at the
top with the clocks propagated, and the ports get the driver
(sky130_fd_sc_hd__buf_4) and the load (10 fF) of the block's own constraints.
The check compares:

* every pin of the abstract (name, layer, edge and position of each shape)
  with the routed layout, and the abstract's size with the die,
* the timing arcs of the two Liberty views with each other, because the timer
  takes a cell's arcs from the view read first,
* the worst setup and hold slack of each interface at each corner with the
  block's own figure for the same interface and corner, taken from the
  per-endpoint slacks of the sign-off's func timing runs.

A port that the sign-off times and the top does not is a failure, and so is a
missing view, layout or sign-off file or a line of them that can't be read.
``make check-handoff-case`` shows the check failing on an abstract with
dot_in_valid's pin moved 10 um north and on a slow view without dot_in_valid's
setup arc.

The block was signed off with its port delays counted from a reference
register near the mean clock arrival, late for -max and early for -min, which
with the 5% derates is its arrival R times 1.05 or 0.95. The plain constraints
carry L_slow in -max and L_fast in -min. The top's slack is therefore expected
to be the block's plus this offset, where R is the reference register's
arrival at the corner being timed:

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs
     - Outputs
   * - setup
     - 1.05 R - L_slow
     - L_slow - 1.05 R
   * - hold
     - L_fast - 0.95 R
     - 0.95 R - L_fast

The tolerance is 80 ps. It covers what a model loses at the boundary: the
wire of an output's port net is inside the model's arc and counted again at
the top as the pin's capacitance, and the model's tables are interpolated
between slew points where the block was timed at the driving buffer's slew.
The figure was measured once, with a model written by OpenSTA from the
signed-off layout with the flow's parasitics and without derates, which
agreed with the block timed the same way to within 80 ps at ss_100C_1v60 and
40 ps at ff_n40C_1v95.

On the release views the check passes: the abstract's 199 pins match the
routed layout, both views hold the same 376 arcs, and all 24 slack
comparisons agree with sign-off to within 9 ps (run record Release 1.0, Hand-off
read-back). Views written from the layout tool's own extraction had missed by
up to 0.111 ns (dot_out_ready setup at ss_100C_1v60), because that extraction
differs from the one sign-off uses; the views are therefore written from the
parasitics that OpenROAD extracts from the routed DEF with the kit's rules.
