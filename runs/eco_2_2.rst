ECO of release 2.2
==================

Run eco_2_2: ``make r22-views`` and the sign-off of 2.2 in the development
build at commit 4009e2b (8 threads), on the layout of 2.1 rebuilt in the same
build from the tree of 59d7cea. The ECO itself, from the start guard to the
filled layout, took about a minute. The release run of 2.2 made the same layout again (run record
Release 2.2).

Start (N1)
----------

The rebuilt 2.1 matched the release's component digest, and its metal was then
written to ``x8/release_2_1.metal`` (commit 867f31b, 3,621,088 shapes on 11
layers) before the ECO was written. ``make r22-start`` compares both digests
before every ECO. On a copy of the start with one met4 segment moved by a track
it refuses the start (``make r22-start-case``)::

    FAIL: layer met4: 425154 shapes (nets 38916, special nets 29570, fill 356668) as many as in the release, but not the same; differs in 1 of 64 net groups (43), ...
    layout_digest: metal FAIL: 1 differences from x8/release_2_1.metal

Tapped nets (N2)
----------------

Each net that the patch taps or cuts, before mapping, at ss with the
parasitics of the sign-off of 2.1 (``eco/tap_table.tcl``), and the wire a tap to
each of the three nearest clusters would add:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Load, slew in 2.1
     - Nearest clusters: tap, added capacitance
   * - u_cfg_regs.confidence_min[0]
     - sdfrtp_2 at (1305.5, 1232.2)
     - 23.6 fF, 0.206 ns
     - 22: 63 um, 10.5 fF; 21: 79 um; 23: 201 um
   * - u_cfg_regs.confidence_min[1]
     - sdfrtp_1 at (1266.8, 1185.9)
     - 14.7 fF, 0.214 ns
     - 22: 64 um, 11.3 fF; 21: 81 um; 23: 202 um
   * - u_cfg_regs.confidence_min[2]
     - sdfrtp_1 at (1258.6, 1194.1)
     - 12.4 fF, 0.190 ns
     - 22: 69 um, 12.0 fF; 21: 83 um; 23: 207 um
   * - u_cfg_regs.confidence_min[3]
     - sdfrtp_1 at (1273.7, 1196.8)
     - 5.1 fF, 0.103 ns
     - 22: 57 um, 10.4 fF; 21: 121 um; 23: 195 um
   * - u_relaxation.decide[1] (confidence[1])
     - sdfxtp_2 at (2378.7, 1275.7)
     - 17.6 fF, 0.156 ns
     - 30: 164 um, 28.7 fF; 29: 194 um; 60: 268 um
   * - u_relaxation.decide[2] (confidence[2])
     - sdfxtp_2 at (2368.1, 1264.8)
     - 23.6 fF, 0.200 ns
     - 30: 160 um, 27.2 fF; 29: 173 um; 60: 273 um
   * - u_relaxation.decide[3] (confidence[3])
     - sdfxtp_2 at (2390.2, 1259.4)
     - 26.0 fF, 0.219 ns
     - 30: 136 um, 22.5 fF; 29: 190 um; 31: 270 um
   * - net17373 (second_supported inverted, cut)
     - inv_2 at (2311.5, 1332.8)
     - 44.6 fF, 0.326 ns
     - 29: 184 um, 31.3 fF; 60: 72 um; 30: 288 um

The decide registers that the patch taps are sdfxtp_2, not the sdfxtp_1 of most
of relaxation, and second_supported is taken after the inverter that repair put
on it, so no tap loads an sdfxtp_1. confidence_min lies about 1,000 um from the
decide stage, so its bits are tapped only by cluster 22 and carried by
repeaters. Bit 3 has a stronger equal-function net, the output of the buf_4
that repair put on the register, but that net runs on met4, and a tap on it
took its new branch onto via3 and met4 in the first trial, so bit 3 is tapped
at the register, whose load stays at 23 fF.

Mappings judged on global routes
--------------------------------

Each mapping was routed globally with every other net held, and judged with the
global-route parasitics of the patch's nets and the sign-off parasitics of 2.1
for all others (``make r22-judge``):

.. list-table::
   :header-rows: 1

   * - Mapping
     - Worst slew of a touched net
     - Setup at ss through the patch
     - Hold at ff
   * - 1: a repeater in every second cluster (four stages of 280 um), a
       multiplexer chain c >= m from bit 0 up, the claim gate (O21AI) driving
       the 370 um to the claim logic itself
     - 1.190 ns, 159% of the limit (the O21AI)
     - -1.289 ns
     - +0.299 ns
   * - 2: a repeater in every cluster (eight stages of 138 um), the comparison
       as a chain of majorities with the early decide registers, the claim gate
       behind the cluster's buffer
     - 0.515 ns, 69% (confidence[2])
     - +0.615 ns
     - +0.291 ns

The multiplexer chain put confidence_min[0], the latest input, through three
multiplexers (2.4 ns at ss) and the O21AI (1.1 ns at 1.19 ns of slew). Mapping 2
passes confidence_min through six simple gates and its repeaters through shorter
wires, and took the term from 11.04 ns to 9.38 ns at the input of the claim
logic's inverter. Only mapping 2 was detailed-routed.

Spares used
-----------

43 spare cells in 9 clusters of the middle channel, with every pin in
``eco/release_2_2_spares.tsv``:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place of its first used cell (um)
     - Cells
     - Function
   * - 22
     - (1314.2, 1156.0)
     - inv_0, buf_0, inv_1, nand2_0
     - first repeaters of confidence_min[0] to [3]
   * - 23
     - (1449.0, 1158.7)
     - inv_0, inv_1, nand2_0, buf_0
     - repeaters
   * - 24 to 28
     - (1589.3 to 2141.3, 1158.7)
     - inv_0, inv_1, nand2_0, nand2_1
     - repeaters
   * - 29
     - (2298.6, 1158.7)
     - inv_0, inv_1; nor2_0, a21oi_0, nor2_1; nor2_2, nand2_0, buf_0
     - last repeaters of bits 0 and 1; ``m[2:0] > t``; claim gate and its driver
   * - 30
     - (2423.3, 1164.2)
     - nor2_0, nor2_1, nand2_0, nand2_1, o21ai_0, nand2_2, buf_0
     - t[0], ``m[1:0] > t[1:0]``, copy of confidence[3]

Every NAND2 repeater has its B on the cluster's HI net, and the loads of
revision bits 0 and 1 moved to the other output of their tie cells.

Nets and layers (N3)
--------------------

The patch touches 71 nets. Compared with 2.1 net by net (``make r22-layers``):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Wiring against 2.1
   * - new (43 of the patch, 2 revision nets)
     - 45
     - new
   * - tapped signal nets and HI tie nets
     - 14
     - every shape of 2.1 kept and a branch added (8 of them with a segment
       split where the branch joins)
   * - cut inverter output and LO tie nets
     - 10
     - routed again
   * - revision nets left without a load
     - 2
     - wiring removed

The goal on nets rerouted was written as 71 from the patch's global route.
The first sign-off of the development build counted 72 and failed it::

    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 72 (at most 71)

Between the DEFs of 2.1 and 2.2, the text of exactly 71 nets differs, all of
them the patch's, and outside NETS only the FILLS section differs, so the
frozen check counts the cleared metal fill as one net more. The ceiling is now
72 (the 71 nets and the fill), with that reason in the configuration, and the
sign-off of the figures passed with it. Shapes against 2.1, a via counted on
each of its layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Only in 2.1
     - Only in 2.2
   * - li1 (the li1 part of mcon vias)
     - 97
     - 140
   * - mcon
     - 97
     - 140
   * - met1
     - 340
     - 721
   * - via
     - 52
     - 211
   * - met2
     - 103
     - 615
   * - via2
     - 0
     - 159
   * - met3
     - 212
     - 290
   * - via3, met4, via4, met5
     - 0
     - 0

Of these, 9 met2 and 212 met3 shapes are metal fill cleared within 3 um of the
new wires. met4 and above are unchanged, and the sign-off's frozen check, which
holds via3, met4, via4 and met5, passed. The mcon vias land on the cells' li1
pins, which sign-off counts as a change of li1 too, so li1 is not in its list;
the li1 mask of the stream is compared by ``make r22-masks``.

The routes were made in a copy of the layout in which the other 63,959 nets
were held as special wiring (1,217,509 shapes), with met3 as the top layer. The
router kept every shape of the tapped nets' wires of 2.1 and joined the new
branches to them. It found one antenna violation in the first trial, which it
cured with a jumper on the same net; the final routes had none. The wiring
check found no open.

Picture
-------

runs/release_2_2/eco_spares.png shows the macros, the used spares (marked) and
the wires of the 71 touched nets: the repeater chain along the middle channel
from cfg_regs to relaxation, the comparison at clusters 29 and 30, and the net
north to the claim logic.

What was not checked
--------------------

The global-route judgement uses the layout tool's capacitance from the LEF's
layers, not the sign-off's extraction rules; its setup of +0.615 ns compares
with +0.632 ns at sign-off on the same path. Fill of met1 to met3 is cleared
near the new wires and not added back, because a fresh density fill of those
layers redraws them whole (959,061 shapes against 511,057 of 2.1 in a trial);
the sign-off's density deck judges the result.
