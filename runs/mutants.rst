Surviving mutants
=================

Sign-off's mutant check passes with 26 of 30 drawn mutants and 20 of 20 control mutants
caught, in the full sign-off run and again in the front-end run of the host read change
(``signoff run signoff/cavern_dwa.toml --only lock,design,bench,coverage,mutants``). The
same four survive every bench run. Each changes only BIST or clock-gate pins of one macro,
and sign-off's proof that sets such mutants aside does not finish on a design of this
size, so they are listed as survivors. We looked at each against the macros' simulation
models and the BIST sequence.

After the scan window run (below) was added, the same front-end command with ``-j 3`` gave
the same result. All twelve bench runs pass, coverage passes, and 26 of 30 drawn and 20 of
20 control mutants are caught, with 3, 15, 19 and 24 surviving. The lock check of that run
had no locked copy to compare with and reported N/A.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no port shows it
   * - 3
     - ``request.ren & select`` in the calibration group's collar with ``request.ren``
       stuck at 1, seen at the line buffer ``u_label.g_lb[0]``
     - The read port also reads in the BIST write cycles and in the spare cycle of the
       last March element. Both read the address that the previous cycle read, and the
       two-port model returns the old word on a read during a write of the same
       address, so the compare two edges later sees the same value.
   * - 15
     - ``bist_req.ren | bist_req.wen`` stuck at 1 in ``bist_access`` of the trajectory
       macro ``u_traj.g_macro[2]``
     - BIST_MEN and the clock gate then also rise in the spare cycle of the last March
       element, where neither BIST_REN nor BIST_WEN is high. The macro does nothing in a
       cycle with MEN alone.
   * - 24
     - ``bist_access`` stuck at 1 in the compensation macro ``u_map.u_sram``
     - BIST_MEN is always high and the macro's clock always runs. Outside BIST the macro
       takes its functional pins, and within BIST every cycle without BIST_REN or
       BIST_WEN is again MEN alone, so the contents and the read data do not change.
   * - 19
     - ``~scan_en`` stuck at 1 in the clock gate of the moment macro
       ``u_moment.g_mem[2]``
     - The macro keeps its clock while ``scan_en`` is high. The RTL has no scan chains,
       so the gate's job (keeping the macros still during scan shift) shows only as
       moment values computed while ``scan_en`` is high in operation, which the interface
       leaves undefined. A BIST of the moment group with ``scan_en`` raised cannot tell
       either, because all six macros share one fail flag and the five other gates stop
       their macros in the same cycles. Every label's record is written before it is
       read, so contents kept across a scan shift never reach a port either. The scan
       window run below watches the gate itself and fails on this mutant.

The clock-gate mutant is number 20 in the full sign-off run and 19 in the front-end run,
because the draw moved with the changed lines of the core registers and the lane feed.

The first three are unobservable at the ports with the kit's models and the fixed BIST
sequence, and no run was added for them.

Scan window run
---------------

For the clock-gate mutant we check the gate directly. The testbench's ``scan_window`` run
streams 8-row frames with 30 objects each, stops the record sink, and raises ``scan_en``
(``test_mode`` low) for 400 cycles while the calibration store, the labeler and the moment
store are busy. A core reset follows, and the run then checks two more frames against the
model. Nothing the block computes with ``scan_en`` high is compared, because the interface
leaves it undefined. ``make scan-window-sim`` runs it on the RTL with the kit's cell and SRAM
models and binds a checker into every ``dwa_sram_clock_gate``. At each ``core_clk`` edge
with ``scan_en`` high the checker looks 1 ns into the high phase, and any gated clock that is
not low ends the run. The run also fails unless every moment macro's enable was high in
some cycle of the window.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - RTL
     - result
     - from the log
   * - as committed
     - pass
     - 23 gates, enable high in 400 (calibration), 49 (line buffers), 20 (equivalence
       macro) and 34 (moment) cycles of the window, 0 clock pulses
   * - copy with ``en & ~scan_en`` reduced to ``en`` in the gate of
       ``u_moment.g_mem[2]`` alone
     - FAIL
     - ``SRAM GATE FAIL dwa_tb.dut.u_moment.g_mem[2]...u_gate.u_check: gated clock 1 at
       200413.0 ns with scan_en high (enable 1)``, the first cycle of the window with the
       moment store enabled

The trajectory and compensation gates are watched too, but their macros are idle in this
run (no sweep and no fit), so for them the run shows only that nothing pulses.

The run is not among the sign-off's bench runs. The sign-off allows twelve runs and the
bench has twelve, and its bench may not reach inside the design, which the bound checker
does. The sign-off's mutant check therefore still counts this mutant as a survivor, and
``make scan-window-sim`` is the test that answers it. The RTL copy with the mutant is not
kept in the repository.

Release 2.1 (sign-off run r34)
------------------------------

Run r34 drew other mutants, and 27 of 30 drawn and 17 of 20 control mutants were caught.
Three of the six survivors are the same changes as three above at other numbers; three
are new, all control mutants. Each was read against the RTL below. None can reach a port
in operation that the interface specification allows, so no bench run can catch them and
none was added.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no port shows it
   * - 12
     - ``bist_req.ren | bist_req.wen`` stuck at 1 in ``bist_access`` of the trajectory
       macro ``u_traj.g_macro[2]``
     - The change of mutant 15 above, on the same macro.
   * - 22
     - ``bist_access`` stuck at 1 in the compensation macro ``u_map.u_sram``
     - The change of mutant 24 above.
   * - 16
     - ``~scan_en`` stuck at 1 in the clock gate of the moment macro
       ``u_moment.g_mem[2]``
     - The change of mutant 19 above; ``make scan-window-sim`` fails on it.
   * - 91
     - ``u_runs.run_frame_last`` (the run queue's frame-last bits) without reset
     - Each of the 32 entries is written, with its frame-last bit, before it is read:
       after a reset the write pointer is at entry 0, the one-hot read select on entry 0
       and the fill at 0, and an entry is read only while the fill is above 0. The row
       end mark on the newest entry writes the bit too. A bit that kept its value through
       a reset is therefore overwritten before any read.
   * - 105, 107
     - the register file's orphan flag never set (the case match for ``MEMORY`` stuck
       at 0 in its logic, or its set value inverted)
     - The flag marks a memory window access whose request the bridge dropped in a
       fabric reset, so that the unit's late answer is not given to the next request.
       Without it the wrong answer goes out only if a new request is already in the
       bridge's core half when the unit answers. The longest wait in state ``MEMORY``
       is about 10 ``core_clk`` cycles (80 ns): a TRAJ read that finds a commit slot just
       begun waits up to five cycles for it and four more for its own slot, and the other
       windows answer sooner (a TRAJ or COMP access under a fit, a clear or a BIST of its
       group is refused before it starts). A new request needs the fabric reset of at
       least 80 ns, the four ``fab_clk`` cycles after it in which the chip must not
       select the block (80 ns), one more edge to raise the request and two
       ``core_clk`` edges to cross it: over 180 ns after the request was dropped.
       ``make orphan-probe`` (below) shows both sides of this.

Fabric reset probe
------------------

``make orphan-probe`` (in CI) runs the host port bench in a mode of its own on the RTL and
on a copy of ``dwa_regs.sv`` whose orphan flag is never set (mutant 107's change). With a
sweep running and frames streaming, it abandons a DARK_GAIN read of bank 1 and a TRAJ read
by a fabric reset of 80 ns that falls at each offset after the read's address phase, and
reads ID with its address phase at the fifth ``fab_clk`` edge after the reset ends, which
the specification allows. Each read of ID must end OKAY with the ID value. Run at commit
f56bccf:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - RTL and clocks
     - offsets
     - reads of ID answered wrongly
   * - RTL, ``core_clk`` 8 ns, ``fab_clk`` 20 ns
     - 1 to 300 ns by 0.5 ns, 599 of each read
     - 0 of 1,198
   * - flag never set, 8 ns and 20 ns
     - the same
     - 0 of 1,198
   * - RTL, ``core_clk`` slowed to 30 ns, ``fab_clk`` 20 ns
     - 1 to 1,000 ns by 2 ns, 500 of each read
     - 0 of 1,000
   * - flag never set, 30 ns and 20 ns
     - the same
     - 13 of 1,000 (TRAJ reads abandoned 73 to 97 ns after their address phase; the read
       of ID returned 0, the TRAJ word's answer)

At the specification's clocks the flag's absence does not show, as reasoned above. With
the core clock slowed, the unit answers after the new request has reached the core half,
and only the flag keeps the old answer from it; the probe fails unless the copy shows
that, so it is seen to fail there.

The probe also found a limit outside the specification: with ``core_clk`` at 40 ns or
slower the core half of the bridge can still be in reset, or not yet armed, when the new
request rises, takes it for an old one, and the read of ID never ends (at 40 ns after an
abandoned read at an offset of 29 ns; at 200 ns at 31 ns). Further runs of the probe's bench
at other clocks and later reads of ID, outside ``make orphan-probe``, are given in the
integration notes (Known limitations); at 100 ns some reads of ID returned wrong data on
the RTL itself. At 8 ns the core half is armed
within about 32 ns of the reset's end, and the earliest request that the specification
allows rises some 100 ns after it. Those two clock
periods are not kept in the probe.
