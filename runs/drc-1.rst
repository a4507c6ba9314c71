The kit's extra DRC decks
=========================

The kit's extra rule decks had not ended after more than two hours on the
first routed GDS (``route-1``), so that whole run had no verdict. This run
gave them a session of their own on the GDS of ``route-2``:
``signoff run -D variant=margin --only drc -j 4`` with patience 8, started at
16:09 UTC, four decks at a time, one core each (the decks run flat and
single-threaded).

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - extra1
     - latch-up LU.a
     - 28 min
     - 0
   * - extra2
     - latch-up LU.d
     - 45 min
     - 0
   * - extra3
     - latch-up LU.d1
     - 44 min
     - 0
   * - extra5
     - back end (Metal1 to TopMetal2, fill, vias, slots)
     - 21 min
     - 0
   * - extra0
     - front end (wells, active, gate, implants, devices)
     - not ended after 4 h 01 min, stopped
     - none reported
   * - extra4
     - latch-up LU.c and LU.c1
     - not ended after 4 h 01 min, stopped
     - none reported

The main, back-end and well decks of the same run ended clean. On route-3
the whole run's main, back-end and well decks (590 rules) ended clean as
well.

Four decks ended clean within 45 minutes. extra0 and extra4 were stopped at
20:17 UTC after 4 hours and 1 minute without a result, as they had not ended
in more than two hours on route-1 either. Neither printed any progress (the
decks write their log only at the end), and their time follows the core's
area, filler cells included, which the fixed outline cannot shrink. The
sign-off configuration therefore sets ``[decks] extra_rules = false`` for the
whole run, as the command does itself at ``--release`` for a design of more
than 10,000 cells, and says why. The whole run still runs the main deck, the
back-end deck and the well deck. The two decks stay open in the pending list
with this record as their figure.

Third attempt, on route-4's GDS
-------------------------------

The third attempt ran on the released GDS (``route-4``) as the first job of
a session: ``signoff run --only drc -j 4`` with ``extra_rules`` set on in a
scratch copy of the configuration (the committed one leaves it off),
patience 8 (time-outs of 24 hours), its own ``--out``, started at 06:13 UTC.
The command cuts the extra deck into six parts and runs four at a time, each
flat on one core, ahead of the main, back-end and well decks.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time
     - Markers
   * - extra1
     - latch-up LU.a
     - 21 min
     - 0
   * - extra2
     - latch-up LU.d
     - 33 min
     - 0
   * - extra3
     - latch-up LU.d1
     - 33 min
     - 0
   * - extra5
     - back end (Metal1 to TopMetal2, fill, vias, slots)
     - 17 min
     - 0
   * - front, back, wells
     - the main decks
     - ended by 07:43
     - 0
   * - extra0
     - front end (wells, active, gate, implants, devices)
     - 4 h 53 min (17,574 s, 06:19 to 11:12)
     - 0
   * - extra4
     - latch-up LU.c and LU.c1
     - not ended after 5 h 57 min (06:19 to 12:16), stopped with the session's other runs
     - none reported

As a different way of running the same rules, the kit's whole extra deck
(``sg13g2_maximal.drc``) was also started by hand at 07:53 UTC on the same
GDS in the deck's deep (hierarchical) mode with two threads, outside
sign-off. It had not ended either after 4 h 23 min and printed nothing, so
it gives no figure.

extra0 ended for the first time, clean, after 4 h 53 min on one core.
extra4 (LU.c and LU.c1) is the only deck that has never ended: more than
2 hours on route-1, 4 hours on route-2 and nearly 6 hours on route-4. The
row stays in the pending list with this figure, and the whole run keeps
``extra_rules = false``.
