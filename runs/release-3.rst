Release run of release 1.2
==========================

``signoff run signoff/lugworm_dec_eco.toml --release -j 10`` ran from a
clean clone of commit ``4ca3aea`` ("Release 1.2: ..."), with the locked
limits beside it and ``build/`` linked to the work area of the sixth ECO
run (runs/eco-2.rst), from 16:00 to 16:24 UTC (24 minutes, nothing else
running beside it). The patched copy of the RTL and testbench, the patched
synthesis, the ECO database and its GDS were those of ``make signoff-eco``
at commit ``f72740b``; the release commit changed only ``runs/signoff.csv``
(the figures that run recorded) and the pending list (the release 1.2 row
taken out). A release run fails on any open item and leaves out the kit's
extra DRC decks for a design of more than 10,000 cells::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 348 s
    PASS  slack        63 of 63 items passed, 356 s
    PASS  frozen       7 of 7 items passed, 420 s
            note: placement: frozen.except allows 89 changes
            note: clock_tree: frozen.except allows 10 changes
    PASS  lvs          11 of 11 items passed, 1397 s
    PASS  drc          3 of 3 items passed, 1448 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lugworm_dec_eco: 31 passed; not applicable: rebuilt, levels, faults

Every check passed, and ``record`` found every figure equal to the
``lugworm_dec_eco`` rows of ``runs/signoff.csv`` from the whole run.
Release 1.2 is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Worst setup (ns)
     - +0.122 (clk_mod, SRAM read into ``u_dly``, slow)
   * - Worst recovery (ns)
     - +0.881 (``rst_mod_n``, capture, slow)
   * - Worst hold (ns)
     - +0.072 (shift, fast)
   * - Cells added, removed, moved; nets rerouted
     - 270, 89, 0; 632
   * - Power, workload at the typical corner (mW)
     - 119.0
   * - Wire (m)
     - 2.93
   * - Synthesised cells
     - 54,459
   * - Die area (um2)
     - 2,815,132
   * - Latency, pins to FIFO write (clk_mod cycles)
     - 48

Not in this run: the kit's extra DRC decks, which a release run leaves
out at this size (runs/drc-1.rst), and DRC density, of which the run says
'density was not checked'. The project's scripts are not
part of a release run; they ran on the same layout in ``make signoff-eco``
(runs/eco-2.rst).
