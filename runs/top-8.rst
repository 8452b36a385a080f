top-8: the top's ECO again, with a clock branch split and sizes
================================================================

Run top-7 missed three sign-off limits: output setup at SS (-3.15 ps,
``rst_n`` to ``out_valid``), port skew (49.9 ps against 40.69) and slew
(253.4 ps at ``leaf_delay_360/A``). This run changes only the top's ECO stage
(``flow/dbf_top/eco.tcl``, commit ``7a7f5f8``), so ``make LEVEL=dbf_top eco gds``
ran the ECO, the extraction and the GDS stage again on run top-7's finished
database (``6_final``); every stage before them kept its content stamp.
``make -j4 signoff-dbf_top SIGNOFF_ARGS="--record -j 6"`` then ran ``signoff``
and the own checks in the project's build folder.

What the ECO now does, beside what it did in run top-7:

- Clock branch slew. The branch ``clknet_3_3_1_clk_regs`` ran from its buffer
  at x = 202 um to leaf delay buffers from x = 146 to 359 um. Its three loads
  east of x = 260 um read 232 to 284 ps of slew at SS on the flow's
  extraction, and the leaf chain at the far end clocked the six late port
  registers of run top-7. The ECO finds every clock load over 200 ps of slew,
  groups them by their side of the driver, and drives each group from a new
  BUFx12f at its middle (``clock_split_0``, one group in this run).
- Setup by size. After the routed pass and its flavour swaps, a path still
  under 0 ps tries every drive of each gate on it, of the same kind and
  flavour, on the routed wires. The change that gives the endpoint the most
  slack is kept, without lowering the block's worst slack or leaving the
  cell's hold slack under 10 ps, until the endpoint reaches 6 ps or nothing
  helps. The block is then routed and extracted a second time and the swaps
  repeat.

Trials on run top-7's layout, before the run (own STA sessions at SS alone,
not sign-off figures): with the new buffer's wires left out, the six late
registers came 79 ps earlier; ``wire25179``, the BUFx4f on ``rst_n`` to
``out_valid``, read +8.0 ps as a BUFx12f. The size step first resized only
buffers and inverters. On the first routed pass of that first start of this
run, ``out_ready`` to an output-stage clock gate's enable went from -3.7 ps to
0.0 ps that way and to +2.9 ps with the other gates too. That start was
stopped during its second reroute and the run started again with all
combinational gates; the restarted run's first routed pass gave the same
lines (-23.02 ps, then -3.07 ps after the swaps).

ECO lines (``build/dbf_top/logs/7_eco.log``), the flow's figures with both
corners loaded::

    stage 7_eco_before: cells 34373 flops 5164 | slow wns -53.0 tns -247.6 hold 6.2 | fast wns 99.2 tns 0.0 hold -11.5
    eco: 2 clock leaves moved to their registers
    eco: tile registers up to 578.3 ps, floor 486.3 ps; 2 leaves raised by 2 buffers, 0 early leaves left as they are
    eco: 3 loads of clknet_3_3_1_clk_regs (east) over 200.0 ps moved to clock_split_0
    eco: 89 cells to SLVT on paths under 6 ps
    route: 0 violations after rerouting (7_eco)
    worst slack max -23.02
    eco: 156 cells to SLVT on paths under 12 ps
    worst slack max -3.07
    worst slack min 4.92
    eco: hold24360 BUFx2_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, u_output_stage.g_skid[1].u_gate.u_icg/ENA at 0.7 ps
    eco: _26360_ NAND2x1_ASAP7_75t_SL to NAND2x1p5_ASAP7_75t_SL, u_output_stage.g_skid[1].u_gate.u_icg/ENA at 2.6 ps
    eco: _16669_ INVx2_ASAP7_75t_SL to INVx3_ASAP7_75t_SL, u_output_stage.g_skid[1].u_gate.u_icg/ENA at 3.5 ps
    route: 0 violations after rerouting (7_eco_sized)
    worst slack max 2.68
    worst slack min 3.65
    eco: 20 cells to SLVT on paths under 12 ps
    worst slack max 2.68
    worst slack min 3.64
    gds: build/dbf_top/7_eco.gds from the folded DEF, no wire joined

The ECO stage took 127 minutes, with the clean-folder run below routing beside
it; each of its two reroutes took about 45 minutes of that.

Sign-off
--------

The ``signoff --record`` run of ``make -j4 signoff-dbf_top``
(``build/verdicts/dbf_top/signoff.log``) failed only on the pending list:
slack, clocks and electrical passed every item, and each failed on the rule
that a pending row with nothing under it must go::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row dbf_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row dbf_top:slack: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row dbf_top:clocks: remove the row
    SIGNOFF FAIL dbf_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

The three rows were removed (commit ``e2dff5e``) and ``signoff run
signoff/dbf_top.toml --record -j 6 --out build/signoff/dbf_top_final`` was run
on the same layout (``build/verdicts/dbf_top/signoff_final.log``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2503 s
    PASS  levels       1 of 1 items passed
    figures: ... power_mw=190.83 period_ns=0.8138 setup_slack_ns=0.002781 hold_slack_ns=0.003641 timed_endpoints=28076 ...
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, faults, record

It wrote the figures to ``runs/signoff.csv``. The tile's ``signoff`` run in
the same ``make`` gave ``SIGNOFF PASS dbf_tile: 27 passed``.

Items of the run:

- setup at SS +2.8 ps, ``out_ready`` to ``u_output_stage.g_skid[1]``'s clock
  gate enable (run top-7: +2.5 ps); output setup +21.0 ps, ``rst_n`` to
  ``out_valid`` (-3.15 ps).
- hold +3.6 ps at FF (``u_beam_cache.wt_data[107]`` to ``tile_wt_data[107]``),
  +16.1 ps at TT, +23.7 ps at SS.
- port skew at SS 36.4 ps (``tile_wt_valid[2]``) against 40.69, 0 of 1,066
  port registers over (run top-7: 49.9 ps, 6 over); TT 29.5 ps, FF 25.2 ps.
- worst slew 218.6 ps at SS (``_16788_/A``; ``leaf_delay_360/A`` had 253.4);
  clock pin slew at TT 40.4 ps.
- IR drop 0.98% (VDD and VSS), 0 DRC markers over 258 rules, LVS, routing,
  equivalence, gate simulation, crossings, structure and levels pass. Power
  190.8 mW on the workload at TT.

Own checks
----------

By ``make -j4 signoff-dbf_top`` (``build/verdicts/dbf_top/``)::

    vt_share: pass        (SLVT 1,306 cells, 3.8%)
    floorplan: OPEN       (outline: utilization 12.0% of the free area, design review R9)
    reset_xcheck: pass
    scan_shift: pass      (SCAN PASS dbf_top: 11 chains)
    clock: FAIL

    clock dbf_top at SS from build/dbf_top/7_eco.odb, tiles from build/dbf_tile/7_eco.odb
                                          sinks   min ps   max ps
      top flip-flops, measured             5064    491.8    560.6
      tile clk pins, measured                 8    285.5    316.7
      inside one tile, from the tile       2910    246.3    276.5
      tile flip-flops, sum                23280    531.8    593.2
      SRAM clock pins, not judged             9    445.9    523.4
    clock insertion 593.2 ps, limit 595 ps: ok
    clock skew 101.4 ps, limit 100 ps: over

The flat skew went from 82.6 ps (run top-7) to 101.4 ps. The tile clock pins
no longer lie together: tiles 0 to 3 are clocked at 314.0 to 316.7 ps and tiles
4 to 7 at 285.5 to 290.0 ps. In an own STA session at SS on this run's
extraction, the west half of the tile trunk (``tile_clock_0``) drives 29.6 fF
in 88.5 ps and the east half (``tile_clock_1``) 22.5 fF in 61.2 ps. The trunk
is drawn symmetric by the clock stage; the ECO's reroute destroys every wire,
the clock trunk's too, and routed the west half longer this time. The tile
pins read the same on the first and on the second routed pass, so the second
reroute did not cause it. A reroute that keeps the wires of clock nets whose
pins did not change would hold the trunk as the clock stage balanced it; that
needs the ECO to run again and was not done. The miss stands on the pending
list (``dbf_top.clock.skew``).

Flat timing (``scripts/flat_timing.tcl`` in the same ``make``, on the
sign-off layout and parasitics of the first ``signoff`` run of this layout;
ten sessions, 1,803 s)::

    corner check  group            flat slack   flat - Liberty
    FF     hold   cascade             50.1 ps           2.1 ps
    FF     hold   south inputs        18.6 ps           8.2 ps
    FF     hold   tile to top         45.3 ps          -6.3 ps
    FF     setup  cascade            579.5 ps          -2.1 ps
    FF     setup  south inputs       295.6 ps         -11.2 ps
    FF     setup  tile to top        291.7 ps          10.8 ps
    SS     hold   cascade            127.9 ps          -4.9 ps
    SS     hold   south inputs        53.8 ps          11.5 ps
    SS     hold   tile to top         87.6 ps         -11.1 ps
    SS     setup  cascade            386.8 ps          -3.3 ps
    SS     setup  south inputs        13.1 ps         -13.9 ps
    SS     setup  tile to top         17.9 ps          16.4 ps
      u_tile_0/rst_n SS setup: flat 49.2 ps, Liberty 62.6 ps, difference -13.4 ps
      u_tile_0/scan_in[7] SS setup: flat 178.5 ps, Liberty 192.1 ps, difference -13.5 ps
      u_tile_0/scan_in[7] SS hold: flat 53.8 ps, Liberty 42.7 ps, difference 11.1 ps
      ... (20 ports printed, all on u_tile_0 and u_tile_1, setup -13.4 to -13.5 ps, hold 11.1 to 11.5 ps)
    flat_timing: FAIL, 62 tile port checks differ by more than 10.0 ps or have negative flat slack

Flat setup and hold are met at every tile port (at least +13.1 ps setup at
SS, +18.6 ps hold at FF). But 62 checks now lie more than 10 ps from the
views, against 2 in run top-7, and the worst move from 10.4 to 16.4 ps. The 20
that the script prints are all on tiles 0 and 1, on the west half of the
trunk that the reroute slowed, and differ by one figure a tile (-13.5 ps in
setup, +11.1 ps in hold on every scan input of ``u_tile_0``), which points at
the clock side of the views' tables rather than at the data paths. This was
not looked into further; the check stays open on the pending list with this
run's figures.

Same run in an empty build folder
---------------------------------

The folder of run tile-5 (an empty build folder when that run began) was
brought to commit ``2574c2c`` and ``make -j4 signoff SIGNOFF_ARGS="--record -j 4"``
started there at 09:15, niced, beside this run. It rebuilt the tile's views
(``flow/stages/views.tcl`` had changed; the three Liberty views, the LEF and the
pin order came out byte for byte the committed ones), ran the tile's own checks
and ``signoff`` (SIGNOFF PASS, level ``dbf_tile`` PASS), and built the top
from synthesis in its empty top folder. Its stage lines equal run top-7's, and
its ``6_final.odb`` is byte for byte the one this run's ECO started from. The
folder was brought to commit ``7a7f5f8`` before its ECO began, and the ECO's
first routed pass gave the same lines as this run's (worst -3.07 ps after the
swaps, the same three resized cells); it was brought to ``e2dff5e``, which
changes only the pending list, during that ECO. During the second reroute the kernel's
out-of-memory killer ended that openroad (19 GB resident), while the two
``signoff`` runs and the ten flat timing sessions of this run were using the
rest of the machine's 47 GB. Make stopped there (exit 2, after 274 minutes).
It was not started again: the ECO and the top's checks would have taken about
two more hours. So ``make signoff`` has still not been seen to run through
from an empty folder.

Verdicts of ``make -j4 signoff-dbf_top`` (``build/verdicts/dbf_top.txt``),
before the pending rows were removed::

    signoff: SIGNOFF FAIL dbf_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
    floorplan: OPEN, on the pending list
    vt_share: pass
    clock: FAIL
    scan_shift: pass
    reset_xcheck: pass
    flat_timing: FAIL
    level dbf_top: OPEN

With the rows removed, ``signoff`` gives SIGNOFF PASS on this layout (above);
the own checks keep the level open.
