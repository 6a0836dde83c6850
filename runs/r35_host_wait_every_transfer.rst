Host wait states with every kind of transfer before the measured one
====================================================================

The wait-state table of the interface specification ("Host access", "Transfers") was
measured by ``make host-wait-table`` with a register read as the only OKAY transfer before
the one idle cycle and before a back-to-back transfer, and with an unmapped read as the only
ERROR before the after-ERROR case. The wait of a transfer that follows another closely
could depend on what that other transfer was, and seven wait states were looked for in two
cells of the column "After one idle cycle" (a DARK_GAIN write, a TRAJ or COMP read), where
the table gives 8 to 9. This record gives the measurement that now stands.

What changed in the bench (commit 6a26931)
------------------------------------------

* The one-idle and back-to-back cases take each of the ten kinds of transfer that end OKAY
  as the one before (register read and write, DARK_GAIN read and write in bank 0 and in
  bank 1, TRAJ and COMP read and write); the after-ERROR case takes each of the three kinds
  refused in the core (unmapped read, unmapped write, refused command). A DARK_GAIN read and
  write of a bank-1 word are measured as kinds of their own.
* Random traffic: 48 runs of 2,000 transfers, each at a random ``fab_clk`` period from
  19.958 to 20.078 ns and a random phase against ``core_clk``, of random kinds and words,
  each after a random gap of none (back to back), one or ten idle cycles. Each transfer is
  reported with its gap and the transfer before it.
* The script holds the specification's table to the measurement cell by cell, and ``make
  host-wait-table-selftest`` plants a change into every cell of a copy of the table (each
  cell's lowest count one lower) and passes only if all 32 are found. It was run and found
  32 of 32.

The run
-------

``make host-wait-table`` at commit 6a26931 (14 sweep runs, one a period, and the 48 random
runs, 12 at a time; about 13 minutes): 2,207,214 transfers, 2,111,214 of them in the phase
sweep. Every cell of the table equals the measurement, so the table stands as written;
the interface text now says how it is measured. The same target at commit f56bccf, whose
bench takes a settable ``core_clk`` period for the fabric reset probe, run at 6 jobs, printed
the same report line for line.

For the two cells in question, a DARK_GAIN write (either bank) or a TRAJ or COMP read
after one idle cycle that follows a DARK_GAIN read (either bank) or a TRAJ or COMP write:
91,881 transfers, 21,590 with 8 wait states and 70,291 with 9, none with 7. After every
other kind of transfer these cells also read 8 to 9.

Two probes, not part of the repository, looked for a seven there on purpose, with a copy
of the bench whose random traffic held only DARK_GAIN bank-1 reads and writes and TRAJ
reads and writes:

* 24 runs of 3,000 transfers at ``fab_clk`` 20.014 and 20.061 ns, one idle cycle between
  every two transfers, in the project's simulator: some 4,500 transfers in each pairing of a
  transfer and the one before; the DARK_GAIN write read 8 to 9 and the TRAJ read 8 to 9 in
  every pairing. A second set of 24 runs with gaps of none or one idle cycle gave the same.
* The same copy of the bench built with Verilator 5.046 and run six times (3,000 transfers
  each, 20.014 and 20.061 ns): one-idle DARK_GAIN writes 8 (1,163) and 9 (1,151), TRAJ
  reads 8 (1,129) and 9 (1,102), no 7.
* A bench written apart from the project's, in the project's simulator: a master that
  drives the bus with non-blocking assignments at each ``fab_clk`` edge, samples
  ``ahb_hreadyout`` at the edge, holds ``ahb_hsel`` high or low at random through an idle
  cycle and has no default slave, sending 30,000 transfers of six kinds (bank-1 DARK_GAIN
  read and write, TRAJ read and write, COMP write, ID read) with random words and gaps of
  none or one idle cycle, at ``fab_clk`` 20.014, 20.030, 20.046 and 20.062 ns. Of 59,652
  transfers after one idle cycle, the bank-1 DARK_GAIN writes and TRAJ reads that followed
  a bank-1 DARK_GAIN read or a TRAJ or COMP write waited 8 (974) or 9 (9,314), none 7. Each
  kind's range after one idle cycle equalled the table's, but for the DARK_GAIN read's rare
  9, which did not occur (7 to 8).

Where the transfer before does matter
-------------------------------------

It moves only the rarest counts, each pairing of a transfer and the one before having
some 5,740 transfers. A DARK_GAIN read after one idle cycle reaches 9 in 1 to 174 of them
after most kinds, and was not seen to reach it after a register access, a bank-0 DARK_GAIN
read or a TRAJ write (for a bank-0 read), nor after a bank-0 DARK_GAIN read or a COMP
write (for a bank-1 read). A back-to-back DARK_GAIN read reaches 10 in 1 to 97 of them,
and was not seen to after a bank-1 DARK_GAIN read, nor, for a bank-0 read, after a TRAJ
write. The table gives the union over every transfer before, so these appear in
it as the upper ends of the ranges. Counts this rare lie in phase windows narrower than
the sweep's steps, so which pairings show them depends on the sampling: the measurement
before this change found a one-idle DARK_GAIN read of 9 after a register read, where this
one, with other phases in each round, did not. "Not seen" above is no proof of absence.

Not run: the table on the routed netlist. In silicon a synchronizer can add a cycle each
way, as the specification says.
