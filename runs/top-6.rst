top-6: the last misses mended on the routed top
================================================

Run top-5 left setup at SS -49.7 ps on the weight broadcast, clock pin slew at
TT at 65.5 ps on 13 pins, and a flat skew over its limit. This run takes the
committed top through make again. The clock tree stage gave a database
identical to run top-5's, so global and detailed routing were not run again
(their content stamps matched). The clock balance after detailed routing and
everything after it were run. The changes are in the top's ECO stage
(``flow/dbf_top/eco.tcl``) and in how its GDS is written:

- A leaf clock buffer that drives only registers, one of whose clock pins
  reads over 55 ps of slew at SS, moves to the middle of its registers. One
  leaf of a gated tree (``g_layer[5].next_stored``) sat 35 um west of its 13
  registers.
- The tile's own register range is measured on the tile's routed database by
  ``scripts/check_clock.tcl`` in a session of its own. Each top leaf whose
  earliest register lies more than 92 ps ahead of the latest tile register
  gets delay buffers at its input, about 18 ps each.
- Long-wire repair may not use BUFx2, BUFx3 or BUFx4. In run top-5 it put
  BUFx2 and BUFx3 on the broadcast's long wires, at 47 to 56 ps each.
- The SDC is read again once the SPEF is in. The core ports' budgets count
  from the register nearest the clock's mean arrival when the SDC is read.
  Read before the SPEF, that choice fell on arrivals without wires.
- The level routes the block itself, extracts it, reads the SPEF and the SDC
  back, and repeats the flavour swaps on its own wires with a margin of
  12 ps. The margin is that large because, with both corners loaded, the same
  database read SS setup 3.8 ps better than in a session of its own.
- The top's GDS is streamed again from a DEF in which
  ``scripts/def_short_ends.py`` folds short end segments into their
  neighbours and draws one-segment wires as rectangles
  (``flow/stages/gds.tcl``, below).
- The routed block is extracted in a session of its own, because
  ``extract_parasitics`` drops the router's patches from the database that it
  works on (below).

Stage lines::

    clock: 510 leaves from 544.0 to 575.8 ps against a target of 543.9 ps, tile registers at 513.5 ps
    stage 4_cts:      cells 32764 flops 5164 | slow wns -8.5 tns -8.5 hold 16.8 | fast wns 69.0 tns 0.0 hold -13.6
    route: 0 violations after rerouting (5_route)
    eco: clock leaf clkbuf_2_2__f_u_beam_path.u_feeder.g_layer\[5\].next_clock moved 35.0 um to its 13 registers
    eco: tile registers up to 586.1 ps, floor 494.1 ps; 15 leaves raised by 18 buffers, 0 early leaves left as they are
    eco: 67 cells to SLVT on paths under 6 ps
    vt: 0 cells back to LVT, SLVT 1010 of 34589 (2.9%)
    route: 0 violations after rerouting (7_eco)
    worst slack max -5.34
    worst slack min 1.95
    eco: 39 cells to SLVT on paths under 12 ps
    worst slack max 4.36
    eco: 0 cells added, moved or resized
    def_short_ends: 0 short end segments folded, 3 one-segment wires drawn as rectangles, 3976 end segments with extension 0 kept
    gds: build/dbf_top/7_eco.gds from the folded DEF, no wire joined

The ECO's repair found 60 slew misses and put 156 buffers on 148 nets. Its
hold repair added 336 buffers. The ``worst slack`` lines are the ECO's own
readings after its reroute, before and after the swaps, with both corners
loaded. Read at SS alone, with the SDC read after the SPEF, the final database
gives +3.6 ps of setup. The extraction stage's line (``stage 7_eco``) times
the block without wire parasitics, so it is not a sign-off figure.

Attempts on the way
-------------------

- A trial of the first version of this ECO on run top-5's final database
  (6 threads, without the leaf delays and the SDC re-read) read +11.4 ps
  after its swaps. No setup path read under 0 there, and clock pin slew was at
  most 56.7 ps at TT on its own extraction.
- The first make run of the ECO had the leaf delays but not the SDC re-read,
  and swapped to 4 ps. Its database read +11.1 ps in the ECO, but sign-off
  read -15.3 ps from ``rst_n`` to ``u_uplane_feeder.stash_bits[1]``, on 60
  endpoints. That run was stopped, and its database is gone. Reading that
  database's SDC after its SPEF gave the same -15.35 ps as sign-off. That
  finding led to the SDC re-read.
- A sign-off on the second ECO run's database, with its GDS from the
  extraction stage, failed LVS (``gds/wires``): 5 M2 wires of the database were missing
  from the GDS. It was stopped after that group. In each, the router had ended a wire
  with a 3 nm segment without extension, as in ``( 57000 * ) ( 56997 * 0 )``.
  KLayout's DEF reader joins such a wire into one path with the short
  segment's end style. This cuts the half-width extension off the segment
  before it, and the reader warns "Joining path ... short-edged begin or end
  segments". ``joined_paths`` did not change this. The folded DEF leaves the
  short last point out, because the extension of the segment before it
  covers that point in either direction. The top-level wire then reaches
  56.991 um, as in the database. On the unfolded DEF, the GDS stage failed
  with "KLayout joined 5 wires".
- The first two ECO runs saved the database after extracting it in the
  same session. ``extract_parasitics`` orders every wire again and
  drops the router's patches, and sign-off then found 15,935 M2 min-area and
  1,763 M3 corner-spacing misses (``routing``) on the second, and failed
  ``drc``. The
  extraction now runs in a session of its own on a copy of the routed block.
  A trial showed that the DEF written after such a session equals the one
  before. The ECO was run a third time by make. Its netlist is byte for byte the same as before.
- On that database the folded DEF still lost one M2 wire at LVS: a wire made
  of one 9 nm segment alone, ``NEW M2 ( 64980 56277 ) ( 64989 * 0 )``, which
  the folding had reduced to a single point. Such a wire is now written as
  the rectangle that it covers (3 in the final DEF).
- While the GDS stage was being tried, a test copy of the stage overwrote
  ``build/dbf_top/7_eco.def`` through a symbolic link with the folded DEF. The
  DEF was written again from ``7_eco.odb`` by ``write_def``. It differs from
  the folded one only in the 7 folded points. The GDS stage was then run by
  make from it.

Sign-off
--------

Full ``signoff`` run with ``--record`` on the ECO database and the GDS of the
GDS stage::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    figures: ... power_mw=191.07 period_ns=0.8138 setup_slack_ns=0.003632 hold_slack_ns=0.001945 timed_endpoints=28076 ...
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, faults, record

Before the run, the pending rows ``dbf_top:slack``, ``dbf_top:clocks`` and
``dbf_top.clock`` were removed. Figures from the report, against run top-5:

.. list-table::
   :header-rows: 1

   * - Item
     - top-5
     - top-6
   * - Setup at SS
     - -49.7 ps, 34 endpoints
     - +3.6 ps, ``out_ready`` to an output-stage clock gate's enable
   * - Hold
     - +3.4 ps at FF
     - +1.9 ps at FF, +8.4 ps at TT, +14.7 ps at SS
   * - Port skew at SS (clk)
     - 39.3 ps
     - 27.0 ps (limit 40.69)
   * - Clock pin slew at TT
     - 65.5 ps, 13 pins over
     - 52.0 ps, none over
   * - Worst slew at SS
     - 241.3 ps
     - 214.6 ps (``u_tile_7/wt_data[62]``)
   * - Static IR drop
     - 0.90% (VDD)
     - 0.86% (VDD), 0.86% (VSS)
   * - Power
     - 191.0 mW
     - 191.1 mW

Setup and hold margins are thin (+3.6 ps and +1.9 ps). The flow's own swaps
kept 12 ps with both corners loaded, and sign-off reads each corner alone.

Own checks on the ECO database
------------------------------

Own checks on the ECO database::

    floorplan outline: OPEN, listed in signoff/pending (core 479.1 x 196.6 um, cells 4992 um2, free area 41643 um2, utilization 12.0%)
    floorplan pin_sides, macros, scan_chains: ok
    vt_share: PASS, SLVT 3.0% of cells, limit 25%
      top flip-flops, measured             5064    485.0    541.3
      tile clk pins, measured                 8    280.8    302.6
      inside one tile, from the tile       2910    246.3    276.5
      tile flip-flops, sum                23280    527.1    579.1
      SRAM clock pins, not judged             9    439.5    495.4
    clock insertion 579.1 ps, limit 595 ps: ok
    clock skew 94.0 ps, limit 100 ps: ok
    XCHECK PASS dbf_top: up_ready, cp_ready, out_valid, out_first, out_last, ahb_readyout, ahb_resp known after reset

The clock check now leaves out SRAM clock pins whose instance name has an
index (``g_weight[3]``). Before, it counted them as flip-flops, because
``findInst`` misses escaped names. On run top-5's database with sign-off's SS
parasitics the flat skew then reads 111.5 ps, not the 145.3 ps recorded there.

Scan flush. The final netlist (``7_eco.v``) is byte for byte the one of the
ECO run before it (the one with the in-session extraction). On that netlist ``scripts/scan_shift.py`` gave::

    SCAN PASS dbf_top: 11 chains

Flat timing (``scripts/flat_timing.tcl``, both netlists with the SPEF of
each copy, on this run's sign-off layout and parasitics)::

    corner check  group            flat slack   flat - Liberty
    FF     hold   cascade             36.4 ps         -22.3 ps
    FF     hold   south inputs        18.0 ps         -18.3 ps
    FF     hold   tile to top         37.7 ps         -18.3 ps
    SS     setup  cascade            427.8 ps         -29.6 ps
    SS     setup  south inputs       -23.6 ps         -58.8 ps
    SS     setup  tile to top         29.1 ps         -52.3 ps
    flat_timing: FAIL, 13566 tile port checks differ by more than 10.0 ps or have negative flat slack

Flat setup on the south inputs went from -91.7 to -23.6 ps, and flat hold is
met in every group. The view still reads 18 to 59 ps better than flat timing,
for the reasons given in run top-5's record (scalar constraints at no input
slew), so the row stays in ``signoff/pending``.
