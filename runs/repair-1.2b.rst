repair-1.2b: the repaired release 1.2 top with two cycles on the write data
===========================================================================

Run repair-1.2 stopped after detailed routing of the repaired top at
-185.5 ps, on ten paths from the beam cache's write select
(``write_from_commit``) to the write data pins of weight macros 1 and 2
(run record repair-1.2). This run was to build the same repaired top with
the exception that gives those paths their two cycles, and sign it off.

The write select's two cycles
-----------------------------

The select is written at the end of the beam cache engine's read cycle. The
check cycle after it sets ``weight_enable`` and ``weight_write_flag``, and the
macros take the write at the edge after that, from the commit and extension
buffers, which stay still while a write is pending. The select next changes
at the end of another read cycle, at least one cycle after the write edge.
So the select has two cycles to reach the macros' ``wd_in`` pins, and hold
keeps its own edge.

- ``eco/write_select.patch`` (applied after release 1.1's patch and the
  descriptor order repair) adds the assertion ``write_select_settled`` to the
  beam cache: at each edge at which the macros take a write, the select did
  not change at the edge before. Synthesis leaves assertions out, and the
  synthesized netlist is the same bytes as run repair-1.2's
  (``a100a974``).
- ``signoff --only bench`` on the patched copy: 16 of 16 items passed. CI
  (``.ci/run``, with an empty home) passed at ``1367ec6`` in 19 min 12 s,
  7 passed, its bench, coverage and mutants on release 1.2's copy among
  them.
- The same bench built from a copy in which the select is written in the
  check cycle instead (a function that gives the same output, one cycle
  late for the macros): the ``workload`` and ``order_beams`` runs fail on
  the assertion at 433 ns (``dbf_beam_cache.sv:360: Assertion failed in
  dbf_top_tb.dut.u_beam_path.u_beam_cache.write_select_settled``). The copy
  was made by hand outside the tree and is not kept.
- ``constraints/dbf_top_fp2/func.sdc`` is release 1.0's functional mode with
  ``set_multicycle_path 2 -setup`` and ``set_multicycle_path 1 -hold`` from
  the select to the 640 ``wd_in`` pins of the weight macros. The flow,
  sign-off, the flat timing check and the hand-off read it for release 1.2.
- A probe on repair-1.2's routed and extracted database, with the exception
  added, read -69.3 ps at SS (``cache_beam[266]``) where the run's stage
  read -185.5 ps.

Where and how it ran
--------------------

``make -j4 signoff SIGNOFF_ARGS=--record`` at ``ec8c510``, 20:53 UTC, with the
top's stages at 14 threads. The build folder was repair-1.2's. ``make``
found every tile stage current by the content of its inputs, as run
repair-1.2 had built them from an empty folder at ``84060d9``, and did not
run them again; the tile's inputs have no change between ``84060d9`` and
``ec8c510``. The top's stages ran from synthesis, since the RTL copy and the
functional SDC changed.

The flow's stage lines::

    floorplan: macros 52538 um2, free 34000 um2, cells 3053 um2, utilization of the free area 9.0%
    stage 3_place: cells 22734 flops 5193 | slow wns 8.9 tns 0.0 hold 13.0 | fast wns 79.1 tns 0.0 hold -14.7
    stage 4_cts: cells 34386 flops 5193 | slow wns 6.4 tns 0.0 hold 14.1 | fast wns 75.4 tns 0.0 hold 0.5
    stage 5_1_groute: cells 35399 flops 5193 | slow wns -69.4 tns -233.4 hold 14.5 | fast wns 30.4 tns 0.0 hold -10.7
    route: 0 violations after detailed routing
    stage 5_2_droute: cells 35399 flops 5193 | slow wns -51.2 tns -268.6 hold 9.0 | fast wns 135.1 tns 0.0 hold -10.2
    clock balance: tile trunk halves at 282.9 and 275.8 ps, 0 steps apart
    route: wires of 1667 clock nets kept, 44 clock nets rerouted (5_route)
    route: 0 violations after rerouting (5_route)
    stage 6_final: cells 35956 flops 5193 | slow wns -160.8 tns -1122.2 hold 8.7 | fast wns 128.4 tns 0.0 hold 7.5
    stage 7_eco_before: cells 35956 flops 5193 | slow wns -160.8 tns -1122.2 hold 8.7 | fast wns 128.4 tns 0.0 hold 7.5
    eco: 6 wide clock leaves cut
    eco: 4 clock leaves moved to their registers
    eco: tile registers up to 566.6 ps, floor 482.6 ps; 125 leaves raised by 159 buffers, 0 early leaves left as they are
    eco: 157 cells to SLVT on paths under 6 ps
    route: wires of 1529 clock nets kept, 182 clock nets rerouted (7_eco)
    route: 0 violations after rerouting (7_eco)
    worst slack max -76.32
    worst slack min -10.68
    eco: 153 cells to SLVT on paths under 12 ps
    eco: 4 cells to RVT on hold paths under 4 ps
    eco: 14 hold buffers on routed wires (7_eco)
    worst slack max -43.43
    worst slack min 4.08
    eco: 9 cells resized on paths under 6 ps
    route: wires of 1778 clock nets kept, 6 clock nets rerouted (7_eco_sized)

Stage times (UTC): synthesis 20:53 to 20:54, floorplan to 20:55, placement
to 21:05, clock tree to 21:13, global route to 21:28, detailed route to
22:40, route repair (117 hold buffers, then a full detailed route with the
clock wires kept) to 00:05, finishing to 00:14. The ECO stage started at
00:14.

- Tile: ``signoff`` on the tile's databases gave SIGNOFF PASS (27 passed),
  and its own checks (SLVT share, floorplan, clock, scan flush, reset)
  passed: level PASS.
- Top: up to the clock tree the exception gains what it should: ``4_cts``
  reads +6.4 ps where repair-1.2 read -7.7 ps, and global route -69.4 ps
  where it read -165.2 ps. No path from ``write_from_commit`` is among the
  failing ones. One data path to ``wd_in`` still is: ``cache_beam[330]`` to
  ``wd_in[74]`` of weight macro 2, through a hold buffer with 456 ps of slew
  at its input, worst at global route (-69.4 ps) and second at detailed
  routing (-46.8 ps).

New misses: the register read
-----------------------------

From detailed routing on, the worst paths are the AHB register read inside
``clk``, from ``access_index`` (the held register index, taken under the
crossing's access gate) through the register block's read multiplexer to
``access_rdata``. They are single-cycle paths: the index and
``access_valid`` are taken at one edge and ``access_rdata`` at the next, at
which ``access_done`` rises and the response is taken from it one edge later.
The flow's stage reports (``reports/5_2_droute.rpt``, ``6_final.rpt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS
     - Endpoint
     - Next worst
   * - ``5_1_groute``
     - -69.4 ps
     - ``wd_in[74]`` of weight macro 2, from ``cache_beam[330]``
       (a hold buffer with 456 ps of slew at its input)
     - -31.2 ps (``out_valid``)
   * - ``5_2_droute``
     - -51.2 ps
     - ``access_rdata[21]``
     - -46.8 ps (``wd_in[74]`` from ``cache_beam[330]``)
   * - ``6_final``
     - -160.8 ps
     - ``access_rdata[1]``
     - -86.0 to -43.7 ps, nine more ``access_rdata`` bits

On ``6_final`` the path to ``access_rdata[1]`` runs from the index register
through six buffers to the word multiplexers, then through two ``AO221x1``
gates that drive 29.3 fF and 17.0 fF with 379 and 229 ps of slew. The read
multiplexer's gates lie near the beam word registers that they select,
from x = 103 to 203 um and y = 31 to 70 um (read from the database), so each
bit crosses
about 150 um of the top through gates of the smallest drive. Route repair
added 117 hold buffers and rerouted every signal net, and the worst went from
-51.2 to -160.8 ps. A session of its own on ``5_2_droute.odb`` with its SPEF
at SS read the path to ``access_rdata[1]`` through the same cells at
+48.0 ps, with ``_27337_`` driving 12.1 fF (116.5 ps of slew) and ``_27338_``
6.1 fF; after the reroute they drive 29.3 and 17.0 fF. So on this path the
cost is the reroute's longer wires, not the hold buffers. The
probe on repair-1.2's routed database with the exception added read
-28.6 ps on ``access_rdata[25]``, and closure-1.2 had none of these paths
among its worst. These paths were not judged before this run.

The ECO stage buffers long wires and repairs slew first (179 buffers in 207
nets, 61 cells resized, 97 hold buffers), then swaps 157 cells on paths under
6 ps to SLVT and routes the block again, all signal nets with it.

The ECO stage's routed pass (its own extraction, SS and FF loaded in one
session) read -76.3 ps of setup and -10.7 ps of hold on the rerouted block.
After 153 more SLVT swaps, 4 RVT swaps and 14 hold buffers it read -43.4 ps,
on the enable of a C-plane clock gate (``g_segment[6].u_gate``). The size
step then took that endpoint to +8.2 ps with seven cells, and
``access_rdata[5]`` and ``[11]`` to +37.2 and +40.7 ps with one cell each,
on the routed wires before the next reroute. The stage prints no worst
slack after its size step, so whether any endpoint stayed under the margin
was not seen. The stage then began its second full reroute
(``7_eco_sized``).

The run was stopped there at 02:03 UTC, after 5 h 10 min, because that
reroute (the first took about 85 minutes), the GDS, sign-off and the flat
timing check could not end in the time left for the run. It has no ``7_eco``
database, no sign-off of the top and no flat timing.

What was not done
-----------------

- The top's ECO to its end, GDS, sign-off and own checks, the flat timing
  check at its six corner and mode pairs, the hand-off and the integration
  figures of the repaired top.
- The ECO's readings above are the flow's, on its own extraction with both
  corners in one session, before the last reroute; they are not sign-off
  figures.
- No change was made for the register read paths. The ECO reached them on
  its routed pass; whether they hold after its second reroute was not seen.

