closure: both levels from an empty build folder
===============================================

The release run. Both levels were built by ``make`` from committed files in a
fresh clone whose ``build/`` was empty. The first start stopped on a hold
miss at the top, and the second start went on from the top's ECO stage after
its fix.

Where and how it ran
--------------------

- 00:26 UTC: clone of ``883c911`` with an empty build folder, then
  ``make -j4 signoff SIGNOFF_ARGS=--record`` (eight threads a stage).
- 01:33: the tile's views stage had finished. Its Liberty views and early
  derate file differed from the committed ``views/`` (the abstract and the
  pin order did not), so the top's ``rebuilt`` check would have failed. They
  were copied in and committed as ``b353727``, and at 01:45 the clone was
  moved to that commit. No stage hashes ``views/``, so nothing reran, and the
  top's flow had already read the fresh views from the build folder.
- 01:33 to 04:36: the top from synthesis to its ECO database, on the fresh
  tile views. 04:36 to 05:24: GDS, ``signoff`` and the own checks, the flat
  timing check last (23 minutes). The top gave SIGNOFF FAIL on one hold path
  (below), and make stopped with ``level dbf_top: FAIL``.
- 04:41: the hold fix in the top's ECO stage was committed as ``12a7586``. The
  build folder, without its sign-off folders, was copied to a second clone at
  that commit, where ``make LEVEL=dbf_top eco`` reran the ECO stage alone from
  ``6_final`` (every earlier stamp matched). Its ``make -j4 signoff
  SIGNOFF_ARGS=--record`` follows (second start, below).

Every stage line below is the flow's own, timed with the stage's parasitics.

Tile
----

Synthesis to views took 67 minutes (00:26 to 01:33) and ``signoff`` with the
own checks three more::

    stage 4_cts: cells 21738 flops 2910 | slow wns -1.1 tns -1.1 hold 20.9 | fast wns 154.9 tns 0.0 hold 11.5
    stage 5_1_groute: cells 21834 flops 2910 | slow wns 8.1 tns 0.0 hold 14.0 | fast wns 152.1 tns 0.0 hold 11.1
    stage 5_2_droute: cells 21834 flops 2910 | slow wns 14.5 tns 0.0 hold 12.9 | fast wns 152.3 tns 0.0 hold 8.4
    route: wires of 240 clock nets kept, 14 clock nets rerouted (5_route)
    stage 6_final: cells 22019 flops 2910 | slow wns 14.1 tns 0.0 hold 29.8 | fast wns 151.8 tns 0.0 hold 11.0
    route: wires of 252 clock nets kept, 2 clock nets rerouted (7_eco)
    stage 7_eco: cells 22028 flops 2910 | slow wns 10.6 tns 0.0 hold 29.2 | fast wns 148.0 tns 0.0 hold 11.5
    signoff: SIGNOFF PASS dbf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    level dbf_tile: PASS

The lock is not applicable in a clone outside the working tree, so it was
compared by ``signoff lock`` in the working tree (LOCK PASS).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-5 (signed off before)
     - closure
   * - Setup at SS
     - +28.9 ps
     - +23.2 ps (``iq_valid`` to ``active_enable``)
   * - Hold, worst corner
     - +10.0 ps at FF
     - +10.6 ps at FF (``psum_in[9]`` to a cascade register)
   * - Port skew at SS
     - 22.3 ps
     - 21.5 ps against 40.69
   * - Clock pin slew at TT
     - 25.8 ps
     - 24.7 ps against 60
   * - Clock insertion, skew (clock check)
     - 276.5 ps, 30.2 ps
     - 277.0 ps, 29.2 ps against 350 and 80
   * - Synthesized, placed cells
     - 17,622, 22,078
     - 17,622, 22,028
   * - Utilization, die area
     - 59.6%, 5,470 um²
     - 59.6%, 5,470 um² (goal 5,380 to 5,750)
   * - Power at TT
     - 14.93 mW
     - 14.88 mW
   * - IR drop, DRC, LVS
     - 0.24%, 0, pass
     - 0.24%, 0, pass
   * - SLVT share
     - 0.3%
     - 0.4%
   * - Scan flush
     - 8 chains
     - 8 chains of 363 or 364 flip-flops

The early derate is 0.88 again (lowest median 0.931 at SS).

Top, first start
----------------

::

    floorplan: die 483.462 x 200.880 um, core 479.142 x 196.560 um, tile pitch 59.184 um, SRAM row to x = 203.904 um
    stage 4_cts: cells 32727 flops 5164 | slow wns 9.5 tns 0.0 hold 13.2 | fast wns 82.2 tns 0.0 hold 0.4
    stage 5_1_groute: cells 33367 flops 5164 | slow wns 9.8 tns 0.0 hold 9.9 | fast wns 114.5 tns 0.0 hold 8.0
    stage 5_2_droute: cells 33367 flops 5164 | slow wns -10.0 tns -19.3 hold -2.2 | fast wns 137.4 tns 0.0 hold -4.5
    clock balance: tile trunk halves at 275.0 and 288.4 ps, 1 steps apart
    clock balance: 1 delay buffers off the trunk's root, 1 on tile_clock_0
    route: wires of 1619 clock nets kept, 12 clock nets rerouted (5_route)
    stage 6_final: cells 33823 flops 5164 | slow wns -39.4 tns -190.6 hold 17.0 | fast wns 136.1 tns 0.0 hold 0.8
    eco: tile registers up to 560.8 ps, floor 476.8 ps; 4 leaves raised by 4 buffers, 0 early leaves left as they are
    route: wires of 1606 clock nets kept, 26 clock nets rerouted (7_eco)
    worst slack max -25.65
    worst slack min -8.00
    eco: 3 cells resized on paths under 6 ps
    route: wires of 1636 clock nets kept, 0 clock nets rerouted (7_eco_sized)
    stage 7_eco: cells 34062 flops 5164 | slow wns 12.2 tns 0.0 hold 11.2 | fast wns 118.9 tns 0.0 hold -8.0
    signoff: SIGNOFF FAIL dbf_top (not signed off): 27 passed; failed: slack; open: goals; not applicable: lock, frozen, antenna, faults, record
      fail hold/func/FF: -0.008042 ns (at least 0), tile_wt_data[67]$_DFF_P_/QN to u_beam_path.cache_beam[350]$_DFF_P_/SI; 1 of 13854 endpoints miss
      fail hold/func/TT: -0.000517 ns (at least 0), the same path

The trunk balance worked as tried on run top-10: the tile clock pins came
259.3 to 284.0 ps at SS, and the clock check passed with 561.0 ps of
insertion and 88.0 ps of flat skew. The flat timing check passed with every
tile port path within 8.4 ps of the Liberty view (tile to top, setup at SS).
The scan flush, reset X and SLVT checks passed, and the floorplan check was
OPEN on the outline as listed.

The miss is one scan path, ``tile_wt_data[67]`` to the scan input of
``u_beam_path.cache_beam[350]``. Its launch leaf is 45 ps ahead of its capture
leaf (266.9 against 312.5 ps at FF), and the path holds only the launch
flip-flop and a BUFx2 RVT hold buffer. The hold repair before the first
reroute met it on estimated wires. After that reroute it read -8.0 ps, and the
routed passes mend hold only by moving LVT cells to RVT, so nothing was left
to swap. The ECO stage now inserts hold buffers on the routed wires when the
swaps leave a hold miss, and routes once more when it has (``12a7586``). On
this run's ECO database and SPEF that step added one buffer and read hold
+4.75 ps and setup +12.22 ps.

.. list-table:: First start against run top-9
   :header-rows: 1

   * - Figure
     - top-9
     - closure, first start
   * - Setup at SS
     - +8.3 ps
     - +12.2 ps (``tile_wt_data[122]`` to ``u_tile_7/wt_data[122]``)
   * - Output setup at SS
     - +23.1 ps
     - +35.9 ps
   * - Hold, worst corner
     - +6.8 ps at FF
     - -8.0 ps at FF, -0.5 ps at TT, one endpoint
   * - Port skew at SS
     - 31.0 ps
     - 28.1 ps against 40.69
   * - Clock insertion, flat skew (clock check)
     - 579.6 ps, 91.1 ps
     - 561.0 ps, 88.0 ps
   * - Placed cells
     - 34,795
     - 34,045
   * - IR drop, DRC, LVS
     - 0.98%, 0, pass
     - 0.86%, 0, pass
   * - Power at TT
     - 190.8 mW
     - 189.9 mW

Top, second start
-----------------

At ``12a7586``, in a copy of the first start's build folder:

- 04:41 to 06:18: ``make LEVEL=dbf_top eco``. Only the ECO stage reran.
- 06:18 to 06:54: ``make -j4 signoff SIGNOFF_ARGS=--record``. It built the
  top's GDS, ran ``signoff`` at both levels and every own check, and wrote
  ``runs/signoff.csv``. The tile's stages were current, so its sign-off
  judged the first start's tile databases again. Make ended with an error,
  as it does whenever a level is OPEN or FAIL (``level dbf_top: OPEN``).

The ECO stage's own lines::

    route: wires of 1606 clock nets kept, 26 clock nets rerouted (7_eco)
    worst slack max -25.65
    worst slack min -8.00
    eco: 140 cells to SLVT on paths under 12 ps
    eco: 2 hold buffers on routed wires (7_eco)
    worst slack max -0.52
    worst slack min 8.48
    eco: 3 cells resized on paths under 6 ps
    route: wires of 1595 clock nets kept, 0 clock nets rerouted (7_eco_sized)
    worst slack max -9.83
    worst slack min 8.56
    eco: 26 cells to SLVT on paths under 12 ps
    worst slack max -1515.65
    stage 7_eco: cells 34064 flops 5164 | slow wns 13.0 tns 0.0 hold 14.5 | fast wns 115.8 tns 0.0 hold 8.6
    signoff: SIGNOFF OPEN dbf_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, faults, record

The first routed pass gave the same -8.0 ps hold miss as in the first start,
and the new step mended it with two buffers. After the last swaps the session
read -1515.65 ps of setup, as run top-10's ECO session once read -695.69 ps.
The extraction stage, a session of its own on the saved database, reads
+13.0 ps, and so does a session on sign-off's parasitics
(``scripts/integration_figures.tcl``). The cause is not known. The reading
only decides whether another step runs, and none was left.

.. list-table:: Second start against the first
   :header-rows: 1

   * - Figure
     - first start
     - second start
   * - Setup at SS
     - +12.2 ps
     - +13.0 ps (``u_iq_sequencer.step`` to ``read_bank``)
   * - Output setup at SS
     - +35.9 ps
     - +36.5 ps
   * - Hold, worst corner
     - -8.0 ps at FF
     - +8.6 ps at FF (``tile_wt_data[113]`` to the scan input of ``tile_wt_data[81]``)
   * - Hold into the SRAMs, SS and FF
     - +39.2 ps, +12.4 ps
     - +42.0 ps, +12.0 ps
   * - Port skew at SS
     - 28.1 ps
     - 27.3 ps against 40.69
   * - Clock pin slew at TT, slew at SS
     - 40.6 ps, 207.4 ps
     - 40.0 ps, 224.4 ps
   * - Clock insertion, flat skew (clock check)
     - 561.0 ps, 88.0 ps
     - 564.9 ps, 91.3 ps
   * - Placed cells, utilization of the free area
     - 34,045, 11.9%
     - 34,047, 11.9%
   * - IR drop (VDD, VSS), DRC, LVS
     - 0.82%, 0.86%, 0, pass
     - 0.82%, 0.86%, 0, pass
   * - Power at TT
     - 189.9 mW
     - 189.9 mW
   * - Flat timing, worst gap to the Liberty view
     - 8.4 ps
     - 8.4 ps
   * - SLVT share
     - 3.3%
     - 3.3%

The own checks: clock PASS, scan flush PASS (11 chains), reset X PASS, SLVT
PASS, floorplan OPEN on the outline as listed, flat timing PASS (every tile port path within 8.4 ps of the Liberty view). The
tile's sign-off in this start gave SIGNOFF PASS again, with the same figures.

``make handoff RUN=closure`` then built both hand-off folders from these
databases (manifests in ``runs/handoff/``). The SPEF that it extracts equals
sign-off's parasitics of both levels byte for byte, but for the date line.

Not run or not checked: the lock comparison inside the clones (``signoff
lock`` passes in the checkout), and a whole run in one folder after
``12a7586``.
