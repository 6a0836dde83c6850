Reset tree slew: ECO on the routed block
========================================

The partial sign-off of the final layout of 6970d52 failed the electrical check on two
pins at the slow and typical corners, in both modes::

    slew/func/slow_1p08V_125C   reset_tree_0_3_1/A   3.05 ns   limit 2.507
                                reset_tree_0_3_0/A
    slew/func/typ_1p20V_25C     reset_tree_0_3_1/A   2.651 ns  limit 2.507

Cause
-----

The core reset's balanced tree (placement stage) ends in a root buffer at the middle of
its six top buffers, which lie across the die. On the routed block the root alone drove
them: ``reset_tree_0_root_out`` carried 1.572 pF, mostly wire, and the two top buffers
farthest west saw the worst slew. The tree's nets are kept from repair, so the routed
repair never touched it. The flow's own report used the same parasitics and did show the
net, but the stage did not fail on it.

Freeing the root's net for repair at the placement stage was tried first. Repair then
strung nine buffers between the root and each far top buffer, and the placement and
clock tree that followed were different enough that a recovery path into
``u_traj.res_nozzle[2]`` missed by 0.661 ns at the slow corner (the flow's routed check).
That change was not kept.

Fix
---

A new stage, ``5_3_eco`` (``flow/cavern_dwa/eco.tcl``), runs on the routed database before
fill. On each reset tree's root net it takes the top buffers more than a quarter of the
core's width west or east of the root, and puts a ``sg13g2_buf_16`` for each side halfway
between the root and the middle of that side's group. Only the two new cells are
legalized (everything else is locked), the two changed nets lose their wires, and global
routing and the detailed router run incrementally. Antennas are checked after the reroute.
The stage took about a minute; the router ended with 0 violations and no antenna
violation. The bridge's small tree has no top buffer that far out and is left as it was.

Results
-------

Flow's extraction at the slow corner (``make check-route`` and a path report on the final
database), and sign-off's partial run ``--only timing,structure,antenna,routing`` on the
layout of commit f5ac94d.

.. list-table::
   :header-rows: 1

   * - figure
     - before (6970d52)
     - after (f5ac94d)
   * - root net load
     - 1.572 pF, six top buffers
     - 0.243 pF, three loads; 0.396 pF west, 0.469 pF east
   * - root output to ``reset_tree_0_3_0`` output
     - 2.28 ns
     - 0.82 ns
   * - recovery slack at ``u_traj.res_nozzle[2]``
     - +0.582 ns
     - +2.171 ns
   * - sign-off electrical
     - FAIL, 2 pins over the slew limit
     - PASS, worst slow slew 2.313 ns against 2.507 (``_160061_/B``)
   * - sign-off slack
     - PASS
     - PASS, 36 of 36 items
   * - worst setup, flow, func slow
     - +0.040 ns
     - +0.040 ns (the path is not on the reset tree)
   * - worst hold, flow, func fast
     - +0.025 ns
     - +0.025 ns
   * - clock skew (``make skew``)
     - 0.582 ns slow, 0.391 ns fast
     - unchanged

The rest of the routed block is the same database, so the other figures of the final
layout stand. Removal checks see the reset earlier now and still pass at the fast corner
in sign-off's slack check.
