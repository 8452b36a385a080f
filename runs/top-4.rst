top-4: the top on the tile's final views
========================================

Run top-3 had been built on views of the tile from before its ECO. This run
takes the committed top RTL through every stage by make, on the views of run
tile-4 (equal to the committed ones), the ECO stage and its extraction
included. Stage lines::

    floorplan: macros 52538 um2, free 41643 um2, cells 3039 um2, utilization of the free area 7.3%
    stage 3_place:    cells 22015 flops 5164 | slow wns -5.8 tns -5.8 hold 11.5 | fast wns 75.6 tns 0.0 hold -14.6
    clock: top registers -4.5 ps after the tile registers
    clock: 2 leaves of the east end channel on a line of 7 buffers, -2.3 ps before the other registers
    stage 4_cts:      cells 29916 flops 5164 | slow wns -0.8 tns -0.8 hold -61.9 | fast wns 75.3 tns 0.0 hold -78.4
    stage 5_1_groute: cells 31636 flops 5164 | slow wns 9.1 tns 0.0 hold 8.7 | fast wns 82.8 tns 0.0 hold -42.6
    route: 0 violations after detailed routing
    route: 0 violations after rerouting (5_route)
    eco: 0 cells added, moved or resized
    stage 7_eco: cells 32362 flops 5164 | slow wns -8.3 tns -10.9 hold -65.2 | fast wns 191.5 tns 0.0 hold -47.8

The hold figures of the last line come from the flow's extraction with both
corners in one session, which is not trusted (run top-3). The ECO stage found
no hold miss in its own session and added no cell.

Full ``signoff`` run with ``--record``, after the crossings were listed by
their names in the flat netlist and the unread AHB inputs were allowed::

    SIGNOFF FAIL dbf_top (not signed off): 24 passed; failed: structure, crossings, levels, record; open: slack, clocks, electrical
    figures: ... power_mw=68.586 period_ns=0.8138 setup_slack_ns=-0.007895 hold_slack_ns=-0.001032 timed_endpoints=28076

Structure, crossings and record failed only on their pending rows, which are
now removed. Levels failed because the tile's own run was still going when
the top's started; ``--only levels`` then passed. DRC, LVS, IR (0.998%), the
equivalence checks and the gate-level bench pass.

.. list-table::
   :header-rows: 1

   * - Item
     - top-3
     - top-4
   * - Setup at SS
     - -67.6 ps, 44 endpoints
     - -7.9 ps, 8 endpoints
   * - Hold at FF
     - -8.5 ps, 7 endpoints
     - -1.0 ps, 1 endpoint
   * - Port skew at SS
     - 78.0 ps, 260 registers
     - 78.0 ps, 270 registers
   * - Clock pin slew at TT
     - 87.8 ps, 4 pins
     - 95.9 ps, 19 pins
   * - Weight broadcast slew at SS
     - 0.544 ns, 45 pins
     - 0.337 ns, 24 pins

The rounding path from ``u_tile_7`` now meets setup. The worst setup path
runs from ``access_index`` of the AHB crossing, launched on the branch behind
its clock gate at 450 ps, through a fanout tree of the read select to
``access_rdata``. Port skew comes from the output stage at the east end of the
die, whose registers are clocked about 78 ps after the mean of the port
registers. A trial on the placement of this run showed why. The top's
registers sit 10 to 16 buffers deep in the tree, and their arrivals at SS
spread from 397 to 580 ps on placement estimates. Building the tree with
``-balance_levels`` changed no depth. Clock slew misses at TT lie on leaves of
the same tree.

Own checks on the ECO database::

    floorplan outline: OPEN, listed in signoff/pending (core 479.1 x 196.6 um, cells 4809 um2, free area 41643 um2, utilization 11.5%)
    vt_share: PASS, SLVT 1.8% of cells, limit 25%
    clock insertion 549.3 ps, limit 595 ps: ok
    clock skew 181.0 ps, limit 100 ps: over
    XCHECK PASS dbf_top: up_ready, cp_ready, out_valid, out_first, out_last, ahb_readyout, ahb_resp known after reset
    flat_timing: FAIL, 13508 tile port checks differ by more than 10.0 ps or have negative flat slack

Flat timing, now on a consistent pair of databases, gives worse slack than
the tile Liberty on every group. Setup on the south inputs of the tiles is
-45.4 ps flat at SS (94 ps worse than the view), setup from the tiles to the
top -6.3 ps, and hold on the south inputs -10.7 ps at FF. The view therefore
hides real misses at the top, and these stay open in the pending list. The
cause has not been found.

Flavour ECO
-----------

The ECO stage of the top then mended the last setup misses without touching
a wire. Cells on paths under 6 ps at SS go to SLVT, except those whose own
hold slack is under 10 ps, and on paths under 4 ps of hold the last LVT cell
with 40 ps of setup to spare goes to RVT. The first version swapped cells on
the ``out_ready`` paths as well and took hold at FF from -1.0 to -3.9 ps, hence
the hold guard. The stage lines (``flow/dbf_top/eco.tcl``)::

    eco: 76 cells to SLVT on paths under 6 ps
    eco: 8 cells to RVT on hold paths under 4 ps
    vt: 0 cells back to LVT, SLVT 666 of 32362 (2.1%)
    eco: 0 cells added, moved or resized

``signoff --only slack`` on the result::

    fail setup/func/SS: -0.002872 ns (at least 0), out_ready to u_output_stage.g_skid[2].u_gate.u_icg/ENA; 1 of 13892 endpoints miss
    fail hold/func/FF: -0.001032 ns (at least 0), out_ready to u_output_stage.skid_count[2]$_SDFF_PN0_/D; 1 of 13854 endpoints miss

Both remaining misses start at ``out_ready``. Its input budget counts from the
mean register arrival, while the output stage's clock gates and registers sit
on branches that arrive up to 78 ps off that mean, so the window closes from
both ends. They go with the port skew of the same registers.

The full ``signoff`` run with ``--record`` on the ECO database::

    SIGNOFF OPEN dbf_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
    figures: ... power_mw=188.03 period_ns=0.8138 setup_slack_ns=-0.002872 hold_slack_ns=-0.001032 timed_endpoints=28076

Every miss is now on a pending row. Power read 188.0 mW here against 68.6 mW
in the run before the ECO, with the whole difference in the macros' power
(177.4 against 57.9 mW) and the same workload. The swaps touch no macro, so
the cause lies elsewhere and has not been found.

The own checks above were run on the ECO database before the flavour swaps,
and have not been repeated on it.
