========================
CAVERN-DWA design review
========================

Before any design work the plan was checked against the statement of work and the
PDK's views by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Every fault below was shown with a failing case, and
the plan was fixed before the RTL was started. The second table holds the cases
found on a second reading of the fixed plan.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - After an odd number of host accesses, a core reset alone cleared the core's
       toggle but not the fabric's. On release the core replayed the last held
       write (a FIT or a BIST start), and from then on every read returned the data
       of the read before it. A core reset during an open request could also race
       its ERROR against a false acknowledge.
     - Four-phase level handshake. Both bridge halves are reset by either reset
       through their own synchronizers. The core half ignores a request until it
       has seen it low, and the fabric half raises none while the acknowledge is
       high or the core is in reset, and answers ERROR then.
     - ``reset_core``, ``reset_fab``, ``reset_both``: odd and even access
       histories, a reset in every cycle of an open transfer, an access in the
       first cycle after each reset
   * - DR-2
     - high
     - Previous row 5, 5, 3, 3, 1, 5 (two branched blobs). The current row sets
       parent(5) = 3 and then parent(3) = 1. A later run that reads label 5 gets 3,
       which is no longer a root, so its moments go into a dead record and a later
       merge counts record 3 twice.
     - The current row's merges are kept in a table of flip-flops and applied after
       every parent read. At row end each absorbed label's final root is written
       back, so every row starts with chains of depth one.
     - ``labels``: comb, W-shaped and branching frames compared with the model
   * - DR-3
     - high
     - A nozzle index from x alone puts 512 nozzles 4 pixels apart. All of them jet
       into the same rows: 512 open blobs against 511 labels, about 490 runs a row,
       and 512 closures that take 16 rows in the assigner. With ``rec_ready`` low
       the assigner stops, and a label freed at closure let a new blob overwrite an
       unread record.
     - Nozzle = base + (x − origin) / pitch from registers, at most 128 nozzles a
       frame. The foreground bit marks background, so all 512 labels are usable. A
       label is freed only after read-out, and the labeler waits while closed
       blobs await it. Only the 513th open blob overflows.
     - ``sustained``: a full window of 128 nozzles with satellites.
       ``backpressure``: ``cam_ready`` falls and nothing is lost.
       ``overflow``: 513 open blobs, count and flags
   * - DR-4
     - high
     - Threshold 0 or an over-exposed frame makes one blob of the whole frame. At
       2,048 x 2,048 its sums need far more than the 192-bit record holds (about
       240 bits at natural widths), so they wrapped silently, the centroid landed on
       an arbitrary nozzle and corrupted its fit.
     - The specification states the tallest frame and derives the field widths.
       Every field saturates with a sticky flag that reaches the drop record, and
       saturated blobs are kept out of the fit.
     - ``labels``: threshold 0 and a fully lit frame
   * - DR-5
     - high
     - A backlit 20-pixel drop with a 6-pixel bright centre gives two 7-pixel runs
       in its middle row. Summing squared run widths gives 98 instead of 400 there,
       and the drop's volume reads 31% low.
     - One width per label per row, from its leftmost to its rightmost pixel. The
       second and later runs of a label in a row add the increase of the square.
     - ``labels``: drops with bright centres, volume compared with the model
   * - DR-6
     - high
     - After a sweep the host needs velocity, angle and volume per nozzle. Velocity
       and angle existed only on the way into the mapper, volume was never summed
       per nozzle, and the 256-bit trajectory word was already full (about 258
       bits at natural widths before ΣV).
     - Bit budget: N up to 255, t counted from the sweep's first delay, x from the
       nozzle's nominal position, ΣV added. After the fit, velocity, angle and mean
       volume replace the sums for host read-out.
     - ``sweep``: all four per-nozzle tables compared with the model
   * - DR-7
     - medium
     - The row cost max(128, runs + merges) left out the moment loop and the
       assigner. Sparse noise of about 128 runs a row closes about 103 blobs a row
       (413 assigner cycles), so the lanes ran at 31%. The trajectory and
       compensation macros could never be kept busy by frames alone.
     - The row cost is the largest of 2,048/``LANES``, runs + merges, runs + 2 x
       merges + closures, and 4 x closures. The power virus uses vertical noise
       streaks and runs BIST on the trajectory and compensation group meanwhile.
       Rows with merges keep one cycle more per merge than one per run.
     - ``virus``: access rate of each group. ``sustained``: cycles per row
   * - DR-8
     - high
     - BIST_EN rising while the labeler reads and writes breaks the macro's rule of
       no access in the cycle before and after a BIST_EN change, which timing
       analysis cannot see. March C- leaves every word at zero, so after a BIST of
       the dark and gain store no pixel passed the threshold and nothing said so.
     - A group enters BIST only when its users are idle, with every enable low in
       the cycle before and after each BIST_EN edge. Host accesses to a group under
       test end with ERROR. The BIST clock comes from the same gated branch as the
       functional clock. The specification states that BIST leaves zeros.
     - An assertion in each SRAM wrapper. ``bist``: a request while frames stream.
       The sign-off's gate-level runs of the bench, ``bist`` among them, on the
       synthesized and the routed netlist
   * - DR-9
     - medium
     - A core reset of 80 ns cleared the pass-through stages, so the head driver
       lost words, and ``rec_valid`` fell between clock edges while ``rec_ready``
       was low, so the DMA could take half a beat.
     - The pass-through stages have no reset. ``cam_ready``, ``rec_valid`` and
       ``rec_last`` come from flip-flops whose reset is asserted synchronously. The
       first record after a reset has a restart flag.
     - ``reset_core``: pass-through word sequence and record framing
   * - DR-10
     - high
     - Rows R1 and R4 held four 784 µm macros and a 300 µm spine, 3,438 µm in a
       3,450 µm core. Any halo, or a synthesis 2% under the estimate, made them
       overlap.
     - Two trajectory macros move to R5 facing band T and the compensation macro
       to R4. R1's spine narrows to 160 µm, and macros keep 10 µm apart. The widest
       row then needs a 3,378 µm core (1.71 mm² of cells). The placement script
       stops when a row does not fit.
     - The first floorplan and placement run, and the placement script seen to stop
       on a too-narrow outline
   * - DR-11
     - medium
     - ``row_cycles`` was counted from a frame's first to its last beat. The
       closures of drops in a frame's last row stall the camera before the next
       frame starts, outside both counts, so 138 true cycles a row printed as 128.
     - Count from each frame's first accepted beat to the next frame's first
       accepted beat. The sustained run includes late-delay frames with drops in
       their last row.
     - ``sustained``: the ``row_cycles`` figure
   * - DR-12
     - medium
     - The SRAM hold figures used (0.85 ns slow, 0.34 ns fast) were the address
       table's values. At realistic slews data hold is 1.07 to 1.09 ns slow and
       0.41 ns fast. A 0.4 ns early SRAM clock used two thirds of the 0.6 ns skew
       limit, and the read paths have only 0.45 ns of slack without it.
     - SRAM clock at most 0.2 ns early, skew split 0.2 + 0.4 ns, one or two delay
       cells at each SRAM input (1,600 to 3,000 cells) in the pin-side halos.
     - ``make skew`` on the routed block: 0.61 ns at the slow corner (0.57 ns among
       the registers, SRAMs 0.07 ns early), 0.39 ns fast, 1,534 hold cells; see
       the run records of the first routing and the clock skew
   * - DR-13
     - medium
     - ``dwa_clock_gate`` forces its clock on while ``scan_en`` is 1, so it cannot
       also keep the SRAM clocks off in shift.
     - A separate ``dwa_sram_clock_gate`` with its test enable tied low, off while
       ``scan_en`` is 1, drives the CLK and BIST_CLK pins.
     - Shift-mode timing in the routed gate and in sign-off, where 2,787 SRAM
       inputs sit behind stopped clocks, and ``make scan-sim``: no SRAM clock pulse
       in 23,283 shifts of all sixteen chains

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - 128 vertical streaks joined by one full-width row. The row merges 127
       labels, far more than the merge table holds, so once it is full later parent
       reads in the row return labels that are no longer roots.
     - When the table fills in mid-row the labeler pauses runs, writes each entry's
       final root back, clears the table, and from then on follows parent reads
       until it reaches a label that is its own parent. Row end writes back every
       entry as before.
     - ``labels``: 128 streaks and a full row
   * - R2-2
     - high
     - With an asynchronously asserted core reset, ``cam_ready`` can still be high
       at an edge where the logic behind it has already been cleared, so a beat is
       taken into a cleared pipeline, and ``rec_valid`` can fall between edges.
     - The core reset's assertion is synchronized as well as its release, so
       ``cam_ready`` and ``rec_valid`` fall at the same edge at which the datapath is
       cleared.
     - ``reset_core``, ``reset_both``: handshakes checked at the clearing edge
   * - R2-3
     - high
     - A BIST of a datapath group started in mid-frame zeroes the line buffer,
       moment or equivalence memories while blobs are open, and those blobs are
       erased or reported wrong.
     - A datapath group enters BIST only at a frame boundary with no open or unread
       blob. ``cam_ready`` is held low from that boundary until BIST ends.
     - ``bist``: a request while frames stream
   * - R2-4
     - high
     - A fabric reset clears the core half of the bridge asynchronously, in the
       middle of a core cycle. During a dark and gain read-modify-write this can
       write the 320-bit word with a partly cleared address or data.
     - Each half of the bridge synchronizes the other domain's reset to its own
       clock, so it is only ever cleared at its own clock edge.
     - ``reset_fab``: a reset in every cycle of a dark and gain write, the word
       read back whole, old or new
   * - R2-5
     - high
     - A frame ended only when a row of the next frame arrived. After the last
       frame of a sweep no row comes, so that frame never ends: its records and its
       commit wait, and a FIT leaves it out.
     - The ROWS register gives the frame height, and a frame ends when its row
       H − 1 has been taken.
     - ``framing``: ROWS ends the last frame. ``sweep``

Throughput branch's plan
========================

The throughput branch (``throughput-join``, commit 8ca2a42) changes the labeling
microarchitecture: segments are fetched a row ahead, a stray segment goes with the next
contact, two segments are cut a beat, and closures beside the next row go straight to the
moment store. Its plan ("Labeling", "Row cost" and "Known weaknesses" as the branch has
them) was read twice from the statement of work and the plan alone, working concrete
cases through it. The branch is not released, so none of these has a fix yet. Each
finding that names a cost was measured with the row cost cases on the branch's RTL and on
the release RTL (run record "Row cost cases against the row rule"), and every such case
misses the row rule on both. The release figures are listed in signoff/pending under
``row_cost_cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 26 22

   * - Id
     - Severity
     - Failing case
     - Measured (branch, release)
     - Covered by
   * - TB-1
     - medium
     - An open segment that ends on a beat's last pixel cannot be cut with that beat,
       so it costs a fetch cycle of its own. Rows of one-pixel streaks at x = 16k + 15
       take about twice the rule.
     - 261.00 and 270.00 cycles a row
     - ``rowcost_phase`` (phase 15)
   * - TB-2
     - medium
     - With the row's last contact waiting for its segment to be fully cut, the
       fetch's own minimum is about 131 cycles a row, above 128 for rows of 128 runs.
     - 133.00 and 142.00 at phases 0 to 14
     - ``rowcost_phase``, ``streaks``
   * - TB-3
     - medium
     - A stray segment is dropped free only when a third segment is already visible,
       otherwise it costs a cycle. A crafted pattern puts about 196 cycles on such rows.
     - 196.00 and 269.33 against 170.67 over the three kinds of row
     - ``rowcost_stray``
   * - TB-4
     - low
     - The plan does not say whether the fetch of a frame's first row may start while
       the previous frame's last row is still being closed. The frame end's closures
       then land on the next frame's first rows.
     - 211.20 and 242.80 a row over the last row and the next four; the next frame's
       first beat is taken one cycle after the last beat on both
     - ``rowcost_frame_end``
   * - TB-5
     - medium
     - The row cost leaves out the writer, which spends a cycle on each beat that a run
       covers. Four-pixel runs across beat edges take about twice the rule.
     - 259.00 and 270.00
     - ``rowcost_edges``
   * - TB-6
     - high
     - At a frame change the per-label bits and the set of labels absorbed in the last
       row could free a label twice or not at all, giving a duplicate record or two
       blobs sharing a label.
     - no fault: every record matches the model on both RTLs; planted faults at the
       frame turn fail the run
     - ``frame_turn``
   * - TB-7
     - low
     - The sustained run printed one decimal, so 128.04 cycles a row read as 128.0 and
       the goal could not be judged.
     - the run now prints two decimals (133.82 on the release RTL, seed 1)
     - ``sustained``
   * - TB-8
     - medium
     - Throughput misses that the plan does not list: 32 closures a row through the
       moment loop (about 160 cycles by the plan's rules), a full-width row, a row of
       streaks under a full-width row, and the rows after a merge-table flush.
     - closures 222.00 and 288.42; full-width bar 141.00 and 270.00; bar over streaks
       137.06 and 152.50; the flush row was not timed
     - ``rowcost_closures``, ``rowcost_bar``, ``rowcost_bar_streaks``
   * - TB-9
     - medium
     - With 128 blobs open at a frame's end, their closures take about 383 cycles
       before the next frame's rows stop stalling.
     - about 390 cycles a frame turn on the branch
     - ``rowcost_frame_end``
   * - TB-10
     - low
     - When a row's first contact is the previous row's last run, the row turn costs
       about 12 cycles instead of the plan's four.
     - not measured alone
     - none yet
   * - TB-11
     - low
     - The plan's worked examples of row cost have arithmetic slips, and its claimed
       bound on drop rows was not shown from the cases.
     - not a run
     - none yet

The same readings worked these cases through the plan without finding a fault: the row
turn's cycle table, a restart in mid-frame, the order of closures against the records,
the freeing of absorbed labels, root following after a table flush, the closer at a frame
end, the absence of a deadlock between the fetch, the joiner and the closer, and
8-connectivity at beat edges.

Bench runs
==========

The testbench's runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``sustained``
     - back-to-back frames of drop images, late-delay frames with drops in their last
       row, a full window of 128 nozzles with satellites, and the ``row_cycles``
       figure
   * - ``virus``
     - the power virus: vertical noise streaks, BIST of the trajectory and
       compensation group, back-to-back host reads and an alternating pass-through
       bus, with the access rate of each memory group
   * - ``labels``
     - comb, W-shaped and branching blobs, bright centres, 128 streaks joined by a
       full row, threshold 0
   * - ``overflow``
     - 513 open blobs
   * - ``backpressure``
     - ``rec_ready`` held low
   * - ``sweep``
     - a sweep and its fit, the four per-nozzle tables, table reads during the fit
   * - ``host``
     - registers, memory windows and the collisions between host requests and
       frames
   * - ``reset_core``, ``reset_fab``, ``reset_both``
     - each reset alone and both together, in mid-traffic and in every cycle of a
       bridged transfer
   * - ``bist``
     - memory BIST of every group, including a request while frames stream
   * - ``framing``
     - short, long and mistagged rows, a frame tag change, ROWS ending the last
       frame
   * - ``streaks``
     - rows of 128 one-pixel streaks against 128 cycles a row (``make streaks-sim``)
   * - ``scan_window``
     - ``scan_en`` raised while the memories are busy, with a check that no SRAM clock
       pulses (``make scan-window-sim``)
   * - ``rowcost_*``, ``frame_turn``
     - the row cost cases against max(128, runs) cycles a row, and labels absorbed in a
       frame's last row across the frame turn (``make rowcost-sim``)

Labeling at the row rule
========================

The labeling change of the plan ("Row cost", "Labeling", "Run builder", "Memories" and
"Cell budget") was read by a reviewer who had only the statement of work and the plan.
The reviewer worked each row cost case of the bench, a bar over streaks, label exhaustion,
a frame change in mid-merge, a reset of either domain in mid-row, noise rows and chains
of merges through the plan's rules, with small models of its own for the beat queue and
the noise rows. Ten findings came back. The fixes went into the plan and the RTL before
the RTL was run on the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 26 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - NR-1
     - high
     - Bar and streaks: the bar's only run decides its label in stage 4 three cycles
       after the first teeth of the next row read its run table entry, so they read the
       previous comb's closed label and never join the bar.
     - A contact reads only entries whose write has landed, counted per table half, and
       the join stays at most one row ahead of stage 4.
     - row cost case ``bar_streaks`` (records match); labeler unit test
   * - NR-2
     - high
     - A frame's last row closes 256 blobs. The scanner takes a label a cycle, so the
       next frame's row end passes first and half the entries were stamped with the
       next frame's row 0, which clears their last_row flag.
     - The roots alive in the frame's last row are marked at the turn, and each queue
       entry carries that mark instead of a row number.
     - labeler unit test (last_row of every blob); bench ``frame_turn``
   * - NR-3
     - medium
     - A staircase row in which each run absorbs the survivor of the one before: each
       later contact through the comb chases once per step, 32,385 chase reads for 256
       runs; noise rows average 2,386.
     - After a chase the root is written as the stored label's parent (path
       compression). The first contact's root still survives.
     - labeler unit test (noise frames); weakness listed in the plan
   * - NR-4
     - medium
     - 2-pixel runs shifted by two pixels a row inside one blob: each run touches two
       runs above, 1,023 cycles for 512 runs.
     - Stage J reads two neighbouring contacts a cycle and stage A splits them only when
       they carry different labels. The case with different labels stays a listed
       weakness.
     - sustained run (row cycles); weakness listed in the plan
   * - NR-5
     - medium
     - 128 one-pixel runs in the first 16 beats of a row: the beat queue fills and the row
       costs about 177 cycles.
     - The queue holds ten beats, from the densest bench case. Bunched rows stand as a
       listed weakness.
     - row cost case ``closures``; weakness listed in the plan
   * - NR-6
     - medium
     - 32 closures a row with the 32 new runs next to each other: few closed records are
       read a row and labels run out after about 18 rows.
     - None: the read port is shared with the additions. Listed as a weakness with its
       condition.
     - weakness listed in the plan
   * - NR-7
     - low
     - The chase was costed at one cycle in one section and two in another.
     - One figure, from the pipeline (three cycles a step once the chase is issued from a
       register).
     - plan, "Row cost" and "Labeling"
   * - NR-8
     - low
     - The moment store's forwarding text named no read or write stage.
     - Read in stage 0, data in stage 2, write in stage 6, and the sources named.
     - plan, "Labeling"
   * - NR-9
     - low
     - The beat queue is about a third of the run queue's flip-flops, not a quarter.
     - Figure corrected from the RTL (297 bits an entry, ten entries).
     - plan, "Cell budget"
   * - NR-10
     - low
     - Keeping the outline with 20% fewer cells starts utilization at 55.6%, not 62%.
     - The outline follows from the first synthesis at 62%, inside the locked die area.
     - plan, "Cell budget"

The frame-end case first missed on the bench with a closure queue of 256 entries: the
closures of earlier frames filled it, so the next frame's last row waited for the previous
frame's mark. The queue now holds 512 entries, two to a word.

Runs behind the findings
========================

Every finding now names a run that exists. The clock-tree and routing runs are in
runs/, the scan shift and four-state reset simulations run in CI on the routed netlist
(``make gatesim``), and sign-off repeats the bench on the synthesized and the routed
netlist. Where a run shows a miss, such as the skew of DR-12, the miss stands in
signoff/pending.

Interface against the frozen RTL
================================

After the RTL freeze the interface specification was read against the RTL, point by
point, wherever two requests can meet on one address or resource. A short simulation of
the RTL with the kit's SRAM models, at ``fab_clk`` periods from 19.95 to 20.1 ns, settled
the wait states and the cycle in which counters move; it is not part of the bench. The
specification was corrected where it differed from the RTL, and the RTL was left as it
is:

* DROPS counts a drop record when the sink takes its beat 0, and FRAMES, ERRORS and the
  frame-end and error interrupts move when it takes beat 1 of a frame-end record, not
  after the last beat.
* A BIST of the trajectory group during a sweep ends the sweep, and candidate updates
  and commits are dropped, rather than waiting for the BIST.
* The frame configuration is sampled when the first beat leaves the input buffer (four
  registers) and the camera interface (five), which can be some cycles after the port
  took the beat.
* Wait states are now given in a table by target; a TRAJ read during a sweep waits up
  to 11 cycles, and back-to-back transfers wait one or two more.
* Fit done is set with the last result word, about four cycles before the last
  compensation entry lands. A COMP read still returns the new entries, since the mapper
  orders reads behind its writes.
* The table clear takes 2,049 cycles, and BIST from an idle group 5,654 and 2,838 cycles.
* During a trajectory-group BIST only SWEEP_START and FIT are refused, not a write of 0.

The arithmetic of pixels, runs, moments, drop assignment, fit and compensation was not
checked against the RTL in this reading. DARK_GAIN reads took 9 wait states in a few
phases at ``fab_clk`` periods below 19.98 ns, one more than the reading of the RTL
predicts; the cause was not found, and the table gives the wider range. The later
measurement with every kind of transfer before the measured one (run record "Host wait
states with every kind of transfer before the measured one") found such counts in 1 to 174
of some 5,740 transfers of a pairing, in phase windows narrower than the sweep's steps,
and after some kinds of transfer before and not others; it did not trace them in the RTL.

These ordering rules of the specification have no bench run that checks them:

* counters and interrupts moving at beat 0 or beat 1 of a record (the bench compares
  counts only after a frame has ended);
* a frame committed before beat 0 of its frame-end record is offered (the bench waits
  3,000 cycles before it compares the table), and FIT including exactly the frames
  whose records were offered before it;
* a write-1-to-clear of IRQ_STATUS in the cycle of a new event, and irq taking its new
  level before such a write ends (the bench waits 20 cycles);
* a trajectory-group BIST ending a sweep (the ``bist`` run requests it outside a sweep);
* a configuration write in the window around a frame's first beat.

The ``host`` run now checks the rest of that list: COMMAND with both command bits set
is refused and starts nothing, a BIST START of groups 5 to 7 is refused and changes no
BIST state, SWEEP_START and FIT are refused during a trajectory-group BIST while a
write of 0 is answered OKAY, and the first STATUS read after SWEEP_START shows clear
busy and sweep active. Each of these checks was seen to fail with its expectation
inverted.
