====================
CAVERN-DWA interface
====================

This document gives what the camera, the record sink, the host and the waveform
bus see of ``cavern_dwa``: the ports, the framing, the arithmetic behind every
record and table entry, the registers and memory windows, the outcome wherever two
requests meet on one resource, and the effect of each reset. How the block is
built is described in *CAVERN-DWA design plan*.

All arithmetic below is on integers. ``floor`` rounds toward minus infinity,
``trunc`` toward zero, ``>>`` is a logical and ``>>>`` an arithmetic right shift.
A saturating field stops at its largest value (all ones when unsigned, the signed
maximum or minimum when signed).


Ports
=====

Every port is synchronous to the clock in its table and is sampled or driven at
the rising edge.

.. list-table:: Camera, core_clk, north edge
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cam_valid``
     - in
     - 1
     - a beat is offered
   * - ``cam_ready``
     - out
     - 1
     - the block takes the beat at this edge if ``cam_valid`` is high
   * - ``cam_pixels``
     - in
     - 160
     - 16 pixels of 10 bits, pixel k at [10k+9:10k], pixel 0 leftmost
   * - ``cam_frame``
     - in
     - 16
     - frame tag
   * - ``cam_row``
     - in
     - 11
     - row tag
   * - ``cam_delay``
     - in
     - 16
     - strobe delay tag
   * - ``cam_last``
     - in
     - 1
     - last beat of a row

.. list-table:: Drop records, core_clk, south edge
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rec_valid``
     - out
     - 1
     - a record beat is offered
   * - ``rec_ready``
     - in
     - 1
     - the sink takes the beat at this edge if ``rec_valid`` is high
   * - ``rec_data``
     - out
     - 64
     - record beat
   * - ``rec_last``
     - out
     - 1
     - last beat of a record (beat 2)

.. list-table:: Pass-through bus, core_clk, in on the west edge and out on the east
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wave_in_valid``, ``wave_in_data``
     - in
     - 1, 256
     - waveform word from the generator
   * - ``wave_out_valid``, ``wave_out_data``
     - out
     - 1, 256
     - the same word two ``core_clk`` cycles later

.. list-table:: Host, fab_clk, south edge
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - must be 2 (32 bits)
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - ignored
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer on the bus has ended
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's transfer has ended
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - interrupt, level, from a ``fab_clk`` flip-flop

.. list-table:: Clocks, resets and test, south edge
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 125 MHz core clock
   * - ``fab_clk``
     - in
     - 1
     - 50 MHz fabric clock, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1, 1
     - active-low resets, asynchronous, at least 80 ns long
   * - ``test_mode``
     - in
     - 1
     - 0 in operation, 1 in scan (raw resets drive the flip-flops)
   * - ``scan_en``
     - in
     - 1
     - 0 in operation, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains (``scan_out`` reads 0 until the chains are stitched)

Both streams use the usual valid/ready rule: a beat moves at an edge where valid
and ready are both high, and the sender holds valid and the beat stable until then.
``cam_ready`` and ``rec_valid`` come straight from flip-flops.


Camera stream
=============

Beats and rows
--------------

A beat carries 16 pixels whatever ``LANES`` is. A row is 2,048 pixels, which is
128 beats. The block counts the beats of a row itself (0 to 127), so pixel k of
beat b is column c = 16b + k. The tags ``cam_frame``, ``cam_row`` and
``cam_delay`` are sampled from the first beat of each row only.

While CTRL.ENABLE is 0, ``cam_ready`` is low. Clearing ENABLE in mid-frame pauses
the frame, it does not end it.

Frames
------

The frame height H is the ROWS register (1 to 2,047, and 0 means 2,048). Rows
within a frame are numbered y = 0 to H − 1 by the block's own count, and every
result uses this y, not ``cam_row``.

A frame starts with the first row after a core reset, the first row after the
previous frame ended, or a row whose ``cam_frame`` differs from the current frame's
tag. A frame ends when its row H − 1 has been taken, so the last frame of a sweep
ends without waiting for another row. A frame also ends early when a row arrives
with a different frame tag. That row then starts the new frame as its row 0, and
the ended frame is flagged SHORT_FRAME in its frame-end record. A frame's number is
the tag of its row 0 and its delay is the delay tag of its row 0.

For example, with ROWS = 4 the camera sends rows tagged (frame 7, rows 0 to 3),
(frame 8, rows 0 and 1), (frame 9, row 0) and (frame 9, row 1). Frame 7 ends after
its fourth row. Frame 8 ends short with two rows when the frame 9 row arrives, and
frame 9 starts with that row. A fifth row tagged frame 7 after frame 7 had ended
would have started a new frame with tag 7.

These registers are sampled once for each frame, as its first beat passes into the
block, and hold for the whole frame: CTRL.POL, CTRL.BANK, THRESHOLD, ROWS,
NOZZLE_BASE, ORIGIN16, PITCH16, Y_ORIGIN and FIRST_DELAY. The first four are taken
when the beat leaves the two-beat input buffer, and the other five at least one
cycle later, when it leaves the camera interface. Under back-pressure both points
can come well after the port accepted the beat. A write whose AHB transfer has
ended before a frame's first beat is accepted applies to that frame. A write whose
address phase starts after three more beats have been accepted behind that first
beat is a mid-frame write and applies from the next frame. A write in between
can apply to the frame or not, each register on its own, however long that
interval lasts (a camera pause or back-pressure can keep the first beat in the
input buffer), so the host changes the configuration between frames.

Irregular rows
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Handling
   * - short row
     - ``cam_last`` on beat k < 127. The missing pixels of beats k+1 to 127 are
       background. A run that ends at the last received pixel x1 gets its right
       edge at the pixel boundary, r16 = 16·(x1 + 1). The short-row count
       increments.
   * - long row
     - beat 127 without ``cam_last``. The following beats, up to and including the
       one with ``cam_last``, are accepted and discarded. The long-row count
       increments.
   * - mistagged row
     - ``cam_row`` differs from the block's row number y. The row is processed as
       row y and the mistag count increments.

One row can be both mistagged and short or long, and then both counts increment.
Each count is kept per frame (in the frame-end record) and as a total (ERRORS).
A frame with any such row sets IRQ_STATUS.error with its frame-end record.


Pixels, runs and blobs
======================

Pixel arithmetic
----------------

Each pixel p of column c is corrected with the dark value d and the gain g of
column c from the bank CTRL.BANK, and compared with the threshold T = THRESHOLD.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Definition
   * - corrected value v
     - min((max(p − d, 0) · g) >> 8, 1023). g = 256 is unity gain.
   * - foreground fg
     - POL = 0: v ≥ T. POL = 1: v ≤ T.
   * - weight w
     - POL = 0: v + 1. POL = 1: 1024 − v. w is 1 to 1,024, never 0.
   * - edge fraction e(c)
     - at c ≥ 1 where fg(c) ≠ fg(c − 1), with a = v(c − 1) and b = v(c):
       min(15, floor(16 · abs(T − a) / abs(b − a))). abs(b − a) is at least 1 there.
   * - edge position edge16(c)
     - 16c − 8 + e(c), in 1/16 pixel

Pixel c covers 16c to 16c + 16 in these edge units, so a crossing lies between the
centres of pixels c − 1 and c. For example, with d = 100, g = 384 and p = 600,
v = min((500 · 384) >> 8, 1023) = 750. With T = 512 and POL = 0 the pixel is
foreground with w = 751. If the pixel to its left has v = 200, then
e = floor(16 · 312 / 550) = 9 and the edge lies at 16c + 1.

Runs
----

A run is a maximal horizontal sequence of foreground pixels x0 to x1 in one row.
Its left edge is l16 = 0 if x0 = 0 and edge16(x0) otherwise. Its right edge is
r16 = 32,768 if x1 = 2,047, 16·(x1 + 1) if x1 is the last pixel of a short row, and
edge16(x1 + 1) otherwise.

Blobs and their moments
-----------------------

A blob is an 8-connected set of foreground pixels within one frame. It closes when
a row ends that holds none of its pixels but follows one that does, or at the end
of the frame. Each blob has the moments below, where the sums run over its pixels
(column c, row y, weight w). A field saturates, and sets ``sat``, when its exact
sum exceeds its largest value. A saturated part merged into the blob also sets
``sat``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Field
     - Bits
     - Definition
   * - area
     - 18
     - number of pixels
   * - sum_w
     - 26
     - Σ w
   * - sum_wx
     - 33
     - Σ w·c
   * - sum_wy
     - 33
     - Σ w·y
   * - sum_w2
     - 26
     - Σ W², in 1/256 px², one term per row part (below)
   * - chord_l16, chord_r16
     - 16 each
     - smallest l16 and largest r16 of the blob's runs in row ymax
   * - ymin, ymax
     - 11 each
     - first and last row of the blob
   * - sat
     - 1
     - some field saturated, and the sums are then undefined
   * - ovf
     - 1
     - the blob touched an unlabeled run (see Label exhaustion)

The widths W are taken as the blob grows down the frame. In row y, the blob's runs
fall into parts that are connected through rows 0 to y (later rows do not count).
Each part adds W² to sum_w2, with W = (largest r16 − smallest l16) of the part's
runs in row y. A drop with a bright centre (two runs in one row, both joined to the
row above) adds one chord squared for that row, not two run widths. A U-shaped blob
adds the squares of its two arms separately in every row above the one where they
join, because in those rows the arms are not yet connected.

Label exhaustion
----------------

The block has 512 labels, and a label is held from a blob's first run until its
moments have been read out of the moment store after closure, which can be before
its drop record leaves the block. When every label is held, the block waits
if a closed blob is waiting for read-out. Otherwise every label belongs to an open
blob and the run goes unlabeled: the frame's unlabeled-run count increments, and
every blob that the run's pixels touch (8-connected, in this row or the next) gets
ovf = 1. A label absorbed by a merge is held until no stored label of the previous
row refers to it, so for frames with merges the point at which labels run out
depends on the implementation. For frames without merges (for example separate
vertical streaks) the held labels are exactly the open and unread blobs, and the
513th open blob is the first to go unlabeled.


Records
=======

Every closed blob gives one drop record, and every frame ends with a frame-end
record. A record is three 64-bit beats, with ``rec_last`` on beat 2. Records leave
frame by frame. Within a frame the order of the drop records is free, and the
frame-end record comes after all of them. The first record of any kind after a
core reset has the RESTART flag. While the sink holds ``rec_ready`` low the block
fills its buffers and then holds ``cam_ready`` low, and no record is lost.

Drop assignment
---------------

For each closed blob, with ORIGIN16, PITCH16 (values below 256 count as 256),
NOZZLE_BASE and Y_ORIGIN of the blob's frame:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Definition
   * - cx16, cy16
     - floor(16 · sum_wx / sum_w) and floor(16 · sum_wy / sum_w), 16 bits each
   * - q
     - floor((cx16 − ORIGIN16) / PITCH16)
   * - in window
     - cx16 ≥ ORIGIN16, q < 128 and NOZZLE_BASE + q ≤ 511
   * - nozzle
     - NOZZLE_BASE + q in the window, 0x1FF otherwise or when sat = 1
   * - xoff16
     - cx16 − (ORIGIN16 + q · PITCH16 + floor(PITCH16 / 2)), signed 12 bits
   * - y
     - (cy16 >> 4) − Y_ORIGIN, signed 12 bits, saturating at ±2,047
   * - v_px2
     - min(sum_w2 >> 8, 2^18 − 1), the blob's volume figure in px²

Note that cx16 places pixel c at 16c, while the edges above place it between 16c
and 16c + 16. For example, with ORIGIN16 = 160, PITCH16 = 384 and NOZZLE_BASE =
128, a blob with cx16 = 4,000 has q = 10, nozzle 138 and xoff16 = 4,000 − 4,192 =
−192.

A blob with sat = 1 or outside the window still gives a drop record, with nozzle
0x1FF, and is not a candidate for the trajectory.

Drop record
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - [63:60]
     - kind
     - 1
   * - 0
     - [59:52]
     - flags
     - see below
   * - 0
     - [51:36]
     - frame
     - frame number
   * - 0
     - [35:20]
     - delay
     - frame delay
   * - 0
     - [19:11]
     - nozzle
     - 0 to 511, 0x1FF when outside or saturated
   * - 0
     - [10:0]
     - ymin
     -
   * - 1
     - [63:48]
     - cx16
     -
   * - 1
     - [47:32]
     - cy16
     -
   * - 1
     - [31:14]
     - area
     -
   * - 1
     - [13:11]
     - 0
     -
   * - 1
     - [10:0]
     - ymax
     -
   * - 2
     - [63:38]
     - sum_w
     -
   * - 2
     - [37:12]
     - sum_w2
     -
   * - 2
     - [11:0]
     - 0
     -

For a record with SAT set, beats 1 and 2 are zero except ymax.

.. list-table:: Drop record flags
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - SAT
     - the blob's moments saturated
   * - 1
     - OVF
     - the blob has ovf = 1
   * - 2
     - RESTART
     - first record after a core reset
   * - 3
     - OUTSIDE
     - the blob is outside the nozzle window (and sat = 0)
   * - 4
     - LAST_ROW
     - the blob has pixels in the frame's last row taken (row H − 1, or the last
       row of a short frame)
   * - 7:5
     - 0
     -

Frame-end record
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 56

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - [63:60]
     - kind
     - 2
   * - 0
     - [59:52]
     - flags
     - b0 SHORT_FRAME, b2 RESTART, b5 NOT_COMMITTED, others 0
   * - 0
     - [51:36]
     - frame
     -
   * - 0
     - [35:20]
     - delay
     -
   * - 0
     - [19:0]
     - drop records
     - drop records of this frame
   * - 1
     - [63:48]
     - unlabeled runs
     -
   * - 1
     - [47:40]
     - short rows
     -
   * - 1
     - [39:32]
     - long rows
     -
   * - 1
     - [31:24]
     - mistagged rows
     -
   * - 1
     - [23:8]
     - saturated blobs
     - drop records of this frame with SAT
   * - 1
     - [7:0]
     - 0
     -
   * - 2
     - [63:48]
     - rows taken
     - H, or fewer for a short frame
   * - 2
     - [47:0]
     - 0
     -

Every count saturates. NOT_COMMITTED is set when t = (delay − FIRST_DELAY) mod
2^16 is above 1,023, whether or not a sweep is running.

A frame in flight when the core is reset gives no frame-end record.


Sweep, fit and compensation
===========================

Main drop
---------

During a sweep each in-window blob that is not saturated is a candidate for its
nozzle in its frame. The main drop of a nozzle in a frame is the candidate that
comes first in this order, so the result does not depend on the order in which
blobs close:

1. larger min(area, 65,535),
2. then larger v_px2,
3. then smaller xoff16 (signed),
4. then smaller y (signed).

Candidates equal in all four have identical fields, so either may be kept. Every
other candidate of that nozzle in that frame is a satellite, and the satellite
count saturates at 7.

Frame commit
------------

During a sweep, at each frame end, with t = (frame delay − FIRST_DELAY) mod 2^16,
every nozzle n from NOZZLE_BASE to NOZZLE_BASE + 127 (those up to 511) that has a
main drop is committed if t ≤ 1,023:

N += 1, St += t, St2 += t², Sx += x, Stx += t·x, Sy += y, Sty += t·y, SV += v,
Ssat += satellites

where x = xoff16, y and v = v_px2 are the main drop's. N stops at 255 and further
frames are then ignored for that nozzle. Every sum saturates. The candidate is
cleared at every frame end, committed or not, which sets bits [255:194] of the
word to 0. A frame has been committed before beat 0 of its frame-end record is
offered at ``rec_data``, so it is in the sums by the time FRAMES counts it.

Trajectory word
---------------

Each nozzle has a 256-bit word, read by the host as eight 32-bit words (k = 0
holds bits [31:0]). During a sweep it holds:

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Bits
     - Field
     - Type
     - Meaning
   * - [7:0]
     - N
     - unsigned
     - committed frames
   * - [25:8]
     - St
     - unsigned
     - Σ t
   * - [53:26]
     - St2
     - unsigned
     - Σ t²
   * - [73:54]
     - Sx
     - signed
     - Σ x
   * - [103:74]
     - Stx
     - signed
     - Σ t·x
   * - [123:104]
     - Sy
     - signed
     - Σ y
   * - [153:124]
     - Sty
     - signed
     - Σ t·y
   * - [183:154]
     - SV
     - unsigned
     - Σ v
   * - [193:184]
     - Ssat
     - unsigned
     - Σ satellites
   * - [194]
     - cand valid
     -
     - this frame has a main drop so far
   * - [197:195]
     - cand satellites
     - unsigned
     -
   * - [213:198]
     - cand area
     - unsigned
     - min(area, 65,535)
   * - [225:214]
     - cand x
     - signed
     - xoff16
   * - [237:226]
     - cand y
     - signed
     -
   * - [255:238]
     - cand v
     - unsigned
     - v_px2

Fit
---

FIT ends the sweep and replaces each of the 512 words with its result. For each
nozzle:

* D = N·St2 − St². The result is valid when N ≥ 2 and D ≠ 0.
* vel = trunc((N·Sty − St·Sy) · 256 / D), signed Q8.8 rows per delay unit,
  saturating at 16 bits.
* ang = trunc((N·Stx − St·Sx) · 4096 / ((N·Sty − St·Sy) · 16)), signed Q4.12 (dx/dy
  in pixels per row), saturating at 16 bits. The angle is valid when the result is
  valid and N·Sty − St·Sy ≠ 0.
* vol = floor(SV / N), 24 bits, and 0 when N = 0.
* vel is 0 when the result is invalid, and ang is 0 when the angle is invalid.

A fit keeps STATUS fit busy high for 27,649 ``core_clk`` cycles plus 50 for every
division that does not overflow, so from 27,649 cycles (221 µs), when every
division overflows as in a cleared table, to 104,449 (836 µs), when none does. It
takes longer if a frame commit is under way at the FIT, because the commit finishes
first. Both ends are measured on the RTL by ``make host-wait-table``.

For example, three frames at t = 0, 10 and 20 with y = 100, 110, 120 and x = 0, 16,
32 give D = 600, N·Sty − St·Sy = 600 and N·Stx − St·Sx = 960, so vel = 256 (one row
per delay unit) and ang = trunc(3,932,160 / 9,600) = 409 (0.1 pixel per row).

.. list-table:: Result word (host words k = 0 to 2, the rest read 0)
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - vel
     - signed Q8.8
   * - [31:16]
     - ang
     - signed Q4.12
   * - [55:32]
     - vol
     - px²
   * - [63:56]
     - N
     -
   * - [73:64]
     - Ssat
     -
   * - [74]
     - valid
     -
   * - [75]
     - angle valid
     -
   * - [255:76]
     - 0
     -

Compensation entry
------------------

After each nozzle's result the mapper writes its compensation entry, using
V_TARGET, DELAY_GAIN, VOL_LOW, VOL_HIGH and ANGLE_MAX as they are when FIT is
written:

* drive_delay = clamp(((V_TARGET − vel) · DELAY_GAIN) >>> 8, −2,048, 2,047), with
  V_TARGET and vel signed and DELAY_GAIN unsigned.
* wsel = 3 if the result or the angle is invalid or abs(ang) > ANGLE_MAX
  (unsigned), else 1 if vol < VOL_LOW, else 2 if vol > VOL_HIGH, else 0.

For an invalid result vel is 0, so drive_delay still follows the formula.

.. list-table:: Compensation word
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - drive_delay
     - signed
   * - [13:12]
     - wsel
     - waveform select
   * - [14]
     - valid
     - the result is valid
   * - [15]
     - 0
     -
   * - [31:16]
     - vel
     - signed Q8.8

With V_TARGET = 384 (1.5 rows per delay unit), DELAY_GAIN = 512 and vel = 256,
drive_delay = (128 · 512) >>> 8 = 256.


Host access
===========

Transfers
---------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY and do
nothing. Outside reset ``ahb_hreadyout`` is high whenever no transfer of this
slave is waiting. Bursts are handled as a series of single transfers. Only 32-bit
transfers to word-aligned addresses are accepted. Any other size, an address with
haddr[1:0] ≠ 0 and an unmapped address end with the usual two-cycle ERROR
response and have no effect.

Every register and memory window lives in the core domain, so every transfer,
including one to ID, crosses the bridge. ``ahb_hreadyout`` stays low while the
request crosses to the core, the core does the access and the answer crosses
back. In the core a register access takes three ``core_clk`` cycles, because the
address is first decoded into a registered select and the value is then gathered
into an answer register before the bridge takes it. A memory window answers one
cycle after its unit does, and the trajectory unit first finishes the table access
it is making, so a TRAJ read waits longer while a sweep updates the table. There
is no fixed latency and the bench must accept any number of wait states. Read data
is valid in the cycle in which ``ahb_hreadyout`` rises with OKAY.

The table gives the wait states (cycles with ``ahb_hreadyout`` low before the
response) with ``core_clk`` at 8 ns and ``fab_clk`` from 19.958 to 20.078 ns, as
measured on the RTL by ``make host-wait-table``: over every phase between the two
clocks, with each kind of transfer of the table before the measured one (each kind
that ends OKAY before the idle cycle and back to back, each kind refused in the core
before the ERROR), and in random traffic at random periods and phases in that range.
Each cell gives every count that was found. The columns differ in what comes before
the address phase: ten or more idle cycles, one idle cycle after an OKAY transfer, the
last cycle of an OKAY data phase (back to back), or the second cycle of an ERROR
response from the core. A transfer that follows another closely waits longer, because
the bridge's request and acknowledge must both return to low first; how much longer
also depends a little on the transfer before, since that sets the phase at which the
acknowledge falls. In silicon a synchronizer can add a cycle each way.

.. list-table:: Wait states with ``core_clk`` at 8 ns and ``fab_clk`` near 20 ns
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Transfer
     - After ten idle cycles
     - After one idle cycle
     - Back to back
     - After an ERROR
   * - register read or write
     - 6
     - 6 to 7
     - 7 to 8
     - 6 to 7
   * - refused in the core (unmapped address, refused command or START, window
       under a fit, a clear or a BIST), followed by the two ERROR cycles
     - 5 to 6
     - 6 to 7
     - 7 to 8
     - 6 to 7
   * - DARK_GAIN read
     - 7 to 8
     - 7 to 9
     - 8 to 10
     - 7 to 9
   * - DARK_GAIN write
     - 7 to 8
     - 8 to 9
     - 9 to 10
     - 8 to 9
   * - TRAJ or COMP read
     - 7 to 8
     - 8 to 9
     - 9 to 10
     - 8 to 9
   * - TRAJ read while a sweep updates the table
     - 8 to 10
     - 8 to 11
     - 9 to 12
     - 8 to 11
   * - TRAJ or COMP write
     - 7
     - 7 to 8
     - 8 to 9
     - 7 to 8
   * - other size, unaligned address, core in reset, followed by the two ERROR
       cycles
     - 0
     - 0
     - 0
     - 0

A register write takes effect in the core before its transfer ends, and so does a
command. A STATUS read that follows a write of SWEEP_START, FIT or a BIST START
sees the command's busy bit set (unless the command has already finished), and
sweep active set by SWEEP_START or cleared by FIT. A read returns the register as
it stood at one ``core_clk`` edge during the transfer, so an event that lands
while a read waits may or may not be seen.

Register map
------------

Unused bits read 0 and are ignored on write. Writes to read-only registers are
ignored with OKAY, and write-only fields read 0. Reset values apply after a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x44574101
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] POL, [2] BANK (dark and gain bank used by the lanes)
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [0] frame active, [1] sweep active, [2] fit busy, [3] BIST busy, [4] BIST fail,
       [5] BIST done, [6] clear busy
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] frame end, [1] fit done, [2] BIST done, [3] error
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0], one per IRQ_STATUS bit
   * - 0x0014
     - THRESHOLD
     - RW
     - 0
     - [9:0]
   * - 0x0018
     - ROWS
     - RW
     - 0
     - [10:0] frame height, 0 means 2,048
   * - 0x001C
     - NOZZLE_BASE
     - RW
     - 0
     - [8:0]
   * - 0x0020
     - ORIGIN16
     - RW
     - 0
     - [15:0]
   * - 0x0024
     - PITCH16
     - RW
     - 0
     - [11:0], values below 256 act as 256
   * - 0x0028
     - Y_ORIGIN
     - RW
     - 0
     - [10:0]
   * - 0x002C
     - FIRST_DELAY
     - RW
     - 0
     - [15:0]
   * - 0x0030
     - COMMAND
     - WO
     - 0
     - [0] SWEEP_START, [1] FIT
   * - 0x0034
     - V_TARGET
     - RW
     - 0
     - [15:0] signed
   * - 0x0038
     - DELAY_GAIN
     - RW
     - 0
     - [11:0]
   * - 0x003C
     - VOL_LOW
     - RW
     - 0
     - [23:0]
   * - 0x0040
     - VOL_HIGH
     - RW
     - 0
     - [23:0]
   * - 0x0044
     - ANGLE_MAX
     - RW
     - 0
     - [15:0] unsigned
   * - 0x0048
     - BIST_CTRL
     - RW, WO
     - 0
     - [2:0] group (RW), [8] START (WO)
   * - 0x004C
     - FRAMES
     - RO
     - 0
     - frame-end records, 32 bits, wrapping
   * - 0x0050
     - DROPS
     - RO
     - 0
     - drop records, 32 bits, wrapping
   * - 0x0054
     - ERRORS
     - RO
     - 0
     - [7:0] short rows, [15:8] long rows, [23:16] mistagged rows, [31:24] unlabeled
       runs, each a saturating total

DROPS counts a drop record once the sink has taken its beat 0. FRAMES and ERRORS
count a frame-end record, and the frame end and error bits of IRQ_STATUS are set,
once the sink has taken its beat 1. Each changes in the ``core_clk`` cycle after
that beat moved, so the count and the interrupt can come before the rest of the
record has left.

.. list-table:: Status and interrupt bits
   :header-rows: 1
   :widths: 26 74

   * - Bit
     - Meaning
   * - STATUS frame active
     - a frame has started and not yet ended (see Frames), as seen by beats leaving
       the two-beat input buffer rather than at the port
   * - STATUS sweep active
     - from SWEEP_START until FIT, a BIST of group 4 or a core reset
   * - STATUS fit busy
     - a fit is in progress. A TRAJ or COMP read made after it reads 0 returns the
       fit's results.
   * - STATUS clear busy
     - SWEEP_START is clearing the 512 trajectory words (2,049 cycles, longer if a
       frame commit is under way, because the commit finishes first)
   * - STATUS BIST busy, fail, done
     - see Memory BIST
   * - IRQ_STATUS frame end
     - set when the sink has taken beat 1 of a frame-end record
   * - IRQ_STATUS fit done
     - set when a fit ends, in the cycle after STATUS fit busy falls
   * - IRQ_STATUS BIST done
     - set when a BIST run ends
   * - IRQ_STATUS error
     - set together with frame end, for a frame with a short, long or mistagged row

IRQ_STATUS bits are set whatever IRQ_ENABLE holds, and an event in the same cycle
as a write of 1 to clear its bit leaves the bit set. ``irq`` is high when any
IRQ_STATUS bit is set together with its IRQ_ENABLE bit. It follows them at the
second or third ``fab_clk`` edge after they change, so after a write to IRQ_STATUS
or IRQ_ENABLE it has its new level before the write's transfer ends.

COMMAND writes with both bits set end with ERROR and do nothing, and a write of 0
does nothing. SWEEP_START clears every trajectory word and starts a sweep. FIT
fits the table as it stands, so a FIT outside a sweep (after a previous fit, for
example) reads result words as sums, and the host starts every fit from a sweep.
The cases in which a command is refused are listed under Collisions.

Memory windows
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 28 10 44

   * - Window
     - Address
     - Access
     - Content
   * - DARK_GAIN
     - 0x4000 + 4·(bank·2048 + c)
     - RW
     - [9:0] dark, [25:16] gain of column c in bank 0 or 1
   * - TRAJ
     - 0x8000 + 32·n + 4·k
     - RO
     - word k (0 to 7) of nozzle n's trajectory word
   * - COMP
     - 0xC000 + 4·n
     - RO
     - compensation entry of nozzle n

The windows span 0x4000 to 0x7FFF, 0x8000 to 0xBFFF and 0xC000 to 0xC7FF.
Addresses from 0x0058 to 0x3FFF and from 0xC800 up are unmapped. Writes to TRAJ
and COMP end with OKAY and change nothing. The memories are
not cleared by any reset. After power-up they are undefined, and after a BIST of
their group they read 0, so the host loads both dark and gain banks before
streaming and starts every sweep with SWEEP_START.


Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - DARK_GAIN access while frames stream
     - The access takes the store for one cycle (read) or two (write), and the
       lanes read no beat in those cycles. A write rewrites the whole 320-bit word
       of its beat and also holds ``cam_ready`` low for a cycle, so ``cam_ready``
       can fall for a cycle or two per access. A frame that uses the written bank
       sees the old or the new entry for that column, depending on whether its
       beat was read before or after the write. The bench writes only the bank
       that CTRL.BANK does not select while frames stream.
   * - TRAJ or COMP read during a sweep
     - Returns the current word (sums and the candidate so far).
   * - TRAJ or COMP read or write during a fit or a clear
     - ERROR, no effect. COMP is refused during a clear too, although the clear
       leaves it as it is.
   * - FIT during a fit or a clear, SWEEP_START during a fit or a clear
     - ERROR, ignored.
   * - FIT while frames stream
     - Allowed. Closed blobs that reach the trajectory unit during the fit wait
       until it ends (this back-pressure can reach ``cam_ready``), and are then
       outside the sweep, so they change no word. Drop records are unaffected. A
       frame whose frame-end record is offered before the FIT write starts is
       included in the fit. A frame whose record is offered later may or may not
       be included.
   * - SWEEP_START while frames stream
     - Allowed. Closed blobs wait while the table is cleared. Blobs of a frame in
       flight that closed before the clear are lost to the sweep, so the bench
       starts a sweep between frames.
   * - configuration write near a frame's first beat or in mid-frame
     - As given under Frames. In mid-frame it applies from the next frame.
   * - BIST of group 0 to 3 requested while frames stream
     - From the next frame boundary ``cam_ready`` stays low. BIST starts once every
       blob of the ended frame has been read out and ends with ``cam_ready``
       released. The frames before the boundary are processed completely. A frame
       that never ends holds the BIST off.
   * - BIST of group 4 requested during a sweep, or while frames stream
     - Runs at once and ends the sweep, so STATUS sweep active reads 0 once the
       START write has ended.
       Candidate updates and frame commits that reach the trajectory unit from then
       on are dropped, and frames and records go on without waiting for the BIST.
       The table reads 0 afterwards, and only SWEEP_START starts a new sweep. A
       request during a fit or a clear ends with ERROR.
   * - SWEEP_START or FIT while a BIST of group 4 is pending or running
     - ERROR, ignored.
   * - host access to a memory window whose group has a BIST pending or running
     - ERROR, no effect, from START until STATUS.BIST busy falls.
   * - BIST START while BIST is busy, or with group 5 to 7
     - ERROR, ignored.
   * - BIST_CTRL write without START while BIST is busy
     - OKAY. The group field takes the new value, and the running BIST keeps the
       group it started with.
   * - host access while the core is in reset
     - ERROR, no effect, nothing reaches the core.
   * - W1C write and a new event on the same IRQ_STATUS bit
     - The bit stays set.
   * - read of a register that changes while the read waits (FRAMES, DROPS,
       ERRORS, STATUS, IRQ_STATUS)
     - Returns the value before or after the change.


Resets
======

Each reset must be held low for at least 80 ns. Inside the block each raw reset is
synchronized to each clock that uses it, in both its assertion and its release, so
the block enters and leaves reset two to three edges of the local clock after the
pin changes. The pass-through bus ignores both resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome at the ports
   * - core reset alone
     - At one ``core_clk`` edge, two to three edges after ``core_rst_n`` falls,
       ``cam_ready``, ``rec_valid`` and ``rec_last`` fall and the core is cleared.
       Transfers at earlier edges complete normally. The frame in flight is dropped
       without a frame-end record, and a record cut off in mid-record never gets
       ``rec_last``, so the sink discards it when the next record arrives with
       RESTART. Every core register returns to its reset value (so ENABLE is 0
       and ``cam_ready`` stays low until the host sets it), the counters and
       IRQ_STATUS are cleared and ``irq`` falls. The memories keep their contents.
       A sweep, fit, clear or BIST in progress is abandoned: the trajectory and
       compensation tables are then partly updated, and a group under BIST is
       undefined. Host transfers end with ERROR and have no effect while the
       fabric sees the core in reset, up to three ``fab_clk`` cycles after
       ``core_rst_n`` rises. A transfer in flight when the core enters reset also
       ends with ERROR, unless its answer has already crossed to the fabric. A
       memory window write in progress at the reset may or may not have been
       made, but a word is never written in part. After the
       reset the first beat accepted is beat 0 of row 0 of a new frame, so a camera
       that resumes in mid-row gives a short row.
   * - fabric reset alone
     - The AHB slave and both halves of the bridge are cleared. ``fab_rst_n``
       must reset the AHB-Lite master and bus together with the block. The slave
       leaves reset at the second or third ``fab_clk`` edge after ``fab_rst_n``
       rises and raises ``ahb_hreadyout`` at the next edge. It does not see an
       address phase that the bus takes while it is in reset, and that data phase
       ends with OKAY, read data 0 and no effect. The chip must therefore not select
       the block in the first four ``fab_clk`` cycles after ``fab_rst_n`` rises,
       by whose end ``ahb_hreadyout`` is high. In reset ``ahb_hreadyout``,
       ``ahb_hresp`` and ``ahb_hrdata`` are 0 and ``irq`` is low. A transfer in
       progress is abandoned, and a write it carried may or may not
       have been made, but a word is never written in part. The core runs on with
       its registers, counters, frames, records and commands intact, and ``irq``
       returns to the kept IRQ_STATUS and IRQ_ENABLE after the reset.
   * - both resets
     - Both outcomes above. The memories keep their contents.

A transfer on the camera or record port in the first cycle after a reset ends is
handled normally: the camera beat waits for ENABLE and the record port offers
nothing until a new record exists. After a core reset an AHB transfer waits through
``ahb_hreadyout`` or, in the window given above, ends with ERROR. After a fabric
reset the chip selects the block from the fifth ``fab_clk`` cycle on, as given
above.


Memory BIST
===========

The host runs March C- on one group of memories at a time by writing BIST_CTRL
with the group number and START. Each macro of the group is tested through its
BIST port at ``core_clk``, and every word reads 0 afterwards.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Group
     - Memories
     - Entry
   * - 0
     - line buffer
     - at a frame boundary, as under Collisions
   * - 1
     - dark and gain
     - at a frame boundary
   * - 2
     - moments
     - at a frame boundary
   * - 3
     - equivalence
     - at a frame boundary
   * - 4
     - trajectory and compensation
     - at once, and a sweep in progress ends (see Collisions)

STATUS.BIST busy is high from START until the run ends. At the end BIST done is
set in STATUS and IRQ_STATUS, and BIST fail is set if any word read back wrong. Both
STATUS bits stay until the next START. March C- makes 10 accesses a word in 11
cycles. For a group that is idle at START, BIST busy stays high for 5,654 cycles
with 512-word macros and 2,838 with the line buffer and the calibration store, and
any wait for entry adds to that. Frames after a BIST of group 1 are processed with
the store as it stands, which is zero until each column is written again, so the
host stops the camera at a frame boundary before a BIST of group 1 and reloads both
dark and gain banks before streaming again. Frames after a BIST of group 0, 2 or 3
are processed normally.


Pass-through bus
================

``wave_out_valid`` and ``wave_out_data`` at a ``core_clk`` edge equal
``wave_in_valid`` and ``wave_in_data`` two edges earlier, always. The two stages
have no reset, keep running through both resets and through BIST, and are unknown
for the first two cycles after power-up.
