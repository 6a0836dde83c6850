Sustained throughput: two runs a cycle and a closure queue
=========================================================

The release misses the sign-off goal of 128 cycles a row in the bench's sustained run
(133.7), and the run record "Sustained throughput: where the extra cycles go" charged 86% of
the camera stalls to the run builder's extra cycle for a sub-beat in which two runs end.
We changed the microarchitecture on the branch ``throughput-attempt`` and took it through
the bench, the front-end sign-off checks and the layout flow. The change did not reach
128, and its layout misses the project's skew and floorplan checks, so it is not in the
release. This record gives what was tried, what it gained and why it stops there.

The change
----------

* The run builder finds the two leftmost items of a sub-beat in the same cycle, sums them
  on two paths and writes both into the run queue, steered to even and odd slots ahead of
  the write registers. A sub-beat costs max(1, ⌈runs / 2⌉) cycles, and it sends in a cycle
  only while two entries are free.
* The moment store keeps closures and frame ends in a queue of 32 entries of their own.
  One enters the pipeline only when the command queue is empty and the output to the
  assigner has room, so a busy assigner no longer holds up the next row's commands, and
  no closure passes an earlier command.
* The labeler's join drops a segment left of the run in the cycle that sends the run as
  an event that touches nothing, when the next segment lies beyond the run.

Commits d15c3b6 and 6547a03 hold the RTL. The plan was rewritten to match (c2324e3,
fc0453d), and a reviewer who had only the statement of work and the changed plan worked
15 cases through it (6b92200, section "Third reading" of that branch's design review).
None showed a lost or wrong record. Eleven showed plan text that was wrong or open to a
wrong reading, and that text was corrected on the branch.

Bench
-----

Every figure below is the sustained run under the sign-off's own bench command
(``signoff run signoff/cavern_dwa.toml --only design,bench``), seed 1, and every run of
the bench passed each time (16 of 16 items).

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles a row
     - kept
   * - release (8d65e61)
     - 133.7
     - 
   * - run builder, two runs a cycle
     - 131.2
     - yes
   * - and the closure queue
     - 130.1
     - yes
   * - and the join's stray-segment drop
     - 130.0
     - yes
   * - the join also dropping two stray segments at once
     - 130.0
     - no, it missed setup by 0.48 ns after the clock tree
   * - a background closer in the labeler (512 more flip-flops)
     - 129.9
     - no, 0.1 for its area
   * - a run queue of 128 entries (5,632 more flip-flops)
     - 128.2
     - no, about 15% more standard-cell area

Seeds 2 and 3 give 130.0 as well (133.8 and 135.2 in the release). The front-end sign-off
on d15c3b6 passed the bench, coverage and mutants, with the same four survivors as the
release.

Where the remaining cycles go
-----------------------------

A temporary probe bound into the bench (not committed) counted the stalls. With the run
builder changed alone, 517 stall cycles remained in the run, every one of them with the
run queue full or in the cycles right after it. The closure queue took away the moment
store's refusals (134 of those cycles had the labeler waiting for it, none after). What is
left is the labeler's join. In the rows in which runs waited for it, it took 145 cycles a
row: about 99 contacts, 32 segments that no run touches and 5 cycles waiting for the
fetch, plus the row end. It takes one of these a cycle, so it cannot keep the camera's
pace on the sustained run's drop rows, and a 64-entry queue holds only part of the
backlog. Reaching 128 needs a join that settles two contacts a cycle, or a much deeper
run queue. The first is the labeler rework that an earlier layout could not route within
the locked outline, and the second costs more area than the outline has room for.

Layout
------

The flow at four threads on 6547a03 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - change
   * - synthesized cells
     - 162,539
     - 170,294
   * - registers
     - 26,971
     - 27,998
   * - starting utilization (project floorplan check, target 62% ± 1)
     - 62.12%
     - 63.47% (FAIL)
   * - global routing overflow, tracks
     - 348
     - 273
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - flow setup slack after the ECO stage, slow corner
     - +0.04
     - −0.04, then +0.00 after the trials below
   * - project skew check, slow corner (limit 0.6 ns)
     - 0.582
     - 0.821, then 0.626 after the trials below

The setup misses were 14 SRAM read-data registers of ``u_moment.g_mem[5]`` and
``u_traj.g_macro[3]``. A buffer in front of their clock pins met setup but raised the skew,
so it was dropped. The ECO stage on the branch instead moves such registers to a later leaf
of the tree (12 moved), takes the moment macro's gate one level up the tree (0.116 ns
earlier), and re-parents a leaf buffer that hung on a 269 um branch and took 0.59 ns (it
alone set the skew at 0.821). The skew left, 0.626 ns, is set by ``u_traj.g_macro[3]``,
whose clock comes 0.3 ns after every other macro's because the clock-tree stage's delay
buffers overshoot it on the routed wires. Taking it a level earlier would cost its inputs
their 0.10 ns of setup slack, and adding delay to the earliest macros would break their
inputs' hold slack of 0.03 to 0.06 ns at the fast corner. Closing it needs the clock-tree
stage to stop short of the target for that macro, and a new run from the tree.

A full sign-off was started on the first layout (80fb3c2) and stopped when the project's
checks showed the skew and the floorplan misses. Its lock, design, size, placement,
bench, structure, grid, antenna, coverage, crossings and equivalence checks had passed.
On the last layout (0377a2c) we ran only the timing checks
(``signoff run signoff/cavern_dwa.toml --only slack,clocks``)::

    PASS  slack        36 of 36 items passed, 592 s
    FAIL  clocks       14 of 16 items passed, 1345 s
            fail slew/func/typ_1p20V_25C: 280.28 ps (at most 150), u_rec.skid_data[19]$_DFFE_PP0P_/CLK; 1 of 27998 pins over
    figures: period_ns=8 setup_slack_ns=0.007655 hold_slack_ns=0.002349

Worst setup is +0.008 ns (func, slow) and worst hold +0.002 ns (func, fast), against
+0.049 and +0.027 in the release. The sign-off's own skew figure reads 0.538 ns. One
register's clock pin has 280 ps of slew at the typical corner, whose cause we did not
look into. DRC, LVS, IR, power and gate-level simulation were not run on either layout of
the change.

What stands
-----------

The release stays at 8d65e61 with 133.7 cycles a row, listed in signoff/pending. The
change gains 3.7 cycles a row for 4.8% more cells, and its layout needs another clock-tree
run before its skew and floorplan checks can pass. The floorplan check's 62% target would
also have to move to the utilization that the locked outline gives with the larger
netlist, with the reason written in the plan.
