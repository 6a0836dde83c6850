Runs
====

Every run is of the full design at LANES = 16, at the slow corner (1.08 V, 125 C) in
functional mode, with estimated wires. Slacks are in ns, areas in um2; "cells" counts the
synthesized netlist. Hold is on ideal clocks until the clock tree exists. From r05 on the
slacks are on extracted routes after the routed repair, overflow is that of global routing
in tracks, and DRC counts the detailed router's violations left.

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
   * - r05
     - 902c7da
     - routed
     - -0.14 (sign-off -0.19)
     - -3.33
     - +0.12
     - 14,240
     - 0
     - 162,765
     - 6,060,000
     - r05_first_routing.rst
   * - r06
     - a02862e
     - routed
     - +0.22 (nominal RC)
     - 0
     - +0.12
     - 14,240
     - 0
     - 161,705
     - 5,950,000
     - r06_clock_skew.rst
   * - r07
     - a02862e
     - GDS, full sign-off
     - -0.30 (sign-off, slow)
     - -5.55
     - +0.086
     - 14,240
     - 0
     - 161,682
     - 3,243,520 (cells)
     - r07_full_signoff.rst
