Clock skew on the routed block
==============================

On the routed layout of the previous record, ``make skew`` measured 1.29 ns over the
register and SRAM clock pins of ``core_clk`` at the slow corner, against the 0.6 ns of
the specification. The tree builder had reported 0.40 ns on estimated wires. Three
causes showed in the routed arrivals:

* The second stage of the core reset synchronizer had been moved to a tree buffer 0.5 ns
  early, to win recovery for a reset net that slew repair had built as a chain of about
  25 buffers (6.5 ns). That flop alone set the earliest arrival.
* About 5% of the registers, in bands T and M and behind some macros, were 0.35 to
  0.8 ns later than the median (2.07 ns). Their leaf buffers were ordinary; the upper
  levels that fed them carried nets of 0.4 to 0.6 pF.
* Leaves of capture flops lined up along a macro's pin edge drove nets of up to 0.3 pF,
  with 0.55 ns of clock slew.

Fixes: the reset nets are built as balanced trees at placement (four levels, about 2,960
buffers for the core reset) and left alone by later repairs, so the early clock was
dropped; leaf clusters are held within 100 um. A buffer at least every 200 um on the
upper levels was also tried: it doubled the latency to 4.2 to 4.5 ns, and the detailed
router still had 63,503 violations after its second iteration, so it was dropped. The
router's tree repair on the routed layout was tried as well and undid its only round
(skew 1.45 ns against 1.33 ns).

Trial run of the kept scripts, with the skew script's own extraction at nominal RC (its
vias still at the platform's resistance):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - skew, register and SRAM clock pins, slow
     - 1.29 ns
     - 0.56 ns
   * - skew among the registers, slow
     - 0.85 ns
     - 0.50 ns
   * - SRAM offset (mean SRAM pin less mean register), slow
     - +0.01 ns
     - -0.06 ns
   * - skew, fast
     - 0.70 ns
     - 0.32 ns
   * - setup and hold after the routed repair
     - -0.14 and +0.12 ns
     - +0.22 and +0.12 ns

The clock gates' own clock pins arrive up to 0.45 ns before the registers at the slow
corner. They are nodes of the tree rather than sinks and are reported, not judged.

The layout of commit a02862e repeats this trial. Measured on the parasitics of its final
stage, which carry the technology LEF's via resistance, the skew is 0.614 ns at the slow
corner (0.566 ns among the registers, the SRAMs 0.065 ns early) and 0.389 ns at the fast
corner, with 4,339 tree cells and 1,534 hold cells. The limit is missed by 14 ps at the
slow corner, and the miss is listed in signoff/pending.
