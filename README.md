# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_route.png" width="640" alt="dbf_top after its ECO stage, run top-9">

*`dbf_top` after its ECO stage, run top-9 (479.1 x 196.6 um core): the eight
tiles in a row along the north edge, the SRAM row and the top's logic below.*

<img src="doc/images/dbf_tile_route.png" width="200" alt="dbf_tile after its ECO stage, run tile-4">

*`dbf_tile` after its ECO stage, runs tile-4 and tile-5 (55.6 x 111.2 um core). Both
pictures are drawn from the final DEF by `scripts/layout_picture.py`.*

**Status: both levels give SIGNOFF PASS; at the top every own check passes
but utilization.** `dbf_tile` gives SIGNOFF PASS and passes its own checks
(level PASS). Run tile-5 built it by `make -j4 signoff-dbf_tile` from an empty
build folder, byte for byte the databases of run tile-4. Its timing views carry
measured tables of setup, hold and clock-to-output. On these views the top
gives SIGNOFF PASS in run top-9 (setup +8.3 ps at SS, hold +6.8 ps at FF, port
skew 31.0 ps against 40.69). That run's ECO keeps the wires of the clock nets
it does not change, so the tile clock trunk stays as the clock stage balanced
it: the flat clock skew over every flip-flop is 91.1 ps against 100, and flat
timing lies within 7.1 ps of the tile views on every tile port path. The one
own check left open is the utilization of the top's free area (design review
R9, on `signoff/pending`), so the level verdict of `dbf_top` is OPEN. Run top-9
ran `make -j4 signoff` in a clone whose build folder was empty when run tile-5
began; `make signoff` has not run in one go from an empty folder (see Open).
RTL freeze is declared at commit `b0c9fa1` (see the plan).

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
| SLVT share | at most 25% | tile 0.3%, top 3.6% | `scripts/check_vt_share.tcl`, runs tile-5 and top-9 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.24%, top 0.98% | `signoff`, runs tile-3 and top-9 |
| Tile DRC, LVS | clean | 0 DRC, LVS pass | `signoff`, run tile-3 |
| Top setup at SS | >= 0 | +8.3 ps, `out_ready` to an output-stage clock gate's enable; outputs +23.1 ps | `signoff`, run top-9 |
| Top hold | >= 0 | +6.8 ps at FF | `signoff`, run top-9 |
| Top port skew at SS | at most 40.69 ps | 31.0 ps, `u_beam_cache.tag_enable` | `signoff`, run top-9 |
| Top clock pin slew at TT | at most 60 ps | 38.6 ps | `signoff`, run top-9 |
| Top slew at SS | at most 250 ps | 219.4 ps | `signoff`, run top-9 |
| Top DRC, LVS | clean | 0 DRC, LVS pass | `signoff`, run top-9 |
| Top clock, root to any flop | at most 595 ps, skew 100 ps | 579.6 ps, flat skew 91.1 ps | `scripts/check_clock.tcl`, run top-9 |
| Top utilization of the free area | 52% | 12.0% | `scripts/check_floorplan.tcl`, run top-9, open (design review R9) |
| Scan flush through every chain | pass | tile 8 chains, top 11 chains (8 threaded through the tiles) | `scripts/scan_shift.py`, runs tile-5 and top-9 |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | `dbf_top_tb` run `workload` |
| Bench, coverage, mutants | pass, 90% coverage | pass; tile 100% lines and branches, top 99.6% and 99.1%; 50 of 50 mutants | `signoff` in `make ci` |
| Tile Liberty against flat timing | within 10 ps | every tile port path within 7.1 ps; flat setup at least +10.3 ps at SS, hold +22.7 ps at FF | `scripts/flat_timing.tcl`, run top-9 |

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
the tile registers, splits clock nets with slow loads, routes itself again
with the wires of unchanged clock nets kept (`flow/route_eco.tcl`) and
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

- The tile views' tables hold the late path, and the top's SDC derates the
  tile cell's early arcs by one figure, 0.88, that the views stage does not
  write: a new tile whose early to late ratio moves needs the SDC changed by
  hand (`views/README.md`).
- Utilization of the top's free area (design review R9, no fix within the
  specification).
- `make signoff` has not run in one go from an empty folder. Run tile-5 built
  the tile that way (`make -j4 signoff-dbf_tile`). In the same clone the top
  was then built by make from synthesis (during run top-8), and run top-9 ran
  `make -j4 signoff` there to both verdicts: its ECO, GDS, `signoff` and every
  own check at both levels, over three starts at three commits. A whole run
  from an empty folder takes about five and a half hours and was not made.
  In that clone `signoff` reports its lock check as not applicable;
  `signoff lock` in the project's checkout passes.
- Margins are thin: setup +8.3 ps at SS, hold +6.8 ps at FF and flat clock skew
  91.1 ps against 100 (run top-9).
- The flow's stages before the ECO read the SDC before their parasitics, so
  their core port budgets count from a register chosen on arrivals without
  wires. Only the top's ECO reads the SDC again. The extraction stage's
  `stage 7_eco` line times the block without wire parasitics.
- The tile's ECO stamp does not cover `scripts/flow_gds.py`, which its
  extraction stage runs. The top's GDS stage does cover it.
- Left in `flow/dbf_top/clock.tcl`: the measured delay step overwrites itself
  in a round without a buffer, so leaves end at or above the target rather
  than within half a step; `feed_east_channel` works out register locations
  twice; the SRAM clock pins come 449.3 to 526.9 ps at SS, against top
  flip-flops from 488.4 ps (run top-9), not the planned 60 ps ahead of them
  all.
- The ECO's size step (`size_up_paths`) resized a hold buffer on `out_ready`
  (BUFx2 to BUFx6f) for setup in run top-8. It keeps 10 ps of hold slack at
  the cell's output, read with both corners loaded. In run top-9 setup was met
  after the swaps and the step did not run.
- `flow/route_eco.tcl`, which keeps the clock wires in the top's ECO, repeats
  the routing steps of `reroute_all` in `flow/common.tcl`. Every stage hashes
  `common.tcl`, so merging them reruns both levels from synthesis. The tile's
  ECO still reroutes every wire, the tile's clock tree's too.
- The top's SDC times its core ports against the register nearest the mean
  clock arrival. On a flat netlist that choice falls on a tile register and
  moves every port path by about 14 ps (run top-9), so the flat timing check
  gives the flat runs the pins chosen on the Liberty view.

