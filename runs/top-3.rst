top-3: the top routed, with its own clock trunk
===============================================

The committed top RTL was taken through the flow with views of the tile's
final database before its ECO (run tile-3, ``6_final``); the ECO changed only
hold buffers and one leaf clock buffer inside the tile. The clock structure is
the trunk of run top-2 plus the delay line for the east end channel. The
flow's stage lines::

    stage 3_place:    cells 21969 flops 5164 | slow wns 2.0 tns 0.0 hold 11.7 | fast wns 76.7 hold -14.5
    clock: top registers 5.8 ps after the tile registers
    clock: 3 leaves of the east end channel on a line of 7 buffers, -5.5 ps before the other registers
    stage 4_cts:      cells 30537 flops 5164 | slow wns 9.3 tns 0.0 hold 13.5 | fast wns 76.6 hold -29.7
    stage 5_1_groute: cells 31299 flops 5164 | slow wns -45.1 tns -242.2 hold 12.4 | fast wns 56.6 hold 6.7
    route: 0 violations after detailed routing
    stage 5_2_droute: cells 31299 flops 5164 | slow wns 6.0 tns 0.0 hold -56.9 | fast wns 190.8 hold -41.5

Before the delay line, the same placement gave hold of -77.7 ps at FF after
the tree, on scan shift paths from the output stage's skid registers (clocked
at about 242 ps at FF) to its ``rounded_data`` registers in the east end
channel (about 370 ps). With the line the worst was -29.7 ps.

At global routing the worst setup paths run from ``out_ready`` to the clock
gates of the output stage's skid registers (-45.1 ps). The port budget counts
from the mean register arrival, while a clock gate sits about 80 ps up its own
branch, so the enable has that much less time. After detailed routing the
flow read +6.0 ps on the same paths.

The repair stage after detailed routing crashed in its setup repair::

    [INFO RSZ-0094] Found 51 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)

The tile's ECO stage had met the same fault (and RSZ-0074 with an incremental
global-routing session open). Setup moves on a detailed-routed database
rebuild nets from the global router, whose routes the detailed router has
replaced. Both stages now repair hold only; setup is repaired up to global
routing and judged by signoff.

After the repair stage and fill (flow figures, extraction with both corners in
one session, which read hold 37 ps worse than signoff at the tile)::

    route: 0 violations after the second routing
    stage 6_final: cells 32595 flops 5164 | slow wns -20.4 tns -20.4 hold -33.3 | fast wns 190.8 hold -41.3

The one setup miss is the rounding path from ``u_tile_7`` to
``rounded_data[12]``; the hold misses are the weight SRAMs' inputs (design
review R11). The flow's drop estimate is 1.04% on VDD and 1.46% on VSS against
the top's 2.0% share.

The ECO stage of the top renamed the 24 nets that shared an instance's name
and ran the SLVT step; it added no cell, so it kept the routing. The clock
procedures have since been changed to name each new net apart from its
buffer (``NAME_net``), the names that the rename gave, so the rename has left
the ECO. A change of the
thread count between runs (``NUM_CORES`` is part of every stage's stamp)
started the top again from its floorplan, so the ECO and its extraction were
run directly with ``flow/stages/eco.tcl`` and ``flow/stages/extract.tcl`` on
``6_final`` of this run rather than through make.

Own checks on the top's final database (7_eco)::

    vt_share: PASS, SLVT 1.9% of cells, limit 25%
    floorplan outline: OPEN, listed in signoff/pending (core 479.1 x 196.6 um, cells 4810 um2, free area 41643 um2, utilization 11.6%)
    floorplan macros: ok (widest channel 6.426 um)
    floorplan scan_chains: ok (chains 2532 2532 83)
    clock insertion 540.9 ps, limit 595 ps: ok
    clock skew 181.2 ps, limit 100 ps: over
    SCAN FAIL scan inputs without a chain: scan_in[0] ... scan_in[7], chains from other ports: none
    XCHECK PASS dbf_top: up_ready, cp_ready, out_valid, out_first, out_last, ahb_readyout, ahb_resp known after reset

The clock figures are flat, tile registers included. The scan shift script
reads the top's chain file, which lists only the top's own three chains; the
eight chains that run through the tiles in the RTL are not traced, so the
script fails on the top, a weakness of the script that is listed in the
pending file.

First full ``signoff`` run on the top's ECO database::

    SIGNOFF FAIL dbf_top (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, rebuilt, levels; open: structure, crossings, slack, clocks, electrical, record
    figures: bench_symbol_cycles=38057 synth_cells=19341 ... setup_slack_ns=-0.067584 hold_slack_ns=-0.008462

Every failed check above failed only on a pending row that no longer had a
miss under it (those rows are removed now). The open misses are in the
pending list: setup on the rounding path, scan-mode hold, port skew of the
output stage's registers (up to 78 ps against 40.7 ps), slew on the weight
broadcast to the tiles, 77 unlisted crossings and 8 unread AHB inputs.
