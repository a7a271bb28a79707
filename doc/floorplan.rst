Dot-ID decoder floorplan
========================

The decoder is one flat block on sky130hd with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros of 479.78 by 397.50 um. The macros
take about three quarters of the placed area, so the floorplan is laid out
around them: two rows of five, with a middle channel between the rows for
port 0 of every macro and north and south channels for port 1. The outline was solved at every synthesis until RTL freeze and is fixed
since then: the flow takes the frozen die and core as set figures, the
floorplan check fails on any other outline, and ``make outline`` prints what
the solver below would give for the netlist of the run, for comparison. The
figures below are those of the synthesis of the frozen RTL and of the
floorplan that the flow built from it (run record RTL freeze).

Outline
-------

Utilization is the area of standard cells, taps and macros over the core less
the keep-out:

.. math::

   U = \frac{A_{cells} + A_{taps} + A_{macros}}{A_{core} - A_{keep\text{-}out}}

Flip-flops are counted at the area of the scan flip-flops that replace them
after the floorplan, since every flip-flop becomes one. Taps are
sky130_fd_sc_hd__tapvpwrvgnd_1, 0.46 um wide, one every 28 um of each row (a tap
distance of 14 um), so they cover a share t = 0.46 / 28 = 1.64% of every row
that is not under a macro. The free core area for a target U is then

.. math::

   A_{free} = \frac{A_{cells} + (1 - t) A_{macros}}{U - t}

The outline has an aspect of 1.6, long side west to east. The core keeps a
margin of 4.60 um (ten sites) at the west and east edges and 5.44 um (two rows)
at the south and north edges. The keep-out is the east half of the south
quarter of the outline, so the free area of a die of height H and width 1.6 H
is

.. math::

   (1.6 H - 9.20)(H - 10.88) - (0.8 H - 4.60)(H / 4 - 5.44)

which the solver (``make outline``) solves for H, then rounds the core up to
whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells at synthesis, flip-flops as scan flip-flops
     - 573,551 um2 (40,753 cells, 13,560 of them flip-flops; the netlist holds
       40,763 instances with the ten macros)
   * - Macros
     - 1,907,126 um2
   * - Target utilization
     - 46%
   * - Free core area, solved
     - 5,522,506 um2
   * - Die
     - 3,190.10 by 1,993.76 um (aspect 1.600)
   * - Core
     - 4.60, 5.44 to 3,185.50, 1,988.32 um (6,915 sites by 729 rows)
   * - Free core area, on the site and row grid
     - 5,524,446 um2
   * - Utilization at the floorplan, taps in
     - 46.0% (40.3% of the whole core)
   * - Utilization after placement
     - 47.7% (41.8% of the whole core)

The whole-core figure is the one that the sign-off command reports.

Keep-out
--------

The fuse bank's keep-out runs from x = 1,595.28 to the east edge and from the
south edge to y = 497.76 um. Its west and north edges lie on the nearest site
and row boundaries to the half width and the quarter height. It holds a hard
placement blockage and routing blockages on met1 to met4. The rows under it
end at its west edge, and so does the first row above it, whose lower met1
rail would otherwise reach into it. The met5 straps cross it.

Macros
------

The north row stands R0, so its port-0 pins (din0, dout0) face the middle
channel and its port-1 dout the north channel. The south row stands MX, so its
port-0 pins also face the middle channel and its port-1 dout the south channel.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - North row, y = 1,342.10 um
     - South row, y = 583.10 um
   * - 1
     - 166.52
     - u_pattern_b0_lo
     - u_pattern_b2_lo
   * - 2
     - 706.30
     - u_pattern_b0_hi
     - u_pattern_b2_hi
   * - 3
     - 1,286.08
     - u_pattern_b1_lo
     - u_pattern_b3_lo
   * - 4
     - 1,825.86
     - u_pattern_b1_hi
     - u_pattern_b3_hi
   * - 5
     - 2,405.64
     - u_store_0
     - u_store_1

The halves of a bank stand 60 um apart and bank pairs 100 um apart, and the
store column keeps the same 100 um from bank 1 and bank 3. The array is
2,718.90 um wide. Of the 462 um that the core leaves beside it, 35% goes to the
west strip and the rest to the east strip, which holds the builder,
relaxation, claim bitmap and egress around the store column.

The south row stands at least 80 um above the keep-out, for the capture
flip-flops of u_store_1's port 1. The middle channel takes 60% of the height
left above the south row and the north channel the rest, because the middle
channel carries port 0 of every macro and all the traffic between the west and
east strips, while the north channel holds little logic at four lanes. Every
macro's top edge lies 0.8 um above a multiple of 6.9 um (980.60 and
1,739.60 um), where macro columns of this kind routed cleanly.

.. list-table::
   :header-rows: 1

   * - Channel
     - Size
     - Planned contents
     - Flip-flops placed there (run record RTL freeze)
   * - West strip
     - 161.92 um wide
     - ingress, rectifier, binner
     - ingress, rectifier, binner
   * - Middle channel
     - 361.50 um high
     - the lanes on port 0, merge tree
     - lanes, merge tree, score_issue, the relaxation window (4,669), part of
       the store's occupancy and the claim bitmap
   * - North channel
     - 248.72 um high
     - register port, clock entry, lanes on port 1 of banks 0 and 1 at eight
       lanes
     - register port (cfg_port, cfg_bridge) and little else
   * - South channel
     - 577.66 um high west of the keep-out, 85.34 um above it
     - u_store_1's port-1 capture, lanes on port 1 of banks 2 and 3 at eight
       lanes
     - the builder's row buffers (2,442), west of the keep-out
   * - East strip
     - 300.08 um wide
     - builder, relaxation, claim bitmap, egress
     - claim bitmap (1,026), store, egress
   * - Gaps between bank halves
     - 60 um
     - port-1 address of the low half, port-0 address and control of the high
       half
     - the SRAM input drivers, tie cells, and a few inverters of repair and of
       the clock tree
   * - Gaps between bank pairs and to the store
     - 100 um
     -
     - the same as the gaps between bank halves

The placer puts the builder's row buffers in the south channel west of the
keep-out rather than in the east strip, which the claim bitmap and the store
fill. Their paths meet the clock there, so the placement is kept.

Each macro keeps a halo of 5 um, in which rows are cut. The placer fills the
gaps between macros from the channels, and the routes of both rows then crowd
the gaps' mouths. A soft placement blockage covers every gap, which keeps
global placement out and still lets repair put drivers beside the pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - core_clk, core_rst_n
     - north
     - 10 um either side of the centre
   * - reg_clk, reg_rst_n
     - north
     - 100 to 120 um west of the centre
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - north
     - 140 to 700 um west of the centre
   * - dot_in_valid, dot_in_data, dot_in_last, dot_in_ready
     - west
     - 30% to 80% of the height
   * - dot_out_valid, dot_out_data, dot_out_last, dot_out_ready
     - east
     - 100 um above the keep-out to 100 um below the north edge
   * - scan_en, test_mode, scan_in, scan_out
     - south
     - 5% to 45% of the width

Signal pins are on met2 (north and south) and met3 (west and east).

Power grid
----------

The grid has met1 rails of 0.48 um along the rows, met4 straps of 1.6 um at a
pitch of 54.28 um and met5 straps of 1.6 um at a pitch of 27.2 um. The met4
straps stand only where no macro or keep-out is, that is in the channels and
strips. A met4 strap and the via stacks from the rails beneath it block about
a third of the vertical tracks of the gcells it crosses (12 to 14 tracks left
of 17 to 18), so the straps stand at twice the met5 pitch. At the pitch of
27.14 um the gcells of the builder, store and claim clusters that lay on a
strap were the ones that overflowed in global routing (run record Global-route
overflow). The met5 straps run across the whole block, the keep-out included, and
cross the met4 sides of each macro's vccd1 and vssd1 rings, where vias join
them. The macros' vccd1 and vssd1 pins are on VDD and VSS. The supply pins are
the met5 strap ends on the west and east edges: 72 for VDD and 73 for VSS on
each edge.

Each net has a met5 strap every 27.2 um, 72 of VDD. A strap of 3,190 um at
0.0285 ohm per square and 1.6 um wide has 56.8 ohm end to end. Fed from both
ends and loaded evenly, it drops I R / 8 at its middle, so the 3% limit
(54 mV at 1.8 V) allows 7.6 mA a strap, or 0.55 A for the block, before the
met4 straps and rails are counted. The ten macros draw 60 mW, and the logic's
power comes from the workload at sign-off.

Scan chains
-----------

Every flip-flop is swapped for its scan twin (sky130_fd_sc_hd__df* for
sky130_fd_sc_hd__sdf* of the same drive) after the floorplan, with SCE on
scan_en. After the first global placement the chains are stitched by location:
the core is cut into stripes of 40 um from the south, the flip-flops are taken
along each stripe in turn, west to east and back, and the core_clk flip-flops
are split into eight chains of equal length. The reg_clk flip-flops form chain 8.
A flip-flop whose output feeds only the data input of another on the same
clock keeps that one as its successor. So the first stage of each synchronizer
is always followed by its second stage, and no chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 7
     - core_clk
     - 1,684 to 1,685 each, 13,473 in all
   * - 8
     - reg_clk
     - 87

SRAM input drivers
------------------

Every SRAM input pin but clk0 and clk1 has a buffer of its own
(sky130_fd_sc_hd__buf_2), put on the free site nearest to a spot 2 um outside
the halo at the pin, fixed there, and kept from repair together with its net
to the pin. Its final driver then stands within 20 um of the pin, whatever
drives the pin's logic from further away; the floorplan check measures at most
11.4 um on the layout of release 1.0. The ten macros have 55 such pins each,
550 in all, on their port-0 edge facing the middle channel and on their sides
facing the gaps. The buffers are fixed because the legalizer otherwise pushed
them: left movable, two buffers on the dot store's east edges were pushed 14 um
east by the logic that global placement had packed against the macro, and
their pins' drivers stood 20.7 and 22.5 um off (CI floorplan check on the
layout of commit c1bcb48).

Clock trees
-----------

core_clk and reg_clk each get a tree from their north pin, built after
placement with a skew limit of 250 ps, so that the registers on port paths
stay near the mean arrival that the port budgets count from. Both SRAM clock
pins of a macro are sinks of the core_clk tree, and the tree balances them
against the flip-flops in the same sram_256x32 wrapper that capture the read
data on the next rising edge, because that read path has half a cycle. After
the tree the constraints are read again, so that the port budgets count from
the built tree, and setup and hold are repaired at the slow and fast corners
with a hold margin of 0.15 ns and a setup margin of 1.3 ns, which keeps the
slack that the layout at RTL freeze reached. scan_en reaches its 13,560 flip-flops through a
buffer tree that repair builds, since the flow times it as a core_clk input.

Routing and stream
------------------

Signals route on met1 to met4, with the clock from met3 up. The power grid
uses met4 and met5, and no signal uses met5. Global routing keeps 20% of the
tracks on met1 and met2 for pin access and vias, and 10% on met3 and met4,
which hold no cell pins and where the grid's straps and vias are blockages of
their own. After the repairs at global route, every net is routed again from
scratch with up to 100 rounds against congestion, since the incremental routes
of repair buffers run around the nets in place and leave single tracks over.
Antennas are repaired after
global routing with a margin of 30% below the allowed ratios, and the
SRAM abstract gives each input pin a gate area of 0.06 um2, so nets into the
macros are protected too. After detailed routing the rows are filled with
fill cells, and every metal gets density fill, which the stream writes to the
kit's fill layers (met1 to met5 on 36, 41, 34, 51 and 59, datatype 28). The
stream copies the block's pin shapes from datatype 16 to the drawing datatype
of their metal, where the kit's decks read them as metal.

Checks
------

``make check-floorplan`` holds the floorplan and the placed layout to the
figures above: the utilization and aspect, the keep-out's box, blockages and
emptiness of cells and of met1 to met4 wiring, the edge of every pin, the
macros' rows, columns, gaps, orientations and top-edge grid, the supply pins
and a connected grid, the nine chains traced from scan_in to scan_out with one
clock each and every synchronizer's first stage followed by its next stage,
every SRAM input pin's own driver within 20 um, and the routing layers that
the flow sets. It also holds the die and core to the figures frozen at RTL freeze.
``make check-floorplan-case`` runs the same check on a copy of the placed
layout with u_store_1 moved into the keep-out and on one with the die a site
wider, and passes only if the check fails on both.

Release 2.0
-----------

The eight-lane grade is laid out anew with the floorplan of 1.x: the same
die, core, keep-out, macro rows and columns, grid and supply pins. Its pins are
not placed by the pin placer. ``flow/pins_reference.tcl`` of the derivative's
patch copies every signal pin's shape from the committed abstract of 1.0
before the placer runs, so the abstract of 2.0 has the pins of 1.0
(``make x8-pins``, which fails on a copy with one pin moved, ``make
x8-pins-case``). The eight-lane netlist fills the footprint to 47.0% at the
floorplan, and the floorplan check of 2.0 holds it to that figure.

Two floorplans were tried to global route (run records Eight-lane trial 1 and
trial 2). The floorplan of 1.x routed with a few tracks over and no edge
short of tracks. Regions that held the port-1 lanes in the north and south
channels moved the traffic from the lanes' read buses to their candidates and
the batch broadcast, both of which meet the merge and the issue unit in the
middle channel, and cost 5% more wire and 23 tracks over. The layout of 2.0
therefore leaves the lanes to the placer. Each port-1 dout bus ends in its
capture flip-flops beside the pins (the farthest load of any dout net lies 85
um from its pin, the capture of lane (3,1) stands in the strip above the
keep-out), and the lanes' logic after those registers stands in the middle
channel beside the merge, west of the keep-out.

The nine chains are those of 1.x: eight core_clk chains of 1,867 or 1,868
flip-flops and the reg_clk chain of 87.

Release 2.1
-----------

Release 2.1 keeps the floorplan, macro places, grid, supply pins and pins of
2.0. Its placement adds 73 spare clusters, which stand in the standard-cell
area on the grid derived in the specification (Release 2.1): one row of 13 in
the north strip, one row of 23 in the middle channel, two staggered rows of 8
and 9 in the south-west region, four in the strip above the keep-out, eight in
the west and east strips beside the macro rows, and one at the centre of each
of the eight gaps between macros. No cluster stands in the keep-out or a
macro's halo, and the farthest flip-flop lies 238.7 um from a cluster's centre
(spare check of the routed layout). The eight metal revision cells stand in
one group at (1,115, 1,262) um in the middle channel, 72 um from the centre of
the read multiplexer gates they feed.

The clusters and revision cells are FIRM from the first placement on, so the
later placement, the tree and repair place around them. Placed timing at ss was
+1.187 ns of setup before the tree, against +1.202 ns for 2.0, and the flow's
global route after the tree ended 11 tracks over on 9 edges, each with free
tracks, against 7 on 7 for 2.0. The picture runs/release_2_1/placed_spares.png
shows the clusters alone beside the macros.

Release 2.2
-----------

Release 2.2 changes no cell and no place of 2.1. Its new wires run on met1 to
met3 along the middle channel, from cfg_regs at about x = 1,300 um to the decide
stage of relaxation at about x = 2,400 um, through the clusters 22 to 30 of the
spare grid (specification, Release 2.2). The picture
runs/release_2_2/eco_spares.png marks the used spares and the new wires.

Release 3.0
-----------

Release 3.0 lays out the function of 2.2 in an outline solved for 60% by the
formula above, with the keep-out held at the fuse bank's box of 1,594.82 by
497.76 um at the south-east corner in place of the east half of the south
quarter. The free area of a die of height H is then

.. math::

   (1.6 H - 9.20)(H - 10.88) - (1594.82 - 4.60)(497.76 - 5.44)

.. list-table:: Outline of release 3.0 (make r30-outline on its synthesized netlist)
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells at synthesis, flip-flops as scan flip-flops
     - 630,241 um2 (44,536 cells, 15,025 of them flip-flops)
   * - Macros
     - 1,907,126 um2
   * - Target utilization
     - 60%
   * - Die
     - 2,863.96 x 1,789.76 um (5,125,790 um2, 19.4% less than 2.x)
   * - Core
     - 2,854.76 x 1,778.88 um, 6,206 sites by 654 rows
   * - Keep-out
     - 1,594.82 x 497.76 um, from x = 1,269.14 um, 15.5% of the die

The macros keep the two rows of five, the column order and orientations of
2.x. The halves of a bank stand 60 um apart as before, but the bank pairs and
the store 80 um apart in place of 100, which widens the strips beside the rows
to 97 um on the west and 79 um on the east. The south row stands 85 um above
the keep-out and the north row 134 um below the core's north edge, each on
the grid of top edges that routed in 1.x, which leaves 272 um between the rows
(2.x: 361 um). The placement density is
0.55 in place of 0.40. The trials that led to these figures, including the
ones that failed, are in the run record Release 3.0 trial floorplans.

Every signal pin keeps the edge, layer, shape and order of the abstract of
1.0. North pins move with the width, and south pins with the width west of
the keep-out, 40 um short of it. The dot ports of the west and east edges are
centred on the middle channel, where ingress and egress stand, and squeezed to
its height. Pins closer than 10 um keep their old pitch and others stay at
least two tracks apart (``flow/pins_scaled.tcl`` of the 3.0 patch; the table of
positions is in the integration notes). The grid and its supply pins are those
of 2.x on the new edges.

Rows under the keep-out end three sites short of its west edge, because a
cell that abutted it left a met1 pin within spacing of the keep-out's
obstruction. The metal revision cells are placed at the centre of their loads
after the first placement, as in 2.1, and again after the global placement,
because their loads move in it and a held tie net takes no antenna diode.

The spare grid follows the rules of 2.1 on the new floorplan: one row of 8 in
the north strip, one row of 13 in the middle channel, two staggered rows of 7
and 8 in the south-west region, four in the strip above the keep-out, one in
each of the eight gaps, and four in the west and east strips, 52 clusters and
884 cells (2.0% of the synthesized cells), with every point of the
standard-cell area within 245 um of a cluster's centre.

Releases 2.3 and 3.1
--------------------

Release 2.3 keeps the floorplan, grid, pins and spare grid of 2.1, and 3.1
those of 3.0. In 2.3 the metal revision cells are set once more on the routed
layout, because the read multiplexer of VERSION moves in the placements after
the first. After the detailed route each of the eight cells goes into the free
stretch of row nearest the centre of its loads, with a site left free on both
sides, no other cell moves, and only the eight tie nets are routed again
(``flow/revision_routed.tcl`` of the 2.3 patch). The routed clock tree and the
repair on the routed extraction follow as before. 3.1 sets the cells again
ahead of legalisation, as 3.0 does.
