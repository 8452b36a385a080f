# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_eco1.png" width="640" alt="dbf_top of release 1.1 after its ECO, release run release-1.1">

*`dbf_top` of release 1.1 after its ECO in the release run release-1.1 (483.5 x 200.9 um die).
The eight tiles (blue) stand along the north edge and the nine SRAMs (orange)
along the south edge. The top's own cells are green, flip-flops dark, and the
655 cells that the ECO added are red: the saturation flag by the output stage
at the east edge, the counter and read multiplexer by the register block.
Drawn from the DEF by `scripts/layout_picture.py`.*

Release 1.1 adds an output saturation count (`SATURATIONS` at 0x02C,
`STATUS` bit 6) as an ECO on release 1.0's top: the released RTL, flow and
database stay as they are, the change is a patch in `eco/`, and
`flow/dbf_top_eco1/` edits the released top's database.

**The design is not signed off.** The tile gives SIGNOFF PASS. The release
1.1 top (sign-off configuration `dbf_top_eco1`) gave SIGNOFF OPEN in the
release run, one `make -j4 signoff` from an empty build folder at `db306e7`,
on the die area goal alone, which no outline that the specification allows
can meet (design review R9). Every other check passes, lock, equivalence and
the frozen start included, except antenna, faults and record, which sign-off
reads as not applicable; every own check passes but the outline. Run
eco1-4's slew miss (261.3 ps against 250) is mended by a flavour swap of the
released drivers concerned (224.1 ps at worst in the release run).

## Targets

The tile is release 1.0's in both releases, with the closure run's figures
(`runs/closure.rst`); the release 1.1 run rebuilt it from an empty folder at
`db306e7` to the same database and sign-off figures (SIGNOFF PASS). The top's
figures are the closure run's for release 1.0 (commit `12a7586`) and the
release run's for release 1.1 (`runs/release-1.1.rst`: `make -j4 signoff`
from an empty build folder at `db306e7`).

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Tile setup at SS, 5% OCV | >= 0 | +23.2 ps (`iq_valid` to `active_enable`) | same tile | `signoff` |
| Tile hold at SS, TT and FF | >= 0 | +10.6 ps at FF | same tile | `signoff` |
| Tile clock insertion at SS | at most 350 ps | 277.0 ps | same tile | clock check |
| Tile clock skew | at most 80 ps | 29.2 ps | same tile | clock check |
| Tile clock pin slew at TT | at most 60 ps | 24.7 ps | same tile | `signoff` |
| Tile utilization | 58% | 59.6% | same tile | `signoff`, floorplan check |
| Tile die area | 5,380 to 5,750 um² | 5,470 um² | same tile | `signoff` |
| Tile cascade latency | at most 4 cycles | 3 | same tile | `signoff` bench |
| Top setup at SS, 5% OCV | >= 0 | +13.0 ps, outputs +36.5 ps | +8.0 ps (`u_iq_sequencer.step` to `read_bank`), outputs +37.8 ps | `signoff` |
| Top hold at SS, TT and FF | >= 0 | +8.6 ps at FF | +6.4 ps at FF | `signoff` |
| Top port skew at SS | at most 40.69 ps | 27.3 ps | 28.1 ps | `signoff` |
| Top clock pin slew at TT | at most 60 ps | 40.0 ps | 40.0 ps | `signoff` |
| Top slew at SS | at most 250 ps | 224.4 ps | 224.1 ps | `signoff` |
| Top clock, root to any flip-flop | at most 595 ps, skew 100 ps | 564.9 ps, skew 91.3 ps | 565.0 ps, skew 91.6 ps | clock check |
| Top utilization of the free area | 52% | 11.9%, open | 12.0%, open | floorplan check |
| Top die area | at most 64,400 um² | 97,118 um², open | 97,118 um², open | `signoff` |
| Tile Liberty against flat timing | within 10 ps | 8.4 ps at most | 8.4 ps at most | flat timing check |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | 38,057 | `signoff` bench |
| SLVT share | at most 25% | tile 0.4%, top 3.3% | top 3.3% | SLVT check |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.24%, top 0.86% | top 0.86% | `signoff` |
| DRC, LVS | clean | 0 DRC, LVS pass at both levels | 0 DRC, LVS pass | `signoff` |
| Scan flush through every chain | pass | tile 8 chains, top 11 | top 11 chains, pass | scan check |
| Coverage, mutants | 90% lines and branches, 85% mutants | tile 100%, top 99.6% and 99.1%, every mutant caught | 99.6% and 99.3%, every mutant caught | `signoff` |
| Equivalence to the synthesized RTL | proved | pass | pass, 5,183 registers | `signoff` |
| ECO: pins, pin order, outline, placement, clock tree of 1.0 | kept | | kept; 201 removed cells and 25 new clock sinks listed | `signoff` frozen |
| ECO: cells added, removed, moved | plan's bounds (runs/release-1.1.rst) | | 655, 201, 0 | `signoff` goals |
| ECO: nets rerouted | recorded | | 1,693 | `signoff` frozen |
| Power on the workload at TT | | 189.9 mW | 190.0 mW | `signoff` |

## Status

Closed:

- The tile: timing, electrical limits, clock, IR drop, DRC, LVS, scan and
  its outline goal (SIGNOFF PASS, level PASS).
- The release 1.0 top: every check but the outline (closure run).
- The release 1.1 change: specified, modelled and tested (bench, coverage
  and mutants on the patched copy, in CI), and made by the ECO stage on the
  released top with equivalence to the patched synthesis, the frozen start
  (pins, pin order, outline, placement, clock tree), its cell targets and
  every electrical limit passing, built and signed off by one `make -j4
  signoff` from an empty build folder at `db306e7` (release run), and handed
  off by `make handoff RUN=release-1.1`.

Open:

- The top's outline, both utilization and die area (design review R9,
  `signoff/pending`). The top's level verdict is OPEN on it in both releases.
- Thin margins and the other known weaknesses are listed in the plan, Open
  items and known weaknesses.

## Build

Required tools: the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, GNU patch, and Python 3 with pytest.

Make `build/` a link to a folder outside the checkout before a long run. Then:

    make ci                     # what CI runs on every landing
    make tile                   # tile to its ECO database and views
    make top                    # top to its ECO database and GDS
    make dbf_tile-place         # one level up to one stage
    make eco1                   # release 1.0, then the release 1.1 ECO on its top
    make -j4 signoff            # both levels from scratch, signoff and the own checks
    make handoff RUN=release-1.1  # hand-off views of the tile and the ECO top, under build/handoff/
    make views-commit           # copy the tile's LEF, Liberty and pin order into views/
    make eco1-frozen            # copy the ECO's [frozen] exceptions into signoff/

Stages rerun when the content of their inputs changes. The last stage of each
level is a scripted ECO on the routed database, and `7_eco.odb` and
`7_eco.gds` are what `signoff` judges at release 1.0; at release 1.1 the top's
are `build/dbf_top_eco1/8_eco1.odb` and `8_eco1.gds`. `make signoff` runs for hours outside CI
and writes one verdict per level to `build/verdicts/`. A level passes only on
SIGNOFF PASS with every own check passing.

The picture above is drawn with

    $PYTHON_EXE scripts/layout_picture.py build/dbf_top_eco1/8_eco1.def doc/images/dbf_top_eco1.png \
      --released build/dbf_top_eco1/start_instances.txt \
      views/dbf_tile.lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | `e9969e7` | closure (`runs/closure.rst`) | the hardened tile and top |
| 1.1 | `db306e7` | release-1.1, `make -j4 signoff` from an empty folder (`runs/release-1.1.rst`) | 1.0 and the output saturation count, as an ECO on 1.0's top |

### Release 1.0

Release 1.0 is commit `e9969e7`. Its RTL, constraints and flow are those that
the closure run built (`12a7586`). The commits after it add
`scripts/integration_figures.tcl`, which no stage runs, and documents, and the
release 1.1 files, which no release 1.0 stage reads: every file that a 1.0
stage hashes is as released, and the ECO stage holds the rebuilt 1.0 netlist
to the SHA-256 in `runs/handoff/dbf_top_manifest.txt` before it starts.

`make handoff RUN=closure` at `e9969e7` built the hand-off from that run's
databases. Its manifests are `runs/handoff/dbf_tile_manifest.txt` and
`runs/handoff/dbf_top_manifest.txt`.

`dbf_tile` is signed off (SIGNOFF PASS, level PASS). `dbf_top` is not: its
sign-off is OPEN on the die area goal and its level on the outline (design
review R9), while every other check passes.

### Release 1.1

What changed: a read-only register `SATURATIONS` (0x02C) counts output beats
in which an I or Q part clipped, `STATUS` bit 6 and `STATUS_CLEAR` bit 6 go
with it, and a read of 0x02C no longer ends with ERROR (interface
specification). Pins, pin order, outline, the tile, the power grid and the
port budgets are release 1.0's.

How it is built: `make eco1` builds release 1.0 as released, copies the
sources, applies `eco/saturation_count.patch`, synthesizes the copy, derives
the netlist patch from the two syntheses and edits the released top into
`build/dbf_top_eco1/8_eco1.odb` (`flow/dbf_top_eco1/`). `make signoff` signs
off the tile and the ECO top (configuration `signoff/dbf_top_eco1.toml`, the
locked limits with a `[frozen]` table and the ECO's own targets), and `make
handoff RUN=...` gathers the tile's folder and the ECO top's.

Release 1.1 is commit `db306e7`; the commits after it add run records,
documents and tests, and change no file that a stage reads. It adds to the
first 1.1 commit (`e58747d`) the slew swaps of the ECO stage, a stricter
reading of the equivalence report in the patch derivation, and a fix of the
patch stage's recipe. The figures above are the release run's: `make -j4
signoff SIGNOFF_ARGS=--record` in a fresh clone at `db306e7` with an empty
build folder, which rebuilt both 1.0 levels to the databases of
`runs/handoff/`, ran the ECO and signed off the tile (SIGNOFF PASS, level
PASS) and the ECO top (SIGNOFF OPEN on the die area goal alone, level OPEN on
the outline). `make handoff RUN=release-1.1` in the same clone then built the
hand-off (`runs/handoff/release-1.1/`): the ECO top's GDS, LEF, Liberty at SS,
TT and FF, pin order, netlist, SPEF and self-contained SDCs by mode, and the
tile's folder, whose files equal release 1.0's but for the self-contained
SDCs and the date lines of GDS and SPEF. Each level's self-contained SDCs gave
the committed SDCs' worst slacks within 5 ps at SS and FF in both modes. Its
manifests name the one changed path of the clone, `runs/signoff.csv`, which
the sign-off's `--record` wrote.

