Rate and the placement of the dots
==================================

Run rate_rows_placement, ``make r30-rate-rows`` at commit f3951aa from a
clean checkout with 8 jobs, on the RTL of 3.0 (eight lanes) and of 1.1 (four
lanes): 3,131 frames in 8 min 28 s. The report is the same as that of the
working tree before the commit.

Run rate_rows_3_0 gave the cycles lost after a full row as ranges over six
placements of one frame generator, and the specification gave them as the
cost of each case. Where the dots fall sets the store macro that every ingest
write, write-back and row read meets, so six placements of one kind do not
show what a case costs. The run keeps every frame of rate_rows_3_0 and adds two
placements. At a pitch, the dots of a row start below pixel 62.5 and follow
in steps of 114.7 to 117.2 pixels, with one disparity of 50 to 125 pixels for
each row (32 placements of each frame of a full row before two empty rows at
eight lanes, 8 at four). In one macro, the dots take every second column, of
the parity that puts them all in ``u_store_0``. That placement also runs on
24 frames of 24 to 32 dots a row, one frame of 32-dot rows and the 272 frames
of light rows beside a full row.

Excerpt of the report (runs/rate_rows_placement/report.txt holds it whole)::

    24-32 uniform                               200 frames  scoring 2.000 to 2.000 (0 above 2)  dot_out 1.943 to 2.029  most lost before one row 0, most held for a credit 0
    24-32 uniform, one macro                     24 frames  scoring 2.058 to 2.146 (24 above 2)  dot_out 2.006 to 2.112  most lost before one row 46, most held for a credit 3
    32 dots, one macro                            1 frames  scoring 2.026 to 2.026 (1 above 2)  dot_out 1.991 to 1.991  most lost before one row 20, most held for a credit 0
    rows 7, 8, 10 empty, 8 lanes, pitch          32 frames  scoring 2.159 to 2.177 (32 above 2)  dot_out 2.132 to 2.156  most lost before one row 62, most held for a credit 56
      lost at scoring 107 to 119 cycles, at dot_out 89 to 105
    rows 7, 8, 10 empty, 8 lanes, one macro       1 frames  scoring 2.257 to 2.257 (1 above 2)  dot_out 2.207 to 2.207  most lost before one row 93, most held for a credit 55
      lost at scoring 173 to 173 cycles, at dot_out 139 to 139
    rows 7, 8 empty, 8 lanes, pitch              32 frames  scoring 2.067 to 2.097 (32 above 2)  dot_out 2.048 to 2.078  most lost before one row 64, most held for a credit 22
      lost at scoring 47 to 68 cycles, at dot_out 34 to 55
    rows 7, 8 empty, 8 lanes, one macro           1 frames  scoring 2.169 to 2.169 (1 above 2)  dot_out 2.109 to 2.109  most lost before one row 93, most held for a credit 19
      lost at scoring 119 to 119 cycles, at dot_out 77 to 77
    row 10 empty, 8 lanes, one macro              1 frames  scoring 2.079 to 2.079 (1 above 2)  dot_out 2.069 to 2.069  most lost before one row 40, most held for a credit 20
      lost at scoring 58 to 58 cycles, at dot_out 51 to 51

Findings:

* The spread ranges of rate_rows_3_0 are not the cost of their cases. At a
  pitch the hold after a full row reads up to 119 cycles at scoring, and with
  every dot in one macro 173 with rows 7, 8 and 10 empty and 119 with rows 7
  and 8 empty. Within one kind of placement the figure spreads over about
  20 cycles, and the one-macro frames lie 51 and 54 cycles above the slowest
  of the others.
* With every dot in one macro the eight-lane grade misses one dot every 2
  cycles on full rows too. That macro carries all four accesses of every dot,
  two writes on port 0 and two reads that port 1 takes in turns, so it has no
  cycle to spare at the rate, and 32-dot rows lose 20 cycles over the 24 rows
  of the window. Rows of
  24 to 32 dots lose 55 to 96 cycles, a lone empty row 58 where every other
  placement loses 2, and a full row before two light rows loses 100 to 121
  cycles for a pair of 0 dots and 44 to 69 for a pair of 32.
* Row 6's write-backs waited up to 52 cycles on ingest writes (one macro),
  against 21 in rate_rows_3_0, and its slot returned 98 cycles after its last
  dot against 47 to 67. Each wait meets one ingest write, so ingest wrote
  dots of at least two rows meanwhile. Reading the RTL shows that only rows
  r + 4 to r + 7 can meet the write-backs of row r, 128 dots for 32-dot rows.
* With four lanes the three frames of a full row before empty rows cost 80,
  76 and 36 cycles in every placement, as before.

.. list-table::
   :header-rows: 1

   * - Statement of the specification
     - Before (run rate_rows_3_0)
     - After (run rate_rows_placement)
   * - Rows of 24 to 32 dots keep one dot every 2 cycles
     - on every frame
     - on spread frames; 55 to 96 cycles lost with one macro
   * - Full row, then two empty rows, among 32-dot rows
     - 100 to 118 at scoring, 86 to 105 at dot_out
     - 100 to 119 and 86 to 105 spread or at a pitch; 173 and 139 with one
       macro
   * - The same with the row after them full
     - 50 to 62 at scoring, 36 to 49 at dot_out
     - 47 to 68 and 34 to 55 spread or at a pitch; 119 and 77 with one macro
   * - Write-back waits of a 32-dot row
     - up to 21
     - up to 52 measured, at most 128 by the access schedule
   * - What the figures are
     - the cost of each case
     - what the named frames read, with no bound

The specification (Pipeline, Dot store access schedule and Release 2.0) took
these figures, and the verification document and the README refer to it. No
bound over every placement is stated, because none was derived. A bound from
the pipeline's timing relations with every wait at its most, worked outside
the repository, came out far above the slowest measured frames, because those
waits cannot all happen together. Ingest takes port 0 first, so a row that
retires late also makes ingest write late and can let a write-back through
early, and the one-macro placement is not known to be the slowest either. The
placements run are three and do not search for the slowest, the window leaves
out rows 0 to 3 and 29 to 31, and dot_out back-pressure was not varied.
