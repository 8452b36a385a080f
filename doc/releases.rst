Releases
========

Each release is one commit and one run that built it from an empty build
folder. The run records give the figures, and the README's targets table the
current ones.

Release 1.0
-----------

Release 1.0 is commit ``e9969e7``. Its RTL, constraints and flow are those that
the closure run built (``12a7586``). The commits after it add
``scripts/integration_figures.tcl``, which no stage runs, and documents, and the
release 1.1 and 1.2 files, which no release 1.0 stage reads: every file that a 1.0
stage hashes is as released, and the ECO stage holds the rebuilt 1.0 netlist
to the SHA-256 in ``runs/handoff/dbf_top_manifest.txt`` before it starts.

``make handoff RUN=closure`` at ``e9969e7`` built the hand-off from that run's
databases. Its manifests are ``runs/handoff/dbf_tile_manifest.txt`` and
``runs/handoff/dbf_top_manifest.txt``.

``dbf_tile`` is signed off (SIGNOFF PASS, level PASS). ``dbf_top`` is not: its
sign-off is OPEN on the die area goal and its level on the outline (design
review R9), while every other check passes.

Release 1.2 supersedes release 1.0, which carries two faults that release
1.2 repairs. The C-plane unit orders a descriptor against a ``COMMIT`` when it
decides the header, not when it takes it, so a descriptor taken before the
commit's address phase can use the committed beam. Its sign-off holds
``scan_en`` at a constant in both modes, so no path from it is timed. Release
1.0 stays in the tree as released (``make top``, ``make signoff-dbf_top``),
outside ``make all``, ``make signoff`` and CI, and ran at ``e9969e7``.

Release 1.1
-----------

What changed: a read-only register ``SATURATIONS`` (0x02C) counts output beats
in which an I or Q part clipped, ``STATUS`` bit 6 and ``STATUS_CLEAR`` bit 6 go
with it, and a read of 0x02C no longer ends with ERROR (interface
specification). Pins, pin order, outline, the tile, the power grid and the
port budgets are release 1.0's.

How it is built: ``make eco1`` builds release 1.0 as released, copies the
sources, applies ``eco/saturation_count.patch``, synthesizes the copy, derives
the netlist patch from the two syntheses and edits the released top into
``build/dbf_top_eco1/8_eco1.odb`` (``flow/dbf_top_eco1/``). ``make signoff`` signs
off the tile and the ECO top at ``db306e7`` (configuration
``signoff/dbf_top_eco1.toml``, the locked limits with a ``[frozen]`` table and
the ECO's own targets), and ``make handoff RUN=...`` there gathers the tile's
folder and the ECO top's.

Release 1.1 is commit ``db306e7``; the commits after it add run records,
documents and tests, and change no file that a stage reads. It adds to the
first 1.1 commit (``e58747d``) the slew swaps of the ECO stage, a stricter
reading of the equivalence report in the patch derivation, and a fix of the
patch stage's recipe. The figures above are the release run's: ``make -j4
signoff SIGNOFF_ARGS=--record`` in a fresh clone at ``db306e7`` with an empty
build folder, which rebuilt both 1.0 levels to the databases of
``runs/handoff/``, ran the ECO and signed off the tile (SIGNOFF PASS, level
PASS) and the ECO top (SIGNOFF OPEN on the die area goal alone, level OPEN on
the outline). ``make handoff RUN=release-1.1`` in the same clone then built the
hand-off (``runs/handoff/release-1.1/``): the ECO top's GDS, LEF, Liberty at SS,
TT and FF, pin order, netlist, SPEF and self-contained SDCs by mode, and the
tile's folder, whose files equal release 1.0's but for the self-contained
SDCs and the date lines of GDS and SPEF. Each level's self-contained SDCs gave
the committed SDCs' worst slacks within 5 ps at SS and FF in both modes. Its
manifests name the one changed path of the clone, ``runs/signoff.csv``, which
the sign-off's ``--record`` wrote.

Release 1.2 supersedes release 1.1, which carries both faults of release
1.0. Release 1.1 stays in the tree as released (``make eco1``, ``make
signoff-dbf_top_eco1``), outside ``make all``, ``make signoff`` and CI, and
ran at ``db306e7``.


Release 1.2
-----------

What changed: release 1.1's function with the descriptor order against a
``COMMIT`` repaired, built afresh in a smaller outline, with ``scan_en`` timed
as data in the shift mode. The tiles stand 1.242 um apart (54.0 um pitch) with ends of 3.024 and 6.48 um,
and the M7 supply pairs lie at a 5.0 um offset. The die is 444.582 x
200.88 um, 89,308 um², 8.0% below releases 1.0 and 1.1 (plan, Outline and
utilization). The tile and its views are release 1.1's. The C-plane unit
marks each header by whether it was taken before or after the pending
commit, holds the commit while an older header that names its slot is still
in the unit, and holds only newer headers for the commit
(``eco/descriptor_order.patch``, applied after release 1.1's patch, with its
testbench case ``order_commit``). The shift mode
(``constraints/dbf_top_fp2/scan.sdc``) leaves ``scan_en`` free with the
budget of the other inputs in that mode, on ``clk``; its paths to the
``hclk`` chain take the crossings' bound. The functional
mode (``constraints/dbf_top_fp2/func.sdc``) gives the beam cache's write
select two cycles to the weight macros' write data, and the assertion
``write_select_settled`` (``eco/write_select.patch``) checks that in every
bench run (plan, Clocks, resets and modes). The pin positions
along the south edge, the M7 supply pins and every layout figure are new
(integration notes).

How it is built: ``make fp2`` copies the sources, applies
``eco/saturation_count.patch``, ``eco/descriptor_order.patch`` and
``eco/write_select.patch``, synthesizes the copy and implements the top from it with release 1.0's stage scripts,
which read release 1.2's setup, floorplan, supply grid and ECO from
``flow/dbf_top_fp2/`` through a tree of links (``fp2.mk``), at 14 threads. The
top reads the tile's committed views, so its stages up to routing run beside
the tile's build. ``make signoff`` signs off the tile and
the release 1.2 top (``signoff/dbf_top_fp2.toml``), and ``make handoff
RUN=...`` gathers the tile's folder and the release 1.2 top's. CI runs the
bench, coverage, mutants and early sign-off of the release 1.2 top, the last
on its synthesized netlist. The sign-off configurations of the superseded
release 1.0 and 1.1 tops include the shared entries of
``signoff/dbf_top.common.toml``, with the same content as before.

Release 1.2 has not been released. Its closure run before the repairs (run
record closure-1.2) gave SIGNOFF FAIL on the clock slew of 7 clock pins at
TT, which the ECO file of ``5f3f4e4`` mends. The repaired top gave
SIGNOFF OPEN on the die area goal alone in run repair-1.2e (run record
repair-1.2e); no release run has been made.
