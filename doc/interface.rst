Moville-DBF interface
=====================

Moville-DBF weights eight layers of U-plane IQ data with one 32-branch beam per
layer and section, and sums the layers into 32 antenna branches for the iFFT.
This note gives what is seen at the ports and in the registers of the two
levels, ``dbf_top`` and ``dbf_tile``. It is the reference for the testbenches
and for the Python model in ``model/``. The numbers here are the only copy of
each rule; the plan (Moville-DBF plan) derives the sizes behind them.

All buses are little-endian bit vectors. A value called signed is two's
complement. ``LANES`` is 3, so one RE takes ``GROUPS`` = 11 core cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Core clock, 1,228.8 MHz (813.8 ps). Every port except ``ahb_*`` is
       synchronous to it.
   * - ``hclk``
     - Fabric clock, 400 MHz, asynchronous to ``clk``. Only ``ahb_*`` are
       synchronous to it.
   * - ``rst_n``
     - Core reset, active low, synchronous to ``clk``. Minimum length 32
       ``clk`` cycles and 6 ``hclk`` cycles.
   * - ``hresetn``
     - Fabric reset, active low, synchronous to ``hclk``. Minimum length 8
       ``hclk`` cycles and 8 ``clk`` cycles.
   * - ``scan_en``
     - Scan shift enable. Held at 0 in functional mode.

The minimum lengths cover the request/acknowledge round trip of the AHB
crossing, two synchronizer stages each way and the handshake, at any ratio of
the two clocks, so that either reset alone leaves the crossing idle on both
sides.

Core reset alone (``rst_n`` low, ``hresetn`` high):

- The datapath, the staging buffer pointers, the section queues, the tag valid
  bits and slot counts, a pending commit, the error counters, ``SATURATIONS``
  and the sticky bits, the parsers and the clk side of the AHB crossing are
  cleared.
- ``up_ready``, ``cp_ready`` and ``out_valid`` are low while ``rst_n`` is low.
  Data in flight is lost. Both parsers come out of reset dropping beats up to
  the next beat with ``up_first`` (``cp_first``) set, and are ready from the
  first cycle after ``rst_n`` rises.
- After a core reset the tag macro is cleared by a sweep of 256 writes. A
  descriptor that arrives in the first 260 cycles after ``rst_n`` rises may
  be held until the sweep ends, and no PRB starts before it.
- The beam assembly register is not reset. Its contents are undefined after a
  core reset.
- On the fabric side, every access to a clk-side register ends with an ERROR
  response while the core is in reset, and an access waiting on the crossing
  when the core reset is seen is ended with ERROR and never replayed. The
  fabric side sees the core reset within 4 ``hclk`` cycles after ``rst_n``
  falls and sees it end within 4 ``hclk`` cycles after ``rst_n`` rises. An
  access whose address phase falls in either window may end with ERROR and no
  effect, or with OKAY and its full effect. ``ID`` and ``CORE_STATUS`` answer
  OKAY in every case. No output beat leaves in the first 260 cycles after
  ``rst_n`` rises, so a read of ``SATURATIONS`` in the first cycle after the
  reset ends with ERROR or returns 0.

Fabric reset alone (``hresetn`` low, ``rst_n`` high):

- The AHB slave and the hclk side of the crossing are cleared. ``ahb_readyout``
  is high and ``ahb_resp`` is OKAY during the reset and after it.
- An access in flight is abandoned. If the clk side had already taken it, it
  takes full effect once (a commit runs to its end); otherwise it has no effect.
- The core keeps running, and the U-plane, C-plane and output ports are not
  affected. The counters and sticky bits keep their values, and saturated
  beats taken during the reset are counted.
- An access in the first ``hclk`` cycle after ``hresetn`` rises is taken
  normally. A read of ``SATURATIONS`` there ends with OKAY (unless the core is
  in reset) and returns the count as it stands.

With both resets low together, everything above is cleared.

U-plane input (``up_*``)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``up_data``
     - in
     - 64
     - Header or payload beat
   * - ``up_first``
     - in
     - 1
     - Marks a header beat
   * - ``up_valid``, ``up_ready``
     - in, out
     - 1, 1
     - A beat transfers in a cycle with both high. ``up_valid`` may not fall
       and ``up_data`` and ``up_first`` may not change while a beat waits.

A U-plane section is one header beat followed by 28 payload beats per PRB.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``symbol``, 0 to 13
   * - 59:51
     - ``start_prb``, 0 to 272
   * - 50:42
     - ``num_prb``, 1 to 273, with ``start_prb + num_prb`` at most 273
   * - 41:0
     - reserved, ignored

The payload of one PRB is a byte stream of 224 bytes. Byte 0 of a beat is
``up_data[63:56]`` and byte 7 is ``up_data[7:0]``. The stream holds the layers
in order 0 to 7, and each layer has 28 bytes: one exponent byte (bits 3:0, the
exponent; bits 7:4 ignored) and 27 bytes of packed mantissas. The mantissas are
I0, Q0, I1, Q1 to I11, Q11, nine bits each, signed, most significant bit first.

Decompression gives ``I = mantissa << exponent`` as a signed 16-bit value
(for an exponent of 0 to 7 this never overflows). A layer whose exponent is
above 7 is decompressed as twelve zero REs, and ``EXPONENT_ERRORS`` counts it.

Framing:

- A header with ``num_prb`` of 0, or with ``start_prb + num_prb`` above 273,
  is a framing error. The section is dropped, up to the next header.
- A header that arrives before ``28 * num_prb`` payload beats (a truncated
  section) is a framing error. The PRBs not delivered, including a partly
  delivered one, are processed with zero IQ data, and then the new header is
  taken.
- Payload beats after the last PRB of a section (an overlong section) are a
  framing error and are dropped up to the next header. So are beats without a
  header after a reset.
- ``UP_ERRORS`` counts one framing error per event, not per beat. A run of
  beats without a header after a reset is one event.
- A header that arrives after all 28 beats of a PRB ends the section there,
  and only the later PRBs are processed as zero.
- ``EXPONENT_ERRORS`` counts layers of PRBs that arrived whole. A partly
  delivered PRB counts no exponent error.

U-plane sections must come in (symbol, PRB) order. The U-plane of a symbol may
be sent before, with, or after that symbol's C-plane. The C-plane must not run
more than 7 symbols ahead of the U-plane: a descriptor is sent only while the
oldest U-plane PRB not yet output, sent or still to come, lies at most 7
symbols before it. The U-plane may run at most 7 symbols ahead of the last
C-plane position taken. Symbols count modulo 16, so 13 to 0 counts as 3. A PRB
starts through the array only when the C-plane for it is known to be complete
(see the ordering rules), so the U-plane must never wait for ``cp_ready``.

C-plane input (``cp_*``)
------------------------

The ports are ``cp_data`` (64), ``cp_first``, ``cp_valid`` and ``cp_ready``,
with the same handshake as the U-plane. A descriptor is one header beat,
followed by ten weight beats when its extension flag is set.

.. list-table:: Descriptor header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``symbol``, 0 to 13
   * - 59:51
     - ``start_prb``
   * - 50:42
     - ``num_prb``, 1 to 273, ``start_prb + num_prb`` at most 273
   * - 41:39
     - ``layer``, 0 to 7
   * - 38:24
     - ``beam_id``; the cache slot is ``beam_id[7:0]`` and the tag is
       ``beam_id[14:8]``
   * - 23
     - ``extension``: ten weight beats follow
   * - 22
     - ``end_of_symbol``: marks that every descriptor of ``symbol`` has been
       sent. Only ``symbol`` is read. It carries no section and no weights.
   * - 21:0
     - reserved, ignored

Weight beat ``i`` (0 to 9) carries bits ``64i+63`` to ``64i`` of the 640-bit
beam. Branch ``b`` (0 to 31) of a beam is bits ``20b+19`` to ``20b``: I in the
upper ten bits, Q in the lower ten, each signed with nine fraction bits.

A descriptor with ``extension`` set writes its beam into slot
``beam_id[7:0]`` with tag ``beam_id[14:8]`` and marks the slot valid, and its
own section then uses that beam. A descriptor without it uses whatever the slot
holds.

Order and framing:

- Positions are (``symbol``, PRB) pairs. Symbol numbers compare modulo 16: a
  symbol ``s2`` is later than ``s1`` when ``(s2 - s1) mod 16`` is 1 to 7.
  ``end_of_symbol`` for symbol ``s`` has position (``s``, 511).
- Descriptors must come in non-decreasing order of (``symbol``,
  ``start_prb``) across all layers. Equal positions are accepted. A
  descriptor before the last one taken (a symbol difference of 8 to 15 counts
  as before) is dropped with its weight beats and counted in ``CP_ERRORS``. So
  is a descriptor with a bad ``num_prb`` or range, and an ``end_of_symbol``
  out of order. A dropped or truncated descriptor does not move the reference
  position. A dropped descriptor with the extension flag set is dropped with
  every beat up to the next header, as one event.
- A header that arrives within a descriptor's weight beats is a framing error:
  the descriptor is dropped and counted, and the new header is taken. Weight
  beats with no header are dropped and counted once per event.
- Sections of one layer must not overlap. Where they do, the later one takes
  over from its start PRB, and the earlier one, if no PRB has used it, is
  counted in ``DISCARDS``.
- Beats without a header after a reset, and stray weight beats, count as one
  ``CP_ERRORS`` event up to the next header.

While a header waits because its layer queue is full or its slot has an AHB
commit pending, or while the weights of an extension wait to be written, at
most two more beats are taken, and ``cp_ready`` then stays low (see the
ordering rules).

Output (``out_*``)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``out_data``
     - out
     - ``LANES * 32``
     - Slot ``j`` (bits ``32j+31`` to ``32j``) is {I[15:0], Q[15:0]} of one
       branch
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - A beat transfers in a cycle with both high. ``out_valid`` does not
       fall, and ``out_data``, ``out_first`` and ``out_last`` do not change,
       while a beat waits.
   * - ``out_first``
     - out
     - 1
     - First beat of the first RE of a U-plane section
   * - ``out_last``
     - out
     - 1
     - Last beat of the last RE of a U-plane section

Each RE gives ``GROUPS`` beats, in order of PRB, RE (0 to 11) and group
``g``. Slot ``j`` of beat ``g`` holds branch ``j + LANES * g``. A slot whose
branch is 32 or more is zero.

For branch ``b`` of an RE, with layer ``k`` sample ``d_k`` and branch weight
``w_k`` of the beam that applies to layer ``k`` in that PRB:

- ``sum = Σ_k d_k * w_k``, a complex sum of exact products (I part
  ``dI*wI - dQ*wQ``, Q part ``dI*wQ + dQ*wI``). It stays within 2^28 in
  magnitude.
- Each part of the output is ``sat16(round(sum / 512))``, rounded to nearest
  with ties away from zero and saturated to -32768 and 32767.

A layer with no section for the PRB, or whose section's beam missed in the
cache, contributes zero.

From release 1.1 the output stage counts saturated beats. A beat is saturated
when ``sat16`` clips at least one I or Q part in it, that is when
``round(sum / 512)`` lies outside -32768 to 32767. A part that rounds to
exactly -32768 or 32767 is not clipped, and the zero slots of the last group
never count. A saturated beat is counted once, at the rising edge of ``clk``
that takes it (``out_valid`` and ``out_ready`` both high), however long it
waited. The flag passes through one register in the output stage and one in
the register block, so for a beat taken at edge n, ``SATURATIONS`` and
``STATUS`` bit 6 take their new values at edge n + 2.

Ordering rules
--------------

These rules decide every case where two requests meet on one slot, queue or
bank. Outcomes that software or the testbench can see are stated; where the
order is free, the results do not depend on it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A section and a later write to its slot (C-plane extension or AHB
       commit)
     - The section uses the beam as it stood when its descriptor was taken.
       The write waits until every older queued section that names the slot
       has loaded. A layer loads its next section as soon as its previous one
       has swapped in.
   * - A write to a slot while a load of the same slot is in progress
     - The write waits until the load has read all five words.
   * - A load of a slot while a write to it is in progress
     - The load waits until the write has ended, then reads the new beam.
       A write that is only waiting (on older users) does not hold a load.
   * - A C-plane extension and an AHB commit ready for the same slot in the
       same cycle
     - The C-plane write goes first.
   * - A descriptor and a ``COMMIT`` to its slot
     - A descriptor taken before the ``COMMIT``'s address phase uses the old
       beam, and one taken after its response the new beam. One taken in
       between may use either. A descriptor counts as taken when its header
       is taken.
   * - A descriptor naming a slot whose AHB commit is pending, taken after
       the ``COMMIT``
     - The header is taken and waits in the C-plane unit until the commit has
       been written.
   * - A commit or a beam window write while a commit is pending
     - ERROR response, no effect.
   * - A descriptor whose layer queue is full (32 entries in the section
       table, plus the next and shadow sections held by the feeder)
     - The header is taken and waits in the C-plane unit.
   * - A PRB of the U-plane before the C-plane for it is complete
     - The PRB waits until a descriptor with a later position, or the
       ``end_of_symbol`` of its symbol or a later one, has been taken. Empty
       RE slots run meanwhile, so the REs already started leave the array.
   * - A PRB whose section's weights are not loaded yet
     - The PRB waits, as above.
   * - Queued sections that end before the PRB that starts
     - They are discarded, counted in ``DISCARDS`` and their slot use released.
   * - Staging buffer read and write in one bank in one cycle
     - The read goes first. Order free, no visible effect.
   * - Loads for several layers, C-plane writes and commits on the beam
       cache
     - One operation at a time, in the priority slot release, load (lowest
       layer first), C-plane write, commit. No visible effect on results
       beyond the rules above.
   * - A counter increment and a ``STATUS_CLEAR`` write in one cycle
     - The clear wins, and the event is not counted. For a saturated beat
       taken at edge n, the increment is at edge n + 2.

Because descriptors come in position order, every section that a waiting write
depends on is needed by the array before the write, so the waits above cannot
close a loop. A commit that waits on a slot in constant use ends once the
sections taken before it have loaded, because newer descriptors for that slot
are held meanwhile.

AHB-Lite slave (``ahb_*``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - AHB-Lite name
   * - ``ahb_sel``
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - HSIZE
   * - ``ahb_burst``
     - in
     - 3
     - HBURST (ignored)
   * - ``ahb_prot``
     - in
     - 4
     - HPROT (ignored)
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - HREADY
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - HRESP
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA

Only word accesses (``ahb_size`` = 2) to the aligned addresses below, with
the access that the table allows, are legal. Any other access (a read of a
write-only register, a write to a read-only one, an undefined or unaligned
address) ends with a two-cycle ERROR response and has no effect. SEQ
transfers are taken as NONSEQ. IDLE and BUSY transfers get a zero-wait OKAY.
Accesses to hclk-side registers complete with no wait state. Accesses to
clk-side registers cross to ``clk`` by a request/acknowledge handshake and hold
``ahb_readyout`` low until it returns, at most 8 ``hclk`` cycles plus 10 ``clk``
cycles.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Content
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x4442_4601
   * - 0x004
     - ``CORE_STATUS``
     - RO
     - hclk
     - bit 0: the core is in reset, as seen on the fabric side
   * - 0x010
     - ``STATUS``
     - RO
     - clk
     - bit 0: commit pending; bit 1: U-plane framing error seen; bit 2:
       exponent error seen; bit 3: C-plane error seen; bit 4: beam miss seen;
       bit 5: discard seen; bit 6: saturated beat seen (release 1.1)
   * - 0x014
     - ``STATUS_CLEAR``
     - WO
     - clk
     - writing 1 to bits 1 to 6 clears those sticky bits and the matching
       counters (bit 6 from release 1.1)
   * - 0x018
     - ``UP_ERRORS``
     - RO
     - clk
     - U-plane framing errors, 16 bits, saturating
   * - 0x01C
     - ``EXPONENT_ERRORS``
     - RO
     - clk
     - layer-PRBs with an exponent above 7, 16 bits, saturating
   * - 0x020
     - ``CP_ERRORS``
     - RO
     - clk
     - dropped descriptors and framing errors, 16 bits, saturating
   * - 0x024
     - ``BEAM_MISSES``
     - RO
     - clk
     - sections whose beam missed at their load, 16 bits, saturating
   * - 0x028
     - ``DISCARDS``
     - RO
     - clk
     - sections discarded unused, 16 bits, saturating
   * - 0x02C
     - ``SATURATIONS``
     - RO
     - clk
     - saturated output beats, 16 bits, holds at 0xFFFF. Added in release
       1.1; in release 1.0 a read of 0x02C ends with ERROR
   * - 0x030
     - ``COMMIT``
     - WO
     - clk
     - bits 14:0 ``beam_id``: write the assembly register into slot
       ``beam_id[7:0]`` with tag ``beam_id[14:8]``
   * - 0x100 to 0x14C
     - ``BEAM0`` to ``BEAM19``
     - RW
     - clk
     - the 640-bit assembly register; ``BEAMi`` is bits ``32i+31`` to ``32i``

After a fabric reset, ``CORE_STATUS`` may read 0 for two ``hclk`` cycles
while the core is in reset. A clk-side access started then still ends with
ERROR.

A ``COMMIT`` write is acknowledged at once and sets the pending bit. The commit
then waits under the ordering rules and writes the five weight words and the
tag in one burst, after which the pending bit falls.

Except for ``SATURATIONS`` and ``STATUS`` bit 6 (see Output), the counters and
sticky bits have no fixed latency: an event may be counted some cycles after
its cause. Whether a discarded section whose beam missed was loaded first, and
so counts in ``BEAM_MISSES``, is free. Once the block is idle, every count is
exact.

Reads of unused register bits return zero, and writes to them are ignored.

Tile (``dbf_tile``)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``psum_in``
     - in
     - ``LANES * 60``
     - west
     - lane ``j`` at bits ``60j+59`` to ``60j``: {I[29:0], Q[29:0]}, signed
   * - ``psum_out``
     - out
     - ``LANES * 60``
     - east
     - same format, from a register
   * - ``iq_data``
     - in
     - 32
     - south
     - {I[15:0], Q[15:0]} of this layer for one RE
   * - ``iq_valid``
     - in
     - 1
     - south
     - RE start
   * - ``wt_swap``
     - in
     - 1
     - south
     - with ``iq_valid``: this RE and later ones use the shadow beam
   * - ``wt_data``
     - in
     - 128
     - south
     - weight beat ``m``: bits ``128m+127`` to ``128m`` of the beam
   * - ``wt_valid``, ``wt_beat``
     - in
     - 1, 3
     - south
     - write beat ``wt_beat`` (0 to 4) into the shadow
   * - ``dp_en``
     - in
     - 1
     - south
     - datapath enable
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - south
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains

Every input is sampled by a port register. An RE start is taken in a cycle
where the sampled ``iq_valid`` and ``dp_en`` are both 1. In group ``g`` (0 to
``GROUPS - 1``) of an RE, lane ``j`` adds the product for branch
``j + LANES * g`` to its ``psum_in`` word; a lane whose branch is 32 or more,
and every lane in a cycle with no active group, adds zero. ``psum_out`` follows
``psum_in`` by three enabled cycles (the cascade latency, port registers
included). While the sampled ``dp_en`` is 0, the datapath and the cascade hold.
Weight beats and the shadow bank are never held. The active bank takes the
shadow at an RE start with ``wt_swap`` set, and groups of earlier REs still use
the old beam. The top staggers the RE starts of tile ``k`` by three enabled
cycles after tile ``k - 1`` so that the partial sums meet.

Reset clears the three cascade registers, so ``psum_out`` is zero from two cycles after ``rst_n`` falls
until the first enabled cycle after the reset. The shadow and
active weight banks are not reset and keep their contents through it. Weight
beats and swaps presented while the sampled ``rst_n`` is low are ignored. A
weight beat may arrive in the first cycle after ``rst_n`` rises. A beat
presented in the same cycle as an RE start with ``wt_swap`` is written into the
shadow after the copy, so it belongs to the next beam and not to the swapped
one.
