tile-3: the committed RTL routed, with the ECO stage
====================================================

First run of the committed tile RTL (three-stage Booth products, 17,622 cells
and 2,910 flip-flops at synthesis) beyond global placement. The core is now
sized for 58% on the final database: the scan netlist's 2,628 um² times a
growth allowance of 1.13 (taken from run tile-2) gives 50.598 x 101.520 um of
core, against 55.620 x 111.240 um in run tile-2. The flow's stage lines::

    stage 3_place:    cells 18509 flops 2910 | slow wns 18.6 tns 0.0 hold 7.5 | fast wns 174.4 hold -0.6
    stage 4_cts:      cells 21733 flops 2910 | slow wns -4.7 tns -5.1 hold 20.9 | fast wns 153.1 hold 11.5
    stage 5_1_groute: cells 21904 flops 2910 | slow wns 9.9 tns 0.0 hold 21.1 | fast wns 150.5 hold 11.8
    stage 5_2_droute: cells 21904 flops 2910 | slow wns 29.4 tns 0.0 hold -22.1 | fast wns 144.8 hold -27.0
    route: 0 violations after the second routing
    stage 6_final:    cells 22043 flops 2910 | slow wns 29.4 tns 0.0 hold -22.1 | fast wns 144.8 hold -27.0

The products no longer limit setup (the worst placed path of run tile-2 was
-31.7 ps in the single-cycle multiply). The tree added 2,888 hold buffers, most
of them on scan shift paths, since the flow leaves ``scan_en`` free.

After routing, hold is again short on shift paths from lane 0's ``iq_s1`` to
the ``iq_data_s0`` input registers (-27.0 ps at FF), which the repair after
detailed routing did not reach. The ECO stage now repairs them on the
extracted parasitics of the final database (32 endpoints, 32 buffers). Its
first form rerouted only the nets of changed cells; the router stalled at
about 560 violations after seven passes and was stopped::

    [INFO DRT-0199]   Number of violations = 603.
    [INFO DRT-0199]   Number of violations = 569.
    [INFO DRT-0199]   Number of violations = 561.

The stage now takes up every signal wire and routes the block again, as the
repair stage after detailed routing does.

SLVT is no longer a problem: synthesis maps to LVT only, and repair chose 73
SLVT cells of 22,075 (0.3%), so the ECO's SLVT recovery had nothing to do.
The flow's static drop estimate on the final database is 0.58% on VDD and
0.64% on VSS, against the tile's 1.0% share. ``scripts/check_clock.tcl`` on
the final database: insertion 275.7 ps and skew 49.2 ps at SS. Utilization is
60% of the core (3,060 um², flow report).

First full ``signoff`` run on the ECO database (7_eco, before the slew fix
below). Every check passed but for the rows that the pending list still held
for the old layout, and one clock pin::

    OPEN  clocks       8 of 10 items passed, 228 s
            fail slew/func/TT: 61.189 ps (at most 60), g_lane[0].u_lane.cascade_in[9]$_SDFF_PN0_/CLK; 1 of 2910 pins over
    figures: ... setup_slack_ns=0.026672 hold_slack_ns=0.009918 ...

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - value
   * - setup slack, SS
     - +26.7 ps
   * - hold slack, worst corner (FF)
     - +9.9 ps
   * - clock latency (mean, SS), skew, port skew
     - 235.5 ps, 52.6 ps, 30.5 ps
   * - clock pin slew at TT
     - 61.2 ps against 60 ps
   * - static drop
     - 0.24% against the 1.0% share
   * - DRC, LVS, antenna, router violations
     - 0 DRC, LVS pass, antenna pass, 0
   * - utilization
     - 59.6%
   * - power on the workload (TT)
     - 14.9 mW

The flow's own hold figure after extraction (-27.0 ps at FF) is far from
signoff's (+9.9 ps). The flow's extraction stage reads both corners in one
session; the ECO stage, which reads the SPEF per corner, reported +5.8 ps,
near signoff's.

The slow pin is one register at the west edge, 15 ps of wire from its leaf
buffer (BUFx8, nine sinks); every other clock pin is under 33 ps at TT. The
ECO stage now upsizes a leaf buffer when one of its sinks exceeds 60 ps at SS.

The register with the slow clock pin then got a buffer of its own (ECO,
``clock_slew_0``). The final run of ``signoff`` on that database passed every
check; the pending row for the clock pin was then removed::

    figures: ... setup_slack_ns=0.0289 hold_slack_ns=0.009974 ...

Setup +28.9 ps and hold +10.0 ps at FF. Flat timing at the top has not been
run on these views.

Own checks on the final database (7_eco)::

    clock insertion 276.5 ps, limit 350 ps: ok
    clock skew 30.2 ps, limit 80 ps: ok
    vt_share: PASS, SLVT 0.3% of cells, limit 25%
    floorplan outline: ok (core 50.6 x 101.5 um, cells 3062 um2, free area 5137 um2, utilization 59.6%)
    floorplan scan_chains: ok (chains 363 364 364 364 363 364 364 364)
    SCAN PASS dbf_tile: 8 chains
    XCHECK PASS dbf_tile: psum_out known after reset

The four-state reset check runs on the RTL. The final run of ``signoff``::

    SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
