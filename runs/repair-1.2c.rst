repair-1.2c: the ECO stage of the repaired release 1.2 top, resumed
=====================================================================

Run repair-1.2b built the repaired release 1.2 top to ``6_final`` and was
stopped in the ECO stage's second reroute (run record repair-1.2b). This run
was to finish that stage from repair-1.2b's ``6_final``, then sign off both
levels and run the flat timing check at its six corner and mode pairs.

Where and how it ran
--------------------

``make -j4 signoff SIGNOFF_ARGS=--record`` at ``81a2fc0``, 02:41 UTC, in
repair-1.2b's build folder, with the top's stages at 14 threads. The
commits after ``ec8c510`` change documents only, so ``make`` found every
stage of both levels up to ``6_final`` current by the content of its inputs
and started the top at its ECO stage. The tile's sign-off ran beside it.

- Tile: SIGNOFF PASS (27 passed), and its own checks (SLVT share,
  floorplan, clock, scan flush, reset) passed: level PASS.
- Top: the ECO stage stopped with an error at 06:12 UTC, 3 h 31 min in, so
  the top has no ``7_eco`` database, no GDS, no sign-off, no own checks and
  no flat timing. ``make`` ended with exit status 2.

The ECO stage
-------------

The stage repeats exactly. Its lines up to the second reroute equal run
repair-1.2b's, and its database after the first routed pass
(``7_eco_routed.odb``) is the same bytes (MD5 ``23ea93de...``) as
repair-1.2b's, kept outside the build before this run. The first reroute
ended at 04:32 and the second at 06:11, with 90 and 81 minutes of detailed
routing (the router's own totals; a CI run at the lowest priority shared
the machine for 18 minutes of the first). The stage's lines after the size step::

    route: wires of 1778 clock nets kept, 6 clock nets rerouted (7_eco_sized)
    route: 0 violations after rerouting (7_eco_sized)
    worst slack max -38.33
    worst slack min -4.94
    eco: 70 cells to SLVT on paths under 12 ps
    eco: 1 cells to RVT on hold paths under 4 ps
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 14 EST-0104

The error comes from ``repair_timing -hold`` in the stage's routed pass
(release 1.0's ECO file, ``routed_pass``), which runs when the swaps leave a
hold miss. The same call passed on the first routed pass (14 hold buffers).
A session of its own on the saved ``7_eco_sized_routed.odb`` with its SPEF,
SS and FF loaded as in the stage, read the same -38.33 and -4.94 ps, and
there ``repair_timing -hold -hold_margin 4 -max_buffer_percent 1`` inserted
3 buffers and left +4.05 ps at FF without an error. So the error depends on
what the stage's session did before; its cause was not found.

Had the call passed, its hold buffers would have stayed unrouted unless
legalization moved them: the routed pass adds them after its reroute, no
pass follows the second one, and the stage routes again only when
legalization moves or adds a cell.

What the second reroute left
----------------------------

Sessions of their own on ``7_eco_sized_routed.odb`` and its SPEF, one corner
each, with release 1.2's functional mode, before the stage's swaps:

- SS, setup: nine endpoints miss. ``access_rdata[21]`` -38.3 ps,
  ``u_section_table.occupancy[1][21]`` -19.2 ps, the ``rst_n`` pins of
  tiles 0 and 1 -16.8 and -10.2 ps, ``occupancy[0][4]`` and ``[0][10]``
  -9.5 and -9.1 ps, ``queue_full[1]`` -8.9 ps, ``u_beam_cache.wt_data[110]``
  -8.3 ps and ``up_ready`` -6.7 ps. Before this reroute the size step had
  taken the three endpoints that it worked on to +8.2, +37.2 and +40.7 ps.
- FF, hold: ``cache_beam[151]`` -4.9 ps at D and -1.9 ps at SI.
- On ``access_rdata[21]`` the launch clock runs from ``clk`` through
  ``clkbuf_0_clk``, six delay buffers, ``clkbuf_leaf_18_clk``, the AHB
  crossing's access gate and two buffers of its gated tree, and reaches
  ``access_index[1]`` at 515.6 ps (late). The capture clock runs through the
  register tree (``clkbuf_regs_0_clk`` to ``clkbuf_leaf_75_clk_regs``) and
  reaches ``access_rdata[21]`` at 434.6 ps early, with 5% OCV, and 504.2 ps
  late. The two paths share only the ``clk`` port, so no reconvergence
  pessimism comes back, and the derates of both whole clock paths count
  against this single-cycle path. On the data side ``_26876_``
  (``OAI21x1``, SLVT) drives 25.3 fF with 269.9 ps of slew.

A session of its own on the same database and SPEF, SS and FF loaded as in
the stage, with the procedures of release 1.0's ECO file, made the stage's
swaps again (70 cells to SLVT, 1 to RVT, the same counts as the stage) and
then read, on path queries: setup -14.7 ps at ``u_tile_0/rst_n``, -3.0 ps
at ``access_rdata[21]`` and -1.3 ps at ``u_tile_1/rst_n``, every other
endpoint met (next ``access_rdata[2]`` at +4.8 ps); hold -2.2 ps at
``cache_beam[151]`` D and -1.9 ps at its SI. A comment in release 1.0's
ECO file says that one corner a session, as sign-off reads, gave setup
about 4 ps worse than both corners loaded (run top-6). These misses need new or larger cells, and
so routing, after the last reroute.

Each full reroute draws the long wires again, so a path that the previous
pass mended can miss after the next. The worst path after route repair
(``access_rdata[1]``, -160.8 ps), after the ECO's first reroute and swaps
(a C-plane clock gate's enable, -43.4 ps) and after its second
(``access_rdata[21]``, -38.3 ps) are three different paths.

``scan_en`` in the shift mode
-----------------------------

Sessions of their own on the same database and SPEF with release 1.2's
shift mode (``constraints/dbf_top_fp2/scan.sdc``), one corner each, on the
paths from the ``scan_en`` port: hold +17.2 ps at FF and +52.2 ps at SS
(``u_registers.saturation_seen`` SE), setup 6,524.0 ps at SS and
6,923.4 ps at FF, with tile 7's ``scan_en`` pin among the three worst
setup endpoints of ``clk`` at both corners. These are readings of the flow's
database before the stage's end, not sign-off figures.

A trial of rerouting only the changed nets
------------------------------------------

A session of its own on ``7_eco_sized_routed.odb`` and its SPEF, at 14
threads, followed the recipe for an ECO on a routed block that
``signoff help closing`` gives (ECOs):
``global_route -start_incremental``, then 3 hold buffers
(``repair_timing -hold``) and ``_26876_`` to ``OAI21x2``, legalization, the
wires of every net whose pins changed taken up (826 nets), then
``global_route -end_incremental`` and ``detailed_route`` with the stage's
arguments. The router's first iteration reached 13,114 violations at 80%
after about 14 minutes, the pace and count of a full reroute, so it was
stopped there. With this router and this block, a reroute of the changed
nets alone did not stay local; why was not found. The comment on the
flow's reroute procedure (``flow/common.tcl``) gives why incremental routing
was set aside before: on the tile it stopped with GRT-0232 after repair and
stalled at about 560 violations after an ECO (run tile-3).

A second such session made the stage's last swaps first (the same 70 and 1
cells), then 3 hold buffers (hold +6.3 ps and setup -14.7 ps before
routing), with the same reroute of the 826 nets whose pins changed. The
router's iterations left 16,713, 9,746 and 7,972 violations, against
12,504, 1,604 and 1,126 on the stage's full second reroute, so it was
stopped about an hour in, during its fourth iteration. Neither session
showed whether the unchanged nets keep their wires.

The sessions above ran from a tree of links to the repository and the
build outside the checkout; their scripts are not kept.

What was not done
-----------------

- The top's ECO to its end, its GDS, sign-off and own checks, the flat
  timing check at its six corner and mode pairs, the hand-off and the
  integration figures of the repaired top.
- The cause of EST-0104 in the stage's session.
- The clock paths of the register read were read on ``access_rdata[21]``
  only.
