repair-1.2: release 1.2 with the descriptor order repaired
==========================================================

The release 1.2 top built again from committed files after two repairs: the
C-plane unit now orders a descriptor against an AHB ``COMMIT`` by the cycle in
which it takes the header, and the shift mode times ``scan_en``. The tile is
release 1.0's.

Descriptor order against a COMMIT
---------------------------------

The C-plane unit ordered a descriptor against a commit only when it decided
the header (``PARSE_DECIDE``), where the cache request counts the section in
its slot. A header can wait long before that: in the two-beat input buffer
behind earlier descriptors, in the header register while its layer queue is
full, or behind an extension whose write waits. Its hold term treated every
header not yet decided as newer than a pending commit, so a descriptor taken
before the commit's address phase waited for the commit and its section
loaded the new beam.

The repair (``eco/descriptor_order.patch``, applied after release 1.1's
patch) marks each beat of the input buffer and the header register as taken
while a commit was pending or not. Only a marked header waits for the commit.
The parser's ``commit_clear`` holds the commit in the beam cache while an
unmarked header that names its slot is still in the unit, so the older
section is counted first and the commit then waits for its load as before.
``commit_clear`` is registered from a cycle in which the commit was already
pending, so a beat taken in the commit's first cycle counts as older, which
the interface allows for a descriptor taken between the address phase and
the response.

The testbench case ``order_commit`` (run within ``order_beams``, since the
bench holds twelve runs) places the ``COMMIT`` address phase 0 to 11 clk
cycles after E, measured by the bench against the beat that was taken, in
five variants: the failing input (A, D, E), the same with descriptors taken
after the response, E alone in the input buffer, E in the header register,
and a commit that arrives while an extension is collected. A full-queue run, an
other-slot run and eight runs that place a window write just after the commit
is written follow. On the release 1.1 copy without the repair, mismatched
output beats in PRBs 0, 1 and 2:

.. list-table::
   :header-rows: 1

   * - Variant
     - Gap 0 to 1
     - Gap 2
     - Gap 3 to 7
     - Gap 8
     - Gap 9 to 11
   * - failing input
     - 0/132/132
     - 0/0/132
     - 0/0/132
     - 0/0/132
     - 0/0/0
   * - with newer descriptors
     - 0/132/132
     - 0/0/132
     - 0/0/132
     - 0/0/132
     - 0/0/0
   * - E in the input buffer
     - 0/132/132
     - 0/132/132
     - 0/132/132
     - 0/0/0
     - 0/0/0
   * - E in the header register
     - 0/132/132
     - 0/132/132
     - 0/0/0
     - 0/0/0
     - 0/0/0
   * - extension being collected
     - 0/0/132
     - 0/0/132
     - 0/0/132
     - 0/0/132
     - 0/0/132

The bench run then ended with 7,788 output errors; with the repair every run
passes. In this bench the fault shows up to a gap of 8 cycles: the commit is
pending on the clk side about 7 cycles after its address phase, and E is
decided about 17 cycles after it is taken. At gaps 0 and 1, D took the new
beam as well.

The model now holds a commit behind an extension whose header came first, so
that the extension writes the slot first, as the repair does
(``test_commit_waits_for_extension_whose_header_came_first``).

Mutants: ``signoff --only lock,design,bench,coverage,mutants`` on the release
1.2 copy first left one survivor, ``commit_pending`` stuck at 1 in
``commit_pending && commit_clear``. The beam cache then takes the same commit
again in the cycle after it is written and rewrites the slot from the
assembly registers. The eight window-write runs catch it (12 output errors in
``order_beams``), and the same check then gave 5 passed with no survivor. Of
26 mutants of the new logic made by hand, 22 fail the bench. The other four
change no output: leaving ``PARSE_CACHE`` out of the active header states
(the beam cache takes a C-plane request ahead of a commit), and holding the
commit for an older header of any slot, in the buffer or the register, or
for weight beats, which only delays the commit.

scan_en in the shift mode
-------------------------

The functional SDC cuts the setup paths of ``scan_en`` in the flow and says
that the scan mode times them, but the released shift mode held ``scan_en``
at 1 by case analysis, and sign-off's functional mode holds it at 0. No path
from it was timed. Release 1.2's shift mode (``constraints/dbf_top_fp2/scan.sdc``)
leaves it free with the 2,500 ps input budget of the other inputs of that
mode, on ``clk`` and on ``hclk``, so the paths to every scan flop, every clock
gate test enable and the tiles' ``scan_en`` pins are timed in setup and hold
at the shift clock. The flow's own reading is unchanged: it leaves
``scan_en`` free in the functional SDC, with its setup paths cut and its hold
paths repaired.

Where and how it ran
--------------------

The tile was built by ``make tile`` (8 threads) from an empty build folder
at ``84060d9``, 15:07 to 17:37 UTC, beside the work on the repairs. Its
``7_eco.odb`` has release 1.0's SHA-256 (``be9ed748``), and its Liberty views
and abstract equal the committed ``views/``. ``make -j4 signoff
SIGNOFF_ARGS=--record`` started at ``8a01b47`` at 17:37 UTC on that tile,
with the release 1.2 top's stages at 14 threads (``FP2_CORES``).

- Tile: SIGNOFF PASS, 27 passed, and level PASS (floorplan, SLVT share,
  clock, scan flush and reset checks).
- Release 1.2 top, flow stage lines::

    floorplan: macros 52538 um2, free 34000 um2, cells 3053 um2, utilization of the free area 9.0%
    stage 3_place: cells 22734 flops 5193 | slow wns 8.9 tns 0.0 hold 13.0 | fast wns 79.1 tns 0.0 hold -14.7
    stage 4_cts: cells 34386 flops 5193 | slow wns -7.7 tns -7.7 hold 14.1 | fast wns 75.4 tns 0.0 hold 0.5
    stage 5_1_groute: cells 35334 flops 5193 | slow wns -165.2 tns -4246.4 hold 22.5 | fast wns 30.8 tns 0.0 hold -21.1
    route: 0 violations after detailed routing
    stage 5_2_droute: cells 35334 flops 5193 | slow wns -185.5 tns -3055.1 hold 12.5 | fast wns 135.6 tns 0.0 hold -10.9

The repair adds four flip-flops (5,193 against closure-1.2's 5,189) and 19
cells at placement. At ``4_cts`` the scan mode of release 1.2 read the worst
``scan_en`` hold at +17.7 ps on ``clk`` and +111.7 ps on ``hclk`` at FF on
placement estimates, and setup with over 6.8 ns to spare (a session of its
own on the stage database, not a sign-off figure).

Global route
~~~~~~~~~~~~

The global route stage read -165.2 ps where closure-1.2 read -15.0 ps. Its
setup repair ended at -30.7 ps (``out_valid``), and its hold repair then put
688 buffers in, most of them on the write data of the weight macros, whose
pins need 50 ps of hold. Ten paths from ``write_from_commit`` to
``wd_in`` of weight macros 1 and 2 fail by 76 to 165 ps. On each a hold
buffer (``BUFx2_ASAP7_75t_R``) drives the whole wire to the macro pin, up to
40 fF with 318 to 338 ps of slew against the flow's 200 ps::

    hold16120/Y (BUFx2_ASAP7_75t_R)  39.4 fF  329.0 ps slew  102.8 ps
    u_weight.u_macro/wd_in[57]                344.4 ps slew  119.5 ps   slack -165.2 ps

Detailed routing and extraction confirmed them: the same ten paths fail by
70 to 186 ps at ``5_2_droute`` (closure-1.2: +4.7 ps), with ``hold16120``
driving 46.9 fF at 391 ps of slew. Its mux (``_21098_``) and hold buffer lie
within 7 um of weight macro 2's pin edge (x = 139.7 um), in the 15.4 um
channel that macros 2 and 3 share with their pin fields, so the wire's length
comes from detours in that channel, not from placement. Upsizing the 20 hold
buffers whose output slew passed 180 ps to ``BUFx6f`` on the same wires (a
session of its own on the routed database) moved the worst path only from
-185.5 to -158.6 ps (``wd_in[59]`` of weight macro 1), so the ECO's slew
repair alone is not expected to close them. The select of the write mux,
``write_from_commit``, lies 80 um west of the mux and reaches it through a
fanout tree of five levels.

The run was stopped at 19:36 UTC in the route repair stage, because its ECO
stage could not end within the session, and its cores went to trial fp2-6
below. It has no ECO, GDS or sign-off of the top. The SHA-256 of its
databases::

    a100a974faa752b92bdb402fb9dd8fd7fdef3b9177bfff71d6e88633c071940d  1_synth.v
    2f07edf72e58ef64ac6a60da255240212eb0fe09ad651bca0c98deb99407cc39  2_floorplan.odb
    153c8cac551b97ace24eecc6525c03b3e33883e6ad8bd7ac53912acf1b21e7f6  3_1_global.odb
    328d28123d3aad71e76131c8157abc7969708c5a8a5d8ab1342252aa8d7dab8a  3_place.odb
    b3ed56577f8f2c76a0067bd7c24701f1cbe65af99337a3a68872552075b031b0  4_cts.odb
    00a10648cbbf3cdc37f650a86da8e344dcb0d833b0d9aba82e8aee0326a4f903  5_1_groute.odb
    ef23252b1e5b1db974aa48654c0d1e89ece41a828be4ff1cc1398ce032096591  5_2_droute.odb

The ECO stage repairs slew on the extracted wires with the weak buffers
barred, which takes these nets. The weakness is the flow's: its hold repair at
global route may put a weak buffer at the far end of a long net.

Trial fp2-6: the thread count
-----------------------------

``make fp2-route_global FP2_CORES=8`` in the same build folder at
``be3e2f2`` (the top reading the committed tile views, 8 threads), 19:37 to
20:09 UTC, asked whether the 14 threads of the run caused the global route
result. Its ``1_synth.v`` to ``4_cts.odb`` have the same SHA-256 as the run's,
and its global route stage line is the same::

    stage 5_1_groute: cells 35334 flops 5193 | slow wns -165.2 tns -4246.4 hold 22.5 | fast wns 30.8 tns 0.0 hold -21.1

So the thread count does not move the result through global routing, and
the write data paths come from the repaired netlist's placement, 19 cells
and four flip-flops away from closure-1.2's.

What was not done
-----------------

- The top's route repair, finishing, ECO, GDS, sign-off and own checks, and
  flat timing at the six corner and mode pairs.
- A fix for the write data paths. They have two cycles by design: the
  select is written in the beam cache's read cycle, the write enable in its
  check cycle, and the macro takes the data at the next edge, with the
  commit and extension buffers held. A multicycle exception needs the proof
  or testbench assertion that the project's rules ask for, and none was
  written.
- No hand-off and no integration figures of the repaired top.
