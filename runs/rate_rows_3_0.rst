Rate on rows of given counts
============================

Run rate_rows_3_0, ``make r30-rate-rows`` at commit aad2bfb from a clean
checkout, on the RTL of 3.0 (eight lanes) and of 1.1 (four lanes). The
specification named three cases in which the eight-lane grade misses one dot
every 2 cycles, in terms of full and light rows that it did not define, gave
"about 37 cycles" for a full row followed by two empty rows, and said that
relaxation and egress stall scoring only through the band filling up. No run
stood behind any of it, so no frame could be held to the rate except the
workload's own.

Every frame runs once on the RTL with its bench, dot_in valid in every cycle
and dot_out_ready high, under the probe tb/rate_probe.sv. The window runs from
the first dot of row 4 to the first dot of row 28, at scoring and at dot_out.
The drawn sets take each row's count at random from their range (weighted
sets draw the least count three times in seven and 32 twice in seven). The sets of 8
to 32 dots leave out frames in which two rows with fewer than 28 dots
together stand just after a row of 28 or more, or two rows before one. The
two case sets put a full row of 28 or 32 dots before a pair of rows, or two
rows after it, among rows of 24 or 32.

Excerpt of the report (runs/rate_rows_3_0/report.txt holds it whole)::

    24-32 uniform                   200 frames  scoring 2.000 to 2.000 (0 above 2)  dot_out 1.943 to 2.029  most lost before one row 0, most held for a credit 0
    24-32 weighted                  400 frames  scoring 2.000 to 2.000 (0 above 2)  dot_out 1.932 to 2.037  most lost before one row 0, most held for a credit 0
    22-32 weighted                  400 frames  scoring 2.000 to 2.019 (17 above 2)  dot_out 1.919 to 2.051  most lost before one row 12, most held for a credit 0
    16-32 uniform                   200 frames  scoring 2.000 to 2.083 (63 above 2)  dot_out 1.911 to 2.085  most lost before one row 34, most held for a credit 0
    8-32 uniform                    200 frames  scoring 2.000 to 2.237 (196 above 2)  dot_out 1.927 to 2.303  most lost before one row 58, most held for a credit 14
    rows 7, 8, 10 empty, 8 lanes      6 frames  scoring 2.149 to 2.176 (6 above 2)  dot_out 2.128 to 2.156  most lost before one row 62, most held for a credit 50

Findings:

* Rows of 24 to 32 dots keep the rate exactly at scoring on all 600 frames.
  Frames of 22 to 32 dots lose up to 12 cycles before a row, with no cycle
  held for a row credit, so the builder waits for a row that closes late.
* The hold after a full row is longer than the 37 cycles that the
  specification gave, and has two more parts. Ingest wins port 0 of the store,
  so the 32 write-backs of row 6 waited 2 to 21 cycles and its slot returned
  47 to 67 cycles after its last dot was scored. The hold then delays row 6 at
  dot_out, the dots of row 14 wait for its slot, row 12 closes at cycle 121 to
  140, and the builder waits 48 to 54 cycles before row 11.
* Pairs of 24 dots two rows before a full row, whose load the formula of the
  specification takes as hidden, still lose 2 to 12 cycles, because the full
  row closes late too.
* The rate at dot_out differs from the rate at scoring by the counts of rows 4
  and 28, about 3 cycles for each dot of difference, so a dot_out window does
  not show the rate of a frame of mixed rows on its own.

.. list-table::
   :header-rows: 1

   * - Statement
     - Before
     - After (run rate_rows_3_0)
   * - Frames that keep one dot every 2 cycles
     - none named
     - every row 24 to 32 dots, 600 frames at 2.000
   * - Full row, then two empty rows, among 32-dot rows
     - about 37 cycles
     - 100 to 118 cycles at scoring, 86 to 105 at dot_out
   * - The same with the row after them full
     - not given
     - 50 to 62 at scoring, 36 to 49 at dot_out
   * - Four lanes, same frames
     - not given
     - 80 and 76 cycles, one empty row 36
   * - What holds scoring
     - the band filling up
     - relaxation's row credit, the builder's loads, rows that close late

The documents took these figures: the specification (Pipeline, Dot store
access schedule and Release 2.0), the verification document's known
weaknesses and the README.

An attempt before commit aad2bfb failed and stopped with "FAIL: 8-32 uniform, four
lanes frame 0: exit 1, BENCH FAIL". The frames of 1.1 had been written by the
model of 3.0, whose module the script had already loaded, so the bench of 1.1
expected the claim rule of 2.2. The script now drops the model of one copy
before it loads the next. The drawn frames are a sample and not a proof, the
window leaves out rows 0 to 3 and 29 to 31, and dot_out back-pressure was not
varied.
