First full sign-off
===================

``signoff run signoff/cavern_dwa.toml --record -j 8`` on the routed and streamed block of
commit a02862e (every check, both modes, slow, typical and fast corners, extracted
parasitics), 54 minutes, with up to 38 GB of the machine in use. The verdict::

    SIGNOFF FAIL cavern_dwa (not signed off): 22 passed; failed: structure, antenna, ir, slack,
    clocks, electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench (16 of 16), coverage, mutants, gatesim (24 of 24, the
bench on the synthesized and the routed netlist), equiv, rtl, crossings, placement,
macros, grid, routing (0 router violations), drc (0 markers, main rules), lvs (15 of 15),
corners, parasitics, power, sdc, constrained and exceptions. The rtl check notes that 979
of 88,011 compare points rest on 20,000 random cycles rather than a proof.

Slack, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -0.299
     - +0.191
   * - func
     - typical
     - +1.428
     - +0.147
   * - func
     - fast
     - +2.193
     - +0.086
   * - shift
     - slow
     - +5.573
     - +0.212
   * - shift
     - typical
     - +6.614
     - +0.163
   * - shift
     - fast
     - +7.144
     - +0.114

The failing items, each now in signoff/pending::

    fail setup/func/slow_1p08V_125C: -0.29934 ns, u_bridge.host_addr[3]$_DFFE_PN0P_/Q to
         u_bridge.core_rdata[18]$_DFFE_PN0P_/D; 59 of 56841 endpoints miss, by 5.545 ns in all
    fail slew/func/slow_1p08V_125C: 3 pins over; worst _264433_/A2 2.563 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst _172000_/X 311.3 fF (at most 300)
    (the same slew and capacitance items in shift)
    fail slew/func/typ_1p20V_25C: 164.08 ps (at most 150), u_cam.spare[29]$_DFFE_PP0P_/CLK; 5 of 26971 pins over
    (the same clock slew item in shift)
    fail nets: 1 nets break an antenna rule: net174997 on Metal3 at
         u_moment.g_mem[5].u_mem.u_macro/A_ADDR[2] (ratio 202.49, at most 200.00)
    fail drop/VDD: 2.0318 % (at most 1.6), 24.4 mV at input152569 (11.49, 846.552)
    fail unread_input: 14 unread inputs not listed under [[allow]]
    open goals: bench_row_cycles 133.3 against at most 128

Power over the virus window at the typical corner is 330.8 mW: internal 241.0, switching
89.8, leakage 0.05; clock 55.1, sequential 159.9, combinational 56.0 and macros 59.8 mW.
The static drop at that power is 2.03% on VDD against the limit of 1.6% (2% at 1.25 times
the virus power), so the grid misses the IR target by about a quarter; VSS is within.
The project's own power runs on the same routed netlist and SPEF give 274.4 mW for the
virus window and 219.8 mW for the sustained run (ratio 1.25); the two methods count
activity differently, and sign-off's figure is the one the limit is judged on.

Sign-off's own clock figures: latency 1.85 ns, skew 0.63 ns, port skew 0.13 ns, clock slew
164 ps. The project's skew report gives 0.614 ns over every register and SRAM clock pin at
the slow corner.

Not run in this record: a second full run after the unread inputs were listed under
[[allow]], and any repair of the antenna net, the IR drop or the setup paths. The first
attempt of this run, on the layout before commit a02862e, stopped in its netlist checks
because a reset-tree net and its buffer shared a name; that was fixed and the layout
rebuilt before this run.
