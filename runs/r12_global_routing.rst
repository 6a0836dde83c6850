Global routing overflow and antennas
====================================

The routed block of a02862e reached 0 router violations only through the detailed
router's recovery: its global routes ended with 20,960 tracks of overflow on 15,736
gcell edges (the log of that run; the runs table had listed an earlier 14,240), with
layer reserves of 0.3 on Metal2, 0.2 on Metal3 and 0.1 above, and 10% of the die over
what detailed routing can fill, worst at (187.2, 1684.8) um. Sign-off then found one net
over the antenna limit (ratio 202.5 against 200).

Cause
-----

Global routing of the same placement with no reserve at all left 97 tracks of
overflow, all in band T's west half, so the capacity was there and the reserves,
which nothing had measured, decided most of the figure. The rest came from a few dense
spots. The congestion report names the nets in each overflowing gcell: west of x = 480
um and between y = 1,440 and 1,920 um they are mostly the labeler's fetch queues and
row vectors, placed in the pocket between the core's west edge and row R2's outermost
macro (334 um wide), where the logic of bands L and K packs densely. The placer aimed at
a density of 0.68 everywhere while the die averages 0.62, so such pockets filled to
0.68. The power grid's Metal5 straps over the rows took 6% of Metal5's tracks.

The antenna net was left because the routed repair reroutes after the global route's
last antenna repair, and the flow's own check then counted violations without
repairing them.

Fixes
-----

* The layer reserves are what the detailed router was measured to add. In a trial
  route the detailed wires used about a tenth more of Metal2's and Metal3's capacity
  than the global routes had planned there (pin access and jogs), and less than planned
  on Metal4 and Metal5, while each direction's total stayed within 4%. The reserves are
  now 0.11 on Metal2, 0.09 on Metal3 and none above.
* The pockets between the core's edges and each row's outermost macro carry a partial
  placement blockage at 50%, and the placer's target density is the utilization plus
  two points.
* The grid's Metal5 straps over the rows went with the grid change for IR (run record
  Static IR drop at virus load).
* The detailed-route stage checks antennas after the routed repair's last reroute,
  repairs them with diodes and routes again, up to three times, and reports the count.

Global routing, tracks of overflow
----------------------------------

All on the netlist of the RTL freeze except the last two rows.

.. list-table::
   :header-rows: 1

   * - change
     - reserves Metal2 / Metal3 / Metal4 / Metal5
     - overflow
   * - a02862e as built
     - 0.3 / 0.2 / 0.1 / 0.1
     - 20,228 (rerun)
   * - the same placement, no reserve
     - 0 / 0 / 0 / 0
     - 97
   * - routability-driven placement
     - 0.3 / 0.2 / 0.1 / 0.1
     - 14,856
   * - new grid (no Metal5 over the rows)
     - 0.3 / 0.2 / 0.1 / 0.1
     - 10,339
   * - new grid
     - 0.2 / 0.1 / 0.05 / 0.05
     - 2,765
   * - new grid and routability-driven placement
     - 0.2 / 0.1 / 0.05 / 0.05
     - 2,734 (no gain, not kept)
   * - new grid, edge pockets at 50%
     - 0.11 / 0.09 / 0 / 0
     - 451
   * - as above, target density 0.64 (utilization plus 0.02)
     - 0.11 / 0.09 / 0 / 0
     - 150
   * - a throughput rework of the labeler (+10.6% standard-cell area), with a clock trunk
     - 0.11 / 0.09 / 0 / 0
     - 6,872
   * - as above, bands K and L of equal height
     - 0.11 / 0.09 / 0 / 0
     - 5,450

The trial with the new grid and reserves of 0.2, 0.1 and 0.05 routed in detail to 0
violations in 268 s, with no antenna violation left after the repair. The rework of the
last two rows did not route: after 110 minutes the detailed router still had 10,303
violations, and the rework was taken out of the design.

On the final netlist (the host read path registered at its sources, 162,539 cells,
starting utilization 62.12%) the same flow ends global routing at 348 tracks on 332
gcell edges, the tightest at (1,684.8, 964.8) um in the spine beside band T at 130% of
what detailed routing can fill, and the detailed router and the routed repair then
finish in about nine minutes with no antenna violation left. The overflow is not zero:
what is left sits in single gcell edges near the spine and band T, and no further fix
was tried.

Final layout: what is left
--------------------------

The layout of f5ac94d (the final layout with the reset tree ECO, which changes no route
before detailed routing) has the same 348 tracks on 332 gcell edges. The router reports
that all 481 edges over their adjusted capacity still have free tracks, so the overflow
lies within the measured reserves rather than past the layers' capacity. The congestion
report puts the worst edges in band T just west of the spine (x = 1,610 to 1,700 um,
y = 760 to 970 um), on horizontal edges, with the trajectory unit's update and write
nets, the moment store's input queue and the core reset tree's lower nets; three quarters
of the cells in that window belong to the trajectory unit. Band T also carries the
pass-through bus on Metal3 between its two stages.

Two readings of the same database, judged at global route:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
   * - as built, 30 congestion iterations
     - 348 tracks on 332 edges
   * - 100 congestion iterations
     - 162 tracks on 148 edges, level from about iteration 60 on

More iterations do not clear it, so the cause is in the placement. The placer's log
shows why the density margin did not act: the target of 0.641 (utilization plus 0.02)
lies below the minimum that the free area allows, 0.654 once the macros, halos and
pocket blockages are taken out, and the placer raised it to a uniform 0.66. The planned
two points of room were therefore never there, and dense spots such as the trajectory
unit's beside the spine fill to that figure. Clearing the rest needs room the locked
outline does not give, or less logic in band T; neither was tried, and the overflow
stays open.
