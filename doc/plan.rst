Dot-ID decoder specification
============================

The dot-ID decoder is the decoder stage of the depth processor. It labels each
centroided camera dot with the ID of the projector dot that produced it. Dots
are rectified by an affine transform and binned into 32 epipolar rows, held in
a sliding band of eight rows, given a constellation of four neighbour offsets,
scored against up to 16 projector dots of their row, and relaxed against their
neighbours before they leave for triangulation.

The block is one flat level, ``dot_id_decoder``, on sky130hd. It runs at
80 MHz (core_clk) with a register port on its own 20 MHz clock (reg_clk). It
holds ten sky130_sram_1kbyte_1rw1r_32x256_8 macros: eight for the pattern table
and two for the dot store. No other memory shape is used. The ports and
registers are specified in the interface document (Dot-ID decoder interface).

This document is the reference for the RTL, the reference model in ``model/``
and the testbench. Where it gives a formula, the RTL and the model compute
exactly that formula.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Camera x and y at the input
     - unsigned 16 bits, 12.4 pixels
   * - Rectified x and y (``xr``, ``yr``)
     - signed 21 bits, 16.4 pixels before the range check
   * - Stored x (``xs``)
     - unsigned 13 bits, 12.1 pixels, ``xr[15:3]``
   * - Projector x in the pattern table (``xp``)
     - unsigned 16 bits, 12.4 pixels
   * - Disparity ``d``
     - signed, 12.4 pixels, ``{xs, 3'b000} - xp``
   * - Neighbour offsets
     - unsigned 8 bits, whole pixels, 255 when there is no neighbour
   * - Matching score
     - unsigned 10 bits, sum of four absolute offset differences
   * - Confidence
     - unsigned 4 bits, 0 means unlabelled

Pipeline
--------

Data moves west to east through the units below. Every unit is one module in
one file. Rates are for the sustained workload with the four scoring lanes
that SCORE_LANES sets.

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Function
     - Rate
   * - ``dot_ingress``
     - Skid buffer and 16-entry FIFO on the dot input
     - 1 dot per cycle
   * - ``rectifier``
     - Affine map with six signed coefficients, frame-boundary commit of the
       shadow registers
     - 1 dot per cycle
   * - ``row_binner``
     - Range check, row, column and stored x, frame-end token
     - 1 dot per cycle
   * - ``dot_store``
     - Band of 8 rows x 64 columns in two macros, occupancy bitmaps, row
       closing, collision placement, port arbitration
     - see `Dot store`_
   * - ``constellation_builder``
     - Loads each row once into a sorted x buffer, finds the nearest
       neighbours in the rows above and below, four offsets
     - 1 dot per cycle
   * - ``score_issue``
     - Window fence table, window start, pattern addresses for each batch,
       table access from the register port
     - 1 dot per 16/SCORE_LANES cycles
   * - ``score_lane`` x SCORE_LANES
     - Capture of one 64-bit entry, sum of absolute offset differences,
       disparity window check
     - 1 candidate per cycle
   * - ``candidate_merge``
     - Top two of the lanes each cycle, then top two of the 16 candidates
     - 1 dot per 16/SCORE_LANES cycles
   * - ``relaxation``
     - Row window, neighbour support (pass 1), claim and resolution
       (pass 2), write-back
     - 1 dot per cycle per pass
   * - ``claim_bitmap``
     - 1,024 flip-flops, one per projector ID, two read ports and one write
     - 1 dot per cycle
   * - ``dot_egress``
     - Reads retired rows, 4-entry output FIFO, 48-bit labelled dot
     - 1 dot per cycle
   * - ``cfg_port``, ``cfg_bridge``, ``cfg_regs``
     - Register port on reg_clk, four-phase handshake into core_clk,
       registers with shadows, status counters
     - one access per handshake

Every cell that is not plain logic stands behind a wrapper: ``sram_256x32``
(the kit macro and its read-data capture registers), ``clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``sync_2ff`` and ``reset_sync``.

The sizing parameter is ``SCORE_LANES`` in ``dot_id_pkg``. The floorplan
supports 8 (both ports of every bank feed a lane) and 4 (port 0 of every bank).
A dot is scored every 16/SCORE_LANES cycles. The value is set from the cell
counts of the first synthesis: 43,589 cells at 8 lanes and 41,369 at 4, so
SCORE_LANES is 4, the count nearer the 38,000 cells of the requirements (run
record First synthesis). A dot is then scored every 4 cycles, and its top two
candidates are registered at edge 9. Release 2.0 is the grade with eight lanes
(`Release 2.0`_).

The front end (ingress, rectifier, binner) runs at one dot per cycle, faster
than scoring, so the band fills during a frame and the store holds the input.
Scoring then sets the rate, except while relaxation has no free slot in its
window of three rows and while the builder has not loaded the row after the
one it emits. A row is loaded only once it is closed, and the builder of 1.x
loads row r + 2 while it emits row r, so an empty or nearly empty row r
exposes the load. With four lanes, the random frames of 8 to 32 dots a row in
`Release 2.0`_ read at most 4.008 cycles a dot at scoring, and an empty row
among 32-dot rows costs 36 cycles, all of them waits on the builder, with the
dots spread, at a pitch or in one store macro (run rate_rows_balance).

Rectifier
---------

The rectified point of a camera dot (x, y) is::

    xr = ((A * x + B * y) >>> 16) + C
    yr = ((D * x + E * y) >>> 16) + F

A, B, D and E are signed 18-bit coefficients with 16 fraction bits (Q2.16). C
and F are signed 20-bit offsets in 12.4 pixels. The products are exact, the
shift is arithmetic (it rounds towards minus infinity), and the result is a
signed 21-bit number. The reset values give the identity transform
(A = E = 0x10000, B = C = D = F = 0).

The rectifier uses four 16 x 18 signed multipliers, each split over two
pipeline stages, so it takes a dot every cycle.

Coefficient and threshold registers are written as shadows (see the interface
document). Writing 1 to CONTROL.commit requests that the shadows take effect
at the next frame boundary. The rectifier is at a frame boundary after a core
reset and after it has passed a frame end, until it takes the first dot of the
next frame. With a request pending at a boundary, the rectifier holds the next
frame until every dot of earlier frames has left ``dot_out``, copies every
shadow into the active registers in one cycle, clears the request and goes
on. A commit set during frame k therefore applies from frame k + 1, and one
set between frames applies to the next frame. A frame is therefore never
rectified, scored or relaxed with a mix of old and new values. Any coefficient
or threshold write while a commit is pending clears the request, so a partly
written set never takes effect; the host then sets commit again.

Binning
-------

A dot is in range when ``0 <= xr <= 65535`` and ``0 <= yr <= 65535``. A dot out
of range is dropped and counted in COUNT_RANGE. For a dot in range:

* row = ``yr[15:11]`` (32 rows of 128 pixels),
* column = ``xr[15:10]`` (64 columns of 64 pixels),
* stored x ``xs`` = ``xr[15:3]``.

The binner turns dot_in_last into a frame-end token. When the last dot of a
frame is in range, the token follows that dot. When it is dropped, the token
goes on alone, so every frame end reaches the store.

Dot store
---------

Band and macros
~~~~~~~~~~~~~~~

The store holds eight rows of 64 cells. Row r uses band slot ``r[2:0]``. A cell
(r, c) is in macro ``c[0] ^ r[1]`` (``u_store_0`` or ``u_store_1``) at address
``{r[2:0], c[5:1]}``. Rows r - 1 and r + 1 of one column therefore fall in
different macros. Releases 2.3 and 3.1 choose the macro of each pair of
columns when its first dot is placed (`Macro balance`_). An entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - stored x (12.1)
   * - 17:13
     - row
   * - 21:18
     - confidence
   * - 31:22
     - label

The ingest write stores the label and confidence as zero. The write-back of
relaxation writes bytes 2 and 3 (confidence, label and row[4:3]) with the
byte mask ``4'b1100``. A 64-bit occupancy bitmap for each band slot marks the
cells that hold a dot.

Row states and closing
~~~~~~~~~~~~~~~~~~~~~~

Each row of a frame passes through the states open, closed, relaxed and
retired, in row order. ``max_row`` is the highest row of a dot that the store
has taken in the current frame, and is empty at the start of a frame.

* Row r is closed when ``max_row >= r + 3`` or when the frame-end token has
  been taken.
* A dot whose row is closed (``r + 3 <= max_row``) is late: it is dropped and
  counted in COUNT_LATE. It does not change ``max_row``.
* A dot is taken, and ``max_row`` updated, in input order. A taken dot whose
  band slot still holds an older row that is not retired waits at the store
  input, and holds the input, until that row retires. A row that is closed
  gets no more dots.

Rows close only by the order of the input dots, so the same frame gives the
same rows whatever the back-pressure on ``dot_out``.

The first dot of a frame waits at the store input until every row of the
previous frame has retired. Frames therefore never share the band.

Collision placement
~~~~~~~~~~~~~~~~~~~

A dot of column c goes to the first free cell of its row in this order, where
``h = xs[6]`` tells which half of the column the dot lies in:

* h = 1 (right half): c, c + 1, c + 2, c - 1, c - 2
* h = 0 (left half): c, c - 1, c - 2, c + 1, c + 2

Cells outside 0 to 63 are skipped. A dot that finds no free cell is dropped and
counted in COUNT_FULL. The dot keeps its true x, so the cells of a row are not
always in x order; the builder sorts them.

Access schedule
~~~~~~~~~~~~~~~

Each dot causes four store accesses: the ingest write, one read when the
builder loads its row, the write-back of label and confidence, and one read
when egress reads its row. Port 0 of each macro takes writes, the ingest
write first, and reads in a cycle with no write; port 1 only reads. The
write-backs of a row therefore wait while ingest writes to the same macro.
The four kinds of access always go to rows in different states (open, closed,
relaxed or being relaxed, retired), so two accesses in one cycle never meet on
one address, and a read and a write of one address never fall in one cycle. The order in which the store grants
the ports is free and changes no output.

.. list-table:: Worst cases per macro and port
   :header-rows: 1

   * - Case
     - Load on one macro
     - Ports available
   * - Every dot of a row in the columns of one parity
     - builder read of the row at up to 1 dot per cycle, egress read of an
       older row, ingest writes of a newer row at 1 per cycle
     - port 1 for the reads, port 0 for the writes and for a read when idle.
       Up to 3.0 the row lies in one macro, and with every row so placed the
       macro carries four accesses a dot, so the eight-lane grade loses
       cycles. In 2.3 and 3.1 at most (2n + 1) / 3 of a row's n dots share a
       macro (`Macro balance`_), and the rate holds (`Release 2.0`_)
   * - A dense row (up to 64 dots) after a sparse one
     - builder read of 64 cells in 32 to 64 cycles while it emits the sparse
       row
     - the builder loads row r + 2 while it emits row r, so the load is
       hidden behind at least 2 x 32 scoring cycles of row r or waits on a
       full band
   * - Write-back and ingest on one macro in one cycle
     - two writes
     - the write-back waits a cycle. Both average one dot every 2 cycles,
       but ingest takes a dot every cycle while the band has room. While the
       write-backs of row r are pending, ingest can write only rows r + 4 to
       r + 7: row r is emitted only once row r + 1 is loaded, so closed, so
       every dot of rows up to r + 3 is stored, and row r + 8 waits for row
       r to retire. The write-backs of a row therefore wait at most once for
       each dot of those four rows, 128 cycles for 32-dot rows. The 32
       write-backs of one row waited up to 16 cycles in run
       rate_rows_balance on the store of 3.1 (`Release 2.0`_)

Rows are released to egress (relaxed) when relaxation reports that the last
write-back of the row is done, and retire when egress has read every cell.
Retiring clears the occupancy bitmap and moves the band base on.

Constellation builder
---------------------

The builder walks rows 0 to 31 of every frame, empty rows included. It loads
row q once it is closed and inside the band, reading the occupied cells in
column order. Only the first 32 occupied cells of a row form its working
window. Later cells stay in the store, leave unlabelled, and are counted in
COUNT_UNSCORED. Each loaded dot is inserted into a sorted buffer by its stored
x; a dot with the same x as an earlier one goes after it. A dot's index i is
its position in the sorted buffer.

The builder holds four row buffers of 32 entries (x and column), so it can load
row r + 2 while it emits row r from rows r - 1, r and r + 1. Row r is emitted
once row r + 1 is loaded (row 31 once the frame has ended). Rows -1 and 32 are
empty.

For dot i of row r and each adjacent row q (r - 1 and r + 1):

* the left neighbour is the entry of row q with the greatest index whose
  x is at most ``xs_i``, and the right neighbour the entry with the least
  index whose x is greater than ``xs_i``;
* the left offset is ``min(255, (xs_i - x_left) >> 1)`` and the right offset
  ``min(255, (x_right - xs_i) >> 1)``, or 255 where there is no such entry.

The four offsets are ordered left in r - 1, right in r - 1, left in r + 1,
right in r + 1. The builder passes on, with each dot, its row, index, column,
stored x, the four offsets, the indices of its left and right neighbours in
row r - 1 (with valid bits), and a row-last flag. A row with no dot in its
window is passed as one beat with no dot and the row-last flag set.

Pattern table and scoring
-------------------------

Table layout
~~~~~~~~~~~~

The pattern table holds 1,024 entries of 64 bits. Entry e = ``{row[4:0],
slot[4:0]}`` is in bank ``slot[1:0]`` at macro address ``{row, slot[4:2]}``.
The host loads the projector dots of row r sorted by x into slots 0 to 31 and
clears the valid bit of unused slots, so a row holds at most 32 projector dots.

.. list-table:: Low half (macro ``u_pattern_bB_lo``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - projector x ``xp`` (12.4)
   * - 25:16
     - projector ID
   * - 26
     - valid
   * - 31:27
     - stored and read back, unused by scoring

.. list-table:: High half (macro ``u_pattern_bB_hi``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - offset to the left neighbour in row r - 1
   * - 15:8
     - offset to the right neighbour in row r - 1
   * - 23:16
     - offset to the left neighbour in row r + 1
   * - 31:24
     - offset to the right neighbour in row r + 1

Window start
~~~~~~~~~~~~

``score_issue`` keeps two 16-bit fences for every row: fence 7 and fence 15.
A write of the low half of slot 7 (or 15) loads that fence with ``xp`` when the
written valid bit is 1 and with 0xFFFF when it is 0. The fence table is not
cleared by a core reset and is not written while the core is in reset, so it
always matches the table contents, which a core reset keeps. In test mode no
table write is done, and no fence is loaded either.

For a dot with stored x ``xs`` the lowest projector x that can match is
``lower = {xs, 3'b000} - DISP_MAX`` (signed). The window start w is 16 when
``lower > fence15``, else 8 when ``lower > fence7``, else 0. The window is slots
w to w + 15. Because the host sorts each row by x, the slots below w all lie
below ``lower``. A disparity range that spans at most nine projector dots of a
row (slots s to s + 8) then always lies inside the window, which the host
calibration keeps to. The start is computed from the dot that the builder
presents, before ``score_issue`` accepts it.

Candidate score
~~~~~~~~~~~~~~~

For the dot's offsets ``o[0..3]`` and a table entry with offsets ``p[0..3]``::

    score = |o0 - p0| + |o1 - p1| + |o2 - p2| + |o3 - p3|     (0 to 1020)
    d     = {xs, 3'b000} - xp                                   (signed 17 bits)

A candidate is valid when the entry's valid bit is 1 and ``DISP_MIN <= d <=
DISP_MAX``. The best candidate has the least score; of two with equal score
the lower slot wins. The second candidate is the best of the others. Each
carries valid, ID, score, disparity (16 bits, which a valid candidate always
fits) and slot. The ordering rule is total, so the merge tree gives the same
pair in any arrangement of lanes.

Issue and lanes
~~~~~~~~~~~~~~~

A dot is accepted at scoring when the ``score_issue`` input register loads it
(edge 0). With eight lanes its window is read in two batches of eight entries.
Lane (b, p) reads bank b on port p, low and high half together.

.. list-table::
   :header-rows: 1

   * - Batch
     - Lane (b, 0) reads slot
     - Lane (b, 1) reads slot
   * - A
     - w + b
     - w + 4 + b
   * - B
     - w + 8 + b
     - w + 12 + b

.. list-table:: Scoring latency with eight lanes
   :header-rows: 1

   * - Edge
     - Batch A
     - Batch B
   * - 0
     - dot accepted
     -
   * - 1
     - macros sample the address
     -
   * - 2
     - read data captured
     - macros sample the address
   * - 3
     - lane stage 1 (differences)
     - read data captured
   * - 4
     - lane stage 2 (sum, window check)
     - lane stage 1
   * - 5
     - channel merge
     - lane stage 2
   * - 6
     - array merge
     - channel merge
   * - 7
     -
     - array merge
   * - 8
     - top two of 16 registered
     -

The address path from edge 0 to the macros is one cycle of wire across the
array, with a final driver beside every macro pin. Read data leaves the macro
after the falling edge and is registered at the next rising edge in the
``sram_256x32`` wrapper, so that path has half a cycle. With four lanes, batch
k (0 to 3) reads slot w + 4k + b on port 0, the batches are sampled at edges 1
to 4, the channel and array merges are one stage, and the top two are
registered at edge 9. The bound of the specification is 9 cycles.

``score_issue`` measures the latency of every dot from edge 0 to the edge at
which its top two are registered, and keeps the last value and the largest
seen in SCORE_LATENCY.

Table access from the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register access to the table (words 0x800 to 0xFFF) uses port 0 of one
macro for one cycle, in a cycle in which no batch is issued. It holds the
acceptance of the next dot by one cycle, so no dot's latency changes. A read returns the macro's data two edges later. A write while
CONTROL.enable is 1 is carried out and sets STATUS.table_write_live, because a
dot scored around it may see either the old or the new entry.

Relaxation and claims
---------------------

Relaxation holds a window of three rows of up to 32 dots: for each dot its
column, both candidate IDs, the support of its second candidate and its
confidence, and for the last two rows the disparity of each dot's best
candidate. Pass 1 of a dot runs as soon as the results of its neighbours in
rows r - 1 and r have arrived, that is once dot i + 1 of row r is scored. Pass 2
of row r runs once pass 1 of the row has ended, beside pass 1 of row r + 1.
Each pass takes one dot per cycle in index order. Relaxation returns a row's
window slot to ``score_issue`` when pass 2 of the row ends; this credit is the
only way it stalls scoring.

Pass 1 (support)
~~~~~~~~~~~~~~~~

The neighbours of dot i of row r are its left and right neighbours in row
r - 1 (from the builder) and dots i - 1 and i + 1 of row r, where they exist.
A neighbour supports a disparity ``d`` when its best candidate is valid and
``|d_neighbour - d| <= SUPPORT_TOL``, with ``d_neighbour`` the disparity of its
best candidate as scored. ``s1`` counts the neighbours that support the dot's
best candidate and ``s2`` those that support its second (0 when the second is
not valid). Then::

    conf0 = 0                                  if best is not valid
          = 1                                  if best.score >= 224
          = 15 - (best.score >> 4)             otherwise
    conf1 = 0                                  if conf0 = 0
          = min(15, max(1, conf0 + 2 * s1 - 3)) otherwise

Pass 2 (claim)
~~~~~~~~~~~~~~

A projector ID is owned once a dot of the current frame has claimed it. Pass 2
takes the first rule that applies:

.. list-table::
   :header-rows: 1

   * - Condition
     - Label
     - Confidence
     - Claim
   * - best not valid
     - 0
     - 0
     - none
   * - ``conf1 < CONF_MIN``
     - 0
     - 0
     - none
   * - best ID not owned
     - best ID
     - conf1
     - best ID
   * - second valid, ``s2 >= 1``, second ID not owned and
       ``max(1, conf1 >> 1) >= CONF_MIN``
     - second ID
     - ``max(1, conf1 >> 1)``
     - second ID
   * - otherwise
     - 0
     - 0
     - none

The condition ``max(1, conf1 >> 1) >= CONF_MIN`` holds from release 2.2 on, so
that no dot leaves labelled below CONF_MIN. Releases 1.0 to 2.1 claim the second
candidate without it (CONF_MIN = 6 and conf1 = 7 give a label at confidence 3).

Claims are made in processing order: row by row, and by index within a row.
Of two dots that want one ID, the earlier in that order owns it, and the later
takes its second candidate or is cleared.

The claim bitmap reads the bits of both candidate IDs of the next dot every
cycle and writes the claim one cycle later. A bypass compares both IDs of the
next dot with the ID being written, so two dots in consecutive cycles see each
other's claims. After pass 2 of row 31 of a frame, the bitmap is cleared, and
pass 2 holds for two cycles around the clear. The next frame's first claim
therefore sees an empty bitmap, and no claim of the old frame is lost.

The write-back stores label and confidence of every windowed dot of the row.
When the last write-back of row r is done, the row is relaxed and egress may
read it.

Output
------

Egress reads relaxed rows in row order and their occupied cells in column
order, so every dot that entered the band leaves, labelled or not, in row and
column order. The rank of a dot is its position among the occupied cells of
its row in column order, held at 31 from the 32nd on.

.. list-table:: dot_out_data
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - stored x (12.1)
   * - 17:13
     - row
   * - 23:18
     - column of the cell that the dot took
   * - 33:24
     - label
   * - 37:34
     - confidence (0: unlabelled)
   * - 42:38
     - rank
   * - 46:43
     - frame number, modulo 16, counted from 0 after a core reset
   * - 47
     - marker: the beat carries no dot

dot_out_last is set on the last beat of every frame. Egress holds back the
latest dot it has read until it reads the next one or the frame ends, so the
frame's last dot carries the flag. A frame whose store received no dot ends
with a marker beat, in which every dot field is zero. The frame number of a
beat is that of its frame. Egress counts every dot beat in COUNT_DOTS_OUT and
every frame end in COUNT_FRAMES.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 12.5 ns (80 MHz) at ss_100C_1v60
     - everything but the register port front end
   * - reg_clk
     - 50 ns (20 MHz), asynchronous to core_clk
     - ``cfg_port`` and the reg side of ``cfg_bridge``

The register handshake crosses the domains as a four-phase pair of levels
(request and acknowledge), each through ``sync_2ff``. Address, write enable
and write data stand in holding registers on the reg side, and read data in a
holding register on the core side. They are stable while the level that
qualifies them is up, so they cross as qualified data. The holding registers
have no reset, so a reset of one side never changes data that the other side
may be sampling.

The reg reset is asserted asynchronously and released through ``reset_sync``.
The core reset is synchronized on assertion as well as release, because an
asynchronous assertion could reach the SRAM chip select and address registers
at different times and write a wrong entry. The synchronized reset first
drives the SRAM chip selects inactive as a timed input, and resets the other
core flip-flops through a further register one cycle later. The core reset must
be held low for at least four core_clk cycles, and takes effect at the third
rising edge of core_clk after core_rst_n falls.

A core reset alone clears the decoder and the registers but keeps the SRAM
contents and the window fences. A reg reset alone leaves the decoder running.
The outcome of each reset for an access in flight is in the interface document.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Clocks
   * - func
     - scan_en = 0, test_mode = 0
     - core_clk 12.5 ns, reg_clk 50 ns
   * - shift
     - scan_en = 1, test_mode = 1
     - core_clk and reg_clk 40 ns (25 MHz)

Every flip-flop is a scan flip-flop. There are eight chains on core_clk
(scan_in[7:0] to scan_out[7:0]) and one on reg_clk (scan_in[8] to
scan_out[8]), stitched by placement. No chain crosses domains, and none ends on
the first stage of a synchronizer. test_mode bypasses the reset synchronizers
and holds every SRAM chip select inactive. Clock gates take scan_en on their
test enable.

Floorplan
---------

The outline is a rectangle of about 1.6:1, long side west to east, fixed at RTL
freeze from 46% starting utilization. Utilization here is standard cells, taps
and macros over the core less the keep-out. The south-east corner, the east
half of the south quarter, is kept out for the chip's fuse bank: no cells or
macros, and no routing on met1 to met4. Signals route on met1 to met4, and the
power grid uses met4 and met5.

Macros stand in two rows of five, separated by a middle channel. The north row
is R0, with its port-0 pins (din0, dout0) facing the middle channel and its
port-1 dout facing the north channel. The south row is MX, so that its port-0
pins also face the middle channel and its port-1 dout faces the south channel.
The south row clears the keep-out.

.. list-table::
   :header-rows: 1

   * - Columns (west to east)
     - North row
     - South row
   * - 1, 2
     - ``u_pattern_b0_lo``, ``u_pattern_b0_hi``
     - ``u_pattern_b2_lo``, ``u_pattern_b2_hi``
   * - 3, 4
     - ``u_pattern_b1_lo``, ``u_pattern_b1_hi``
     - ``u_pattern_b3_lo``, ``u_pattern_b3_hi``
   * - 5
     - ``u_store_0``
     - ``u_store_1``

The two halves of a bank stand 60 um apart, so the channel between them holds
the low half's port-1 address pins (east edge) and the high half's port-0
address and control pins (west edge). Bank pairs are 100 um apart. Every macro
input pin has its own final driver within about 20 um, because the pins allow a
0.04 ns transition that no shared net meets.

Port 0 of every bank feeds a lane in the middle channel, and the merge tree
runs along the middle channel to the east. With four lanes the pattern macros'
port 1 is never selected, so the north and south channels hold no lanes; at
eight, port 1 of banks 0 and 1 would feed lanes in the north channel and port
1 of banks 2 and 3 lanes in the south channel. The
ingress, rectifier and binner sit at the west edge. The builder, relaxation,
claim bitmap and egress sit around the store column and in the east strip,
or where the placer finds room nearby (the floorplan document gives where they
are placed). The register port and the clock entry sit in the north channel.

The core_clk tree balances the macros' clock pins with their capture
flip-flops, because the read path has half a cycle. The floorplan figures and
their derivation are in the floorplan document (Dot-ID decoder floorplan).

RTL freeze
----------

The RTL is frozen at commit fe2318f. From then on an RTL change needs a reason
from a report, a review finding or a failing test, given in its commit and its
run record. The outline is fixed from that RTL's synthesis (run record RTL
freeze):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 40,753, of which 13,560 are flip-flops
   * - Standard cells, flip-flops counted as scan flip-flops
     - 573,551 um2
   * - Macros
     - 1,907,126 um2 (ten sky130_sram_1kbyte_1rw1r_32x256_8)
   * - Die
     - 3,190.10 by 1,993.76 um, aspect 1.600, long side west to east
   * - Core
     - 4.60, 5.44 to 3,185.50, 1,988.32 um
   * - Keep-out
     - 1,595.28, 0.00 to 3,190.10, 497.76 um
   * - Utilization at the floorplan, taps in
     - 46.0% of the core less the keep-out (40.3% of the whole core)
   * - Utilization after routing
     - 42.0% of the whole core (sign-off placement check)

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss_100C_1v60, 5% derate, 375 ps uncertainty
   * - dot_in to the first register
     - 12.5 - 5.0 - 0.375 = 7.125 ns
   * - last register to dot_out
     - 12.5 - 5.6 - 0.375 = 6.525 ns
   * - cfg ports
     - 50 - 20 - 0.375 = 29.625 ns
   * - pattern and store dout (falling edge) to capture
     - 6.25 - 0.53 (clock to output, typical view with 10% derate) - 0.375 -
       setup, about 5.2 ns (estimate, typical SRAM view)
   * - score_issue register to macro address
     - one cycle, including about 2 mm of wire
   * - claim bitmap read
     - two 10-bit indices into two 1,024:1 muxes with the bypass, one cycle
   * - rectifier multiply
     - 16 x 18 signed, split over two stages
   * - lane stage 2
     - four 8-bit absolute differences summed, and a 17-bit disparity compared
       against two bounds

The SRAMs have a typical view only, so every figure that rests on them is an
estimate.

Release 2.0
-----------

Release 2.0 is the eight-lane grade: the function of release 1.1 with
SCORE_LANES = 8 and VERSION 0x0D1D0200, in the footprint of 1.x. Both ports of
every pattern bank feed a lane, a dot is scored every 2 cycles, and its top
two candidates are registered at edge 8 (`Issue and lanes`_). Everything else
seen at the ports and registers is that of release 1.1. The derivative's
source is the tree of release 1.0 with the patch of 1.1 and the patch
``x8/release_2_0.patch``, applied to a copy by ``make x8-source``.

At two cycles a dot, scoring needs a new constellation every second cycle,
which is the builder's own emission rate. The four row buffers of 1.x load row
r + 2 only while row r is emitted, so a full row two rows after a sparse one
kept scoring waiting (run record Eight-lane RTL freeze). The builder of 2.0
holds five row buffers (load, ahead, next, current and previous). A finished
row passes from the load buffer to the ahead buffer at the edge of its last
insertion, once the ahead buffer is free, and moves on to the next, current
and previous buffers as emission advances, so every neighbour search still
reads fixed registers. The next row is requested in the cycle after the last
beat of a row is taken, and the store holds that row's first beats while the
load buffer still holds a finished row. Loads therefore run back to back while
a buffer is free, and row r + 3 is loaded while row r is emitted. Row r is
emitted once row r + 1 is loaded (row 31 once it is loaded itself), at one dot
every 2 cycles.

For the access schedule, a row of n occupied cells is read on port 1 in n + 5
cycles from its grant, and in up to 2n + 5 cycles while egress reads the same
macro and port 0 carries writes. Back to back, a row takes n + 6 cycles and
an empty row 2. The load of row q + 3 runs while rows q and q + 1 are
emitted, so once row q + 3 is closed its load is hidden when n(q + 3) + 6 is
at most 2 (max(1, n(q)) + max(1, n(q + 1))). A row of 32 dots then needs 19
dots in the two rows before it, where the builder of 1.x needed 20 dots in
the one row two before it. A row is granted only when it is closed and inside
the band, so no write meets its addresses.

In the rest of this section a full row holds 28 to 32 dots and a light row
fewer than 24. Cycles lost are counted at scoring from the first dot of row 4
to the first dot of row 28, beyond 2 cycles for each dot of rows 4 to 27, or
the same way at dot_out, with dot_in valid in every cycle and dot_out_ready
high. The figures below are those of the store of 2.3 and 3.1 (`Releases 2.3
and 3.1`_), as the frames of run rate_rows_balance (``make r31-rate-rows``, on
the RTL of 3.1 and of 1.1) read them. They are readings, not bounds. The
releases 2.0 to 3.0, whose columns alone choose the macro, lose more where the
dots fall in one macro (`Releases 2.3 and 3.1`_).

Where the dots of a row fall in the store sets the macro that each of their
accesses meets, and so how often write-backs and row reads wait (`Access
schedule`_). The run places the dots in eight ways:

* spread: x steps of 84 to 120 pixels, with a disparity of 45 to 95 pixels
  that varies smoothly along the row;
* pitch: projector dots from below pixel 62.5 in x steps of 114.7 to 117.2
  pixels, with one disparity of 50 to 125 pixels for each row;
* one macro: one dot in every second column, in the columns whose parity is
  row[1], which up to 3.0 puts every dot of the frame in ``u_store_0``;
* pairs last, column runs, and runs with pairs last, drawn against the rule of
  `Macro balance`_ so that macro 0 takes the most: lone dots first and then the
  second dots of the pairs whose lone dot went to macro 1, so that macro 0
  holds 21 of 32 dots in every row; lone dots sent alternately from both ends
  of the row, so that macro 0 holds the low half of its columns in an unbroken
  run of up to 16; and both together;
* even columns and columns of parity row[0], which up to 3.0 put each row in
  one macro.

Scoring keeps one dot every 2 cycles from the first dot of row 4 to the first
dot of row 28 on every frame whose rows all hold 24 to 32 dots, whatever
columns the dots fall in. The rule rests on the balance of `Macro balance`_,
which leaves no macro more than (2n + 1) / 3 of a row's n dots, and on the
frames of the run: 750 such frames in all eight placements, 600 of them spread
and 25 in each other placement (24 drawn at random and one of 32-dot rows),
read exactly 2.000 cycles a dot. It is not proved over every frame. At dot_out
the same window reads 1.938 to 2.038 cycles a dot on the 600 spread frames. A
row's first beat leaves about 3 cycles later, after its first dot is scored,
for each dot that the row holds, so the counts of rows 4 and 28 move the ends
of the window.

Light rows hold scoring in three ways, which often meet:

* Relaxation returns a row's slot in its window of three rows, empty rows
  included, when pass 2 of the row ends. The write-backs of a row wait while
  ingest writes to the same store macro (`Access schedule`_). In the frames
  below, the slot of row 6 (32 dots) returned 48 to 62 cycles after its last
  dot was scored, in every placement. A full row followed by two light rows
  holds the first dot of the next row until then.
* Two light rows two rows before a full row leave the full row's load exposed,
  by the formula above.
* A row closes only when the first dot of the row three after it is taken at
  the store input, and with the band full that dot waits until older rows have
  left at dot_out. Light rows between full ones let scoring reach a row before
  it is closed and loaded, so the builder waits although neither pattern above
  is present.

The table gives the cycles lost at scoring in frames with a full row of 28 or
32 dots just before two rows, or two rows after them, among rows of 24 and 32
dots, by the number of dots that the two rows hold together (136 frames in
each column).

.. list-table::
   :header-rows: 1

   * - Dots in the two rows
     - Full row just before: spread
     - one macro
     - pairs last
     - Full row two rows after: spread
     - one macro
     - pairs last
   * - 0
     - 47 to 58
     - 48 to 58
     - 53 to 61
     - 48 to 53
     - 48 to 52
     - 51 to 58
   * - 8
     - 32 to 44
     - 34 to 44
     - 39 to 45
     - 29 to 40
     - 31 to 36
     - 34 to 42
   * - 16
     - 18 to 26
     - 18 to 26
     - 21 to 29
     - 14 to 24
     - 14 to 18
     - 19 to 28
   * - 24
     - 5 to 16
     - 2 to 12
     - 5 to 14
     - 0 to 8
     - 0 to 6
     - 0 to 11
   * - 32
     - 0
     - 0
     - 0 to 4
     - 0
     - 0
     - 0

On spread frames drawn at random, in which no two rows with fewer than 28
dots together stand just after a full row or two rows before one, scoring
reads as follows. In the frames of 16 dots a row or more no dot was held for
a row credit, so every cycle lost there was a wait on the builder, up to 6
before one row with rows of 22 to 32 dots and up to 36 with rows of 16 to 32.

.. list-table::
   :header-rows: 1

   * - Dots per row
     - Frames
     - Cycles a dot at scoring
   * - 24 to 32
     - 600
     - 2.000
   * - 22 to 32
     - 600
     - 2.000 to 2.009
   * - 20 to 32
     - 200
     - 2.000 to 2.003
   * - 16 to 32
     - 200
     - 2.000 to 2.079
   * - 8 to 32
     - 200
     - 2.000 to 2.229
   * - 8 to 32, four lanes (release 1.1)
     - 200
     - 4.000 to 4.008

A full row followed by two empty rows shows the first way and the third. The
frames hold 32 dots in every row but the empty ones.

.. list-table::
   :header-rows: 1

   * - Empty rows
     - Placement
     - Frames
     - Lost at scoring
     - Lost at dot_out
   * - 7, 8 and 10
     - spread
     - 6
     - 104 to 108
     - 91 to 97
   * - 7, 8 and 10
     - pitch
     - 32
     - 101 to 113
     - 90 to 102
   * - 7, 8 and 10
     - one macro
     - 1
     - 107
     - 97
   * - 7, 8 and 10
     - pairs last
     - 1
     - 112
     - 96
   * - 7 and 8
     - spread
     - 6
     - 47 to 58
     - 38 to 47
   * - 7 and 8
     - pitch
     - 32
     - 47 to 59
     - 37 to 46
   * - 7 and 8
     - one macro
     - 1
     - 54
     - 45
   * - 7 and 8
     - pairs last
     - 1
     - 61
     - 45
   * - 10
     - every placement
     - 40
     - 2
     - -14 to -7

With rows 7, 8 and 10 empty, counted from the acceptance of row 6's last dot
at scoring, the 40 frames read as follows:

* Rows 7 and 8 pass as empty beats at cycles 2 and 4.
* The first dot of row 9 is presented at cycle 6 to 18 and waits for a row
  credit. It is accepted at cycle 49 to 63, one cycle after row 6's slot
  returns.
* Row 6's 32 write-backs run from cycle 16 to cycle 51 to 64, and wait 3 to 16
  of those cycles on ingest writes to the same macro.
* The hold delays row 6 at dot_out (first beat at cycle 61 to 74), and the dots
  of row 14 wait for its slot, so the first dot of row 15 is taken only at
  cycle 122 to 135. Row 12 closes then, its load starts a cycle later, and the
  builder waits 50 to 52 cycles before row 11.

With row 10 full instead, the builder's load of row 10 holds row 9, which is
presented at cycle 44 to 56 and accepted at cycle 49 to 63. With four lanes
the three kinds of frame cost 80, 76 and 36 cycles in both windows, in each of
their 15 frames with the dots spread, at a pitch or in one macro.

The sustained workload of 2.0 (test=workload) has rows of mixed density with
full rows after sparse ones, spread dots, and no sequence in which relaxation
holds scoring (Dot-ID decoder verification, Release 2.0).


Release 2.1
-----------

Release 2.1 is the eight-lane grade laid out again for production, so that a
later functional fix can be made in metal and vias alone. Its function is that
of release 2.0 except VERSION, which reads 0x0D1D0201. Its source is the tree
of 2.0 with the patch ``x8/release_2_1.patch``, applied to a copy by ``make
r21-source``.

VERSION[7:0] is the metal revision. The module metal_revision in cfg_regs
takes the value as a parameter, and in synthesis each of its eight bits is a
wire to the HI or the LO output of a tie cell of its own
(sky130_fd_sc_hd__conb_1), so the read multiplexer never folds it. A
metal-only change renumbers the release by moving those wires. The layout holds
the eight cells from repair and from the tie fanout repair, and stands them as one group (about 19
by 11 um after legalisation) beside the gates of the read multiplexer that they
feed. In simulation
the module is a plain assignment of its parameter.

The layout holds spare cells in clusters of 17: two scan flip-flops with reset
(sky130_fd_sc_hd__sdfrtp_2), three NAND2, three NOR2, two inverters, two
MUX2, one XOR2, one A21OI, one O21AI and one buffer, all of drive 2, and one
tie cell. Every spare has the name prefix ``spare_`` and its cluster's number
(``spare_07_nand2_1``, ``spare_07_tie``). Every input is tied, through the
cluster's tie cell, and every output is open. The spare flip-flops hang on the
ungated core_clk tree as sinks that the tree balances, their reset is held high
(inactive), and their scan enable, scan input and data input are tied low, so
that they stand outside the chains. A fix that uses one stitches it into a
chain in metal (scan input from a neighbour on the chain, its output to the
next flip-flop's scan input, scan enable to scan_en), so full scan is kept.

The clusters stand on a grid that puts every point of the standard-cell area
within 245 um (Manhattan) of a cluster's centre, so that every flip-flop is
within 250 um of one. A row of clusters in the middle of a band of height b
reaches every point of the band with a spacing of 2 (245 - b/2) um. Each
channel along x takes the number of bands that needs the fewest clusters, and
odd rows stand half a spacing off the even ones. The strips beside the macro
rows take a cluster wherever the channels leave a point out of reach, and each
gap between two macros of a row takes one at its centre, because repair and
legalisation put flip-flops there.

.. list-table:: Spare grid of release 2.1 (flow log of run Release 2.1)
   :header-rows: 1

   * - Region
     - Height
     - Clusters
   * - North strip
     - 244 um
     - 13, one row
   * - Middle channel
     - 352 um
     - 23, one row
   * - South-west region
     - 573 um
     - 17, two rows
   * - Strip above the keep-out
     - 80 um
     - 4, one row
   * - West and east strips beside the macro rows
     - 157 and 295 um wide
     - 8
   * - Gaps between macros
     - 60 and 100 um wide
     - 8

The 73 clusters hold 1,241 cells, 2.8% of the 44,536 cells of synthesis. The
estimate of about 45 clusters assumed that a cluster's reach covers a diamond
of 0.125 mm2; the channels are too low for that, and the gaps between macros
add eight. A spare gate of drive 2 that drives 250 um of wire is estimated to
add about 0.3 ns at ss, a figure that no run has measured.

The clusters are created after the first global placement, once the chains
are stitched, so that no chain takes a spare, and are legalised with the tie
cells' padding. They are then held FIRM, and the spare gates, tie cells and tie
nets are kept from repair (dont_touch). The spare flip-flops carry no
dont_touch, which would stop the tree builder.

The clock tree of 2.1 corrects two causes found in the tree of 2.0 (run record
Clock tree of release 2.1). Before the tree is built, every clock gate whose
registers span more than 400 um is cloned, its registers are split by place
into groups that fit, and each clone stands at the centre of its group with
the gate's own enable, test enable and clock, so no gated branch spans the
die. After detailed routing the tree is evened out against the slow corner's
extraction, because routing moves its branches by different amounts. The
equivalence check of the routed netlist folds the clones back into their
gates, once their inputs are seen to come from the same sources.

Release 2.2
-----------

Release 2.2 is release 2.1 with the second-candidate claim held to CONF_MIN
(Pass 2 above), made as a metal-only change of the routed layout of 2.1. Every
cell, master, place and orientation of 2.1 stays, fill cells included, and only
metal and vias change. VERSION reads 0x0D1D0202. The source is the tree of 2.1
with the patch ``eco/release_2_2.patch``, applied to a copy by ``make
r22-source``, and the layout is made by ``make r22-eco`` from the routed
database of 2.1.

In the RTL, take_second gains the term ``second_confidence >= confidence_min``.
Both inputs are register outputs, decide.entry.confidence[3:1] and the active
confidence_min. In the layout the term joins where decide.entry.second_supported
enters the claim logic, after the first of the two inverters that repair put on
that register's output, so the scan path from the register is unchanged.

The active confidence_min lies in cfg_regs, about 1,000 um west of the decide
registers. Its four bits cross the middle channel through a spare repeater in
each of the clusters 22 to 28 and in cluster 29 for bits 0 and 1, 138 um
apart. The taps on the register outputs reach only cluster 22, 57 to 69 um
away. With c = confidence[3:1], m = confidence_min and t = max(1, c), the claim
needs ``m[3] = 0`` and ``m[2:0] <= t``. The comparison is built from bit 0 up
as ``m[k:0] > t[k:0] = MAJ(m[k], ~t[k], m[k-1:0] > t[k-1:0])``, each majority
from two NAND or NOR gates and an O21AI or A21OI, so that confidence_min, the
late input, passes six gates. Cluster 30 takes every tap on the decide
registers and cluster 29 drives the claim logic through its buffer.

.. list-table:: Spare cells of release 2.2 (spare map eco/release_2_2_spares.tsv)
   :header-rows: 1

   * - Clusters
     - Cells
     - Function
   * - 22 to 28, 29
     - 28 inverters, NAND2 and buffers, and 2 inverters
     - repeaters of confidence_min[3:0]
   * - 30
     - 3 NAND2, 2 NOR2, O21AI, buffer
     - t from the decide registers, ``m[1:0] > t[1:0]``, and a copy of
       confidence[3] for cluster 29
   * - 29
     - 3 NOR2, A21OI, NAND2, buffer
     - ``m[2:0] > t``, the claim gate and its driver

VERSION[7:0] is moved from 0x01 to 0x02 by moving the load of bit 0 from the HI
to the LO output of its tie cell, and that of bit 1 from LO to HI.

The patch touches 71 nets: 43 new ones, 7 tapped signal nets and 7 tie nets
that keep every wire of 2.1 and gain a branch, the output of the cut inverter
and 9 tie nets that lose pins and are routed again, and the four revision nets.
They are routed on met1 to met3 in a copy of the layout in which every other
net is held as fixed metal, and their wires are then put into the patched
layout. Metal fill of met1 to met3 within 3 um of their wires is cleared. The
masks that may change are therefore mcon, met1, via, met2, via2 and met3, and
li1, via3, met4, via4 and met5 stay as in 2.1.


Release 3.0
-----------

Release 3.0 is the function of 2.2 laid out again in a smaller outline, for a
chip that gives the decoder a smaller slot; 2.2 stays the grade for the outline
of 1.x. Its registers, address map, ports, port budgets, clocks, modes, rate
and scoring latency are those of 2.2, with the claim rule of 2.2 synthesized as
ordinary logic, and VERSION reads 0x0D1D0300, the metal revision 0x00 from the
eight tie cells. The source is the tree of 2.2 with the patch
``x8/release_3_0.patch``, applied to a copy by ``make r30-source``; the RTL is
frozen as it stands.

.. list-table:: Release 3.0 against 2.2
   :header-rows: 1

   * - Item
     - 2.2
     - 3.0
   * - Outline
     - 3,190.10 x 1,993.76 um
     - 2,863.96 x 1,789.76 um, solved for 60% with the keep-out box held
   * - Keep-out
     - 1,594.82 x 497.76 um at the south-east corner
     - the same box at the south-east corner, 15.5% of the outline
   * - Macro rows
     - two rows of five; halves 60 um and bank pairs 100 um apart
     - the same rows, columns and orientations; bank pairs and store 80 um apart
   * - Pins
     - the positions of 1.0
     - the edges and order of 1.0, moved along the new edges
   * - Placement density
     - 0.40
     - 0.55
   * - Clock tree
     - slew aim of the libraries; skew 0.276 ns, L 3.772 ns at ss
     - slew aim of 0.12 ns at the registers; skew 0.350 ns, L 4.328 ns at ss,
       both open
   * - Spare clusters
     - 73
     - 52, by the same rules (every point within 245 um, at most 3% of the
       cells)

The floorplan document gives the outline and its solution, and the run records
Release 3.0 trial floorplans and Clock tree of release 3.0 the trials that led
to the figures above. At 60% the floorplan routes only because the strips
beside the macro rows are wide enough for the ingress on the west and for the
drivers of the store's port-1 address pins on the east; a narrower strip
overflowed in every trial. The metal revision cells are placed at the centre
of their loads after the global placement as well as after the first one,
since a held tie net takes no antenna diode, and rows end three sites short of
the keep-out's west edge.

Digests of the routed layout's components (``x8/release_3_0.digest``) and of
its metal from li1 to met5 (``x8/release_3_0.metal``) are committed at release,
and ``make r30-digest`` and ``make r30-metal`` compare every rebuild with them,
so that a later metal-only change of 3.0 starts from the released layout.


Releases 2.3 and 3.1
--------------------

Releases 2.3 and 3.1 are releases 2.2 and 3.0 with a dot store that spreads
every row over both of its macros. Up to 3.0 the column alone chooses the
macro (`Band and macros`_), so a frame whose dots all lie in the columns of
one parity puts the four accesses of every dot on one macro, and the
eight-lane grade loses 55 to 96 cycles on 24 frames of 24 to 32 dots a row,
and 20 on 32-dot rows (run rate_rows_placement). 2.3 and 3.1 keep one dot
every 2 cycles on every such frame (`Release 2.0`_). A dot takes the same
cell, and dot_out gives the same beats in the same order, as in 2.2 and 3.0,
so nothing else seen at the ports and registers changes.

.. list-table::
   :header-rows: 1

   * - Release
     - Source
     - Layout
     - VERSION
   * - 2.3
     - the tree of 2.2 with ``x8/store_balance.patch`` and
       ``x8/release_2_3.patch`` (``make r23-source``)
     - laid out again in the outline and pins of 1.x by the flow of 2.1, with
       spare clusters, and the metal revision cells set again beside their
       loads on the routed layout
     - 0x0D1D0203
   * - 3.1
     - the tree of 3.0 with ``x8/store_balance.patch`` and
       ``x8/release_3_1.patch`` (``make r31-source``)
     - laid out again in the outline and pins of 3.0 by the flow of 3.0
     - 0x0D1D0301

The targets of 2.3 are those of 2.1 (``make r23-place`` runs ``r21-place``
with the folder, patches, sign-off configuration and views of 2.3), and those
of 3.1 are those of 3.0. The RTL of 2.3 and 3.1 differs only in VERSION.

Macro balance
~~~~~~~~~~~~~

A cell (r, c) lies in macro ``c[0] ^ r[1] ^ s`` at the address of the earlier
releases, ``{r[2:0], c[5:1]}``, where s is a bit of band slot ``r[2:0]`` and
column pair ``c[5:1]``. The bit is set when a dot is placed in the pair:

* a dot whose partner cell (column ``c ^ 1``) is empty takes macro 1 if its row
  holds more dots in macro 0 than in macro 1, macro 0 if it holds fewer, and
  macro ``c[0] ^ r[1]`` if both hold as many;
* a dot whose partner cell holds a dot takes the other macro.

The two cells of a pair therefore lie in different macros, each at the pair's
address. Each band slot holds its row's count of dots in macro 0 less those in
macro 1, cleared when the row retires, and a bit s for each of its 32 pairs
(256 bits, without reset, since a bit is written with every dot placed in its
pair, before any read of the pair). Both are written a cycle after the
placement, with the macro write, so that they stay off the placement loop;
the next dot of the same row takes the dot placed just before it from the
placed write. The builder's and egress's reads and the write-back find the
macro from s.

Under this rule a row of n dots puts at most (2n + 1) / 3 of them, rounded
down, in one macro, whatever their columns and order: 16 of 24, 19 of 28 and
21 of 32. A row reaches that share when its last dots complete pairs whose
first dot went to the other macro. ``make macro-balance`` searches every
order of placements of one row of 1 to 42 dots under the rule, and fails on
the rule of the earlier releases, in which the columns alone choose.

