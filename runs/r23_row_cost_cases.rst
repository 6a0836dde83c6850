Row cost cases against the row rule
===================================

The specification's row rule sizes the block so that a 2,048-pixel row takes 128 cycles at
16 lanes, or one cycle a run where a row has more than 128 runs. The design plan ("Row
cost" and "Labeling") builds the labeler's cost from events, stray segments, merges, the
row turn, the fetch and the writer, and several of those terms can push a row past the
rule. We wrote one testbench run for each such case and measured it on the release RTL
(release 1.1, RTL frozen at 6970d52) and on the RTL of the throughput branch (branch
``throughput-join``, commit 8ca2a42, the labeler of run record "Sustained throughput: fetch
ahead and closures beside the next row").

How the figures are taken
-------------------------

``make rowcost-sim`` runs seven bench runs (``+test=rowcost_*``, seed 1) on the RTL and
prints one line a measured window, and then the frame-turn run described below. The camera sends every frame back to back with no gaps,
so a row's cycles are the spacing of its first accepted beat and the next row's, and any
cycle above 128 is a camera stall. Each window starts after the run queue has filled, and
its bound is max(128, runs) averaged over its rows. A window misses when its mean is above
that bound, and the target fails when any window misses, the bench fails or a FIGURE line
is missing. Every run also checks each record against the bench's model, and all seven
ended BENCH PASS on both RTLs.

The full-width bar first ran as a 160-row frame and gave 128.00 on the branch, because one
run a row fills the 64-entry run queue only slowly. Over a 2,048-row frame the branch gives 141.00,
and its frame-end record comes 9,227 cycles after the last beat against 1,018 for a 64-row
frame, so the run now counts rows 1,024 to 2,047 of the tall frame.

Results
-------

The plan column applies the design plan's rules to the case. Cycles are a row's mean over
the window on each RTL.

.. list-table::
   :header-rows: 1

   * - case
     - runs a row
     - bound
     - plan's rules
     - release
     - branch
   * - 1. one-pixel streaks at x = 16k + c, c = 0 to 14 (each alone)
     - 128
     - 128
     - 132
     - 142.00
     - 133.00
   * - 1. the same at c = 15, ending on a beat's last pixel
     - 128
     - 128
     - about 260 (each open segment closed in a fetch cycle of its own)
     - 270.00
     - 261.00
   * - 2. four-pixel runs [16k+14, 16k+17] across beat edges
     - 127
     - 128
     - about 258 (the writer spends a cycle on each beat a run covers)
     - 270.00
     - 259.00
   * - 3. stray segments, rows of 256, 128 and 128 runs in turn
     - 170.67
     - 170.67
     - 174.7 if each stray goes with its contact, 217.3 if it costs a cycle
     - 269.33
     - 196.00
   * - 4. full-width bar, 2,048 rows
     - 1
     - 128
     - about 132 (four cycles of turn and 127 extra beats of the last run)
     - 270.00
     - 141.00
   * - 5. full-width row, 14 rows of streaks, an empty row, repeated
     - 112.06
     - 128
     - about 132
     - 152.50
     - 137.06
   * - 6. 128 runs a row, 32 of them new, 32 blobs closed a row
     - 128
     - 128
     - 160 (moment loop)
     - 288.42
     - 222.00
   * - 7. a frame's last row with 128 open blobs, that row alone
     - 128
     - 128
     - 132
     - 142.00
     - 133.00
   * - 7. the same row and the next frame's first four rows
     - 128
     - 128
     - about 158 (128 closures over the command channel at frame end)
     - 242.80
     - 211.20

Every case misses on both RTLs. The branch is faster everywhere, but it still takes five
cycles a row above the rule for plain streaks, and about twice the rule wherever a run or
segment touches a beat's last pixel (cases 1 at c = 15, and 2). The moment loop's 160 in
case 6 comes out at 222, and the frame end costs nothing at the frame boundary itself: the
next frame's first beat is taken one cycle after the last beat on both RTLs. The stall lands
in the next frame's first rows instead, about 390 cycles a turn on the branch.

Case 3 alternates three kinds of row, because a stray segment whose blob had no other run
below it would close and put 128 closures a row on the assigner. Its rows 3m are
[16k+1, 16k+9], rows 3m+1 are [16k+1] and [16k+6, 16k+8] (both on the row above, so one blob
a beat), and rows 3m+2 are [16k+7, 16k+9], each with the stray [16k+1] and then its contact
above it. No blob closes in the frame. The cost of the rows 3m+2 cannot be told apart from
the other two in this run. If the other two cost what the plan gives (260 and 132), they
take about 196 cycles, so about half of the strays cost a cycle of their own.

Case 5 gives 2,193 cycles a 16-row period. If the bar row costs case 4's 141, the other 13
streak rows case 1's 133 and the empty row a few cycles, the streak row right under the bar
takes about 320 cycles. That fits its first contact waiting for the bar's segment to be cut
beat by beat, which this run does not show directly.

Frame turn with a label absorbed in the last row
------------------------------------------------

The bench run ``frame_turn`` sends 24 pairs of 16-row frames back to back. The first frame
of a pair merges the two arms of each of 24 U shapes in its last row, so 24 labels are
absorbed there, more than the 16 entries of the merge table. The second frame's
row 0 is empty in the first 16 pairs and holds the start of 128 streaks in the last 8, and
new blobs start in rows 1 and 2. The 24 pairs absorb 552 labels, more than the 512 there
are. Every record is compared with the bench's model, so a record produced twice or not at
all, or two blobs sharing a label, fails the run.

It passes on both RTLs (48 frames checked, 6,795 records). In a scratch copy of the branch's
labeler we planted two faults at the frame turn, and the run failed on each: labels
absorbed in a frame's last row never freed (the frame-end record of the frame tagged 280
differs) and those labels freed again at the next frame's first row turn (the frame-end
record of the frame tagged 290 differs). On the release labeler, a copy whose row turn
skips freeing the labels absorbed in a frame's last row failed the same way (frame 280,
frame-end record differs). Neither RTL was changed. ``make rowcost-sim`` judges this run on
its records alone.

Self-test
---------

``make rowcost-sim-selftest`` takes the logs of the last run, judges the first case within
the lanes' bound at a bound of its own figure rounded up, at which it passes, and then
plants three faults into copies of its log: the bound cut one cycle below the figure, the
FIGURE line removed and the bench's pass line replaced by a failure. On the branch's logs
(phase_00, 133.00) each plant turned the pass into MISS or FAIL, and so it did on the
release's (phase_00, 142.00, the bound cut to 141)::

   SELF-TEST bound cut to 132 cycles: caught, phase_00  rows 31  runs 128.00  cycles 133.00  bound 132.00  MISS
   SELF-TEST FIGURE line missing: caught, phase_00  FAIL  no FIGURE line
   SELF-TEST PASS: 3 of 3 planted faults fail the check

Before the misses were listed, the script also failed end to end on the bar's log judged at
140 cycles a row (exit 1, exit 0 at 141), and on a run of case 2 whose simulator output had its FIGURE lines taken out
(FAIL, no FIGURE line, exit 1). No case of either RTL measures 128 or less, so a bound of
127 turns no real result from pass to miss.

Where the misses stand
----------------------

The misses are listed in signoff/pending under ``row_cost_cases``, and ``make rowcost-sim``
then reports the cases open and exits 0, as the streaks run does; a case that fails (a
bench failure or a missing figure) still fails the target. The run is part of ``make ci``
and takes about 35 s. The release figures above were measured again on main after the
cases were merged there and came out the same to two decimals.

What was not run
----------------

Only seed 1 and ``LANES`` = 16 were run, on the RTL alone, with the record port always ready
(so the assigner's rate under back-pressure is not measured). The plan's merge-table case
(128 streaks followed by a full-width row, 127 merges and 7 flushes) was not timed. The
camera never paused inside a frame. The stray rows of case 3 were not measured apart from
the rows around them.
