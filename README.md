# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_route.png" width="640" alt="dbf_top placement after its ECO stage, run top-9">

*`dbf_top` after its ECO stage in run top-9 (483.5 x 200.9 um die). The eight
tiles (blue) stand along the north edge and the nine SRAMs (orange) along the
south edge. The top's own cells are green, flip-flops dark. Drawn from the DEF
by `scripts/layout_picture.py`.*

**The design is not signed off.** Both levels give SIGNOFF PASS (runs tile-5
and top-9), and every own check passes but one. The top misses the
specification's outline: 12.0% utilization of the free area against 52%, and
97,118 um² of die against at most 64,400 um². No outline that the
specification allows can meet either (design review R9), so both stay on
`signoff/pending` and the top's level verdict is OPEN.

## Targets

All figures come from runs tile-5 and top-9. Their databases are current at
commit `ac1a75d`, where the last start of run top-9 rebuilt only the tile's
views, byte for byte as committed. The flow has changed since, and the
closure run from an empty build folder will replace these figures. Runs
tile-6 and top-10 tried the changed flow in clones (`runs/`).

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Tile setup at SS, 5% OCV | >= 0 | +28.9 ps | tile-5, `signoff` |
| Tile hold at SS and FF | >= 0 | +10.0 ps at FF | tile-5, `signoff` |
| Tile clock insertion at SS | at most 350 ps | 276.5 ps | tile-5, clock check |
| Tile clock skew | at most 80 ps | 30.2 ps | tile-5, clock check |
| Tile clock pin slew at TT | at most 60 ps | 25.8 ps | tile-5, `signoff` |
| Tile utilization | 58% | 59.6% | tile-5, `signoff` and floorplan check |
| Tile die area | 5,380 to 5,750 um² | 5,470 um² | tile-5, `signoff` |
| Tile cascade latency | at most 4 cycles | 3 | tile-5, `signoff` bench |
| Top setup at SS, 5% OCV | >= 0 | +8.3 ps (`out_ready` to an output-stage clock gate), outputs +23.1 ps | top-9, `signoff` |
| Top hold at SS and FF | >= 0 | +6.8 ps at FF | top-9, `signoff` |
| Top port skew at SS | at most 40.69 ps | 31.0 ps | top-9, `signoff` |
| Top clock pin slew at TT | at most 60 ps | 38.6 ps | top-9, `signoff` |
| Top slew at SS | at most 250 ps | 219.4 ps | top-9, `signoff` |
| Top clock, root to any flip-flop | at most 595 ps, skew 100 ps | 579.6 ps, skew 91.1 ps | top-9, clock check |
| Top utilization of the free area | 52% | 12.0%, open | top-9, floorplan check |
| Top die area | at most 64,400 um² | 97,118 um², open | top-9, `signoff` |
| Tile Liberty against flat timing | within 10 ps | 7.1 ps on every tile port path | top-9, flat timing check |
| SLVT share | at most 25% | tile 0.3%, top 3.6% | tile-5 and top-9, SLVT check |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.24%, top 0.98% | tile-5 and top-9, `signoff` |
| DRC, LVS | clean | 0 DRC, LVS pass at both levels | tile-5 and top-9, `signoff` |
| Scan flush through every chain | pass | tile 8 chains, top 11 | tile-5 and top-9, scan check |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | top-9, `signoff` bench |
| Coverage, mutants | 90% lines and branches, 85% mutants | tile 100%, top 99.6% and 99.1%, and 50 of 50 mutants at each level | tile-5 and top-9, `signoff` |

## Status

Closed:

- Timing, electrical limits, IR drop, DRC and LVS at both levels (runs tile-5 and top-9, `runs/`).
- Flat clock insertion and skew, and agreement of the tile's Liberty views with flat timing (run top-9).
- SRAM hold at SS and FF, met by hold buffers rather than by an early SRAM clock (plan, SRAM clocks, and design review R11).

Open:

- The top's outline, both utilization and die area (design review R9, `signoff/pending`).
- `make signoff` has not yet run in one go from an empty build folder (plan, Open items and known weaknesses).
- The flow changes since run top-9 have been tried in runs tile-6 (SIGNOFF PASS, level PASS) and top-10 (SIGNOFF OPEN on the die area alone, clock check failed on the tile trunk's balance, since fixed in the repair stage), not in one run from an empty folder (plan, Open items and known weaknesses).
- Thin margins and the other known weaknesses are listed in the plan, Open items and known weaknesses.

## Build

Required tools: the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and Python 3 with pytest.

Make `build/` a link to a folder outside the checkout before a long run. Then:

    make ci                     # what CI runs on every landing
    make tile                   # tile to its ECO database and views
    make top                    # top to its ECO database and GDS
    make dbf_tile-place         # one level up to one stage
    make -j4 signoff            # both levels from scratch, signoff and the own checks
    make handoff RUN=top-9      # hand-off views of both levels, under build/handoff/
    make views-commit           # copy the tile's LEF, Liberty and pin order into views/

Stages rerun when the content of their inputs changes. The last stage of each
level is a scripted ECO on the routed database, and `7_eco.odb` and
`7_eco.gds` are what `signoff` judges. `make signoff` runs for hours outside CI
and writes one verdict per level to `build/verdicts/`. A level passes only on
SIGNOFF PASS with every own check passing.

The picture above is drawn with

    $PYTHON_EXE scripts/layout_picture.py build/dbf_top/7_eco.def doc/images/dbf_top_route.png \
      views/dbf_tile.lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef

## Release

No release has been made. A release will be cut from the best routed database
with `make handoff`, and this section will then name its run and commit and
state that the design is not signed off while the outline stays open.
