Moville-DBF integration notes
=============================

The chip carries two copies of ``dbf_top``, one for each 100 MHz carrier. Each
copy is a hard block with its own supply grid up to M7, two asynchronous clocks
(``clk`` at 1,228.8 MHz and ``hclk`` at 400 MHz for AHB-Lite), synchronous
resets and full scan. Inside it, eight ``dbf_tile`` blocks stand in a row along
the north edge and nine SRAMs along the south edge. The ports and what is seen
at them are specified in the Moville-DBF interface note. The Moville-DBF plan
derives the floorplan and the budgets.

Every figure below names the run that produced it. Today these are run top-9
for ``dbf_top`` and run tile-5 for the tile databases that run top-9 was built
on and signed off with. Each topic has a table of its own, so that the figures
of a later closure run can replace them table by table. Both levels give
SIGNOFF PASS in run top-9, but the top's outline is not signed off (see
Estimates and open items).

Outline and placement
---------------------

.. list-table:: Outline of ``dbf_top`` (run top-9, sign-off placement figures)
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
run with chip cells or wires beside it. The block's DRC (0 markers, run top-9)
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

.. list-table:: Pins of ``dbf_top`` (run top-9 database), positions in um from the south-west corner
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

The block routes signals on M2 to M7 (1,362 um of signal wire on M7) and no
net lies above M7 (sign-off routing check, run top-9). Its own wiring and its
supply stripes occupy M1 to M7 over the whole outline, and the abstract
obstructs those layers, but for a band of about 2.1 um along the north edge
that the abstracts of both levels leave open (``write_abstract_lef``, not
investigated). The chip may route over the block on M8 and M9 only, and
never on M1 to M7 in that band.

.. list-table:: Supply grid of ``dbf_top`` (run top-9 database)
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

.. list-table:: Clock arrival from the pin in ps, rising edge (run top-9 database with run tile-5's tile)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - ``clk``, top flip-flops (5,064), late
     - 488.4 to 565.2
     - 368.8 to 415.2
     - 296.0 to 340.4
   * - ``clk``, tile clock pins (8), late
     - 290.0 to 303.1
     - 216.2 to 229.8
     - 174.3 to 188.4
   * - ``clk``, tile flip-flops (23,280), late
     - 536.3 to 579.6
     - 393.0 to 435.3
     - 312.4 to 353.5
   * - ``clk``, every flip-flop, late
     - 488.4 to 579.6
     - 368.8 to 435.3
     - 296.0 to 353.5
   * - ``clk``, every flip-flop, early
     - 423.8 to 503.2
     - 316.2 to 379.6
     - 255.5 to 309.5
   * - ``clk``, reference of the port budgets
     - 487.2
     - 363.3
     - 293.9
   * - ``hclk``, flip-flops (83), late
     - 152.8 to 156.5
     - 110.9 to 114.8
     - 87.1 to 93.0
   * - ``hclk``, reference of the port budgets
     - 141.6
     - 105.0
     - 84.8

Late and early arrivals carry the SDC's 5% derates (1.05 and 0.95). A tile
flip-flop is counted as the arrival at its tile's clock pin plus the tile's own
range, which is measured on the tile's database (246.3 to 276.5 ps at SS, 176.8
to 205.5 ps at TT and 138.1 to 165.1 ps at FF, late). The late ``clk`` rows at
SS are those of the clock check (``scripts/check_clock.tcl``) in run top-9. The
other arrival rows come from STA sessions of our own with the check's method,
one corner a session, on the same databases and parasitics, and they reproduce
the check's rows at SS exactly. At SS the insertion is 579.6 ps against the
specification's 595 ps and the spread over every flip-flop is 91.1 ps against
100 ps. The reference is the clock pin of the register nearest the mean
arrival, midway between early and late, which sign-off reports for each corner.
The SRAM clock pins (449.3 to 526.9 ps at SS) are not flip-flops and are
left out of these rows.

``clk`` and ``hclk`` are asynchronous. They may come from unrelated sources, at
up to 1,228.8 MHz and 400 MHz. Inside, only the AHB-Lite request and
acknowledge and the core-in-reset flag cross, each through a synchronizer,
and the request's data is held while they travel. The block's SDC bounds each
crossing path to one ``clk`` period (813.8 ps, ignoring clock latency) and has
no hold check on it. Chip timing must treat the two clocks in the same way,
never as related clocks.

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
     - 32 ``clk`` cycles
   * - ``hresetn``
     - ``hclk``
     - 8 ``hclk`` cycles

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
  of the mean arrival, and sign-off measured 31.0 ps at SS (run top-9);
- transitions stay within 250 ps and fanouts within 24 inside the block.

.. list-table:: Port budgets as signed off, with the worst margins of run top-9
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
     - in +85.7 ps, out +96.7 ps
     - in +23.3 ps, out +72.9 ps
   * - C-plane
     - ``cp_data``, ``cp_first``, ``cp_valid`` in, ``cp_ready`` out
     - ``clk``
     - 326 ps, 326 ps
     - in +54.3 ps, out +94.5 ps
     - in +18.8 ps, out +69.0 ps
   * - Output to the iFFT
     - ``out_data``, ``out_first``, ``out_last``, ``out_valid`` out,
       ``out_ready`` in
     - ``clk``
     - 407 ps, 407 ps
     - in +8.3 ps, out +23.1 ps
     - in +18.4 ps, out +38.1 ps
   * - Core reset
     - ``rst_n``
     - ``clk``
     - 100 ps in
     - +23.1 ps
     - +20.4 ps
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
     - in +132.6 ps, out +86.6 ps
     - in +26.8 ps, out +100.7 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1,125 ps, 1,125 ps
     - in +850.7 ps, out +1,177.5 ps
     - in +11.7 ps, out +53.9 ps
   * - Fabric reset
     - ``hresetn``
     - ``hclk``
     - 1,125 ps in
     - +1,113.1 ps
     - +12.2 ps
   * - ``hclk`` chain
     - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 1,125 ps, 1,125 ps
     - +1,033.3 ps
     - +36.6 ps

In ``scan`` every data port has 2,500 ps in and out on its own clock, and both
clocks run at 100 MHz. The ``ahb_burst``, ``ahb_prot`` and ``ahb_trans[0]``
inputs are not read (Moville-DBF interface, AHB-Lite slave), so they have no
path and no margin. The budgets are those of the committed SDCs, which
sign-off read in run top-9. The margins come from an STA session of our own
on run top-9's sign-off database and parasitics with the same SDC, which gives
sign-off's worst setup (+8.3 ps at SS, ``out_ready`` to the enable of an
output-stage clock gate) and worst hold (+6.8 ps at FF) exactly.

Scan
----

The design has full scan. In ``func`` the chip must hold ``scan_en`` at 0. In
shift, ``scan_en`` is 1 and both clocks run at 100 MHz. Each chain stays in one
clock domain.

.. list-table:: Scan chains of ``dbf_top`` (run top-9, scan flush check)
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
     - 2,532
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
pattern through all 11 chains of the gate-level netlist and passed in run
top-9.

Power and static IR drop
------------------------

.. list-table:: Power at TT (0.7 V, 25 °C) on the workload of the top testbench (run top-9, tiles from run tile-5)
   :header-rows: 1

   * - Part
     - Power
   * - The top's own cells
     - 13.4 mW
   * - Nine SRAMs, from their Liberty views
     - 30.9 mW
   * - Nine SRAMs, the specification's power for IR analysis
     - 27.0 mW
   * - Eight tiles, 14.93 mW each from the tile's own workload
     - 119.4 mW
   * - Block
     - 190.8 mW

The workload is the sustained run of the top testbench (60.8 us, 11,601 nJ).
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
     - 0.975% (6.83 mV)
     - 0.977% (6.84 mV)
     - 2.0%
     - top-9
   * - ``dbf_tile``
     - 0.229% (1.60 mV)
     - 0.241% (1.69 mV)
     - 1.0%
     - tile-5

Inside the block the two levels add up to at most 1.22% of the supply. The
chip's own drop up to the block's M7 pins comes on top of the block's 3%, and
the chip has to budget it separately.

Estimates and open items
------------------------

These figures rest on estimates:

- The SRAMs are the kit's abstract models with a typical timing view only.
  The SDCs derate their delays by 10% each way at every corner, and every
  timing, power and drop figure that involves them is an estimate.
- A Liberty arc holds one table, and the tile views' tables hold the late
  path. The top's SDC derates the tile cell's early arcs, by 0.88 in run top-9
  and from now on by the generated file ``dbf_tile_early_derate.sdc`` of the
  tile's views. Hold at the tile ports rests on that factor.

These items are not signed off:

- The top's outline. Its utilization of the area that the macros leave free is
  12.0% against the specification's 52% (design review R9), and its die area of
  97,117.8 um² exceeds the specification's 64,400 um², a limit that joined the
  sign-off configuration after run top-9. The level verdict of ``dbf_top`` is
  OPEN on the first of these.
- The top's Liberty views are not compared with flat timing, because the
  specification asks that only of the tile. The tile's views lie within 7.1 ps
  of flat timing on every tile port path (run top-9).

The margins are thin: setup +8.3 ps at SS, hold +6.8 ps at FF and a clock
spread of 91.1 ps against 100 ps (run top-9).

Hand-off
--------

``make handoff RUN=top-9`` makes the stages of both levels current, which does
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
     - constraints by mode, as signed off
     - ``constraints/LEVEL/``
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
run top-9 this extraction equals sign-off's parasitics of both levels byte for
byte, but for the date line. It is made afresh from the database, because
sign-off empties its own run folder at each run.

The SDCs are the committed ones. They take the reference of each port budget
from the ``at_mean_arrival`` procedure of the sign-off command's ``sdc.tcl``,
and the top's SDCs also read the tile's early derate file. A chip flow without
that procedure needs the references of the clock table above.

The tile's folder is part of the hand-over, although the chip places only
``dbf_top``. The tile is 52.758 x 103.68 um and is routed on M1 to M6. Its
``psum_in`` and ``psum_out`` pins are on M4 on the west and east edges, bit for
bit at the same height, and every other pin is on M5 on the south edge. VDD
and VSS are 19 M6 stripes each (run tile-5).
