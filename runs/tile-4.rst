tile-4: the tile rebuilt by make from the committed flow
========================================================

After the full-reroute procedure of the repair and ECO stages moved into
``flow/common.tcl``, the content stamps started the tile again from placement,
and ``make LEVEL=dbf_tile views`` took it through the ECO stage and the views.
The stage lines equal those of run tile-3::

    stage 5_2_droute: cells 21904 flops 2910 | slow wns 29.4 tns 0.0 hold -22.1 | fast wns 144.8 tns 0.0 hold -27.0
    route: 0 violations after rerouting (5_route)
    eco: 494 cells added, moved or resized
    route: 0 violations after rerouting (7_eco)
    stage 7_eco: cells 22078 flops 2910 | slow wns 29.8 tns 0.0 hold -21.7 | fast wns 145.0 tns 0.0 hold -26.8

The LEF, the three Liberty views and the pin order are byte for byte those
committed in ``views/``, so the refactored reroute changes no result. The full
``signoff`` run, with ``--record``::

    SIGNOFF PASS dbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=14.93 period_ns=0.8138 setup_slack_ns=0.0289 hold_slack_ns=0.009974 timed_endpoints=12030

Its figures are now the tile's rows in ``runs/signoff.csv``.
