Full sign-off of the final layout
=================================

``signoff run signoff/cavern_dwa.toml --record -j 8`` on the layout that ``make`` built
at commit f5ac94d (the RTL of the freeze at 6970d52, the reset tree ECO), in the working
checkout. The run took 51 minutes and ended::

    SIGNOFF OPEN cavern_dwa (not signed off): 28 passed; open: goals; not applicable:
    frozen, rebuilt, levels, faults, record

The only item that is not met is the throughput goal, which stands in signoff/pending:
``bench_row_cycles`` is 133.7 against at most 128. Every other check passed, DRC, LVS,
IR, power, gate-level simulation of the bench on the synthesized and the routed
netlists, equivalence and the rtl check among them. ``record`` wrote the run's figures
to runs/signoff.csv and so compared nothing.

Against the first full sign-off
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - r07 (a02862e)
     - this run
   * - slack, worst setup func slow
     - FAIL, -0.299 ns, 59 endpoints
     - PASS, +0.049 ns (``u_map.u_sram`` read data to ``u_map.host_rdata[20]``)
   * - slack, worst hold
     - +0.086 ns
     - PASS, +0.027 ns (func fast, into a trajectory SRAM's data pin)
   * - electrical
     - FAIL, 3 slew and 10 load pins
     - PASS, worst slow slew 2.313 ns against 2.507
   * - clocks
     - FAIL, clock slew 164 ps at 5 pins
     - PASS, worst clock slew 147 ps against 150; skew 0.579 ns
   * - ir
     - FAIL, VDD 2.03% (24.4 mV)
     - PASS, VDD 1.25% (15.0 mV), VSS 0.75% (9.0 mV), limit 1.6%
   * - antenna
     - FAIL, one net at 202.5
     - PASS
   * - power
     - 330.8 mW over the virus window
     - 328.8 mW over the virus window (typical corner)
   * - drc, lvs, routing
     - PASS
     - PASS, 0 router violations
   * - goals
     - bench_row_cycles 133.3
     - OPEN, 133.7

Slack by mode and corner, in ns (setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - +0.049 / +0.156
     - +1.549 / +0.128
     - +2.296 / +0.027
   * - shift
     - +5.300 / +0.314
     - +6.407 / +0.180
     - +7.020 / +0.077

The worst VDD drop sits at the west edge of band T, among the pass-through bus's input
buffers, as on earlier layouts; the maps are ``doc/images/ir_vdd_final.png`` and
``doc/images/ir_vss_final.png``, drawn by ``scripts/drop_map.py`` from the run's voltage
files. The timing excerpts in runs/timing/ were cut from this run by
``scripts/timing_excerpts.py``.

Notes of the run
----------------

* The rtl check leaves 275 of 88,110 compare points to 20,000 random cycles.
* Equivalence and rtl compare with ``scan_en`` at 0 and leave the scan outputs out.
* DRC ran the kit's main rules only (``extra_rules = false`` above 10,000 cells), with
  the SRAMs as black boxes, and did not check density.
* The mutant check passed with four survivors, the same as in the run record "Surviving
  mutants".
* Power takes its activity from a run without cell delays, so glitch power is left out.
