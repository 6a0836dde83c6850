Release 2.0: sign-off
=====================

Release 2.0 is the layout of commit 9e495e0 (run record "Labeling at the row rule: the
labeler held to one band, the run queue, and the stages' registers"), declared at commit
1cac610, whose flow inputs are those of 9e495e0. Two whole sign-offs were run on it, each
``make signoff`` from a clean checkout with an empty build folder: it builds synthesis to
GDS at eight threads and the hand-off views, runs the project's checks (floorplan and scan
chains, scan shift and four-state reset of the routed netlist, clock skew, power, the
hand-off views read back) and then ``signoff run signoff/cavern_dwa.toml --record``.

* run r32a, commit 9e495e0: every project check passed; the sign-off passed 26 checks and
  failed three: drc (two faults of NW.b1), and slack and goals only because their pending
  rows (``cavern_dwa:slack``, ``cavern_dwa:goals:bench_row_cycles``) had nothing left under
  them. Its DEF was byte for byte that of the working build of the same commit.
* run r32, commit 1cac610, with those two rows removed and the DRC faults listed in
  signoff/pending: SIGNOFF OPEN, 28 checks passed, drc open (the same two faults), and
  frozen, rebuilt, levels, faults and record not applicable (record wrote the figures into
  runs/signoff.csv). Every figure below is the same in both runs.

Figures (run r32)
-----------------

.. list-table:: Worst slack by mode and corner, ns (sign-off)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.093
     - +2.065
     - +2.697
     - +0.114
     - +0.060
     - +0.003
   * - shift
     - +5.884
     - +6.694
     - +7.159
     - +0.255
     - +0.130
     - +0.038

The worst setup path runs from the mapper's SRAM read data to its host read register; the
worst hold end is the equivalence macro's address at the fast corner, from
``u_label.c_addr[7]``.

.. list-table:: Other figures
   :header-rows: 1

   * - item
     - figure
   * - bench (sign-off, seed 1)
     - 16 of 16 runs; ``bench_row_cycles`` 128 against the goal of 128
   * - die, goal at most 9,270,000 um2
     - 3,840.0 x 2,411.64 um, 9,260,698 um2
   * - synthesized cells (sign-off's count)
     - 154,381; 26,058 scan flops in 16 chains
   * - electrical, slow corner
     - 0 pins over; worst slew 2.361 ns against 2.507, capacitance 53.5 fF against 64,
       fanout 8 against 8
   * - clocks (sign-off)
     - clock-pin slew 104.8 ps at the typical corner against 150; port skew 0.111 ns
       (core_clk, slow) against 0.5
   * - ``make skew``
     - 0.387 ns slow, 0.159 ns fast over every core_clk register and SRAM clock pin; mean
       SRAM clock pin 0.085 and 0.052 ns ahead of the mean flop; clock-pin slew 160 ps
       slow, 110 typical, 90 fast, the worst at ``clockgate$_51``
   * - static IR drop at the virus's power (limit 1.6%, which is 2% at 1.25 times it)
     - VDD 1.083% (13.0 mV), VSS 0.694% (8.3 mV), at 347.3 mW
   * - power, ``make power`` (sign-off's engine, typical corner, final netlist)
     - sustained 278.76 mW, virus 348.98 mW, ratio 1.25; sign-off 347.3 mW over its
       virus window
   * - routing
     - 0 opens, 0 shorts, 0 router violations, 0 nets above Metal5; 0 antenna faults
   * - DRC (590 rules, the kit's main deck)
     - 2 faults of NW.b1, at (671.08, 634.24) and (3168.76, 634.24)
   * - LVS
     - passes: 417,177 instances, 188,616 nets, 925 ports
   * - gate-level simulation
     - all twelve bench runs on the synthesized and the routed netlists from three seeds
       and all ones
   * - equivalence
     - 359 outputs, 26,081 registers, 6,606 macro inputs proved equal to the synthesized
       netlist
   * - coverage, mutants
     - lines 98.5%, branches 97.9%; 27 of 30 and 17 of 20 mutants caught

Static IR was met in the first pass, so no grid change was made; the drop maps in
doc/images (``ir_vdd_final.png``, ``ir_vss_final.png``) are drawn from sign-off's voltage
files by ``scripts/drop_map.py`` with a scale in mV.

The NW.b1 faults
----------------

Each fault runs along the whole pin edge of one trajectory macro of row R5 (orientation
MX; the deck's marker spans 279.36 to 1,064.40 um and 2,775.84 to 3,561.92 um at y 633.83 to
634.65 um; the report names one point of each). The macro's N-well runs along its pin edge
and reaches 0.23 um past it, to 633.83 um; the first cell row above the macro starts
1.44 um off its edge in the orientation that puts its N-well at the bottom, from 634.65 um,
so the two stand 0.82 um apart: more than the 0.62 um under which the deck merges two
N-wells, and less than the 1.8 um that NW.b1 asks between N-wells of different nets. No
other macro edge gives a fault. Two
fixes were tried on the routed block and its floorplan:

* Taking out the fillers in the row next to every SRAM edge where the row's N-well faces
  the SRAM (341 fillers): the logic cells left there (the tie cells at the macros' pins,
  buffers) became N-well islands, and sign-off's DRC found 97 faults of NW.b1 and 5 of NW.b
  (gaps of 0.48 um between islands).
* Rows held 2 um off the macros' top and bottom edges instead of 1 um: no row then starts
  within 1.8 um of a macro, but the placement moved, and the routed repair ended at
  -2.316 ns of setup (check-route -2.368 ns at ``u_label.prev_y``, from ``u_label.d_root``
  through the read of the alive bits on undersized drivers over long wires).

Neither was kept. A fix needs the row above these two macros cut, or the macros moved so
that the row's P-well faces them, while the placement and its timing are held; a third
whole sign-off did not fit in the time left for this release.
