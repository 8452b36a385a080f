repair-1.2d: the repaired release 1.2 top with a two-stage ECO
==============================================================

Run repair-1.2c stopped in the ECO stage of the repaired release 1.2 top
after two fresh reroutes that left different worst paths (run record
repair-1.2c). This run split that stage into two make stages (``0b09af1``):
``eco_routed`` makes release 1.0's edits and its first reroute, and ``eco``
makes the routed pass's edits on those wires and routes again on the same
global routes (plan, Open items: Reroutes in the ECO).

Where and how it ran
--------------------

In repair-1.2b's build folder, with the top's stages at 14 threads:

- ``make fp2-eco_routed`` at ``0b09af1``, 08:38 to 10:28 UTC. ``make``
  found every stage up to ``6_final`` current by content. The stage's
  ``7_eco_routed.odb`` is the same bytes (MD5 ``23ea93de...``) as
  repair-1.2b's and repair-1.2c's, and its SPEF differs from theirs only in
  its date line.
- ``make -j4 signoff SIGNOFF_ARGS=--record`` at ``3a98bc7`` (documents only
  after ``0b09af1``), 10:28 to 14:23 UTC: the second ECO stage, extraction,
  GDS, sign-off of both levels, the own checks and flat timing. ``make``
  ended with exit status 2.

The second ECO stage
--------------------

Its edits on the first pass's wires (both corners loaded): 153 cells to
SLVT, 4 to RVT, 27 hold buffers at a 8 ps margin, and 13 cells resized on
paths under 12 ps; 39 cells added, moved or resized, the rest locked. The
stage read +12.02 ps of setup and +8.01 ps of hold on those wires. The
detailed route on the same global routes (1,766 clock nets' wires kept)
took 76 minutes and ended with 0 violations. On its own extracted wires the
stage read +5.45 ps and +8.19 ps; 4 more cells went to SLVT. The stage line::

    stage 7_eco: cells 36424 flops 5193 | slow wns 5.4 tns 0.0 hold 24.7 | fast wns 143.6 tns 0.0 hold 8.2

So the route on the same global routes moved the worst setup by 6.6 ps,
where repair-1.2c's fresh second reroute had left -38.3 ps.

Sign-off and own checks
-----------------------

- Tile: SIGNOFF PASS (27 passed), level PASS.
- Top: SIGNOFF FAIL, 28 passed, failed ``electrical``, open ``goals`` (die
  area, on the pending list). Setup +5.4 ps and hold +8.2 ps (``slack``, 36
  of 36 passed); power 190.18 mW. ``electrical`` fails on slew: 59 pins over
  250 ps at SS (worst ``_27162_/C`` 421.6 ps and ``hold24141/A`` 414.1 ps), 28
  at TT and 24 at FF. A session of its own on the first stage's
  ``7_eco_routed`` database at SS already read 140 pins over the flow's
  200 ps (``hold24141/A`` 475.9 ps), so the misses come from release 1.0's
  edits and first reroute, which repair slew only before that reroute. The
  second stage repairs no slew. This run did not mend it.
- Own checks of the top: clock pass, scan flush pass, SLVT share pass,
  floorplan OPEN (outline, on the pending list), reset FAIL, flat timing
  FAIL.
- Reset: the check's Yosys and Icarus Verilog readers stopped on release
  1.2's concurrent assertion ``write_select_settled``. Mended after the run
  (``scripts/reset_xcheck.py`` reads the design as synthesis does and
  simulates copies without the assertion); run by hand on release 1.2's
  design file it gives XCHECK PASS. The run's verdict stays FAIL.
- Flat timing, 6 reference runs and 30 runs in 6,711 s:

  ====== ====== =================== =========================================
  Corner Mode   Worst difference    Path
  ====== ====== =================== =========================================
  SS     func   8.5 ps, pass        ``u_tile_7/scan_out[7]`` setup
  TT     func   5.4 ps, pass        ``u_tile_6/scan_out[2]`` hold
  FF     func   4.5 ps, pass        ``u_tile_6/scan_out[2]`` hold
  SS     scan   89.9 ps, 8 failing  ``u_tile_2/scan_en`` setup (flat 6,559.0, Liberty 6,648.9 ps)
  TT     scan   57.1 ps, 8 failing  ``u_tile_2/scan_en`` setup
  FF     scan   43.6 ps, 8 failing  ``u_tile_2/scan_en`` setup
  ====== ====== =================== =========================================

  In the scan mode only the tiles' ``scan_en`` setup checks differ; every
  other scan group is within the func figures. Their cause was not found in
  this run.

No hand-off was made.
