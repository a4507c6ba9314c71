Release run of release 1.1
==========================

``signoff run signoff/lugworm_dec.toml --release -j 8`` ran from a clean
clone of commit ``7937472`` ("Release 1.1: route-4, signed off"), with the
locked limits beside it, on the databases and views of ``route-4``, from
00:14 to 00:44 UTC (30 minutes, an ECO run on 4 threads beside it). A release
run fails on any open item and leaves out the kit's extra DRC decks for a
design of more than 10,000 cells::

    PASS  lock         2 of 2 items passed
    PASS  slack        60 of 60 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed
    SIGNOFF PASS lugworm_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, and ``record`` found every figure equal to
``runs/signoff.csv`` of the whole run (runs/route-4.rst). Release 1.1 is
signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Worst setup (ns)
     - +0.121 (clk_mod, SRAM read into ``u_dly``, slow)
   * - Worst recovery (ns)
     - +0.828 (``rst_mod_n``, capture, slow)
   * - Worst hold (ns)
     - +0.078 (shift, fast)
   * - Power, workload at the typical corner (mW)
     - 118.9
   * - Wire (m)
     - 2.91
   * - Cells, buffers and ties aside
     - 51,948
   * - Die area (um2)
     - 2,815,132
   * - Latency, pins to FIFO write (clk_mod cycles)
     - 48
