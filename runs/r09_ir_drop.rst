Static IR drop at virus load
============================

The block's supply grid has Metal1 rails along the rows, TopMetal1 straps north-south and
TopMetal2 straps east-west. Each rail enters at six 6 x 10 um TopMetal1 taps, three on the
north edge and three on the south (VDD at x = 620, 1,900 and 3,180 um, VSS 40 um east of
each). The specification's limit is 2% at 1.25 times the virus power, so sign-off judges
1.6% (19.2 mV) at the virus window's own power.

Before
------

The first full sign-off (run r07, commit a02862e) failed the IR check on VDD::

    fail drop/VDD: 2.0318 % (at most 1.6), 24.4 mV at input152569 (11.49, 846.552)

VDD averaged 19.8 mV and VSS reached 18.7 mV (1.56%), so VSS was within the limit by
only 0.5 mV. The grid was thin in two ways.

The top straps were far narrower than the plan (Power plan) assumed. Each rail had
TopMetal1 straps 6 um wide every 80 um and TopMetal2 straps 6 um wide every 75.6 um, 7.5%
and 8% of the layer, where the plan sized the mesh for 16 um every 80 um. Nearly all of
the current of a tap spreads through these two layers, and the drop builds up close to
the taps. In sign-off's voltage file the pins within 16 um of a tap already sit 8 to
9 mV down, those 128 to 256 um away 16 mV, and the farthest, about 1 mm from a tap, 21.5 mV
on average. TopMetal1 also covered only 15% of the die, against the kit's minimum global
density of 25% (TM1.c).

On top of that, the worst point lies at the west end of band T, where the pass-through
bus's input buffers and its first stage stand along the edge. The cells within 50 um
of the edge between y = 805 and 945 um draw 3.9 mW, about 700 mW/mm2 against the
block's mean of 36 mW/mm2. The nearest tap is at (620, 0) um, 1,040 um away. The VSS
strap of the westmost pair lies over these cells (x = 17 to 23 um), but the VDD strap is
at x = 57 to 63 um, so the VDD rails carry the buffers' current about 45 um along 0.44 um
of Metal1. The rails join each TopMetal1 strap by a stack of 14 cuts on Via1 to Via4 and
6 on TopVia1 (about 6 ohm). The Metal5 straps over the rows (1 um wide every 37.8 um for
each rail) lie between the rails and joined only the TopMetal1 straps to each other.
Leaving them out moved the estimated drop by less than 0.3 mV.

Estimate
--------

``make ir-estimate`` strips the grid from a routed database, reruns the grid stage on it
and loads every instance with its power from sign-off's power table, with the sheet and
via resistances of the technology LEF and the rails fed at their block pins. It runs in
about a minute. On the layout of a02862e it reads 28.6 mV on VDD and 19.4 mV on VSS
against sign-off's 24.4 and 18.7 mV. The average drop agrees within 1 mV, and the
estimate is 2 to 4 mV high at the west-edge hot spot. The figures marked "estimate" below
come from it, and only sign-off's figures count.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - grid (per rail)
     - VDD (mV)
     - VSS (mV)
     - run
   * - TopMetal1 6 um every 80 um, TopMetal2 6 um every 75.6 um, Metal5 over the rows
     - 24.4
     - 18.7
     - sign-off, layout of a02862e (r07)
   * - the same
     - 28.6
     - 19.4
     - estimate, layout of a02862e
   * - TopMetal2 widened to 16 um, TopMetal1 kept
     - 25.3
     - 15.2
     - estimate, layout of a02862e
   * - TopMetal2 widened to 30 um, TopMetal1 kept
     - 23.1
     - 12.8
     - estimate, layout of a02862e
   * - TopMetal1 16 um, TopMetal2 16 um, rail stacks cut to one cut a layer
     - 28.2
     - 18.0
     - estimate, layout of a02862e
   * - pass 1 (2f1474f): TopMetal1 12 um, TopMetal2 24 um, no Metal5 over the rows, rail
       stacks as wide as the strap
     - 14.9
     - 8.0
     - estimate, layout of a02862e
   * - pass 2 (fdc4f68): as pass 1, rail stacks kept at 14 cuts
     - 16.1
     - 8.4
     - estimate, layout of a02862e
   * - pass 2, placed and routed again
     - 13.4
     - 8.5
     - estimate, own layout and power table
   * - pass 2, placed and routed again
     - 11.2 (0.93%)
     - 8.4 (0.70%)
     - sign-off ``--only power,ir``, 327.8 mW

Pass 1 went through the flow as far as global routing. With rail stacks as wide as the
12 um straps, the pads on Metal2 and Metal4 took 17 to 18% of those layers' tracks,
and global routing ended with 35,918 tracks of overflow against 20,960 before. The run
was stopped there. Pass 2 keeps the stacks at the 14 cuts and about 6 um pads of the old
grid, so Metal2 and Metal4 have their old resources (1,049,744 and 1,600,630), and Metal5
gains 6% (2,305,357 against 2,174,435) without the straps over the rows.

Fix
---

TopMetal1 straps are 12 um wide and TopMetal2 straps 24 um, at the old pitches, so the
layers are 30% and 64% covered (the kit allows 25% to 70%). The rails' via stacks keep 14
cuts, the Metal5 straps over the rows are gone, and the taps keep their 6 um width and
place. The SRAM grid is unchanged. The worst VDD point is still at the west edge of band
T (12.0, 899.6 um), but the whole map is now lower. The two maps below are drawn by
``scripts/drop_map.py`` from the ``ir/VDD.voltage.csv`` of sign-off's runs on the layouts of
a02862e (r07) and fdc4f68, 10 um a pixel, blue 0 to red 25 mV, grey where no cell pin lies.

.. image:: ../doc/images/ir_vdd_before.png
   :alt: VDD drop at virus load before, commit a02862e: orange over most of the block, 24.4 mV worst

.. image:: ../doc/images/ir_vdd_after.png
   :alt: VDD drop at virus load after: cyan to green, 11.2 mV worst

Sign-off
--------

``signoff run signoff/cavern_dwa.toml --only power,ir`` on the routed layout of fdc4f68 gives
327.8 mW over the virus window and, once the VDD row was taken off the pending list,
passes the IR check::

    PASS  power        4 of 4 items passed, 583 s
    PASS  ir           2 of 2 items passed, 1131 s
    SIGNOFF PARTIAL cavern_dwa (not signed off): 2 passed; not run: ...

VDD drops 11.2 mV (0.93%) and VSS 8.4 mV (0.70%) against 19.2 mV, which leaves 42% of
the limit on VDD. The run before, with the pending row still in, read the same voltages
and failed only on that row.

Effects on the layout
---------------------

The flow from the grid stage ran again at four threads in 17 minutes. The routed layout
of fdc4f68 compares with that of a02862e as follows (``make check-route`` and ``make
skew``, the flow's nominal RC):

.. list-table::
   :header-rows: 1

   * - figure
     - a02862e
     - fdc4f68
   * - global routing overflow (tracks)
     - 20,960
     - 10,339
   * - router violations
     - 0
     - 0
   * - func setup, slow / fast (ns)
     - +0.220 / +2.093
     - +0.299 / +2.117
   * - func hold, slow / fast (ns)
     - +0.191 / +0.121
     - +0.222 / +0.120
   * - shift setup / hold, slow (ns)
     - +5.736 / +0.231
     - +5.894 / +0.307
   * - core_clk skew, slow / fast (ns)
     - 0.614 / 0.389
     - 0.687 / 0.559
   * - clock tree buffers and inverters (core_clk, fab_clk)
     - 4,339, 25
     - 4,209, 22
   * - hold cells
     - 1,534
     - 2,561

The routed gate passes. The placement moved with the grid, and the tree built on it
misses the skew limit by 87 ps at the slow corner, 73 ps more than before. The tree is
built afresh on the new placement, and we have not traced the change to the grid. The clock slew, the other sign-off timing checks and the antenna check were
not run on this layout.

Not done
--------

The pass-through's first stage and the clock buffers were not spread. The hot spot at
the west edge of band T still stands 2 to 3 mV above its surroundings, and a VDD strap
nearer that edge, or the input buffers spread along it, would take it down. Only the
power and IR checks of sign-off ran on this layout. Slack, electrical, clocks, antenna,
DRC and LVS were not rerun. The kit's density deck was started on the GDS but stopped at
its 20 minute time-out while still on Metal5, so the TopMetal densities (30% and about 62%
of the die by the strap sizes) have not been checked by it.

Final layout
------------

The full sign-off of the final layout (run r15, layout of commit f5ac94d, same grid) gives
328.8 mW over the virus window and::

    pass drop/VDD: 1.252 % (at most 1.6), 15 mV at input175589 (11.111, 869.122)
    pass drop/VSS: 0.75042 % (at most 1.6), 9.01 mV at input175473 (32.605, 918.327)

Both worst points are again at the west edge of band T, among the pass-through bus's
input buffers. VDD drops 3.8 mV more than on the layout of fdc4f68, on the same grid and
at about the same power; the placement of those buffers differs between the two layouts,
and we did not trace the difference further. The limit keeps 22% of its margin on VDD.
The maps of both rails at virus load, drawn as above from this run's voltage files:

.. image:: ../doc/images/ir_vdd_final.png
   :alt: VDD drop at virus load on the final layout: cyan to green, 15.0 mV worst at the west edge of band T

.. image:: ../doc/images/ir_vss_final.png
   :alt: VSS rise at virus load on the final layout: cyan to green, 9.0 mV worst
