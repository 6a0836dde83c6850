===============================
CAVERN-DWA integration notes
===============================

``cavern_dwa`` is delivered as one flat hard block in IHP SG13G2. The die is
3,840.00 x 2,411.64 µm with its origin at the south-west corner, and it holds the 23 SRAM
macros, the standard cells, the whole power grid from the Metal1 rails to the TopMetal2
straps, and every signal wire on Metal1 to Metal5. Nothing inside the block is left for
the chip to route or power. The chip connects the signal pins at the die edge,
the twelve supply taps on TopMetal1, and drives the two clocks, the two resets and the test
pins as described below. What the ports mean and how the block behaves at them is given in
*CAVERN-DWA interface*, and how the block is built in *CAVERN-DWA design plan*.

Figures in this document come from the routed layout of release 2.1 at commit 213910a and
its full sign-off (runs table, run r34), unless a section names another source.


Pins
====

Every signal pin sits on the die edge, in the order of its bus. The camera pins enter at
the north edge in the middle of the die, the pass-through bus enters at the west edge and
leaves at the east edge level with band T, and the records, the host bus, the clocks,
resets and scan pins leave at the south edge in the middle. Pins on the north and south
edges are on Metal2, pins on the west and east edges on Metal3, each one track wide and
0.72 µm deep, one track apart.

The LEF abstract closes every layer from Metal1 to TopMetal2 over the whole die, so the
chip routes nothing across the block and reaches each pin from outside the die edge.

The two tables below are generated from the routed block's DEF by ``make pin-table``
(``scripts/pin_table.py``) and are not edited by hand. Positions are pin centres in µm.

.. include:: pins.rst


Supply and IR drop
==================

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner and 1.32 V at
the fast corner), and one ground, ``VSS``. Each rail enters at six taps on TopMetal1, three
on the north edge and three on the south edge, at the positions of the supply tap table
above. Every tap of a rail must be connected, because the grid was sized and analysed with
all six feeding it.

The static drop limit is the specification's 2% of 1.2 V (24 mV) per rail at 1.25 times the
power-virus power, which is 1.6% (19.2 mV) at the virus's own power. The block is flat, so
this whole budget is spent inside it, from the taps to the cells. The chip must therefore
hold every tap at the nominal voltage, and its own grid, bumps and package are budgeted
outside these figures.

For sizing the chip's feed, sign-off gives 407.4 mW over the virus window at the typical
corner. The virus run reaches every SRAM group in every cycle that the ports allow, but
not every macro in every cycle: counted at the macros' enables, the line buffers see 0.541
accesses a cycle and trajectory and compensation 0.907, the other groups 0.988 to 0.997
(``make power``). The labeler's run table and closure queue follow the runs and the
assigner's closures, and trajectory and compensation are reached only by BIST while frames
stream. The activity comes from a simulation without cell delays, so glitch power is not
included, and 1,716 of the 188,988 nets stay unknown through the window and count as
still: storage without reset that the window never writes (the moment store's deeper
output queue entries and the labeler's frame counts, 438 nets) and gates behind it, which
may read a little low. Both rails are within the drop limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - current per rail at 1.2 V and the virus's power
     - 340 mA
   * - current per rail at 1.25 times that power
     - 424 mA
   * - static drop on ``VDD`` at the virus's power
     - 1.19% (14.3 mV)
   * - static drop on ``VSS`` at the virus's power
     - 0.81% (9.7 mV)


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Functional
     - Scan shift
     - Serves
   * - ``core_clk``
     - 8 ns (125 MHz)
     - 40 ns (25 MHz)
     - the datapath, the memories, the core registers and the core half of the host bridge
   * - ``fab_clk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - the AHB-Lite slave, the fabric half of the bridge and ``irq``

In operation the two clocks are asynchronous and the chip must not time any path between
them. Every crossing inside the block goes through a two-flop synchronizer, and the block's
own constraints bound each crossing wire to 8 ns with no hold check. The setup and hold
uncertainty assumed at the clock pins is 0.25 ns and 50 ps in both domains.

In scan shift the tester drives both clocks at 25 MHz. No scan chain changes clock, so the
phase between the two clocks does not matter while shifting.

The block's clock trees start at the ``core_clk`` and ``fab_clk`` pins. Their insertion
delay, as the timing models of `Hand-off views`_ give it for an ideal rising edge at the
pin, is below. The chip balances its own registers against these figures where it talks to
the block.

.. list-table:: Clock insertion delay in ns, from the timing models
   :header-rows: 1

   * - Clock
     - Slow, earliest
     - Slow, latest
     - Fast, earliest
     - Fast, latest
   * - ``core_clk``
     - 2.08
     - 2.55
     - 0.92
     - 1.12
   * - ``fab_clk``
     - 0.71
     - 0.74
     - 0.32
     - 0.33


Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins. Each must be
held low for at least 80 ns, which is four ``fab_clk`` cycles. Inside the block each reset is
synchronized to every clock that uses it, in its assertion as well as its release, so the
block enters and leaves reset two to three edges of the local clock after the pin changes.
Because the assertion is synchronized, the clocks must run while a reset is low. A reset
given with a stopped clock does nothing until the clock starts.

The chip can drive either reset from any source and at any time. Inside the block a reset
pin reaches only the first stages of its synchronizers, within 8 ns, and has no hold
requirement. The memories are never cleared by a reset, and the pass-through bus ignores
both resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - core alone
     - The datapath, labels, record stream and core registers are cleared, and the frame in
       flight is dropped. ``cam_ready``, ``rec_valid`` and ``rec_last`` fall at one
       ``core_clk`` edge, and the first record after the reset carries RESTART. ENABLE is 0
       afterwards, so the host must enable the block again. Host transfers end with ERROR
       until the fabric has seen the core leave reset, up to three ``fab_clk`` cycles after
       the pin rises.
   * - fabric alone
     - The AHB-Lite slave and both halves of the bridge are cleared, and the core runs on
       with its registers, frames, records and commands intact. ``fab_rst_n`` must reset
       the AHB-Lite master and bus as well, and the chip must not select the block in the
       first four ``fab_clk`` cycles after ``fab_rst_n`` rises, because the slave does not
       see an address phase while it is still in reset. By the end of those cycles
       ``ahb_hreadyout`` is high.
   * - both
     - Both of the above. The memories keep their contents.

The exact behaviour at every port is given in *CAVERN-DWA interface*, section Resets. In
``test_mode`` the raw reset pins drive the registers directly, and both resets are held high
during scan shift.


Port budgets
============

The chip owns the external part of every path to and from a port. The budgets below are
the external delays of the block's constraints, and they count from the mean arrival of the
clock at the block's registers, so the block's clock insertion delay is not charged to the
chip. The hand-off constraints express this with ``-reference_pin`` on one register clock
pin near that mean. Every minimum delay is 0, so an input must not change before the edge
has reached the block's registers, taken at their mean arrival, and an output can change
from that moment on. The block assumes an ``sg13g2_buf_4`` driving every input and 10 fF
on every output.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 16 16 16

   * - Interface
     - Edge
     - Clock
     - Inputs, max (ns)
     - Outputs, max (ns)
     - Period (ns)
   * - camera (``cam_*``)
     - north
     - ``core_clk``
     - 3.2
     - 3.2
     - 8
   * - pass-through in (``wave_in_*``)
     - west
     - ``core_clk``
     - 4.0
     -
     - 8
   * - pass-through out (``wave_out_*``)
     - east
     - ``core_clk``
     -
     - 4.0
     - 8
   * - drop records (``rec_*``)
     - south
     - ``core_clk``
     - 3.6
     - 3.6
     - 8
   * - AHB-Lite (``ahb_*``) and ``irq``
     - south
     - ``fab_clk``
     - 11.0
     - 11.0
     - 20
   * - scan chains 0 to 14, functional mode
     - south
     - ``core_clk``
     - 4.0
     - 4.0
     - 8
   * - scan chain 15, functional mode
     - south
     - ``fab_clk``
     - 4.0
     - 4.0
     - 20
   * - scan chains, shift mode
     - south
     - both
     - 10.0
     - 10.0
     - 40

The functional budgets apply unchanged in scan shift, where the period is 40 ns.


Scan and test pins
==================

Every register is a scan flop, 26,058 in all, stitched by location after placement into 16
chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths below are those
that ``make check-floorplan`` traces on the placed block.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 13
     - ``core_clk``
     - 1,730
   * - 14
     - ``core_clk``
     - 1,731
   * - 15
     - ``fab_clk``
     - 107

A full load takes 1,731 shift cycles, 69.2 µs at 25 MHz. The test pins are set as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - Operation
     - Scan shift
     - Scan capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``core_rst_n``, ``fab_rst_n``
     - as the chip drives them
     - 1
     - as the pattern gives them

With ``test_mode`` high the reset synchronizers are bypassed and the raw pins reset the
registers. The clock gates of register banks take ``scan_en`` as their test enable, so every
bank is clocked while shifting. The SRAM clocks are gated off while ``scan_en`` is high, and
the macros are not in the chains. They are tested by memory BIST.

The chains were flushed through all sixteen on the routed netlist by ``make scan-sim``. No
ATPG pattern set has been generated for the block.


Memory BIST
===========

Memory BIST runs in functional mode at ``core_clk`` and needs no test pin. The host starts it
over AHB-Lite by writing BIST_CTRL (0x0048) with a group number in bits [2:0] and START in
bit 8, and follows it in STATUS (BIST busy, fail and done in bits [3], [4] and [5]) or by the
BIST-done interrupt. Each run applies March C- to one group of macros and leaves every word
at 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Memories
     - Macros
     - Run (core_clk cycles)
     - Starts
   * - 0
     - line buffer
     - 6
     - about 2,800
     - at a frame boundary
   * - 1
     - dark and gain
     - 5
     - about 2,800
     - at a frame boundary
   * - 2
     - moments
     - 6
     - about 5,600
     - at a frame boundary
   * - 3
     - equivalence
     - 1
     - about 5,600
     - at a frame boundary
   * - 4
     - trajectory and compensation
     - 5
     - about 5,600
     - at once

Before a BIST of group 1 the host stops the camera at a frame boundary, and afterwards it
loads both dark and gain banks again, because frames are processed with the store as it
stands. The rules for BIST while frames stream are given in *CAVERN-DWA interface*, sections
Memory BIST and Collisions. A production test therefore runs BIST through the chip's host
port, one group after another.


Hand-off views
==============

``make handoff`` writes the views below into ``build/cavern_dwa/handoff/`` from the routed
database, and builds the layout first if it is not up to date. The views are generated and
not committed, and their generator is ``scripts/handoff.tcl``. The sizes below are those of
the views of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - File
     - Size
     - Content
   * - ``cavern_dwa.gds``
     - 283 MB
     - the flow's final GDS, with the cells' and SRAMs' layouts merged in
   * - ``cavern_dwa.lef``
     - 507 kB
     - LEF abstract: 923 signal pins on their layers at the die edge, ``VDD`` and ``VSS``
       with six TopMetal1 taps each, and obstructions over the whole die on Metal1 to
       TopMetal2
   * - ``cavern_dwa.v``
     - 25 MB
     - routed netlist without supplies, fill cells left out
   * - ``cavern_dwa.pg.v``
     - 30 MB
     - routed netlist with ``VDD`` and ``VSS`` ports and every cell's supply pins connected
   * - ``cavern_dwa_slow.lib``, ``cavern_dwa_fast.lib``
     - 3.1 MB each
     - timing models of the functional mode at 1.08 V, 125 °C and 1.32 V, −40 °C
       (libraries ``cavern_dwa_slow`` and ``cavern_dwa_fast``, cell ``cavern_dwa``)
   * - ``cavern_dwa_slow.spef``, ``cavern_dwa_fast.spef``
     - 462 MB, 434 MB
     - parasitics of the routed wires, extracted with the kit's rules and the corner's
       capacitance scale (1.12 slow, 0.88 fast)
   * - ``cavern_dwa.func.sdc``, ``cavern_dwa.shift.sdc``
     - 405 kB, 410 kB
     - the block's constraints of each mode as the timer holds them on the routed block

Each timing model is written by a router run that loads its own corner and that corner's
parasitics alone, because with several corners loaded the fast model would carry the slow
corner's clock-to-output delays. The models are written from the functional constraints
without their ``set_driving_cell`` line, so an arc from an input holds no delay of an
assumed driver and the chip counts its own driver once. The constraints of each mode are
written with the slow corner's parasitics loaded, since the reference register of the port
budgets is chosen from the extracted clock arrivals.

``make check-handoff`` reads the views back in the router and holds them against the routed
database: the abstract's size, pins, directions, supply shapes and obstructions, every port
of each timing model with a clock-to-output arc on every output and the corner's voltage, a
fast ``core_clk`` insertion delay below 80% of the slow one, the SPEF headers, the supply
ports of the two netlists and the clock periods of each mode's constraints.
``make check-handoff-selftest`` plants a missing pin, a fast model written with the slow
delays, an output without arcs and a netlist without supplies in copies of the views, and
passes only when each turns its check from pass to fail.

On the views of release 2.1 (run r34) ``make check-handoff`` passes. The LEF gives one block of
3,840.00 x 2,411.64 µm with 923 signal pins (548 inputs and 375 outputs, 409 on Metal2 and
514 on Metal3) and six shapes for each supply, each Liberty file gives the cell with the
same 923 ports, and the ``core_clk`` insertion delay is 2.55 ns in the slow model against
1.12 ns in the fast one. The netlist without supplies is identical to the flow's final
netlist. The self-test was not run on these views.


Known limitations
=================

Release 2.1 passes its full sign-off with the release bars (run r34r). Four items stand in the project's pending
list. The first two do not show at the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - Measured
     - Limit or goal
   * - starting utilization
     - 60.73%, in release 1.2's outline
     - 62%
   * - global routing overflow
     - 162 tracks on 150 gcell edges, 5 of them short of tracks, most on Metal2 at the
       die's east edge beside macro row R2, and the detailed router ends with 0 violations
     - no sign-off limit
   * - power virus
     - every SRAM group is reached in every cycle that the ports allow, but the line
       buffers only 0.541 accesses a cycle and trajectory and compensation 0.907
       (section Supply and IR drop)
     - every SRAM each cycle
   * - row rule
     - missed in the cases of the table below
     - 128 cycles a row, or one a run

The block meets the sign-off's throughput goal, 128 cycles a row in its bench, but misses the
specification's row rule in the cases below. The rule gives a row 128 cycles, or one cycle a
run if it has more runs, and lets the assigner take one closed blob every four cycles. Each
case is measured by ``make rowcost-sim`` in simulation of the RTL with the camera never
pausing and the sink always ready, over a window of rows inside a frame. In every case the
block holds ``cam_ready`` low for the extra cycles and loses nothing, so a camera that
cannot wait must be fed through a buffer sized for them.

.. list-table:: Cycles a row where the row rule is missed (``make rowcost-sim``)
   :header-rows: 1
   :widths: 60 20 20

   * - Rows
     - Measured
     - Rule
   * - 128 one-pixel runs two columns apart in beats 0 to 15 of every row
     - 162.00
     - 128
   * - 160 such runs in beats 0 to 19
     - 190.00
     - 160
   * - 256 such runs in beats 0 to 31
     - 274.00
     - 256
   * - 96 streaks and 32 one-row dots in the last 32 slots of every row
     - 209.00
     - 128
   * - rows in threes of 128 streaks, the middle row also holding 128 one-row dots between
       them
     - 251.33
     - 170.67
   * - twelve frames of 16 rows of 128 streaks back to back, each closing 128 blobs at its
       end
     - 128.00 for frames 0 to 4, 147.69 for frame 5, 151.31 for frames 6 to 10 and 152.87
       for frame 11
     - 128

The testbench's sustained scene at seed 3 takes 128.14 cycles a row, within the rule, since
eleven of its rows hold 129 to 146 runs (128.64 over its window).

*CAVERN-DWA design plan*, section Known weaknesses, also lists these, which the chip can see
at the block's ports:

* The last beat of a row that is not the frame's last waits in the camera interface until
  the next row's first beat arrives. If the camera pauses in mid-frame, that row's runs
  wait too, and a BIST request cannot close the frame meanwhile. With the BIST frame gate
  raised, up to two beats of the next frame can wait in the input buffer until BIST ends.
* During a sweep a frame-end record is held until its commit is done, which stalls the
  assigner for up to 640 cycles a frame.
* Several ordering rules of *CAVERN-DWA interface* have no bench run that checks them.
  They are listed in *CAVERN-DWA design review*, section Interface against the frozen RTL.

Outside the specification's clocks: with ``core_clk`` slower than about 35 ns, a host read
soon after a fabric reset can find the bridge's core half not yet out of reset or not yet
armed; the core half then takes the new request for an old one and the read never ends,
and at 100 ns a later read can return another transfer's data. Simulation of the RTL with
the bench of ``make orphan-probe`` (memory window reads abandoned by an 80 ns fabric reset,
``fab_clk`` at 20 ns, 112 reads at each setting, or 1,198 and 1,000 at 8 and 30 ns in
``make orphan-probe`` itself, the read of ID with its address phase at the given edge after
the reset ends) found:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``core_clk``
     - reads of ID after the reset
   * - 8 ns (the specification), 30 ns, 35 ns
     - every read right from the fifth edge on
   * - 40 ns
     - a read at the fifth edge can hang; from the seventh edge on, every read right
   * - 50 ns
     - up to the seventh edge a read can hang; from the ninth on, every read right
   * - 100 ns
     - up to the thirteenth edge a read can hang; at the seventeenth and the twenty-fifth,
       5 and 4 of 112 reads return wrong data
   * - 200 ns
     - a read can hang at every edge tried, up to the twenty-fifth

A chip that runs ``core_clk`` slower than the specification, in bring-up for example,
should keep it at 35 ns or faster while the fabric can be reset, or wait as the table shows
before selecting the block.

The hand-off views add limitations of their own:

* Each SPEF file is extracted with its corner's capacitance scale, the one sign-off uses,
  and the scale is written into the values. Both headers give ``*C_UNIT 1 PF``, while
  sign-off's own parasitics carry the scale in ``*C_UNIT`` instead, so a tool must not
  scale these files again. Their total capacitance is 3,608 pF (slow) and 2,835 pF (fast),
  2.3% more than sign-off reports as wire capacitance at the same corners (3,528 and
  2,772 pF, run r34).
* The slow model gives ``core_clk`` a minimum period of 7.94 ns, so the block leaves about
  55 ps at 8 ns. Sign-off's worst setup slack at the slow corner is +0.070 ns (run r34).
* The router's model writer leaves out path exceptions that have ``-to`` or ``-through``,
  so the crossing bounds and the BIST multicycle paths inside the block are not in the
  models. Such paths do not reach a port, but the models' internal minimum periods can be
  tighter than the block's.
* No timing model or SPEF is written for the typical corner.
* The hand-off constraints choose the reference register of the port budgets with the slow
  corner loaded alone, and sign-off with its three corners, so the two name different
  registers near the mean clock arrival.
* Sign-off's DRC of the GDS ran the kit's main rules only, without its extra rules and with
  the SRAMs as black boxes, and did not check density.
* The LEF abstract has not been placed and routed in a chip. Its obstructions cover the pin
  shapes, which a router may or may not accept as pin access.
