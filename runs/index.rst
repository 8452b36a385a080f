Runs
====

One row per run of the flow that decided something. WNS, TNS and hold are the
flow's own figures at SS (hold at the worse of SS and FF) in ps unless marked, with 5% OCV
and 24 ps setup uncertainty. Utilization is cells over the core (tile) or over
the free area (top). Run tile-3 is the first with a full run of ``signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, utilization
     - Record
   * - tile-1
     - ``dbf_tile``
     - global route, stopped
     - 9.6 (clock tree)
     - 0
     - 19.4
     - not converged in 50 iterations
     - not routed
     - 4,426 um², 72%
     - :doc:`tile-1`
   * - tile-2
     - ``dbf_tile``
     - final database and GDS
     - 36.5
     - 0
     - -20.7
     - 0
     - 0
     - 4,076 um², 66%
     - :doc:`tile-2`
   * - top-1
     - ``dbf_top``
     - placement
     - -21.7
     - -29.4
     - -14.7 (FF)
     - not routed
     - not routed
     - 3,300 um² of cells, 7.2% of the free area
     - :doc:`top-1`
   * - top-1
     - ``dbf_top``
     - clock tree, failed
     - -1,285.8
     - -186,871
     - -232.9
     - not routed
     - not routed
     - 50,189 cells after repair
     - :doc:`top-1`
   * - top-1
     - ``dbf_top``
     - clock tree, second build
     - -21.8
     - -47.3
     - -2.3
     - not routed
     - not routed
     - 30,474 cells
     - :doc:`top-1`
   * - tile-3
     - ``dbf_tile``
     - ECO database, full ``signoff``
     - 28.9 (signoff)
     - 0
     - 10.0 (signoff, FF)
     - 0
     - 0
     - 3,030 um², 59.6%
     - :doc:`tile-3`
   * - top-2
     - ``dbf_top``
     - clock trials on a placement
     - -9.7 (placement)
     - -13.9
     - not repaired
     - not routed
     - not routed
     - 21,968 cells
     - :doc:`top-2`
   * - top-3
     - ``dbf_top``
     - final database, ECO by hand
     - -20.4 (flow, 6_final)
     - -20.4
     - -41.3 (flow, FF)
     - 0
     - 0
     - 32,595 cells, 7.3% of the free area
     - :doc:`top-3`
   * - tile-4
     - ``dbf_tile``
     - ECO database by make, full ``signoff``
     - 28.9 (signoff)
     - 0
     - 10.0 (signoff, FF)
     - 0
     - 0
     - 3,030 um², 59.6%
     - :doc:`tile-4`
   * - top-4
     - ``dbf_top``
     - ECO database by make, full ``signoff``
     - -2.9 (signoff, after the flavour ECO; -7.9 before)
     - -2.9 (signoff)
     - -1.0 (signoff, FF)
     - 0
     - 0
     - 32,362 cells, 11.5% of the free area
     - :doc:`top-4`
   * - top-5
     - ``dbf_top``
     - ECO database by make, full ``signoff``
     - -49.7 (signoff, 34 endpoints)
     - -284.7 (signoff, sum of the misses)
     - 3.4 (signoff, FF)
     - 0
     - 0
     - 34,770 cells, 12.0% of the free area
     - :doc:`top-5`
   * - top-6
     - ``dbf_top``
     - ECO database by make, full ``signoff``
     - 3.6 (signoff)
     - 0 (signoff)
     - 1.9 (signoff, FF)
     - 0
     - 0
     - 34,589 cells, 12.0% of the free area
     - :doc:`top-6`
   * - tile-5
     - ``dbf_tile``
     - ECO database by ``make -j4 signoff`` from an empty folder, views with port tables, full ``signoff``
     - 28.9 (signoff)
     - 0
     - 10.0 (signoff, FF)
     - 0
     - 0
     - 3,030 um², 59.6%
     - :doc:`tile-5`
   * - tile-6
     - ``dbf_tile``
     - trial of the reworked flow from an empty folder, full ``signoff``
     - 31.0 (signoff)
     - 0
     - 11.3 (signoff, FF)
     - 0
     - 0
     - 3,027 um², 59.6%
     - :doc:`tile-6`
   * - top-7
     - ``dbf_top``
     - built again by make on the tile views with port tables, full ``signoff``
     - -3.2 (signoff, ``rst_n`` to ``out_valid``; registers +2.5)
     - -3.2 (signoff)
     - 5.2 (signoff, FF)
     - 0
     - 0
     - 34,823 cells, 12.0% of the free area
     - :doc:`top-7`
   * - top-8
     - ``dbf_top``
     - ECO again (clock branch split, sizes, second reroute), full ``signoff``
     - 2.8 (signoff)
     - 0
     - 3.6 (signoff, FF)
     - 0
     - 0
     - 34,812 cells, 12.0% of the free area
     - :doc:`top-8`
   * - top-9
     - ``dbf_top``
     - ECO again with the clock trunk's wires kept, by ``make -j4 signoff`` in the empty-folder clone; full ``signoff`` and own checks
     - 8.3 (signoff)
     - 0
     - 6.8 (signoff, FF)
     - 0
     - 0
     - 34,812 cells, 12.0% of the free area
     - :doc:`top-9`
   * - top-10
     - ``dbf_top``
     - trial of the reworked flow on run tile-5's views, ECO, GDS, full ``signoff``
     - 12.9 (signoff)
     - 0
     - 6.3 (signoff, FF)
     - 0
     - 0
     - 34,951 cells, 12.0% of the free area; clock check failed (trunk halves 20 ps apart)
     - :doc:`top-10`
   * - closure
     - ``dbf_tile``
     - release run: ``make -j4 signoff`` from an empty folder at one commit, full ``signoff`` and own checks
     - 23.2 (signoff)
     - 0
     - 10.6 (signoff, FF)
     - 0
     - 0
     - 3,026 um², 59.6%
     - :doc:`closure`
   * - closure
     - ``dbf_top``
     - same run, first start: ECO, GDS, full ``signoff`` and own checks
     - 12.2 (signoff)
     - 0
     - -8.0 (signoff, FF, one scan path)
     - 0
     - 0
     - 34,045 cells, 11.9% of the free area
     - :doc:`closure`
   * - closure
     - ``dbf_top``
     - same run, second start from the ECO stage at ``12a7586``: ECO, GDS, full ``signoff`` and own checks
     - 13.0 (signoff)
     - 0
     - 8.6 (signoff, FF)
     - 0
     - 0
     - 34,047 cells, 11.9% of the free area
     - :doc:`closure`
   * - eco1-1
     - ``dbf_top_eco1``
     - ECO detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 4,628 after the first iteration
     - 896 cells added
     - :doc:`release-1.1`
   * - eco1-2
     - ``dbf_top_eco1``
     - ECO routed, stopped
     - -7.37 (session, extracted)
     - not read
     - -22.85
     - 0
     - 0
     - 524 cells added, 201 removed, 77 buffers
     - :doc:`release-1.1`
   * - eco1-3
     - ``dbf_top_eco1``
     - ECO routed, second route stopped
     - -0.41 (session, extracted)
     - not read
     - 6.18 (FF)
     - 0
     - 0
     - 655 cells added, 201 removed
     - :doc:`release-1.1`
   * - eco1-4
     - ``dbf_top_eco1``
     - ECO, GDS, full ``signoff`` and own checks
     - 3.9 (signoff)
     - 0
     - 6.2 (signoff, FF)
     - 0
     - 0
     - 34,501 cells, 655 added, 201 removed, 12.0% of the free area
     - :doc:`release-1.1`
   * - eco1-5
     - ``dbf_top_eco1``
     - ECO routed, second route crashed (DRT signal 11)
     - -123.39 (session, extracted), -70.93 after swaps
     - not read
     - 6.66 (FF)
     - 0
     - 0
     - 254 isolating buffers, 597.5 ps of slew on touched nets
     - :doc:`release-1.1`
   * - eco1-6
     - ``dbf_top_eco1``
     - ECO with the slew swaps (``db306e7``), GDS, full ``signoff`` and own checks
     - 8.6 (signoff)
     - 0
     - 5.6 (signoff, FF)
     - 0
     - 0
     - 655 added, 201 removed, worst slew 227.8 ps, SIGNOFF OPEN on the die area alone
     - :doc:`release-1.1`
   * - release-1.1
     - ``dbf_tile``
     - release run: ``make -j4 signoff`` from an empty folder at ``db306e7``, full ``signoff`` and own checks
     - closure run's stage lines
     - 0
     - closure run's stage lines
     - 0
     - 0
     - ``7_eco.odb`` equal to release 1.0's; SIGNOFF PASS, level PASS
     - :doc:`release-1.1`
   * - release-1.1
     - ``dbf_top_eco1``
     - same run: 1.0 top, ECO, GDS, full ``signoff`` and own checks, then ``make handoff``
     - 8.0 (signoff)
     - 0
     - 6.4 (signoff, FF)
     - 0
     - 0
     - 655 added, 201 removed, worst slew 224.1 ps, SIGNOFF OPEN on the die area alone
     - :doc:`release-1.1`
   * - repeat-1 to repeat-8
     - ``dbf_top_eco1``
     - the release 1.1 ECO stage again from the release run's start, saving every step; repeat-1 and -2 to the end
     - 3.88 and 8.59 (stage end)
     - 0
     - 6.18 and 5.14 (FF, first route)
     - 0
     - not read
     - runs part at the global route, on the removal order (release-1.1, Repeatability)
     - :doc:`release-1.1`
   * - fp2-1
     - ``dbf_top_fp2``
     - outline B (one south row) to global route, stopped in its repair
     - -39.6 (clock tree)
     - -331.9
     - 3.4
     - 0 after 36 extra iterations
     - not routed
     - 87,387 um² of die
     - :doc:`fp2-1`
   * - fp2-2
     - ``dbf_top_fp2``
     - trial, 17 south rows, 4 threads, to global route
     - -15.0
     - -70.2
     - 7.7 (FF)
     - 0
     - not routed
     - 89,308 um² of die
     - :doc:`fp2-1`
   * - fp2-3
     - ``dbf_top_fp2``
     - trial, outline B with the SRAM row 72.6 um east, 4 threads, to the clock tree
     - -44.9
     - -1,588.6
     - -5.4 (FF)
     - not routed
     - not routed
     - 87,387 um² of die
     - :doc:`fp2-1`
   * - fp2-4
     - ``dbf_top_fp2``
     - trial, 10 south rows, 4 threads, to the clock tree
     - -24.3
     - -707.2
     - -3.4 (FF)
     - not routed
     - not routed
     - 88,347 um² of die
     - :doc:`fp2-1`
   * - closure-1.2
     - ``dbf_top_fp2``
     - ``make fp2`` from an empty folder at ``47a6ac4``, full ``signoff`` and own checks
     - 15.2 (signoff)
     - 0
     - 2.9 (signoff, FF)
     - 0
     - 0
     - 89,308 um² of die, 14.9%; SIGNOFF FAIL on 7 clock pins' slew at TT (85.2 ps)
     - :doc:`closure-1.2`
   * - fp2-5
     - ``dbf_top_fp2``
     - trial: ECO stage at ``5f3f4e4`` from closure-1.2's ``6_final``, full ``signoff``
     - 13.1 (signoff)
     - 0
     - 2.7 (signoff, FF)
     - 0
     - 0
     - clock pin slew 39.9 ps at TT; SIGNOFF FAIL on the record row alone, goals OPEN
     - :doc:`closure-1.2`
   * - repair-1.2
     - ``dbf_tile``, ``dbf_top_fp2``
     - ``make -j4 signoff`` at ``8a01b47``: tile signed off, top to detailed route, stopped
     - -185.5 (detailed route)
     - -3,055.1
     - -10.9 (FF)
     - 0
     - 0 after detailed routing
     - tile SIGNOFF PASS; top 89,308 um² of die, 9.0% at the floorplan
     - :doc:`repair-1.2`
   * - fp2-6
     - ``dbf_top_fp2``
     - trial: repair-1.2's top at 8 threads, to global route
     - -165.2
     - -4,246.4
     - -21.1 (FF)
     - 0
     - not routed
     - same databases as repair-1.2 through ``4_cts``, same stage line at global route
     - :doc:`repair-1.2`
   * - repair-1.2b
     - ``dbf_tile``, ``dbf_top_fp2``
     - ``make -j4 signoff`` at ``ec8c510`` on repair-1.2's tile build: tile signed off, top to the ECO's second reroute, stopped
     - -160.8 (``6_final``); -43.4 (ECO, first routed pass after swaps)
     - -1,122.2 (``6_final``)
     - 7.5 (FF, ``6_final``)
     - 0
     - 0 after detailed routing and route repair
     - tile SIGNOFF PASS; top 35,956 cells at ``6_final``
     - :doc:`repair-1.2b`
   * - repair-1.2c
     - ``dbf_tile``, ``dbf_top_fp2``
     - ``make -j4 signoff`` at ``81a2fc0`` on repair-1.2b's build: tile signed off, top's ECO stage from ``6_final``, stopped on EST-0104
     - -38.3 (ECO, second routed pass, before swaps)
     - not read
     - -4.9 (FF, same pass)
     - 0
     - 0 after both ECO reroutes
     - tile SIGNOFF PASS; no top sign-off
     - :doc:`repair-1.2c`
   * - repair-1.2d
     - ``dbf_tile``, ``dbf_top_fp2``
     - ``make fp2-eco_routed`` at ``0b09af1``, then ``make -j4 signoff`` at ``3a98bc7``: two-stage ECO, both levels signed off, own checks, flat timing
     - +5.4 (top, sign-off)
     - 0.0
     - +8.2 (FF, top, sign-off)
     - 0
     - 0 after both ECO routes
     - tile SIGNOFF PASS; top SIGNOFF FAIL on slew (59 pins at SS, up to 421.6 ps); flat timing func within 8.5 ps, scan 89.9 ps on ``scan_en``
     - :doc:`repair-1.2d`
   * - repair-1.2e
     - ``dbf_tile``, ``dbf_top_fp2``
     - ``make -j4 signoff SIGNOFF_ARGS=--record`` at ``376279d`` (second ECO stage with slew repair, both levels signed off, own checks), then the top's sign-off and flat timing at ``e4557cd`` (scan mode constraints)
     - +11.7 (top, sign-off)
     - 0.0
     - +7.4 (FF, top, sign-off)
     - 0
     - 0 after both ECO routes
     - tile SIGNOFF PASS; top SIGNOFF OPEN on die area alone (89,308 um², 15.1%); flat timing PASS, within 8.4 ps in func and scan at SS, TT and FF
     - :doc:`repair-1.2e`
   * - rebuild-1.2
     - ``dbf_tile``, ``dbf_top_fp2``
     - from an empty folder at ``f6de9b4``: the tile to sign-off and its own checks, the release 1.2 top to global route
     - +10.6 (tile, ECO); -69.4 (top, global route)
     - 0.0; -233.4
     - +11.5 (tile, FF); -10.7 (top, FF)
     - 0 (top)
     - 0 (tile)
     - tile SIGNOFF PASS with ``signoff`` 1.6d, views equal the committed ones; top stage lines equal repair-1.2b's
     - :doc:`rebuild-1.2`
