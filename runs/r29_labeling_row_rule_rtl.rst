Labeling at the row rule: first RTL
===================================

Release 1.2 labels runs against per-pixel labels of the previous row, and its costs per
beat, per untouched segment, per row end and per closure put every row cost case of the
bench above the specification's row rule (run record "Row cost cases against the row
rule"). The plan's sections "Row cost", "Labeling", "Run builder" and "Cell budget" were
rewritten first (commit 3c311ae), reviewed from the statement of work and the plan alone
(design review, "Labeling at the row rule", ten findings), and then built:

* The run builder folds every beat in which no run ends, queues the others in a beat
  queue of ten, and sends one run a cycle with the numbers of the previous row's runs that
  it touches. The lanes no longer form w x x.
* The labeler keeps one entry per run of the previous and the current row in a run table
  on four line-buffer macros, reads two neighbouring contacts an event, resolves roots
  through the equivalence macro with chases and a write-back, and turns the row in the
  cycle of its last run. Closures go into a closing set and, one a cycle, into a closure
  queue of 512 entries on the sixth macro.
* The moment store reads a closed record in a cycle whose command slot does not read, and
  queues four records for the assigner.

Bench and unit runs
-------------------

All figures are from the RTL of commit 9f9e4ee. The sign-off command's bench
(``signoff run signoff/cavern_dwa.toml --only lock,design,bench,coverage,mutants``, its own
simulator, seed 1) passes 16 of 16 runs, coverage passes, and the mutant check passes::

    PASS  bench        16 of 16 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 1009 s
    figures: bench_row_cycles=128.23

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2
     - this RTL
   * - sustained, sign-off bench, seed 1 (cycles a row)
     - 133.69
     - 128.23
   * - streaks (``make streaks-sim``)
     - 142.0
     - 128.00
   * - row cost cases within max(128, runs) (``make rowcost-sim``)
     - 0 of 24
     - 24 of 24
   * - frame-end window, cycles a row
     - 242.8
     - 128.00
   * - 32 closures a row, cycles a row
     - 288.4
     - 128.00

The sustained run in Poppy, whose random scene differs from the sign-off bench's, gives
128.01, 128.00 and 128.57 cycles a row for seeds 1, 2 and 3, and where a run misses the goal of 128 the cause is the same.
A probe bound into a copy of the bench (not committed) counted, per row, the runs that the
labeler took and the cycles in which the lanes waited for the beat queue. In the sign-off
bench's first frame rows 10 and 11 hold 139 and 140 runs and take 139 and 140 cycles,
row 12 holds 130, and the second frame's rows 44 to 46 hold 131 to 133; every other row
takes 128. The labeler took exactly one run a cycle in those rows, with no chase and no
wait on the moment store, so the rows cost their runs, as the row rule allows. The goal
needs the surplus carried into the sparse rows that follow, about 25 runs a frame, and a
beat queue of ten beats holds about ten. Twelve beats gave 128.19 in the sign-off bench.

``make units-sim`` runs the unit testbenches of the run builder and the labeler on three
seeds each, all UNIT PASS. Each was seen to fail on a planted fault in a copy of the RTL:
the run builder's first and last contact swapped (21,145 item errors), and in the
labeler the merge of stage D not applied to stage C, no chase, the merge of stage E not
applied, closures taken from the previous row alone, the table read not waiting for its
write, pairs never split and the last-row mark lost (each fails with wrong blobs or a
time-out). The row cost judge first reported the stray-segment case, 170.67 against
170.67, as a miss, because the bench prints two decimals and the bound was exact; it now
allows for the rounding.

The mutant check leaves three survivors in each draw. In the full draw they are the two
BIST access mutants and the moment macro's clock gate ignoring ``scan_en`` of release
1.2's known weaknesses. In the control draw, two mutants of the register block's orphan
flag survive, as they would on release 1.2's bench (the RTL there is unchanged), and the
moment store's absorbed-record slot written back survives because the slot writes the
record it read, unchanged. The bench is locked, so none has a better test yet.

Synthesis against the budget
----------------------------

The block synthesizes to 139,602 cells (23,537 registers) against release 1.2's 162,539,
and meets 8 ns by +0.58 ns on the synthesizer's estimate. The first synthesis of the
labeler missed by 0.60 ns on the stall chain from stage D's decision back to the run
table's read enable; the table reads now go out against credits of a four-entry landing
queue, the row end's wait reads registers, the chase is decided before stage D's merge
and the table write leaves a cycle later.

.. list-table:: Cells by unit, synthesized alone (no scan, no clock gating)
   :header-rows: 1

   * - unit
     - release 1.2
     - budget
     - this RTL
   * - pixel lanes (16)
     - 29,136
     - 24,000
     - 18,368
   * - run builder
     - 33,762
     - 16,000
     - 23,194
   * - labeler
     - 36,897
     - 30,000
     - 36,381
   * - moment accumulator
     - 11,310
     - 12,500
     - 13,457
   * - all units
     - 151,592
     - 123,036
     - 131,887

The run builder misses its budget by 7,200 cells: its beat queue has ten entries of 297
bits against the eight of the plan, and without clock gating each enabled flip-flop of
the queue synthesizes with its multiplexer (16,562 cells with the block's clock gating).
The labeler misses by 6,400: the landing queue, the pair logic and the second 512-bit set
of the closing set were not in the budget. The whole is 13% below release 1.2 and 7%
above the budget.

Carrying the surplus: two runs a cycle into a run queue
-------------------------------------------------------

The run builder's extraction then took up to two runs a cycle from the head beat into a
run queue of 32 entries in flip-flops, one run a cycle leaving it, with x0, x1 and the two
edge fractions stored and l16, r16, area and y rebuilt at its output, and the beat queue
cut to six beats. On the RTL of that change the sign-off bench gives::

    PASS  bench        16 of 16 items passed, 101 s
    figures: bench_row_cycles=128

so the sustained run meets the goal of 128 cycles a row as the bench prints it. The
simulator's scene gives 128.00, 128.00 and 128.14 for seeds 1 to 3: seed 3 has rows of
145 and 146 runs and needs about 52 runs carried, which 32 entries do not hold (64
entries with a beat queue of two reached 128.00 there, 48 entries 128.00 on the sign-off
bench alone). Five beats instead of six gave 128.01 on the sign-off bench. The row cost
cases stay at 24 of 24 and both unit testbenches pass; the run builder's now also has a
case of two rows of 143 runs and two of 113, each of which must take 128 cycles (the
builder without the run queue takes 134.00 there), and seeds its rows, bubbles and stalls
from ``+seed``, which it had ignored. The run queue costs cells: the run builder alone
synthesizes to 36,332 cells (7,025 registers, +0.06 ns) against 23,194 before it, so the
run builder ends at twice its budget. The run queue holds 3,488 flip-flops and the beat
queue 1,782.

Not done
--------

The layout of this RTL is the next record, which was run before the run queue was
added; the synthesis of the whole block with the run queue, its equivalence proof and its
layout come from CI's run of the flow.
