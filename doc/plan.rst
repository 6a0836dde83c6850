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
of pixel lanes is the parameter ``LANES``, which is 16.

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
     - beat queue of 8, runs across lanes and beats, run sums, contacts with the
       previous row's runs
   * - labeler
     - ``dwa_labeler``
     - run table, join, allocate, merge through the equivalence macro, closures and the
       closure queue
   * - moment accumulator
     - ``dwa_moment_acc``
     - read-add-write of moment records with forwarding, merges, read-out of closed
       labels beside the commands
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


Cell budget
===========

Each unit has a budget in cells, from a synthesis of the unit alone at the slow corner
with the core clock (no scan flip-flops, so the top's synthesis gives about 7% more:
151,592 by units against 162,539 for the block at release 1.2). The labeling change
pays for itself. The run queue of 64 runs in flip-flops goes, and the beat queue of six
beats of 297 bits and the run queue of 32 runs of 109 bits that replace it have 5,270
flip-flops against its 5,632. The lanes no longer form w x
x. The labeler loses its segment fetch, its per-beat line-buffer writer and its merge
table, and gains the run table's port, the closing set and its scanner.

.. list-table:: Cells by unit, synthesized alone
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Release 1.2
     - Budget
     - Change
   * - pixel lanes (16)
     - 29,136
     - 24,000
     - no w x x product
   * - run builder
     - 33,762
     - 16,000
     - beat queue of 8 for the run queue of 64
   * - labeler
     - 36,897
     - 30,000
     - run table for fetch, writer and merge table
   * - moment accumulator
     - 11,310
     - 12,500
     - closed records beside the commands, queue of 4 records
   * - drop assigner
     - 12,499
     - 12,499
     -
   * - trajectory unit
     - 9,228
     - 9,228
     -
   * - lane feed, camera interface, calibration store
     - 10,409
     - 10,409
     -
   * - mapper, record output, pass-through, host interface, BIST, run slice
     - 8,351
     - 8,400
     - run slice carries the contact fields
   * - all
     - 151,592
     - 123,036
     - -28,556 (-19%)

Measured at the RTL freeze of the labeling at the row rule (commit 4b4bd05, each unit
synthesized alone as above): pixel lanes 18,368, run builder 36,674 (its run queue of 32
carries the surplus runs of dense rows into the sparse rows after them; a queue of 16
missed the row rule on one of three seeds), labeler 36,455, moment accumulator 13,457.
The run builder and the labeler are 20,674 and 6,455 cells over their budgets, and the
block synthesizes to 154,404 cells (run record "Labeling at the row rule: the labeler held
to one band, the run queue, and the stages' registers").

At the top's 7% that is about 131,600 cells and, at release 1.2's 15.7 µm² a cell before
the scan swap, about 2.07 mm² of standard cells. With the scan flip-flops (about 0.3 mm²)
and the macros' 2.716 mm², 62% starting utilization needs a core of about 8.2 mm²
against release 1.2's 9.14 mm². The outline follows from the first synthesis by the
formula of "Core size" and stays inside the locked die area, and the macro rows are
placed again in it (see "Rows and bands").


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

Every unit of the datapath takes one item a cycle, and none of them spends a cycle on a
beat, a row end or a closure that a run could use. A row therefore costs the largest of
these counts, in core cycles:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Unit
     - Cycles per row
     - Why
   * - lanes
     - 2,048/``LANES``
     - one pixel per lane per cycle
   * - run builder
     - runs
     - one run a cycle out of a run queue of 32, which the extraction fills with up to two
       runs a cycle from a beat queue of six beats. A beat in which no run ends is folded
       into the next one before the beat queue, and the row end travels with the row's
       last run.
   * - labeler
     - contacts + lone runs + 3 x chase reads
     - one event a cycle. An event reads two neighbouring runs of the previous row, and
       splits in two only when they carry different labels, so a run costs about one
       cycle per label it meets, or one if it touches nothing. A chase read follows a
       label that was absorbed after it was written and costs three cycles.
   * - moment loop
     - runs + 2 x merges
     - one record slot a cycle. A closed record is read in a cycle whose slot does not
       read (a new label, or no command).
   * - assigner
     - 4 x closures, over a window of rows
     - a closed blob keeps its label until the assigner has read it, so closures queue
       behind the rows that follow and do not hold them up while labels are free.

With ``LANES`` = 16 a row of up to 128 runs, each touching at most one run above it,
costs 128 cycles. More runs cost one cycle each, so a row is max(128, runs) cycles, and a
merge adds one cycle in the labeler and two in the moment loop. For example, a bar over
128 streaks is one run with 128 contacts, and its row costs 128 labeler cycles and
1 + 2 x 127 = 255 moment slots.

Closures bound the rows only through labels. A closed blob's record is read in a cycle
that leaves the moment macros' read port free, and waits in the assigner's queue. Rows of
runs that all continue a blob from above read the port every cycle, so the closures of a
frame end are read during the next frame's first rows, whose runs start new labels. Over
a long stream the frames must therefore open about as many blobs as they close, and the
512 labels carry the difference.

At 128 cycles a row a full frame takes 262,144 cycles (2.1 ms) and the camera port
carries 20 Gbit/s of pixel data. The sustained bench run prints the measured cycles
per row, counted from each frame's first accepted beat to the next frame's first
accepted beat, so the stalls that a frame's last row causes are counted.

The testbench's row cost cases give these counts. Runs and contacts are per row, and the
bound is max(128, runs) summed over the window's rows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Case
     - Counts per row
     - Cost
   * - one-pixel streaks at place p of each beat (16 cases)
     - 128 runs, 128 contacts
     - 128 in every unit. At p = 15 each run ends in the next beat, so beat 0 is folded
       and beat 127 holds two run ends.
   * - four-pixel runs across beat edges
     - 127 runs, 127 contacts
     - lanes 128, run builder 127 (beat 0 is folded)
   * - stray segments, rows in threes
     - 128, 256 and 128 runs, as many contacts
     - 512 per three rows, at the bound. The stray run of row 3m+1 is never read,
       because the run builder gives the labeler only the runs that each run touches.
   * - full-width bar, 2,048 rows
     - 1 run, 1 contact
     - lanes 128, run builder and labeler 1 (127 beats folded)
   * - bar and streaks, 16-row period
     - 1 run (new), 14 rows of 128 contacts, an empty row with 1 closure
     - 128 per row
   * - 32 closures a row
     - 128 runs: 96 contacts, 32 new; 32 closures
     - 128 in every unit. The moment loop reads 96 records for additions and 32 closed
       records in the 32 cycles of new labels, and the assigner takes 32 x 4 = 128. The
       runs end in the first 120 beats, up to eight runs ahead of the labeler, which
       catches up in the row's empty last eight beats.
   * - frame end after 16 rows of streaks
     - last row 128 contacts, then 128 closures; next frame's row 0 128 new
     - 128 per row. The 128 closed records are read in the new-label cycles of the next
       frame's first row, 32 of them reach the assigner then and the rest wait with
       their labels.

The frame-end case holds for five frames, the bench's run. Each such frame closes 128
blobs but gives only its first row's 128 cycles to read them, and the assigner takes 32
of them in that time plus what its queue holds (about 4). The other 92 wait with their
labels into the next frame, so a stream of these frames runs out of labels after its
fifth frame and its first rows then wait for the assigner. The closure queue holds all
512 labels, so a frame's closures never wait behind the previous frame's.


Labeling
========

The labeler joins each run of the current row to the labels of the runs above it. The
run builder has already found which runs of the previous row a run touches (8-connected).
They are consecutive in row order, so the run carries the index of the first and the last
of them, or no contact. The labeler therefore never looks at pixels or beats: it keeps
one entry per run of the previous row and of the current row in the run table, and reads
one entry per contact.

.. list-table:: Labeler state
   :header-rows: 1
   :widths: 22 30 48

   * - State
     - Where
     - Contents
   * - run table
     - 4 line-buffer macros
     - one 16-bit entry per run, 1,024 runs per row for each row parity: the run's label
       and an unlabeled bit, written when the run's label is decided
   * - parent
     - equivalence macro
     - the parent label of each label, the label itself for a root
   * - alive bits
     - 2 x 512 flip-flops
     - the root had a run in the previous row, and in this row
   * - absorbed bits
     - 2 x 512 flip-flops
     - the label was absorbed by a merge in the previous row, and in this row
   * - labels in use
     - 512 flip-flops
     - allocated and not yet freed
   * - closing set
     - 2 x 512 flip-flops
     - closed at a row end and not yet in the closure queue, and whether the blob reached
       its frame's last row
   * - closure queue
     - 1 line-buffer macro
     - 512 entries: closed labels and frame-end marks in order, for the moment store

Each run becomes one event per contact, or one event if it touches nothing, and the
events pass a five-stage pipeline at one a cycle:

1. Join. The event reads the run table entry of its contact from the previous row's
   half. It reads only an entry whose write has landed, and waits otherwise, because the
   previous row's last runs may still be deciding. The join runs at most one row ahead of
   stage 4.
2. Table. The entry lands in a register at the macro's pins. A labelled entry reads its
   parent from the equivalence macro.
3. Parent. The parent lands. A merge decided in stage 4 in this cycle or the last is
   applied to it at once. If it was absorbed before that (its absorbed bit is set), the
   stage reads that label's parent, three cycles a step, and the events behind it wait.
   Otherwise the parent is the contact's root. After a chase the root is written as the
   stored label's parent in a cycle in which stage 4 writes nothing, so the next contact
   through that label finds the root at once.
4. Decide. The run's first labelled contact gives the run its label and sends MOM_ADD.
   Each later contact whose root differs is merged into the run's label: MOM_MERGE, its
   parent is written, its absorbed bit is set and its alive bits move to the run's label.
   A run that reached no label gets a fresh one, written as its own parent, and MOM_NEW.
   The run's last event writes its label into the current row's half of the run table.
5. Bits. The alive, absorbed and in-use bits are updated from stage 4's decision, one
   cycle later, and stage 4 reads them with that update forwarded.

A label is a root when it is written into the run table, so every later step of its
chain is a merge made after that, and rows without merges never chase. For example, a U
whose arms meet in row y reads one chase for the first run of row y+1 that touches the
absorbed arm's runs of row y written before the merge, and the write-back serves the
rest. The first contact's root always survives a merge, so a row of merges that each
absorb the survivor of the one before builds a chain, and a contact through it chases
once per step until its write-back.

The row end travels with the row's last run, or alone on a row without runs. When its
event reaches stage 5 the row turns in that same cycle, so the next row's first event can
follow it directly:

* roots alive in the previous row but not in this one close and join the closing set,
* this row's alive bits become the previous row's, and this row's become zero,
* the labels absorbed in the previous row are freed, since no entry that the next row
  reads can lead to them, and this row's absorbed bits become the previous row's,
* the run table's halves swap.

At a frame's last row every open root closes, every absorbed label is freed, and the
roots alive in that row are marked as having reached the frame's last row. A scanner
moves the closing set into the closure queue one label a cycle, each entry with that
mark, and after a frame's last closure it writes the frame-end mark. The queue holds 512
entries of 16 bits, two to a word written through the bit mask, and the frame-end
marks' counts of unlabeled runs wait in a queue of four beside it. The moment store reads the queue
at its own pace (see below). When the queue is full the scanner waits, and the closing
set keeps the rest. While a frame-end mark is still to be written, a row end of the next
frame that closes a blob waits for it, so that every closure stays ahead of its frame's
mark. The test that a row end would close a blob reduces two 512-bit sets, so it is taken
from registers a cycle late: between row turns neither set grows (a root leaves stage 4's
and stage 5's kept labels only as this row's bits take it on), and in the cycle of a turn's
update and the one after it a row end under a pending mark waits outright. This costs a row
end at most two cycles, and only in the rows after a frame end while its mark is pending.

The events of stages 2 and 3 wait in two registers a stage, written in turn: the register
that the stage does not hold takes the event ahead of it in every cycle, and the stage turns
to it when its event moves on. The wide event registers then load by a register's select,
and only the select waits for stage 3's chase decision, which reads a 512-bit absorbed set;
stage 4's registers load whenever stage 4 is free.

Only an event's control (17 bits) passes stages 1 to 4. The run's figures for the moment
store (row, edges, area and weighted sums, 110 bits) wait in a payload queue of eight
entries, written as stage 1 emits the event and taken off when stage 4 is done with it (or
with the second of two events that one entry splits into). The join's credits hold at most
four events in stages 1 and 2 and the landing queue, and stages 2 to 4 hold one each, so
the queue never fills. The wide registers so stay between the run builder and the moment
store, and the stages that read the label sets stay beside the equivalence macro.

Labels that select one bit of a 512-bit set are also held predecoded in three one-hot
groups of eight (stage 5's two labels and stage 4's root), so that each one-hot line is a
single AND gate from registers.

A root label is freed when the drop assigner has read its record. Labels are allocated
alternately from the lowest and the highest free label, so one can be taken every cycle.
When no label is free and closed blobs wait in the closing set, the queue or the
assigner, the labeler waits. Otherwise the run is unlabeled: the frame's count rises, its
table entry carries the unlabeled bit, and a later run that touches it sends MOM_FLAG to
its root in an extra cycle, which sets ovf.

Merges never wait for a table to drain, and nothing is written back at a row end. Every
label that a merge absorbs keeps its parent in the equivalence macro, and a later contact
follows it there. The equivalence macro takes one read and one write a cycle: a contact's
parent read or a chase, and a new label's, a merge's or a write-back's parent write. A
read that meets a write to the same address in the same cycle is read again.

The moment store keeps one 192-bit record per label over six 512x32 macros, in the
field order of the record, so that each field spans at most two macros. Every
command passes a seven-stage read-modify-write, and a merge takes two slots: one
for the absorbed record and one for the root. A slot reads in stage 0, its data lands
in stage 2, and it writes in stage 6, so a read misses the writes of the five slots
ahead of it and of the slot that writes in the same cycle. Stage 2 takes the plain
fields and the chord of the newest of those from stages 3 to 6 and from the last two
writes, and stages 4 and 5 take sum_w2 and sat, which are final only after stage 5, so
one command can enter every cycle with no interlock. A later
run of a label in the same row adds the growth of its chord's square. A merge of
two records that both reached the current row combines their chords, and when the
two records end in different rows the chord of the later row is kept. A chord of
512 pixels or more always saturates sum_w2.

Closed records leave beside the commands. The store takes the head of the closure queue
in a cycle in which no command reads the macros (a MOM_NEW slot or an empty one), reads
the record and passes it to a queue of four records in front of the drop assigner. A
closed label gets no command after its closure, so its last write has long left the
pipeline; the store still compares the label with every write in flight and waits if one
matches. A frame-end mark needs no read and follows the records before it. The record
sets last_row when its last row is the row that the queue entry names, which is true only
for a blob that reached its frame's last row.


Run builder
===========

The run builder cuts each row into runs of foreground pixels, sums area, weight and
weighted x per run, finds the runs of the previous row that each run touches, and sends
the runs to the labeler left to right at one a cycle. The lanes give it, per pixel, the
foreground bit, the weight w and the edge fraction. The weighted x of a run is formed
here as 16 x beat x Σw + Σ(w x i), where i is the pixel's place in the beat, so the lanes
carry no product.

An input stage takes one beat a cycle from the lanes and decides what the beat needs:

* A beat in which a run ends goes into the beat queue. A run ends in the beat of its last
  pixel, except that a run ending on a beat's last pixel ends in the next beat, which
  supplies the edge fraction of the following pixel. On a row's last beat every run
  ends.
* A beat in which no run ends holds at most the start or the middle of one run, the run
  open at its right edge. Its sums, its start (x0 and the left edge fraction, if it
  starts here) and its contacts are added to a fold register, which goes into the queue
  with the next queued beat. A beat without foreground and without an open run leaves
  nothing.
* A row's last beat in which no run ends marks the row end on the newest queue entry if
  that entry still has a run to send, and otherwise goes into the queue alone as a row
  end.

The beat queue holds six beats. An entry keeps the beat's 16 foreground bits, weights
and edge fractions, the fold register, the previous row's foreground around the beat and
the number of the previous row's runs that start before it. An extraction stage takes
up to two runs a cycle from the queue's head, lowest first, adds the folded part and the
part carried from the previous entry, and writes them into a run queue of 32 entries, from
which one run a cycle leaves. A run still open at the right edge of
the head beat is carried to the next entry. So the lanes spend one cycle on a beat and the
labeler one cycle on a run, and a row costs max(128, runs) cycles while the queues absorb
the difference. The run queue also carries the surplus of a dense row into the sparse rows
after it: the sustained run's scene has rows of up to 146 runs beside rows well under 128.
A run queue entry keeps x0, x1 and the two edge fractions, and l16, r16, area and y are
rebuilt at its output. The folded
part of a run waits in a queue of two beside the beat queue rather than in every entry.
The run builder is written for 16 lanes.

The previous row's foreground is kept in a line-buffer macro, 16 bits per beat at
address {row parity, beat}. The input stage writes each beat of the current row and
reads the previous row one beat ahead, so it always holds beats b-1, b and b+1 of the
previous row, and counts the previous row's runs that start before beat b. The previous
row's run that covers a pixel has the index of that count plus the run starts in the beat
up to the pixel, less one. A run [x0, x1] touches the previous row's runs that have a
pixel in [x0-1, x1+1], and the first and last such pixels give the first and last index.
A run spread over several beats takes the first index of its first contact and the last
of its last. On a frame's first row the previous row reads as background.

.. list-table:: Run record to the labeler
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - token
     - 1
     - a row end without a run
   * - row_last, frame_last
     - 1 + 1
     - the item ends its row, and that row ends its frame
   * - y
     - 11
     - row, counted from the frame's start
   * - x0, x1
     - 11 + 11
     - first and last pixel
   * - l16, r16
     - 16 + 16
     - edges in 1/16 pixel
   * - area, sum_w, sum_wx
     - 12 + 22 + 33
     - run sums
   * - contact, first, last
     - 1 + 10 + 10
     - whether the run touches the previous row, and the indices of the first and last
       runs it touches there

A run starting at column 0 gets l16 = 0. A run ending at column 2047, or on the
last pixel of a short row, gets r16 = 16 * (x1 + 1), which is 32,768 at column
2047.

When the labeler stops, the queue fills and the lanes stop, so back-pressure reaches
``cam_ready`` and no run is lost. The run leaves through a register slice in front of
the labeler: two entries written and read in turn, so that the labeler's ready moves only
the slice's pointers and its count, and the slice's ready comes from the count.

Because a frame can end early on a tag change, the last beat of a row that is not the
frame's last waits in the camera interface until the next row's first beat shows whether
the frame goes on. The frame's counts that the camera interface forms at a frame end cross
the die to the drop assigner in a register of their own.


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
Transfers that arrive while the core is in reset end with ERROR at once. If the core
is reset during a transfer, the slave ends it with ERROR, unless the core's answer has
already crossed, in which case it ends with that answer. The core half's read data and
error registers have no reset and are loaded only with an answer, one cycle before ack
rises, so they hold still while either copy of ack is high, also across a reset of the
core half. After a reset each half waits two cycles before trusting the other's line,
and the core half ignores req until it has seen it low. Each half is reset by either
reset, each reset being synchronized to the half's own clock.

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
     - 32 bits
     - four hold the run table (a macro per row parity and index bit 1, two 16-bit
       entries a word, written through the bit mask), one the previous row's foreground
       (16 bits a beat, address {row parity, beat}), one the closure queue (512 entries of
       16 bits)
     - run table: a read per contact and a write per run; foreground: a read and a write
       a beat; closure queue: a write per closure, a read per read-out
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

With the labeling at the row rule the bands are weighted by the cells of their units,
synthesized alone: L 500 (lanes, lane feed, camera interface, calibration logic and the
run builder, 65,100 cells), K 300 (labeler and run slice, 37,500), T 185 (assigner,
trajectory unit, mapper, pass-through, 24,400) and M 137 (moment accumulator, registers,
host interface, record output, BIST, 18,100). The run builder's line-buffer macro, the
first of R2's western slots, faces north into band L beside the lanes that feed it. The
layout keeps release 1.2's outline, at 60.73% starting utilization against the 62% of the
specification, because a 62% outline of this netlist overflowed global routing by 241
tracks and missed setup after the routed repair (run record "Labeling at the row rule: the
labeler held to one band, the run queue, and the stages' registers").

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

The skew is measured on the extracted routes by ``make skew``. On the routed block of
release 2.1 it is 0.472 ns at the slow corner and 0.202 ns at the fast corner, with the
mean SRAM clock pin 0.119 ns ahead of the mean register and the earliest 0.178 ns ahead,
and the clock-pin slew is 120 ps at the slow corner (run r34). To hold the slew, the ECO
stage gives a clock sink over 140 ps whose driver is already the largest buffer a second
driver of its own beside the first. The same stage gives a capture register that ends a
path under +0.05 ns a later clock, through one small buffer for every 0.1 ns it lacks,
where its own paths onward and the hold at its inputs leave room. On release 2.1 twelve
registers of the labeler's wide set updates take 16 buffers, which is most of the skew
above the flops' 0.390 ns.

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
reset 52. Slew repair had buffered the core reset as a chain of some 25 buffers across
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

* The moment macros' one read port serves the additions and the closed records, so the
  closures of a frame end are read only in cycles without an addition. A stream of frames
  that each close about 128 blobs in their last row and open as many in their first row
  runs out of labels after five frames, and the first rows of the next frames then wait
  for the assigner (see "Row cost").
* A merge costs a labeler cycle and two moment slots, and a contact whose stored label
  was absorbed after it was written costs three more labeler cycles for each such merge
  until the root is written back.
* The labeler takes two neighbouring contacts a cycle only when they carry one label, so a
  row whose runs each touch two runs of different labels above costs up to twice its
  runs, even where those labels belong to one blob.
* The beat queue holds six beats and the run queue 32 runs. A row whose runs bunch in a
  few beats beyond what the two queues hold stalls the lanes while the extraction works
  through them. 128 one-pixel runs in the first 16 beats of every row cost 162 cycles a
  row, and 256 runs in the first 32 beats cost 274 (``make rowcost-sim``).
* A closed record is read only in a cycle without a record read, in practice a new
  label's cycle. Where a row's new labels come together, few closed records are read in
  it, and a run of such rows runs out of labels (32 consecutive new labels and 32
  closures a row: about 210 cycles a row after about 18 rows).
* The run builder is written for 16 lanes. The other lane counts that the statement of
  work accepts, 4 and 8, stop its elaboration.
* The last beat of a row that is not the frame's last waits in the camera interface for
  the next row's first beat. If the camera pauses in mid-frame, that row's runs wait too,
  and a BIST request cannot close the frame meanwhile. With the BIST frame gate raised,
  up to two beats of the next frame can wait in the input buffer until BIST ends.
* During a sweep a frame-end record waits until its commit is done, which stalls the
  assigner for up to 640 cycles a frame.
* STATUS fit busy and the fit-done interrupt change about four cycles before the mapper
  writes the last compensation entry. The host cannot read the table in that window,
  because the mapper orders reads after its writes.
* Three mutants of the full draw and three of the control draw survive the sign-off's
  bench, among them the BIST write and access enables stuck at one, which are
  unobservable at the ports with the kit's models, and the register block's orphan flag.
  The moment macro's clock gate ignoring ``scan_en`` shows only in moment values computed
  with ``scan_en`` high in operation, and the scan window run with a checker bound into
  every SRAM clock gate catches it (run record "Surviving mutants").
* The block synthesizes to 154,814 cells, more than the 150,000 at which a full sign-off
  is known to fit this machine's memory. The full sign-off takes about an hour at eight
  jobs (``make signoff`` passes ``-j 8``); at the default of all fifteen cores its DRC,
  LVS and drop runs together were ended by the out-of-memory killer.
* The starting utilization is 60.73%, below the specification's 62% (see "Rows and
  bands").
* Global routing ends with 162 tracks of overflow on 150 gcell edges, 5 of them short of
  tracks, most of them on Metal2's vertical tracks at the die's east edge beside macro row
  R2, where the labeler's label sets meet the edge pocket. The detailed router ends with
  no violation.
* The power virus cannot keep every macro busy in every cycle from the ports. Counted at
  the macros' enables (``make power``), the line buffers see 0.541 accesses a cycle, since
  the labeler's run table takes each run in one macro of its row's parity and its closure
  queue follows the assigner's one closure every four cycles, and trajectory and
  compensation 0.907 under BIST of group 4, their only access while frames stream.
* Several ordering rules of the interface specification have no bench run that checks
  them (design review, "Interface against the frozen RTL").
