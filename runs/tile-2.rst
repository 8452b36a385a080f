tile-2: core sized from the scan netlist, routed tile
=====================================================

Same RTL as tile-1 (single-cycle 16 x 10 products in S3, 28,395 cells and
2,602 flip-flops at synthesis). The core was sized at 58% of the scan netlist
(3,588 um²) rather than the synthesized one: 55.620 x 111.240 um of core. The
run went through routing, fill and GDS::

    stage 3_place:    cells 29636 flops 2602 | slow wns -31.7 tns -435.2 hold 7.6
    stage 4_cts:      cells 32877 flops 2602 | slow wns 7.2 tns 0.0 hold 14.3 | fast wns 154.4 hold 12.0
    stage 5_1_groute: cells 33152 flops 2602 | slow wns -1.7 tns -1.7 hold 13.3
    stage 5_2_droute: cells 33152 flops 2602 | slow wns 36.5 tns 0.0 hold -15.1 | fast wns 149.3 hold -20.2
    route: 0 violations after detailed routing

The worst placed paths are RTL depth: the single-cycle multiply from S2 to S3,
about 25 logic levels (``weight_s2`` to ``product_qq_s3``, -31.7 ps). This is
what the three-stage Booth products of commit ``b0c9fa1`` remove. They have
been taken through global placement only, by CI's run of the committed flow
(17,622 cells at synthesis).

After detailed routing the tree builder's delay buffers on the ungated
registers raised extracted skew from 66 ps to 88 ps and broke hold. The
repair stage after routing removed one of them, added about 115 hold buffers
and routed again in full, because incremental global routing stopped with
GRT-0232. The full reroute moved hold once more. The final database gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - after detailed route
     - final
   * - WNS at SS
     - +36.5 ps
     - +36.5 ps
   * - hold at SS and FF
     - -15.1 ps, -20.2 ps
     - -20.7 ps, -12.4 ps
   * - skew (flow figure)
     - 88.4 ps
     - 69.1 ps
   * - SLVT share
     - 25.9%
     - 26.2%
   * - utilization
     - 66%
     - 66%

Other figures of the final database: the GDS was written with 0 errors, and
the flow's own static drop estimate (SS, default activity) is 1.50% on VDD and
1.54% on VSS after the M5 stripe pitch was halved to 2.7 um (2.96% before),
against the tile's 1.0% share. That estimate is not sign-off's figure.
``scripts/check_clock.tcl`` measured 246.9 ps of insertion and 52.3 ps of skew
on the detailed-route database.

Misses: hold, SLVT share (a ``-recover_power`` pass congested the final
reroute with GRT-0116 and was taken out), drop, utilization. The ECO stage has
never been run. No ``signoff`` run has been made on this database.

The tile picture of that time showed this run's detailed-route database; the
plan's picture is now drawn from run tile-5.
