Clock structure from the floorplan, third attempt: gates at their loads, SRAMs on feeds
=======================================================================================

The trunk is the one of the second attempt (run record r20). It climbs the spine from the south pin in three
stages to a hub between bands K and T, and each band has a ``sg13g2_buf_16`` tap on the spine
at the same depth from the pin. The tree builder works only below the four taps and on
``fab_clk``. What is new is the part behind the clock gates:

* Each clock gate drives its registers through one buffer at their centre (``sg13g2_buf_4``,
  or ``sg13g2_buf_8`` where the registers span more than 200 um) and gets no tree of its own.
  The builder counts the time behind a gate when it balances the gate against the registers,
  so the gate's clock pin is pulled early by that amount.
* Each SRAM gate is moved to 25 um off its macro's pin edge and drives the clock pins through
  one ``sg13g2_buf_8``. It hangs on a chain of ``sg13g2_buf_16`` of its own (at most 350 um
  apart) that starts on the spine beside its band's tap, runs along the band's centre line and
  then turns to the gate. The band is the one nearest the macro's clock pins.
* After the band trees are built and balanced, ``sg13g2_buf_2`` delay cells go in front of each
  SRAM gate until its macro is within 60 ps of 0.1 ns ahead of the mean register arrival of its
  own band.

The scripts are ``flow/cavern_dwa/cts.tcl`` and ``flow/lib/clock_trunk.tcl`` on the branch
``clock-trunk``, commit e6e0c96. The layout runs from the release placement (the layout
scripts of 916f8bd), so only the clock stage and the stages after it differ from the release.

Changes before and during the runs
----------------------------------

The scripts as first written were complete (every proc that they call is defined), with one
fault. A feed chain's head stood up to 350 um out along the band's centre line instead of on
the spine, so the pad of each band would have driven a star of wires out to all of its heads.
The head is now placed on the spine beside the tap. The Makefile's stamp of the clock stage also
did not list the trunk library, so an edit there alone would not have rerun the stage. It now
lists ``flow/lib/clock_trunk.tcl`` and ``flow/lib/scan.tcl``.

Two rounds were needed on the gated branches. Only two gates (``clockgate$_46`` and
``clockgate$_47``) have registers on both sides of a macro row. They clock the skid registers of
the record output, which the placer left in the halos above and below ``u_moment.g_mem[0]``
(y 544 to 764 um). In the first run one buffer between the two groups drove 170 ps of slew into
``u_rec.skid_data[8]`` and ``[9]`` at the typical corner, and at global route hold into
``u_rec.skid_data[7]`` missed by 0.42 ns. We then gave each band's group its own buffer. The gate
itself then drove the wire around the macro, and at global route the far group's clock came at
3.51 ns against a band mean near 2.4 ns (hold -0.63 ns). In the third run a ``sg13g2_buf_8``
beside the gate drives both group buffers. After that the registers behind gates no longer
stood out (five of the 200 latest at the slow corner, routed), and this third run is the one
that was taken to the end.

Results
-------

At the tree stage, on estimated wires, the structure does what it was built for. The skew is
0.260 ns at the slow corner and 0.221 ns at the fast one, 0.141 ns among the registers. The
band means after balance are L 2.468, K 2.410, T 2.449 and M 2.466 ns (four balance buffers in
front of the taps of T and M). The feeds brought the macros 0.32 to 0.73 ns ahead of their aims,
and 126 delay cells then set every SRAM 0.04 to 0.15 ns ahead of its band's mean.

Routed, the clock is better than the release's in skew, band spread, slew and hold cells. The
skew over registers and SRAMs is 0.411 ns at the slow corner (0.589 in the release), the
registers alone lie 0.279 ns apart (0.554), and hold repair needed 1,105 cells (1,369). The
worst clock-pin slew is 130 ps at the typical corner, 210 ps at the slow one and 80 ps at the
fast one. The price is latency. The mean register arrival at the slow corner rose from 2.006 ns
to 2.367 ns, because the trunk reaches the taps after seven ``sg13g2_buf_16`` stages
(1.08 ns), and the builder adds eight levels below each tap. The SRAMs came out further ahead
than planned: 0.04 to 0.22 ns ahead of their band's mean at the slow corner, the label line
buffers most (``u_label.g_lb[2]`` 0.22 ns). The feed chains are faster on extracted wires than
on the estimates that the delay cells were set by.

Setup is not met. After the routed repair the worst slack at the slow corner is -1.129 ns at
``u_label.d_pick[5]``, from ``u_label.c_state[2]``. Nine of the ten worst paths run from that
register into the labeler's ``d_pick`` and ``d_root``, and the tenth from ``u_runs.read_ptr[5]``
to ``u_runs.out_run[14]`` (-0.72 ns). The routed repair started from nearly the release's point
(-4.675 ns and -519 ns total, against -4.451 and -490), kept its first round at -1.127 ns and
undid the twelve rounds after it. The release's repair closed in three rounds. On the worst path
the clock costs 0.14 ns: the launch register sits on a late leaf of band K (2.55 ns), the
capture register on an early one (2.28 ns), and 0.13 ns of that comes back as common path. The
rest is the data path, about 8 ns across 1,100 um of the labeler, with weak cells on long
nets that the repair left (an ``sg13g2_xor2_1`` of 0.83 ns and an ``sg13g2_o21ai_1`` of
0.86 ns). We did not find what makes the repair stall here and not in the release.
Run record r27 traces it to the setup repair after the tree and mends it there.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - third structure (r24)
   * - skew, slow / fast, routed (``make skew``)
     - 0.589 / 0.381 ns
     - 0.411 / 0.241 ns
   * - skew among the registers, slow / fast, routed
     - 0.554 / 0.381 ns
     - 0.279 / 0.196 ns
   * - mean SRAM clock against mean register, slow / fast, routed
     - -0.045 / -0.020 ns
     - -0.117 / -0.061 ns
   * - earliest and latest SRAM against mean register, slow, routed
     - -0.194 and +0.133 ns
     - -0.206 and -0.052 ns
   * - SRAM against its band's mean register, slow
     - not reported
     - -0.15 to -0.04 ns at the tree stage, -0.22 to -0.04 ns routed
   * - band means, slow, routed (L, K, T, M)
     - 2.036, 2.014, 2.016, 1.970 ns
     - 2.351, 2.370, 2.385, 2.365 ns
   * - spread within each band, slow, routed (L, K, T, M)
     - 0.402, 0.500, 0.513, 0.357 ns
     - 0.145, 0.189, 0.254, 0.099 ns
   * - worst clock-pin slew, slow / fast / typical, routed
     - 600 / 410 / 490 ps, at the clock pin of ``clockgate$_11``
     - 210 / 80 / 130 ps, at ``u_runs.entries[28][41]`` (fast: ``[15][42]``)
   * - sign-off skew and clock slew
     - 0.555 ns, 127 ps (r22)
     - not run
   * - tree cells, core_clk (buffers and inverters)
     - 4,345
     - 4,680, of them 126 SRAM delay cells, 93 feed buffers and 119 gate buffers
   * - hold cells
     - 1,369
     - 1,105
   * - global routing overflow
     - 297 tracks on 282 edges
     - 391 tracks on 371 edges
   * - setup / hold at the tree stage (flow, estimated wires)
     - met / met
     - -0.91 ns (recovery from the core reset into ``u_traj``) / met
   * - setup, slow, after the ECO (flow extraction)
     - +0.12 ns (sign-off +0.129 in r22)
     - -1.129 ns (fails)
   * - hold, slow / fast, after the ECO (flow extraction)
     - fast +0.03 ns (sign-off +0.016 in r22)
     - +0.173 / +0.011 ns
   * - router DRC violations after the ECO
     - 0
     - 0

The release column comes from r22 where it names r22, and otherwise from the release layout
rebuilt from 916f8bd's scripts, measured with the branch's ``make skew`` (its skew, tree and
hold figures equal r22's). ``make check-route`` on this run passes every check but
``slack/setup/func/slow``. Scan shift mode meets setup and hold at both corners (hold
+0.055 ns fast).

The recovery miss at the tree stage is on the core reset's tree, whose upper levels drive
0.7 to 1.3 pF, and it moves from run to run on estimated wires. In the run before the last
change of the gated branches the same stage met setup, and at global route this run's recovery
slack (+0.24 ns) was better than the release's (-1.33 ns). We took it as noise of the estimates,
not of the clock.

Verdict and what was not run
----------------------------

The structure is not kept. It meets its own aims for skew, band balance and hold, but the
routed setup is 1.13 ns short where the release meets it, so the release keeps the stock tree.
The macros also come out up to 0.22 ns early, past the 0.2 ns that the plan allows for the
scheduled SRAM offset. Each delay cell is set on estimated wires, so a next attempt would set
them on extracted routes, or start the feeds further down the band tree. A shorter trunk would
give back some of the 0.36 ns of added latency.

The leaf slew misses the 150 ps aim at the slow corner (210 ps). Sign-off was not run on this
layout, not even in part, so its skew, slew and slack figures are missing. ``make
check-floorplan``, the gate-level simulations, the equivalence proof, power and IR drop were
not run. Only the third run was routed. The first two stopped at global route.
