Moville-DBF plan
================

Moville-DBF is the downlink digital beamformer of one 100 MHz carrier of a
32T32R split-7.2 radio unit. It takes eight layers of block-floating-point IQ
from the O-RAN U-plane, weights each layer with a 32-branch beam chosen per
section by the C-plane, and sums the layers into 32 antenna branches for the
iFFT. The chip carries two of these blocks.

The block is hardened in two levels on ASAP7 at 1,228.8 MHz:

- ``dbf_tile``, one per layer, placed eight times in a row (``u_tile_0`` to
  ``u_tile_7``, layer 0 to 7, west to east);
- ``dbf_top``, which holds the nine SRAMs, the U-plane and C-plane units, the
  weight feeder, the AHB-Lite slave and the output stage.

Ports, formats, registers and the ordering rules are given in the Moville-DBF
interface note. This plan derives the sizes, budgets and floorplan behind them.

Data flow
---------

One RE of one layer is a 16-bit I/Q sample. Each tile multiplies its layer's
sample with the 32 branch weights of the layer's beam and adds the products to
the partial sums that come in from the west. Tile 7's partial sums are the
finished sums, which the output stage rounds and saturates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Core cycles per RE (``GROUPS``)
     - 11
     - ceil(32 / 3 lanes)
   * - REs per 273-PRB symbol
     - 3,276
     - 273 x 12
   * - Cycles per symbol
     - 36,036 (29.3 us)
     - 3,276 x 11 at 813.8 ps
   * - Shortest symbol
     - 43,840 cycles (35.7 us)
     - 4,384 samples at 122.88 Msps, ten core cycles each
   * - Spare cycles per symbol
     - 7,804
     - covers PRB boundaries, C-plane waits and backpressure

At 4 lanes an RE takes 8 cycles and a symbol 26,208 cycles, but the staging
banks then have no spare port cycle (design review R4).

Size
~~~~

``LANES`` is 3, the specification's planned value. As planned, it was set from
the first synthesis of the tile in the project flow, which gave 28,395 cells at
3 lanes (run tile-1), near the specification's 27,000. The top then gave
19,341 standard cells with the tile as a black box (run top-1, 19,358
instances with the 17 macros), against the 14,000 first planned, because the
beam path alone needs about 10,800 (two 640-bit weight buffers, the register
read mux and the feeder's section registers).

The RTL and the synthesis settings are now frozen. The tile synthesizes to
17,622 cells with its three-stage Booth products and the committed settings
(run tile-3), and the top to 19,341. These are the planned sizes. The count
is what the function needs, so no logic is added or removed to move it
towards the specification's figures, and ``LANES`` stays at 3.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed, final database
     - Run
   * - ``dbf_tile``
     - 17,622
     - 22,028
     - closure
   * - ``dbf_top``
     - 19,341
     - 34,045
     - closure
   * - Both, eight tiles
     - 160,317
     - 210,269
     -

The placed counts are ``signoff``'s, without well taps, fill and decaps, and
include the clock trees, hold buffers and repairs. They are about 9% below the
specification's 230,000.

At 4 lanes the staging buffer would also need the per-RE readiness of design
review R4, and the test vectors are made for 3 lanes only.

Number formats
~~~~~~~~~~~~~~

- IQ samples are 16-bit signed. BFP decompression gives ``mantissa <<
  exponent`` with a 9-bit mantissa and an exponent of 0 to 7, which always
  fits.
- Weights are 10-bit signed with 9 fraction bits.
- One complex product part fits 27 bits. The largest sum of eight is exactly
  2^28 in magnitude (I = Q = -32768 and weights -512 - j512 in every layer give
  a Q part of 8 x 2^25). The 30-bit partial sums therefore never overflow and
  need no saturation inside the array.
- The output is ``sat16(round(sum / 512))`` with ties away from zero.

Tile
----

The tile computes ``LANES`` branches per cycle. Lane ``j`` handles branches
``j``, ``j + 3`` and so on, 11 of them at 3 lanes. The lanes are horizontal
bands of the tile, each holding its own branches of the shadow and active
weight banks next to its multipliers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - S0
     - port registers of every south input
   * - S1
     - branch-group counter and a one-hot select register per lane
   * - S2
     - 11-to-1 read of the active weights per lane, radix-4 Booth recoded
       and registered, and the sample loaded on group 0
   * - S3
     - Booth rows for the I and Q parts (the ``dQ*wQ`` term subtracted by
       negating its digits), reduced to four carry-save rows
   * - S4
     - 4-to-2 reduction and the 27-bit add, cleared when no group is active
   * - cascade
     - ``psum_in`` port register, add register, ``psum_out`` port register

With a single-cycle 16 x 10 multiplier, the placed tile missed by 31.7 ps at
SS on that path (about 25 logic levels, run tile-2), and a separate synthesis
of the lane with ABC's default mapping gave 1.35 to 1.55 ns (run tile-1). The
products are therefore split over S2 to S4. The depth from the RE start in S0
to its group 0 on ``psum_out`` is 6 enabled cycles (``TILE_DEPTH``).

The cascade latency ``L`` is 3 cycles, port registers included, within the
specification's limit of 4. The top starts tile ``k``'s RE ``3k`` cycles after
tile 0's, so each tile's product meets its west neighbour's partial sum for the
same RE and branch group. Because the per-tile latency is fixed, no stage can
be added on the cascade, and the top puts no flip-flops in the channels.

Weights:

- 640 shadow and 640 active flip-flops. Shadow segment ``m`` loads on weight
  beat ``m``. Beats and the shadow are never frozen, so a load can finish
  while the array waits for it.
- The active bank loads from the shadow only at an RE start with ``wt_swap``
  set and ``dp_en`` high in the same port-register cycle. The earlier RE's last
  group reads the old weights in that same cycle (design review R5).

Clock gates, each behind the ``dbf_clock_gate`` wrapper with ``scan_en`` as its
test enable, cover the five shadow segments, the active bank and the datapath.

Top
---

- The U-plane feeder parses sections and writes one decompressed 32-bit word
  per cycle into two staging banks (even PRBs in bank 0, odd in bank 1, 96
  words per PRB, two PRBs per bank).
- The IQ sequencer runs RE slots of exactly 11 cycles. It starts a PRB only
  when all its words are written and the beam path grants it, and runs empty
  slots otherwise, so the array always drains (design review S2).
- The C-plane unit writes descriptors into eight per-layer queues of 32
  entries in the section table, and extension weights into the beam cache.
- The beam cache holds 256 beams over five 256x128 macros and a tag macro with
  a valid bit, ``beam_id[14:8]`` and a count of queued sections per slot.
- The weight feeder keeps an active and a shadow section per layer, loads each
  shadow over the shared 128-bit weight bus in five beats, and decides for
  every PRB which layers swap and which contribute zero.
- The AHB-Lite slave on ``hclk`` reaches the clk-side registers through a
  four-phase request/acknowledge crossing with held data.
- The output stage rounds and saturates tile 7's sums and drives ``out_*``
  through a skid buffer. Its backpressure is the only cause of a datapath
  stall, and per-tile copies of the enable freeze every tile in the same
  cycle.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Power for IR
   * - Staging buffer
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42
     - 1.5 mW each
   * - Section table
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42
     - 2.5 mW
   * - Beam tags and slot counts
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42
     - 1.5 mW
   * - Beam weights
     - ``fakeram_256x128``
     - 5
     - 16.72 x 84
     - 4 mW each

The SRAM views are the kit's abstract models with a typical timing view only,
so every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

- ``clk`` runs at 1,228.8 MHz (813.8 ps), ten times the 122.88 Msps sample
  rate. ``hclk`` runs at 400 MHz for AHB-Lite only and is asynchronous to
  ``clk``.
- The only crossings are the AHB request, acknowledge and held data, and the
  core-in-reset flag. Each uses ``dbf_sync``.
- Resets are synchronous and active low. The interface note gives each
  reset's minimum length and what it clears alone.
- Modes are ``func`` and ``scan`` (100 MHz on both clocks). In ``scan``,
  ``scan_en`` is timed as data with the other core inputs' 2,500 ps on
  ``clk``, and its paths to the ``hclk`` chain by the crossings' bound of one
  period (no hold check), so shift, capture and its paths to every scan flop
  and clock gate are timed. The
  design has full scan with chains inside one clock domain: 8 in the tile,
  threaded through the eight tiles at the top, plus the top's own chains (two
  on ``clk``, one on ``hclk``).
- In release 1.2's ``func`` mode, the beam cache's write select
  (``write_from_commit``) has two cycles to the weight macros' write data, by
  a multicycle exception with hold on its own edge. The select changes only
  at the end of the engine's read cycle, and the macros take the write at the
  edge after the check cycle, from commit and extension buffers that stay
  still while a write is pending. The assertion ``write_select_settled`` in
  the beam cache checks in every bench run that the select did not change at
  the edge before a write. With the select written one cycle later, in the
  check cycle, the ``workload`` and ``order_beams`` runs fail on it.

Timing budgets
~~~~~~~~~~~~~~

Setup is met at SS, 0.63 V, 100 C with 5% OCV and 24 ps of setup uncertainty,
and hold at SS and FF with 8 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside
     - Left inside at 813.8 ps
   * - Cascade input, pin to ``psum_in`` register
     - 529 ps (65%)
     - 261 ps less setup
   * - Cascade output, ``psum_out`` register to pin
     - 529 ps
     - 261 ps less clock-to-output
   * - Tile south inputs
     - 366 ps
     - 424 ps
   * - Top U-plane and C-plane
     - 326 ps
     - 464 ps
   * - Top output
     - 407 ps
     - 383 ps
   * - AHB-Lite (``hclk``, 2.5 ns)
     - 1,125 ps
     - 1,351 ps

The cascade leaves only 35% of the period inside the tile at each end, so the
``psum`` pins are placed at exactly the same height on both edges and the
psum port registers sit next to them.

The top is timed against the tile's Liberty view, so the view must give the
same slack as flat timing. The views that ``write_timing_model`` writes did not.
Their setup and hold constraints were scalars taken at no input slew and
without the 5% derates. Their clock-to-output ignored the clock's slew. Up to
run top-6 the top therefore read its paths into the tiles up to 58.8 ps better
than flat timing. From commit ``eb90dd0`` on, the views stage measures each port
again in the tile's own session. Setup and hold become tables over data slew
and clock slew, with the derates. Clock-to-output becomes tables over clock
slew and load, from the late path. The top's SDC derates the tile cell's early
arcs to cover the early path, by a figure that the views stage writes beside
the views (0.88 for run tile-5's tile). On run top-6's layout, every tile port
path of the view then lies within 7.3 ps of flat timing (the tile views'
README gives the method). The flat comparison times the top's ports against
the register that the top's SDC chooses on the Liberty view. In the flat view
its choice, the register nearest the mean clock arrival, fell on a tile
register, and every path from or to a top port moved by about 14 ps (run
top-9, first flat timing run).

Clock insertion is at most 350 ps in the tile and at most 595 ps from the top's
clock pin to any flip-flop, tile flip-flops included. We plan 300 ps in the
tile, which leaves about 295 ps for the top tree to reach the tile clock pins
(design review R10). The top's own flip-flops are balanced to the tile
flip-flops' arrival. The SRAM clock pins were planned about 60 ps ahead of the
register tree to pay their 50 ps hold time (design review R11). What was built
differs, as described under SRAM clocks below.

The top's clock has two trees from the ``clk`` pin. The tile pins get a trunk
of their own: one buffer at the pin drives a wire north to the middle of the
tile row, where it splits into two, four and eight branches of equal length
just below the row, one leaf buffer for each pair of tiles. The tree builder
clocks the top's registers and clock gates alone, and the SRAM clock pins hang
on that tree afterwards.

The tree builder's leaves then came 408 to 570 ps from the pin at SS on
placement estimates (run top-4): the far west and the east end late, the
middle near the pin early, each leaf within 12 ps. From run top-5 on, one
target arrival is set for the whole register tree, the 98th percentile of the
leaves' mean arrivals, and everything is brought to it:

- a leaf whose registers spread over more than 40 um (half perimeter) is cut
  in two, each part with its own buffer;
- the tile trunk gets delay buffers at its root until the tile registers (the
  tile pin plus the middle of the view's insertion range) lie 25 ps ahead of
  the target, since routing sped the register tree up about 25 ps more than
  the trunk in run top-4;
- the branches at the east end, a clock gate with all that it clocks or a free
  leaf, hang on head buffers of at most 12 branches, fed from ``u_tile_7``'s
  trunk branch through a delay line that is lengthened until the latest of
  them meets the target; no register leaves its clock gate;
- each clock gate whose registers all come early is delayed at its own clock
  input first, one buffer a round, and then each early leaf at its input, so
  that gates sit close to their registers and their enables keep time;
- the SRAM clock pins are delayed to 60 ps ahead of the target where they are
  earlier still. A late SRAM clock is left as it is.

Once routed, the tile flip-flops came after the top's rather than 25 ps ahead
(run top-5), and the spread over all flip-flops, tile flip-flops included,
read 111.5 ps. From run top-6 on, the top's ECO stage finishes the balance on
the extracted database: it measures the tile's own register range on the
tile's routed database, and each top leaf whose earliest register lies more
than 92 ps (the 100 ps limit less 8 ps) ahead of the latest tile register gets
delay buffers at its input, about 18 ps each. The same stage moves a leaf
buffer that sits far from its registers to their middle when a clock pin
reads over 55 ps of slew at SS. Its own reroutes keep the wires of every clock
net whose pins it did not change, the tile trunk's among them. Run top-8's
ECO rerouted every wire, and the west half of the trunk came back with 7 fF
more wire: tiles 0 to 3 were clocked 27 ps after tiles 4 to 7, and the flat
skew read 101.4 ps. With the wires kept (run top-9) the eight tile clock pins
lie within 13 ps of each other and the flat skew reads 91.1 ps.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin has a buffer of its own, fed from the register tree two
buffer levels above the register leaf nearest to it. Leaving out those two
levels and adding one buffer was meant to clock the SRAM 40 to 60 ps ahead of
its registers. The clock stage then delays an SRAM clock that comes more than
60 ps ahead of the register target, but it cannot bring a late one earlier.
In the closure run the SRAM clock pins come 435.5 to 484.9 ps at SS against
top flip-flops from 473.6 ps, and sign-off's worst hold into an SRAM is
+42.0 ps at SS and +12.0 ps at FF. The rest of this section gives run
top-9's figures. There the SRAM clock pins come 449.3 to 526.9 ps after the
``clk`` pin at SS (late arrival), against 488.4 to 565.2 ps at the top's flip-flops
(clock check on the ECO database). Seven SRAMs come 5.5 to 39.1 ps ahead of
the earliest flip-flop, none of them 60 ps. The two staging banks sit at the
west end, where the register tree is late, and come 37 to 39 ps after it.

Hold into the SRAMs is therefore met by the data paths and not by a clock
lead. The flow's hold repair put 547 hold buffers in front of the 890 SRAM
inputs (680 buffers in all on those paths), against about 1,800 that design
review R11 estimated for SRAM clocks balanced with the registers. 848 of the
inputs are timed, and the other 42 are tied off. ``signoff`` gives these worst
hold slacks into each SRAM in run top-9 (its endpoint slacks of the ``func``
mode). The clock arrivals come from an STA session on the same database with
sign-off's SS parasitics, and the buffers are counted on the ECO database.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock at SS
     - Hold at SS
     - Hold at FF
     - Hold buffers
   * - ``u_staging_bank0``
     - 526.9 ps
     - +98.7 ps
     - +14.7 ps
     - 88
   * - ``u_staging_bank1``
     - 525.1 ps
     - +96.0 ps
     - +15.5 ps
     - 92
   * - section table
     - 449.3 ps
     - +62.5 ps
     - +13.8 ps
     - 16
   * - tag
     - 451.4 ps
     - +64.2 ps
     - +19.9 ps
     - 9
   * - weights 0
     - 476.9 ps
     - +63.0 ps
     - +15.4 ps
     - 83
   * - weights 1
     - 482.9 ps
     - +63.6 ps
     - +13.5 ps
     - 68
   * - weights 2
     - 470.7 ps
     - +52.0 ps
     - +10.8 ps
     - 9
   * - weights 3
     - 469.1 ps
     - +59.5 ps
     - +9.3 ps
     - 52
   * - weights 4
     - 479.8 ps
     - +70.1 ps
     - +10.9 ps
     - 130

The worst is +52.0 ps at SS and +9.3 ps at FF, the latter from
``commit_beam[431]`` to ``wd_in[47]`` of weights 3. The SRAM's hold time comes from its typical view
at every corner, so these figures are estimates. The late SRAM clocks leave
setup margin on both sides of the macros at SS: +48.9 ps on the worst path
into an SRAM pin and +124.3 ps on the worst path from one.

Floorplan
---------

Tile: a rectangle about twice as tall as wide at 58% utilization, routed on M1
to M6. The lanes are horizontal bands. ``psum_in`` pins are on the west edge
and ``psum_out`` pins on the east edge, both on M4, with bit ``i`` of each at
the same height. All other pins are on the south edge, with ``clk`` at the
middle. The grid has M1 and M2 rails and M5 and M6 stripes, with the supply
pins on M6.

The specification's outline for the tile is 5,380 to 5,750 um² of die. The
closure run's tile has 50.598 x 101.52 um of core in a 1.08 um ring,
52.758 x 103.68 um (5,470 um²) of die, at 59.6% utilization. The die is the
size in the tile's LEF view.

.. figure:: images/dbf_tile_route.png
   :width: 240px

   ``dbf_tile`` after its ECO stage, closure run. Flip-flops are dark green and
   other cells light green. Drawn from the DEF by ``scripts/layout_picture.py``.

Top: the tile row runs along the north edge in R0 with channels of about 6 um
(at most 12 um), so the cascade crosses each channel straight. The SRAMs stand
in a row along the south edge with their pins facing the logic: staging banks
at the west end next to the U-plane feeder, then the section table, the tag
macro and the five weight macros, with the output stage at the east end under
tile 7. U-plane and C-plane pins are on the west edge, the output on the east
edge, and AHB-Lite, clocks, resets and scan on the south edge. The grid goes up
to M7, with supply pins on M7, and routing uses M1 to M7.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for 52% utilization of the area that the macros leave
free, and its outline limit allows the top at most 64,400 um² of die. Neither
can be reached (design review R9). The smallest outline that the
specification allows puts the eight tiles side by side with no channel, and
the tallest SRAM directly beneath them, in the top's 2.16 um core ring:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Tile row, no channels
     - 422.06 um
     - 8 x 52.758 um (tile LEF)
   * - Core height
     - 187.68 um
     - 103.68 um of tile over the 84.0 um ``fakeram_256x128``
   * - Smallest core
     - 79,213 um²
     - 422.06 x 187.68 um
   * - Macros
     - 52,538 um²
     - 8 tiles of 5,469.9, five 256x128 of 1,404.5, one 256x64 of 702.2,
       three 256x32 of 351.1
   * - Least free area
     - 26,675 um²
     - 79,213 - 52,538
   * - Best utilization
     - 18.5%
     - 4,946 um² of top cells (closure run) / 26,675
   * - Smallest die
     - 81,866 um²
     - 426.38 x 192.00 um with the ring

The SRAM row spans 186.4 um with its pin channels (125.4 um of macros), so
most of the strip under the tiles stays free whatever its height. The strip cannot be lower than the weight macros
unless they are turned, and the turned outline is ruled out below by its
arithmetic before any rule of the LEFs is needed. At 52% the least free area
would need 13,871 um² of top cells, 2.8 times what the function needs, and
logic added to reach a size is out of scope. The smallest die is 27% above the
outline limit.

Turned SRAMs
^^^^^^^^^^^^

Turned by 90 degrees, a ``fakeram_256x128`` is 84.0 um wide and 16.72 um high.
We derive the turned outline with the rules that outline B (below) uses: tile
origins on the 0.432 um grid (site width and M5 pitch, so that every tile's
south M5 pins stay on track; 8 sites and 9 M5 pitches), strips in steps of
2.16 um (8 rows and 45 M4 pitches), a 2.0 um halo around every macro, and a pin edge facing a channel
with at least one row between the halos.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Least tile pitch
     - 53.136 um
     - 52.758 um is 1,099 M5 pitches plus 6 nm, so abutted tiles put the
       south pins of ``u_tile_1`` to ``u_tile_7`` off track; 123 x 0.432 um
   * - Core width, tiles at the least pitch, no end channels
     - 424.71 um
     - 7 x 53.136 + 52.758
   * - Core width with outline B's channels
     - 440.262 um
     - see outline B
   * - Strip under the tiles at 64,400 um² of die
     - 41.04 um and 36.72 um
     - 64,400 / (core width + 4.32) - 4.32 - 103.68, down to the 2.16 um
       step, for the two widths above
   * - Turned SRAM bands
     - two, 33.44 um
     - five weight macros fill 420 um of one band, so the 256x64 and the
       three 256x32 (42 um wide turned) need a second band of 16.72 um
   * - Least pin channel
     - 4.27 um
     - two halos and one row of 0.27 um
   * - Strip left for channels
     - 7.60 um and 3.28 um
     - strip less 33.44 um of bands
   * - Rows for the top's cells, no end channels
     - about 5,800 um²
     - 13 rows between the bands (3.51 um) and the area beside the short
       band, 254.7 x 20.3 um
   * - Placement density asked
     - about 85%
     - 4,946 um² of top cells (closure run) in those rows, against the
       flow's 0.55

With outline B's channels the two bands leave 3.28 um, less than one pin
channel, so no row can stand in front of any turned pin edge. Only without the
end channels that the tie cells and the rounding path need (design review A3)
does a 41.04 um strip leave one channel of 13 rows. All the pin logic of nine
SRAMs would then share it with the top's other cells, at about 85% density.
No arrangement meets 64,400 um² at the flow's placement density, so design
review R9 stands on this derivation and on the M4 rules: a turned pin lies on
a horizontal edge, where neither a horizontal M4 wire nor a V4 with its M4
enclosure clears the SRAM's full-area M4 obstruction, and the turned M4
supply stripes would run parallel to M5 (design review A2). No router trial
with turned SRAMs was made or is needed.

Outline B
^^^^^^^^^

Release 1.2 keeps the SRAMs upright and sizes every channel from what it
holds. The figures come from the tile LEF (52.758 x 103.68 um), the
``fakeram_256x128`` LEF (84.0 um high) and the rules above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Channel between tiles
     - 1.242 um (54.0 um pitch)
     - the cascade crosses on M4 at equal heights with no cell, so the rows
       there are removed; 54.0 um is 125 x 0.432 um
   * - West end
     - 3.024 um
     - rows of 0.972 um beside the 2.0 um halo for the 180 tie cells on
       ``u_tile_0``'s ``psum_in`` (pins from 1.3 to 102.3 um above the tile's
       foot), four 0.162 um ties a row between the end caps
   * - East end
     - 6.480 um
     - for the registers and repeaters that carry ``u_tile_7``'s
       ``psum_out`` to the output stage (design review A3); rows of 4.428 um,
       against release 1.0's 6.048 um end with rows of 3.996 um
   * - South channel
     - 4.56 um (strip 88.56 um)
     - one row between the SRAM halo and the tile halo for the tile clock
       trunk; 84.0 + 4.56 is 41 x 2.16 um
   * - Core
     - 440.262 x 192.24 um
     - 3.024 + 7 x 54.0 + 52.758 + 6.480, on the 0.054 um site grid;
       88.56 + 103.68
   * - Die
     - 444.582 x 196.56 um, 87,387 um²
     - core and the 2.16 um ring on each side
   * - Free area
     - 32,098 um²
     - 84,636 - 52,538 um² of macros
   * - Utilization of the free area
     - about 15%
     - 4,946 um² of top cells (closure run)

The SRAM row keeps release 1.0's order and 15 um pin channels and stays at the
west end of the strip, next to the U-plane and C-plane pins. Outline B's die
is 10.0% below release 1.0's 97,118 um².

The outline's review (design review B1 to B5) found two things that the
values alone do not show:

- The M7 supply pairs must move to an offset of 5.0 um, so that one pair lies
  over the east end. At release 1.0's 2.0 um the nearest pair falls in
  ``u_tile_7``'s halo, where M5 and M6 are cut, and the east end's rows would
  hang on one M5 pair up to 110 um long. Each tile then meets five pairs.
- The single row of the south channel over the weight macros holds about
  88 um², where release 1.0 had 344 um² of logic at 66% density, mostly the
  tile port registers of ``u_tile_1`` to ``u_tile_3``. The outline was to be
  judged by placement and global route, with release 1.0's strip of 92.88 um
  as the fallback.

Release 1.2 outline
^^^^^^^^^^^^^^^^^^^

Outline B failed that judgement, and release 1.2 keeps release 1.0's south
channel. The runs are recorded in the run record fp2-1. Trials fp2-2 to fp2-4
ran at 4 threads up to the clock tree, fp2-2 on to global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (south channel rows)
     - Die
     - Setup at SS, placed
     - Setup at SS, clock tree
     - Global route
   * - fp2-1
     - 88.56 um (1)
     - 87,387 um²
     - -89.1 ps
     - -39.6 ps
     - no overflow after 36 extra iterations
   * - fp2-3 (SRAM row 72.6 um east)
     - 88.56 um (1)
     - 87,387 um²
     - -33.4 ps
     - -44.9 ps, TNS -1,589 ps
     - not run
   * - fp2-4
     - 90.72 um (10)
     - 88,347 um²
     - -6.1 ps
     - -24.3 ps, TNS -707 ps
     - not run
   * - fp2-2
     - 92.88 um (17)
     - 89,308 um²
     - -34.1 ps
     - +4.8 ps
     - 4 extra iterations, -15.0 ps
   * - release 1.0 (closure)
     - 92.88 um (17)
     - 97,118 um²
     - -9.9 ps
     - +9.5 ps
     - +9.8 ps

With one row, the weight bus lost its repeaters above the weight macros. In
fp2-1 one buffer at x = 143 um drove ``u_tile_6`` and ``u_tile_7``'s
``wt_data[20]`` over 260 um, with 608 ps of slew at the tile pin, and after
the tree the select of the weight write multiplexers (``write_from_commit``)
reached the SRAM inputs through ten buffer levels and four hold buffers. The
ten-row strip of fp2-4 placed well but missed by 24.3 ps after the tree. Only
the 17-row strip of fp2-2 met timing after the tree. Its worst path at global
route, ``out_ready`` to a skid buffer's clock gate, is release 1.0's known
tight path (Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.0
   * - Channel between tiles
     - 1.242 um
     - 6.426 um
   * - West end, east end
     - 3.024 um, 6.480 um
     - 6.048 um, 6.048 um
   * - South channel (strip)
     - 8.88 um (92.88 um)
     - 8.88 um (92.88 um)
   * - Core
     - 440.262 x 196.56 um
     - 479.142 x 196.56 um
   * - Die
     - 444.582 x 200.88 um, 89,308 um²
     - 483.462 x 200.88 um, 97,118 um²
   * - Free area
     - 34,000 um²
     - 41,643 um²
   * - M7 pair offset
     - 5.0 um
     - 2.0 um

The release 1.2 die is 8.0% below release 1.0's. The release 1.2
configuration holds it as its own ``die_area_um2`` goal of at most
89,308 um², the derived die rounded up to the next um², and the
specification's 64,400 um² stays on the pending list with the new figure. The
tile clock trunk stays 4.0 um below the tile pins, as in release 1.0.

The closure run keeps channels of about 6 um (6.43 um at most) between the
tiles and at both ends of the row, and 8.9 um between the SRAM row and the
tile row. Its core is 479.14 x 196.56 um, with 41,643 um² of free area for
4,946 um² of top cells, 11.9%, and 97,118 um² of die. The utilization check
counts the well taps among the top cells. ``signoff`` counts 4,754 um² without
them, which would give 17.8% in the smallest outline. Both misses stay on the
pending list.

Power
-----

The static IR drop limit of 3% per rail is shared between the levels: 1.0%
inside the tile and 2.0% in the top, so that the sum stays within 3%. The top's
analysis uses the SRAM powers of the specification and each tile's own run.

RTL freeze
----------

The RTL is frozen at commit ``b0c9fa1`` (``rtl/`` as of that commit; the
testbenches as of ``f0234a8``). Coverage at freeze is 100% of lines and
branches in the tile and 99.6% of lines and 99.1% of branches in the top, and
CI runs the coverage check on every landing. From here on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit.

Two findings of run top-3 may call for such a change. The output stage rounds
and saturates ``u_tile_7``'s ``psum_out`` in the cycle it arrives, about 610 ps
of logic against the 529 ps that the tile's output budget leaves, and it meets
timing only while its registers are clocked late or placed beside the tile
(run top-2). ``out_ready`` drives the enables of the skid buffers' clock gates
directly, and a clock gate's early clock leaves that path short. In run top-9
that second path is the top's worst setup path, +8.3 ps at SS.

Open items and known weaknesses
-------------------------------

The closure run (run record closure) built both levels with ``make -j4 signoff``
from an empty build folder. The tile gave SIGNOFF PASS and its level passes.
The top's first start gave SIGNOFF FAIL on one hold path at FF (-8.0 ps),
which the ECO stage now mends (``12a7586``). Its second start, from the ECO
stage at that commit, gave SIGNOFF OPEN on the outline goal alone. Figures
below that name runs tile-5, top-9 or top-10 are theirs.

- **Release 1.2.** The top is built afresh in a die of 89,308 um², 8.0%
  below release 1.1's, with release 1.0's stage scripts (Outline and
  utilization). Outline B's single south row failed at placement and global
  route (run record fp2-1), so the strip keeps release 1.0's 17 rows, and the
  die stays 1,921 um² above outline B's and 39% above the specification's
  64,400 um². The choice between 10 and 17 rows
  rests on one run of each. The closure run closure-1.2 built it
  from committed files and gave SIGNOFF FAIL on the clock slew of 7 of 5,172
  clock pins at TT (85.2 ps against 60), behind one register leaf whose sinks
  lie on both sides of two weight macros. Release 1.0's ECO stage, read in
  place, splits a clock net only over 200 ps at SS, a limit that does not
  follow sign-off's 60 ps at TT. ``5f3f4e4`` cuts every leaf again in
  release 1.2's ECO until each part lies within the span. Trial fp2-5 ran the
  ECO again with it from closure-1.2's ``6_final``, and its clock pins read
  39.9 ps at TT, with sign-off failing only on the missing record row. Hold
  at FF is +2.9 ps. The descriptor order repair and the timing of
  ``scan_en`` in the shift mode followed. Run repair-1.2 built the repaired
  top up to detailed routing, which read -185.5 ps on ten paths from
  ``write_from_commit`` to the write data pins of weight macros 1 and 2,
  timed in one cycle. They now have two (Clocks, resets and modes). Run
  repair-1.2b then missed on the AHB register read, ``access_index`` to
  ``access_rdata``, a single-cycle path through the register block's read
  multiplexer, whose gates lie near the beam word registers over about
  150 um of the top: -51.2 ps at detailed routing and -160.8 ps after route
  repair (117 hold buffers and a full reroute). On ``access_rdata[1]`` the
  reroute gave two of the multiplexer's gates 2.4 and 2.8 times their load,
  and the path went from +48.0 to -160.8 ps with the same cells. The
  ECO stage read -76.3 ps on its first routed pass and -43.4 ps after its
  swaps, and its size step took that endpoint to +8.2 ps. The stage's
  second full reroute (run repair-1.2c) left nine endpoints under 0 at SS,
  worst ``access_rdata[21]`` at -38.3 ps, whose launch clock (through the
  AHB crossing's access gate) and capture clock share only the ``clk``
  port, and -4.9 ps of hold at FF; the stage then
  stopped on EST-0104. Run repair-1.2d finished the layout with the ECO in
  two stages and failed sign-off on slew; run repair-1.2e, with slew
  repaired in the second stage, gave SIGNOFF OPEN on the die area goal
  alone. No release run of release 1.2 has been made.
- **Reroutes in the ECO.** Route repair and each of release 1.0's routed
  passes destroy every signal net's wires and route the block globally
  afresh. Each such reroute of the repaired top took 80 to 90 minutes of
  detailed routing and left a different worst path (run repair-1.2c), so
  edits made on one pass's wires did not hold on the next. Release 1.2's ECO
  therefore runs in two make stages with a database each. ``eco_routed``
  makes release 1.0's edits and its first routed pass (``7_eco_routed``).
  ``eco`` makes the routed pass's edits on those wires (flavour swaps, hold
  buffers, other drives on paths under 12 ps) with every other cell locked,
  gives new global routes only to the nets that changed, and routes every
  signal wire again on the first pass's global routes
  (``flow/dbf_top_fp2/eco_final.tcl``). Only flavour swaps follow. That
  route took 76 minutes in run repair-1.2d and 1 h 43 min in run
  repair-1.2e, and took the worst setup from +12.0 ps before it to +5.4 ps
  (repair-1.2d) and to +11.8 ps (repair-1.2e). Two trials
  that kept the wires of unchanged nets and rerouted the 826 changed ones
  routed at the pace of a full reroute with more violations and were
  stopped (run record repair-1.2c).
- **Slew in the weight macro channel.** The top's cells fill the 15 um
  channel between the second and third weight macros (the layout picture),
  and the first ECO stage's reroute takes some of its nets far round: 133
  to 183 um of wire for pins 19 to 45 um apart, and 140 pins over the
  flow's 200 ps at SS on that stage's wires (run repair-1.2d). The second
  stage resizes the drivers of those nets on their extracted slew; in run
  repair-1.2e it resized 51 and left 14 over its 180 ps target on the old
  wires, and sign-off read 233.5 ps at worst at SS against 250.
  ``repair_design`` cannot do this there: it chooses on wire estimates,
  which see the pins close together, and with the incremental global route
  open it stopped with RSZ-0074. A placement that kept the channel emptier
  would mend the cause; no run has tried one.
- **Scan enable into the hclk chain.** In the scan mode ``scan_en`` arrives
  on ``clk``, so its paths to the ``hclk`` chain's scan enables are
  crossings, bounded at one period for setup and with no hold check, like
  every crossing in that mode.
- **Hold repair in the ECO's routed passes.** In run repair-1.2c,
  ``repair_timing -hold`` in release 1.0's second routed pass stopped the
  stage with EST-0104 (inconsistent parasitics state), and its cause was not
  found; after that pass release 1.0's ECO routes again only if
  legalization moves or adds a cell, so hold buffers of its last pass could
  stay unrouted. Release 1.2's second stage adds its hold buffers in a
  session of its own before its route, and adds no cell after it. Releases
  1.0 and 1.1 keep release 1.0's ECO file as released.
- **Repeated lines in the two-stage ECO.** ``flow/stages/eco_routed.tcl`` and
  ``flow/stages/eco_final.tcl`` repeat the opening and the fill and save of
  ``flow/stages/eco.tcl``, ``flow/dbf_top_fp2/released.tcl`` repeats the
  extraction of release 1.0's routed pass, and the second stage repeats the
  wire loop of ``reroute`` in ``flow/common.tcl``. Those files are inputs of
  the tile's and the released tops' stamps, and a change to them would
  rebuild those levels.
- **Descriptor order tests.** Case ``order_commit`` places each ``COMMIT``
  address phase at a measured gap after its descriptors, so the windows it
  covers follow today's parser and crossing latency. A commit path three or
  more cycles slower would move the window writes past the cycles in which a
  repeated commit shows, and the bench would not say so. Four mutants of the
  repair change no output (a header in ``PARSE_CACHE`` counted or not, and a
  commit held for older headers of other slots or for weight beats) and are
  not caught.
- **Flat timing at TT and in scan.** The check compares six corner and mode
  pairs, up to 10 sta sessions at once. On the full top it took 6,711 s at
  10 sessions (run repair-1.2d), and 7,089 s at 9 sessions, beside sign-off
  for its first 42 minutes (run repair-1.2e).
- **Length of a top run.** Run repair-1.2b took 3 h 20 min from synthesis to
  the start of the ECO stage at 14 threads: its detailed route took 72 min,
  and route repair, which reroutes every signal net after its hold buffers,
  85 min. The ECO stage with two full reroutes ran 3 h 31 min before it
  stopped (run repair-1.2c), so a run of the top with its sign-off and flat
  timing takes more than seven hours.
- **Copies of release 1.0's files.** Release 1.2's setup, floorplan and
  supply grid (``flow/dbf_top_fp2/``) are copies of release 1.0's with new
  values and a floorplan outline of two ends. Its functional mode
  (``constraints/dbf_top_fp2/func.sdc``) is a copy of release 1.0's with the
  beam cache's write data exception added, and its shift mode
  (``constraints/dbf_top_fp2/scan.sdc``) a copy of release 1.0's with
  ``scan_en`` free, because release 1.0's files are inputs of its own stages
  and sign-off and stay as they are. A fix in one copy must be made in the
  other by hand. The release 1.2 stages run from a tree of links
  in the build folder, so a stage log names ``flow/dbf_top/`` for the files of
  ``flow/dbf_top_fp2/``. Release 1.2's ECO file reads release 1.0's through
  the tree's ``flow/dbf_top_released/``, which both ECO stages' stamps
  hash.
- **Release 1.0's ECO stage in release 1.2.** Release 1.2 runs release 1.0's
  ECO edits and first routed pass after its own leaf cuts, and its second
  stage calls release 1.0's swap and size procedures. The worst-slack
  readings that decide whether the second stage adds hold buffers or sizes
  gates come after flavour swaps, where release 1.0 read a false figure once
  (A false ECO reading in release 1.0, below); the edits themselves are
  chosen on path queries.
- **Release 1.1.** The saturation count is made as an ECO on the released top
  (run record release-1.1). In run eco1-4 its sign-off failed on two slew pins
  (261.3 and 256.1 ps against 250), where a released cell whose cone the patch
  replaced drives a new cell 40 um away; a fix that put such loads behind a
  buffer made timing worse (run eco1-5) and was taken out. The ECO stage now
  swaps such a driver to its SLVT twin after the first route, which keeps
  every wire. The release run (one ``make -j4 signoff`` from an empty build
  folder at ``db306e7``) read 224.1 ps at worst and gave SIGNOFF OPEN on the
  die area alone, with setup +8.0 ps at SS and hold +6.4 ps at FF. The stage's
  result is not repeatable from run to run (eco1-4, eco1-6 and the release run
  differ after the same start). The routed result depends on the order of the
  database's object ids, because the global and detailed routers take nets in
  that order, and the stage removes the old cones in an order taken from each
  net's address, which changes from run to run although the netlist and
  placement do not. Five runs from one start read between -5.94 and -0.41 ps
  of setup at SS after the first route, and one run that removed the cones in
  name order read +3.55 ps and repeated byte for byte through the global
  route (run record release-1.1, Repeatability). Any upstream change that
  renumbers objects will still move the routed slack by a few ps. Release
  1.0's stages, which release 1.2 runs, remove objects only in database or
  name order and repeat exactly.
- **Outline of the top.** Utilization of the free area is 11.9% against 52%,
  and the die is 97,118 um² against at most 64,400 um² (closure run). No
  outline that the specification allows meets either (Outline and
  utilization above, design review R9). Both stay on the pending list, so the
  top's level verdict is OPEN and the design is not signed off.
- **The closure run.** The tile and the top up to ``6_final`` were built at
  ``883c911``, and the top's ECO stage and everything after it at
  ``12a7586``, whose other stage inputs hash the same. The tile's views
  differed from the committed ones and were committed as ``b353727`` while the
  top was built, which no stage hashes. The second start ran in a copy of the
  first start's build folder, not in the same folder. In the run's clones
  ``signoff`` reports its lock check as not applicable, while ``signoff lock``
  in the project's checkout passes.
- **Hold after the ECO's reroute.** The first start's ECO met hold before its
  first reroute, and the reroute left one scan path at -8.0 ps at FF with only
  its flip-flop and a hold buffer on it, which no flavour swap could slow. The
  ECO stage now adds hold buffers on the routed wires when the swaps leave a
  hold miss, and routes once more (2 buffers in the second start). In
  releases 1.0 and 1.1 a miss that the last reroute makes would still reach
  sign-off, with unrouted hold buffers (Hold repair in the ECO's routed
  passes, above).
- **Thin margins.** Setup is +13.0 ps at SS, hold +8.6 ps at FF and the flat
  clock skew 91.3 ps against 100 ps (closure run). Hold into the SRAMs is
  +12.0 ps at FF. Run top-9 had +8.3 ps, +6.8 ps and 91.1 ps. Release
  1.2's repaired top (run repair-1.2e) has +11.7 ps of setup, +7.4 ps of
  hold, 96.6 ps of flat clock skew against 100, 38.1 ps of port register
  spread against 40.69 and 233.5 ps of slew against 250, all at SS but
  hold.
- **Tile clock trunk after routing.** The detailed router takes the two
  halves of the tile trunk along different paths from run to run. In run
  top-10 they came about 20 ps apart on both detailed routes, the late half
  once east and once west, and the clock check read 596.3 ps of insertion
  against 595 and 123.6 ps of flat skew against 100 (run top-10). Run top-9's
  balance was luck. The repair stage now balances the halves on the first
  detailed route's extracted wires and keeps the clock wires through its
  reroute. Tried with the ECO on run top-10's routed database, the clock
  check passed with 573.3 to 578.2 ps of insertion and 98.1 ps of flat
  skew, so the ECO now raises early leaves to 16 ps under the limit, not 8
  (run top-10). In the closure run the balance took one delay buffer off the
  trunk's root and put one on the early half (275.0 and 288.4 ps before), the
  tile clock pins came 260.9 to 287.9 ps at SS, and the clock check passed with
  564.9 ps of insertion and 91.3 ps of flat skew.
- **SRAM clocks.** The SRAM clock pins come 435.5 to 484.9 ps at SS against
  top flip-flops from 473.6 ps (closure run), not 60 ps ahead of them
  all as planned. Hold is met by hold buffers (+42.0 ps at SS and
  +12.0 ps at FF into the SRAMs, SRAM clocks above, design review R11).
- **Early arcs of the tile views.** The views' tables hold the late path, and
  one early derate on the tile cell stands for every output. From ``d9fb090``
  the views stage writes it (0.95 times the lowest of the corners' median
  early to late ratios, 0.88 for the closure run's tile) beside the views, and
  signoff holds the committed copy to the rebuilt one. A figure from the
  lowest ratio (0.87) made the scan hops between tiles read up to 10.9 ps
  earlier than flat timing. With the median, psum_in hold can read up to
  about 5 ps better on the view than flat; the flat timing check measures it
  at every tile port.
- **Constraints before parasitics.** The flow's stages before the ECO read
  the SDC before their parasitics, so their core port budgets count from a
  register chosen on arrivals without wires. Only the top's ECO read the SDC
  again, and the extraction stage's ``stage 7_eco`` line timed the block
  without wire parasitics. Addressed in ``9bd32f0``, where the SDC is read
  again once parasitics are estimated or extracted, before each repair and
  each stage report, and in ``fc5545b``, where the routing and extraction
  stages read their SPEF back before they report. Read again on run top-9's
  ``6_final``, the SDC leaves the worst setup at -53.0 ps, so the order
  explains none of that pre-ECO miss (run top-10). In the closure run the
  top's ``6_final`` read -39.4 ps at SS before its ECO.
- **ECO stamps.** The tile's ECO stamp did not cover ``scripts/flow_gds.py``,
  which its extraction stage runs, while the top's GDS stage did. Addressed
  in ``9bd32f0``, where every stage's stamp covers the scripts that it
  sources or runs.
- **Clock stage leftovers.** In ``flow/dbf_top/clock.tcl`` the measured delay
  step overwrote itself in a round without a buffer, so leaves ended at or
  above the target rather than within half a step, and
  ``feed_east_channel`` worked out register locations twice. Addressed in
  ``9bd32f0`` and ``e1ec984``: a step is now the last delay buffer's own
  delay. In run top-10 the leaves came 530.1 to 571.8 ps against a target of
  551.0 ps.
- **Rerouting in the ECO.** ``flow/route_eco.tcl``, which kept the clock
  wires in the top's ECO, repeated the routing steps of ``reroute_all`` in
  ``flow/common.tcl``, and the tile's ECO still rerouted every wire, its clock
  tree's too. In ``9bd32f0`` one procedure serves both levels and both ECOs
  keep the wires of clock nets whose pins are unchanged (249 of 254 in run
  tile-6, 1,645 of 1,688 in run top-10; 252 of 254 and 1,606 of 1,632 in the top's first reroute in the
  closure run). The repair stage's reroute keeps them too since the trunk
  balance.
- **A false ECO reading in release 1.0.** In run top-10 the ECO session read
  -695.69 ps after its flavour swaps, where a fresh session on the same
  database and SPEF reads +12.89 ps. The closure run's second start read
  -1515.65 ps after its last swaps, where the extraction stage read +13.0 ps.
  The cause was found on the closure run's database: after ``replace_cell``,
  OpenSTA refreshes its worst-slack record from stored required times, and
  the hold queries between the swaps had searched required times only down to
  a level below ``held_index[1]``, whose stored required time stayed at zero
  (slack = 0 - 1515.65 ps of arrival). Path queries compute their own required
  times and read +13.01 ps throughout. Release 1.0 keeps its ECO stage as
  built, so its session still prints the false figure and decides its later
  steps on it. The release 1.1 ECO reads its timing through
  ``flow/dbf_top_eco1/session_timing.tcl``, which extracts the database,
  reads the parasitics back (dropping every arrival and the record) and stops
  when the record and the worst path ends differ by more than 0.05 ps.
- **Size step on a hold buffer.** The ECO's size step (``size_up_paths``)
  resized a hold buffer on ``out_ready`` (BUFx2 to BUFx6f) for setup in run
  top-8. It keeps 10 ps of hold slack at the cell's output, read with both
  corners loaded. In run top-9 setup was met after the swaps and the step
  did not run.
- **Port reference on a flat netlist.** The top's SDC times its core ports
  against the register nearest the mean clock arrival. On a flat netlist that
  choice falls on a tile register and moves every port path by about 14 ps
  (run top-9), so the flat timing check gives the flat runs the pins chosen on
  the Liberty view. Any other flat analysis with the top's SDC must do the
  same.
- **Output stage timing.** The two findings of run top-3 under RTL freeze
  above may still call for an RTL change. Both paths meet timing in run
  top-9, the second with +8.3 ps at SS. In the closure run the ECO's size step
  brought ``out_ready`` to an output-stage clock gate's enable to +7.1 ps on
  its own wires, and sign-off's worst setup is +13.0 ps, from u_iq_sequencer.step to read_bank.
