tile-1: first placed tile
=========================

The first full-size tile (three lanes, single-cycle 16 x 10 products in S3)
synthesized to 28,395 cells and 2,602 flip-flops, with the core sized for 58%
of the synthesized area at a height of twice the width.

Placement and the clock tree met setup at SS::

    stage 3_1_global: cells 34691 flops 2602 | slow wns -48.2 tns -3436.0 hold 10.2
    stage 3_place:    cells 34774 flops 2602 | slow wns -5.0 tns -44.5 hold 8.9
    stage 4_cts:      slow wns 9.6 tns 0.0 hold 19.4 | fast wns 154.9 hold 11.7

Scan flops, repair buffers and the clock tree took the cell area from 3,398 um²
to 4,426 um², which is 72% of the core. Global routing then ran all 50 extra
iterations without removing the overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 48/50

We sized the core again from the scan netlist rather than the synthesized
one, with the same RTL (tile-2). A separate synthesis of the lane showed the
single-cycle multiply at 1.35 to 1.55 ns at SS with ideal wires, so the
products were later split over three stages with Booth recoding (commit
``b0c9fa1``), which has not been routed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-1
     - tile-2
   * - cells after the clock tree
     - 38,193
     - 32,877
   * - utilization after the clock tree
     - 72%
     - 65%
   * - global route
     - overflow left
     - converged

Not checked in this run: hold after routing, DRC, sign-off.
