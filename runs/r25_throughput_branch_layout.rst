Throughput branch: layout of the mended netlist
===============================================

The throughput branch (``throughput-join`` at 5eb812f, the RTL of run record "Sustained
throughput: fetch ahead and closures beside the next row" with the line buffer's read
address mended) was taken through the release flow unchanged, to see whether the layout
that failed before was set by the RTL fault. It was not. The mended netlist routes to
zero violations and zero antennas, but setup at the slow corner ends at -8.33 ns, so the
branch is not released and the release keeps its frozen RTL.

Figures
-------

Slacks are at the slow corner in functional mode, in ns. The release column is the
release layout at the same stages (run r22).

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - branch
   * - synthesized cells
     - 162,539
     - 176,270
   * - starting utilization in the locked outline
     - 62.12%
     - 64.29%
   * - global routing overflow, tracks on edges (edges short of tracks)
     - 297 on 282 (0)
     - 425 on 337 (41)
   * - setup at global route
     - -3.64
     - -12.92
   * - setup after the routed repair and the ECO (TNS)
     - +0.129
     - -8.33 (-905)
   * - hold after the ECO
     - +0.016 (fast)
     - +0.02
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The routed repair placed buffers on the worst nets and could not route them, so its
rounds were undone and the ECO stage ended where the router left it.

Cause
-----

The labeler's cells and the lanes' cells straddle macro row R2 (y = 1,701 to 1,838 um).
Counting named cells, the labeler put 3,396 in band K's west half and 2,771 in band L's
west half, against 2,164 and 2,082 in the release. Its nets between the two bands pass
R2 through the 10 um gaps between its macros, and the worst paths carry detours of about
0.3 pF. The units are larger than the band that the plan gives them: with their input
cones the labeler takes about 0.74 mm2, the run builder 0.79 mm2 and the lanes 0.45 mm2,
while band K holds about 0.70 mm2 of cells at 66% density.

A trial with a 100 um gap in the west half of R2, set per macro slot in the row script
and not kept, gave 862 tracks of overflow on 670 edges (49 short) and setup of -8.81 ns at
global route. The wider gap let the nets cross, but drew more of them through one
channel.

What stands
-----------

A layout of the branch needs the bands replanned around the larger labeler and run
builder, which means moving macro rows within the locked outline, and the branch is
already 2.2 points of utilization above the specification's 62% at the locked die area.
That replanning was not done. This is the third layout of the branch, after the two of
run record "Sustained throughput: fetch ahead and closures beside the next row", and the
first from a netlist without the fault. The stage reports of the run were read when it ended and the
figures above were taken from them; the build folder that held them was lost with the
machine it ran on, so no log excerpt is kept with the tools. Not run on this netlist:
sign-off past the front end, equivalence and gate-level simulation.
