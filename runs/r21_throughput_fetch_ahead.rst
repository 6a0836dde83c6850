Sustained throughput: fetch ahead and closures beside the next row
==================================================================

The branch of run record "Sustained throughput: two runs a cycle and a closure queue" gave
130.0 cycles a row in the bench's sustained run, and a probe put the rest on the labeler.
We took that branch further (``throughput-join``, commits f3af41c to 95d0c2c) and it now
gives 128.0 cycles a row as the bench prints it (128.04 unrounded), at the sign-off goal of
128. Its layout is not closed, so the release keeps the frozen RTL and its 133.7.

What the labeler was doing
--------------------------

A temporary probe bound into the bench (not committed) sorted every labeler cycle of the
rows in which the run queue filled. On the branch at 130.0 such a row took 177 cycles of
labeler time: 125.5 contacts, 34.1 segments that no run touches, 1.6 lone runs, 4.6
cycles waiting for the fetch and 9 cycles of row turn. Every one of the 34.1 untouched
segments lay just left of a run whose next segment it touched, and the fetch cut 129
segments a row at one a cycle with 34 cycles to spare. Later probes on the changed RTL
showed the stalls moving to stage D's row end (closures sent one a cycle in R_SEND and
R_LOAD, 484 blocked join cycles over the run) and then to the join waiting for segments
that the fetch had not yet cut.

The changes
-----------

Each was measured on its own with the sign-off's bench command
(``signoff run signoff/cavern_dwa.toml --only design,bench``, seed 1). Every bench item
passed at every step.

.. list-table::
   :header-rows: 1

   * - change
     - cycles a row
     - kept
   * - branch of run record r18
     - 130.0
     -
   * - the next row's segments fetched from the row-end token on, while the row is
       closed, and a stray segment taken in the same cycle as the next segment's contact
     - 129.1
     - yes
   * - the row in writing read ahead once a row's segments are all cut, and closures of a
       row that is not a frame's last sent from a copy of the closing set straight into
       the moment store's closure queue, beside the next row
     - 128.7
     - yes
   * - the next row's parent reads released once the row end is in stage D with the merge
       table empty
     - 128.6
     - yes
   * - two segments cut from a beat in one cycle
     - 128.6
     - yes (no gain alone)
   * - and a segment queue of four in place of two
     - 128.1
     - yes
   * - a segment queue of six
     - 128.1
     - no
   * - a closure queue of 64 in place of 32
     - 128.1
     - no
   * - a row whose closures go to the closer turns over in the cycle that writes it back
     - 128.0
     - yes

Seeds 2 and 3 give 128.0 as well. The bench prints the figure to one decimal. A probe that
counted the camera stalls of the seed-1 run found 6 stall cycles, all in the first frame
window (4,102 cycles, then 4,096 for each of the other four), so the unrounded mean is
128.04 cycles a row, just over the goal that the printed 128.0 meets. A fetch read-ahead alone gained
nothing, because the row turn then waited for stage D's closures. The stray-with-contact
step needs the fetch to hold the segment after next, which a queue of two rarely did, so
its gain came only with the queue of four.

Rows of 128 one-pixel streaks
-----------------------------

The testbench's streaks run (``make streaks-sim``) holds every row from the ninth on to
128 cycles. The release RTL takes 142.00 cycles a row (``make streaks-sim``) and the branch
131.96 (the same run in the sign-off's bench build), so the check fails on both. The row turn still costs about four cycles: the row-end token takes a join
cycle, the first two segments of the next row come two cycles after the turn, and stage D
waits for the writer to drain before the row is written. An earlier labeler rework that was
taken out again (commit a775739) passes the check at 128.00; we ran it to see the check
pass once.

Layout
------

The flow at four threads gave, on two states of the branch:

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - 9f53186 (128.6)
     - a3b7fb9 (128.1)
   * - synthesized cells
     - 162,539
     - 174,436
     - 175,392
   * - starting utilization (specification 62%)
     - 62.12%
     - 64.16%
     - 64.2%
   * - global routing overflow, tracks
     - 348
     - 327
     - 13,733 (7,758 edges short of tracks)
   * - setup, slow corner, after the ECO stage (flow)
     - +0.04
     - -0.59 (TNS -15.0)
     - -7.46 at global route, not routed
   * - hold, fast corner, after the ECO stage (flow)
     - +0.03
     - +0.03
     -

On 9f53186 the setup misses were spread over the labeler's free-label search
(``u_label.cand_lo``, ``cand_hi``), its alive vectors, the run builder's output register,
the moment macros' BIST inputs and one lane's second stage, which points at placement
rather than at one new path.

The swing between the two netlists, which differ by 0.09% of instance area, comes from
where global placement puts the labeler's 512-bit vectors. On a3b7fb9 the alive vectors
went to band T, the in-use and absorbed vectors and the free-label candidates to band M,
and the moment store's closure queue to band L, so each bit's wires crossed rows R3 to R5.
West of the spine they can do that only through the edge pocket beside R4, and 13,380 of
the 14,042 tracks in the congestion report lay west of the spine, two thirds of them on
vertical edges. Nets of the labeler carried 37% of the overflow and the assigner's,
pushed up into bands L and K, another 20%. On 9f53186 and on 25fd84c the same vectors
stood in bands L and K, and 25fd84c's netlist ends global routing at 608 tracks (35 edges
short of tracks), with setup at global route still -3.89 ns, worst from ``in_use`` to
``cand_hi``. The placer's density target is not what decides it: the target of 0.662
lies below the 0.698 that the free area allows, so the placer runs at a uniform 0.70, and
placement without timing weights put the same shares of the labeler in each band. The
placer's draw decides it. On a3b7fb9's floorplan its seed alone took the west nets that
span bands K to T from 565 to 75.

A placement region that held the labeler's registers and their input cones in the west
core above R3 during global placement took a3b7fb9 from 13,733 to 3,776 tracks, but took
25fd84c from 608 to 6,840, because the vectors then split across R2, so it was taken out
again (3ed3fe5, reverted in b3769e0). No layout of the branch was routed in detail after
9f53186.

A fault of the RTL
------------------

Synthesis warned that ``fetch_par``, the line-buffer half that the fetch reads, was read
in the line buffer's generate block before its declaration and had no driver there, and
tied the read address's top bit of all six line-buffer macros. The bench's simulator took
the later declaration, so the bench passed, but the netlists of the layouts above read
one half of the line buffer for every row, and the mutant check, which reads the RTL
through its own synthesis front end, failed the sustained run with no mutant on (frame
257's frame-end record differed). The declaration now comes first (commit aabb7cb).
With the fault mended, the sign-off's front end on the branch
(``signoff run signoff/cavern_dwa.toml --only design,bench,coverage,mutants``) passed the
bench (16 of 16, 128.0) and coverage (99.2% of lines, 98.7% of branches) and failed the
mutant check at 25 of 30 (83.3% against 85%). Besides the release's four survivors, a
mutant that inverts the foreground test in the search for a beat's second segment
survives. We read it as masked by the cutting logic: the broken search emits the beat's
first segment again and the real second one a cycle later, so the labels stay right and
only cycles are lost, which no bench run fails on. An assertion that a second segment
starts after the first one ends did not catch it in the mutant check and was taken out
again, since it was never seen to fail. The mutant still needs a test.

What stands
-----------

Every layout figure above comes from a netlist with that fault, which left the line
buffer's top address bit tied, so none of them stands for the corrected RTL.

The branch meets the throughput goal in the bench for 7.9% more cells than the release
and a starting utilization of 64.2% in the locked outline, against the specification's
62%. Before it can be released it needs a layout that closes at that utilization, the
plan rewritten for the fetch read-ahead, the closer's side port and the row turn, a fresh
reading of the changed plan, the front-end coverage and mutant checks (not run on it) and
a full sign-off. Not run on the branch: equivalence, gate-level simulation and any
sign-off check past the bench, coverage and mutants.
