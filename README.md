# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_route.png" width="640" alt="dbf_top after its ECO stage, run top-6">

*`dbf_top` after its ECO stage, run top-6 (479.1 x 196.6 um core): the eight
tiles in a row along the north edge, the SRAM row and the top's logic below.*

<img src="doc/images/dbf_tile_route.png" width="200" alt="dbf_tile after its ECO stage, run tile-4">

*`dbf_tile` after its ECO stage, run tile-4 (55.6 x 111.2 um core). Both
pictures are drawn from the final DEF by `scripts/layout_picture.py`.*

**Status: `signoff` passes at both levels; two own checks stay open at the top.** `dbf_tile` gives SIGNOFF PASS (run tile-4, built
by make from the committed flow) and passes its own checks. The top (run
top-6, on the tile's final views) is routed to GDS with 0 router violations.
It gives SIGNOFF PASS in a full run: setup, hold, port skew, clock pin slew, the electrical limits, IR, DRC, LVS, equivalence, gate simulation, crossings, structure and the levels check all pass. Flat skew (94.0 ps) is within its 100 ps. Flat timing against the tile Liberty and the utilization of the
top's free area (design review R9) miss their limits; `signoff/pending` lists
both with their figures. RTL freeze is declared at commit `b0c9fa1` (see the
plan).

## Targets

Figures are `signoff`'s where the source says so, else the flow's or an own
script's, from the run named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Tile setup at SS, 5% OCV | >= 0 | +28.9 ps | `signoff`, runs tile-3 and tile-4 |
| Tile hold at SS and FF | >= 0 | +10.0 ps (FF) | `signoff`, runs tile-3 and tile-4 |
| Tile clock insertion at SS | at most 350 ps | 275.7 ps | `scripts/check_clock.tcl`, run tile-3 (6_final) |
| Tile clock skew | at most 80 ps | 49.2 ps | `scripts/check_clock.tcl`, run tile-3 (6_final) |
| Tile clock pin slew at TT | at most 60 ps | under 60 ps (61.2 ps before the ECO) | `signoff`, run tile-3 |
| Tile utilization | 58% | 59.6% | `signoff` and `scripts/check_floorplan.tcl`, run tile-3 |
| Tile cascade latency | at most 4 cycles | 3 | `signoff` bench, `FIGURE cascade_latency` |
| SLVT share | at most 25% | tile 0.3%, top 3.0% | `scripts/check_vt_share.tcl`, runs tile-3 and top-6 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.24%, top 0.86% | `signoff`, runs tile-3 and top-6 |
| Tile DRC, LVS | clean | 0 DRC, LVS pass | `signoff`, run tile-3 |
| Top setup at SS | >= 0 | +3.6 ps, `out_ready` to an output-stage clock gate's enable | `signoff`, run top-6 |
| Top hold | >= 0 | +1.9 ps at FF | `signoff`, run top-6 |
| Top port skew at SS | at most 40.69 ps | 27.0 ps | `signoff`, run top-6 |
| Top clock pin slew at TT | at most 60 ps | 52.0 ps | `signoff`, run top-6 |
| Top slew at SS | at most 250 ps | 214.6 ps | `signoff`, run top-6 |
| Top clock, root to any flop | at most 595 ps, skew 100 ps | 579.1 ps, flat skew 94.0 ps | `scripts/check_clock.tcl`, run top-6 |
| Top utilization of the free area | 52% | 12.0% | `scripts/check_floorplan.tcl`, run top-6, open (design review R9) |
| Scan flush through every chain | pass | tile 8 chains, top 11 chains (8 threaded through the tiles) | `scripts/scan_shift.py`, runs tile-4 and top-6 |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | `dbf_top_tb` run `workload` |
| Bench, coverage, mutants | pass, 90% coverage | pass; tile 100% lines and branches, top 99.6% and 99.1%; 50 of 50 mutants | `signoff` in `make ci` |
| Tile Liberty against flat timing | within 10 ps | 13,566 port checks over; flat setup -23.6 ps on the tiles' south inputs, flat hold met | `scripts/flat_timing.tcl`, run top-6, open |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/` | `dbf_tile_tb` and `dbf_top_tb`, self-checking |
| `model/` | Python reference model of the whole function and of one tile, with its tests |
| `tests/cases/` | vectors made by `tests/cases/generate.py`, and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode (`func`, `scan`) |
| `flow/` | Tcl flow: `common.tcl`, `synth.tcl`, stages, scan swap and stitch, per-level setup, floorplan, grid, clock and ECO files |
| `signoff/` | sign-off configurations, the specification's limits and `pending` |
| `designs/` | design descriptions for `signoff` |
| `scripts/` | own checks: floorplan and scan targets, SLVT share, clock, flat timing, scan flush, four-state reset, layout picture |
| `doc/` | plan, interface, design review |
| `runs/` | run table and records |

## Use

Required tools: the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, Python 3 with pytest.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. Then:

    make ci                        # the test command: what CI runs on every landing
    make LEVEL=dbf_tile views      # tile to its ECO database and hand-off views
    make handoff                   # copy the tile's LEF, Liberty and pin order into views/
    make top                       # top to its ECO database and GDS
    make dbf_tile-place            # one level up to one stage
    make -j4 signoff               # both levels from scratch, signoff and the own checks

Stages rerun when the content of their inputs changes. Each stage writes its
database to `build/LEVEL/` with its logs and reports. The last stage of each
level is a scripted ECO on the routed database (`flow/LEVEL/eco.tcl`: repairs
on extracted parasitics, with setup mended by flavour swaps, then SLVT cells
back to LVT where slack allows; the top's also balances its clock leaves against
the tile registers, routes itself again and repeats the swaps on the extracted
result). The top's GDS is then streamed again from a DEF whose short wire ends
are folded (`flow/stages/gds.tcl`). `7_eco.odb` and `7_eco.gds` are what `signoff` judges.

`make signoff` runs for hours and stays outside CI. It builds the tile, runs
`signoff run signoff/dbf_tile.toml` and the own checks on it, then does the
same for the top, with flat timing added, and prints one verdict per level in
`build/verdicts/`. A level passes only on SIGNOFF PASS with every own check
passing. Each check is a make target of its own: with `-j4` the tile's checks
run while the top is built, and the top's checks run side by side. The stages
are still built one at a time.

`make ci` runs the model's tests, checks that the vectors are current, runs
`signoff` with `lock,design,bench,coverage,mutants` at both levels, takes the
tile through global placement with its constraint, macro and supply checks,
runs `signoff --early` on the placed tile and on the synthesized top, and holds
the placed tile to its floorplan and scan targets.

## Open

- Flat timing against the tile Liberty (`signoff/pending`). The view's setup
  and hold constraints are scalars, written at no input slew, while the top
  drives the tile inputs at 0.2 to 241 ps of slew at SS (median 22.9 ps,
  90th percentile 110.6 ps, run top-5). No single slew fits them all. The
  view's latest clock tree path is 227.4 ps, while the tile flip-flops come
  246.3 to 276.5 ps after the tile pin on the tile's own extraction.
- Utilization of the top's free area (design review R9, no fix within the
  specification).
- `make signoff` has not been run from a clean checkout. Both levels were
  rebuilt by make from the committed files (runs tile-4 and top-6), and
  `signoff` and the own scripts were run on them one by one.
- Top setup margin is thin: +3.6 ps at SS and +1.9 ps of hold at FF at sign-off (run top-6). The ECO swaps to 12 ps with
  both corners loaded, which read 3.8 ps better than SS alone on run top-6.
- The flow's stages before the ECO read the SDC before their parasitics, so
  their core port budgets count from a register chosen on arrivals without
  wires. Only the top's ECO reads the SDC again. The extraction stage's
  `stage 7_eco` line times the block without wire parasitics.
- The tile's ECO stamp does not cover `scripts/flow_gds.py`, which its
  extraction stage runs. The top's GDS stage does cover it.
- `scripts/def_short_ends.py` has no test in CI. The GDS stage's check was
  seen to fail once, on a copy of the stage that left the folding out
  (5 wires joined).
- Left in `flow/dbf_top/clock.tcl`: the measured delay step overwrites itself
  in a round without a buffer, so leaves end at or above the target rather
  than within half a step; `feed_east_channel` works out register locations
  twice; the SRAM clock pins come 439.5 to 495.4 ps at SS, against top
  flip-flops from 485.0 ps, not the planned 60 ps ahead of them all.

