First synthesis and the choice of LANES
=======================================

The first synthesis of the whole RTL (commit 7ecf9eb, every unit and all 23 macros) was run
with the project's synthesis script at the slow corner, 8 ns core clock. It gave 157,197
cells, 24,019 of them registers, and 5.11 mm2 of instance area with the macros, so about
2.40 mm2 of standard cells against the plan's 1.9 mm2. The plan's figure of 105,000 cells is
therefore corrected to about 160,000 at 16 lanes.

We then synthesized the same RTL (tree of commit c9b7c55) at the other accepted lane counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
   * - 4
     - 127,633
     - 22,982
     - 4,781,349
   * - 8
     - 137,179
     - 23,734
     - 4,912,602
   * - 16
     - 160,974
     - 24,631
     - 5,178,902

Each lane costs about 2,100 cells, so most of the block does not scale with LANES: the
labeler alone is about 37,000 cells (512-bit label vectors, the event pipeline and the merge
table), the run queue about 12,000 and the drop assigner about 10,000. LANES = 4 is nearest
to 105,000 cells but still 22% over it, and it would take 512 cycles a row, four times the
specification's throughput goal of 128. We keep LANES = 16, the planned value, and record
the size as the corrected estimate. Nothing was padded or cut.

The count is over the 150,000 cells that the sign-off is known to handle on this machine at
130 nm in one level. That is a risk for the full sign-off run of the next milestone, noted
in signoff/pending.

The synthesized netlist missed 8 ns by 6.2 ns by the synthesizer's estimate. The path ran
from the lanes into the run builder's segment sums, which added 16 lane values in one cycle
behind the segment search. See the first placement record.
