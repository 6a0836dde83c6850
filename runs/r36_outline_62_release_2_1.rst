The 62% outline on release 2.1's netlist
========================================

Run record "Labeling at the row rule: the labeler held to one band, the run queue, and the
stages' registers" tried the 62% outline on release 2.0's netlist with the flow of that
time, and did not take it on (241 tracks of overflow, -0.126 ns after the routed repair,
ten shorts after the clock leaf ECO). Release 2.1's flow has the ECO's later clocks and
repair round, so the outline was tried once more on release 2.1's netlist.

The run: a copy of commit e57936c's tree with only the core size in
``flow/cavern_dwa/config.tcl`` changed from 3,819.84 x 2,388.96 um to 3,783.36 x 2,362.50 um
(7,882 sites by 625 rows, 1.601:1), built by ``make final`` at eight threads from release
2.1's build folder (synthesis ran again on the changed configuration and gave the same
netlist's area). Not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run r34)
     - 62% outline
   * - starting utilization (scan flops)
     - 60.73%
     - 62.01%
   * - utilization after the tree's repair
     - 64.14%
     - 65.51%
   * - global routing overflow (tracks, gcell edges, edges short)
     - 162, 150, 5
     - 604, 546, 15
   * - WNS / TNS after global route (slow, estimated wires)
     - -5.71 / -2,994
     - -4.90 / -332
   * - detailed router: violations after its first iteration; the stage's time with the
       repair's rounds
     - 502; 10 minutes
     - 1,582; about 45 minutes
   * - routed repair, last round kept: setup, total, hold, pins at or over limits
     - -0.196 ns, -1.05 ns, +0.081 ns, 23 pins
     - -0.806 ns, -69.1 ns, +0.081 ns, 190 pins
   * - ECO
     - passes; sign-off setup +0.070 ns
     - stops: extraction refuses 11 nets touching other nets' metal (RCX-0577)

As in the earlier trial, the densest gcells lie at the die's east edge beside macro row
R2, where the labeler's 512-bit sets cross the row (142 of the 546 congested edges in one
200 um square there, 86 in the next to the west). The worst endpoints before the repair
are the reset tree's recovery paths into the assigner's registers (1.56 ns in one stage of
the tree), which the ECO's reset tree split mends in the release layout but could not
reach here.

Decision: the outline is not taken on; release 2.1's outline stays, and the starting
utilization stays open in signoff/pending. What the layout needs is unchanged from the
earlier record: the labeler's sets must not be cut by a macro row.
