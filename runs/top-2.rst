top-2: clock trials on a trial placement
========================================

The top was placed from its committed RTL with views written from the tile's
global-route database of run tile-3 (placement estimates, insertion 173.3 to
227.6 ps in the slow view). These views are for trials only. The placement
reached::

    stage 3_place: cells 21968 flops 5164 | slow wns -9.7 tns -13.9 hold 11.9 | fast wns 72.8 hold -13.9

Each clock structure below was built on that placement by the clock procedure
of ``flow/dbf_top/clock.tcl`` alone, without timing repair, and read at SS on
placement estimates. "Registers" are the top's scan flip-flops on ``clk``.

Tile pins on the tree builder's macro tree (the structure of run top-1): the
eight tile clock pins arrived between 264.6 and 360.7 ps, so the tile
registers alone spread over about 150 ps, and the top's registers spread from
485.8 to 674.6 ps. We did not trace why the tree builder leaves the macro
sinks this far apart.

Own trunk to the tile pins (committed): one buffer at the clock pin, a wire to
the middle of the tile row, then two, four and eight equal branches 4 um below
the row. The tile pins then arrived within 1 ps of each other (295.1 to
295.8 ps), and the register tree needed no delay at its root (10.2 ps from the
tile registers before one buffer on the trunk, -11.1 ps after). The top's
registers spread from 419.7 to 615.9 ps::

    quantile   0%     1%     5%     50%    95%    99%
    ps         419.7  422.2  437.5  471.0  547.4  608.9

The late 1% are about 90 registers of the output stage that the placer draws
up beside ``u_tile_7``'s ``psum_out`` pins in the east end channel, 15 buffer
levels from the root. The early end is a few clock-gated groups of the beam
path.

Two more structures were tried and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - registers, ps
     - result
   * - soft blockage over the east end channel
     - 378.0 to 546.2
     - the rounding path from ``u_tile_7`` to ``rounded_data`` fell from -9.7 to -60.5 ps at placement, since its logic left the channel
   * - late leaves fed one buffer level higher
     - 432.5 to 693.3
     - the raised leaves load a long trunk wire and come later still
   * - ``-balance_levels``, with and without ``-sink_clustering_levels 2``
     - 419.7 to 615.9
     - no change

The output stage's late clock is what lets the rounding path meet timing at
the top: its logic has about 610 ps from ``psum_out`` to the register against
the 529 ps that the tile's output budget leaves. With the committed structure
the top therefore misses the flat limits by the late group: about 616 ps of
latency against 595 ps, and about 196 ps of spread against 100 ps. A register
stage ahead of the rounding would remove the conflict, but changes the RTL
and is not made in this run.

The next run (top-3) moves the leaf buffers of that group onto a delay line
from ``u_tile_7``'s trunk branch instead.

Not run: timing repair, routing and ``signoff`` on these trial databases.
