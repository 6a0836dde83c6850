Flow against sign-off: extraction per corner
============================================

The first full sign-off (r07) read the routed block of a02862e 0.52 ns worse at the slow
corner than the flow did: the flow's routed repair ended at +0.220 ns, sign-off found
-0.299 ns and 59 failing endpoints, and it also found 3 slew and 10 load pins over their
limits that the flow never saw.

Cause
-----

We read the same database with the flow's timer and the two parasitics files. With
sign-off's SPEF the flow's timer gives -0.306 ns at ``u_bridge.core_rdata[18]``, 7 ps
from sign-off, so the timers agree and the difference is in the wires. Both extractions
use the same rules and cut resistances, and each net's total capacitance agrees within a
few percent (0.213 pF against 0.212 pF on ``u_bridge.host_addr[3]``). The SPEF header
tells the rest::

    sign-off slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    sign-off typ_1p20V_25C.spef     *C_UNIT 1 PF
    sign-off fast_1p32V_m40C.spef   *C_UNIT 0.88 PF
    flow 6_final.spef               *C_UNIT 1 PF

Sign-off extracts the nominal model once and scales every capacitance by 1.12 at the
slow corner and 0.88 at the fast one. The flow repaired on the nominal capacitance, so
at the slow corner it saw 12% less load than sign-off on every net.

Fix
---

``flow/lib/extraction.tcl`` writes a run-time copy of the rules with the coupling and
fringe columns scaled by the corner's factor (``rc_cap_scale`` in the settings) and
extracts each corner with its own copy. The routed stage reports, the final SPEF files
(``6_final_slow.spef``, ``6_final_fast.spef``, and ``6_final.spef`` at typical for
power), the routed gate, the skew report and the hand-off views read these. The routed
repair extracts one model for both corners, so it takes the slow corner's, where setup,
slew and load bind.

Flow against sign-off
---------------------

The same database (layout of a02862e), the mode's sign-off constraints, worst slack in ns.
"flow, nominal" is the old reading, "flow, per corner" the new one.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - sign-off (r07)
     - flow, nominal
     - flow, per corner
   * - func, slow
     - setup
     - -0.299
     - +0.220
     - -0.362
   * - func, slow
     - hold
     - +0.191
     - +0.191
     - +0.202
   * - func, fast
     - setup
     - +2.193
     - +2.093
     - +2.246
   * - func, fast
     - hold
     - +0.086
     - +0.121
     - +0.088
   * - shift, slow
     - setup
     - +5.573
     - +5.736
     - +5.574
   * - shift, slow
     - hold
     - +0.212
     - +0.231
     - +0.213
   * - shift, fast
     - setup
     - +7.144
     - +7.079
     - +7.144
   * - shift, fast
     - hold
     - +0.114
     - +0.121
     - +0.110

Slew and load at the slow corner in func now read as sign-off's do: ``_264433_/A2`` at
2.55 ns against 2.51 (sign-off 2.563), and ``_172000_/X`` at 0.31 pF against 0.30
(sign-off 311 fF), where the nominal reading showed no pin over.

Six of the eight figures agree within 11 ps. Two don't:

* func, slow setup: the flow's worst endpoint is the BIST enable of
  ``u_moment.g_mem[5]``, which it reads 79 ps worse than sign-off (-0.362 against
  -0.283); the nets there pass over the moment macros, and the flow's extraction loads
  them more. That error is on the safe side.
* func, fast setup: the flow reads 53 ps better, also with sign-off's own SPEF, so this
  one is the timers'. It has 2.2 ns of slack and does not bind.

Margins
-------

From the table, the routed repair now aims at 0.05 ns of setup on top of the
constraints' uncertainty, and at 5% under the slew and load limits, in place of 0.25 ns
and 20%. With the slow corner's capacitance at the fast corner, the repair reads hold
better than sign-off: 26 ps on this database (0.114 ns against 0.088 ns). A trial route
with the new grid and lower global-routing reserves ended the repair at +0.100 ns setup
and +0.053 ns hold by its own reading, and the per-corner report then found -0.01 ns
of hold at the fast corner into the data pins of ``u_cal.g_macro[1]``, 63 ps less. The
hold margin is therefore 0.08 ns, in place of 0.12 ns.

A first trial route of the old global routes with the new extraction ended the repair
at +0.069 ns setup, with no antenna violation left after the repair's reroutes.

On the final layout, repaired this way, a partial sign-off run (slack, clocks,
electrical and the other timing checks, structure, antenna, routing) and the flow's
routed gate read, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - sign-off
     - flow
   * - func, slow
     - setup
     - +0.049
     - +0.040
   * - func, fast
     - setup
     - +2.296
     - +2.272
   * - func, fast
     - hold
     - +0.027
     - +0.025
   * - func, slow
     - hold
     - +0.156
     - +0.160
   * - shift, slow
     - setup
     - +5.300
     - +5.288
   * - shift, fast
     - hold
     - +0.077
     - +0.083

Every figure agrees within 24 ps, and slack passes at every corner in both modes
(sign-off's typical corner: +1.549 ns setup and +0.128 ns hold in func). The full
sign-off was not run on this layout.
