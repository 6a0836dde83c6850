Surviving mutants
=================

Sign-off's mutant check passes with 26 of 30 drawn mutants and 20 of 20 control mutants
caught, in the full sign-off run and again in the front-end run of the host read change
(``signoff run signoff/cavern_dwa.toml --only lock,design,bench,coverage,mutants``). The
same four survive every bench run. Each changes only BIST or clock-gate pins of one macro,
and sign-off's proof that sets such mutants aside does not finish on a design of this
size, so they are listed as survivors. We looked at each against the macros' simulation
models and the BIST sequence.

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
       read, so contents kept across a scan shift never reach a port either.

The clock-gate mutant is number 20 in the full sign-off run and 19 in the front-end run,
because the draw moved with the changed lines of the core registers and the lane feed.

No new bench run was added for these four. The first three are unobservable at the ports
with the kit's models and the fixed BIST sequence. The fourth could be observed only by a
check of moment values in an undefined mode of operation, which we did not write.
