Clock structure from the floorplan: trunk up the spine, a tap per band
======================================================================

We built the designed clock structure. Every ``core_clk`` sink goes to the band whose
centre line is nearest (L 2,047.7, K 1,561.6, T 881.9, M 399.1 um). Each band gets a
``sg13g2_buf_16`` tap on the spine (x = 1,920 um). The trunk climbs from the south pin in
three stages to a hub halfway between bands K and T. Each arm then feeds its inner band
through a pad buffer and its outer band through a relay, so every tap is the same number of
stages from the pin. The tree builder runs with ``-clk_nets`` on the four tap nets, every
clock gate's output net and ``fab_clk``. The trunk cells are placed by hand and held FIRM
(``flow/cavern_dwa/cts.tcl``, ``flow/lib/clock_trunk.tcl`` on the branch ``clock-trunk``,
commit d0cdeea). On that branch ``make skew`` also reports latency per band, the earliest
and latest macro, and the worst clock-pin slew at the slow, fast and typical corners, and
it can be run on the tree-stage database with estimated wires (commit 48a96e2). Neither
change is in the release.

Results
-------

The band trees came out even. At the tree stage the mean register arrivals were L 2.214,
K 2.194, T 2.182 and M 2.207 ns, within 32 ps of each other, so no balance buffer was
needed. Each band tree's own skew was 30 to 55 ps. Detailed routing did not slow down: the
first detailed route took 191 s and 202 s in two runs of the same tree, against 250 s for
the release.

However, the macros now come late. With the gated nets built as trees of their own, the
SRAM clock pins arrived 0.37 to 0.80 ns after the registers' mean at the tree stage
(``u_label.g_lb[5]`` was the latest at 2.997 against a mean of 2.200 ns). Delay buffers
can only add delay, so none went in. The late macros cost the SRAM read paths their
margin. Setup after the tree-stage repair is -0.33 ns, where the release met it. After
the routed repair and the ECO it is -0.48 ns, and hold is -0.01 ns. Because of these
setup and hold results, this structure is worse than the stock tree and is not ready to
release.

The first trial did not list the SRAM gates' nets. A gate then drove its macro directly
and ``u_label.g_lb[5]`` saw 3.1 ns of clock slew. Skew on the estimated wires was 1.137 ns
at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release (stock tree)
     - designed structure
   * - skew, slow / fast, routed (``make skew``)
     - 0.582 / 0.391 ns
     - 1.094 / 0.509 ns (fails at slow)
   * - SRAM offset, slow / fast, routed
     - -0.032 / -0.015 ns
     - +0.512 / +0.219 ns (fails at both)
   * - band means, routed, slow
     - not reported
     - L 2.141, K 2.128, T 2.219, M 2.107 ns
   * - worst clock-pin slew, slow / fast / typical, routed
     - not reported (147 ps typical by sign-off)
     - 230 / 90 / 140 ps
   * - band means, tree stage, slow
     - not reported
     - L 2.214, K 2.194, T 2.182, M 2.207 ns
   * - SRAM clock against mean register, tree stage
     - -0.10 ns (by construction)
     - +0.37 to +0.80 ns
   * - tree cells, core_clk (buffers and inverters)
     - 4,216
     - 4,461
   * - hold cells
     - 1,389
     - 2,582
   * - global routing overflow
     - 348 tracks on 332 edges
     - 459 tracks on 427 edges (tightest at 1,037, 706 um)
   * - first detailed route
     - 250 s
     - 191 s and 202 s
   * - setup / hold, tree-stage repair
     - met
     - -0.33 ns / met
   * - setup / hold after the ECO, flow extraction
     - +0.04 / +0.03 ns
     - -0.48 / -0.01 ns

What is needed next
-------------------

Each SRAM gate must be moved up its branch, to a node early enough that its delay
buffers then bring the macro to 0.1 ns ahead of the registers. This was not built.
On the routed layout some registers in bands T and M arrive up to 1 ns after their band's
mean (band T spans 2.120 to 3.157 ns at the slow corner). These late registers set the
1.094 ns skew. Their cause was not found. The leaf slew at the slow corner (230 ps)
misses the 150 ps aim. ``make check-floorplan``, ``make check-route`` and sign-off were
not run on this layout.
