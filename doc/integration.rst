Moville-DBF integration notes
=============================

The chip carries two copies of ``dbf_top``, one for each 100 MHz carrier. Each
copy is a hard block with its own supply grid up to M7, two asynchronous clocks
(``clk`` at 1,228.8 MHz and ``hclk`` at 400 MHz for AHB-Lite), synchronous
resets and full scan. Inside it, eight ``dbf_tile`` blocks stand in a row along
the north edge and nine SRAMs along the south edge. The ports and what is seen
at them are specified in the Moville-DBF interface note. The Moville-DBF plan
derives the floorplan and the budgets.

Every figure below comes from the closure run, the run behind release 1.0,
unless it names another run. The tile gives SIGNOFF PASS there, and the top
gives SIGNOFF OPEN on its outline alone, which is not signed off (see
Estimates and open items). The clock and port tables are printed by
``scripts/integration_figures.tcl`` on the signed-off databases and
sign-off's parasitics.

Release 1.2
-----------

Release 1.2 is release 1.1's function, with the order of a descriptor against
a ``COMMIT`` repaired, in a smaller outline (Moville-DBF plan, Outline and
utilization). It supersedes releases 1.0 and 1.1, which carry the descriptor
order fault (Releases, Release 1.0). For the chip:

- the outline is 444.582 x 200.88 um (89,307.6 um²), 38.88 um narrower than
  releases 1.0 and 1.1, at the same height;
- the west and east pins keep their heights, and the south pins move west
  with the narrower die (table below);
- the M7 supply pins lie at new positions, 42 shapes a rail;
- the registers, the port budgets and the tile are release 1.1's;
- the clock reaches the top's flip-flops 481.5 to 578.1 ps after the
  ``clk`` pin at SS (release 1.0: 473.6 to 564.9 ps), and the port budgets
  count from a reference of 467.5 ps at SS, 347.7 ps at TT and 280.5 ps at
  FF (release 1.0: 468.2, 349.5 and 282.9 ps), with 38.1 ps of port
  register spread at SS against 40.69;
- ``rst_n`` lies at x 233.292 um, so the chip's reset register for it moves
  with it (Resets);
- power is 190.2 mW on the sign-off workload, and the static drop in the top
  is 1.382% on VDD and 1.658% on VSS, within its 2.0% share.

The clock, port, power and drop figures are from run repair-1.2e (run record
repair-1.2e), the repaired top, whose sign-off gave SIGNOFF OPEN on the die
area goal alone; the clock and reference figures come from
``scripts/integration_figures.tcl`` on its final database. The pin and
supply tables below are from the closure run closure-1.2. The repair runs
build the same floorplan from the same scripts, and ``rst_n``'s position was
read again on repair-1.2e's layout; the other pins were not compared.
Release 1.2 is not released, and no hand-off of it was made.

.. list-table:: Pins of ``dbf_top`` in release 1.2, positions in um from the south-west corner
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge
     - Closest pitch
   * - West
     - M4
     - ``up_data``, ``up_first``, ``up_valid``, ``up_ready`` (67)
     - y 46.332 to 69.420
     - 0.336
   * - West
     - M4
     - ``cp_data``, ``cp_first``, ``cp_valid``, ``cp_ready`` (67)
     - y 69.756 to 92.844
     - 0.336
   * - East
     - M4
     - ``out_data``, ``out_first``, ``out_last``, ``out_valid``,
       ``out_ready`` (100)
     - y 4.620 to 92.604
     - 0.864
   * - South
     - M5
     - ``scan_in[7:0]``, tile chains in
     - x 13.212 to 23.196
     - 1.392
   * - South
     - M5
     - ``hclk``, ``hresetn``, ``ahb_*`` (95)
     - x 205.980 to 221.196
     - 0.144
   * - South
     - M5
     - ``clk``
     - x 222.300
     -
   * - South
     - M5
     - ``rst_n``, ``scan_en``, ``scan_in[10:8]``, ``scan_out[10:8]``
     - x 233.292 to 373.212
     - 19.968
   * - South
     - M5
     - ``scan_out[7:0]``, tile chains out
     - x 411.612 to 440.364
     - 4.080

The M7 supply stripes of each rail stand 10.8 um apart, VSS from x 6.888 um
and VDD from x 7.560 um, each 0.544 um wide over the full core height, with a
shorter 0.16 um stripe of each rail in the west end (x 2.432 to 2.848 um, from
y 88.9 um). The sections below give release 1.0's figures where they are not
restated here.

Release 1.1
-----------

Release 1.1 adds the output saturation count (``SATURATIONS`` at 0x02C and
``STATUS`` bit 6, interface specification). It is made as an ECO on release
1.0's top, so for the chip:

- pins, pin order, outline, the tile and its views, the power grid and the
  port budgets are those of release 1.0;
- the software sees one new read-only register and one new sticky bit, and a
  read of 0x02C no longer ends with ERROR;
- the top has 34,501 cells after the ECO, and its power is 190.0 mW on
  the sign-off workload (release 1.0: 189.9 mW);
- the 25 new flip-flops are scan flip-flops in the top's ``clk`` chains, which
  grow from 2,532 to 2,550 (chain 8) and 2,539 (chain 9) flip-flops.
  Chain 10 and the chains through the tiles are unchanged, so the longest
  chain is still 2,912 flip-flops and takes 29.12 us to load at 100 MHz.

The figures of this section are from the release run release-1.1
(``runs/release-1.1.rst``: ``make -j4 signoff`` from an empty build folder at
``db306e7``, then ``make handoff RUN=release-1.1``), whose sign-off is OPEN on
the die area goal alone. The clock insertion (565.0 ps at SS, 564.9 ps in
release 1.0) and the port register spread (28.1 ps at SS, 27.3 ps in release
1.0) change little, and the hand-off views' pins not at all. The other sections give release 1.0's figures where 1.1 does not
change them.

Outline and placement
---------------------

.. list-table:: Outline of ``dbf_top`` (closure run, sign-off placement figures)
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 483.462 x 200.88 um (97,117.8 um²), 8,953 sites of 0.054 um by 744
       rows of 0.27 um
   * - Core
     - 479.142 x 196.56 um, 2.16 um (eight rows) inside the outline on every
       side
   * - Tiles
     - ``u_tile_0`` to ``u_tile_7``, west to east along the north edge of
       the core, R0, 52.758 x 103.68 um each
   * - SRAMs
     - five ``fakeram_256x128``, one ``fakeram_256x64`` and three
       ``fakeram7_256x32`` along the south edge of the core

The block's cells, rows and supply stripes keep at least 2.15 um from the
outline, and only the pins reach it. Inside, the rows are cut 2 um around every
macro. We have
derived no keep-out that the chip must leave around the block, and no check has
run with chip cells or wires beside it. The block's DRC (0 markers, closure run)
covers its own outline only.

The block was built, checked and signed off in R0 only. A rotation by 90 or
270 degrees is not allowed, because the pins would then lie across the routing
direction of their layers. Mirrored placements keep every pin on its edge's
layer but have not been checked. In R0 every pin centre lies on the kit's
tracks of its layer when the block's origin does (M4 tracks at 0.012 + 0.048k
um in y, M5 tracks at 0.012 + 0.048k um in x). Less twice that offset, the
outline is 4,184.5 M4 pitches tall and 10,071.625 M5 pitches wide. MX therefore
leaves the M4 pins midway between two tracks, and MY leaves the M5 pins 18 nm
from the nearest track, unless the origin is moved to suit.

Pins
~~~~

Every signal pin is a 0.024 x 0.192 um shape at the outline, on the layer of
its edge. There are no pins on the north edge.

.. list-table:: Pins of ``dbf_top`` (closure run, the same as run top-9), positions in um from the south-west corner
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge
     - Closest pitch
   * - West
     - M4
     - ``up_data``, ``up_first``, ``up_valid``, ``up_ready`` (67)
     - y 46.332 to 69.420
     - 0.336
   * - West
     - M4
     - ``cp_data``, ``cp_first``, ``cp_valid``, ``cp_ready`` (67)
     - y 69.756 to 92.844
     - 0.336
   * - East
     - M4
     - ``out_data``, ``out_first``, ``out_last``, ``out_valid``,
       ``out_ready`` (100)
     - y 4.620 to 92.604
     - 0.864
   * - South
     - M5
     - ``scan_in[7:0]``, tile chains in
     - x 13.212 to 23.196
     - 1.392
   * - South
     - M5
     - ``hclk``, ``hresetn``, ``ahb_*`` (95)
     - x 206.076 to 240.540
     - 0.336
   * - South
     - M5
     - ``clk``
     - x 241.740
     -
   * - South
     - M5
     - ``rst_n``, ``scan_en``, ``scan_in[10:8]``, ``scan_out[10:8]``
     - x 253.980 to 411.276
     - 22.464
   * - South
     - M5
     - ``scan_out[7:0]``, tile chains out
     - x 450.924 to 479.292
     - 4.032

The pin order file of the hand-off gives every pin with its edge, layer and
centre.

Routing layers and supply
~~~~~~~~~~~~~~~~~~~~~~~~~

The block routes signals on M2 to M7 (1,745 um of signal wire on M7) and no
net lies above M7 (sign-off routing check, closure run). Its own wiring and its
supply stripes occupy M1 to M7 over the whole outline, and the abstract
obstructs those layers, but for a band of about 2.1 um along the north edge
that the abstracts of both levels leave open (``write_abstract_lef``, not
investigated). The chip may route over the block on M8 and M9 only, and
never on M1 to M7 in that band.

.. list-table:: Supply grid of ``dbf_top`` (closure run, the same as run top-9)
   :header-rows: 1

   * - Layer
     - Stripes
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - over the cells and the SRAMs
     - 0.12
     - 5.4
   * - M6
     - over the cells and the SRAMs
     - 0.288
     - 5.4
   * - M7
     - across the whole block, the supply pins
     - 0.544
     - 10.8

VDD and VSS are pins on M7 only. Each rail has 45 stripes over the full core
height (y 2.151 to 198.729 um, VSS from x 3.888 um and VDD from x 4.560 um)
and one shorter stripe near x 419 um, 46 shapes in all. The tiles' M6 supply
pins and the SRAMs' M4 supply pins are joined to the block's grid inside. The
chip connects its grid to every M7 stripe, because the block's drop figures
below are taken with every one of the 46 shapes of each rail fed.

Clocks
------

The chip balances its clock tree to the ``clk`` pin, so that its registers that
exchange data with the block are clocked with the block's registers. The
block's own tree reaches its flip-flops, the tiles' included, after the delays
below.

.. list-table:: Clock arrival from the pin in ps, rising edge (closure run)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk``, top flip-flops (5,064), late
     - 473.6 to 537.0
     - 354.7 to 397.3
     - 284.6 to 325.6
   * - ``clk``, tile clock pins (8), late
     - 260.9 to 287.9
     - 195.5 to 217.5
     - 158.9 to 177.6
   * - ``clk``, tile flip-flops (23,280), late
     - 508.6 to 564.9
     - 373.4 to 423.2
     - 297.7 to 342.7
   * - ``clk``, every flip-flop, late
     - 473.6 to 564.9
     - 354.7 to 423.2
     - 284.6 to 342.7
   * - ``clk``, every flip-flop, early
     - 408.1 to 490.6
     - 305.9 to 369.1
     - 246.9 to 300.0
   * - ``clk``, reference of the port budgets
     - 468.2
     - 349.5
     - 282.9
   * - ``hclk``, flip-flops (83), late
     - 151.3 to 156.1
     - 110.6 to 114.9
     - 86.9 to 93.3
   * - ``hclk``, reference of the port budgets
     - 140.6
     - 104.0
     - 83.9

Late and early arrivals carry the SDC's 5% derates (1.05 and 0.95). A tile
flip-flop is counted as the arrival at its tile's clock pin plus the tile's own
range, which is measured on the tile's database (247.7 to 277.0 ps at SS, 177.9
to 205.7 ps at TT and 138.8 to 165.1 ps at FF, late). The script uses the
method of the clock check (``scripts/check_clock.tcl``), one corner a session,
and its late ``clk`` rows at SS equal the check's. At SS the insertion is
564.9 ps against the specification's 595 ps and the spread over every
flip-flop is 91.3 ps against 100 ps. The reference is the clock pin of the register
nearest the mean arrival, midway between early and late, which sign-off
reports for each corner. The SRAM clock pins (435.5 to 484.9 ps at SS) are not
flip-flops and are left out of these rows.

``clk`` and ``hclk`` are asynchronous. They may come from unrelated sources, at
up to 1,228.8 MHz and 400 MHz. Inside, only the AHB-Lite request and
acknowledge and the core-in-reset flag cross, each through a synchronizer,
and the request's data is held while they travel. The block's SDC bounds each
crossing path to one ``clk`` period (813.8 ps, ignoring clock latency) and has
no hold check on it. Chip timing must treat the two clocks in the same way,
never as related clocks.

Either clock may stop while its side is idle: ``hclk`` between AHB
transfers, ``clk`` while no beat is in flight and no clk-side access is on the
crossing. From power-up, ``hclk`` may stay off while ``hresetn`` is low, and
its side works after a fabric reset of the minimum length once it runs.

Resets
------

Both resets are synchronous and active low, and the block has no synchronizer
on them. The chip must assert and release each one on its own clock, for at
least the minimum length below. Either may be asserted alone or with the other.
The Moville-DBF interface note gives what each one clears.

.. list-table:: Resets (Moville-DBF interface, Clocks and resets)
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles and 6 ``hclk`` cycles
   * - ``hresetn``
     - ``hclk``
     - 8 ``hclk`` cycles and 8 ``clk`` cycles

Their input budgets and margins are in the port budget table below.

``rst_n`` fans out to the synchronous resets of the top and of the eight
tiles, and it also gates ``up_ready``, ``cp_ready`` and ``out_valid``
directly. Its budget of 100 ps therefore assumes a reset register of the chip
beside the block's ``rst_n`` pin (x 253.980 um on the south edge), clocked
from the chip's tree in step with the block's registers, whose clock-to-output
and route take at most 100 ps after the reference at SS. The path from
``rst_n`` to ``out_valid`` through the block sets its setup margin. A reset
that comes from farther away needs such a register of its own beside the pin.

Port budgets
------------

Each input delay is the time that the chip takes outside the block, from the
clock edge at the reference to the pin. Each output delay is the time that the
chip needs outside after the pin, up to its own register. Minimum delays are 0
on every port. The budgets hold under these conditions:

- every input, the clock pins included, is driven by a BUFx2_ASAP7_75t_L,
  and every output drives 10 fF;
- setup uncertainty is 24 ps and hold uncertainty 8 ps, with 5% OCV on cells
  and nets;
- the block's registers on port paths lie within 40.69 ps (5% of the period)
  of the mean arrival, and sign-off measured 27.3 ps at SS;
- transitions stay within 250 ps and fanouts within 24 inside the block.

.. list-table:: Port budgets as signed off, with the worst margins of the closure run
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` max delay, in and out
     - Setup at SS
     - Hold at FF
   * - U-plane
     - ``up_data``, ``up_first``, ``up_valid`` in, ``up_ready`` out
     - ``clk``
     - 326 ps, 326 ps
     - in +63.9 ps, out +83.2 ps
     - in +19.6 ps, out +59.9 ps
   * - C-plane
     - ``cp_data``, ``cp_first``, ``cp_valid`` in, ``cp_ready`` out
     - ``clk``
     - 326 ps, 326 ps
     - in +72.1 ps, out +79.3 ps
     - in +16.0 ps, out +74.2 ps
   * - Output to the iFFT
     - ``out_data``, ``out_first``, ``out_last``, ``out_valid`` out,
       ``out_ready`` in
     - ``clk``
     - 407 ps, 407 ps
     - in +19.7 ps, out +40.3 ps
     - in +29.3 ps, out +34.0 ps
   * - Core reset
     - ``rst_n``
     - ``clk``
     - 100 ps in
     - +21.5 ps
     - +36.2 ps
   * - Scan enable
     - ``scan_en``
     - ``clk``
     - 326 ps in, held at 0 (see Scan)
     - not timed in ``func``
     - not timed in ``func``
   * - ``clk`` chains
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 326 ps, 326 ps
     - in +160.8 ps, out +36.5 ps
     - in +23.2 ps, out +95.1 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1,125 ps, 1,125 ps
     - in +867.9 ps, out +1,172.6 ps
     - in +12.0 ps, out +54.7 ps
   * - Fabric reset
     - ``hresetn``
     - ``hclk``
     - 1,125 ps in
     - +1,098.1 ps
     - +22.2 ps
   * - ``hclk`` chain
     - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 1,125 ps, 1,125 ps
     - +1,009.7 ps
     - +43.1 ps

In ``scan`` every data port has 2,500 ps in and out on its own clock, and both
clocks run at 100 MHz. The ``ahb_burst``, ``ahb_prot`` and ``ahb_trans[0]``
inputs are not read (Moville-DBF interface, AHB-Lite slave), so they have no
path and no margin. The budgets are those of the committed SDCs, which
sign-off read in the closure run. The margins come from the script's session
on the signed-off database and sign-off's parasitics with the same SDC, whose
worst setup (+13.0 ps at SS) and worst hold (+8.6 ps at FF) equal
sign-off's.

Scan
----

The design has full scan. In ``func`` the chip must hold ``scan_en`` at 0. In
shift, ``scan_en`` is 1 and both clocks run at 100 MHz. Each chain stays in one
clock domain. The ``scan`` mode of release 1.2 times ``scan_en`` as data with
2,500 ps in on ``clk``; its paths to the ``hclk`` chain are crossings with
the crossings' bound of one period and no hold check. It may change between
shift and capture at 100 MHz. Releases 1.0 and 1.1 hold it at 1 there.

.. list-table:: Scan chains of ``dbf_top`` (closure run, scan flush check)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops per chain
     - Through
   * - 0 to 7
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 2,904 (chains 0 and 4), 2,912 (the others)
     - chain ``k`` of ``u_tile_0`` to ``u_tile_7`` in turn
   * - 8, 9
     - ``scan_in[8]`` to ``scan_out[8]``, ``scan_in[9]`` to ``scan_out[9]``
     - ``clk``
     - 2,532 each in release 1.0; 2,550 and 2,539 in release 1.1 (release
       run)
     - the top's registers
   * - 10
     - ``scan_in[10]`` to ``scan_out[10]``
     - ``hclk``
     - 83
     - the top's registers

The scan cells give an inverted output, and each cell inverts the bit that it
passes on. A bit therefore leaves a chain of even length as it entered, and
chain 10, of 83 flip-flops, inverts it. The longest chain takes 29.12 us to
load at 100 MHz. The scan flush check (``scripts/scan_shift.py``) shifts a
pattern through all 11 chains of the gate-level netlist and passed in the
closure run.

Power and static IR drop
------------------------

.. list-table:: Power at TT (0.7 V, 25 °C) on the workload of the top testbench (closure run)
   :header-rows: 1

   * - Part
     - Power
   * - The top's own cells
     - 12.9 mW
   * - Nine SRAMs, from their Liberty views
     - 30.9 mW
   * - Nine SRAMs, the specification's power for IR analysis
     - 27.0 mW
   * - Eight tiles, 14.88 mW each from the tile's own workload
     - 119.1 mW
   * - Block
     - 189.9 mW

The workload is the sustained run of the top testbench (60.8 us, 11,548 nJ).
Sign-off adds the specification's SRAM powers to what the SRAMs' Liberty views
state, so both SRAM rows count.

The specification allows a static drop of 3% per rail for the block, counted
from the block's own supply pins. We share it out between the levels: 1.0%
inside the tile, from the tile's M6 pins, and 2.0% in the top, from the top's
M7 pins.

.. list-table:: Static IR drop at TT, with ideal supplies at the pins
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
     - Run
   * - ``dbf_top``
     - 0.822% (5.75 mV)
     - 0.856% (6.00 mV)
     - 2.0%
     - closure
   * - ``dbf_tile``
     - 0.230% (1.61 mV)
     - 0.241% (1.69 mV)
     - 1.0%
     - closure

Inside the block the two levels add up to at most 1.10% of the supply. The
chip's own drop up to the block's M7 pins comes on top of the block's 3%, and
the chip has to budget it separately.

Estimates and open items
------------------------

These figures rest on estimates:

- The SRAMs are the kit's abstract models with a typical timing view only.
  The SDCs derate their delays by 10% each way at every corner, and every
  timing, power and drop figure that involves them is an estimate.
- A Liberty arc holds one table, and the tile views' tables hold the late
  path. The top's SDC derates the tile cell's early arcs by the generated
  file ``dbf_tile_early_derate.sdc`` of the tile's views, 0.88 in the closure
  run. Hold at the tile ports rests on that factor.

These items are not signed off:

- The top's outline. Its utilization of the area that the macros leave free is
  11.9% against the specification's 52% (design review R9), and its die area of
  97,117.8 um² exceeds the specification's 64,400 um². The level verdict of
  ``dbf_top`` is OPEN on both.
- The top's Liberty views are not compared with flat timing, because the
  specification asks that only of the tile. The tile's views lie within
  8.4 ps of flat timing on every tile port path.

The margins are thin: setup +13.0 ps at SS, hold +8.6 ps at FF and a
clock spread of 91.3 ps against 100 ps.

Hand-off
--------

``make handoff RUN=closure`` makes the stages of both levels current, which does
nothing when they already are, and writes one folder for each level under
``build/handoff/``. It fails when a view is missing or empty, or when no run is
named. Each folder holds a ``manifest.txt`` with the size and SHA-256 of every
file, the SHA-256 of the ECO database that they were made from, the commit and
whether the tree was clean, and the run. Sign-off records the SHA-256 of the
database and GDS that it judged, so the two can be compared.

.. list-table:: Hand-off folder of a level (``dbf_tile`` or ``dbf_top``)
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``LEVEL.gds``
     - layout, as sign-off judged it
     - ``build/LEVEL/7_eco.gds``
   * - ``LEVEL.lef``
     - abstract
     - ``build/LEVEL/views/``
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at SS, TT and FF
     - ``build/LEVEL/views/``
   * - ``LEVEL_pins.txt``
     - pin order: edge, name, layer and centre
     - ``build/LEVEL/views/``
   * - ``LEVEL.v``
     - gate-level netlist of the ECO database
     - ``build/LEVEL/7_eco.v``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics
     - ``build/LEVEL/7_eco.odb``, by ``scripts/handoff_spef.tcl``
   * - ``LEVEL_func.sdc``, ``LEVEL_scan.sdc``
     - constraints by mode, self-contained
     - ``constraints/LEVEL/`` (release 1.2's top:
       ``constraints/dbf_top_fp2/``) and the hand-off database, by
       ``scripts/handoff_sdc.tcl``
   * - ``dbf_tile_early_derate.sdc`` (tile only)
     - early derate of the tile cell, read by the top's SDCs
     - ``build/dbf_tile/views/``
   * - ``manifest.txt``
     - sizes, SHA-256, commit and run
     - ``scripts/handoff_folder.py``

The kit's extraction rules hold a single corner, so sign-off extracts the
layout once and times SS (maximum RC), TT and FF (minimum RC) on the same
parasitics. The hand-off does the same. It extracts the ECO database with the
kit's rules and writes the result under each corner's name. On the databases of
the closure run this extraction equals sign-off's parasitics of both levels
byte for byte, but for the date line. It is made afresh from the database, because
sign-off empties its own run folder at each run.

The hand-off SDCs (``LEVEL_func.sdc`` and ``LEVEL_scan.sdc``) are the
committed SDCs with the reference of each port budget written out as a
register clock pin (``-reference_pin``), so that they need none of the
sign-off command's own procedures. ``scripts/handoff_sdc.tcl`` writes them from
the hand-off database. It takes the register that ``at_mean_arrival`` chooses
with the slow, typical and fast corners loaded together, because one SDC serves
every corner, while sign-off, timing one corner a session, takes the register
nearest the mean at each corner alone. ``scripts/handoff_sdc_compare.tcl`` then
times the committed and the hand-off SDCs on the same database, one corner a
session, and fails on a difference over 5 ps. On the closure run's databases
the whole-block worst slacks are equal on the top and within 0.9 ps on the
tile, and single port paths within 3.9 ps, the difference in arrival between
the two registers. The top's SDCs read the tile's early derate file from the
folder named by the Tcl variable ``tile_views``, which can be the tile's
hand-off folder.

.. list-table:: Worst slack in ps with the committed and the hand-off SDCs (closure run, one corner a session)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, committed
     - Setup, hand-off
     - Hold, committed
     - Hold, hand-off
   * - ``dbf_tile``
     - ``func``
     - SS
     - 23.2
     - 23.6
     - 34.0
     - 34.0
   * - ``dbf_tile``
     - ``func``
     - FF
     - 147.4
     - 148.0
     - 10.6
     - 11.5
   * - ``dbf_tile``
     - ``scan``
     - SS
     - 7,075.4
     - 7,075.8
     - 34.0
     - 34.0
   * - ``dbf_tile``
     - ``scan``
     - FF
     - 7,281.1
     - 7,281.7
     - 10.6
     - 11.5
   * - ``dbf_top``
     - ``func``
     - SS
     - 13.0
     - 13.0
     - 14.5
     - 14.5
   * - ``dbf_top``
     - ``func``
     - FF
     - 115.8
     - 115.8
     - 8.6
     - 8.6
   * - ``dbf_top``
     - ``scan``
     - SS
     - 4,691.5
     - 4,691.5
     - 14.5
     - 14.5
   * - ``dbf_top``
     - ``scan``
     - FF
     - 4,772.6
     - 4,772.6
     - 8.6
     - 8.6

On the tile the hand-off SDC reads its port paths 0.35 ps (setup at SS) and
0.86 ps (hold at FF) better than sign-off does, which is the optimistic side.
On the top, ``out_ready`` reads +15.8 ps of setup against sign-off's +19.7 ps.
The committed SDCs stay the ones that sign-off judges.

The tile's folder is part of the hand-over, although the chip places only
``dbf_top``. The tile is 52.758 x 103.68 um and is routed on M1 to M6. Its
``psum_in`` and ``psum_out`` pins are on M4 on the west and east edges, bit for
bit at the same height, and every other pin is on M5 on the south edge. VDD
and VSS are 19 M6 stripes each.
