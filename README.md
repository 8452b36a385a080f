# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_route.png" width="640" alt="dbf_top after its ECO stage, closure run">

*`dbf_top` after its ECO stage in the closure run (483.5 x 200.9 um die). The
eight tiles (blue) stand along the north edge and the nine SRAMs (orange) along
the south edge. The top's own cells are green, flip-flops dark. Drawn from the
DEF by `scripts/layout_picture.py`.*

**The design is not signed off.** In the closure run, made by `make -j4
signoff` from an empty build folder, the tile gives SIGNOFF PASS and the top
SIGNOFF OPEN on its die area goal alone, with every other check and every own
check passing but the top's utilization. The top misses the specification's
outline: 11.9% utilization of the free area against 52%, and 97,118 um² of
die against at most 64,400 um². No outline that the specification allows can
meet either (design review R9), so both stay on `signoff/pending` and the
top's level verdict is OPEN.

## Targets

All figures come from the closure run (`runs/closure.rst`). The tile was
built at commit `883c911`, with its views committed as `b353727`, and the top's
ECO stage and everything after it at `12a7586` (second start), whose other
stage inputs hash the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Tile setup at SS, 5% OCV | >= 0 | +23.2 ps (`iq_valid` to `active_enable`) | `signoff` |
| Tile hold at SS, TT and FF | >= 0 | +10.6 ps at FF | `signoff` |
| Tile clock insertion at SS | at most 350 ps | 277.0 ps | clock check |
| Tile clock skew | at most 80 ps | 29.2 ps | clock check |
| Tile clock pin slew at TT | at most 60 ps | 24.7 ps | `signoff` |
| Tile utilization | 58% | 59.6% | `signoff`, floorplan check |
| Tile die area | 5,380 to 5,750 um² | 5,470 um² | `signoff` |
| Tile cascade latency | at most 4 cycles | 3 | `signoff` bench |
| Top setup at SS, 5% OCV | >= 0 | +13.0 ps (`u_iq_sequencer.step` to `read_bank`), outputs +36.5 ps | `signoff` |
| Top hold at SS, TT and FF | >= 0 | +8.6 ps at FF | `signoff` |
| Top port skew at SS | at most 40.69 ps | 27.3 ps | `signoff` |
| Top clock pin slew at TT | at most 60 ps | 40.0 ps | `signoff` |
| Top slew at SS | at most 250 ps | 224.4 ps | `signoff` |
| Top clock, root to any flip-flop | at most 595 ps, skew 100 ps | 564.9 ps, skew 91.3 ps | clock check |
| Top utilization of the free area | 52% | 11.9%, open | floorplan check |
| Top die area | at most 64,400 um² | 97,118 um², open | `signoff` |
| Tile Liberty against flat timing | within 10 ps | 8.4 ps at most (tile to top, setup at SS) | flat timing check |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | `signoff` bench |
| SLVT share | at most 25% | tile 0.4%, top 3.3% | SLVT check |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.24%, top 0.86% | `signoff` |
| DRC, LVS | clean | 0 DRC, LVS pass at both levels | `signoff` |
| Scan flush through every chain | pass | tile 8 chains, top 11 | scan check |
| Coverage, mutants | 90% lines and branches, 85% mutants | tile 100%, top 99.6% and 99.1%, every mutant caught at both levels | `signoff` |

## Status

Closed:

- The tile: timing, electrical limits, clock, IR drop, DRC, LVS, scan and
  its outline goal (SIGNOFF PASS, level PASS).
- The top: timing, electrical limits, port skew, flat clock insertion and
  skew, agreement of the tile's Liberty views with flat timing, SRAM hold,
  IR drop, DRC, LVS and the scan flush.
- The top's hold miss in the closure run's first start, mended in its ECO
  stage (`12a7586`, `runs/closure.rst`).

Open:

- The top's outline, both utilization and die area (design review R9,
  `signoff/pending`). The top's level verdict is OPEN on it.
- Thin margins and the other known weaknesses are listed in the plan, Open
  items and known weaknesses.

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
    make handoff RUN=closure    # hand-off views of both levels, under build/handoff/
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

Release 1.0 is the commit tagged `v1.0`. Its RTL, constraints and flow are
those that the closure run built (`12a7586`). The commits after it add
`scripts/integration_figures.tcl`, which no stage runs, and documents.

`make handoff RUN=closure` built the hand-off from that run's databases. The
folders are not committed; their manifests, with the size and SHA-256 of
every file, are in `runs/handoff/`.

- `dbf_tile`: GDS, LEF, Liberty at SS, TT and FF, pin order, gate-level
  netlist, SPEF for each corner, SDC for `func` and `scan`, and the early
  derate file of the tile view.
- `dbf_top`: GDS, LEF, Liberty at SS, TT and FF, pin order, gate-level
  netlist, SPEF for each corner, SDC for `func` and `scan`.

`dbf_tile` is signed off (SIGNOFF PASS, level PASS). `dbf_top` is not: its
sign-off is OPEN on the die area goal and its level on the outline (design
review R9), while every other check passes. The design as a whole is
therefore not signed off. `doc/integration.rst` gives the chip team the
outline, pins, clocks, budgets, scan, power and what rests on estimates.
