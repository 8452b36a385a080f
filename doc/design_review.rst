Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second pass added the
cases S1 to S5. Each row gives the failing case, its severity, the fix now in
the plan and in the interface specification, and the test or run that covers
it. Bench runs are named as the top testbench (``dbf_top_tb``) and the tile
testbench (``dbf_tile_tb``) select them with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sections S1 and S2 of one layer name beam 7 with different extension
       weights. Both are queued before the symbol, so S1 loads after S2's
       write and runs with S2's weights.
     - high
     - A section uses its beam as it stood when its descriptor was taken. A
       write to a slot waits while an older queued section names it, counted
       per slot in the tag word.
     - ``dbf_top_tb`` run ``order_beams`` (same-symbol and cross-symbol cases)
   * - R2
     - 100 one-PRB sections on layer 0 fill its queue, and layer 1's only
       descriptor waits behind them at ``cp_ready``.
     - high
     - Descriptors come in position order across layers, and one out of
       order is dropped and counted.
     - ``dbf_top_tb`` run ``order_queues`` (queue limit, dropped descriptor)
   * - R3
     - A status read during core reset is never acknowledged and hangs the
       fabric. A core reset just after a commit's acknowledge replays it.
     - high
     - A core-in-reset flag on the fabric side ends every clk-side access
       with ERROR and drops a pending request. Minimum reset lengths cover
       the round trip.
     - ``dbf_top_tb`` runs ``reset_core``, ``reset_fabric``, ``reset_cross``, ``reset_min``
   * - R4
     - At 4 lanes the staging banks have no spare cycle, and tile 7 reads
       stale IQ.
     - high at 4 lanes
     - A PRB starts only when all its words are written. At 3 lanes the
       writer has free cycles in every PRB.
     - ``dbf_top_tb`` run ``workload`` with gaps in ``up_valid``
   * - R5
     - ``out_ready`` falls in the cycle of a swap, and the last group of the
       previous RE reads the new beam.
     - high
     - The active bank loads only when ``wt_swap`` and ``dp_en`` are both
       high in the tile's port registers.
     - ``dbf_tile_tb`` run ``swap_stall``, ``dbf_top_tb`` run
       ``backpressure``
   * - R6
     - An AHB commit to slot 7 lands in the middle of a load of slot 7, and
       the tile gets two old and three new words.
     - medium
     - A write to a slot waits while a load of that slot is in progress.
     - ``dbf_top_tb`` run ``order_beams``
   * - R7
     - A load that waits on a write in flight misses its swap RE.
     - medium
     - The PRB waits until every shadow that swaps in it is complete, with
       empty RE slots meanwhile.
     - ``dbf_top_tb`` run ``order_beams``
   * - R8
     - A core reset in mid-section makes the parser take a payload beat as a
       header.
     - medium
     - ``up_first`` and ``cp_first`` mark headers. Beats are dropped up to
       the next header after a reset or a count mismatch, and missing PRBs
       are processed as zero.
     - ``dbf_top_tb`` runs ``errors`` and ``reset_core``
   * - R9
     - Eight abutted tiles of 52.758 x 103.68 um over the 84 um weight macros
       leave at least 26,675 um² of free area for the top's 4,946 um² of
       cells (closure run), 18.5% at best against 52%, and need at least
       81,866 um² of die against the specification's 64,400 um².
     - high
     - None that the requirements allow. The weight SRAMs cannot be turned
       to lower the strip: their M4 pins would lie on a horizontal edge,
       where neither a horizontal M4 wire nor a V4 with its M4 enclosure
       clears the SRAM's full-area M4 obstruction (LEF rules alone, no
       router trial). The outline stays close to the macros, and both misses
       stay listed with their figures (11.9% and 97,118 um² in the closure
       run).
     - the utilization check and ``signoff``'s die area goal on every placed
       top
   * - R10
     - A tile at its 350 ps insertion limit plus about 250 ps of top tree
       exceeds 595 ps from the root to a tile flop.
     - medium
     - The tile tree is planned at 300 ps, leaving the top about 295 ps.
     - the clock script on the tile and on the flat top
   * - R11
     - SRAM inputs miss hold by about 25 ps at FF when the SRAM clock pins
       are balanced with the registers.
     - low
     - Each SRAM clock pin hangs on the register tree through a buffer of
       its own, and early ones are delayed to 60 ps ahead of the register
       target. Late ones stay late (435.5 to 484.9 ps at SS against top
       flip-flops from 473.6 ps in the closure run), and the flow's hold
       repair meets SRAM hold with hold buffers on the SRAM inputs (547 of
       them on 890 inputs in run top-9).
     - hold into SRAM pins in the top's sign-off run, +42.0 ps at SS and
       +12.0 ps at FF in the closure run
   * - R12
     - The sum of eight extreme products reaches exactly 2^28, not less.
     - low
     - The bound is stated as at most 2^28 in magnitude, which 30 bits hold.
     - ``dbf_tile_tb`` run ``extreme``, ``dbf_top_tb`` run ``extremes``
   * - S1
     - A load late because of an extension with gaps between its beats
       stalls the array, and the frozen feeder never finishes the load.
     - high
     - Weight beats, the tile's weight port registers and the shadow are
       never frozen. Only RE starts and swaps wait for the enable, and a
       layer's next load starts after its swap has executed.
     - ``dbf_top_tb`` run ``order_beams`` (gapped extension)
   * - S2
     - When no RE is ready the enable falls, so the last REs of a symbol stay
       in the array until new U-plane data arrives.
     - high
     - The sequencer runs empty RE slots of exactly 11 cycles while no RE
       is ready. The enable falls only for output backpressure.
     - ``dbf_top_tb`` run ``order_queues`` (end of traffic)
   * - S3
     - Three sections of one layer use beams 1, 5 and 5 with new weights.
       The third write waits on the second section's load, which waits on
       the symbol's first RE, while the source holds the U-plane until the
       C-plane is accepted.
     - high
     - The U-plane may run ahead of the C-plane. A PRB starts only when a
       descriptor beyond it, or the ``end_of_symbol`` marker of its symbol,
       has been taken.
     - ``dbf_top_tb`` run ``order_beams`` (beam update within a symbol)
   * - S4
     - An AHB commit to a beam used in every symbol waits forever, because
       newer sections keep the slot count above zero, and holds the bus.
     - high
     - ``COMMIT`` is acknowledged at once and shows as pending. Window writes
       and further commits get ERROR while it is pending. Descriptors
       naming its slot that are taken after it are held, and it waits only
       for those taken before it.
     - ``dbf_top_tb`` run ``order_queues`` (commit under constant use), and
       release 1.2's case ``order_commit`` in run ``order_beams``
       (descriptors taken before and after the commit's address phase)
   * - S5
     - The header of symbol N+1 is lost, so its sections never swap in and
       block their layers for every later symbol.
     - medium
     - Before a PRB starts, queued and prefetched sections that end before it
       are discarded, counted and their slot use released.
     - ``dbf_top_tb`` run ``order_queues`` (lost header)

Release 1.1 change
------------------

The saturation count of release 1.1 (interface specification, ``SATURATIONS``)
is made as an ECO on the released top, so its review covered the RTL patch in
``eco/``, the interface text and the ECO scripts in ``flow/dbf_top_eco1/``. A
first review of the plan for the change gave E1 to E5. A second reviewer, with
no part in the change, worked cases through the patch and the ECO script on
the released database and gave E6 to E12, each shown on placement estimates
before any routing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released ECO session's false setup reading (-1515.65 ps) is
       printed by procedures that every stage of both levels hashes. A fix
       there reruns both levels and moves the released database.
     - high
     - The cause (a stale worst-slack record in OpenSTA after cell swaps,
       while path queries read +13.0 ps) is fixed only in
       ``flow/dbf_top_eco1/session_timing.tcl``, which only the new ECO stage
       reads. The rebuilt released netlist is held to its manifest before the
       ECO runs.
     - the ECO stage's start check and its session figures against the
       extraction stage (``runs/release-1.1.rst``)
   * - E2
     - A count taken in the handshake's cycle and carried across the die
       misses setup on ``out_ready``, and new resets taken from the ``rst_n``
       port net load a net cut to two loads.
     - medium-high
     - The flag is registered in the output stage and again in the register
       block, and the count follows the handshake edge by two cycles. New
       resets come from the reset tree.
     - ``signoff`` timing of the ECO top; ``dbf_top_tb`` run ``saturation``
   * - E3
     - The mutants check draws over the whole design, and a 0xFFFF hold
       tested outside the bench runs is invisible to it.
     - medium
     - Coverage and mutants run on the patched copy. The hold at 0xFFFF is
       the bench run ``saturation_hold``. Mutants of the new logic drawn under
       other seeds are listed with their verdicts.
     - ``signoff`` coverage and mutants of ``dbf_top_fp2`` (release 1.2) in CI
   * - E4
     - Self-contained hand-off SDCs with a numeric clock reference are right
       at one corner only (468.2 ps at SS, 282.9 ps at FF).
     - medium
     - The hand-off SDCs name the reference register pin.
     - ``scripts/handoff_sdc_compare.tcl`` in ``make handoff``
   * - E5
     - The frozen check counts every net with a changed shape, and the
       detailed router also moves neighbours.
     - medium-low
     - Cell figures are bounded from the ECO's plan. Rerouted nets are
       recorded without a bound.
     - ``signoff`` frozen and goals of ``dbf_top_eco1``
   * - E6
     - The clipping detection copied with a 22-bit rounding carry hangs 269
       new loads on the last tile's ``psum_out`` nets, 60 um from the pins,
       and misses setup by 32.5 ps at SS while the rounding paths fall from
       +29.1 to +2.6 ps.
     - high
     - The patch finds clipping from the truncated value and the rounding bit,
       without the carry (the same function on 2.03 million values, every
       edge included). New cells are pulled towards a tile's pin, not its
       centre.
     - ``signoff`` setup of ``dbf_top_eco1``; ``dbf_top_tb`` run
       ``saturation``
   * - E7
     - New flip-flops behind a clock gate hang on the gate's output, about
       60 ps ahead of every other ``clk`` flip-flop, with 150 ps of clock slew.
     - high
     - A new flip-flop takes the leaf of the nearest released flip-flop under
       the same gate, or under ``clk`` alone.
     - the clock check and ``signoff`` clocks of ``dbf_top_eco1``
   * - E8
     - Nearest-leaf clocking takes two leaves to 30 and 26 sinks against the
       SDC's fanout limit of 24.
     - medium
     - A leaf takes a new flip-flop only while it stays within 24 sinks.
     - ``signoff`` electrical check of ``dbf_top_eco1``
   * - E9
     - The new nets are not buffered: the flag's crossing reaches 459.6 ps of
       slew against 250.
     - medium
     - The ECO repairs slew, capacitance and wire length on the new and
       changed nets, with the unchanged nets kept out and released cells at
       their own size. Run eco1-4 still left two pins at 261.3 and 256.1 ps
       behind a released cell that the repair could not resize. Putting such
       a cell's new loads behind a buffer made timing worse (run eco1-5) and
       was taken out. After the first route, the driver of a touched net
       over 230 ps at SS now goes to its SLVT twin, which keeps every wire:
       runs eco1-6 and release-1.1 read 227.8 and 224.1 ps at worst, and
       their electrical checks passed.
     - ``signoff`` electrical check of ``dbf_top_eco1`` (runs eco1-6 and
       release-1.1)
   * - E10
     - The flag's synchronous reset was folded into the ``out_valid`` gate,
       which then takes a new load (``out_valid`` margin 6.18 to 3.77 ps on
       estimates).
     - low
     - The flag register has no reset. ``output_valid`` is reset, so the
       flag is 0 from the second reset cycle.
     - ``dbf_top_tb`` runs ``reset_core`` and ``saturation``; output margins
       of the ECO top
   * - E11
     - Stitching a new flip-flop to its predecessor's output leaves the hold
       buffer ahead of the next scan input without a load.
     - low
     - The new flip-flop goes right ahead of the next scan input, behind the
       hold buffer.
     - the scan flush check of ``dbf_top_eco1``
   * - E12
     - The patch copied 98 synthesis buffers of fanout chains.
     - low
     - The derivation looks through buffers, and the ECO buffers the new
       nets itself (E9).
     - the cell counts of the ECO's patch log

The second reviewer also worked these cases through and found no fault: a
saturated beat held for many cycles under backpressure counts once (a
simulation of 14,111 beats against a reference count); a clear and an event
in one cycle leave the event uncounted, as specified; a core reset clears the
flag, the second register, the count and the sticky bit, and no beat is taken
in a reset cycle; after a fabric reset alone the count goes on and the first
read returns it; the count holds at 0xFFFF (182,896 beats in simulation); the
padded lanes are always zero; a write to 0x02C ends with ERROR on the fabric
side; the widened skid entry moves its new bit in step with the data; and a
read whose address phase comes at or after a beat's handshake sees the count
that includes it.

Release 1.2 outline
-------------------

Release 1.2 puts release 1.1's top in a smaller outline (plan, Outline and
utilization). Before its first run the plan for the change was reviewed by
reading it against the requirements, the tile and SRAM LEFs, the technology
LEF and the kit's track definitions, which gave A1 to A4. A second reviewer
with no part in the floorplan then worked the derived outline against the
LEFs, the release 1.0 scripts and the release 1.0 database, which gave B1 to
B5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A turned-SRAM outline at 64,400 um² needs abutted tiles, which put
       the south M5 pins of ``u_tile_1`` to ``u_tile_7`` off track, and its
       two SRAM bands leave no room for pin channels, halos or rows.
     - high
     - The turned outline is derived with the grid, channel, halo and pin
       channel rules before any trial. No arrangement meets 64,400 um² at the
       flow's placement density, so R9 stands on that derivation and the M4
       rules.
     - plan, Turned SRAMs
   * - A2
     - Turned SRAMs lose their supply connection, because their M4 stripes
       run parallel to M5.
     - high
     - A turned SRAM would need M5 straps over its M4 stripes with V4
       arrays. No turned SRAM is used, so no such grid is built.
     - plan, Turned SRAMs (no router trial, none needed)
   * - A3
     - End channels of 2 um lie inside the 2 um macro halo, so the output
       stage loses its place beside ``u_tile_7`` and the tie cells of
       ``u_tile_0``'s ``psum_in`` have no rows.
     - high
     - The east end is 6.48 um (rows of 4.428 um), the west end 3.024 um
       (rows of 0.972 um).
     - setup of the rounding paths and the floorplan check of
       ``dbf_top_fp2``
   * - A4
     - A turned-SRAM trial can pass falsely, because the sign-off DRC has no
       SRAM layout, and fail falsely, with pins half a pitch off track.
     - high
     - No trial is run, since A1 leaves no turned outline open.
     - plan, Turned SRAMs
   * - B1
     - At an M7 offset of 2.0 um the pair nearest the east end falls in
       ``u_tile_7``'s halo, where M5 and M6 are cut, and the east end's rows
       hang on one 0.12 um M5 pair up to 110 um long (about 425 ohm a rail).
     - high
     - M7 pairs at an offset of 5.0 um, so that one pair lies over the east
       end (x = 438.888 to 440.104 um).
     - ``signoff`` grid and IR checks of ``dbf_top_fp2``
   * - B2
     - The single row of outline B's south channel holds 88 um² where
       release 1.0 put 344 um² of logic, the tile port registers of
       ``u_tile_1`` to ``u_tile_3`` among it, and about 190 routing tracks
       where release 1.0 used 251.
     - medium
     - Outline B was judged at placement and global route before any
       detailed route. It failed (-89.1 ps placed, -39.6 ps after the tree,
       36 extra global routing iterations), so release 1.2 keeps release
       1.0's 17-row strip.
     - runs fp2-1 to fp2-4
   * - B3
     - Release 1.0's trunk offset of 4.0 um puts two tile clock trunk buffers
       inside the SRAM halo of outline B.
     - medium
     - An offset of 2.52 um for outline B. With the 17-row strip the
       release 1.0 offset serves again.
     - clock stage log of fp2-1 (trunk at y = 88.3 um); the clock check of
       ``dbf_top_fp2``
   * - B4
     - The plan gave release 1.0's east end as 6.43 um (it was 6.048 um), the
       west end's rows as 1.024 um (0.972 um) and the SRAM row as 125.4 um
       wide (186.4 um with its pin channels).
     - low
     - The plan's figures are corrected.
     - plan, Outline and utilization
   * - B5
     - Release 1.0's floorplan script derives both ends from one setting, and
       an east end of 6.43 um snaps to 6.48 um, so a goal set from 6.43 um
       holds less than 1 um² of margin by chance.
     - low
     - Release 1.2's floorplan takes the west and east ends apart, the east
       end is set to 6.48 um, and the goal is the derived die rounded up to
       the next um².
     - the floorplan log and the die area goal of ``dbf_top_fp2``

The second reviewer also worked these cases through and found no fault: the
arithmetic of both derivation tables, the tile origins and pins on the M5,
M4 and M3 tracks, room for the rounding path in the east end (release 1.0
placed 788 cells of 95.8 um² there), the 180 ties in the west end, the supply
of the west end's rows, the tiles' M7 crossings, room for every pin clear of
the macros, the SRAM clock and hold buffers, the legalizer's reach and the
access to the tile south pins.
