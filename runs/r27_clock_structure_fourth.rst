Clock structure, fourth run: the tree-stage repair goes on past the core reset
==============================================================================

This run keeps the third designed trunk of run record r24 as it was (``flow/cavern_dwa/cts.tcl``
and ``flow/lib/clock_trunk.tcl`` of commit e6e0c96, so the tree stage was not run again). Only
the setup repair after the tree changed (commits 4a0e518 and 4a76e21 on the branch
``clock-trunk``), and the run went from that stage to GDS. It meets setup and hold at both corners
where r24 missed setup by 1.13 ns.

Why the routed repair stalled in r24
------------------------------------

The routed repair times each round on extracted wires and keeps it only if it gains more than it
loses. It compares the worst setup slack, the total negative slack, the worst hold slack and the
number of pins at or over their slew and load limits. After routing a round it also counts the
router's violations, antenna faults and open connections, and puts back the cells next to any new
violation. Global-route overflow is not compared. On this die every round starts in the mode for
crowded wires, in which the repair changes few cells near each path.

In r24 the first round took the worst slack from -4.675 to -1.127 ns and was kept. The repair in
memory then never took ``u_label.d_pick[5]`` past about -0.95 ns, because on these paths sizing
alone is not enough. Round 2 reached -0.821 ns but doubled the total (-75.8 to -141.8 ns) and was
undone. In rounds 3 and 6 most of the new cells could not be routed and went back, and rounds 7 to
10, which worked on the limits, lost checks that had been met. The release's repair started from
about the same worst slack (-4.451 ns), but its paths were only slightly short, and sizing closed
them in three kept rounds (-0.160, -0.039 and +0.115 ns).

The worst path shows where the difference comes from. Both layouts start from the same
placement, and the clock costs r24 0.14 ns net on this path. The data path from
``u_label.c_state[2]`` to ``u_label.d_pick[5]`` takes 8.38 ns in r24 and 6.61 ns in the release,
which meets it by 0.266 ns. In r24 the path has weak cells on long wires, for example
``rebuffer243933`` (``sg13g2_inv_1``, 341 um of wire, 0.50 ns), ``_241759_`` (``sg13g2_xor2_1``,
299 um, 0.83 ns) and ``_270029_`` (``sg13g2_o21ai_1``, 464 um, 0.86 ns). In the release the same
``_270029_`` drives a ``sg13g2_buf_2`` 2.5 um away. These cells come from the setup repair after the
tree, which ran on estimated wires and could still rebuild the path.

At that stage the release met setup, with the labeler's paths 0.18 ns ahead, but r24 left them up
to 0.66 ns short. Both repairs started from nearly the same place (``d_pick[5]`` at -1.59 and
-1.58 ns after the slew and load repair) and ran into the same worst end. That end is the core
reset's recovery path from ``u_rst_core.stable`` into ``u_traj.result[3]``. It runs through the
reset tree, whose nets are kept from repair, so the rounds of both repairs stopped on it at
-0.80 ns. The repair closes the rest only when its worst end misses by less than 4 % of the period
(0.32 ns). In the release the repair happened to move the reset tree's root buffer 260 um west
and rebuild the chain in front of it with larger buffers, so at the end of its rounds the worst
end missed the margin by only 0.42 % of the period, and the near-miss step closed everything. In r24 the same pass left the recovery path at -0.910 ns, and
the repair stopped there. Its own summary counted 3,375 ends that missed, many of them within
reach, and said that a miss over 4 % of the period is not closed further. The router's lines are
kept in ``tools/log_excerpts/r27_tree_repair.log``.

So the release's close at this stage rests on the outcome of one sizing pass, which a small
change anywhere in the layout can tip either way. The recovery path itself is not a real problem.
On estimated wires it swings from run to run (+0.24 ns at global route in r24, -1.09 ns here and
-1.33 ns in the release), and on the routed wires it meets by 0.86 ns here.

The change
----------

The setup repair after the tree now runs from a hook of the router's own
(``tools/tree_repair.tcl``, through ``PNR_TREE_REPAIR``). The hook sets the option that has the
repair go on to the ends within reach when the worst end stays missed, and clears it after the
call. The setting is stored in the database, so without the clearing the repairs of the later
stages would run with it too. Without the hook the stage runs the plain repair as before.

The release layout does not change. Its repair never leaves the clock missed, and the release's
tree stage, run with the hook on two threads, wrote a database and DEF byte for byte equal to the release's own
(``4_2_cts_repair.odb`` sha256 f4cee392..., ``.def`` fe2a81a1...). Every later stage reads only that
database and scripts that did not change. With the setting left in place, the same run wrote the
same DEF but a different database.

Results
-------

At the tree stage the repair now closes every end, the recovery paths included. The work on the
ends within reach took the 3,371 ends that missed to none and the total from -498.2 ns to 0, for
0.54 % less cell area.

At global route setup is 0.54 ns better than the release's in worst slack and 8 % worse in total,
and overflow is below the release's. We therefore routed to the end. The routed repair kept both of
its rounds (-0.300 and then +0.058 ns) and undid none.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - r24
     - r27
   * - setup at the tree stage, slow (flow, estimated wires)
     - met
     - -0.91 ns (core reset recovery), labeler -0.66 ns
     - met, worst +0.12 ns
   * - setup at global route, slow, worst / total
     - -3.64 / -412.7 ns
     - -3.80 / -356.3 ns
     - -3.10 / -445.9 ns
   * - hold at global route, worst / total
     - -0.24 / -10.2 ns
     - -0.29 / -14.1 ns
     - -0.12 / -1.1 ns
   * - global routing overflow
     - 297 tracks on 282 edges
     - 391 tracks on 371 edges
     - 255 tracks on 247 edges
   * - routed repair: start, rounds kept and undone
     - -4.451 ns, 3 kept
     - -4.675 ns, 1 kept, 12 undone
     - -3.987 ns, 2 kept
   * - labeler, ``c_state[2]`` to ``d_pick[5]``, slow, routed
     - +0.266 ns
     - -1.129 ns
     - +0.303 ns
   * - setup, slow / fast, after the ECO (``make check-route``)
     - +0.12 ns / not read
     - -1.129 ns (fails) / not read
     - +0.059 / +2.586 ns
   * - hold, slow / fast, after the ECO (``make check-route``)
     - fast +0.03 ns
     - +0.173 / +0.011 ns
     - +0.151 / +0.013 ns
   * - skew, slow / fast, routed (``make skew``)
     - 0.589 / 0.381 ns
     - 0.411 / 0.241 ns
     - 0.390 / 0.191 ns
   * - skew among the flops, slow / fast
     - 0.554 / 0.381 ns
     - 0.279 / 0.196 ns
     - 0.284 / 0.149 ns
   * - mean SRAM clock against mean flop, slow / fast
     - -0.045 / -0.020 ns
     - -0.117 / -0.061 ns
     - -0.109 / -0.056 ns
   * - earliest and latest SRAM against mean flop, slow
     - -0.194 and +0.133 ns
     - -0.206 and -0.052 ns
     - -0.188 and -0.019 ns
   * - worst clock-pin slew, slow / fast / typical
     - 600 / 410 / 490 ps
     - 210 / 80 / 130 ps
     - 190 / 80 / 110 ps
   * - tree cells, core_clk
     - 4,345
     - 4,680
     - 4,680
   * - hold cells
     - 1,369
     - 1,105
     - 1,086
   * - router DRC violations, antenna violations after the ECO
     - 0, 0
     - 0, 0
     - 0, 0

The release column is that of r24, from the release layout rebuilt from 916f8bd's scripts. The r27
figures come from the branch at commit 4a76e21. ``make check-route`` passes every check, and scan
shift mode meets setup and hold at both corners (hold +0.070 ns at the fast corner):

.. code-block:: text

   PASS  slack/setup/func/slow  worst 0.059 ns at u_map.host_rdata[22]$_DFFE_PP0P_/D
   PASS  slack/hold/func/slow   worst 0.151 ns at u_moment.g_mem[2].u_mem.u_macro/B_DIN[11]
   PASS  slack/setup/func/fast  worst 2.586 ns at scan_out[11]
   PASS  slack/hold/func/fast   worst 0.013 ns at u_moment.g_mem[3].u_mem.u_macro/B_DIN[8]
   ROUTE CHECK PASS (0 pending)

``make skew`` gives:

.. code-block:: text

   PASS  skew/slow            0.390 ns over every core_clk register and SRAM clock pin (limit 0.600)
   PASS  sram_offset/slow     -0.109 ns, mean SRAM clock pin against mean flop (limit 0.200 either way)
   PASS  skew/fast            0.191 ns over every core_clk register and SRAM clock pin (limit 0.600)
   PASS  sram_offset/fast     -0.056 ns, mean SRAM clock pin against mean flop (limit 0.200 either way)
   CLOCK SKEW PASS

The earliest SRAM is now within the 0.2 ns that the plan allows, but only by 12 ps, and the delay
cells are still set on estimated wires, so another route can move it past.

Sign-off, in part
-----------------

We ran sign-off's slack, electrical and clock checks on the final DEF (``signoff run --only
slack,electrical`` and ``--only clocks``), and all three pass. Sign-off reads the skew as 0.281 ns
(0.555 ns in the release, r22), the worst clock-pin slew at the typical corner as 112 ps (127 ps)
and the skew of the port registers as 0.083 ns. Setup is met by 0.064 ns at the slow corner (release 0.129 ns
in r22) and 2.638 ns at the fast one. Hold is met by 8.9 ps at the fast corner, into
``u_moment.g_mem[3]``, against 16 ps in the release. That is positive but thinner than the
release's, and a later change near the moment memories can take it below zero. Scan shift mode
meets setup and hold at every corner (hold 0.071 ns at the fast corner).

What was not run
----------------

The rest of sign-off was not run. The leaf slew at the slow corner (190 ps) still misses the
150 ps aim of the tree. The tree-stage repair rebuilt 335 cones of logic, against 23 before, and
``make equiv`` still proves the routed netlist equal to the RTL (146 s on two threads).
``make check-floorplan``, the gate-level simulations, power and IR drop were not run. The release
itself was not routed again. That it does not move rests on the identical database of its tree
stage.
