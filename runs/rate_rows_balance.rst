Rate with the store's macro balance
===================================

Run rate_rows_balance, ``make r31-rate-rows`` at commit 0f6f946 from a clean
checkout with 8 jobs, on the RTL of 3.1 (eight lanes, the store of 2.3 and
3.1) and of 1.1 (four lanes): 3,531 frames in 10 min 46 s. The report is the
same as that of a run of the working tree before the commit, whose simulator
ran four threads to a frame where this one ran one.

Run rate_rows_placement had shown that with every dot in the columns of one
parity the store of 2.0 to 3.0 puts the four accesses of every dot on one
macro, and that rows of 24 to 32 dots then lose 55 to 96 cycles at scoring.
The store of 2.3 and 3.1 gives each column pair a macro bit, chosen when the
pair's first dot is placed, so that a lone dot goes to the macro that holds
fewer dots of its row (specification, Macro balance). The run keeps every
frame of rate_rows_placement and adds five placements drawn against the new
rule, in which every dot has a column of its own and the frame sends the dots
of a row in the order that the placement sets:

* pairs last: lone dots in column order, then second dots in the pairs whose
  lone dot went to macro 1, which puts 21 of 32 dots of every row in macro 0,
  the most that the rule allows;
* column runs: lone dots sent alternately from both ends of the row, so that
  macro 0 holds the low half of the columns as one run of up to 16;
* runs with pairs last: both together;
* even columns and parity row[0]: rows that the store of 2.0 to 3.0 puts in
  one macro each, sent in a random order.

Each runs on 24 frames of 24 to 32 dots a row and one of 32-dot rows, and
pairs last also on the 272 frames of light rows beside a full row and on the
three frames of a full row before empty rows. The probe now prints the macro
of every dot that the store places, and the script fails when the macros of a
drawn placement differ from the rule; on the RTL of 3.0 it fails at the first
row (``make r31-rate-rows-case``).

Excerpt of the report (runs/rate_rows_balance/report.txt holds it whole)::

    24-32 uniform, one macro                     24 frames  scoring 2.000 to 2.000 (0 above 2)  dot_out 1.960 to 2.026  most lost before one row 0, most held for a credit 0
    32 dots, one macro                            1 frames  scoring 2.000 to 2.000 (0 above 2)  dot_out 1.992 to 1.992  most lost before one row 0, most held for a credit 0
    24-32 uniform, pairs last                    24 frames  scoring 2.000 to 2.000 (0 above 2)  dot_out 1.954 to 2.018  most lost before one row 0, most held for a credit 0
      balanced pairs: macro 0 holds up to 21 of a row's 31 dots, is the lighter macro in 0 of 576 rows, runs of one macro in column order up to 2 dots
    24-32 uniform, column runs                   24 frames  scoring 2.000 to 2.000 (0 above 2)  dot_out 1.953 to 2.022  most lost before one row 0, most held for a credit 0
      balanced pairs: macro 0 holds up to 16 of a row's 31 dots, is the lighter macro in 0 of 576 rows, runs of one macro in column order up to 16 dots
    case relaxation, pairs last                 136 frames  scoring 2.000 to 2.110 (123 above 2)  dot_out 1.986 to 2.110  most lost before one row 57, most held for a credit 30
    rows 7, 8, 10 empty, 8 lanes, pitch          32 frames  scoring 2.150 to 2.168 (32 above 2)  dot_out 2.134 to 2.152  most lost before one row 57, most held for a credit 50
      lost at scoring 101 to 113 cycles, at dot_out 90 to 102
    rows 7, 8, 10 empty, 8 lanes, one macro       1 frames  scoring 2.159 to 2.159 (1 above 2)  dot_out 2.144 to 2.144  most lost before one row 52, most held for a credit 45
      lost at scoring 107 to 107 cycles, at dot_out 97 to 97

.. list-table:: Cycles lost at scoring, store of 3.0 (run rate_rows_placement) against that of 3.1
   :header-rows: 1

   * - Frames
     - 3.0
     - 3.1
   * - 24 to 32 dots a row, one macro (24)
     - 55 to 96
     - 0
   * - 32-dot rows, one macro
     - 20
     - 0
   * - 24 to 32 dots a row, spread (600)
     - 0
     - 0
   * - 24 to 32 dots a row, the five new placements (125)
     - not run
     - 0
   * - Full row, then rows 7, 8 and 10 empty: spread, pitch, one macro
     - 100 to 118, 107 to 119, 173
     - 104 to 108, 101 to 113, 107; pairs last 112
   * - The same with row 10 full
     - 50 to 62, 47 to 68, 119
     - 47 to 58, 47 to 59, 54; pairs last 61
   * - Row 10 empty: spread, pitch, one macro
     - 2, 2, 58
     - 2, 2, 2
   * - Full row just before two rows of 0 dots: spread, one macro
     - 54 to 66, 100 to 121
     - 47 to 58, 48 to 58; pairs last 53 to 61
   * - Full row two rows after two rows of 0 dots: spread, one macro
     - 52 to 62, 99 to 119
     - 48 to 53, 48 to 52; pairs last 51 to 58
   * - Row 6's write-back waits and slot return, frames with rows 7, 8 and 10
       empty
     - 2 to 21 and 46 to 69 cycles spread or at a pitch; 52 and 98 with one
       macro
     - 3 to 16 and 48 to 62 cycles in every placement
   * - Spread frames of 22 to 32, 16 to 32 and 8 to 32 dots a row
     - up to 2.019, 2.083 and 2.237 cycles a dot
     - up to 2.009, 2.079 and 2.229

Findings:

* Every frame of 24 to 32 dots a row reads exactly 2.000 cycles a dot at
  scoring, in all eight placements (750 frames), where the store of 3.0 lost up
  to 96 cycles on the one-macro frames. No frame of the run breaks the rule
  of the specification for such rows.
* Pairs last, which fills about two thirds of every row into one macro, costs a few
  cycles more than the spread placement beside light rows (up to 61 against
  58 for a pair of 0 dots) and on the hold frames (112 and 61), but no row of
  its light-row frames or hold frames loses more than the spread or pitch
  figures that the specification gave for the store of 3.0.
* The largest figure of every group of light-row frames and hold frames is at
  or below that of rate_rows_placement, spread or pitch against spread or
  pitch and one macro against one macro. Some smallest figures rose (104
  against 100 for the spread hold frames).
* With four lanes (the RTL of 1.1, whose store is unchanged) the figures are
  those of rate_rows_placement.

The macro shares and runs in the report come from the script's own model of
the rule, and the probe's check ties them to the macros that the RTL placed.
The placements are eight and do not search every frame, the window leaves
out rows 0 to 3 and 29 to 31, and dot_out back-pressure was not varied.
