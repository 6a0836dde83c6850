Labeling at the row rule: the labeler held to one band, the run queue, and the stages' registers
================================================================================================

Run record "Labeling at the row rule: first layouts" left the layout of the labeling at the
row rule with global routing overflow and, once routed (CI's flow on commit 1740941, eight
threads), a setup miss of 1.794 ns at the slow corner in functional mode. This record
follows three changes to it, in the order in which they were made, each judged on its
placement, its global route and, where those allowed, its routed and extracted timing.
Flow runs are ``make build/cavern_dwa/6_final.odb`` at eight threads from a clean build
folder of their commit; slacks are in ns, overflow in tracks; "placement picture" means a
map of the registers by unit drawn from the placed DEF.

Starting point: the paths of commit 1740941
-------------------------------------------

The 200 worst setup ends of the routed block (extracted, slow corner, functional mode) all
lie in the labeler. Two families make them up:

* stage D's row end decision: from ``u_label.e_y`` through the test whether the row end
  closes a blob under a pending frame-end mark (two 512-bit reductions) to the equivalence
  write and the label set registers, -1.794 ns. The path has some 30 gate levels and two
  wires of 0.49 and 0.41 pF.
* stage C's chase decision: from the parent's read register ``u_label.eq_raw`` through the
  512-bit absorbed set to the load enables of the event registers of stages C and D
  (``c_ev``, ``d_ev``, 168 of the 200 ends), -1.70 ns; one wire of 0.47 pF alone costs
  1.25 ns.

The placement picture shows why the wires are long: the absorbed set's registers lie half
in band L and half in band K, on both sides of macro row R2, and the stage C and D
registers lie at the foot of band K beside the equivalence macro.

Change 1: the labeler held to band K (rejected)
-----------------------------------------------

An exclusive placement region over the whole of band K (3,819.8 x 351.5 um) took the
labeler's 5,410 registers and the 31,599 gates whose loads are all the labeler's, found
backwards from the loads (flat synthesis keeps no module names on gates). On the netlist
of commit 1740941:

.. list-table::
   :header-rows: 1

   * - figure
     - 1740941 as built
     - labeler in band K
   * - WNS after the tree's repair (estimated wires)
     - 0.00
     - -0.56
   * - global routing overflow (tracks, gcell edges, edges short)
     - 407, 372, 0
     - 56,370, 36,956, 30,429
   * - WNS after global route
     - -10.22
     - -4.83

The 512-bit sets in a strip 351 um high and 3.8 mm long need far more tracks along the
strip than it has. The region was not kept.

Change 2: the run queue and the late row end test (commits 326e994, 0ad5e25, c9a9c3e)
-------------------------------------------------------------------------------------

The run builder's run queue of 32 (commit 8a77be9, two runs a cycle) came back, and the
labeler's row end test was taken from registers a cycle late (plan, "Labeling"), which
takes the two 512-bit reductions off stage D's decision. Commit c9a9c3e then let the events
of stages B and C wait in two registers a stage written in turn, and stage D's registers
load whenever D is free, so that the wide event registers no longer load by the chase
decision.

.. list-table::
   :header-rows: 1

   * - figure
     - 0ad5e25
     - c9a9c3e
   * - synthesized cells (registers)
     - 154,785 (25,974)
     - 156,350 (26,206)
   * - utilization after placement
     - 62.97%
     - 63.39%
   * - global routing overflow (tracks, gcell edges, edges short)
     - 437, 411, 13
     - 972, 807, 36
   * - WNS after global route
     - -6.51
     - -6.68
   * - WNS routed and extracted, after the routed repair (2 rounds)
     - -5.88
     - -6.53
   * - pins over slew or capacitance limits after the routed repair
     -
     - 732

The placement pictures show the cause: the run builder, 7,021 registers with its queue,
fills band L west of the spine and the west of bands K, T and M, and the labeler's stage
C and D registers, which carried every event's run figures (127 bits) from the run
builder towards the moment store, are drawn to the middle of bands T and M, far from the
equivalence macro and the label sets in the east of bands L and K. The routed repair
reported that it could change few cells in the crowded wiring. A trial repair at global
route (repair of limits and setup, then the changed nets routed again) reached -1.70 on
its own estimate and -6.63 once the changed nets were routed again round the congestion.

Change 3: the payload queue (commits 6d5e33d and 4b4bd05)
---------------------------------------------------------

Each event's run figures now wait in a payload queue of eight from stage J to stage D
(plan, "Labeling"); stages A to D pass only an event's control (17 bits). The placement
picture of commit 6d5e33d shows stages C and D beside the equivalence macro, and the
payload queue between the run builder and the moment store.

.. list-table::
   :header-rows: 1

   * - figure
     - 6d5e33d
   * - synthesized cells (registers)
     - 155,957 (25,887)
   * - global routing overflow (tracks, gcell edges, edges short)
     - 228, 202, 0
   * - WNS after global route
     - -4.76
   * - router violations
     - 0
   * - check-route, func: setup slow, hold slow, setup fast, hold fast
     - -0.536 (u_moment.g_mem[3] B_BIST_DIN[6]), +0.128, +2.528, +0.006
   * - check-route, shift: setup slow, hold slow, setup fast, hold fast
     - +6.006, +0.305, +7.214, +0.061
   * - make skew: skew slow, fast (limit 0.6)
     - 0.258, 0.175
   * - clock-pin slew slow, typical, fast (ps; plan 150 at every corner)
     - 130, 90, 60
   * - mean SRAM clock pin against mean flop, slow, fast (limit 0.2 either way)
     - -0.089, -0.043

The worst setup ends left were the BIST request into the moment macros (a chain of weak
buffers across the die, -0.54), stage E's label into the in-use set (-0.39), the row end
test's register (-0.35), the run queue's read (-0.34), the labeler's ready into the run
slice's output register (47 ends) and the assigner's divider (-0.3). Commit 4b4bd05 holds
stage E's labels and stage D's root predecoded (three one-hot groups of eight), makes the
run slice two entries written and read in turn, reads the run queue by a one-hot pointer,
and puts the frame's counts from the camera interface to the assigner through a register
of their own; the routed repair runs six rounds instead of two.

Bench and unit runs on these commits
------------------------------------

At each of commits 0ad5e25, c9a9c3e, 6d5e33d and 4b4bd05: the sign-off command's bench
(``signoff run signoff/cavern_dwa.toml --only bench``, seed 1) passed 16 of 16 runs with
``bench_row_cycles=128``; ``make rowcost-sim`` passed 24 of 24 cases; ``make streaks-sim``
gave 128.00 cycles a row; ``make units-sim`` passed.

Sustained run in the simulator (``+test=sustained``), cycles a row, by the run queue's
size; the queue of 32 on the RTL of commit 4b4bd05 (8a77be9 gave the same), the others on
that of commit 0ad5e25:

.. list-table::
   :header-rows: 1

   * - run queue
     - seed 1
     - seed 2
     - seed 3
   * - 32 (kept)
     - 128.00
     - 128.00
     - 128.14
   * - 16
     - 128.00
     - 128.00
     - 128.40
   * - 8
     - 128.01
     -
     -

A probe with the row end's wait for the frame-end mark taken out passed the bench's
framing, labels and sweep runs and all 24 row cost cases; the labeler's unit testbench
failed on it (10 to 24 blobs counted in the wrong frame), and it gained a case aimed at
this wait (commit c62644f).

The layout of commits 4b4bd05 and 9e495e0
-----------------------------------------

Commit 4b4bd05 synthesizes to 154,404 cells (26,058 registers) and meets 8 ns by 0.57 ns on
the synthesizer's estimate. In the release outline it starts at 60.75%, and global routing
ends at 156 tracks of overflow on 154 gcell edges, none short of tracks and all with free
tracks (148 of them on Metal2's vertical tracks; the global router stops its congestion
passes at the 26th of 30, and at the 26th of 100 in a trial). The routed repair kept setup
at +0.014 ns and hold at +0.079 ns on its own extraction after round 2 of six.
``make check-route`` read setup -0.125 ns at the slow corner at the run builder's output
register, and ``make skew`` found 19 clock pins over 150 ps of slew at the slow corner, up
to 237 ps, behind two leaf buffers of the run queue's registers and a few gate feeds.

The ECO stage now strengthens each clock driver whose sinks see more than 140 ps at the
slow corner on the extracted routes, by one buffer size, or two above 200 ps, legalizes
it with every other cell locked and routes its two nets again (commits b2dde65 and
9e495e0). On the routed database of 4b4bd05 it strengthened eight drivers and left no
router and no antenna violation. The layout of commit 9e495e0, built by ``make`` at eight
threads and again from a clean checkout with the same DEF byte for byte:

.. list-table::
   :header-rows: 1

   * - figure
     - 9e495e0
   * - check-route, func: setup slow, hold slow, setup fast, hold fast
     - +0.071 (u_map.host_rdata[0]), +0.125, +2.686, +0.006 (u_label.u_eq A_ADDR[7])
   * - check-route, shift: setup slow, hold slow, setup fast, hold fast
     - +5.886, +0.259, +7.161, +0.057
   * - router violations, antenna violations
     - 0, 0
   * - make skew: skew slow, fast
     - 0.387, 0.159
   * - clock-pin slew slow, typical, fast (ps)
     - 160, 110, 90 (clockgate$_51, on a leaf driven by the largest buffer)
   * - mean SRAM clock pin against mean flop, slow, fast
     - -0.085, -0.052 (earliest SRAM -0.200 at the slow corner)

The whole sign-off of this layout (``make signoff SIGNOFF_CONFIG="signoff/cavern_dwa.toml
--record"`` from a clean checkout) passed 26 checks and failed three: drc with two faults
of rule NW.b1, where a filler's N-well stood 1.44 um from a trajectory macro's N-well
against 1.8 um, and slack and goals only because their pending rows had nothing left under
them. Commit d17b85c takes out the fillers whose N-well faces an SRAM edge in the row next
to it (341 fillers) and removes the two rows; its sign-off is run r32 (run record
"Release 2.0: sign-off").

The 62% outline
---------------

The same netlist in a core of 3,784.32 x 2,362.50 um (62.00% starting utilization, die
3,804.32 x 2,382.50 um) overflowed global routing by 241 tracks on 235 gcell edges, none
short, with -3.31 ns after global route against -4.36 in the release outline but a total
negative slack of -1,292 ns against -155. The routed repair ended at -0.126 ns on its own
extraction with six pins over their limits, and the clock leaf ECO strengthened ten
drivers and left ten nets touching neighbouring wires, which the extraction refused
(RCX-0577). The outline was not taken on; the release keeps release 1.2's outline at 60.75%.
