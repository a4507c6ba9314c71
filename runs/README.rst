Runs
====

Each run below decided something about the flow or the design, and has a record of its own.
WNS and TNS are setup and recovery figures at the slow corner (1.08 V, 125 C) in functional mode, the worse
of clk_mod and hclk, with scan flops, 5% derates and the setup uncertainties. Hold is the
flow's own figure over both corners with ideal clocks, before hold repair. Overflow is the
final global-placement overflow, and area the standard-cell area (macros take another
628,089 um2). For ``cts-2`` the figures are the flow's after global routing and its
repair, with the clocks propagated, and overflow is global routing's; for
``route-1``, ``route-3`` and ``route-4`` they are sign-off's. A dash marks a figure
that the stage reached does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-1 <synth-1.rst>`_
     - synthesis, 63 taps
     - \-
     - \-
     - \-
     - \-
     - \-
     - 853,009
   * - `place-1 <place-1.rst>`_
     - detailed placement, 63 taps
     - 0.042
     - 0
     - -0.68
     - 0.0995
     - \-
     - 1,052,290
   * - `place-2 <place-2.rst>`_
     - detailed placement, 47 taps
     - 0.116
     - 0
     - -0.678
     - 0.0994
     - \-
     - 1,010,600
   * - `place-3 <place-3.rst>`_
     - detailed placement, 47 taps
     - 0.013
     - 0
     - -0.68
     - 0.156
     - \-
     - 1,006,980
   * - `cts-1 <cts-1.rst>`_
     - stock clock tree and global route on place-3
     - -1.62
     - -323.6
     - \-
     - 0
     - \-
     - \-
   * - `cts-2 <cts-2.rst>`_
     - project clock trunks and global route on place-3
     - 0.050
     - 0
     - 0.053 (after repair)
     - 0
     - \-
     - \-
   * - `route-1 <route-1.rst>`_
     - detailed routing, GDS and the full sign-off run on cts-2
     - met
     - 0
     - -0.019 (sign-off, fast corner)
     - 0
     - 0 (router); DRC extra decks unfinished
     - \-
   * - `route-2 <route-2.rst>`_
     - route-1's placement again with repair margins; timing and electrical checks only
     - met
     - 0
     - met (sign-off)
     - 0
     - 0 (router)
     - \-

   * - `route-3 <route-3.rst>`_
     - full flow from a clean clone, read-data buffers, Metal5 estimate, reset removal from the pin; whole sign-off run
     - -0.360 (recovery)
     - -112.4
     - -0.069 (sign-off, slow corner)
     - 0
     - 0 (router and sign-off main decks); extra decks left out
     - 1,107,849
   * - `route-4 <route-4.rst>`_
     - route-3's placement, balanced rst_mod_n tree and SRAM hold margin from the tree stage on; whole sign-off run, SIGNOFF PASS
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off main decks); extra decks left out
     - 1,103,605
   * - `eco-1 <eco-1.rst>`_
     - routed-design ECO on route-2's, route-3's and route-4's databases; converges on route-4
     - +0.128 (stage's own extraction)
     - \-
     - +0.101 (stage's own extraction)
     - \-
     - 38 (route-2); 0, then 2 after antenna repair (route-3); 0 (route-4)
     - \-
   * - `drc-1 <drc-1.rst>`_
     - the kit's extra DRC decks on route-2's and route-4's GDS
     - \-
     - \-
     - \-
     - \-
     - 0 in four decks, two unfinished (both GDS)
     - \-
   * - `ci-1 <ci-1.rst>`_
     - CI dry runs with the function checks beside the flow
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `release-1 <release-1.rst>`_
     - release run on route-3, SIGNOFF FAIL through slack
     - -0.360 (recovery)
     - -112.4
     - -0.069 (sign-off, slow corner)
     - 0
     - 0 (main decks)
     - 1,107,849
   * - `release-2 <release-2.rst>`_
     - release run of release 1.1 on route-4, SIGNOFF PASS
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (main decks)
     - 1,103,605
   * - `release-3 <release-3.rst>`_
     - release run of release 1.2 on the sixth ECO run, SIGNOFF PASS
     - +0.122
     - 0
     - +0.072 (sign-off, fast corner)
     - \-
     - 0 (main decks)
     - 1,105,744
   * - `exceptions-1 <exceptions-1.rst>`_
     - endpoints under each timing exception on route-4; resets timed against scan_clk in shift
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - \-
     - \-
     - \-
   * - `occ-pulse-1 <occ-pulse-1.rst>`_
     - start and width of every capture pulse, on the RTL and route-4's netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `eco-2 <eco-2.rst>`_
     - release 1.2, the DROPS clear as a functional ECO on route-4; six runs, the sixth SIGNOFF PASS (the fifth failed electrical on 11 slew pins)
     - +0.122 (sign-off, sixth run)
     - 0
     - +0.072 (sign-off, fast corner)
     - \-
     - 0 (router, sign-off main decks)
     - 1,105,744
   * - rebuild-1 (no record of its own)
     - ``make signoff`` of commit ``1065668`` from a clean checkout at FLOW_THREADS=4: flow 2 h 37 min, sign-off and scripts 33 min, SIGNOFF PASS, every figure equal to signoff.csv
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (main decks)
     - 1,103,605
   * - rebuild-2 (recorded in eco-2)
     - ``make finish FLOW_THREADS=8`` of commit ``4997065`` on a new machine, 1 h 30 min; whole sign-off run of release 1.1's configuration equal to signoff.csv but the excepted endpoints (21,678, recorded since); then ``make signoff FLOW_THREADS=8`` from a clean clone of ``2bf8ab3`` with the stages kept: both releases SIGNOFF PASS, every script passing, 64 min, signoff.csv unchanged
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (main decks)
     - 1,103,605
   * - `stamps-1 <stamps-1.rst>`_
     - stages redone by content, on copies of route-2's databases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

The picture shows ``place-3`` after detailed placement: the delay-line macros along the south
edge with the modulator pins between them, the FIFO macros and the correlator bank along the
north edge, and the TopMetal1 supply straps across the strip.

.. image:: placed.png

The second picture shows ``route-4`` from its GDS (``make final-image``): Metal2 to Metal5
and the TopMetal1 straps. Metal5, the horizontal layer, also crosses the macros.

.. image:: routed.png
