Channel mouths
==============

Runs place_margin, mouths_middle and mouths_both. A trial global route of the
place_margin layout exceeded the adjusted capacity by 835 tracks on 776 gcell
edges, and 1.5% of the die stood above 100%. The overflow gathered where the
gaps between macros open onto the middle channel: 113 of the 632 congested
edges lay at x = 2,300 um, y = 900 um (the gap between u_pattern_b3_hi and
u_store_1), and most of the rest at the other gaps' mouths (x = 1,200 and
1,800 um, y = 900 and 1,300 um). The layout picture showed the placer's cloud
of cells filling those gaps from the middle channel.

A soft placement blockage 80 um deep over the middle-channel end of every gap
halved the overflow. The next hot spot was the north end of the gap between
u_pattern_b0_hi and u_pattern_b1_lo (1,283 to 1,311 um, 1,656 to 1,684 um), so
the blockages went to both ends of every gap. Repair can still place drivers
inside them, next to the address pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Edges
     - Die above 100%
     - Tightest area
     - WNS (ns)
   * - place_margin
     - 835
     - 776
     - 1.5%
     - 119%
     - 1.335
   * - mouths_middle
     - 401
     - 341
     - 1.4%
     - 114%
     - 1.162
   * - mouths_both
     - 395
     - 387
     - 0.5%
     - 111%
     - 0.772

The slack moved by 0.56 ns between these runs with the same setting of the
paths, because each run placed anew and the RTL of the units changed between
them. No congested edge was short of raw tracks in any run. The trial route
has no clock tree and routes each clock as one net, so it reads the congestion
only roughly.
