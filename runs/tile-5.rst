tile-5: the tile from an empty build folder, with measured port tables in its views
==================================================================================

This run takes the tile through ``make -j4 signoff`` in a fresh clone of the
repository whose ``build/`` pointed at an empty folder. It was started at
commit ``5afede1``. Once the tile's ECO stage and its extraction had finished,
the run was stopped and started again as ``make -j4 signoff-dbf_tile`` at
commit ``e856153``. The commits between change no input of the tile's stages
up to the ECO, and make ran none of them again. That start rebuilt the views
with the new port tables (``flow/stages/views.tcl``,
``scripts/view_tables.py``) and ran ``signoff``, but its floorplan, SLVT and
clock checks could not start: ``signoff.mk`` piped them into ``! grep``, which
bash refuses after a pipe. ``make signoff`` had never been run before. The
recipe was mended in ``3227763``, and a third start at that commit ran
``signoff`` and every own check again, with nothing left to build.

Stage lines, the same as run tile-4's::

    stage 5_1_groute: cells 21904 flops 2910 | slow wns 9.9 tns 0.0 hold 21.1 | fast wns 150.5 tns 0.0 hold 11.8
    stage 5_2_droute: cells 21904 flops 2910 | slow wns 29.4 tns 0.0 hold -22.1 | fast wns 144.8 tns 0.0 hold -27.0
    stage 6_final: cells 22043 flops 2910 | slow wns 29.4 tns 0.0 hold -22.1 | fast wns 144.8 tns 0.0 hold -27.0

Reproduction. The synthesized netlist, the routed database, the ECO database,
its DEF and netlist are byte for byte those of run tile-4's build. The SPEF
differs only in its ``*DATE`` line, and the GDS in 832 bytes, the time stamps
of its 103 cells. The three Liberty views, the LEF and the pin order are byte
for byte those committed in ``views/``.

Verdict of ``make -j4 signoff-dbf_tile`` (``build/verdicts/dbf_tile.txt``)::

    signoff: SIGNOFF PASS dbf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    floorplan: pass
    vt_share: pass
    clock: pass
    scan_shift: pass
    reset_xcheck: pass
    level dbf_tile: PASS

    figures: ... power_mw=14.93 period_ns=0.8138 setup_slack_ns=0.0289 hold_slack_ns=0.009974 timed_endpoints=12030

In that folder ``signoff`` reported its lock check as not applicable; the
same check passes in the project's own folder (run tile-4). The tile's
stages took about 90 minutes, the third start 7.

Views
-----

``write_timing_model`` wrote the setup and hold constraints of each input as
scalars at no input slew, left the SDC's derates out, and took
clock-to-output at a clock slew of 0. Flat timing of run top-6 showed the top
reading its paths into the tiles up to 58.8 ps better than flat
(``runs/top-6``). One path, ``u_tile_3/iq_valid`` at SS, shows why: its
scalar setup was 124.8 ps, and flat timing needed about 177 ps, because the
top drove the pin at 138 ps of slew into a hold buffer (68 ps instead of 35)
and the tile's own data and clock paths take 5% each way.

The views stage now measures every port in the same session, after
``write_timing_model``, with an input or output delay of 0 against the clock
port and no clock uncertainty:

- setup and hold of each input, rise and fall, with the derates, at data slews
  of 5, 20, 40, 80, 160 and 250 ps and clock slews of 10, 40 and 80 ps;
- clock-to-output and output slew, without derates, at the same clock slews
  and at loads of 1.44 to 92.16 fF.

A trial showed two traps on the way:

- ``set_load`` after the parasitics are read changes no delay: the reduced
  network keeps the load that it was reduced with. The output at 1.44 fF then
  read the SDC's 10 fF. The stage reads the SPEF again after each load.
- ``write_timing_model`` gives an output pin the capacitance of its internal
  wire, which the top then counts again on top of the measured arc. On
  ``scan_out``, whose buffer sits 7 fF of wire from the pin, that made the view
  15 ps late. ``scripts/view_tables.py`` sets an output pin's capacitance to 0.

A Liberty arc has one table for early and late paths. The early
clock-to-output is 0.931 of the late at SS, 0.938 at TT and 0.943 at FF
(medians printed by ``scripts/view_tables.py``), 24 ps at SS on a 350 ps arc,
most of it from the cells' capacitance ranges in the tile's clock tree. The
tables hold the late path, and the top's SDC derates the tile cell's early
arcs by 0.88.

On run top-6's layout and parasitics (``scripts/flat_timing.tcl``, with the
path search described in run top-7), the scalar views differed from flat
timing by up to 58.8 ps, and these views by at most 7.3 ps::

    corner check  group            flat slack   flat - Liberty
    FF     hold   cascade             36.4 ps           2.2 ps
    FF     hold   south inputs        18.0 ps           4.8 ps
    FF     hold   tile to top         37.7 ps           4.8 ps
    FF     setup  cascade            605.4 ps          -1.9 ps
    FF     setup  south inputs       275.5 ps          -5.9 ps
    FF     setup  tile to top        273.7 ps           5.8 ps
    SS     hold   cascade            108.4 ps          -4.9 ps
    SS     hold   south inputs        80.8 ps           7.3 ps
    SS     hold   tile to top         76.4 ps           7.3 ps
    SS     setup  cascade            423.2 ps          -3.1 ps
    SS     setup  south inputs       -23.6 ps          -3.8 ps
    SS     setup  tile to top         29.1 ps           6.5 ps
    flat_timing: FAIL, 10 tile port checks differ by more than 10.0 ps or have negative flat slack

The ten are run top-6's flat setup misses on ``u_tile_6`` and ``u_tile_7``
weights (worst -23.6 ps). Run top-6 passed ``signoff`` only on the scalar
views; on these views the top has to be built again (run top-7).

``scripts/view_tables.py`` fails on a line that does not parse, a missing
point, a port without a path, a pin with timing that was not measured and a
missing axis. Each is tested in CI (``tests/test_scripts.py``).
