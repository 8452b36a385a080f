repair-1.2e: slew repair in the second ECO stage, and scan_en on clk alone
==========================================================================

Run repair-1.2d gave the repaired release 1.2 top a finished layout, but its
sign-off failed on slew (59 pins over 250 ps at SS), and flat timing in the
scan mode read the tiles' ``scan_en`` setup checks up to 89.9 ps apart from
the tile views (run record repair-1.2d). This run changed the second ECO
stage and the scan mode's constraints and signed the top off again.

What changed
------------

- ``376279d``: the second ECO stage (``flow/dbf_top_fp2/eco_final.tcl``,
  SLEW ON ROUTED WIRES) resizes the driver of each net that has a pin over
  the flow's 200 ps on the first stage's extracted wires, on the slew those
  wires give, to the smallest drive of its kind and flavour that brings the
  net and the driver's inputs under 180 ps. In run repair-1.2d the first
  stage's reroute took nets in the channel between the second and third
  weight macros 133 to 183 um round for pins 19 to 45 um apart (475.9 ps at
  ``hold24141/A``, driven by an x1 scan flop).
- ``e4557cd``: in the scan mode (``constraints/dbf_top_fp2/scan.sdc``)
  ``scan_en`` has an input delay on ``clk`` only; its paths to the ``hclk``
  chain are crossings and take the crossings' bound. Before, a second input
  delay on ``hclk`` made the port a crossing into every ``clk`` load, tiles
  included, under the crossings' ``set_max_delay -ignore_clock_latency``;
  that bound leaves out the capture clock's latency, which the tile views
  hold inside their setup arcs, and that was the 89.9 ps.

Trials before the run
---------------------

Sessions of their own on repair-1.2d's first-stage database
(``7_eco_routed``, with its SPEF), not part of any make target:

- ``repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 120``
  with BUFx2 to BUFx4 barred, as release 1.0's ECO runs it before its first
  reroute: it found 89 slew violations, resized 41 cells and added 50
  buffers, and left ``hold24141/A`` at 475.9 ps; it chooses on wire
  estimates, which see those pins close together. Run after the second
  stage's edits, with the incremental global route open, it stopped with
  RSZ-0074 (no tree from the global routes of ``net10728``).
- The second stage's edits with the driver resizing: 51 drivers resized, 14
  nets left over 180 ps on the old wires, setup +12.02 ps and hold +7.99 ps
  (both corners loaded), against +12.02 ps and +8.01 ps before it.
- Flat timing at SS in the scan mode on repair-1.2d's signed-off layout,
  ``u_tile_2`` alone: with the hclk-launched paths through ``scan_en`` cut,
  the flat view read 6,639.98 ps and the tile view 6,648.85 ps on
  ``u_tile_2/scan_en`` (8.9 ps apart), where the hclk-launched path had read
  6,558.96 ps flat.

Where and how it ran
--------------------

In the build folder of runs repair-1.2b to repair-1.2d, with the top's
stages at 14 threads:

- ``make -j4 signoff SIGNOFF_ARGS=--record`` at ``376279d``, 16:31 to 19:07
  UTC: ``make`` found every stage up to ``7_eco_routed`` current by content
  and reran the second ECO stage, extraction and GDS, then both levels'
  sign-off and the own checks. The tile gave SIGNOFF PASS and its level
  passes. The top's sign-off gave SIGNOFF FAIL on ``constrained`` alone: the
  false paths that ``376279d`` had put on the hclk-launched ``scan_en``
  paths left crossings unbounded (paths to 84 ``hclk`` scan enables and to
  5,182 ``clk`` ones). Its slew reports read no pin over 250 ps in either mode at any
  corner, worst ``_17277_/B`` at 233.5 ps at SS. Flat timing had started on
  that layout and was stopped.
- At ``e4557cd`` (constraints and documents only after ``376279d``), from
  19:08 UTC: the top's sign-off (``signoff run signoff/dbf_top_fp2.toml
  --record``, the command that ``make`` runs, with its verdict written as
  ``make`` writes it) and, beside it, the flat timing check with the
  command and SDCs that ``make`` gives it, but reading a copy of the first
  sign-off's exported netlist and parasitics (the same database; MD5 of the
  netlist equal) so that the two could run at once, 9 sessions at once.
  The own checks other than flat timing were not rerun: they read the
  database and the design file, which did not change.

The second ECO stage
--------------------

Its edits on the first stage's wires (both corners loaded): 153 cells to
SLVT, 4 to RVT, 27 hold buffers, 13 cells resized on paths under 12 ps, then
51 drivers resized for slew, 14 nets left over 180 ps; +12.02 ps of setup and
+7.99 ps of hold. 90 cells were added, moved or resized and the rest locked;
the wires of 1,732 clock nets were kept. The detailed route on the same
global routes took 1 h 43 min and ended with 0 violations. On its own
extracted wires the stage read +11.82 ps and +7.37 ps, and the last swaps
changed nothing::

    stage 7_eco: cells 36424 flops 5193 | slow wns 11.8 tns 0.0 hold 24.2 | fast wns 143.6 tns 0.0 hold 7.4

Sign-off and own checks
-----------------------

- Tile (at ``376279d``): SIGNOFF PASS (27 passed), level PASS; every own
  check of the tile passes.
- Top (at ``e4557cd``, 19:07 to 19:49 UTC): SIGNOFF OPEN, 29 passed, open
  ``goals`` on the die area alone (89,308 um² against 64,400, on the
  pending list). ``constrained`` passes (19 of 19). Figures:

  - setup +11.7 ps at SS (``out_ready`` to
    ``u_output_stage.g_skid[2].u_gate.u_icg/ENA``), +114.7 ps at TT, +174.6
    ps at FF; outputs +58.8 ps at SS;
  - hold +7.4 ps at FF (``cache_beam[130]`` to ``commit_beam[162]``'s scan
    input), +16.7 ps at TT, +24.2 ps at SS;
  - the scan mode's worst setup +6,428.4 ps at SS, ``scan_en`` to
    ``held_wdata[16]``'s scan enable, a crossing under the bound;
  - slew: no pin over 250 ps in either mode at any corner, worst
    ``_17277_/B`` 233.5 ps at SS and ``wire11904/A`` 224.3 ps at TT and 225.1
    ps at FF;
  - clock pin slew at TT 51.3 ps against 60; port skew at SS 38.1 ps against
    40.69 (``clk``) and 1.1 ps (``hclk``);
  - power 190.2 mW at TT on the workload; static drop 1.382% on VDD and
    1.658% on VSS against 2.0%;
  - 0 DRC markers, LVS pass (0 shorts, 0 of 38,605 nets open); equivalence
    to the synthesized netlist on 5,176 of 5,176 registers and to the RTL on
    5,196 of 5,196; line coverage 99.6%, branch coverage 99.3%, 30 of 30
    mutants caught.

Own checks of the top (at ``376279d``, same database): clock pass
(insertion 578.1 ps against 595, skew 96.6 ps against 100), scan flush pass
(8 chains through the tiles, 5,176 scan flops on the top's 3 chains), SLVT
share pass (3.2%), reset pass, floorplan OPEN (outline, on the pending
list).

Flat timing
-----------

Started at 19:07 UTC at ``e4557cd``, 9 sessions at once, beside the top's
sign-off for its first 42 minutes: 6 reference runs and 30 runs in 7,089 s,
``flat_timing: PASS``.

====== ====== =================== =========================================
Corner Mode   Worst difference    Path
====== ====== =================== =========================================
SS     func   8.4 ps, pass        ``u_tile_7/scan_out[7]`` setup (flat 132.8, Liberty 124.4 ps)
TT     func   5.5 ps, pass        ``u_tile_0/scan_out[2]`` hold
FF     func   4.5 ps, pass        ``u_tile_0/scan_out[2]`` hold
SS     scan   8.4 ps, pass        ``u_tile_7/scan_out[7]`` setup (flat 7,145.0, Liberty 7,136.6 ps)
TT     scan   5.5 ps, pass        ``u_tile_0/scan_out[2]`` hold
FF     scan   4.5 ps, pass        ``u_tile_0/scan_out[2]`` hold
====== ====== =================== =========================================

The tiles' ``scan_en`` checks are no longer the worst in the scan mode; at
SS the flat view read ``u_tile_2/scan_en`` setup at 6,644.7 ps. The top's
level is OPEN: SIGNOFF OPEN on die area and the floorplan check OPEN on the
outline, both on the pending list, and every other check passing (verdict
lines written by hand for the two checks run at ``e4557cd``, as ``make``
writes them).

Integration figures
-------------------

``scripts/integration_figures.tcl`` on the final database and sign-off's
parasitics, one corner a session, run from the tree of links: the clock
reaches the top's flip-flops 481.5 to 578.1 ps after the ``clk`` pin at SS;
the port reference is 467.5 ps at SS, 347.7 ps at TT and 280.5 ps at FF
(``hclk``: 145.0, 106.8 and 85.8 ps); worst setup +11.7 ps at SS and hold
+7.4 ps at FF in its sessions.

No hand-off was made.
