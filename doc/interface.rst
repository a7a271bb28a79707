Dot-ID decoder interface
========================

The decoder has three interfaces: the dot input from the centroid stage, the
labelled-dot output to triangulation, both on core_clk, and the register port
on reg_clk. This document gives what is seen at the ports and registers. The
function behind them is in the specification (Dot-ID decoder specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - decoder clock, 80 MHz
   * - core_rst_n
     - in
     - 1
     -
     - core reset, active low, held for at least 4 core_clk cycles
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 20 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     -
     - register port reset, active low, asynchronous assertion, held for at
       least one reg_clk cycle
   * - dot_in_valid
     - in
     - 1
     - core_clk
     - a dot is offered
   * - dot_in_data
     - in
     - 40
     - core_clk
     - {intensity[7:0], y[15:0], x[15:0]}, x and y in 12.4 pixels
   * - dot_in_last
     - in
     - 1
     - core_clk
     - the dot is the last of its frame
   * - dot_in_ready
     - out
     - 1
     - core_clk
     - the decoder takes the offered dot
   * - dot_out_valid
     - out
     - 1
     - core_clk
     - a labelled dot or marker is offered
   * - dot_out_data
     - out
     - 48
     - core_clk
     - labelled dot, layout below
   * - dot_out_last
     - out
     - 1
     - core_clk
     - the beat is the last of its frame
   * - dot_out_ready
     - in
     - 1
     - core_clk
     - triangulation takes the offered beat
   * - cfg_req
     - in
     - 1
     - reg_clk
     - request level
   * - cfg_we
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - cfg_addr
     - in
     - 12
     - reg_clk
     - word address
   * - cfg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - cfg_ack
     - out
     - 1
     - reg_clk
     - acknowledge level
   * - cfg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while cfg_ack is high after a read
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 9
     - core_clk (7:0), reg_clk (8)
     - scan chain inputs
   * - scan_out
     - out
     - 9
     - core_clk (7:0), reg_clk (8)
     - scan chain outputs

Every output leaves a flip-flop with no logic after it. Every input reaches
flip-flops through at most a load-enable mux.

Dot streams
-----------

Both dot interfaces transfer a beat in every cycle in which valid and ready are
both high at the rising edge of core_clk. A source holds valid, data and last
until the beat is taken. dot_in_ready may fall at any time. The decoder never
drops or repeats a beat under back-pressure. dot_in_ready is low while
CONTROL.enable is 0.

The frame end is dot_in_last on the last dot of the frame. Every frame that
enters leaves with exactly one beat that has dot_out_last set. The output of a
frame depends only on the frame's input dots, the pattern table and the active
registers, never on the timing of either stream.

.. list-table:: dot_out_data
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - stored x (12.1 pixels, rectified)
   * - 17:13
     - row (0 to 31)
   * - 23:18
     - column of the cell that the dot took (0 to 63)
   * - 33:24
     - label: projector ID, 0 when unlabelled
   * - 37:34
     - confidence, 0 when unlabelled
   * - 42:38
     - rank of the dot in its row, in column order, held at 31
   * - 46:43
     - frame number modulo 16
   * - 47
     - marker: no dot, sent only as the last beat of a frame that stored no
       dot

Register port
-------------

A transfer is a four-phase handshake on reg_clk. The host raises cfg_req with
cfg_we, cfg_addr and cfg_wdata, and holds all four until cfg_ack rises. For a
read, cfg_rdata is valid from the edge at which cfg_ack rises until cfg_req
falls. The host then drops cfg_req, and the decoder drops cfg_ack once its
core side has returned to idle. The host raises the next request only after it
has seen cfg_ack low. Outside resets, cfg_ack rises at most 10 reg_clk cycles
after cfg_req rises, and falls at most 7 after cfg_req falls. The first
request after a reg reset is acknowledged within 16. reg_clk may stop while
cfg_req and cfg_ack are low.

Addresses are word addresses. An address outside the map reads 0 and ignores a
write.

.. list-table:: Register map
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - VERSION
     - R
     - 0x0D1D0101
     - block identity; each release's value is under Releases
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] enable: dot_in_ready may rise. [1] commit: write 1 to request that
       the shadows take effect; reads 1 while the request is pending. Writing
       0 to commit does not cancel a pending request.
   * - 0x002
     - STATUS
     - R, W1C
     - 0x4
     - [0] table_write_live: a table write happened while CONTROL.enable was
       1 (write 1 to clear). [1] commit pending (read only). [2] idle: every
       frame whose first dot was taken at dot_in has sent its last beat
       (read only).
   * - 0x004
     - COEF_A
     - RW
     - 0x10000
     - [17:0] A, Q2.16, shadow
   * - 0x005
     - COEF_B
     - RW
     - 0
     - [17:0] B, Q2.16, shadow
   * - 0x006
     - COEF_C
     - RW
     - 0
     - [19:0] C, 12.4 pixels, shadow
   * - 0x007
     - COEF_D
     - RW
     - 0
     - [17:0] D, Q2.16, shadow
   * - 0x008
     - COEF_E
     - RW
     - 0x10000
     - [17:0] E, Q2.16, shadow
   * - 0x009
     - COEF_F
     - RW
     - 0
     - [19:0] F, 12.4 pixels, shadow
   * - 0x00A
     - DISP_MIN
     - RW
     - 0
     - [15:0] least disparity, signed 12.4, shadow
   * - 0x00B
     - DISP_MAX
     - RW
     - 0x7FFF
     - [15:0] greatest disparity, signed 12.4, shadow
   * - 0x00C
     - SUPPORT_TOL
     - RW
     - 0x0040
     - [15:0] support tolerance, 12.4, shadow
   * - 0x00D
     - CONF_MIN
     - RW
     - 0
     - [3:0] least confidence that may claim, shadow (for the second
       candidate from release 2.2 on, see Releases)
   * - 0x010
     - COUNT_RANGE
     - R, write clears
     - 0
     - [15:0] dots out of range
   * - 0x011
     - COUNT_LATE
     - R, write clears
     - 0
     - [15:0] dots for a closed row
   * - 0x012
     - COUNT_FULL
     - R, write clears
     - 0
     - [15:0] dots that found no free cell
   * - 0x013
     - COUNT_UNSCORED
     - R, write clears
     - 0
     - [15:0] dots beyond the 32-dot window of their row
   * - 0x014
     - COUNT_DOTS_OUT
     - R, write clears
     - 0
     - [15:0] dot beats sent (markers not counted)
   * - 0x015
     - COUNT_FRAMES
     - R, write clears
     - 0
     - [15:0] frames sent
   * - 0x016
     - SCORE_LATENCY
     - R, write clears
     - 0
     - [7:0] accept-to-result latency of the last scored dot in core_clk
       cycles, [15:8] the largest seen
   * - 0x800 + 2e
     - PATTERN_LO(e)
     - RW
     - kept
     - low half of pattern entry e (0 to 1023)
   * - 0x801 + 2e
     - PATTERN_HI(e)
     - RW
     - kept
     - high half of pattern entry e

Bits not named read 0. A counter holds at 0xFFFF once it gets there, until a
write clears it, so a count of 0xFFFF means 65,535 events or more. A write clears
a counter, and an event in the cycle of the clear is not counted. A shadow reads
back the value last written, zero-extended. The active copies are not readable.

Releases
~~~~~~~~

The register behaviour above is that of releases 1.1 and 2.0 to 3.1.
Release 1.0 differs in two registers only. Releases 2.0 to 3.1, the eight-lane
grade, score a dot every 2 cycles where 1.x takes 4, so dots pass through the
band sooner, and VERSION tells the grades and releases apart. From 2.1 on
VERSION[7:0] is the metal revision, which a metal-only release changes. Release
2.2 holds the claim of a dot's second candidate to CONF_MIN, so CONF_MIN bounds
the confidence of every labelled dot; in the earlier releases a second
candidate is claimed at ``max(1, conf1 >> 1)`` even where that is below
CONF_MIN. Release 3.0 is the function of 2.2 in a smaller outline, with the
pins on the same edges in the same order at other places (integration notes,
Release 3.0). Releases 2.3 and 3.1 are 2.2 and 3.0 with a dot store that
spreads every row over both of its macros, so that they keep the rate of one
dot every 2 cycles whatever columns the dots fall in (specification, Releases
2.3 and 3.1). A dot takes the same cell, and dot_out gives the same beats in
the same order, as in 2.2 and 3.0. The ports, port timing, register map and
every other register are the same in all eight.

.. list-table::
   :header-rows: 1

   * - Register or rule
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
     - Release 3.0
     - Release 2.3
     - Release 3.1
   * - VERSION
     - 0x0D1D0100
     - 0x0D1D0101
     - 0x0D1D0200
     - 0x0D1D0201
     - 0x0D1D0202
     - 0x0D1D0300
     - 0x0D1D0203
     - 0x0D1D0301
   * - COUNT_RANGE, COUNT_LATE, COUNT_FULL, COUNT_UNSCORED, COUNT_DOTS_OUT,
       COUNT_FRAMES
     - wrap from 0xFFFF to 0
     - hold at 0xFFFF until a write clears them
     - as 1.1
     - as 1.1
     - as 1.1
     - as 1.1
     - as 1.1
     - as 1.1
   * - SCORE_LATENCY
     - 9 cycles (four lanes)
     - as 1.0
     - 8 cycles (eight lanes)
     - as 2.0
     - as 2.0
     - as 2.0
     - as 2.0
     - as 2.0
   * - Claim of the second candidate (specification, Pass 2)
     - at ``max(1, conf1 >> 1)``, also below CONF_MIN
     - as 1.0
     - as 1.0
     - as 1.0
     - only where ``max(1, conf1 >> 1) >= CONF_MIN``; otherwise the dot is
       unlabelled and nothing is claimed
     - as 2.2
     - as 2.2
     - as 2.2

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write while dots are scored
     - Carried out. The next dot's issue waits one cycle. STATUS.table_write_live
       is set if CONTROL.enable is 1. A dot scored in the same frame may see
       the old or the new entry; the order is free. A rewrite of slot 7 or 15
       changes the window fence one dot after the entry.
   * - Table read while dots are scored
     - Carried out, as the write, without the flag.
   * - Shadow write while a commit is pending
     - The write is taken and the pending commit is cleared. If the write and
       the commit's apply fall in one cycle, the write wins and nothing is
       applied.
   * - Commit set while frame k is in flight
     - Applied at the next frame boundary of the rectifier, once earlier
       frames have left dot_out. Frame k keeps the old values if its first dot
       passed the rectifier before the commit was set. A commit acknowledged
       while the decoder is idle applies to the next frame.
   * - Two dots of one frame claim one projector ID
     - The first in processing order (row, then x order within the row) owns
       it. The second takes its second candidate if that is supported and
       free (from release 2.2 on, also only at a confidence of at least
       CONF_MIN), and is unlabelled otherwise.
   * - Two or three dots in one column of a row
     - Collision placement (specification, Dot store). Every placed dot
       leaves, in column order of the cells it took.
   * - Frame end meets a claim
     - The claim bitmap is cleared after the last claim of the frame. The next
       frame starts with no owned ID.
   * - Last dot of a frame out of range, late or without a cell
     - The dot is dropped and counted. The frame end still leaves, on the last
       dot that was stored or on a marker beat.

Resets
------

No port takes a transfer while the logic behind it is in reset. During a core
reset dot_in_ready and dot_out_valid are low, and no register request is
acknowledged from three reg_clk cycles after core_rst_n falls until the core is
out of reset. During a reg reset cfg_ack is low.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core_rst_n low
     - From the third core_clk edge on, the decoder, the registers and the
       counters are cleared. The SRAM contents and the window fences are kept.
       Dots inside the decoder are lost and frames in flight end without their
       last beat. The reg side keeps running.
   * - Register access in flight when a core reset begins
     - An access that the core has not yet done when its reset takes effect
       is carried out after the core reset ends, against the reset registers,
       and then acknowledged. An access that the core had done is
       acknowledged to the host up to three reg_clk cycles after core_rst_n
       fell. Its write is either cleared by the reset or done again after it,
       and so is the write of a request that the host holds, or drops, during
       the reset after its acknowledge. A host that resets the core therefore
       rewrites its registers afterwards.
   * - reg_rst_n low
     - cfg_ack falls and the reg side is cleared. The decoder runs on and dots
       keep flowing.
   * - Register access in flight when a reg reset begins
     - Either done as issued or not done. The core finishes any access whose
       request it has already seen, with the held address and data. After the
       reset the reg side waits until the core side is idle before it takes a
       new request.
   * - Access in the first cycle after a reset ends
     - Carried out normally. A request raised in the first reg_clk cycle after
       reg_rst_n rises, or while the core is still in reset, is acknowledged
       once both sides are ready.
   * - test_mode high
     - The reset synchronizers are bypassed (both resets act at once, without
       a clock), and every SRAM chip select is inactive, so table writes are
       not done and table reads return no new data.
