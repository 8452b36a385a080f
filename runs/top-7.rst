top-7: the top built again on tile views with measured port tables
==================================================================

Run top-6 passed ``signoff`` on tile views whose setup and hold constraints
were scalars at no input slew, without derates (run tile-5). Flat timing read
the tiles' south inputs up to 58.8 ps worse than those views did, with flat
setup at -23.6 ps. The views now carry measured tables, and the top's SDC
derates the tile cell's early arcs by 0.88 (``constraints/dbf_top/func.sdc``
and ``scan.sdc``). Both are inputs of every top stage, so ``make top`` built
the top again from synthesis on commit ``eb90dd0`` (the flow and constraints
are those of the final commit). ``make -j4 signoff SIGNOFF_ARGS="--record -j 8"``
then ran ``signoff`` and the own checks at both levels.

Stage lines (the flow's, wire-less before detailed routing)::

    stage 3_place:    cells 22697 flops 5164 | slow wns -27.7 tns -71.8 hold 11.6 | fast wns 79.6 tns 0.0 hold -14.4
    clock: 507 leaves from 551.2 to 575.1 ps against a target of 551.0 ps, tile registers at 531.2 ps
    stage 4_cts:      cells 32939 flops 5164 | slow wns -3.8 tns -3.8 hold 10.7 | fast wns 72.4 tns 0.0 hold 3.1
    stage 5_1_groute: cells 33665 flops 5164 | slow wns -35.9 tns -139.2 hold 15.0 | fast wns 27.5 tns 0.0 hold 2.4
    stage 5_2_droute: cells 33665 flops 5164 | slow wns 38.2 tns 0.0 hold -77.5 | fast wns 189.9 tns 0.0 hold -51.8
    route: 0 violations after rerouting (5_route)
    stage 6_final:    cells 34373 flops 5164 | slow wns 13.5 tns 0.0 hold -77.5 | fast wns 177.6 tns 0.0 hold -51.8
    eco: 2 clock leaves moved to their registers
    eco: tile registers up to 578.3 ps, floor 486.3 ps; 2 leaves raised by 2 buffers, 0 early leaves left as they are
    eco: 89 cells to SLVT on paths under 6 ps
    vt: 0 cells back to LVT, SLVT 1130 of 34823 (3.2%)
    route: 0 violations after rerouting (7_eco)
    worst slack max -38.91
    eco: 113 cells to SLVT on paths under 12 ps
    worst slack max -3.15
    worst slack min 5.15
    def_short_ends: 0 short end segments folded, 4 one-segment wires drawn as rectangles, 3954 end segments with extension 0 kept
    gds: build/dbf_top/7_eco.gds from the folded DEF, no wire joined

Timed at SS alone on extracted wires with the SDC read after the SPEF (a
STA session of the project's own, not a sign-off figure), the detailed-routed database
(``5_2_droute``) had +39.2 ps of setup and no miss. The finished database
before the ECO (``6_final``, after the routed clock balance, hold repair and
a full reroute) had -53.0 ps on 14 endpoints, the worst
``tile_wt_data[90]`` to ``u_tile_7``: one BUFx16f drove 45.6 fF of the weight
broadcast to 352 ps of slew at the tile pin, where the view's setup
constraint is then 76.9 ps. The ECO's long-wire repair buffered those nets
(171 buffers on 162 nets), its hold repair added 277 buffers, and the swaps
took the level to -3.15 ps.

Sign-off
--------

The full ``signoff`` run, with ``--record`` (``build/verdicts/dbf_top/signoff.log``)::

    FAIL  rebuilt      2 of 3 items passed
            fail views/*.lib: 3 files are committed and 6 built: dbf_tile_ff.model.lib, dbf_tile_ss.model.lib, dbf_tile_tt.model.lib
    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 1 pins over; worst leaf_delay_360/A 0.2534 ns (at most 0.25)
            fail slew/scan/SS: 1 pins over; worst leaf_delay_360/A 0.2534 ns (at most 0.25)
    FAIL  slack        35 of 36 items passed
            fail output_setup/func/SS: -0.00315 ns (at least 0), rst_n to out_valid; 1 of 146 endpoints miss, by 0.00315 ns in all
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.049897 ns (at most 0.04069), tile_wt_valid[6]$_SDFF_PN0_/CLK at 0.5346, mean 0.4847; 6 of 1066 port registers over
            fail port_skew/func/TT/clk: 0.048706 ns (at most 0.04069), tile_wt_valid[6]$_SDFF_PN0_/CLK at 0.4101, mean 0.3614; 6 of 1066 port registers over
            fail port_skew/func/FF/clk: 0.046868 ns (at most 0.04069), tile_wt_valid[6]$_SDFF_PN0_/CLK at 0.3392, mean 0.2923; 6 of 1066 port registers over
    figures: bench_symbol_cycles=38057 synth_cells=19341 ... power_mw=190.82 period_ns=0.8138 setup_slack_ns=-0.00315 hold_slack_ns=0.005151 timed_endpoints=28076
    SIGNOFF FAIL dbf_top (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt; not applicable: frozen, antenna, faults, record

Other items of the run: register setup at SS +2.5 ps (``out_ready`` to an
output-stage clock gate's enable), hold +17.0 ps at SS, +15.0 at TT and
+5.2 at FF, clock pin slew 40.8 ps at TT, IR drop 0.97% (VDD) and 0.98% (VSS),
0 DRC markers, LVS, routing, equivalence, gate simulation, crossings and
levels pass.

- ``rebuilt``: the views stage kept ``write_timing_model``'s own output as
  ``views/*.model.lib`` beside the finished views, and the check's pattern
  counted them. From commit ``706000c`` the intermediate files go to
  ``views/model/``. The finished views did not change, so no top stage ran
  again, and ``signoff run signoff/dbf_top.toml --only rebuilt`` then passed
  (5 of 5 items). The full run was not repeated.
- ``slack``: ``rst_n`` to ``out_valid`` is a path from a port to a port through
  the reset fan-out to the outputs (``reset_to_ports``). Every cell on it is
  SLVT. A BUFx4f (``wire25179``) drives 16.1 fF at 58.8 ps. The ECO swaps
  flavours after its reroute but does not resize there, because a resize needs
  another reroute.
- ``clocks``: six registers that face ports are clocked late, the worst
  ``tile_wt_valid[6]`` at 534.6 ps against a mean of 484.7 ps at SS.
- ``electrical``: the clock branch ``clknet_3_3_1_clk_regs`` feeds the leaf
  delay buffers that the clock stage added, spread from x = 36 to 90 um. Its
  far end, ``leaf_delay_360/A``, reads 253.4 ps at SS.

Own checks, by ``make -j4 signoff`` (``build/verdicts/dbf_top/``)::

    floorplan: pass
    vt_share: pass
    clock: pass
    scan_shift: pass
    reset_xcheck: pass

    clock insertion 571.0 ps, limit 595 ps: ok
    clock skew 82.6 ps, limit 100 ps: ok
      top flip-flops, measured             5064    488.3    570.9
      tile flip-flops, sum                23280    533.9    571.0
      SRAM clock pins, not judged             9    447.0    524.6
    vt_share: PASS, SLVT 3.6% of cells, limit 25%
    SCAN PASS dbf_top: 11 chains
    XCHECK PASS dbf_top: up_ready, cp_ready, out_valid, out_first, out_last, ahb_readyout, ahb_resp known after reset

The floorplan check's log reports the outline as OPEN (utilization 12.0% of
the free area, design review R9, on the pending list) and its other checks as
passing. ``signoff.mk`` counted that as pass. From commit ``706000c`` a log
with an OPEN line makes the check's outcome OPEN and the level OPEN.

Flat timing (``scripts/flat_timing.tcl``, both netlists with the SPEF of each
copy, on this run's sign-off layout and parasitics; the worst path through each
tile port by path search, ten sessions side by side, 1,471 s)::

    corner check  group            flat slack   flat - Liberty
    FF     hold   cascade             48.1 ps           2.1 ps
    FF     hold   south inputs        30.5 ps           4.8 ps
    FF     hold   tile to top         45.4 ps           4.8 ps
    FF     setup  cascade            601.4 ps          -2.1 ps
    FF     setup  south inputs       281.0 ps          -3.4 ps
    FF     setup  tile to top        279.0 ps           3.1 ps
    SS     hold   cascade            125.3 ps          -4.9 ps
    SS     hold   south inputs        65.7 ps           7.2 ps
    SS     hold   tile to top         87.5 ps           7.2 ps
    SS     setup  cascade            413.5 ps          -3.2 ps
    SS     setup  south inputs        11.0 ps          -7.9 ps
    SS     setup  tile to top         23.7 ps          10.4 ps
      u_tile_7/scan_out[3] SS setup: flat 226.1 ps, Liberty 216.1 ps, difference 10.0 ps
      u_tile_7/scan_out[0] SS setup: flat 157.6 ps, Liberty 147.2 ps, difference 10.4 ps
    flat_timing: FAIL, 2 tile port checks differ by more than 10.0 ps or have negative flat slack

Flat setup and hold are met at every tile port: the south inputs went from
-23.6 ps (run top-6) to +11.0 ps, because the top was now repaired against
constraints that agree with flat timing. Two of 16,688 port checks lie just
outside 10 ps, both on ``u_tile_7``'s scan outputs in setup at SS, where the
view reads about 10 ps worse than flat timing. The cause was not looked into;
a guess is the early/late split of the scan outputs (their early to late
clock-to-output ratio is about 0.943, the view's tables hold the late path,
and the own check compares the late path). The check stays open on the pending
list.

The pins' slack property, which this script read up to run top-6, reported
``u_tile_4/psum_in[0]`` at 444.3 ps in the flat view where the worst path
through it (``report_checks -through``, ``find_timing_paths``) has 427.3 ps.
The script now searches the worst path through each port. In the flat view
that takes about 0.6 s a port, so the flat runs take two tiles each and all
ten run side by side.

Verdicts of ``make -j4 signoff`` (``build/verdicts/``)::

    level dbf_tile: PASS
    level dbf_top: OPEN   (signoff FAIL; flat_timing FAIL; floorplan, vt_share, clock, scan_shift, reset_xcheck pass)
