Release 2.0: N-well fills, the clock leaf's second driver, and the release sign-off
==================================================================================

Release 2.0's layout (run record "Release 2.0: sign-off") ended its whole sign-off
SIGNOFF OPEN on two faults of the kit's rule NW.b1 along the pin edges of the two
trajectory macros of row R5, and its slowest clock pin saw 160 ps of slew at the slow
corner against the clock plan's 150 ps. This record gives the fixes tried for both, the
ones kept, and the sign-off of the result. Every layout here was built at eight threads.
A rebuild of release 2.0 gave run r32's figures at every stage (utilization after each
stage, the routed repair's rounds, the ECO's slack), and the experiments below started
from its databases; the clean-checkout build of run r33 gave a DEF equal to that of the
working build of the same commit.

The NW.b1 faults
----------------

The macro's N-well runs along its pin edge and reaches 0.225 um past it (read from the
kit's SRAM layouts); a cell's N-well reaches 0.39 um past its VDD edge (the kit's cell
layouts). Over these two macros the first row starts 1.44 um off the edge in the
orientation that puts its N-well on the macro's side, so the two N-wells stand 0.82 um
apart: above the 0.62 um of NW.b (same net) and below the 1.8 um of NW.b1 (different
nets).

Three fixes were tried:

* Rows cut after global placement. The rows whose N-well faces a macro's N-well within
  1.8 + 0.225 + 0.39 um were cut over the macro's width and keep-out before the first
  legal placement (two pieces, the ones above the two trajectory macros), so global
  placement was unchanged. The cells that legalization and the later repairs had put in
  those pieces went elsewhere, and the layout moved: global routing overflow 169 tracks
  (156 before), the routed repair ended at -0.337 ns, and after the ECO the slow corner
  missed setup by 0.193 ns at 110 ends, spread over the assigner's divider, the run
  builder and the labeler (``u_assign.div_valid[3]`` to ``u_assign.nozzle_div[12]`` the
  worst). Not kept.
* Rows cut on the routed block, in the ECO stage, with every other cell locked. The two
  row pieces held 321 cells (capture flops at the macros' pins, tie cells, hold and repair
  buffers: the row was full), and the rows beside them were full too; the placer moved 39
  of them over twelve rows, up to 289 um, and the ECO's timing read -0.37 ns of setup.
  Not kept.
* N-well fills in the GDS (kept). Both N-wells carry VDD: the macro's edge N-well is the
  macro's ``VDD!`` net (an extraction of the kit's SRAM layout alone), which the macro
  grid joins to ``VDD``, and the row's N-well reaches ``VDD`` through the cells' taps and
  rails. ``scripts/nwell_bridge.py`` runs after the GDS merge: where an SRAM's N-well faces
  a cell's N-well closer than NW.b1 (the value is read from the kit's rule table), it
  fills the gap between the two facing edges with N-well, so that they form one well. It
  stops if a fill would cross Activ, GatPoly, Cont, pSD or nSD, or if a gap under NW.b1 is
  left; its self-test (``make nwell-bridge-selftest``, in CI) builds a macro and a cell
  row 0.82 um apart, expects one 100 x 0.82 um fill, and then expects a refusal once an
  Activ shape lies in the gap. On release 2.0's layout it draws two fills, x 279.36 to
  1,063.84 um and 2,775.84 to 3,560.32 um, y 633.825 to 634.650 um. The routed database,
  the DEF and every timing view stay as they were.

Sign-off's drc and lvs (``signoff run --only drc,lvs`` with its own output folder) on the
working build with the fills: no NW.b1 fault, every other rule clean (the only failing
item was the pending row, which was then removed), LVS 15 of 15 items.

Sign-off's deck reported the two N-wells as of different nets. An extraction of an 830 x
230 um clip around one of the macros, with the kit's layers from NWell to TopMetal2 joined
as the deck joins them, finds both N-wells on one net. Why the deck's own extraction
differs was not traced; with the fills the question no longer arises at this layout, but
it could arise again wherever two N-wells of one net stand between 0.62 and 1.8 um apart.

The clock leaf
--------------

The slowest clock pin of run r32 is ``clockgate$_51/CLK``, on net
``clknet_leaf_0_clock_tap_T212743`` of trunk T, whose driver is already ``sg13g2_buf_16``:
the net has 0.227 pF of wire to five tree buffers and the clock gate, 385 um from the
driver. The ECO stage now gives a clock sink over 140 ps (slow corner, extracted wires)
whose driver is already the largest buffer a second driver of its own: an
``sg13g2_buf_8`` beside the first, fed from the same net, so that the sink's wire carries
no other load. Only clock pins of registers and clock gates move; tree buffers keep their
driver. A first version moved tree buffers as well (eleven nets split), and the ECO's
timing read -0.17 ns, so it was narrowed before it was kept. On release 2.0's layout the
stage moves that one pin. ``make skew`` then reads 140 ps at the slow corner (160 before),
100 ps typical and 80 ps fast, with skew 0.387 ns slow and 0.161 ns fast; the ECO's own
timing stays at +0.07 ns setup and +0.01 ns hold, and ``make check-route`` passes (setup
+0.075 ns slow, hold +0.006 ns fast).

Sign-off
--------

* run r33a, commit 7b690c6 (the fills alone), clean checkout, ``make signoff`` with
  ``--release --record``: the flow, the hand-off views and every project check passed
  (floorplan, scan shift, four-state reset, skew 0.387 / 0.159 ns, power, hand-off views);
  the sign-off stopped at once with SIGNOFF ERROR, since a release run compares the
  figures with the record and may not write it.
* run r33, commit 6b16019 (the fills and the clock leaf), clean checkout and empty build
  folder, ``make signoff SIGNOFF_CONFIG="signoff/cavern_dwa.toml --record"``: every
  project check passed, and the sign-off ended **SIGNOFF PASS**, 29 checks passed, with
  frozen, rebuilt, levels, faults and record not applicable (record wrote 17 figures into
  runs/signoff.csv, committed as e1a4cd5). Its DEF equals that of the working build.
* run r33r, commit e1a4cd5 (r33's recorded figures), ``signoff run
  signoff/cavern_dwa.toml --release -j 8`` on r33's build with its own output folder:
  **SIGNOFF PASS** with the release bars, 30 checks passed (record: 19 of 19 items, every
  recorded figure within 2%), frozen, rebuilt, levels and faults not applicable. Its
  figures equal run r33's but for the RTL simulation's run time (24.2 s against 23.9 s). A first attempt at the default number of cores stopped without
  a verdict after its power check: the machine's out-of-memory killer ended an 18.6 GB
  process of the run while DRC and LVS ran beside it.

.. list-table:: Worst slack by mode and corner, ns (sign-off, run r33)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.098
     - +2.065
     - +2.697
     - +0.114
     - +0.060
     - +0.003
   * - shift
     - +5.884
     - +6.694
     - +7.159
     - +0.253
     - +0.129
     - +0.038

The worst setup path runs from the mapper's SRAM read data to its host read register
(``u_map.u_sram.u_macro/A_DOUT[0]`` to ``u_map.host_rdata[0]``); the worst hold end is the
equivalence macro's address at the fast corner, from ``u_label.c_addr[7]``, met by 3 ps.

.. list-table:: Other figures (run r33)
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
     - clock-pin slew 100.0 ps at the typical corner against 150; port skew 0.110 ns
       (core_clk, slow) against 0.5
   * - ``make skew``
     - 0.387 ns slow, 0.161 ns fast over every core_clk register and SRAM clock pin; mean
       SRAM clock pin 0.085 and 0.052 ns ahead of the mean flop, the earliest 0.199 ns
       ahead at the slow corner; clock-pin slew 140 ps slow, 100 typical, 80 fast
   * - static IR drop at the virus's power (limit 1.6%, which is 2% at 1.25 times it)
     - VDD 1.083% (13.0 mV), VSS 0.694% (8.3 mV), at 347.3 mW
   * - power, ``make power`` (sign-off's engine, typical corner, final netlist)
     - sustained 278.78 mW, virus 348.99 mW, ratio 1.25; sign-off 347.3 mW over its
       virus window
   * - routing
     - 0 opens, 0 shorts, 0 router violations, 0 nets above Metal5; 0 antenna faults;
       global routing overflow 156 tracks on 154 gcell edges (stage 5_1, unchanged)
   * - DRC (590 rules, the kit's main deck)
     - 0 faults
   * - LVS
     - passes: 417,175 instances, 188,617 nets, 925 ports
   * - gate-level simulation
     - all twelve bench runs on the synthesized and the routed netlists from three seeds
       and all ones (24 of 24 items)
   * - equivalence
     - 359 outputs, 26,081 registers, 6,606 macro inputs proved equal to the synthesized
       netlist
   * - coverage, mutants
     - lines 98.5%, branches 97.9%; 27 of 30 and 17 of 20 mutants caught

Static IR was met in the first pass, so no grid change was made. The drop maps in
doc/images (``ir_vdd_final.png``, ``ir_vss_final.png``) are drawn from run r33's voltage
files by ``scripts/drop_map.py`` with a scale in mV; the pictures of the placed and routed
block come from ``make pictures`` on r33's build, and the timing excerpts in runs/timing
from ``scripts/timing_excerpts.py`` on r33's reports.

Still open: the starting utilization (60.75% against 62%), global routing overflow (156
tracks), both in signoff/pending; the clock structure row is gone, since nothing under it
fails any more.
