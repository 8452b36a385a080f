# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_tile_route.png" width="240" alt="Routed dbf_tile, run tile-2">

*`dbf_tile` after detailed routing, run tile-2 (55.6 x 111.2 um core).*

**Status: not signed off.** The tile is routed to GDS with setup met and hold still
open. The top has its clock tree but misses the clock limits, and it is not routed. No level
has had a full `signoff` run yet. The figures below come from commit
`0135833` and later, and the runs named, and `signoff/pending` lists every miss. The routed tile (run tile-2) is the RTL before
the three-stage Booth products; the committed RTL and flow (17,622 tile cells
at synthesis) have been run through global placement only.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Tile setup at SS, 5% OCV | WNS >= 0 | +36.5 ps (flow, after detailed routing) | run tile-2 |
| Tile hold at SS and FF | >= 0 | -20.7 ps SS, -12.4 ps FF (final database) | run tile-2, open |
| Top setup at SS | WNS >= 0 | -21.8 ps after the clock tree, hold -2.3 ps at FF | run top-1, open |
| Tile cascade latency | at most 4 cycles | 3 | `dbf_tile_tb`, `FIGURE cascade_latency` |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | `dbf_top_tb` run `workload` |
| Tile clock insertion at SS | at most 350 ps | 246.9 ps | `scripts/check_clock.tcl`, run tile-2 |
| Tile clock skew | at most 80 ps | 52.3 ps | `scripts/check_clock.tcl`, run tile-2 |
| Top clock insertion, root to any flop | at most 595 ps | 343 to 623 ps at the top's registers, skew 279 ps | run top-1, open |
| Tile utilization | 58% | 66% | `scripts/check_floorplan.tcl`, run tile-2, open |
| Top utilization of the free area | 52% | 7.2% | run top-1, open (design review R9) |
| Top channels | at most 12 um | 6.2 um | `scripts/check_floorplan.tcl`, run top-1 |
| SLVT share | at most 25% | tile 26.2% (final), top 1.2% (placed) | `scripts/check_vt_share.tcl`, open at the tile |
| Static IR drop | tile 1.0%, top 2.0% | tile 1.50% VDD, 1.54% VSS (flow estimate, not sign-off's) | run tile-2, open |
| Tile Liberty against flat timing | within 10 ps | not measured | `scripts/flat_timing.tcl`, open |
| Tile DRC after routing | 0 | 0 router violations, 0 antenna | run tile-2 |
| Bench, coverage, mutants | pass | pass at both levels, 50 of 50 mutants caught | `make ci` |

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
    make LEVEL=dbf_top eco         # top to its ECO database and GDS
    make dbf_tile-place            # one level up to one stage
    make signoff                   # both levels from scratch, signoff and the own checks

Stages rerun when the content of their inputs changes. Each stage writes its
database to `build/LEVEL/` with its logs and reports. The last stage of each
level is a scripted ECO on the routed database (`flow/LEVEL/eco.tcl`: hold and
setup repair on extracted parasitics, then SLVT cells back to LVT where slack
allows); `7_eco.odb` and `7_eco.gds` are what `signoff` judges.

`make signoff` runs for hours and stays outside CI. It builds the tile, runs
`signoff run signoff/dbf_tile.toml` and the own checks on it, then does the
same for the top, with flat timing added, and prints one verdict per level in
`build/verdicts/`. A level passes only on SIGNOFF PASS with every own check
passing.

`make ci` runs the model's tests, checks that the vectors are current, runs
`signoff` with `lock,design,bench,coverage,mutants` at both levels, takes the
tile through global placement with its constraint, macro and supply checks,
runs `signoff --early` on the placed tile and on the synthesized top, and holds
the placed tile to its floorplan and scan targets.

## Open

- `make signoff`, which rebuilds both levels to GDS and runs `signoff` and the
  own scripts, is not written yet, and no full `signoff` run has been made.
- The tile's hold ECO, SLVT recovery and the utilization target are open.
- The top's clock insertion and skew, routing, grid analysis and flat timing are open.
- The tile's hand-off views (LEF, Liberty at SS, TT and FF, pin order) are
  built by `make LEVEL=dbf_tile views` but not committed yet.
- RTL freeze has not been declared.
