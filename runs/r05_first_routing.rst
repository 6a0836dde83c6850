First clock tree and routing
============================

Commits 70d2c01 to e5e3364, full design, 4 threads. The clock tree, its repair, global and
detailed routing together take about 10 minutes; the router closed with no violation in
its first run (110 to 220 s).

Global routing
--------------

With the reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, global routing was
left with about 56,000 tracks of overflow after 50 rounds and did not converge. With
0.3, 0.2 and 0.1 it ended at 14,240 tracks on 11,227 gcell edges, 37% of the resources
used, the crowded places being the spine and a strip of band T near the west edge::

    Metal2  1049744  315594  30.06%
    Metal3  1600949  720761  45.02%
    Total   6425758 2384525  37.11%
    8% of the die asks for more than detailed routing can fill, up to 139% near (302.4, 1684.8) um

The detailed router nevertheless finished with 2 violations (one cut-spacing pair beside
a supply via) and, on the next run, with none. The lower reserves were kept.

Repair on global routes, removed
--------------------------------

Timing repair on the global routes' estimate put the clock latency at 4.0 ns against the
2.0 ns of the placement estimate, and slew repair strung the synchronized reset through
about 50 buffers (WNS -2.35 ns there). The repair step was taken out of the global route
stage; timing is repaired on the extracted routes instead.

Extracted routes
----------------

On the first extraction, hold missed by 0.85 ns at the inputs of the trajectory macros
(TNS -601 ns at the slow corner): the hold cells placed before routing had been sized on
estimated clock arrivals. The router's own repair on extracted wires (three rounds) then
gave setup -1.33 ns and hold +0.05 ns. Sign-off's timing on that layout read worse::

    fail recovery/func/slow_1p08V_125C: -0.48143 ns ... 357 of 20878 endpoints miss
    fail setup/func/slow_1p08V_125C: -2.0225 ns, u_traj.host_ack to u_bridge.core_rdata[17]
    fail hold/func/fast_1p32V_m40C: -0.10035 ns, u_assign.nozzle_item[47] to [36]/SCD

Two causes were found. The platform's RC settings overwrite the cut layers' resistance,
so the flow extracted vias at 2 ohm or less against the technology LEF's 20 ohm that
sign-off uses; and sign-off reads the slow corner with about 11% more RC and the fast one
with 11% less. The route stage now restores the LEF's via resistance, and the repair keeps
margins of 0.25 ns for setup, 0.12 ns for hold and 20% on slew and load, routing every
gain. Sign-off's slack, clocks and electrical checks on the result:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - setup, func, slow
     - -2.02 ns (412 ends)
     - -0.19 ns (55 ends)
   * - recovery, func, slow
     - -0.48 ns (357 ends)
     - met
   * - hold, fast, both modes
     - -0.10 ns (35 ends)
     - +0.09 ns
   * - slew and load over the limits, slow
     - 34 and 145 pins
     - 3 and 13 pins
   * - clock slew at typical over 150 ps
     - not run
     - 40 pins, up to 556 ps

The routing, antenna and placement checks passed. The skew over every register and SRAM
clock pin was 1.29 ns at the slow corner on this layout (``make skew``), far over the
specification's 0.6 ns; the next record takes that up.
