tile-2: Booth products, routed tile
===================================

With the products in S2 to S4 (Booth recoding registered in S2, carry-save rows
in S3, the 27-bit add in S4) the tile synthesized to 28,931 cells at
global placement and reached detailed routing::

    stage 3_place:    cells 29636 flops 2602 | slow wns -31.7 tns -435.2 hold 7.6
    stage 4_cts:      cells 32877 flops 2602 | slow wns 7.2 tns 0.0 hold 14.3 | fast wns 154.4 hold 12.0
    stage 5_1_groute: cells 33152 flops 2602 | slow wns -1.7 tns -1.7 hold 13.3
    stage 5_route:    cells 33152 flops 2602 | slow wns 36.5 tns 0.0 hold -15.1 | fast wns 149.3 hold -20.2
    route: 0 violations after detailed routing
    [INFO ANT-0001] Found 0 pin violations.

The clock tree reached the flops between 158.5 and 246.9 ps after routing, and
``scripts/check_clock.tcl`` measured 246.9 ps of insertion and 52.3 ps of skew
on the routed database, within 350 ps and 80 ps.

Misses of this run:

- Hold is -15.1 ps at SS and -20.2 ps at FF after routing. The repair before
  routing left 13 ps of margin, which the extracted wires took. The hold ECO
  stage has not been run on this database.
- ``scripts/check_vt_share.tcl`` counts 25.9% SLVT cells (8,596 of 33,152),
  just over the 25% limit. Timing repair chose SLVT, and no step swaps cells
  with positive slack back to LVT yet.
- Utilization is 66% of the core against the specification's 58%.

Not run: fill, GDS, the tile views, and the tile's ``signoff`` run.

The layout picture in the README (``doc/images/dbf_tile_route.png``) is this
run's routed database, drawn by ``scripts/layout_picture.py``.

This run was made from the working tree between commits ``b0c9fa1`` and
``c498953``, with the synthesis settings of that time. The flow at the head of
the branch synthesizes the tile to 17,622 cells with 2,910 flip-flops (CI's
placement of the same RTL) and has been taken only through global placement
there, so the routed figures above are not yet reproduced by the committed
flow.
