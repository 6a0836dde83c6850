Global routing overflow beside the spine: the pass-through bus
===============================================================

The release layout ends global routing with 348 tracks of overflow on 332 gcell edges,
worst on the horizontal edges of band T just west of the spine (x = 1,610 to 1,700 um,
y = 760 to 970 um). We traced most of it to the pass-through bus and moved the bus out of
band T. Band T's horizontal overflow is gone and no gcell edge is short of tracks any more,
but 297 tracks remain elsewhere, so the goal of zero overflow is not met and the layout was
not routed in detail.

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
placement, after the clock tree or at global route. The floorplan check passes on the new
placement.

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

* Detailed routing, the routed repair, the ECO stage and the final stage were not run on
  the new placement, because global routing did not reach zero overflow. Router DRC,
  antennas after detailed routing, the routed setup and hold slacks, ``make check-route``
  and ``make skew`` are therefore open. The release's figures (DRC 0, antennas 0, setup
  +0.04 ns after the ECO stage, skew 0.582 ns) do not carry over. The stages now sit at the
  core's west and east edges, so the clock tree reaches further for 514 flops, and the skew
  needs checking.
* Sign-off was not run.
* More congestion iterations were measured (T5b, T10b) but not kept, since they leave
  overflow as well.

Zero overflow still needs room where the remaining edges are. The next candidates are the
vertical tracks in band T's west half and in the spine through R2, where the release
overflowed too.
