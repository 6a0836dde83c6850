Global routing overflow beside the spine: the pass-through bus
===============================================================

The release layout ends global routing with 348 tracks of overflow on 332 gcell edges,
worst on the horizontal edges of band T just west of the spine (x = 1,610 to 1,700 um,
y = 760 to 970 um). We traced most of it to the pass-through bus and moved the bus out of
band T. Band T's horizontal overflow is gone and no gcell edge is short of tracks any more,
but 297 tracks remain elsewhere, so the goal of zero overflow is not met. We routed the
layout in detail and took it to GDS all the same. It routes to zero violations and zero
antennas, the floorplan, route and skew checks pass, and the slow-corner setup slack after
the ECO stage rose from 0.040 to 0.116 ns. The skew at the slow corner is 0.589 ns, against
0.582 ns in the release and the specification's 0.6 ns.

Cause
-----

The cells in the hot window are not dense. Their local density after the clock tree
repair is 35 to 50%, below the placer's uniform 0.66, so the placement density margin that
never acted (run record "Global routing overflow and antennas") is not what crowds the
spot. The crowding comes from wires that pass through it. Of the 1,128 nets on the
overflowing horizontal edges of the window, 224 are bits of the pass-through bus between
the west pins and the west stage, and about 400 more are the trajectory unit's wires
from its logic in band T to its macros on both sides of the spine.

Nothing in the flow places the two pass-through stages, and the placer put both beside
the spine (the west stage at x = 1,937 to 2,458 um, the east stage at x = 2,052 to
2,637 um), since the bus has the same length wherever the stages stand between its pins.
The 257 wires from the west pins to the west stage and from the east stage to the east
pins therefore ran the whole width of band T on its horizontal layers. Counting the
global routes that cross the line x = 1,700 um within band T, 243 of 1,013 were bus wires,
against a capacity of roughly 1,000 tracks on Metal3 and Metal5 over the band's 230 um.

The pockets between the core's edges and R4 and R5 held no cell at all, and Metal5 over R4
and R5 carried only 50 to 100 wires where, by the gcell capacities in the congestion report, it
has room for about 300. The plan meant the bus
to run there (design plan, section "Spine, pins and the pass-through route").

Fix
---

At the end of global placement the stages move into the pockets, with every other cell left
where the placer put it. A third of the bits, those with the highest pins, go beside R4 and
the rest beside R5, one bit a row, in pin order, in columns from the core's edge. The
east flop of each bit stands on the same row as its west flop. After the reset trees, each
wire between the stages gets a buffer (``sg13g2_buf_8``) beside its west flop and another
in the spine on the same row, and both wires are kept from repair. Without them repair put
its repeaters over the macros, and the legalizer moved them into the nearest band rows,
which pulled the wires back into band T and into the gap above R4.

None of the repeaters' wires appears among the slew, capacitance or fanout violators at
placement, after the clock tree, at global route or on the final layout. The floorplan check
passes on the new placement.

Before and after
----------------

Figures at global route with 30 congestion iterations, reserves unchanged (0.11 on
Metal2, 0.09 on Metal3, none above). Slacks are in ns at the slow and fast corners on
estimated wires. The router's own lines are kept with the tools (section "Log excerpts"
of the tools' notes).

.. list-table::
   :header-rows: 1

   * - measure
     - release
     - stages in the pockets
   * - overflow, tracks on gcell edges
     - 348 on 332
     - 297 on 282
   * - gcell edges short of tracks
     - 18
     - 0
   * - edges over the adjusted capacity, all with free tracks
     - 481 (544 tracks)
     - 271 (286 tracks)
   * - congestion on Metal2 / Metal3 (tracks)
     - 215 / 329
     - 242 / 44
   * - tightest area, share of what detailed routing can fill
     - (1,684.8, 964.8) um, 130%
     - (532.8, 1,195.2) um, 129%
   * - share of the die above 100%
     - 8.7%
     - 4.9%
   * - routes across x = 1,700 um in band T, of them bus wires
     - 1,013, 243
     - 860, 38
   * - setup WNS / TNS after the clock tree repair
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - hold WNS / TNS after the clock tree repair
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - setup WNS / TNS at global route
     - -5.91 / -1,349.8
     - -3.64 / -412.7
   * - hold WNS / TNS at global route
     - -0.87 / -182.2
     - -0.24 / -10.2
   * - instance area at global route
     - 5,960,751 um2 (65.32%)
     - 5,980,751 um2 (65.54%)

What remains is spread thinly. Adding up the excess on the edges of the congestion report,
the largest shares are vertical edges in band T's west half (40 tracks) and in the spine
through R2 (38), the strip between R3 and R4 at the west pocket's corner (19) and the R5
pocket (17), and none is larger than ten tracks in any 50 um square.

Routed layout
-------------

The layout of the table above was taken through detailed routing, the ECO stage, fill and
the final stage to GDS (``make``), and then through ``make check-floorplan``,
``make check-route`` and ``make skew``. All three checks pass. Slacks are in ns. Those
after the ECO stage come from the route check on the final layout with each corner's
extracted parasitics, and the ECO stage's own report agrees (worst setup 0.12 and hold 0.03
over both corners, against 0.04 and 0.03). Those before repair are the router's figures
after its first detailed route.
The route stage time is wall time on four threads.

.. list-table::
   :header-rows: 1

   * - measure
     - release
     - stages in the pockets
   * - detailed-route violations, first iteration
     - 98,660
     - 102,157
   * - detailed-route violations at the end, after the ECO stage
     - 0, 0
     - 0, 0
   * - antenna violations after routing, after the ECO stage
     - 0, 0
     - 0, 0
   * - wire length after routing
     - 18,321,683 um
     - 18,858,436 um
   * - route stage time (of it in detailed routing)
     - about 7 min (329 s)
     - 5 min 10 s (246 s)
   * - setup WNS / TNS on routed wires before repair, slow
     - -4.781 / -339.1
     - -4.451 / -489.8
   * - setup WNS after the ECO stage, slow / fast
     - 0.040 / 2.272
     - 0.116 / 2.366
   * - hold WNS after the ECO stage, slow / fast
     - 0.160 / 0.025
     - 0.158 / 0.026
   * - scan shift setup / hold WNS, slow
     - 5.288 / 0.317
     - 5.112 / 0.306
   * - scan shift setup / hold WNS, fast
     - 7.017 / 0.083
     - 6.918 / 0.069
   * - cells added by hold repair
     - 1,389
     - 1,369
   * - skew over registers and SRAM clock pins, slow / fast
     - 0.582 / 0.391
     - 0.589 / 0.381
   * - skew among the flops alone, slow
     - 0.582
     - 0.554
   * - core_clk latency at the slow corner, min / max / mean
     - 1.754 / 2.337 / 1.929
     - 1.812 / 2.401 / 2.006
   * - buffers and inverters in the core_clk tree
     - 4,216
     - 4,345

The slowest setup path is now ``u_map.host_rdata[27]`` (0.116 ns) where it was
``u_regs.host_rdata[7]`` (0.040 ns). The router's lines for both layouts are with the
tools' log excerpts.

The pass-through stages and their repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each wire between the stages now runs 1.6 to 2.0 mm from the repeater beside the west
flop to the one in the spine, and about as far again to the east flop. The slews below are
the worst of the two corners on the final layout, over the 257 bits. The library's limit is
2.507 ns, and the final layout has no slew, capacitance or fanout violator.

.. list-table::
   :header-rows: 1

   * - pin
     - release
     - stages in the pockets
   * - west flop D (from the west pins)
     - 0.449 to 2.186 ns
     - 0.045 to 0.954 ns
   * - repeater beside the west flop, input / output
     -
     - up to 0.604 / 0.379 ns, 0.23 to 0.55 pF driven
   * - repeater in the spine, input / output
     -
     - up to 1.371 / 0.425 ns, 0.20 to 0.57 pF driven
   * - east flop D
     - 0.122 to 1.234 ns
     - 0.249 to 1.015 ns
   * - east flop Q (to the east pins)
     - 0.053 to 1.562 ns
     - 0.153 to 0.940 ns

The worst setup slack into the west flops rose from 0.064 to 2.188 ns, and out of the east
flops from 0.338 to 2.213 ns, because the flops now sit next to their pins. The wires
between the stages lost about 1 ns of their slack but keep at least 4.648 ns.

Clock skew
~~~~~~~~~~

The skew grew by 7 ps at the slow corner and fell by 10 ps at the fast one. The pass-through
flops do not set it. Their clock arrives between 1.920 and 2.078 ns at the slow corner
(mean 1.968 ns), inside the range of the other flops and below their mean. The late end is
a cluster of the trajectory and assignment units in band T's west half, around
(1,050, 950) um, with ``u_traj.rd_word[5]`` at 2.401 ns. The early end is the clock pin of
the SRAM ``u_moment.g_mem[5]`` at the south edge, at 1.812 ns.

What changed is the top of the clock tree, which is built anew on the moved sinks. In the
release the trunk climbs to the middle of the die at (1,922, 1,179) um and splits four ways,
to the west, south, north and east. Now it splits two ways at (2,039, 1,104) um, and each
branch spans almost the whole die, one holding the east stage flops and the other the west
ones. One of the branch
nets (``clkbuf_3_1_0_core_clk``, 0.675 pF) has a slew of 0.269 ns, above the tree's target of
0.25 ns, and the late cluster is fed from the north through (934, 1,637) and
(1,240, 1,259) um. From the branch point to these flops the buffers lie about 2.9 mm apart
in all, against 1.2 mm straight across. The sinks became later by 77 ps on average, and
both ends of the skew moved with it. Only 2% of the sinks moved, so the new shape is
how the tree synthesis answered a slightly changed set of sinks. From one run we cannot
say how much of it the edge flops themselves caused.

The early SRAM comes from the offset step of the clock tree stage. That step put no delay
buffer in front of the macro's clock gate because the estimate placed the macro at
1.937 ns, within 0.04 ns of its target of 1.960 ns. On routed wires it arrives 0.194 ns
before the flops' mean, where the plan aims at 0.1 ns.

We made no fix, because timing improved and the skew still passes with 11 ps to spare.
Two changes would widen the margin, and each needs a run from the clock tree stage. One more
delay buffer in front of ``u_moment.g_mem[5]``'s clock gate, for example from a tolerance of
0.02 ns in the offset step, moves the early end to the next sink at 1.845 ns, which would
leave about 0.556 ns if the rest of the tree stayed as it is. A tree top that splits by area,
as in the release, would remove the detour to the late cluster.

Trials
------

Each trial was judged at global route. "After repair" is the slow-corner setup and hold
after the clock tree repair on estimated wires. Trials T6 to T10 start from T5's placement
script.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (edges short)
     - tightest area
     - setup / hold WNS after repair
   * - T0
     - release
     - 348 (18)
     - (1,684.8, 964.8), 130%
     - 0.00 / 0.00
   * - T1
     - stages fenced in R4's pockets by placement regions
     - detailed placement failed on 747 cells, most of them repair buffers, apparently
       because the legalizer keeps other cells out of a region
     -
     -
   * - T2
     - as T1, regions removed after global placement, repair's own repeaters
     - 7,033 (3,705)
     -
     - not read
   * - T3
     - as T2, two repeaters a wire by hand
     - 5,745 (2,580)
     - (547.2, 1,152.0), 210%
     - -0.08 / 0.00
   * - T4
     - release with routability-driven placement named
     - 348 (18), the same placement
     - (1,684.8, 964.8), 130%
     - 0.00 / 0.00
   * - T5
     - stages moved after global placement, half the bits beside R4 and half beside R5
     - 332 (26)
     - (518.4, 1,209.6), 137%
     - 0.00 / 0.00
   * - T5b
     - T5, 100 congestion iterations
     - 192 (27)
     -
     -
   * - T6
     - T5, bits in the two thirds of each row nearest the pins
     - 539 (41)
     - (518.4, 1,252.8), 141%
     - -0.92 / 0.00
   * - T7
     - T5, strips below R3's shorter macros held to 50% density
     - 480 (13)
     -
     - -0.06 / 0.00
   * - T8
     - T5, spine channels of R2 to R5 held to 50% density
     - 780 (169)
     -
     - 0.00 / 0.00
   * - T9
     - T5, routability target of 0.9 in global placement
     - 585 (86)
     - (518.4, 1,267.2), 147%
     - 0.00 / 0.00
   * - T10 (kept)
     - a third of the bits beside R4, the rest beside R5
     - 297 (0)
     - (532.8, 1,195.2), 129%
     - 0.00 / 0.00
   * - T10b
     - T10, 100 congestion iterations
     - 95 (0)
     - (532.8, 1,195.2), 129%
     -
   * - T10c
     - T10b, global routing without timing weights
     - 103
     -
     -

The release reached 162 tracks with 100 iterations (run record "Global routing overflow
and antennas"), against 95 for T10. In T6 the setup miss was the recovery path from the core
reset synchronizer through its chain of slew buffers to ``u_traj.res_vol[16]``, which
changed with the repair around it and not with the bus itself.

The trials vary far more than their changes suggest. Moving 257 flops and adding 514
buffers after an unchanged global placement moved the overflow between the R3 to R4 strip,
band T and the spine by a few hundred tracks (T5, T6, T10), so a result of one trial
should not be read as a trend. In T5 and T10, where the bus left band T and the rest of
the placement stayed, almost none of the overflow was left on band T's horizontal edges.

Not run
-------

* Global routing still ends with 297 tracks of overflow, so the goal of zero is not met.
  The routed figures above are of that layout.
* Sign-off was not run, and neither were the route check's self-test, the gate-level
  simulations, the equivalence proof, the power runs, the hand-off views and the
  pictures.
* The skew was not changed. The two changes named under "Clock skew" are proposals and
  were not tried.
* More congestion iterations were measured (T5b, T10b) but not kept, since they leave
  overflow as well.

Zero overflow still needs room where the remaining edges are. The next candidates are the
vertical tracks in band T's west half and in the spine through R2, where the release
overflowed too.
