# Moville-DBF

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It decompresses eight layers of O-RAN
block-floating-point IQ, weights each layer with a 32-branch beam chosen per
section by the C-plane, sums the layers and sends 32 antenna branches of 16-bit
IQ to the iFFT. It is hardened on ASAP7 at 1,228.8 MHz in two levels: eight
copies of `dbf_tile` (one per layer, three MAC lanes each) in a row under
`dbf_top`, which holds the nine SRAMs, the U-plane and C-plane units, the
weight feeder, the AHB-Lite slave and the output stage.

<img src="doc/images/dbf_top_fp2.png" width="640" alt="dbf_top of release 1.2, run repair-1.2e">

*`dbf_top` of release 1.2 with the repairs in run repair-1.2e (444.6 x 200.9 um
die). The eight tiles (blue) stand along the north edge, 1.242 um apart, and
the nine SRAMs (orange) along the south edge. The top's own cells are green,
flip-flops dark; they fill the channel between the second and third weight
macros (plan, Open items: Slew in the weight macro channel). Drawn from the
DEF by `scripts/layout_picture.py`.*

Release 1.2 is release 1.1's function, the output saturation count included,
with the order of a C-plane descriptor against an AHB `COMMIT` repaired,
built afresh in a smaller outline: 89,308 um² of die against 97,118 um²
(plan, Outline and utilization). Its shift mode times `scan_en` as data. The
tile is release 1.0's.

**The design is not signed off.** The tile gives SIGNOFF PASS (runs
repair-1.2 to repair-1.2e, and rebuild-1.2). The release 1.2 top with the
repairs (run repair-1.2e, `runs/repair-1.2e.rst`, whose layout is of commit
`e4557cd`, the last finished one) gives SIGNOFF OPEN on the die area goal
alone, with setup +11.7 ps at SS, hold +7.4 ps at FF and 29 checks passing.
No outline that the specification allows can meet that goal (design review
R9). The release 1.1 top (configuration `dbf_top_eco1`) gave SIGNOFF OPEN
in its release run on the same goal. Flat timing agrees with the tile
views within 8.4 ps in both modes at SS, TT and FF.

## Targets

The tile is release 1.0's in every release, with the closure run's figures;
release runs, run repair-1.2 and run rebuild-1.2 (`runs/rebuild-1.2.rst`,
with `signoff` 1.6d, at `f6de9b4`) rebuilt it to the same figures, with
views equal to the committed ones (SIGNOFF PASS). Run rebuild-1.2 also
rebuilt the release 1.2 top through global routing, with repair-1.2b's
stage figures, but not further. The top's figures are the release run's for
release 1.1 and run repair-1.2e's for release 1.2 with the repairs (SIGNOFF
OPEN on die area).

| Target | Limit | Release 1.1 | Release 1.2 (repair-1.2e) | Source |
|---|---|---|---|---|
| Tile setup at SS, 5% OCV | >= 0 | +23.2 ps (`iq_valid` to `active_enable`) | same tile | `signoff` |
| Tile hold at SS, TT and FF | >= 0 | +10.6 ps at FF | same tile | `signoff` |
| Tile clock insertion at SS | at most 350 ps | 277.0 ps | same tile | clock check |
| Tile clock skew | at most 80 ps | 29.2 ps | same tile | clock check |
| Tile clock pin slew at TT | at most 60 ps | 24.7 ps | same tile | `signoff` |
| Tile utilization | 58% | 59.6% | same tile | `signoff`, floorplan check |
| Tile die area | 5,380 to 5,750 um² | 5,470 um² | same tile | `signoff` |
| Tile cascade latency | at most 4 cycles | 3 | same tile | `signoff` bench |
| Top setup at SS, 5% OCV | >= 0 | +8.0 ps (`u_iq_sequencer.step` to `read_bank`), outputs +37.8 ps | +11.7 ps (`out_ready` to an output-stage clock gate), outputs +58.8 ps | `signoff` |
| Top hold at SS, TT and FF | >= 0 | +6.4 ps at FF | +7.4 ps at FF | `signoff` |
| Top port skew at SS | at most 40.69 ps | 28.1 ps | 38.1 ps | `signoff` |
| Top clock pin slew at TT | at most 60 ps | 40.0 ps | 51.3 ps | `signoff` |
| Top slew at SS | at most 250 ps | 224.1 ps | 233.5 ps | `signoff` |
| Top clock, root to any flip-flop | at most 595 ps, skew 100 ps | 565.0 ps, skew 91.6 ps | 578.1 ps, skew 96.6 ps | clock check |
| Top utilization of the free area | 52% | 12.0%, open | 15.1%, open | floorplan check |
| Top die area | at most 64,400 um² | 97,118 um², open | 89,308 um², open | `signoff` |
| Tile Liberty against flat timing | within 10 ps | 8.4 ps at most, SS and FF, func | func 8.4 ps SS, 5.5 ps TT, 4.5 ps FF; scan 8.4 ps SS, 5.5 ps TT, 4.5 ps FF | flat timing check |
| Symbol cycles, 273 PRBs | at most 43,840 | 38,057 | 38,057 | `signoff` bench |
| SLVT share | at most 25% | top 3.3% | top 3.2% | SLVT check |
| Static IR drop | tile 1.0%, top 2.0% | top 0.86% | top 1.66% (VSS), 1.38% (VDD) | `signoff` |
| DRC, LVS | clean | 0 DRC, LVS pass | 0 DRC, LVS pass | `signoff` |
| Scan flush through every chain | pass | top 11 chains, pass | top 11 chains, pass | scan check |
| Coverage, mutants | 90% lines and branches, 85% mutants | 99.6% and 99.3%, every mutant caught | 99.6% and 99.3%, 30 of 30 mutants caught | `signoff` |
| Equivalence to the synthesized RTL | proved | pass, 5,183 registers | pass, 5,176 registers | `signoff` |
| Power on the workload at TT | | 190.0 mW | 190.2 mW | `signoff` |

## Status

Closed:

- The tile: timing, electrical limits, clock, IR drop, DRC, LVS, scan and
  its outline goal (SIGNOFF PASS, level PASS).
- The release 1.1 function (saturation count): specified, modelled, tested
  in CI on the patched copy (bench, coverage, mutants), and proved equal to
  the patched synthesis in both the 1.1 ECO top and closure-1.2's top.
- The release 1.2 outline: the turned-SRAM outline is derived and ruled out,
  outline B was judged at placement and global route (run record fp2-1), and
  the top is built by `make fp2` from committed files in a die 8.0% smaller.
- The descriptor order against a `COMMIT` in release 1.2's copy
  (`eco/descriptor_order.patch`): case `order_commit` fails on release 1.1's
  copy and passes with the repair, and CI runs the copy's bench, coverage
  and mutants, with no mutant surviving. `make all`, `make signoff` and CI
  build and check release 1.2's top alone; releases 1.0 and 1.1, which
  carry the fault, are superseded (Releases, below).
- Release 1.2's repaired top in run repair-1.2e: every sign-off check but
  the die area goal passes (SIGNOFF OPEN), in both modes at SS, TT and FF,
  and the own checks pass, flat timing in both modes at every corner
  among them, but the floorplan check, which is OPEN on the outline. The
  second
  ECO stage resizes drivers on the first stage's extracted slew, and
  sign-off reads no pin over 250 ps (worst 233.5 ps at SS). The shift mode times `scan_en` on `clk`, and its paths to the
  `hclk` chain take the crossings' bound (plan, Clocks, resets and modes).
  The write select's two-cycle paths to the weight macros are held by the
  assertion `write_select_settled` in every bench run.

Open:

- The top's outline, both utilization and die area (design review R9,
  `signoff/pending`). No turned-SRAM outline meets the specification's
  64,400 um², and outline B's single south row failed at placement (run
  record fp2-1). The top's level verdict is OPEN on it in every release.
- No hand-off of release 1.2 was made.
- Thin margins and the other known weaknesses are listed in the plan, Open
  items and known weaknesses.

## Build

Required tools: the installed `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, GNU patch, and Python 3 with pytest.

Make `build/` a link to a folder outside the checkout before a long run. Then:

    make ci                       # what CI runs on every landing
    make tile                     # tile to its ECO database and views
    make fp2                      # release 1.2 top to its ECO database and GDS
    make dbf_tile-place           # one level up to one stage (fp2-place for release 1.2)
    make -j4 signoff SIGNOFF_ARGS=--record  # the tile and the release 1.2 top from scratch, signoff and the own checks
    make handoff RUN=release-1.2  # hand-off views of the tile and the top, under build/handoff/
    make views-commit             # copy the tile's LEF, Liberty and pin order into views/

Stages rerun when the content of their inputs changes. The last stage of each
level is a scripted ECO on the routed database. Release 1.2's top runs it in
two stages with a database each (`make fp2-eco_routed`, then `make fp2-eco`):
release 1.0's edits and first reroute, then the last edits on those wires,
routed again on the same global routes (plan, Open items: Reroutes in the
ECO). `signoff` judges
`build/dbf_tile/7_eco.odb` and, for release 1.2, `build/dbf_top_fp2/7_eco.odb`
(configuration `signoff/dbf_top_fp2.toml`). Release 1.2 runs release 1.0's
stage scripts from a tree of links in its build folder, in which
`flow/dbf_top/` holds release 1.2's own files from `flow/dbf_top_fp2/` (setup,
floorplan, supply grid, ECO) and the released ones otherwise (`fp2.mk`), so
releases 1.0 and 1.1 still build from unchanged files. Release 1.2 applies
`eco/saturation_count.patch`, `eco/descriptor_order.patch` and
`eco/write_select.patch` to a copy of the sources (`make fp2-source`). Its
top reads the tile's committed views, which sign-off holds to a fresh tile
build, so `make -j4 signoff` runs the top's stages up to routing beside the
tile's build, at 14 and 8 threads.
`make signoff` runs for hours outside CI and writes one verdict per level to
`build/verdicts/`. A level passes only on SIGNOFF PASS with every own check
passing.

The superseded releases 1.0 and 1.1 stay in the tree as released, outside
`make all`, `make signoff` and CI. `make top` builds release 1.0's top
(`make signoff-dbf_top`, `signoff/dbf_top.toml`); it ran at `e9969e7`.
`make eco1` builds release 1.0 and then release 1.1's ECO on its top
(`eco.mk`, `flow/dbf_top_eco1/` with its test
`flow/dbf_top_eco1/test_derive_patch.py`, `make signoff-dbf_top_eco1`); it
ran at `db306e7`.

The picture above is drawn with

    $PYTHON_EXE scripts/layout_picture.py build/dbf_top_fp2/7_eco.def doc/images/dbf_top_fp2.png \
      views/dbf_tile.lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | `e9969e7` | closure (`runs/closure.rst`) | the hardened tile and top; superseded by 1.2: its top can give a descriptor taken before a `COMMIT`'s address phase the committed beam, and its sign-off leaves `scan_en` untimed |
| 1.1 | `db306e7` | release-1.1, `make -j4 signoff` from an empty folder (`runs/release-1.1.rst`) | 1.0 and the output saturation count, as an ECO on 1.0's top; superseded by 1.2, with both faults of 1.0 |
| 1.2 | not released | repair-1.2e (`runs/repair-1.2e.rst`), slew repair in the second ECO stage, top SIGNOFF OPEN on die area alone; repair-1.2d (`runs/repair-1.2d.rst`), two-stage ECO, top SIGNOFF FAIL on slew; repair-1.2c (`runs/repair-1.2c.rst`), ECO stage stopped on an error; repair-1.2b (`runs/repair-1.2b.rst`), stopped in the ECO stage; repair-1.2 (`runs/repair-1.2.rst`), stopped after detailed routing; closure-1.2 (`runs/closure-1.2.rst`) before the repairs, SIGNOFF FAIL | 1.1's function with the descriptor order repaired, in a top 8.0% smaller |

What each release changed, how it is built and what its run showed is in
`doc/releases.rst`.
