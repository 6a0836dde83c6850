Runs
====

Every run is of the full design at LANES = 16, at the slow corner (1.08 V, 125 C) in
functional mode, with estimated wires. Slacks are in ns, areas in um2; "cells" counts the
synthesized netlist. Hold is on ideal clocks until the clock tree exists. Overflow and DRC
counts come with routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - instance area
     - record
   * - r01
     - 7ecf9eb
     - synthesis
     - -6.22 (estimate)
     -
     -
     -
     -
     - 157,197
     - 5,110,000
     - r01_first_synthesis.rst
   * - r02
     - 7ecf9eb
     - placement
     - -8.69
     - -7,329
     - -0.57
     -
     -
     - 157,197
     - 5,537,533 (62.00%)
     - r02_first_placement.rst
   * - r03a
     - 9554a1e
     - placement
     - -6.29
     - -8,169
     - -0.55
     -
     -
     - 160,974
     - 5,811,522
     - r03_placed_timing.rst
   * - r03b
     - 7a39386 and working tree
     - placement
     - -3.72
     - -108
     - -0.53
     -
     -
     - 165,179
     - 5,870,160
     - r03_placed_timing.rst
   * - r04
     - 17c463e
     - placement
     - -0.36
     - -2.99
     - -0.61
     -
     -
     - 162,765
     - 5,831,963 (63.80%)
     - r04_placement_closed.rst
