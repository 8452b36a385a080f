top-9: the top's ECO with the clock trunk's wires kept, by make signoff in the empty-folder clone
=================================================================================================

Run top-8 gave SIGNOFF PASS but missed two of the top's own checks: flat
clock skew (101.4 ps against 100) and flat timing (62 of 16,688 port checks
more than 10 ps from the tile views). Its ECO rerouted every wire, and the
west half of the tile clock trunk came back with 29.6 fF against 22.5 fF on
the east half. On run top-8's ``6_final`` (before the ECO) the eight tile
clock pins lay within 14 ps (287.6 to 301.8 ps at SS, own STA session on the
stage's extraction); after its ECO, tiles 0 to 3 read 314.0 to 316.7 ps and
tiles 4 to 7 285.5 to 290.0 ps.

What changed:

- ``flow/route_eco.tcl`` (commit ``58a0776``): the top's routed passes take
  the pins of every routed net before the first edit (instance, pin, cell
  without its flavour, place, orientation). Before each reroute, a clock net
  whose pins are unchanged keeps its wires; every other signal wire is taken
  up as before, and the block is routed globally and in detail. The detailed
  router leaves nets that already have wires out of its first pass. Only
  signal nets are routed whole, because incremental routing of every
  unchanged net stalled after an ECO at the tile (run tile-3).
- ``flow/dbf_top/eco.tcl`` (``6826a7f``): one centroid procedure for the leaf
  move and the clock split, and the split keeps the net object. The ECO lines
  below name the same leaves, loads and buffer as run top-8's.
- ``Makefile`` (``46c3516``): the views stage empties ``build/dbf_tile/views``
  before it writes.
- ``scripts/flat_timing.tcl`` (``ac1a75d``): the flat runs time the top's
  ports against the pins that the SDC chooses on the Liberty view (see Flat
  timing).

Where and how it ran
--------------------

In the clone of run tile-5, whose ``build/`` was an empty folder when that run
began. Every stage there was built by make from committed files: the tile in
run tile-5, the top from synthesis to ``6_final`` during run top-8 (at
``2574c2c`` and ``7a7f5f8``; its ``6_final.odb`` is byte for byte the one run
top-8's ECO started from). Its ECO had been killed then by the out-of-memory
killer. ``make -j4 signoff SIGNOFF_ARGS="--record -j 6"`` was started there
three times, niced; beside it ran only short STA sessions of the
investigation below and one floorplan check:

1. At ``58a0776``, 14:37 UTC. Stopped about one minute in, during the ECO's
   first steps, to commit the centroid change; no stage had finished.
2. At ``6826a7f``, 14:38 to 16:27 (109 minutes). The tile's views and stages
   were current; its checks ran again and passed. The top's ECO ran (51
   minutes, one reroute), then its extraction and GDS stages, ``signoff`` and
   the own checks. ``signoff`` failed only on ``rebuilt``; flat timing failed
   (both below). The level verdict was OPEN.
3. At ``ac1a75d``, 16:42 to 17:42 (59 minutes), with the tile's views stamp
   deleted so that the views stage ran again under the new recipe. It emptied
   the views folder and wrote the three Liberty views, the LEF and the pin
   order byte for byte as committed in ``views/``; the top's stages, whose
   stamps hash those views, did not run again. Every check ran again at both
   levels.

ECO lines (``build/dbf_top/logs/7_eco.log``), the flow's figures with both
corners loaded::

    stage 7_eco_before: cells 34373 flops 5164 | slow wns -53.0 tns -247.6 hold 6.2 | fast wns 99.2 tns 0.0 hold -11.5
    eco: 2 clock leaves moved to their registers
    eco: tile registers up to 578.3 ps, floor 486.3 ps; 2 leaves raised by 2 buffers, 0 early leaves left as they are
    eco: 3 loads of clknet_3_3_1_clk_regs (east) over 200.0 ps moved to clock_split_0
    eco: 89 cells to SLVT on paths under 6 ps
    vt: 0 cells back to LVT, SLVT 1130 of 34812 (3.2%)
    route: wires of 1735 clock nets kept, 43 changed clock nets rerouted (7_eco)
    route: 0 violations after rerouting (7_eco)
    worst slack max -22.70
    worst slack min 6.76
    eco: 123 cells to SLVT on paths under 12 ps
    worst slack max 7.24
    worst slack min 6.76
    gds: build/dbf_top/7_eco.gds from the folded DEF, no wire joined

Up to the reroute these are run top-8's lines. The 43 rerouted clock nets are
those whose pins an edit or the legalization changed; they were not listed
one by one. With setup at +7.24 ps after the swaps, the size step and
the second routed pass did not run. The detailed route took 44 minutes.

Tile clock pins at SS, own STA session on the first routed pass's extraction
(the same figures as the clock check's below)::

    u_tile_0/clk 290.2   u_tile_1/clk 290.0   u_tile_2/clk 298.6   u_tile_3/clk 298.6
    u_tile_4/clk 302.9   u_tile_5/clk 298.2   u_tile_6/clk 301.9   u_tile_7/clk 303.1

Sign-off
--------

Start 2 (its ``build/verdicts/dbf_top/signoff.log``, of which a copy was kept
outside the build folder): every check passed except ``rebuilt``::

    FAIL  rebuilt      2 of 3 items passed, 0 s
            fail views/*.lib: 3 files are committed and 6 built: dbf_tile_ff.model.lib, dbf_tile_ss.model.lib, dbf_tile_tt.model.lib
    SIGNOFF FAIL dbf_top (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, faults, record

The three files were the views stage's model files from before their move to
``views/model/`` (commit ``706000c``), left in this folder's views since an
earlier start of run tile-5. The views stage now empties its folder first.

Start 3 (``build/verdicts/dbf_top/signoff.log``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=190.82 period_ns=0.8138 setup_slack_ns=0.008321 hold_slack_ns=0.00676 timed_endpoints=28076 ...
    SIGNOFF PASS dbf_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Its figures equal start 2's and are in ``runs/signoff.csv``. The tile gave
``SIGNOFF PASS dbf_tile: 26 passed`` in both starts. In this folder
``signoff`` finds no specification lock and reports ``lock`` as not
applicable; ``signoff lock`` in the project's own checkout gives LOCK PASS
(0 of 2 locked files missing or changed).

Items of start 3:

- setup at SS +8.3 ps, ``out_ready`` to ``u_output_stage.g_skid[1]``'s clock
  gate enable (run top-8: +2.8 ps); output setup +23.1 ps, ``rst_n`` to
  ``out_valid``.
- hold +6.8 ps at FF (``u_beam_path.u_feeder.g_layer[6].shadow_stored[21]``
  to ``shadow_ended[6]``; run top-8: +3.6 ps), +13.6 ps at TT, +22.0 ps at SS.
- port skew at SS 31.0 ps against 40.69 (``u_beam_cache.tag_enable``), 0 of
  1,066 port registers over; TT 25.0 ps, FF 21.0 ps.
- worst slew 219.4 ps at SS (``_16788_/A``); clock pin slew at TT 38.6 ps.
- IR drop 0.98% on VDD and VSS, 0 DRC markers, LVS, routing, equivalence,
  gate simulation, crossings, structure and levels pass. Power 190.8 mW on the
  workload at TT.

Own checks
----------

Start 3's verdicts (``build/verdicts/dbf_top.txt``)::

    signoff: SIGNOFF PASS dbf_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    floorplan: OPEN, on the pending list, see build/verdicts/dbf_top/floorplan.log
    vt_share: pass
    clock: pass
    scan_shift: pass
    reset_xcheck: pass
    flat_timing: pass
    level dbf_top: OPEN

and ``level dbf_tile: PASS`` with every check passing. The floorplan item
left open is the outline: 12.0% of the free area against 52% (design review
R9). SLVT is 1,253 cells (3.6%). The scan flush passes on 11 chains.

Clock (``scripts/check_clock.tcl``, the same in starts 2 and 3)::

                                          sinks   min ps   max ps
      top flip-flops, measured             5064    488.4    565.2
      tile clk pins, measured                 8    290.0    303.1
      inside one tile, from the tile       2910    246.3    276.5
      tile flip-flops, sum                23280    536.3    579.6
      SRAM clock pins, not judged             9    449.3    526.9
    clock insertion 579.6 ps, limit 595 ps: ok
    clock skew 91.1 ps, limit 100 ps: ok

Flat timing
-----------

Start 2 failed on 24 checks, all at SS setup: ``rst_n`` of every tile (-13.4
to -14.2 ps), ``scan_in[0]`` to ``[7]`` of ``u_tile_0`` (-13.8 to -13.9 ps)
and ``scan_out[0]`` to ``[7]`` of ``u_tile_7`` (+12.0 to +16.9 ps). Each of
these paths starts or ends at a top port. The top's SDC times its core ports
against the register nearest the mean clock arrival (``at_mean_arrival``). An
own STA session printed that choice in both views at SS: a top register
(``u_beam_path.u_beam_cache.sequence_layer[2]``) on the Liberty view, and a
tile register (``u_tile_5/g_lane[0].u_lane.partial_q_s3[69]``) in the flat
view, where the 23,280 tile flip-flops draw the mean later. That moved every
path from or to a top port by about 14 ps, in opposite directions for inputs
and outputs.

``scripts/flat_timing.tcl`` now runs the Liberty view once a corner to print
the chosen pins, and the flat runs read the SDC with those pins in place of
``at_mean_arrival``. A reference run that chooses no pin for a clock whose
SDC calls it fails (``tests/cases/flat_timing/top_no_reference.sdc``, seen to
fail); the older case still fails on its views. On start 2's layout, before
start 3, one flat run at SS gave ``u_tile_0/rst_n`` 40.2 ps against 43.3 ps
on the Liberty view (29.4 ps before). Start 3::

    flat_timing: clk ports at SS count from u_beam_path.u_beam_cache.sequence_layer[2]$_DFFE_PP_/CLK, in both views
    flat_timing: clk ports at FF count from u_beam_path.commit_beam[57]$_DFF_P_/CLK, in both views
    flat_timing: 10 runs in 1321 s
    corner check  group            flat slack   flat - Liberty
    FF     hold   cascade             44.0 ps           2.1 ps
    FF     hold   south inputs        22.7 ps           4.6 ps
    FF     hold   tile to top         44.1 ps           5.0 ps
    FF     setup  cascade            604.0 ps          -2.2 ps
    FF     setup  south inputs       280.8 ps          -2.3 ps
    FF     setup  tile to top        271.9 ps          -2.2 ps
    SS     hold   cascade            120.3 ps          -4.9 ps
    SS     hold   south inputs        73.0 ps           7.1 ps
    SS     hold   tile to top         85.1 ps           7.1 ps
    SS     setup  cascade            416.3 ps          -3.2 ps
    SS     setup  south inputs        10.3 ps          -3.7 ps
    SS     setup  tile to top         28.7 ps           6.1 ps
    flat_timing: PASS, every tile port path within 10.0 ps of the Liberty model

After start 3 the script's file reads became one procedure and its timing
line counts the reference runs, in a later commit. That version, run
by hand on start 3's sign-off files, printed the same port slacks in all
twelve logs and the same table (``2 reference runs and 10 runs in 1296 s``);
both cases in ``tests/cases/flat_timing`` still fail.

Not done and weaknesses
-----------------------

- The level verdict of ``dbf_top`` stays OPEN on the utilization of the free
  area (design review R9).
- This is not a run of ``make signoff`` from an empty folder in one go: the
  folder was empty when run tile-5 began, and its stages were built over
  several starts and commits. A run from empty takes about five and a half
  hours and was not made.
- ``flow/route_eco.tcl`` repeats the routing steps of ``reroute_all`` in
  ``flow/common.tcl``, which every stage hashes; merging them reruns both
  levels from synthesis. The tile's ECO still reroutes every wire.
- The flat skew of 91.1 ps leaves 8.9 ps; hold at FF +6.8 ps and setup at SS
  +8.3 ps are thin.
- ``at_mean_arrival`` chooses differently on the flat netlist than on the
  top with tile views, so a flat analysis with the top's SDC moves the port
  budgets by about 14 ps unless its reference pins are given, as the flat
  timing check now does.
