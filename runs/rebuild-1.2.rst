rebuild-1.2: the tile and the release 1.2 top's first stages, rebuilt from an empty folder
========================================================================================

A check that ``make`` rebuilds the recorded results from committed files on
this machine's tools (OpenROAD 26Q2, Yosys 0.69, ``signoff`` 1.6d), run after
releases 1.0 and 1.1 left CI and the release 1.2 design file got its own
flow setup and SDC. It is no release run: the top was built through global
routing only, and no database of the top's later stages, no sign-off of the
top and no hand-off were made.

What ran
--------

From an empty build folder at ``f6de9b4``:

- ``make fp2-route_global`` (the release 1.2 top on the committed tile
  views, 14 threads), 23:20 to 23:34 UTC;
- then ``make -j4 signoff-dbf_tile`` (the tile to its views, 8 threads, then
  ``signoff`` and the own checks, without ``--record``), 01:43 to 03:05 UTC.

The top
-------

``1_synth.v`` has the SHA-256 that run repair-1.2 recorded
(``a100a974...``), and ``2_floorplan.odb`` too (``2f07edf7...``). The later
databases differ from repair-1.2's, whose constraints lacked the write
select's two cycles; the stage lines equal run repair-1.2b's, the first
run with those constraints::

    stage 3_place: cells 22734 flops 5193 | slow wns 8.9 tns 0.0 hold 13.0 | fast wns 79.1 tns 0.0 hold -14.7
    stage 4_cts: cells 34386 flops 5193 | slow wns 6.4 tns 0.0 hold 14.1 | fast wns 75.4 tns 0.0 hold 0.5
    stage 5_1_groute: cells 35399 flops 5193 | slow wns -69.4 tns -233.4 hold 14.5 | fast wns 30.4 tns 0.0 hold -10.7

Global routing ended with no overflow (385,351 um of wire). Detailed
routing, route repair, finishing and the two ECO stages were not run. By the
stage times of run repair-1.2b (detailed route 72 minutes, route repair 85,
finishing 9) and run repair-1.2e (the second ECO stage's route, 1 h 43 min),
they take about four and a half hours without the first ECO stage, whose
time was not read, and the top's sign-off (about 40 minutes) and flat timing
(7,089 s in run repair-1.2e) come after them. Whether they repeat
repair-1.2e's database on these tools is not known.

The tile
--------

Every stage line equals the closure run's (run record closure), from the
clock tree to the ECO::

    stage 4_cts: cells 21738 flops 2910 | slow wns -1.1 tns -1.1 hold 20.9 | fast wns 154.9 tns 0.0 hold 11.5
    stage 5_1_groute: cells 21834 flops 2910 | slow wns 8.1 tns 0.0 hold 14.0 | fast wns 152.1 tns 0.0 hold 11.1
    stage 5_2_droute: cells 21834 flops 2910 | slow wns 14.5 tns 0.0 hold 12.9 | fast wns 152.3 tns 0.0 hold 8.4
    stage 6_final: cells 22019 flops 2910 | slow wns 14.1 tns 0.0 hold 29.8 | fast wns 151.8 tns 0.0 hold 11.0
    stage 7_eco: cells 22028 flops 2910 | slow wns 10.6 tns 0.0 hold 29.2 | fast wns 148.0 tns 0.0 hold 11.5

The fresh views (LEF, Liberty at SS, TT and FF, pin order, early derate)
are byte for byte the committed ones in ``views/``, which the release 1.2 top
reads.

``signoff`` 1.6d gave ``SIGNOFF PASS dbf_tile: 28 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults``, with the recorded
figures: setup +23.2 ps, hold +10.6 ps, power 14.883 mW, 12,030 timed
endpoints, die 5,469.9 um². The own checks (floorplan, SLVT share, clock,
scan flush, reset) passed: ``level dbf_tile: PASS``. ``runs/signoff.csv``
was not rewritten.

What this does not show
-----------------------

- The top's detailed routing, route repair, finishing, ECO stages, GDS and
  sign-off were not rebuilt, so run repair-1.2e's top figures rest on that
  run alone.
- Flat timing was not run.
