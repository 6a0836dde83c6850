Placed timing: from -8.7 ns to the labeler
==========================================

After the run builder was pipelined, the placed design (estimated wires, slow corner)
still missed by 4 to 6 ns. Listing every violating endpoint by start and end unit showed
where the time went:

.. list-table::
   :header-rows: 1

   * - paths
     - 7a39386, no repair
     - with setup repair after placement
   * - inside the labeler
     - 2,877 endpoints, -4.03 ns
     - 80, -0.28 ns
   * - labeler ready into the run queue
     - 161, -3.29 ns
     - none
   * - lanes into the run builder
     - 28, -2.51 ns
     - none
   * - trajectory macro read data
     - 128, -1.06 ns
     - 242, -1.00 ns
   * - BIST hold into the trajectory unit
     - none
     - 3, -3.72 ns
   * - design TNS
     - -4,011 ns
     - -108 ns

Three fixes came from this:

* The synthesis script aims at 90% of the period, so the synthesizer keeps margin for the
  wires instead of spending it on area.
* Placement now repairs setup on ideal clocks and then slews once more. The macros' read
  data nets also load the BIST compare far away, and the repair splits them, so the
  capture flop next to the macro sees a short net.
* The trajectory unit captured its read data through an enable multiplexer, which together
  with the macro's 6.75 ns access missed by 1 ns. It now captures every cycle with no
  enable (commit be08024), as the moment store does.

The labeler's 512-bit label vectors are updated from a few control registers in the same
cycle, so those controls fan out to about 1,500 flip-flops spread over band K. Its
restructuring, and a register slice between the run builder and the labeler (commit
7e4dc58), are the remaining setup work at placement.
