tile-6: the tile on the reworked flow, from an empty build folder
=================================================================

A trial of the flow changes of commit ``9bd32f0`` at the tile before the
closure run: one reroute procedure that keeps the wires of clock nets whose
pins are unchanged, the SDC read again once parasitics exist, and stamps that
cover every script a stage runs. Every tile stage reruns under them.

Where and how it ran
--------------------

In a fresh clone with an empty build folder, beside the top's trial (run
top-10), so the tile had six threads:

- ``make LEVEL=dbf_tile eco NUM_CORES=6`` at ``9bd32f0``, 19:08 to 20:31 UTC
  (83 minutes, synthesis included).
- Then the clone moved to ``02f611e``, whose tile stage inputs hash as those
  of ``9bd32f0`` (each stamp target rebuilt and compared) but for the views
  stage, and ``make -j4 signoff-dbf_tile NUM_CORES=6 SIGNOFF_ARGS="--record -j 6"``
  built the views and ran ``signoff`` and the own checks (about 15 minutes).

The stage lines are the flow's own. Those of ``5_2_droute``, ``6_final`` and
``7_eco`` were timed without wire parasitics (fixed in ``fc5545b``, see below);
``7_eco_before`` reads the SPEF::

    stage 4_cts: cells 21738 flops 2910 | slow wns -1.1 tns -1.1 hold 20.9 | fast wns 154.9 tns 0.0 hold 11.5
    stage 5_1_groute: cells 21834 flops 2910 | slow wns 8.1 tns 0.0 hold 14.0 | fast wns 152.1 tns 0.0 hold 11.1
    route: wires of 0 clock nets kept, 254 clock nets rerouted (5_route)
    stage 7_eco_before: cells 22019 flops 2910 | slow wns 10.6 tns 0.0 hold 29.5 | fast wns 151.4 tns 0.0 hold 5.1
    route: wires of 249 clock nets kept, 5 clock nets rerouted (7_eco)
    route: 0 violations after rerouting (7_eco)

Result
------

``SIGNOFF PASS dbf_tile: 26 passed`` (lock, frozen, macros, antenna, rebuilt,
levels, faults and record not applicable in the clone). Every own check
passes; level PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-5
     - tile-6
   * - Setup at SS
     - +28.9 ps
     - +31.0 ps (``iq_valid`` to ``active_enable``)
   * - Hold, worst corner
     - +10.0 ps at FF
     - +11.3 ps at FF
   * - Port skew at SS
     - 22.3 ps
     - 20.4 ps against 40.69
   * - Clock pin slew at TT
     - 25.8 ps
     - 24.8 ps
   * - Clock insertion, skew (clock check)
     - 276.5 ps, 30.2 ps
     - 276.4 ps, 27.7 ps
   * - Placed cells, utilization
     - 22,078, 59.6%
     - 22,038, 59.6%
   * - Die area
     - 5,470 um²
     - 5,470 um² (goal 5,380 to 5,750)
   * - IR drop, DRC, LVS
     - 0.24%, 0, pass
     - 0.24%, 0, pass
   * - SLVT share
     - 0.3%
     - 0.4%

The views differ from the committed ones of run tile-5, as the layout does;
the abstract and pin order are byte for byte the same. The generated early
derate is 0.88 again (lowest median 0.931 at SS).

Findings
--------

- The extraction stage's line read setup +29.4 ps and hold -16.0 ps at FF on
  ``6_final``, while the ECO stage read +10.6 and +5.1 ps on the same
  database: ``extract_parasitics`` leaves the session's timing without wire
  parasitics. From ``fc5545b`` the routing and extraction stages read their
  SPEF back; rerun on this ``6_final``, the extraction stage gives +10.6,
  +29.5 and +5.1 ps, equal to the ECO's line.
- These databases are not the closure run's: that run rebuilds the tile from
  an empty folder at one commit with the project's thread count.
