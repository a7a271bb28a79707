Clock tree of release 2.1
=========================

The core_clk tree of release 2.0 has a skew of 0.529 ns and a mean insertion
delay (L) of 4.003 ns at ss, against 0.291 ns and 3.343 ns for 1.1. Skew is
the latest register clock pin less the earliest, and L their mean, both as
sign-off's clocks check gives them, SRAM pins and clock gates left out. The
tree of 2.0 was read first, and the layout of 2.1 then tried three fixes, each
at a cause that the reading found. Every figure below is sign-off's clocks
check (``signoff run --only clocks``) on a routed layout, at ss unless named.

Reading of the tree of 2.0
--------------------------

The routed layouts of 1.0 and 2.0 were timed at ss with sign-off's own
parasitics (SPEF of its parasitics step), and every register's latency agreed
with sign-off's within 0.1 ps (14,938 registers of 2.0, 13,473 of 1.0). The
pins and macro places are those of 1.0.

.. list-table:: Tree of 1.0 against 2.0, ss
   :header-rows: 1

   * - Figure
     - 1.0
     - 2.0
   * - Register latency, min, mean and max
     - 3.148, 3.338, 3.452 ns
     - 3.697, 4.003, 4.226 ns
   * - Spread of the middle 98% of registers
     - 0.180 ns
     - 0.276 ns
   * - Tree cells from the port to a register, mean
     - 13.74
     - 14.93
   * - Mean stage delay
     - 0.243 ns
     - 0.268 ns
   * - Tree wire to a register, against the straight distance from the port
     - 1.82 times
     - 2.27 times
   * - Latency at the first branch
     - 0.582 ns
     - 0.824 ns
   * - Tree cells, clock gates
     - 2,065, 279
     - 2,637, 287

Three causes were found:

* The tree is longer. The placer moved relaxation from the south (y about
  533 um) to the north (about 1,436 um), the issue unit the other way and the
  claim bitmap to the north-east, so the trunk from the port on the north edge
  runs about 1,400 um south to its first branch, and branches climb back north.
  That costs about one level (0.29 ns) and slower stages (0.37 ns).
* Four clock gates of relaxation each drive registers spread over the die and
  set both ends of the skew: u_held_gate (83 registers over about 744 by
  1,365 um, the latest at 4.226 ns), u_arrival_gate and u_finish_gate (up to
  4.163 and 4.155 ns), and u_decide_gate, whose branch loops through the east
  and gives the earliest registers (3.697 ns). Leaving their 279 registers
  out takes the skew from 0.529 to 0.413 ns.
* Routing moves the branches by different amounts. The builder's own skew was
  123 ps, and the routed tree's latencies fell by 0.24 to 0.65 ns from the
  placement estimate, unevenly, so the spread opened to 0.529 ns.

Repair added no cell to the tree (every tree cell carries the builder's name,
2,637 in all), and the strip above the keep-out is not at either end (66
registers at 3.889 to 4.043 ns). The SRAM clock pins lead their capture
registers by 0.11 ns on average.

Attempts on the layout of 2.1
-----------------------------

Every attempt is the layout of 2.1 with the spare clusters and revision cells,
at 8 threads, from the same placement. The builder's own figures of its tree
were the same in all of them (latency 3,410 to 3,602 ps, skew 192 ps, CTS-0901
in the tree log).

.. list-table:: core_clk tree, sign-off's clocks check
   :header-rows: 1

   * - Layout
     - Skew, ss
     - L, ss
     - L, ff
     - Port skew, ss
   * - 1.1 (release run Release 1.1)
     - 0.291 ns
     - 3.343 ns
     - 1.238 ns
     - 0.087 ns
   * - 2.0 (release run Release 2.0)
     - 0.529 ns
     - 4.003 ns
     - 1.488 ns
     - 0.111 ns
   * - 2.1, tree settings of 2.0
     - 0.433 ns
     - 3.694 ns
     - 1.381 ns
     - 0.085 ns
   * - Attempt 1: wide clock gates cloned by place
     - 0.378 ns
     - 3.500 ns
     - 1.327 ns
     - 0.169 ns
   * - Attempt 2: attempt 1 with the non-default rule on every level
     - 0.389 ns
     - 3.504 ns
     - 1.330 ns
     - 0.167 ns
   * - Attempt 3: attempt 1 with the routed tree evened out (release)
     - 0.277 ns
     - 3.772 ns
     - 1.402 ns
     - 0.105 ns

Attempt 1 clones every clock gate whose registers span more than 400 um
(flow/clock_gate_split.tcl, before the tree). The registers are halved at the
median of the longer side until each group fits, and each clone stands at the
centre of its group with the gate's enable, test enable and clock. 30 gates
were split and 110 clones added, among them the four of relaxation (into 6 to
16 groups each) and the five entry gates of ingress. Skew fell by 55 ps and L
by 0.19 ns.

Attempt 2 put the non-default rule (double width and spacing) on every level
of the tree above the leaves, 1,382 nets against 36, to cut the trunk's
resistance and the spread that routing adds. It changed nothing beyond the
measurement's noise and was dropped.

Attempt 3 evens out the routed tree against the slow corner's extraction, with
the extraction rules that sign-off uses, after detailed routing (the route
hook, with the router's own step named in tools/). Its first round changed
1,095 clock cells and connections and took the skew of the router's extraction
from 374 to 285 ps; the second round was undone. Sign-off reads 0.277 ns. The
largest clock slew rose to 119 ps at tt (limit 150 ps). It does so by holding
back the early branches, so L rose by 0.27 ns.

A try with no skew on purpose (-useful_skew 0 and a skew limit of 0.15 ns)
built exactly the tree of attempt 1, since the builder spent none, and was not
measured. A try with a slew aim of 0.18 ns in the routed step reached the same
skew with hold slack of 62 ps at the router's estimate and was not taken.

Result
------

Release 2.1 takes attempt 3: skew 0.277 ns, within 1.1's 0.291 ns, and L of
3.772 ns at ss and 1.402 ns at ff, both below 2.0's 4.003 and 1.488 ns. The
goal on L, no more than 1.1's 3.343 ns, is not met after three attempts and
stays open. The best L of the three is attempt 1's 3.500 ns, at a skew of
0.378 ns. What limits it is the length of the tree: the placement of the
eight-lane netlist puts relaxation north of the middle channel and the port
sits on the north edge, so the trunk runs south to a branch point south-west
of the registers' centre, and every path climbs one level more than in 1.0.
Evening out the routed tree then brings the early branches up to the late
ones. A placement that keeps relaxation and the issue unit where 1.0 had them
(regions) is the next step that the reading points to; it was not tried.
