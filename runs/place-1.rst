Floorplan and placement with 63 halfband taps
=============================================

This run took the RTL with ``HB2_TAPS`` = 63 through ``make place`` on eight threads:
synthesis, the floorplan from ``outline.tcl``, macro rows, pins, scan replacement, the power
grid, global placement with chain stitching, repair and detailed placement with setup repair.
It took 38 minutes, 20 of them in timing-driven global placement.

Flow
----

The floorplan, scan and chain scripts reported::

    Outline: standard cells 856148 um2 (synthesis buffers 30945 um2 left out), macros 628089 um2
    Outline: core 4127.52 x 687.96 um = 2839569 um2 at 52% utilization, ratio 6.00:1
    Scan: 9088 flops replaced, 16 left in the clock controllers
    Pins: 131 on the south edge from 1460.46 to 2676.66 um, 9.28 um apart
    Pins: 154 on the north edge from 1938.56 to 2198.56 um, 1.69 um apart
    Scan: 9088 flops in 7996 groups, 1092 kept behind their driver
    Scan: chain  0 in clk_mod   565 flops
    Scan: chain 15 in hclk      627 flops

Global placement ended at an overflow of 0.0995 with a weighted routing congestion estimate
of 1.09. Setup repair after legalisation needed one buffer and one resize::

    [INFO RSZ-0094] Found 11 endpoints with setup violations.
        final |       1 |       1 |       1 |      0 |     0 |    +0.0% |    0.042 |     -125.0 |        0.0 |      0 | u_dly/vec_out\[127\]$_DFF_PN0_/D

Timing at the slow corner (1.08 V, 125 C) with ideal clocks, scan flops, 5% derates and the
setup uncertainties, from ``check_constraints.tcl`` on ``3_place.odb``::

    Timing func clk_mod: WNS 0.042 ns, TNS 0.000 ns, 0 failing endpoints
    Timing func hclk: WNS 0.375 ns, TNS 0.000 ns, 0 failing endpoints

Sign-off's early check
----------------------

``signoff run signoff/lugworm_dec.toml --early`` on the globally placed database first failed
its ``sdc`` check::

    fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns ...)
    fail driver/shift: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 175 more: driven by
        sg13g2_buf_4, and no [[timing.port]] gives its driver
    fail input_delay/func: scan_in[0], ... [0, 0] ns as written at slow_1p08V_125C (max above 0)

The locked limits give budgets only for the functional buses in functional and capture mode.
Every other port that the SDC times needs an entry, and a budget of zero is refused. The
configuration now gives the resets their interfaces' budgets, the functional buses the same
budgets in shift mode, the scan ports a quarter of the scan period in shift mode and a nominal
0.5 ns outside it, and every port the 4x buffer as its driver. ``scan_idle.sdc`` moved from
0 to 0.5 ns with it. The next early run ended ``SIGNOFF PARTIAL`` with ``lock``, ``sdc``
(31 of 31), ``constrained`` (26 of 26) and ``exceptions`` (3 of 3) passed. The source-synchronous
input delay on ``mod_*`` from the ``clk_mod`` pin is part of that SDC and was accepted.

.. list-table::
   :header-rows: 1

   * - Early check
     - Before
     - After
   * - ``sdc``
     - 19 of 31 items
     - 31 of 31 items
   * - verdict
     - ``SIGNOFF FAIL``
     - ``SIGNOFF PARTIAL``

Not checked here: hold (repaired after the clock tree), routing and everything after
placement. The RTL then moved to 47 halfband taps, so ``place-2`` supersedes these figures.
