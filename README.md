# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_route.png" width="640" alt="dbf_top after its ECO stage, run top-8">

*`dbf_top` after its ECO stage, run top-8 (479.1 x 196.6 um core): the eight
tiles in a row along the north edge, the SRAM row and the top's logic below.*

<img src="doc/images/dbf_tile_route.png" width="200" alt="dbf_tile after its ECO stage, run tile-4">

*`dbf_tile` after its ECO stage, runs tile-4 and tile-5 (55.6 x 111.2 um core). Both
pictures are drawn from the final DEF by `scripts/layout_picture.py`.*

**Status: both levels give SIGNOFF PASS; the top's own checks do not all
pass.** `dbf_tile` gives SIGNOFF PASS and passes its own checks. Run tile-5
built it by `make -j4 signoff-dbf_tile` from an empty build folder, byte for
byte the databases of run tile-4. Its timing views carry measured tables of
setup, hold and clock-to-output. On these views the top gives SIGNOFF PASS in
run top-8 (setup +2.8 ps at SS, hold +3.6 ps at FF, port skew 36.4 ps against
40.69), after its ECO stage split a slow clock branch and resized the gates of
the last failing paths. Three of the top's own checks stay open, each on
`signoff/pending`: the flat clock skew over every flip-flop (101.4 ps against
100), flat timing against the tile views, and the utilization of the top's
free area (design review R9). So the level verdict of `dbf_top` is OPEN.
`make signoff` has not yet run through from an empty folder (see Open). RTL
freeze is declared at commit `b0c9fa1` (see the plan).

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
| SLVT share | at most 25% | tile 0.3%, top 3.8% | `scripts/check_vt_share.tcl`, runs tile-5 and top-8 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.24%, top 0.98% | `signoff`, runs tile-3 and top-8 |
| Tile DRC, LVS | clean | 0 DRC, LVS pass | `signoff`, run tile-3 |
| Top setup at SS | >= 0 | +2.8 ps, `out_ready` to an output-stage clock gate's enable; outputs +21.0 ps | `signoff`, run top-8 |
| Top hold | >= 0 | +3.6 ps at FF | `signoff`, run top-8 |
| Top port skew at SS | at most 40.69 ps | 36.4 ps, `tile_wt_valid[2]` | `signoff`, run top-8 |
| Top clock pin slew at TT | at most 60 ps | 40.4 ps | `signoff`, run top-8 |
| Top slew at SS | at most 250 ps | 218.6 ps | `signoff`, run top-8 |
| Top clock, root to any flop | at most 595 ps, skew 100 ps | 593.2 ps, flat skew 101.4 ps; open | `scripts/check_clock.tcl`, run top-8 |
| Top utilization of the free area | 52% | 12.0% | `scripts/check_floorplan.tcl`, run top-8, open (design review R9) |
| Scan flush through every chain | pass | tile 8 chains, top 11 chains (8 threaded through the tiles) | `scripts/scan_shift.py`, runs tile-5 and top-8 |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | `dbf_top_tb` run `workload` |
| Bench, coverage, mutants | pass, 90% coverage | pass; tile 100% lines and branches, top 99.6% and 99.1%; 50 of 50 mutants | `signoff` in `make ci` |
| Tile Liberty against flat timing | within 10 ps | 62 of 16,688 port checks over, at most 16.4 ps (tiles 0 and 1 among them); flat setup and hold met, at least +13.1 ps | `scripts/flat_timing.tcl`, run top-8, open |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/` | `dbf_tile_tb` and `dbf_top_tb`, self-checking |
| `model/` | Python reference model of the whole function and of one tile, with its tests |
| `tests/` | tests of the flow's text tools (`test_scripts.py`); `cases/`: vectors made by `tests/cases/generate.py`, the bad inputs of the own checks and hand-written cases |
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
    make -j4 signoff SIGNOFF_ARGS=--record   # the same, writing signoff's figures to runs/signoff.csv

Stages rerun when the content of their inputs changes. Each stage writes its
database to `build/LEVEL/` with its logs and reports. The last stage of each
level is a scripted ECO on the routed database (`flow/LEVEL/eco.tcl`: repairs
on extracted parasitics, with setup mended by flavour swaps, then SLVT cells
back to LVT where slack allows; the top's also balances its clock leaves against
the tile registers, splits clock nets with slow loads, routes itself again and
repeats the swaps on the extracted result, and where a path still misses it
resizes that path's gates and routes and extracts once more). The top's GDS is then streamed again from a DEF whose short wire ends
are folded (`flow/stages/gds.tcl`). `7_eco.odb` and `7_eco.gds` are what `signoff` judges.

`make signoff` runs for hours and stays outside CI. It builds the tile, runs
`signoff run signoff/dbf_tile.toml` and the own checks on it, then does the
same for the top, with flat timing added, and prints one verdict per level in
`build/verdicts/`. A level passes only on SIGNOFF PASS with every own check
passing. Each check is a make target of its own: with `-j4` the tile's checks
run while the top is built, and the top's checks run side by side. The stages
are still built one at a time.

`make ci` runs the model's tests and those of the flow's text tools
(`scripts/view_tables.py`, `scripts/def_short_ends.py`), checks that the vectors are current, runs
`signoff` with `lock,design,bench,coverage,mutants` at both levels, takes the
tile through global placement with its constraint, macro and supply checks,
runs `signoff --early` on the placed tile and on the synthesized top, and holds
the placed tile to its floorplan and scan targets.

## Open

- The flat clock skew over every flip-flop of the top, tile flip-flops
  included, is 101.4 ps against 100 (run top-8, `signoff/pending`). The ECO
  reroutes every wire, the clock trunk's too, and the west half of the tile
  trunk came back with 29.6 fF against 22.5 fF on the east half: tiles 0 to 3
  are clocked about 27 ps after tiles 4 to 7. The ECO would need to keep the
  wires of clock nets whose pins it did not change. Not done: it means running
  the ECO again (about two hours with its two reroutes).
- Flat timing against the tile views (`signoff/pending`): 62 of 16,688 port
  checks lie more than 10 ps from flat timing, at most 16.4 ps (run top-8;
  2 checks at 10.4 ps at most in run top-7). The ports printed are on tiles 0
  and 1, behind the west half of the tile clock trunk that the ECO's reroute
  slowed, and each tile's ports differ by one figure, which points at the clock
  side of the views' tables. Not looked into further. Flat setup and hold are
  met at every tile port.
- The tile views' tables hold the late path, and the top's SDC derates the
  tile cell's early arcs by one figure, 0.88, that the views stage does not
  write: a new tile whose early to late ratio moves needs the SDC changed by
  hand (`views/README.md`).
- Utilization of the top's free area (design review R9, no fix within the
  specification).
- `make signoff` has not run through from an empty folder. Run tile-5 built
  the tile that way (`make -j4 signoff-dbf_tile`). `make -j4 signoff` was then
  started again in that folder (the tile's stages current, the top's folder
  empty) and built the top to its finished database with the same stage lines
  as run top-7. Its ECO stage was killed by the kernel's out-of-memory killer
  (19 GB resident) while two `signoff` runs and flat timing ran beside it in
  the project's folder. Run top-8 was built by make in the project's own
  folder. A whole run from an empty folder takes about five and a half hours.
  In the empty folder `signoff` reported its lock check as not applicable.
- Margins are thin: setup +2.8 ps at SS and hold +3.6 ps at FF (run top-8).
- The flow's stages before the ECO read the SDC before their parasitics, so
  their core port budgets count from a register chosen on arrivals without
  wires. Only the top's ECO reads the SDC again. The extraction stage's
  `stage 7_eco` line times the block without wire parasitics.
- The tile's ECO stamp does not cover `scripts/flow_gds.py`, which its
  extraction stage runs. The top's GDS stage does cover it.
- Left in `flow/dbf_top/clock.tcl`: the measured delay step overwrites itself
  in a round without a buffer, so leaves end at or above the target rather
  than within half a step; `feed_east_channel` works out register locations
  twice; the SRAM clock pins come 445.9 to 523.4 ps at SS, against top
  flip-flops from 491.8 ps (run top-8), not the planned 60 ps ahead of them
  all.
- The ECO's size step (`size_up_paths`) resized a hold buffer on `out_ready`
  (BUFx2 to BUFx6f) for setup. It keeps 10 ps of hold slack at the cell's
  output, read with both corners loaded; sign-off hold stayed +3.6 ps at FF.

