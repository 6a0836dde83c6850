Global routing overflow under the grid's via stacks
===================================================

The release layout (run r22) ends global routing with 297 tracks of overflow on 282 gcell
edges. We traced nine tenths of it to the gcell columns under the TopMetal1 straps, where
the rails' via stacks block the vertical tracks, and most of the rest to a strip below R3's
line buffers that the plan does not have. Two changes, narrower via stacks and R3's line
buffers set back to back with R4, take global routing to 50 tracks on 49 edges, all within
the layer reserves and none short of tracks, and setup at global route improves. The layout
routes to zero violations and zero antennas, but the clock tree that the tree builder drew
on the new placement reads 0.914 ns of skew at the slow corner once routed, and the layout
misses setup by 0.196 ns and shift hold by 0.105 ns. Timing is therefore not kept, and the
branch is not a candidate for release as it stands. The narrower stacks cost 0.7 mV of
static drop on VDD, and the drop stays within its limit.

All figures below come from run r26 on branch ``grt-third``, built by ``make`` at four
threads from a copy of the release build, with the stages rerun from the stage whose inputs
changed. The release column is the release flow rebuilt at commit 0e3c05c, whose global
route reproduces run r22's figures exactly.

Cause
-----

The congestion report lists 271 edges over their adjusted capacity, 236 of them vertical,
and the router's summary puts 242 tracks on Metal2 and 44 on Metal3, nothing on Metal4 and
Metal5. The vertical edges do not sit where the wires are densest. 212 of the 236 (216 of
the 242 Metal2 tracks) lie in the gcell columns under the TopMetal1 straps, which come every
40 um (at x = 20, 60, 100 um and so on), and 128 of these have a capacity of only 3 to 6
tracks, where a gcell elsewhere has about 28 on Metal2 and Metal4 together.

Each rail joins each TopMetal1 strap of its net through a stack of 14 cuts on Via1 to Via4.
The stack's pads on Metal2 and Metal4 are 5.5 um wide and lie on every other rail, so no
vertical wire can pass through them, and with spacing they take about 13 tracks on each of
the two layers, of the 15 that a 7.2 um gcell holds. The reserves are then taken in whole
tracks. For a share of 0.11 the router's Metal2 resources fall by 13.8%, that is 2 of the 15
tracks of an open gcell, and under a strap the reserve takes one of the 2 or 3 tracks that
remain. The detailed routes of the release cross the 130 edges of 3 to 6 tracks with 754
wires on Metal2 and Metal4, where the router's capacities after the reserves add up to 563,
so the router counts less room there than the detailed router finds.

The crowding itself lies in the channels where north-south wires must pass a macro row: the
spine through R2 (the pixel lanes to band K, the labeler and the BIST controller), the mouth
of R5's west pocket (the pass-through bus to its west stage, the labeler and the assigner
between bands M and T) and the strip between R3 and R4. Under a strap the channel loses
about a third of its vertical tracks.

Two readings of the release placement at other reserves, judged at global route, show how
much of the figure the reserves make. With no reserve at all 2 tracks remain, so the layers
have the room. With a reserve of one track a gcell on Metal2 and Metal3 (0.066 and 0.058)
229 tracks remain, 205 of them on Metal2 and 196 of those under the straps, where even one
track is a large share of what is left. The reserves themselves still hold on this layout.
Over the whole die the release's detailed routes cross gcell edges on Metal2 and Metal3
about 9% and 8% of those layers' tracks more often than its global routes, and on Metal4 and
Metal5 less often, which is what the reserves were set from (run record "Global routing
overflow and antennas"). We kept them and changed the grid instead.

Fix
---

1. The rails' via stacks have 7 cuts a layer in place of 14 (``add_pdn_connect
   -max_columns 7``). The pads are 2.7 um wide and take about 6.8 tracks of a layer, half as
   many as before. A stack carries well under 1 mA (about 0.2 mA beside the pass-through
   buffers at the west end of band T, the grid's hot spot), and a cut is rated for 0.4 mA.
   By the LEF's 20 ohm a cut, the stack rises from about 6 to about 12 ohm, which we
   expected to add about 1 mV at that hot spot. Sign-off's power and IR checks on the
   routed layout agree (section "Static drop"). Metal2's routing resources rise by 8.4%
   and Metal4's by 8.3%.

   Global routing then ends at 108 tracks on 84 edges, with Metal2 down from 242 to 31
   tracks. Metal3 rose from 44 to 134 tracks, and 17 edges were short of tracks. 127 of the
   134 lay at the two ends of the strip between R3's west line buffers and R4, at its west
   corner (x = 530 to 580 um), where the strip meets R4's west pocket, and at its east end
   beside the spine (x = 1,690 to 1,740 um). The strip is 83 um high and lies between two
   rows whose pins face away from it, so its cells (the assigner, the trajectory unit, the
   mapper and the labeler) reach bands T and K only through its ends.

2. The plan has R3 and R4 back to back, but the row script set every north-facing macro
   against its row's top edge, and R3's height comes from the equivalence macro
   (219.77 um), so the three line buffers (136.97 um) left the strip below them. The macros
   of a row with no band below now sit on the row's bottom edge, so the line buffers stand
   about 13 um above R4's macros, and the height they leave opens onto band K in front of
   their pins. R6 does not move, since its macros fill the row.

   Global routing then ends at 50 tracks on 49 edges, all within the reserves, and the
   floorplan check (``make check-floorplan``) passes on the new placement.

What remains is spread out. The largest group is one gcell column in the 10 um gap between
R2's east line buffer and its dark and gain macro (x = 2,786 um, 17 edges of one track
each), and the others lie in the 10 um gaps of R5 and R2's west half, at the mouth of R5's
west pocket, and in single edges elsewhere.

Before and after, at global route
---------------------------------

Figures at global route with 30 congestion iterations, reserves unchanged (0.11 on Metal2,
0.09 on Metal3, none above). Slacks are in ns at the slow corner on estimated wires. The
router's own lines are kept with the tools (section "Log excerpts" of the tools' notes).

.. list-table::
   :header-rows: 1

   * - measure
     - release
     - r26a: 7-cut stacks
     - r26b: and R3 back to back
   * - overflow, tracks on gcell edges
     - 297 on 282
     - 108 on 84
     - 50 on 49
   * - gcell edges short of tracks
     - 0
     - 17
     - 0
   * - congestion on Metal2 / Metal3 in the router's summary (tracks)
     - 242 / 44
     - 31 / 134
     - 44 / 6
   * - vertical edges over the adjusted capacity, of them under a strap
     - 236, 212
     - 27, 13
     - 44, 16
   * - Metal2 / Metal4 resources after the reserves
     - 1,357,947 / 1,824,387
     - 1,482,082 / 1,976,576
     - 1,482,454 / 1,977,132
   * - tightest area, share of what detailed routing can fill
     - (532.8, 1,195.2) um, 129%
     - (532.8, 1,195.2) um, 134%
     - (259.2, 547.2) um, 122%
   * - share of the die above 100%
     - 4.9%
     - 6.1%
     - 4.6%
   * - setup WNS / TNS after the clock tree repair
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - setup WNS / TNS at global route
     - -3.64 / -412.7
     - -5.52 / -5,119.3
     - -2.37 / -224.2
   * - hold WNS / TNS at global route
     - -0.24 / -10.2
     - -1.90 / -3,051.3
     - -0.91 / -211.4
   * - core_clk latency at the clock tree stage, estimated (ns)
     - 1.689 to 2.071
     - 2.096 to 2.516
     - 1.815 to 2.212
   * - instance area at global route
     - 5,980,751 um2 (65.54%)
     - 5,971,650 um2 (65.44%)
     - 5,977,368 um2 (65.50%)

In r26a the tree builder drew a weaker trunk (a ``sg13g2_buf_4`` and a ``sg13g2_buf_8`` on
its second and third levels, where the release has ``sg13g2_buf_16``), which put 0.4 ns on
every latency, and the worst setup path at global route starts at a flop whose clock the
estimates put at 4.35 ns. r26b's tree comes within 0.15 ns of the release's latency at the
clock tree stage.

Routed layout
-------------

Layout r26b was taken through detailed routing, the ECO stage, fill and the final stage to
GDS (``make final``), and then through ``make check-route`` and ``make skew``. Built again
from the route stage at commit f662c1c, it came out with the same netlist and DEF byte for
byte, and both checks gave the same figures. Slacks after
the ECO stage are those of the route check on the final layout with each corner's extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - measure
     - release (run r19, the r22 layout)
     - r26b
   * - detailed-route violations, first iteration
     - 102,157
     - 104,325
   * - detailed-route violations at the end, after the ECO stage
     - 0, 0
     - 0, 0
   * - antenna violations after routing, after the ECO stage
     - 0, 0
     - 0, 0
   * - wire length after routing
     - 18,858,436 um
     - 18,914,706 um
   * - route stage time (of it in detailed routing)
     - 5 min 10 s (246 s)
     - 9 min (278 s)
   * - setup WNS / TNS on routed wires before repair, slow
     - -4.451 / -489.8
     - -3.351 / -140.0
   * - func setup WNS, slow / fast
     - +0.116 / +2.366
     - -0.196 / +2.449
   * - func hold WNS, slow / fast
     - +0.158 / +0.026
     - +0.149 / +0.020
   * - shift setup / hold WNS, slow
     - +5.112 / +0.306
     - +6.308 / +0.112
   * - shift setup / hold WNS, fast
     - +6.918 / +0.069
     - +7.338 / -0.105
   * - skew over registers and SRAM clock pins, slow / fast
     - 0.589 / 0.381
     - 0.914 / 0.461
   * - skew among the flops alone, slow
     - 0.554
     - 0.895
   * - buffers and inverters in the core_clk tree
     - 4,345
     - 4,334
   * - cells added by hold repair
     - 1,369
     - 2,195

The route check fails on two items: func setup at the slow corner (-0.196 ns at
``u_map.host_rdata[30]``, the mapper's SRAM read path, launched at 2.60 ns by the macro's
clock against a capture clock of 2.06 ns) and shift hold at the fast corner (-0.105 ns at
``u_cam.spare[90]``). Neither is listed in signoff/pending. ``make skew`` fails at the slow
corner.

The skew comes from the shape of the tree, which the estimates before routing did not show.
At the clock tree stage the tree builder estimated 0.397 ns (the release's tree: 0.381 ns).
Once routed, the late flops in band K's west half (``u_label.u_fetch.rdq[49]`` among them)
hang below the buffer ``clkbuf_3_0_0_core_clk`` at (991, 1,474) um, whose net runs 6.7 mm to
children spread over the whole west half, from there up into band L at (901, 2,030) um and
back down into band K. The release's longest net at that depth is 4.4 mm. The tree is built
anew on each placement, and both changes moved the placement (run record "Global routing
overflow beside the spine: the pass-through bus" saw the same with 2% of the sinks moved).

Static drop
-----------

``signoff run signoff/cavern_dwa.toml --only power,ir``, with its own output folder, ran on
the final layout of the route stage with the tree repair tried (below), whose grid and
placement are r26b's. Both checks pass. The release's figures are those of run r22.

.. list-table::
   :header-rows: 1

   * - figure
     - release (r22)
     - 7-cut stacks (r26)
   * - virus power
     - 328.4 mW
     - 329.6 mW
   * - VDD drop
     - 12.3 mV (1.02%)
     - 13.0 mV (1.08%) at (81.9, 779.1) um
   * - VSS drop
     - 8.2 mV (0.68%)
     - 9.1 mV (0.76%) at (64.8, 782.2) um

The worst points stay at the west end of band T, beside the pass-through stage, 0.7 and
0.9 mV higher than in the release, and VDD keeps 6.2 mV of the 19.2 mV limit.

A third change was tried and not kept: the router's own routed clock tree repair ahead of
the timing repair in the route stage, bounded at 0.5 ns of skew. Its one round raised the
skew to 1.318 ns and was undone, which left the tree as it was (0.916 ns by the router's
reading), and the change was taken out again. The timing repair that followed it gave a
layout that differs from r26b only in its repair cells, and the static drop above was
measured on that layout.

Not run
-------

* Timing is not kept. The route check and the skew check fail as above, and we found no
  fix for the tree within this run. A tree top that splits by area, or a bound on the
  length of the tree's upper nets, would be the next step, and each needs a run from the
  clock tree stage.
* The route check's self-test, the gate-level simulations, the equivalence proof, the
  project's power runs, the hand-off views, the pictures and the rest of sign-off were not
  run. The route check and the skew check were not run again on the layout with the tree
  repair tried, on which the static drop was measured.
* The remaining 50 tracks were not worked on.
