Sustained throughput: where the extra cycles go
===============================================

The sign-off goal is 128 core cycles a row in the bench's sustained run, which is the
camera's own rate (2,048 pixels at 16 a beat). The full sign-off of the final layout
gives::

    OPEN  goals   fail bench_row_cycles: 133.7 (at most 128)

so each 32-row frame takes about 182 cycles more than its 4,096 beats.

Measurement
-----------

We built the bench with the sign-off's own simulator command and options and added a
temporary probe to a copy of the testbench (not committed). It samples the design on every
falling edge of ``core_clk`` during ``+test=sustained`` with seed 1, the seed that sign-off
uses, and gave the same 133.7 cycles a row. A camera stall is a cycle with ``cam_valid``
high and ``cam_ready`` low. Each lost cycle is charged to its first cause at the run
builder's input. Either the lanes' last stage holds a sub-beat for a second run end while
the run queue has room, or the queue is full, and then the cause is what the labeler is
doing in that cycle. Frame windows run from one frame's first accepted beat to the next
one's, as the bench counts them.

.. list-table:: Stall cycles by first cause, mean of the five whole frame windows
   :header-rows: 1

   * - cause
     - cycles a frame
     - cycles a row
     - share
   * - run builder: a second run ends in the same sub-beat, queue not full
     - 157.0
     - 4.91
     - 86%
   * - queue full, labeler closing blobs at row end and waiting for the moment store
     - 14.0
     - 0.44
     - 8%
   * - queue full, labeler working through a row's contacts and segments, or waiting for
       the moment store in mid-row
     - 8.4
     - 0.26
     - 5%
   * - queue full, labeler in its fixed row-end states
     - 2.8
     - 0.09
     - 2%
   * - frame end (last-row closures, frame-end command and record)
     - 0
     - 0
     - 0
   * - all camera stalls
     - 182.2
     - 5.69
     -

The frames took 4,311, 4,278, 4,291, 4,256 and 4,255 cycles, and in every window the
stall cycles are exactly the cycles above 4,096. Every sub-beat that cost an extra cycle
took exactly two cycles. The scene paints a bright centre on drops of radius 4 or more,
so a row through that centre splits into two runs inside one beat; this reading of why
two runs end together is ours and was not measured. The frame end costs the camera
nothing. Its closures (up to 30 on a last row) and the frame-end record's 644-cycle wait
for its commit overlap the next frame's first rows, which are empty, and the run queue
absorbs them. The run queue filled only in the first three frames, for 31 to 51 cycles
each. With seeds 2 and 3 the same run gives 133.8 and 135.2 cycles a row.

What would recover the cycles
-----------------------------

The largest share would come back if the run builder passed both runs of a two-run
sub-beat on without holding the lanes, either by writing two entries into the run queue
in one cycle or by keeping the second run in a holding register while the next sub-beat
advances. The labeler still takes one entry a cycle, so by our estimate the figure would
fall to about 128.8 cycles a row and no lower. In the first frames the labeler itself
took up to about 200 cycles a row over six rows, so part of the saving there would turn
into queue-full stalls. Reaching 128 needs the labeler's closures and row-end work taken
off its per-row path as well, which is the rework described in the plan's known
weaknesses. Neither change was made: both are RTL changes after the freeze, and the
earlier labeler rework did not route within the locked outline (run record "Global
routing overflow and antennas").

Not run: the probe with the other eleven bench runs, a check of the stall causes cycle by
cycle (the table matches totals per frame, because of the pipeline's lag), and any RTL
experiment. How much of the closure waiting is the assigner's pace of one closure every
four cycles and how much is the commit wait could not be told apart, since both show as
the moment store refusing the labeler.
