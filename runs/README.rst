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
   * - r09
     - fdc4f68
     - routed from the grid stage; sign-off power and IR
     - +0.30 (nominal RC)
     -
     - +0.12
     - 10,339
     - 0
     - 161,705
     - 5,990,000
     - r09_ir_drop.rst
   * - r11
     - a02862e
     - the routed block of r07 read again with each corner's capacitance
     - -0.36 (sign-off -0.30)
     -
     - +0.088 (fast)
     - 14,240
     - 0
     - 161,682
     -
     - r11_extraction.rst
   * - r12a
     - working tree of c867d79
     - global route trials on the frozen netlist (grid, pockets, density, reserves)
     -
     -
     -
     - 20,228 to 150
     - 0 (one trial routed)
     - 161,705
     - 5,948,783
     - r12_global_routing.rst
   * - r12b
     - working tree of c867d79 with a throughput rework
     - detailed routing stopped after 110 minutes
     -
     -
     -
     - 6,872
     - 10,303
     - 179,280
     - 6,295,517
     - r12_global_routing.rst
   * - r13
     - 6970d52
     - GDS; partial sign-off (structure, antenna, routing, timing)
     - +0.049 (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast)
     - 348
     - 0
     - 162,539
     - 5,960,751
     - r11_extraction.rst, r12_global_routing.rst
   * - r14
     - f5ac94d
     - ECO on the routed block (reset tree); partial sign-off
     - +0.049 (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast)
     - 348
     - 0
     - 162,539
     - 5,970,250
     - r14_reset_tree_eco.rst
   * - r15
     - f5ac94d
     - GDS, full sign-off: SIGNOFF OPEN (throughput goal)
     - +0.049 (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast)
     - 348
     - 0
     - 162,539
     - 3,254,235 (cells)
     - r15_final_signoff.rst
   * - r16
     - 8d65e61, clean checkout
     - ``make signoff``: GDS, hand-off views, own checks, full sign-off: SIGNOFF OPEN
       (throughput goal)
     - +0.049 (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast)
     - 348
     - 0
     - 162,539
     - 3,254,235 (cells)
     - r15_final_signoff.rst, r10_power.rst
   * - r17
     - 8d65e61 with a probe in the bench
     - the sustained run's stall cycles by cause
     -
     -
     -
     -
     -
     -
     -
     - r17_throughput.rst
   * - r18
     - 6547a03, 0377a2c (branch throughput-attempt)
     - the throughput change routed, ECO trials, not released
     - +0.00 (flow, slow)
     - 0
     - +0.02 (flow, fast)
     - 273
     - 0
     - 170,294
     -
     - r18_throughput_change.rst
   * - r19
     - 1371c8c (branch grt-overflow)
     - pass-through stages in the edge pockets, routed to GDS
     - +0.116 (flow, slow)
     - 0
     - +0.026 (flow, fast)
     - 297
     - 0
     - 162,539
     -
     - r19_global_routing_overflow.rst
   * - r20
     - d0cdeea (branch clock-trunk)
     - designed clock trunk, routed, not kept
     - -0.48 (flow, slow)
     -
     - -0.01 (flow)
     - 459
     -
     - 162,539
     -
     - r20_clock_structure.rst
   * - r21
     - 9f53186, a3b7fb9, 25fd84c (branch throughput-join)
     - bench 128.0; layout to the ECO stage (9f53186) and to global route (a3b7fb9), not
       released
     - -0.59 (flow, slow); -7.46 at global route
     - -15.0
     - +0.03 (flow, fast)
     - 327; 13,733
     -
     - 174,436; 175,392
     -
     - r21_throughput_fetch_ahead.rst
   * - r22
     - 199f4a1 (release 1.1 at 916f8bd)
     - ``make signoff`` with ``--record``: GDS, hand-off views, own checks, full sign-off:
       SIGNOFF OPEN (throughput goal)
     - +0.129 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast)
     - 297
     - 0
     - 162,539
     - 3,274,513 (cells)
     - r19_global_routing_overflow.rst, README
   * - r23
     - 04029f7 (release RTL); 2d61b3e (branch ``rowcost``, RTL of 8ca2a42)
     - testbench row cost cases and frame-turn run on the RTL (``make rowcost-sim``): every
       case misses max(128, runs) on both RTLs, the frame-turn run passes on both
     -
     -
     -
     -
     -
     -
     -
     - r23_row_cost_cases.rst
   * - r24
     - e6e0c96 (branch clock-trunk)
     - third designed clock trunk (gates at their loads, SRAMs on feeds of their own), routed
       to GDS, not kept: skew 0.411 ns, setup missed
     - -1.129 (flow, slow)
     - -72.9
     - +0.011 (flow, fast)
     - 391
     - 0
     - 162,539
     -
     - r24_clock_structure_third.rst
   * - r25
     - 5eb812f (branch ``throughput-join``)
     - the mended branch netlist through the release flow to the ECO stage: routed, not
       closed
     - -8.33
     - -905
     - +0.02
     - 425
     - 0
     - 176,270
     -
     - r25_throughput_branch_layout.rst
   * - r26
     - 3789fff, 274c18b (branch ``grt-third``)
     - global route with 7-cut rail stacks (r26a), then with R3 back to back with R4 (r26b),
       r26b routed to GDS, not closed: skew 0.914 ns at the slow corner
     - -0.196 (flow, slow)
     - -0.38
     - -0.105 (flow, shift, fast)
     - 108; 50
     - 0
     - 162,539
     -
     - r26_global_routing_third.rst
   * - r27
     - 4a76e21 (branch clock-trunk)
     - the third designed clock trunk with the tree-stage setup repair going on to the ends
       within reach, routed to GDS: skew 0.390 ns, setup and hold met
     - +0.059 (flow, slow)
     - 0.0
     - +0.013 (flow, fast)
     - 255
     - 0
     - 162,539
     - 5,983,429
     - r27_clock_structure_fourth.rst
   * - r28
     - e3b14e4 (release 1.2 at 7ba7dc6)
     - ``make signoff`` with ``--record``: GDS, hand-off views, own checks, full sign-off:
       SIGNOFF OPEN (throughput goal)
     - +0.064 (sign-off, slow)
     - 0
     - +0.009 (sign-off, fast)
     - 255
     - 0
     - 162,539
     - 3,267,415 (cells)
     - r27_clock_structure_fourth.rst, README
   * - r29
     - 9f9e4ee
     - synthesis of the labeling at the row rule; bench, row cost cases, unit tests,
       coverage and mutants on its RTL
     - +0.58 (estimate)
     -
     -
     -
     -
     - 139,602
     - 4,927,112
     - r29_labeling_row_rule_rtl.rst
   * - r30
     - 9f9e4ee (synthesis), floorplans A0 to F
     - global route, seven floorplans; best (C): release 1.2's outline, run builder's macro
       facing band L
     - -7.32 (C, after global route)
     -
     -
     - 2,256 (C)
     - 2,056 after four router iterations (C)
     - 139,602
     - 5,621,455 (C, after global route)
     - r30_labeling_row_rule_layout.rst
   * - r31
     - 1740941 (region), 0ad5e25, c9a9c3e, 6d5e33d, 4b4bd05 and 9e495e0
     - the labeler held to band K by a region (global route); the run queue and the late row
       end test; the stages' event registers; the payload queue; the predecoded labels, run
       slice and frame counts' register; the clock leaf ECO
     - +0.071 (9e495e0, check-route); -0.536 (6d5e33d); -6.53 (c9a9c3e); -5.88 (0ad5e25)
     -
     - +0.006 (9e495e0, fast)
     - 156 (9e495e0); 228 (6d5e33d); 56,370 (region)
     - 0
     - 154,404 (9e495e0)
     - 5,543,287 (60.75%, 9e495e0)
     - r31_labeling_row_rule_second_layouts.rst
   * - r32
     - 1cac610
     - ``make signoff SIGNOFF_CONFIG="signoff/cavern_dwa.toml --record"`` from a
       clean checkout: flow, hand-off views, project checks, whole sign-off
     - +0.093 (sign-off, slow)
     -
     - +0.003 (sign-off, fast)
     - 156
     - 0
     - 154,381
     - 3,143,350 (cells)
     - r32_release_2_signoff.rst, README
   * - r33
     - 7b690c6 (r33a), 6b16019 (r33), e1a4cd5 (r33r)
     - rows cut after global placement, and on the routed block (both dropped); N-well
       fills in the GDS; the clock leaf's second driver; ``make signoff`` with
       ``--record`` from a clean checkout (SIGNOFF PASS), then ``--release``
     - +0.098 (sign-off, slow); -0.193 (rows cut after placement); -0.37 (rows cut on the
       routed block, ECO)
     -
     - +0.003 (sign-off, fast)
     - 156; 169 (rows cut after placement)
     - 0
     - 154,381
     - 3,143,374 (cells)
     - r33_release_2_nwell_clock_leaf.rst, README
   * - r34
     - 213910a (r34), cb8ad1a (r34r)
     - mended RTL (commit ba66395) through the whole flow; later clocks for late capture
       registers and a repair round in the ECO; ``make signoff`` with ``--record`` from a
       clean checkout (project checks pass; sign-off ended by the out-of-memory killer at all
       cores, then ``--record -j 8``: SIGNOFF FAIL on rtl alone); ``[[retimed]]`` for the
       registers that rtl cannot pair; ``--release -j 8`` (SIGNOFF PASS))
     - +0.070 (sign-off, slow); -0.105 (before the later clocks, ``make check-route``)
     -
     - +0.034 (sign-off, fast)
     - 162; 3,978 (with the frame-last register of commit 05e5d68)
     - 0
     - 154,814
     - 3,146,487 (cells)
     - r34_release_2_1.rst, README
   * - r35
     - 6a26931
     - host wait states on the RTL (``make host-wait-table``) with every kind of transfer
       before the measured one and random traffic: 2,207,214 transfers, the interface
       specification's table equal in every cell
     -
     -
     -
     -
     -
     -
     -
     - r35_host_wait_every_transfer.rst
   * - r36
     - e57936c with the 62% core (not committed)
     - release 2.1's netlist in the 62% outline (3,783.36 x 2,362.50 um core), to the ECO
       (not kept): the ECO's extraction refuses 11 shorts
     - -0.806 (routed repair, slow)
     - -69.1
     - +0.081 (routed repair)
     - 604
     - 0 (router); 11 shorts after the ECO's routing
     - 154,814
     -
     - r36_outline_62_release_2_1.rst
