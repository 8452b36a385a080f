top-10: the top on the reworked flow, on run tile-5's views
=============================================================

A trial of the flow changes of commits ``9bd32f0`` (reroute keeping clock
wires, SDC read again once parasitics exist, stamps), ``d9fb090`` (generated
early derate, views on two clocks) and ``e1ec984`` (delay step of the clock
stage) at the top, before the closure run.

Where and how it ran
--------------------

In a fresh clone with an empty build folder into which run tile-5's views,
``7_eco.odb`` and ``7_eco.gds`` were copied, so the tile was not built there.
``make LEVEL=dbf_top eco gds NUM_CORES=8`` was started at ``9bd32f0`` at
19:08 UTC, stopped in global routing when the clock stage's delay step
turned out wrong (below), and started again at ``e1ec984``, from the
floorplan, 19:36 to 21:55 (synthesis was current). ``signoff run
signoff/dbf_top.toml --record -j 8`` followed, with the pending list of
``a07a08a`` and run tile-5's sign-off folder copied in for the levels check,
and the own checks by hand. Run tile-6 ran beside it on six threads.

The flow's stage lines (``5_2_droute``, ``6_final`` and ``7_eco`` are timed
without wires, fixed in ``fc5545b``)::

    stage 4_cts: cells 33047 flops 5164 | slow wns 4.4 tns 0.0 hold 12.9 | fast wns 79.4 tns 0.0 hold 4.1
    stage 5_1_groute: cells 33798 flops 5164 | slow wns -6.3 tns -22.3 hold 16.1 | fast wns 114.5 tns 0.0 hold -1.9
    route: wires of 0 clock nets kept, 1688 clock nets rerouted (5_route)
    stage 7_eco_before: cells 34721 flops 5164 | slow wns -37.7 tns -115.1 hold 10.2 | fast wns 97.7 tns 0.0 hold 5.1
    route: wires of 1645 clock nets kept, 43 clock nets rerouted (7_eco)

Run top-9 read -3.8, -35.9 and -53.0 ps at ``4_cts``, ``5_1_groute`` and
``7_eco_before``.

Findings on the way
-------------------

- **SDC order.** Read again after the parasitics, the SDC of run top-9's
  ``6_final`` chooses other reference registers, but the worst setup stays
  -53.0 ps (``u_tile_7/wt_data[90]``, the weight broadcast) and TNS moves
  from -247.6 to -248.1 ps. On its ``5_2_droute`` only hold at FF moves,
  from -4.8 to -2.7 ps. The early order explains none of the pre-ECO miss.
- **Delay step.** The first version of the step fix took a leaf's move
  between rounds as its step. That read -75 to +115 ps for one buffer, since
  the whole tree shifts as a round's buffers go in, and the leaves came
  508.3 to 571.8 ps against a target of 551.0. The step is now the last delay
  buffer's own delay (``e1ec984``): leaves 530.1 to 571.8 ps in this run.
- **Unwired stage lines.** See run tile-6.
- **An ECO session reading.** After the routed pass the session read
  -23.81 ps, and -695.69 ps after the flavour swaps, so the size step ran and
  found nothing to resize. A fresh session on the same database and SPEF
  reads +12.89 ps after the same swaps, and two replays of the swaps on the
  routed database did not show it. The cause is not known. The session's
  figure after the swaps only decides whether the size step runs; sign-off
  below reads the database afresh.

Result
------

``SIGNOFF OPEN dbf_top (not signed off): 28 passed; open: goals`` (the die
area, 97,118 um² against at most 64,400, on the pending list; lock, frozen,
antenna, faults and record not applicable in the clone).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9
     - top-10
   * - Setup at SS
     - +8.3 ps
     - +12.9 ps (``u_iq_sequencer.step`` to ``read_bank``)
   * - Output setup at SS
     - +23.1 ps
     - +23.9 ps (``rst_n`` to ``out_valid``)
   * - Hold
     - +6.8 ps at FF
     - +6.3 ps at FF, +12.6 ps at SS
   * - Port skew at SS
     - 31.0 ps
     - 31.4 ps against 40.69
   * - Clock pin slew at TT
     - 38.6 ps
     - 43.5 ps
   * - Slew at SS
     - 219.4 ps
     - 209.4 ps
   * - IR drop, DRC, LVS
     - 0.98%, 0, pass
     - 0.98%, 0, pass
   * - Power at TT
     - 190.8 mW
     - 190.5 mW
   * - Clock check: insertion, flat skew
     - 579.6 ps, 91.1 ps
     - 596.3 ps, 123.6 ps, FAIL
   * - SLVT share
     - 3.6%
     - 3.2%

Own checks: floorplan OPEN on R9 alone, SLVT and reset pass, the clock check
fails (below). The scan flush could not run, because the clone had no tile
chain file (``build/dbf_tile/scan_chains.json``); flat timing was not run.

The clock check
---------------

::

      top flip-flops, measured             5064    472.7    541.6
      tile clk pins, measured                 8    289.5    319.8
      tile flip-flops, sum                23280    535.8    596.3

Two causes:

- The tile trunk's halves. Tiles 0 to 3 came 314.1 to 319.8 ps and tiles 4
  to 7 289.5 to 299.9 ps. They were already so on ``6_final`` (310.1 to
  316.3 against 290.1 to 295.0 ps), after the repair stage had rerouted
  every wire. On the first detailed route (``5_2_droute``) the east half had
  been the late one (311.9 to 316.8 against 295.2 to 298.9 ps). Run top-9's
  ``6_final`` lay within 14 ps (287.6 to 301.8 ps). The router takes the
  halves along different paths from run to run, so the balance of run top-9
  was luck.
- The ECO's floor for early leaves. The ECO reads the tile registers' range
  from the clock check on the tile database. The clone had no tile SPEF, and
  the check's fallback extracted without reading its SPEF back, so it gave
  the tile 246.5 ps at most in place of 276.5, and the floor came 30 ps low.
  Fixed in ``00047e5``. In a run of make the tile's SPEF is always there.

Fix
---

The repair stage now balances the trunk on the extracted wires of the first
detailed route: the later half loses delay buffers at the trunk's root and
the earlier half gets as many, so the halves meet within half a step and the
trunk ends no later than its earlier half. Its reroute keeps the wires of
every clock net whose pins are unchanged, so the balance holds
(``6550209``).

Tried on this run's ``5_2_droute`` (repair, finish and extraction stages,
8 threads)::

    clock balance: tile trunk halves at 297.1 and 314.5 ps, 1 steps apart
    clock balance: 1 delay buffers off the trunk's root, 1 on tile_clock_0
    route: wires of 1634 clock nets kept, 53 clock nets rerouted (5_route)
    route: 0 violations after rerouting (5_route)
    stage 6_final: cells 34740 flops 5164 | slow wns -27.3 tns -106.5 hold 15.6 | fast wns 106.3 tns 0.0 hold 7.3

The clock check on that ``6_final``, with run tile-5's tile:

.. list-table::
   :header-rows: 1

   * - ``6_final``
     - tile clock pins
     - tile flip-flops, max
     - top flip-flops, min
     - flat skew
   * - top-10
     - 290.1 to 316.3 ps
     - 592.8 ps
     - 457.3 ps
     - 135.5 ps
   * - trial with the balance
     - 286.7 to 296.8 ps
     - 573.3 ps
     - 459.9 ps
     - 113.4 ps

The ECO then raises the top leaves that lie more than the limit less 8 ps
ahead of the latest tile flip-flop, as it did in run top-9, which read
91.1 ps after its ECO.

The ECO stage and its extraction then ran on the trial's ``6_final`` (run
tile-5's tile with its SPEF, 8 threads, 44 minutes)::

    eco: tile registers up to 573.3 ps, floor 481.3 ps; 16 leaves raised by 18 buffers, 0 early leaves left as they are
    route: wires of 1634 clock nets kept, 54 clock nets rerouted (7_eco)
    route: 0 violations after rerouting (7_eco)
    worst slack max -32.14
    eco: 101 cells to SLVT on paths under 12 ps
    worst slack max 12.40
    stage 7_eco: cells 35013 flops 5164 | slow wns 12.4 tns 0.0 hold 14.0 | fast wns 101.9 tns 0.0 hold 8.1

The clock check on its ``7_eco`` passes: insertion 578.2 ps, flat skew
98.1 ps (top flip-flops 480.1 to 548.3 ps, tile clock pins 292.6 to
301.7 ps). The margin is thin: after the reroute the tile pins came 5 ps
later and the earliest top flip-flop 1 ps earlier than the ECO had measured,
which took 6 of the 8 ps that the ECO leaves under the limit. That margin is
now 16 ps. ``signoff`` was not run on this trial database.
