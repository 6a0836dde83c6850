Power of the virus and sustained runs, traced to sign-off
=========================================================

The full sign-off of r07 gave 330.8 mW over the virus window, while ``make power`` on the
same routed layout of commit a02862e gave 274.4 mW for the virus and 219.8 mW for the
sustained run. We traced the difference instance by instance, changed the power runs to the
method that sign-off uses, and added a count of the SRAM accesses at the macros' enables.
The figures below come from ``make power`` on branch power, on that layout's final DEF,
netlist and SPEF, at the typical corner (1.20 V, 25 C).

Cause
-----

Both methods simulate the routed netlist without cell delays and give every pin the toggle
density and duty of its net, so glitches are left out of both. The activity agrees: both
annotate all 692,640 signal pins, and a register of the camera interface
(``u_cam.spare[29]``) has 2.4967e8 toggles a second on its clock pin in our run against
2.4963e8 in sign-off's. The windows start at the same BIST start (412,924 ns). Sign-off's
window ends 160 ns later, since it ran the testbench of a later commit (19,564 against
19,544 cycles, 13,356 against 13,375 runs).

Split by kind, the difference sits in the registers alone:

.. list-table::
   :header-rows: 1

   * - virus, mW
     - own runs before
     - own runs now
     - sign-off (r07)
   * - registers (sequential)
     - 102.0
     - 162.2
     - 159.9
   * - clock tree and clock gates
     - 56.3
     - 56.3
     - 55.1
   * - other logic (combinational)
     - 56.1
     - 53.6
     - 56.0
   * - SRAM macros
     - 60.1
     - 59.9
     - 59.8
   * - total
     - 274.4
     - 332.1
     - 330.8

The block has one register cell, the scan flop ``sg13g2_sdfrbpq``. In the typical Liberty
its clock pin has seven internal_power groups with a ``when`` condition (on D, Q, SCE, SCD and
RESET_B) and one without. The router's power report, which the old runs used, takes the
unconditioned group alone. Sign-off's power engine adds the unconditioned group to every
conditioned one, each weighted by the probability of its condition. For ``u_cam.spare[29]``,
whose D and Q are each high half the time, the two conditions (D and Q high, D and Q low) hold
half the time, so sign-off counts 1.5 times the clock pin's energy: 3.97 uW against 2.64 uW
for the same activity and slew. Over 26,971 flops that is the 58 mW.

Neither figure is a measurement of the silicon. Sign-off's reading counts the clock pin's
energy about one and a half times on a quiet register and is the pessimistic one, which is
the safe side for the IR limit. We report by sign-off's method because the grid is judged
on its figure.

Things checked and found to matter little:

* Parasitics. Sign-off extracts its own SPEF with the kit's rules. Our virus activity on
  sign-off's own database and SPEF, with the same engine and SDC, gives 330.80 mW, so the
  flow's SPEF accounts for 1.3 mW of switching power (88.39 against 87.10 mW).
* Constraints. Sign-off's power step reads the ports' drivers and loads but no clocks. We
  read the functional SDC, whose case analysis holds ``scan_en`` and ``test_mode`` low.
  Without it the virus gives 328.8 mW, with it 332.1 mW.
* Macros. Sign-off's copies of the SRAM Liberty differ from the kit's in one or two timing
  arcs each and in no power table. The macros agree within 0.2 mW.
* The clock tree agrees within 1.2 mW, and the corner is the typical one in both.

Method
------

The two simulations and their windows are unchanged. The net activity is now given to
every pin as commands of the power script, and the power is reported by sign-off's engine
from the routed DEF, since that engine cannot read the router's database and its SAIF
reader had left a quarter of the pins without activity. A per-instance table is written
for the split by group. The router's name and the engine's are in the tools' README.

Results
-------

From ``build/power/power_runs.txt``::

    run              window ns  internal switching   leakage  total mW  ratio annotated
    sustained    430212-635460    207.72     70.27     0.046    278.04   1.00    100.0%
    virus        412924-569268    243.68     88.39     0.046    332.11   1.19    100.0%

The virus figure is 1.3 mW (0.4%) above sign-off's 330.8 mW. The ratio of virus to
sustained power falls from 1.25 to 1.19, because the added clock-pin power of the
registers is nearly the same in both runs.

Each instance belongs to the top-level instance that holds it. The cells that synthesis
and the router add at the top (about 126,000, 22 mW in sign-off's table) go to the clock
when they lead to a clock pin, and otherwise to the group that they drive. Lanes are the
sixteen pixel lanes and the lane feed, the labeler is the run builder, the run slice and
the labeler's logic, and the SRAM rows are the macros alone.

.. list-table::
   :header-rows: 1

   * - group, mW
     - sustained
     - virus
     - ratio
   * - clock tree and clock gates
     - 56.24
     - 56.27
     - 1.00
   * - lanes
     - 47.87
     - 45.52
     - 0.95
   * - labeler
     - 72.52
     - 81.01
     - 1.12
   * - moment store logic
     - 17.45
     - 21.41
     - 1.23
   * - SRAM line buffer (6)
     - 0.92
     - 17.31
     - 18.9
   * - SRAM dark and gain (5)
     - 27.28
     - 18.32
     - 0.67
   * - SRAM label moments (6)
     - 1.87
     - 22.93
     - 12.3
   * - SRAM label equivalence (1)
     - 0.04
     - 0.65
     - 15.6
   * - SRAM trajectory sums (4)
     - 0.10
     - 0.66
     - 6.4
   * - SRAM compensation (1)
     - 0.00
     - 0.09
     -
   * - pass-through bus
     - 12.88
     - 23.56
     - 1.83
   * - rest
     - 40.85
     - 44.37
     - 1.09
   * - total
     - 278.04
     - 332.11
     - 1.19

The virus loads the moment SRAMs twelve times as hard as the sustained run, the line
buffer nineteen times, the moment logic 23% and the labeler 12% more, and the
pass-through bus 83% more. It does not load the lanes more: they take 0.84 camera beats a
cycle in the virus against 0.96 in the sustained run, so the lanes and the dark and gain
SRAMs draw less.

SRAM accesses
-------------

A counter bound into every SRAM macro of the simulated netlist counts, at each rising edge
of the macro's clock, a port that is enabled for a read or a write, in functional or BIST
mode. The rate is the accesses over macros times core cycles in the window. "Any" counts a
macro once in a cycle in which a port is used, and "ports" adds both ports of a two-port
macro. The specification's aim is every SRAM accessed in every cycle (1.0 under "any").

.. list-table::
   :header-rows: 1

   * - group
     - sustained, any
     - virus, any
     - virus, ports
     - testbench's estimate from the stimulus
   * - line buffer
     - 0.356
     - 0.810
     - 1.367
     - 1.68
   * - dark and gain
     - 0.958
     - 0.838
     - 0.838
     - 0.84
   * - label moments
     - 0.392
     - 0.811
     - 1.368
     - 1.49
   * - label equivalence
     - 0.259
     - 0.656
     - 0.684
     - 0.75
   * - trajectory sums
     - 0.110
     - 0.262
     - 0.262
     - 0.29
   * - compensation
     - 0.000
     - 0.262
     - 0.262
     - 0.29

The virus window has 19,542 core cycles and the sustained window 25,655. No group is
accessed in every cycle, for these reasons:

* Dark and gain are read once a camera beat. On rows of about 104 runs the block holds the
  camera back, so the virus takes 0.84 beats a cycle.
* The line buffer and the moment SRAMs are read and written once a run, not once a beat
  (13,337 reads and 13,375 writes in each line buffer macro, 13,358 and 13,375 in each
  moment macro). A row of the virus has about 104 runs in about 153 cycles. The testbench's
  own estimate counted a beat for the line buffer and merge and closure slots for the
  moments, and overstates both.
* The label equivalence SRAM is read once a run and written once a new label (12,181 reads
  and 1,194 writes).
* The trajectory and compensation SRAMs are not used while frames stream in. The virus
  runs their March C- BIST instead, which ends after its 10 x 512 = 5,120 accesses a macro,
  about a quarter of the window. A virus that held these five macros busy throughout would
  have to restart the BIST, and the testbench does not.

Not done
--------

Sign-off's power check was not rerun, and its 330.8 mW stays the figure of r07 on the
testbench of its own commit. The split into groups rests on the top-level instance names,
and the cells that synthesis and the router add at the top are placed by what they drive,
which is an estimate. Glitch power is left out by both methods. The virus does not meet the
specification's aim of every SRAM accessed in every cycle, and it does not load the lanes
more than the sustained run. The access counts come from the power runs on the netlist,
because the testbench that sign-off runs must not reach inside the design.
``make power-selftest`` was run on this result and refuses an empty activity file, activity
on the ports alone, the two runs swapped and a group lost from the split.

Final layout
------------

``make power`` in the clean-checkout run of ``make signoff`` at commit 8d65e61 (run r16,
the same routed layout as the full sign-off of run r15), typical corner::

    run              window ns  internal switching   leakage  total mW  ratio annotated
    sustained    430492-635740    209.03     68.15     0.046    277.23   1.00    100.0%
    virus        413740-570088    244.94     86.33     0.046    331.31   1.20    100.0%

Sign-off gives 328.8 mW over its own virus window on the same layout, 0.8% below our
331.3 mW. By group the virus again loads the moment SRAMs (22.9 against 1.9 mW), the
line buffer SRAMs (17.3 against 0.9 mW) and the pass-through bus (23.5 against 12.8 mW)
far harder than the sustained run, while the lanes draw about the same (43.9 against
46.1 mW). The SRAM access rates counted at the macros' enables over the virus window
are 0.81 for the line buffers and the moment store (1.37 with both ports counted), 0.84
for dark and gain, 0.66 for the equivalence memory and 0.26 for the trajectory and
compensation memories, against the specification's aim of every SRAM accessed in every
cycle; the reasons why each group falls short stand above.
