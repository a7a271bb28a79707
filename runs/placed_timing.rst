Placed timing
=============

Runs first_place and place_margin. The first placement of the full RTL missed
the slow corner by 0.735 ns on eight endpoints, all in score_issue:

::

    Endpoint                                              Required  Actual   Slack
    u_issue.issue_group[2]$_DFFE_PP_/D                       11.63   12.36   -0.73 (VIOLATED)
    u_issue.port0_address[2]$_DFFE_PP_/D                     11.65   12.32   -0.67 (VIOLATED)
    u_issue.g_port1.port1_address[2]$_DFFE_PP_/D             11.66   12.32   -0.66 (VIOLATED)
    u_issue.port0_address[1]$_DFFE_PP_/D                     11.82   12.39   -0.57 (VIOLATED)
    u_relaxation.held[4]$_DFF_P_/D                           11.65   11.82   -0.16 (VIOLATED)

The worst path starts at u_builder.constellation_data[69] and passes 27 cells
before u_issue.issue_group[2]: the 32:1 read of the row's window fences, the
18-bit subtraction of the disparity bound from the dot's x, two signed compares
built as chains of maj3 cells, and the choice of the window group that loads
the issue group and the port addresses. The relaxation path runs 24 to 28 cells
from u_relaxation.arrival to the support bits of u_relaxation.held, through the
disparity tolerance compares.

Two causes lay in the flow. Synthesis trades all spare time for area, and its
estimate met the clock with 0.02 ns to spare, so placed wires took the deepest
paths past the clock. The stock placement stage also repairs only slew and
capacitance, not setup. The next run synthesized with a late derate of 10%,
5% over the layout's, and repaired setup after the placed netlist was
buffered. Synthesis grew by 35 cells (0.1%).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Cells and taps (um2)
   * - first_place
     - -0.735
     - -3.551
     - 8
     - 761,012
   * - place_margin
     - 1.335
     - 0
     - 0
     - 756,201

The same endpoints stayed the most critical of core_clk in place_margin, with
1.34 to 1.50 ns of slack. These paths are long for the RTL, and the clock tree
will take part of that slack, so the unit owners were given them (see the
paths of the last run in Placement density).

Hold was not repaired, since that waits for the clock tree. The timing rests
on placement parasitics and ideal clocks.
