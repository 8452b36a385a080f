top-1: first placed top
=======================

The top was synthesized with the tile as a black box (19,358 cells against the
14,000 planned; the beam path alone is about 10,800) and placed under the tile
row in an outline of 517.4 x 206.3 um of core. The tile was read through early
views written from the placed tile.

Placed WNS at SS went from -625.7 ps to -154.0 ps and then -21.7 ps over three
placements while the constraints, the floorplan and the early tile views were
being completed. The causes of the first two were not recorded. The last
placement met the target of the trial netlist (-41 ps)::

    stage 3_place: cells 22071 flops 5164 | slow wns -21.7 tns -29.4 hold 12.9 | fast wns 50.0 hold -14.7

The free area is 45,539 um² for 3,279 um² of cells, 7.2% against the
specification's 52% (design review R9).

The clock tree stage then failed::

    stage 4_cts: cells 50189 flops 5164 | slow wns -1285.8 tns -186871.2 hold -207.8 | fast wns -138.5 hold -232.9

``scripts/check_clock.tcl`` on an earlier clock-tree database of this run
measured about 4 ns of insertion, built by chains of about 40 delay buffers
ahead of the SRAMs and the top's flops, and the cell count rose from 22,071 to
50,189 in repair. We have not diagnosed it yet. The chains suggest that the
tree builder balanced the top's flops against the insertion delay that the
tile views report at their clock pins, so the next run builds the tree without
that balancing and checks the tile pins' latency against the plan's budget.

A second tree, built with the SRAM clock pins taken off the net and hung on the
register tree afterwards inside one procedure of ``flow/dbf_top/clock.tcl``,
kept the timing of placement::

    stage 4_cts: cells 30474 flops 5164 | slow wns -21.8 tns -47.3 hold 12.2 | fast wns 49.9 tns 0.0 hold -2.3

Its clock still misses the plan. The flow's report gives 343.4 to 622.6 ps of
network latency at the top's registers, 279.3 ps of skew, against 595 ps from
the root to any flip-flop and 100 ps of skew. The tile pins' latency has not
been measured against the plan's 295 ps yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - first tree
     - second tree
   * - cells
     - 50,189
     - 30,474
   * - WNS at SS
     - -1,285.8 ps
     - -21.8 ps
   * - hold, worse corner
     - -232.9 ps
     - -2.3 ps
   * - latency at the top's registers
     - about 4 ns
     - 343 to 623 ps

Not run: routing, GDS and ``signoff`` of the top.
