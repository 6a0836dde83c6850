Labeling at the row rule: first layouts
=======================================

The RTL of run record "Labeling at the row rule: first RTL" (synthesis of commit 9f9e4ee,
139,602 cells) was taken through the release flow to global routing in seven floorplans,
each judged on its placement and its global route before any detailed routing. The
clock tree is the release's designed trunk in every run. Stage figures are the flow's own
reports (``make build/cavern_dwa/5_1_grt.odb``, four threads), slacks in ns at the slow
corner on estimated wires, overflow in tracks.

.. list-table::
   :header-rows: 1

   * - run
     - outline (core, um)
     - floorplan change
     - WNS after the tree's repair
     - overflow
     - gcell edges short of tracks
     - WNS after global route
   * - A0
     - 3,687.36 x 2,305.80 (62.0%)
     - release 1.2's bands (L 360, K 240, T 200, M 240)
     - -0.02 (placement)
     - 11,397
     - 6,816
     - -11.41
   * - A1
     - the same
     - bands weighted by the cells of their units (L 220, K 460, T 185, M 137)
     - 0.00
     - 9,875
     - 6,364
     - -8.82
   * - B
     - the same
     - A1, and the labeler's macros moved east of the spine
     -
     - 11,995
     - 6,462
     - -10.55
   * - A
     - 3,819.84 x 2,388.96, release 1.2's (57.7%)
     - A1's bands
     - 0.00
     - 4,914
     - 1,252
     - -6.76
   * - C
     - the same
     - the run builder's macro facing band L, L 400 and K 300
     - -0.45
     - 2,256
     - 156
     - -7.32
   * - D
     - 3,687.36 x 2,305.80 (62.0%)
     - C's floorplan
     -
     - 6,432
     - 3,672
     -
   * - E, F
     - release 1.2's
     - A and C with 80 um between macros in every row
     -
     - 5,531 and 3,974
     - 3,801 and 2,400
     -

The congestion report names the cause. In A0 to A, nine tenths of the congested gcells
lie in macro row R2, on vertical tracks, at the east pocket, beside the spine and in the
10 um gap between R2's two eastern macros. The nets there are the labeler's alive bits
(``u_label.alive_cur``, ``u_label.alive_prev``, 4,700 of the entries in A), the lane feed's
calibration slots and the camera interface's held beat. A picture of the placement by
unit shows why: the placer puts the labeler east of the spine in both bands L and K, the
run builder west in both, and the assigner in the middle of band K, so the labeler's
512-bit vectors are cut by R2 and every bit crosses it twice. The release's labeler had
the same spread across the bands, with fewer readers of each bit: the new one reads the
absorbed bits in stage C, and the closing set and the row end's wait read the alive bits.

Weighting the bands by their units' cells (A1) gave band K twice the height and took 13%
of the overflow off. The locked outline of release 1.2 (A) halved it again, at a starting
utilization of 57.7% against the specification's 62%. Turning the run builder's macro to
band L (C) moved most of the builder out of band K and left the labeler more room there,
which halved the overflow once more and nearly emptied the edges short of tracks; the
same floorplan in the 62% outline (D) gave three times C's overflow. Wider gaps between
the macros (E, F) took band height and added overflow.

The detailed router on C (iterations 1 to 4) left 98,201, 7,087, 3,349, 2,628 and 2,056
violations.

What the layout needs
---------------------

The vectors must not be cut by a macro row: either the labeler's placement is held to
band K (the flow has no placement region yet), or band K is made tall enough on the east
for the labeler and the assigner together, or the vector logic is made smaller. The
starting utilization of 57.7% in the locked outline stands in signoff/pending, since the
62% outline does not route with these bands.
