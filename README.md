# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_route.png" width="640" alt="dbf_top after its ECO stage, run top-7">

*`dbf_top` after its ECO stage, run top-7 (479.1 x 196.6 um core): the eight
tiles in a row along the north edge, the SRAM row and the top's logic below.*

<img src="doc/images/dbf_tile_route.png" width="200" alt="dbf_tile after its ECO stage, run tile-4">

*`dbf_tile` after its ECO stage, runs tile-4 and tile-5 (55.6 x 111.2 um core). Both
pictures are drawn from the final DEF by `scripts/layout_picture.py`.*

**Status: the tile is signed off; the top is not.** `dbf_tile` gives SIGNOFF
PASS and passes its own checks. Run tile-5 built it by `make -j4 signoff-dbf_tile`
from an empty build folder, byte for byte the databases of run tile-4. Its
timing views now carry measured tables of setup, hold and clock-to-output; the
scalar views before them had read the top's paths into the tiles up to 58.8 ps
better than flat timing. On these views the top was built again by make (run
top-7) and gives SIGNOFF FAIL: setup -3.2 ps on one reset path to an output,
port skew 49.9 ps against 40.69, and one clock-net slew of 253 ps against 250.
The fourth failed check, `rebuilt`, counted the views' intermediate files; a
`signoff --only rebuilt` run passes since commit `706000c`. Hold, IR, DRC, LVS, equivalence, gate
simulation, crossings, structure and levels pass. `signoff/pending` lists each
miss with its figure, with flat timing and the utilization of the top's free
area (design review R9). RTL freeze is declared at commit `b0c9fa1` (see the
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
| SLVT share | at most 25% | tile 0.3%, top 3.6% | `scripts/check_vt_share.tcl`, runs tile-5 and top-7 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.24%, top 0.98% | `signoff`, runs tile-3 and top-7 |
| Tile DRC, LVS | clean | 0 DRC, LVS pass | `signoff`, run tile-3 |
| Top setup at SS | >= 0 | -3.2 ps, `rst_n` to `out_valid` (registers: +2.5 ps, `out_ready` to an output-stage clock gate's enable); open | `signoff`, run top-7 |
| Top hold | >= 0 | +5.2 ps at FF | `signoff`, run top-7 |
| Top port skew at SS | at most 40.69 ps | 49.9 ps, `tile_wt_valid[6]`; open | `signoff`, run top-7 |
| Top clock pin slew at TT | at most 60 ps | 40.8 ps | `signoff`, run top-7 |
| Top slew at SS | at most 250 ps | 253.4 ps at `leaf_delay_360/A`, a clock delay buffer; open | `signoff`, run top-7 |
| Top clock, root to any flop | at most 595 ps, skew 100 ps | 571.0 ps, flat skew 82.6 ps | `scripts/check_clock.tcl`, run top-7 |
| Top utilization of the free area | 52% | 12.0% | `scripts/check_floorplan.tcl`, run top-7, open (design review R9) |
| Scan flush through every chain | pass | tile 8 chains, top 11 chains (8 threaded through the tiles) | `scripts/scan_shift.py`, runs tile-5 and top-7 |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | `dbf_top_tb` run `workload` |
| Bench, coverage, mutants | pass, 90% coverage | pass; tile 100% lines and branches, top 99.6% and 99.1%; 50 of 50 mutants | `signoff` in `make ci` |
| Tile Liberty against flat timing | within 10 ps | 2 of 16,688 port checks over (10.0 and 10.4 ps, `u_tile_7` scan outputs); flat setup and hold met, at least +11.0 ps | `scripts/flat_timing.tcl`, run top-7, open |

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

`make ci` runs the model's tests and those of the flow's text tools
(`scripts/view_tables.py`, `scripts/def_short_ends.py`), checks that the vectors are current, runs
`signoff` with `lock,design,bench,coverage,mutants` at both levels, takes the
tile through global placement with its constraint, macro and supply checks,
runs `signoff --early` on the placed tile and on the synthesized top, and holds
the placed tile to its floorplan and scan targets.

## Open

- The top misses three sign-off limits on the new tile views (run top-7,
  `signoff/pending`). Setup is -3.2 ps on `rst_n` to `out_valid`: every cell on
  the path is already SLVT, and a BUFx4f drives 16.1 fF of the reset fan-out at
  58.8 ps. The ECO only swaps flavours after its reroute, so it cannot upsize
  that buffer. Port skew is 49.9 ps: `tile_wt_valid[6]` and five other port
  registers are clocked up to 50 ps after the mean. A clock branch
  (`clknet_3_3_1_clk_regs`) feeds leaf delay buffers spread over 53 um, and its
  far end reads 253 ps of slew. Each needs the ECO or the clock stage to run
  again. That takes about an hour for the ECO alone and three for the clock
  stage on, and it was not done here.
- Flat timing against the tile views (`signoff/pending`): 2 of 16,688 port
  checks lie 10.0 and 10.4 ps from flat timing, both `u_tile_7` scan outputs
  in setup at SS, where the view is the pessimistic side (run top-7). Flat
  setup and hold are met at every tile port. The cause of the two was not
  looked into.
- The tile views' tables hold the late path, and the top's SDC derates the
  tile cell's early arcs by one figure, 0.88, that the views stage does not
  write: a new tile whose early to late ratio moves needs the SDC changed by
  hand (`views/README.md`).
- Utilization of the top's free area (design review R9, no fix within the
  specification).
- `make signoff` has run from an empty build folder for the tile only
  (`make -j4 signoff-dbf_tile`, run tile-5). Run top-7 was built by make in the
  project's own build folder, with the tile's stages up to date, and
  `make -j4 signoff` then ran both levels' checks there. A whole run from an
  empty folder takes about five hours (the tile 1.5, the top's build 2.7 and
  its checks about one), which did not fit beside the top's
  build.
  In the empty folder `signoff` reported its lock check as not applicable.
- Margins are thin: register setup +2.5 ps at SS and hold +5.2 ps at FF (run
  top-7).
- The flow's stages before the ECO read the SDC before their parasitics, so
  their core port budgets count from a register chosen on arrivals without
  wires. Only the top's ECO reads the SDC again. The extraction stage's
  `stage 7_eco` line times the block without wire parasitics.
- The tile's ECO stamp does not cover `scripts/flow_gds.py`, which its
  extraction stage runs. The top's GDS stage does cover it.
- Left in `flow/dbf_top/clock.tcl`: the measured delay step overwrites itself
  in a round without a buffer, so leaves end at or above the target rather
  than within half a step; `feed_east_channel` works out register locations
  twice; the SRAM clock pins come 447.0 to 524.6 ps at SS, against top
  flip-flops from 488.3 ps (run top-7), not the planned 60 ps ahead of them
  all.

