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

``LANES`` is 3. The first synthesis of the tile in the project flow gave 28,395
cells at 3 lanes, near the planned 27,000. A separate synthesis of the tile
gave 12,053 cells at 3 lanes and 15,400 at 4, so 4 lanes would put the flow's
count near 36,000. The top synthesized to 19,358 cells with the tile as a black
box, against the 14,000 first planned, because the beam path alone needs about
10,800 (two 640-bit weight buffers, the register read mux and the feeder's
section registers). We take 19,400 as the planned size of the top and 28,400
for the tile, about 246,000 cells placed in all.

The committed flow's later synthesis settings give 17,622 cells for the tile
at 3 lanes, which would put 4 lanes (about 22,600 by the same ratio) nearer
27,000. The choice of 3 lanes rests on the first synthesis and is open until
the synthesis settings are frozen. At 4 lanes the staging buffer also needs the
per-RE readiness of design review R4, and the test vectors are made for 3
lanes only.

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
SS on that path (about 25 logic levels), and a separate synthesis of the lane
with ABC's default mapping gave 1.35 to 1.55 ns. The products are therefore
split over S2 to S4. The depth from the RE start in S0 to its group 0 on ``psum_out`` is 6
enabled cycles (``TILE_DEPTH``).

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
- Modes are ``func`` and ``scan`` (shift at 100 MHz on both clocks with
  ``scan_en`` high). The design has full scan with chains inside one clock
  domain: 8 in the tile, threaded through the eight tiles at the top, plus the
  top's own chains (two on ``clk``, one on ``hclk``).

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
arcs by 0.88 to cover the early path. On run top-6's layout, every tile port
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
flip-flops' arrival, and the SRAM clock pins are fed about 60 ps early to pay
their 50 ps hold time (design review R11).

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
  earlier still.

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

Floorplan
---------

Tile: a rectangle about twice as tall as wide at 58% utilization, routed on M1
to M6. The lanes are horizontal bands. ``psum_in`` pins are on the west edge
and ``psum_out`` pins on the east edge, both on M4, with bit ``i`` of each at
the same height. All other pins are on the south edge, with ``clk`` at the
middle. The grid has M1 and M2 rails and M5 and M6 stripes, with the supply
pins on M6.

Top: the tile row runs along the north edge in R0 with channels of about 6 um
(at most 12 um), so the cascade crosses each channel straight. The SRAMs stand
in a row along the south edge with their pins facing the logic: staging banks
at the west end next to the U-plane feeder, then the section table, the tag
macro and the five weight macros, with the output stage at the east end under
tile 7. U-plane and C-plane pins are on the west edge, the output on the east
edge, and AHB-Lite, clocks, resets and scan on the south edge. The grid goes up
to M7, with supply pins on M7, and routing uses M1 to M7.

The weight macros are 84 um tall and the tile row about 92 um, so the die is at
least 176 um tall and as wide as the tile row. The macros then leave about
29,500 um² of free area for about 2,000 um² of top cells, near 7%. The
specification's 52% utilization of the free area cannot be reached in any
outline that it allows (design review R9). We keep the smallest outline that
the macros allow and list the miss.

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
directly, and a clock gate's early clock leaves that path short.
