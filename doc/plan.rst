======================
CAVERN-DWA design plan
======================

CAVERN-DWA is the drop watcher of the printhead tester's vision ASIC. A strobed
camera images a row of jetting nozzles, one frame per strobe delay, and the block
turns the camera stream into one record per drop. Across a sweep of delays it also
collects, per nozzle, the positions of the main drop, and at the end of the sweep
it fits velocity, angle and mean volume and derives a drive-delay and
waveform-select entry for each of the 512 nozzles.

The block is one flat level in IHP SG13G2. It runs at 125 MHz on ``core_clk``,
talks to the host over AHB-Lite on the 50 MHz ``fab_clk``, and carries the head
drive-waveform bus across the die on two pipeline stages of its own. The plan
expected about 105,000 standard cells at 16 lanes; the first synthesis gave about
160,000 (the runs record the figures), and it holds 23 SRAM macros. The top
module is ``cavern_dwa``, every other module is prefixed ``dwa_``, and the number
of pixel lanes is the parameter ``LANES`` (4, 8 or 16, default 16).

What the host, the camera and the record sink see is specified in *CAVERN-DWA
interface*. This document covers how the block is built and laid out.


Data flow
=========

Data flows from the camera at the north edge to the record port at the south
edge. Every unit hands its output to the next over a valid/ready pair, so
back-pressure from ``rec_ready`` reaches ``cam_ready`` and nothing is dropped.

A camera beat carries 16 pixels. The camera interface checks the framing and
looks up the dark and gain values of the beat's 16 columns in the calibration
store. The pixel lanes correct each pixel, compare it with the threshold and
form its weight, its weighted x and the subpixel position of any threshold
crossing. A beat takes 16/``LANES`` cycles in the lanes.

The run builder cuts each row into runs of foreground pixels and sums area,
weight and weighted x per run. The labeler joins each run to the labels of the
previous row (8-connected), allocates new labels, merges labels that turn out to
belong to one blob and detects blobs that have closed. It sends its updates to
the moment accumulator, which keeps one 192-bit record per label. A closed blob's
record is read out to the drop assigner, which finds the centroid, maps the blob
to a nozzle, sends a drop record to the record output and offers the blob to the
trajectory unit as a candidate main drop for its nozzle.

The trajectory unit keeps least-squares sums per nozzle over a sweep and, on the
host's FIT command, fits each nozzle with one shared divider. The mapper turns
each fit into a compensation entry. The host interface gives the AHB host the
registers and the four memory windows, all of which sit in the core domain
behind a clock-crossing bridge.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Work
   * - camera interface
     - ``dwa_cam_if``
     - skid buffer, framing (rows, frames, irregular rows), beat split, calibration read
   * - calibration store
     - ``dwa_cal_store``
     - one 320-bit dark and gain word per beat, host reads and writes
   * - pixel lanes
     - ``dwa_pixel_lane`` x ``LANES``
     - dark subtract, gain multiply, clamp, threshold, weight, w*x, 4-bit edge fraction
   * - run builder
     - ``dwa_run_builder``
     - runs across lanes and beats, run sums, run FIFO (at least 64 entries)
   * - labeler
     - ``dwa_labeler``
     - line buffer of labels, join, allocate, merge with the current-row merge table,
       one chord per label per row, closures
   * - moment accumulator
     - ``dwa_moment_acc``
     - read-add-write of moment records with forwarding, merges, read-out of closed labels
   * - drop assigner
     - ``dwa_drop_assigner``
     - centroid, nozzle, drop and frame-end records, one closed blob every 4 cycles
   * - trajectory unit
     - ``dwa_trajectory``
     - candidate main drop per nozzle, per-frame commit, sweep clear, fit
   * - mapper
     - ``dwa_mapper``
     - compensation entry per nozzle from the fit
   * - record output
     - ``dwa_record_out``
     - skid buffer to the 64-bit record port
   * - pass-through
     - ``dwa_wave_pipe``
     - two register stages without reset, west and east
   * - host interface
     - ``dwa_ahb_slave``, ``dwa_host_bridge``
     - AHB-Lite slave in the fabric domain, four-phase bridge, core-domain registers
   * - memory BIST
     - ``dwa_mbist_ctrl``, ``dwa_mbist_collar``
     - March C- through the macros' BIST ports, one group at a time

Every cell that names the PDK sits behind a wrapper: one ``dwa_sram_*`` per macro
type, ``dwa_clock_gate`` and ``dwa_sram_clock_gate`` (both on
``sg13g2_slgcp_1``), ``dwa_sync`` and ``dwa_reset_sync``. Read data of a macro is
not registered in its wrapper. It goes straight into a flip-flop in the unit that
uses it, placed at the macro's pins.


Frame and record sizes
======================

A row is 2,048 pixels (128 beats of 16) and the tallest frame is 2,048 rows, set
by the 11-bit ROWS register with 0 meaning 2,048. Column and row numbers therefore
need 11 bits, and edge positions in 1/16 pixel need 16 bits (a right edge at the
end of the row is 32,768).

A blob the size of the whole frame would need about 240 bits at natural
widths (area 23, Σw 33, Σw·x 42, Σw·y 42, Σwidth² 42, plus the chord, the row span
and two flags). We do not carry that. The moment record is held to 192 bits, six
32-bit macro words, and every field saturates with a sticky ``sat`` flag, so an
oversized blob is reported as saturated and kept out of the fit instead of wrapping
onto an arbitrary nozzle.

.. list-table:: Moment record (192 bits)
   :header-rows: 1
   :widths: 16 8 76

   * - Field
     - Bits
     - Largest value and what fits
   * - area
     - 18
     - 262,143 pixels
   * - sum_w
     - 26
     - w is at most 1,024, so 65,535 pixels at full weight
   * - sum_wx
     - 33
     - w·x is below 2^21, so a little over 4,096 pixels at full weight at the right edge of the row
   * - sum_wy
     - 33
     - as sum_wx, with rows
   * - sum_w2
     - 26
     - 2^18 px² (the field is in 1/256 px²): 62 rows of a 64-pixel chord
   * - chord_l16, chord_r16
     - 16 + 16
     - chord of the blob's last row, edges up to 32,768
   * - ymin, ymax
     - 11 + 11
     - rows 0 to 2,047
   * - sat, ovf
     - 1 + 1
     - saturated, touched by an unlabeled run

The first fields to saturate are sum_wx, sum_wy and sum_w2. Every field holds any
blob that fits in a 60 x 60 pixel box at full weight anywhere in the frame
(Σw·x at most 3,600 x 1,024 x 2,047 = 7.5·10^9 against 8.6·10^9, Σwidth² at most
60 x 975² = 5.7·10^7 against 6.7·10^7). A drop at the 16-pixel nozzle pitch is far
smaller, and at the widest pitch (4,095/16 = 256 pixels) a drop above this size is
flagged SAT rather than misplaced.

The other records follow from these fields:

* The drop record carries cx16 and cy16 in 16 bits (at most 16 x 2,047),
  the moment fields at their own widths and the nozzle in 9 bits.
* The frame-end record counts drop records in 20 bits and every other count in 8
  or 16 bits, all saturating. A label stays in use for at least two rows (the
  blob's row and the row that closes it), so a frame holds fewer than
  2,048 x 512 / 2 + 512 blobs and the record count never reaches its limit.
* The trajectory word packs the sums of up to 255 committed frames into 256
  bits. With t below 1,024, x and y within ±2,048 and the volume below 2^18, the
  sums need 18 (Σt), 28 (Σt²), 20 (Σx, Σy), 30 (Σt·x, Σt·y) and 26 (ΣV) bits.
  ΣV is given 30 bits. Σsat is given 10 bits although 255 frames of 7 satellites
  reach 1,785, so it saturates on heavy satellite counts.


Row cost
========

Every unit of the datapath takes at most one item a cycle, so a row costs the
largest of these counts, in core cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bound
     - Cycles per row
     - Why
   * - lanes
     - 2,048/``LANES``
     - one pixel per lane per cycle
   * - labeler
     - runs + merges
     - one run a cycle, and a merge needs its own parent read and write
   * - moment loop
     - runs + 2 x merges + closures
     - one record slot a cycle, a merge reads and writes two records, a closure is one read-out
   * - assigner
     - 4 x closures
     - one closed blob every four cycles

With ``LANES`` = 16 a drop image costs 128 cycles a row. For example, a row that
crosses 40 drops with 2 merges and 8 closures costs max(128, 42, 52, 32) = 128. The
moment loop becomes the bound on dense rows: 128 runs with 32 closures cost 160
cycles, so the lanes run at 80%. A noise row of 128 runs that closes 103 blobs costs
412 cycles in the assigner. A merge takes a cycle of its own in the labeler and two
in the moment loop, so rows with merges take longer than one cycle per run, and we
accept that.

The labeler's exact cost per row, including the cycles it spends when its merge
table fills, is stated in the labeling section.

At 128 cycles a row a full frame takes 262,144 cycles (2.1 ms) and the camera port
carries 20 Gbit/s of pixel data. The sustained bench run prints the measured cycles
per row, counted from each frame's first accepted beat to the next frame's first
accepted beat, so the stalls that a frame's last row causes are counted.


Labeling
========

The labeler joins each run of the current row to the labels of the previous row.
The previous row's labels come from the label line buffer, whose 192-bit word holds
16 columns of 12 bits: bit 11 is foreground, bit 10 marks overflow, bit 9 is spare
and bits 8:0 are the label. The address is {row parity, beat}. A flag per beat and
parity records which beats were written, so unwritten beats read as background and
the buffer never needs clearing.

A fetch unit reads the written beats of the previous row in order and cuts them
into segments, joining stretches that continue across a beat edge. A join stage
walks the runs and segments together. Every pair of a run [x0, x1] and a segment
that reaches x0-1 to x1+1 becomes one event, and so does a run that touches
nothing. Each event reads its segment label's parent from the equivalence macro
and resolves the root. The run's first root becomes its label and receives
MOM_ADD. Every further root it touches is merged into that label with MOM_MERGE. A
run that touches no labelled segment gets a fresh label, written as its own parent,
and MOM_NEW. The run's label is then written into the line buffer for the next row.

Merges of the current row go into a table of 16 flip-flop entries. Each entry maps
an absorbed root to the current root, and entries that point at a root being
absorbed are redirected, so one lookup after every parent read gives the current
root. A merge decided in the same cycle is forwarded to the lookup. At the end of a
row each entry's final root is written as the absorbed label's parent, so the next
row starts with chains no deeper than one.

When a merge finds the table full, runs pause. All entries are written back, the
table is cleared and the parent reads already in flight are repeated. From then
until the end of the next row, each parent is followed until a label is its own
parent, and the table is applied after that. Events then go one at a time. For
example, 128 vertical streaks at a 16-pixel pitch followed by a full-width row need
127 merges and 7 flushes, and that row takes 743 cycles.

A blob closes when a row ends without a run of it. The labeler keeps one bit per
label for a run in the previous row and one for a run in this row, and a merge
moves both bits to the surviving root. At row end every root with the first bit and
not the second gets MOM_CLOSE. At frame end every open root closes, with last_row
set for those with a run in the last row, and MOM_FRAME_END follows with the
frame's count of unlabeled runs.

A root label is freed when the drop assigner accepts its record. An absorbed label
is freed at the end of the row after its absorption, when no line-buffer entry can
still name it, and at frame end every absorbed label is freed. Labels are allocated
alternately from the lowest and the highest free label. When no label is free and
closed blobs await read-out, the labeler waits. Otherwise the run is unlabeled: the
frame's count rises, its pixels are written with the overflow bit, and every run
that later touches overflow pixels sends MOM_FLAG to its root, which sets ovf.

The labeler's cost for a row, measured with a moment store and assigner that never
stall, is 14 + E + P + 2M + F + 4K cycles. E counts run-segment contacts and runs
that touch nothing, P previous-row segments that no run touches, M merges, F runs
that touched overflow pixels and K closures (four cycles each, the assigner's
rate). The fetch reads one beat a cycle, so a row also takes at least the previous
row's written beats plus about 9 cycles. The fixed 14 cycles are the cost of a row
end, so a row of 128 one-pixel streaks takes 142 cycles and the labeler then holds
the lanes to about 90% of their rate. This overhead stands as a known weakness.

The moment store keeps one 192-bit record per label over six 512x32 macros, in the
field order of the record, so that each field spans at most two macros. Every
command passes a seven-stage read-modify-write, and a merge takes two slots: one
for the absorbed record and one for the root. Reads take in-flight writes from two
forwarding points (stages 2, 4 and 5), so one command can enter every cycle with no interlock. A later
run of a label in the same row adds the growth of its chord's square. A merge of
two records that both reached the current row combines their chords, and when the
two records end in different rows the chord of the later row is kept. A chord of
512 pixels or more always saturates sum_w2.


Run builder
===========

The run builder cuts each sub-beat's foreground into runs and sends them to the
labeler left to right. Each row is followed by one row-end token, which carries the
row's index and marks the frame's last row. A sub-beat stays in the lanes' last
stage until every run ending in it has left, one run per cycle, so a sub-beat costs
max(1, runs ending in it) cycles and a row at most 2,048/LANES + runs. A run that
reaches the right edge of a sub-beat is kept as a partial sum and finished in the
sub-beat where it ends. A run ending on a sub-beat's last pixel counts in the next
sub-beat, which supplies the edge fraction of the following pixel.

A run starting at column 0 gets l16 = 0. A run ending at column 2047, or on the
last pixel of a short row, gets r16 = 16 * (x1 + 1), which is 32,768 at column
2047.

Runs pass through a queue of 64 entries in flip-flops. Space is reserved when a run
is chosen, so when the labeler stops the lanes stop too, back-pressure reaches
``cam_ready`` and no run is lost. An entry stores x0, x1, both edge fractions,
sum_w and sum_wx. The area, l16, r16 and y are rebuilt at the queue output, y by
counting row-end tokens from each frame's start. With an empty pipeline a run
appears 14 cycles after the beat (one of them in the register slice in
front of the labeler) holding its last pixel is accepted.

Because a frame can end early on a tag change, the last beat of a row that is not
the frame's last waits in the camera interface until the next row's first beat
shows whether the frame goes on.


Host bridge
===========

An AHB transfer is held in the fabric domain and crosses to the core by a
four-phase handshake. The fabric half stores the address, the write flag and the
write data, then raises req. The core half sees req through a two-flop
synchronizer, copies the stored values into its own flip-flops, performs the
access, and raises ack one cycle after the result is stored. The fabric half sees
ack through a two-flop synchronizer, returns the held read data and error bit to
the AHB slave, and drops req. Ack falls once the core sees req low.

The fabric half raises no req while ack is high or while the core is in reset.
Transfers that arrive while the core is in reset end with ERROR at once, and if the
core is reset during a transfer the slave ends it with ERROR. After a reset each
half waits two cycles before trusting the other's line, and the core half ignores
req until it has seen it low. Each half is reset by either reset, each reset being
synchronized to the half's own clock.

A register access costs the address phase plus about seven fabric cycles of data
phase, and back-to-back accesses take eight or nine fabric cycles each (the
testbench's host run, 20 ns fabric and 8 ns core clocks). In the core the
address is decoded into a registered select, the value is gathered into an answer
register in the next cycle and the bridge takes it in the third, because the
registers and the units that answer are spread over the die. Memory windows add the
owning unit's latency and one cycle for the answer register.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 24 6 10 28 18

   * - Group
     - Macro
     - Count
     - Word
     - Organisation
     - Accesses
   * - line buffer
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 6
     - 192 bits
     - 16 columns of 12 bits (foreground, 9-bit label, overflow, spare), address {row parity, beat}
     - one read (A) and one write (B) a beat
   * - dark and gain
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5
     - 320 bits
     - 16 columns of 10-bit dark and 10-bit gain, address {bank, beat}, two banks
     - one read a beat, host accesses in free cycles
   * - moments
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6
     - 192 bits
     - one moment record per label
     - one read (A) and one write (B) a cycle
   * - equivalence
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - 16 bits
     - parent label and label state
     - one read (A) and one write (B) a cycle
   * - trajectory
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 256 bits
     - one word per nozzle: sums and the frame's candidate, the fit result after a fit
     - a read and a write in a 4-cycle slot
   * - compensation
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 32 bits
     - one entry per nozzle
     - mapper writes, host reads

BIST groups are numbered 0 (line buffer), 1 (dark and gain), 2 (moments), 3
(equivalence) and 4 (trajectory and compensation). All 512 labels are usable
because the line buffer's foreground bit, not a reserved label, marks background.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Serves
   * - ``core_clk``
     - 8 ns
     - everything except the AHB slave and the fabric half of the bridge
   * - ``fab_clk``
     - 20 ns
     - AHB slave, fabric half of the bridge, ``irq``
   * - both, in scan shift
     - 40 ns
     - scan chains (``test_mode`` = 1, ``scan_en`` = 1)

The two functional clocks are asynchronous. Every crossing goes through
``dwa_sync`` and is bounded to one core period (8 ns) with hold ignored on it.

Each raw reset is synchronized by ``dwa_reset_sync`` in every domain that needs
it, and both its assertion and its release follow a clock edge. We synchronize the
assertion too because ``cam_ready``, ``rec_valid`` and ``rec_last`` come from
flip-flops of the core reset. With an asynchronous assertion they could fall
between edges while the camera or the record sink samples them, or a port could
finish a transfer into logic that has already been cleared. With the synchronized
assertion the ports close at the same edge at which the datapath is cleared. In
``test_mode`` the raw pins drive the resets directly.

There are four synchronizers. The core logic uses ``core_rst_n`` synchronized to
``core_clk`` and the AHB slave uses ``fab_rst_n`` synchronized to ``fab_clk``. Each
half of the bridge also synchronizes the other domain's reset to its own clock.
The core half is reset by either of its two synchronized resets, and so is the
fabric half, which also learns from its copy of ``core_rst_n`` that the core is in
reset. Neither half is ever cleared in the middle of its own clock cycle, so a
fabric reset cannot cut a core-side SRAM write in half.

Each reset must be held low for at least 80 ns, four cycles of the slower
``fab_clk``. In 80 ns every synchronizer samples the low input at four edges or
more. One edge is enough to start the reset, and even with one edge lost to
metastability two remain to spare. One synchronized cycle clears every flip-flop,
and the bridge's four-phase handshake returns to idle as soon as both halves have
been reset, so nothing needs a longer reset.

A core reset alone clears the datapath, the labels, the record stream and the core
registers, and drops the frame in flight. The SRAM contents survive it. The
pass-through stages have no reset and keep running. A fabric reset alone clears
the AHB slave and both halves of the bridge and leaves the core running with its
registers intact. The outcome at the ports is given in *CAVERN-DWA interface*,
section Resets.


Timing budgets
==============

The port budgets count from the mean clock arrival at the registers, so clock
insertion delay is not charged to them. Setup uncertainty is 0.25 ns and hold
uncertainty 50 ps in both domains.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 40

   * - Interface
     - Period (ns)
     - External (ns)
     - Inside (ns)
     - Path inside
   * - camera, north
     - 8
     - 3.2
     - 4.55
     - pin to the skid buffer at the spine, ``cam_ready`` from a flip-flop
   * - pass-through in, west
     - 8
     - 4.0
     - 3.75
     - pin to the west stage at the end of band T
   * - pass-through out, east
     - 8
     - 4.0
     - 3.75
     - east stage to pin
   * - drop records, south
     - 8
     - 3.6
     - 4.15
     - record output skid buffer at the south end of the spine
   * - AHB-Lite, south
     - 20
     - 11.0
     - 8.75
     - AHB slave in band M

The inside figure is the period less the external delay and the uncertainty. The
flip-flop setup (about 0.3 ns at the slow corner) comes out of it for inputs. The
middle of the pass-through bus, from the west stage to the east stage, has a full
period for about 3.5 mm of buffered wire.

The 512-word macros set the clock. Their read takes 6.4 to 6.6 ns at the slow
corner (1.08 V, 125 °C) at the light load of a flip-flop at the pins. A read path
then has 8.00 − 0.25 − 6.60 − 0.30 (setup) − 0.33 (5% derate on the macro) − about
0.07 (derate on the clock paths) ≈ 0.45 ns left. This is why read data goes
straight into a flip-flop, and why the label-merge loop and the moment loop are
two-cycle read-modify-write loops that take one new update a cycle, with a
forwarding path for a read of an address that is written in the same or the
previous cycle.

The macros' inputs need 1.0 to 1.09 ns of hold at the slow corner and 0.41 ns at
the fast one. A flip-flop gives 0.3 to 0.45 ns (slow) and 0.12 to 0.2 ns (fast)
from clock to output, and we schedule the SRAM clock pins at most 0.2 ns early. The
rest, up to about 0.65 ns at the slow corner, comes from one or two delay cells
(``sg13g2_dlygate4sd3_1``, about 0.66 ns slow and 0.29 ns fast) at each macro
input, 1,600 to 3,000 cells placed in the macros' pin-side halos.


Floorplan
=========

Core size
---------

The outline is a 1.6:1 rectangle with the long side east-west. Utilization counts
every instance (standard cells with their scan flip-flops, and macros) over the
core area, and starts at 62%.

.. list-table:: Macro area from the LEF views
   :header-rows: 1
   :widths: 34 22 10 18 16

   * - Macro
     - Size (µm)
     - Count
     - Area each (µm²)
     - Total (mm²)
   * - RM_IHPSG13_2P_256x32
     - 702.83 x 136.97
     - 6
     - 96,267
     - 0.578
   * - RM_IHPSG13_1P_256x64
     - 784.48 x 118.78
     - 5
     - 93,181
     - 0.466
   * - RM_IHPSG13_2P_512x32
     - 685.49 x 219.77
     - 6
     - 150,650
     - 0.904
   * - RM_IHPSG13_2P_512x16
     - 402.61 x 219.77
     - 1
     - 88,482
     - 0.088
   * - RM_IHPSG13_1P_512x64
     - 784.48 x 191.34
     - 4
     - 150,102
     - 0.600
   * - RM_IHPSG13_1P_512x32
     - 416.64 x 191.34
     - 1
     - 79,720
     - 0.080
   * - all 23
     -
     -
     -
     - 2.716

With an estimated 1.9 mm² of standard cells the core is (2.716 + 1.9) / 0.62 =
7.445 mm², which at 1.6:1 is 3,451 µm x 2,157 µm. The first synthesis replaces the
cell estimate, and the outline follows from it by the same formula. At commit 17c463e
synthesis gives 2.95 mm² of standard cells with their scan flip-flops, so the core is
3,826 µm x 2,389 µm (9.14 mm²) and the die 3,846 µm x 2,412 µm. Standard cells
then fill about 40% of the area that the macros leave free, and the rest is taken
by halos, the spine's wiring and the pass-through bus.

Rows and bands
--------------

The macros are horizontal strips with their signal pins on Metal2 along one long
edge, and they block Metal1 to Metal4. No signal can cross a strip north-south, so
the macros stand in six rows split by a vertical spine at the centre, 300 µm wide
(160 µm in R1, which only the camera pins cross). Each macro faces its pins to the
band of logic that uses it. Macros keep 10 µm to every neighbour, to the spine and
to the east and west edges, and have a pin-side halo for hold cells and read-data
flip-flops of about 15 µm that comes out of the band (an estimate, from 0.11 mm² of
such cells along 16.2 mm of pin edge at 50% density).

.. list-table:: Macro rows, from the north
   :header-rows: 1
   :widths: 7 20 24 17 9 10 13

   * - Row
     - West of spine
     - East of spine
     - Pins face
     - Height (µm)
     - Width needed (µm)
     - Band below
   * - R1
     - 2 dark and gain
     - 2 dark and gain
     - south
     - 118.78
     - 3,377.9
     - L, 360 µm
   * - R2
     - 2 line buffer
     - 1 line buffer, 1 dark and gain
     - south (line buffer), north (dark and gain)
     - 136.97
     - 3,273.0
     - K, 240 µm
   * - R3
     - 2 line buffer
     - equivalence next to the spine, 1 line buffer
     - north
     - 219.77
     - 2,891.1
     - none, 10 µm to R4
   * - R4
     - trajectory, compensation
     - trajectory
     - south
     - 191.34
     - 2,345.6
     - T, 200 µm
   * - R5
     - moments, trajectory
     - moments, trajectory
     - south (moments), north (trajectory)
     - 219.77
     - 3,319.9
     - M, 240 µm
   * - R6
     - 2 moments
     - 2 moments
     - north
     - 219.77
     - 3,122.0
     -

R1 and R6 sit against the north and south edges. R3 and R4 stand back to back,
R3's pins facing north into band K and R4's facing south into band T.

The widest row is R1. Four 784.48 µm macros with 10 µm on each side and the
160 µm spine need 4 x 804.48 + 160 = 3,377.9 µm against a core width of 3,451 µm,
which leaves 37 µm on each side. The core is wide enough for R1 as long as the
standard cells come to at least 1.71 mm² (a 7.13 mm² core is 3,378 µm wide). Each
half of a row must also fit beside a centred spine, (3,451 − 300) / 2 = 1,576 µm.
The next tightest half is R2's east half, 1,527 µm with 48 µm to spare. The
placement script places the macros from this table against the real outline and
stops if a row does not fit.

The rows take 1,106.4 µm of the height and the gap between R3 and R4 another
10 µm, which leaves 1,041 µm for the bands. We share it out roughly by the logic
each band holds: L 360 µm (pixel lanes, camera interface, calibration store
logic), K 240 µm (run builder, labeler), T 200 µm (assigner, trajectory unit,
mapper, pass-through stages) and M 240 µm (moment accumulator, host interface,
record output). The first synthesis sets these heights.

Spine, pins and the pass-through route
--------------------------------------

The spine carries what must run north-south: the run FIFO from band L to band K,
the labeler's updates from band K to the moment accumulator in band M, closed
blobs from band M to the assigner in band T, the clock trunk, and the wiring to the
south pins.

The 206 camera pins enter at the north end of the spine and cross R1 through its
160 µm channel. Metal2 and Metal4 give 333 vertical tracks each there (0.48 µm
pitch), so the pins fit on one layer with room to spare. The 203 south pins
(records, AHB-Lite, clocks, resets and scan) sit at the south end of the 300 µm
spine. The pass-through bus (257 wires each way) enters at the west end of band T
and leaves at its east end, and needs 108 µm of edge at the 0.42 µm Metal3 pitch
against the band's 200 µm. Its two stages stand in the pockets between the core's
edges and R4 and R5, one bit a row in pin order, a third of the bits beside R4 and
the rest beside R5, and each wire between them has a repeater beside the west flop
and one in the spine. Between the stages the bus runs on Metal5 over R4 and R5,
clear of band T's horizontal tracks. Left to the placer, both stages stood beside
the spine and the bus crossed band T on its horizontal layers, where it set most of
the global routing overflow.

The hot logic (the lanes) and the hot memories (the moment macros) sit next to the
north and south edges, where the supply enters.


Clock plan
==========

``core_clk`` enters at the south end of the spine. The tree builder starts there and
climbs the spine to the middle of the sinks, from where the tree branches into the bands.
Leaves drive at most eight sinks (the cells' fanout limit) within 100 µm of each other.
Without the distance bound, the capture flops lined up along a macro's pin edge shared
leaves whose nets reached 0.3 pF and whose clock slew passed 0.5 ns.

The skew limit of 0.6 ns covers every register and SRAM clock pin of ``core_clk``. It
is split into at most 0.2 ns between the mean SRAM clock pin and the mean register, and
0.4 ns among the registers. The SRAM clock gates sit near the top of their branches, so
the tree clocks the macros early. After the tree is built, buffers go in front of each
SRAM clock gate until its macro is 0.1 ns ahead of the registers' mean, as the estimated
wires give it. The hold cells at the macro inputs make up the rest of the SRAM hold. A
clock gate's own clock pin is a node of the tree, so it is not counted as a sink.

The skew is measured on the extracted routes by ``make skew``. On the routed block it
is 0.61 ns at the slow corner, 0.01 ns over the limit (0.57 ns among the registers, the
SRAMs 0.07 ns ahead of them), and 0.39 ns at the fast corner. These figures use the
flow's nominal RC with the technology LEF's via resistance; sign-off reads the slow
corner with about 11% more RC. The miss is listed as open.

Register banks with an enable are gated by ``dwa_clock_gate``, whose test enable
is ``scan_en``. Each macro's CLK and BIST_CLK pins are gated by its own
``dwa_sram_clock_gate``, which has its test enable tied low and is off while
``scan_en`` is high, so the SRAM clocks stay off in scan shift. BIST uses the same
gated branch as the functional clock.

``fab_clk`` has a small local tree for the AHB slave and the fabric half of the
bridge in band M near the south pins. Sixteen scan chains are stitched after
placement, fifteen in the core domain and one in the fabric domain, so no chain
changes clock and none ends on a synchronizer's first stage.

The synchronized core reset reaches about 20,700 registers and the bridge's core-side
reset 85. Slew repair had buffered the core reset as a chain of some 25 buffers across
the die, 6.5 ns long, which missed recovery. The placement stage therefore builds each
reset net of over 64 loads as a balanced tree: the loads are halved along the longer
side of their box until eight are left, a buffer goes to the middle of each group, and
the same is done with the buffers up to one root buffer. The core reset gets four levels
and about 2,960 buffers, and later repairs leave these trees alone.


Power plan
==========

The grid has Metal1 rails along the cell rows, Metal5 stripes across the macros to
reach the macros' Metal4 supply straps, TopMetal1 straps running north-south and
TopMetal2 straps running east-west. VDD and VSS each enter at exactly six TopMetal1
pins, three on the north edge and three on the south, near one sixth, one half and
five sixths of the width (VDD at 620, 1,900 and 3,180 µm, VSS 40 µm east of each).

The static drop limit is 2% of 1.2 V (24 mV) per rail at 1.25 times the power
virus's power. Static drop is linear in the load current, so the sign-off limit at
the virus's own power is 1.6% (19.2 mV).

The strap widths below are estimates, to be replaced once the virus run gives a
power figure. For the virus we expect about 0.4 W. About 0.18 W of that is in the
SRAMs (Liberty access energies at the typical corner, with the line buffer,
calibration, moment and equivalence macros accessed every cycle and the trajectory
group under BIST), and the rest is a rough figure for the clock tree and the logic
of 105,000 cells. We size the grid for 0.5 W, 0.42 A per rail.

Almost all of the drop builds up in the top two layers, because the current of the
whole block enters at six points per rail and must spread over a 3.45 mm x 2.16 mm
core. We modelled the TopMetal1 and TopMetal2 straps as one sheet that conducts
north-south through TopMetal1 (0.021 Ω/sq) and east-west through TopMetal2
(0.0145 Ω/sq), loaded with the virus current spread over the bands and macro rows,
and fed at 30 µm wide pins.

.. list-table:: Drop in the top-metal mesh at 0.5 W, per rail (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Strap fill per rail, TopMetal1 and TopMetal2
     - Worst drop (mV)
     - Share of 19.2 mV
   * - 10% (8 µm every 80 µm)
     - 16.4
     - 85%
   * - 15% (12 µm every 80 µm)
     - 10.9
     - 57%
   * - 20% (16 µm every 80 µm)
     - 8.2
     - 43%
   * - 25% (20 µm every 80 µm)
     - 6.6
     - 34%

We first took straps 16 µm wide every 80 µm for each rail on both top layers. The
layout was built with 6 µm straps instead, and the first sign-off read 2.03% on VDD.
The grid now has TopMetal1 straps 12 µm wide every 80 µm and TopMetal2 straps 24 µm
wide every 75.6 µm per rail, VDD and VSS interleaved, and no Metal5 stripes over the
rows, which lay between the rails and joined only the TopMetal1 straps. The rails join
each TopMetal1 strap through a stack of 14 cuts a layer, so the stacks take few Metal2
and Metal4 tracks. The IR record (Static IR drop at virus load) gives the passes and
the drop that sign-off reads on this grid, and hot spots are cleared with added
straps and vias or by spreading clock buffers.

Test
====

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``). Scan shift runs at
25 MHz with both clocks, ``test_mode`` and ``scan_en`` high, and the raw reset pins
driving the resets. Memory BIST runs in functional mode on the host's command, one
group at a time, through the macros' BIST ports. A group enters BIST only when its
functional users are idle, and every enable of the group's macros is low in the
cycle before and the cycle after each BIST_EN edge, because the macros define no
behaviour for an access next to that edge and timing analysis cannot see the rule.
Each SRAM wrapper asserts it. BIST leaves the memories at zero.

Known weaknesses
================

These were found by the unit tests, the bench, the layout runs and the sign-off, and stand
as they are at present.

* The labeler spends 14 cycles at every row end, so a row of 128 one-pixel streaks takes
  142 cycles (the testbench's streaks run) and the power-virus rows run the lanes at
  about 90% of their rate.
* The labeler issues closures at the assigner's rate of one every four cycles, and the
  run builder spends an extra cycle on a sub-beat in which two runs end. Both stall the
  camera, so the sustained run gives 133.7 cycles a row against the goal of 128. The run
  builder's extra cycle accounts for 86% of the stall cycles (run record "Sustained
  throughput: where the extra cycles go"). Two runs a cycle in the run builder and a
  closure queue in the moment store gave 130.0 in the bench, with the labeler's join at
  one contact a cycle as the next bound, and are not in this design (run record
  "Sustained throughput: two runs a cycle and a closure queue"). A fetch that reads the
  next row ahead, a stray segment taken with the next contact and closures sent beside
  the next row then gave 128.0 as the bench prints it, on a branch whose layout does not
  close yet (run record "Sustained throughput: fetch ahead and closures beside the next
  row").
* After a merge-table flush, contacts are resolved one at a time (4 to 6 cycles each)
  until the end of the next row.
* The last beat of a row that is not the frame's last waits in the camera interface for
  the next row's first beat. If the camera pauses in mid-frame, that row's runs wait too,
  and a BIST request cannot close the frame meanwhile. With the BIST frame gate raised,
  up to two beats of the next frame can wait in the input buffer until BIST ends.
* During a sweep a frame-end record waits until its commit is done, which stalls the
  assigner for up to 640 cycles a frame.
* STATUS fit busy and the fit-done interrupt change about four cycles before the mapper
  writes the last compensation entry. The host cannot read the table in that window,
  because the mapper orders reads after its writes.
* Four mutants change only BIST or clock-gate pins of macros and survive every run. Three
  are unobservable at the ports with the kit's models. The fourth, the moment macro's
  clock gate ignoring ``scan_en``, shows only in moment values computed with ``scan_en``
  high in operation. The sign-off's bench sees only the ports and does not catch it. The
  scan window run with a checker bound into every SRAM clock gate does (run record
  "Surviving mutants").
* The block synthesizes to about 163,000 cells, more than the 150,000 at which a full
  sign-off is known to fit this machine's memory. The full sign-off of the final layout
  ran in 51 minutes.
* Global routing ends with 348 tracks of overflow on 332 gcell edges, in band T beside
  the spine, within the measured layer reserves. The placer cannot spread below the
  minimum density that the free area allows (0.654), so the planned density margin never
  acted. The detailed router ends with no violation.
* The virus run of the bench prints the memory access rates that its stimulus implies.
  The measured rates, counted at the macros' enables, come from the power runs on the
  netlist (run record "Power of the virus and sustained runs, traced to sign-off").
* Sign-off's rtl check leaves 275 of 88,110 compare points to random simulation.
* Several ordering rules of the interface specification have no bench run that checks
  them (design review, "Interface against the frozen RTL").
