Placement within the setup target
=================================

Commit 17c463e, full design at LANES = 16, 4 threads, 2 minutes from RTL to placement.
The placed design, with estimated wires at the slow corner in functional mode, misses
setup by 0.36 ns, inside the 0.40 ns that the plan allows at this stage::

    wns max -0.36
    tns max -2.99
    wns min -0.61
    tns min -138.44

Three changes since the previous record closed the gap from -3.72 ns:

* The labeler's closure scan works on one group of 32 labels at a time, and its free-label
  search ranks groups of 16 (commit cec68c7). Its internal paths went
  from 80 failing endpoints to one.
* Each flop that takes a macro's read data straight from the macro is moved next to that
  pin before the repair steps (496 flops). The macros deliver read data 6.4 to 6.8 ns into
  the cycle, so these flops have about 0.5 ns for the wire. The equivalence macro now
  stands next to the spine, near the labeler's logic.
* The repair after global placement plans every net's buffers anew. Repairing only where a
  limit broke had left the synchronized core reset as a chain of about 40 buffers, whose
  recovery checks missed by 0.67 ns.

What still fails: 15 endpoints of the trajectory macros' read data (-0.33 ns) and one
labeler path (-0.36 ns). Hold (-0.61 ns) is on ideal clocks and waits for the clock tree.
The floorplan check passed on this run.
