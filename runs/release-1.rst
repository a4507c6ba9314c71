Release run
===========

``signoff run signoff/lugworm_dec.toml --release -j 6`` ran from a clean
clone of commit ``a49871a`` on the databases of ``route-3``, the layout of
release 1.0, from 20:17 to 20:58 UTC (41 minutes). A release run fails on
any open item and leaves out the kit's extra DRC decks for a design of more
than 10,000 cells::

    FAIL  slack        52 of 60 items passed
          fail recovery/func/slow_1p08V_125C: -0.36027 ns, rst_mod_n to
               u_estimator/g_ring[8].value[4]$_DFF_PN0_/RESET_B; 1202 of 8493 endpoints miss
          fail recovery/capture/slow_1p08V_125C: -0.3902 ns; 1497 of 8493 endpoints miss
          fail hold/func/slow_1p08V_125C: -0.06922 ns, u_capture/sel_q[40]$_DFF_PN0_/Q to
               u_dly/g_bank[1].u_ram/u_sram/A_DIN[8]; 1 of 17804 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.063348 ns; 3 of 17804 endpoints miss
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL lugworm_dec (not signed off): 29 passed; failed: slack;
      not applicable: frozen, rebuilt, levels, faults

The other 28 checks passed, and ``record`` found every figure equal to
``runs/signoff.csv`` of the whole run. The verdict is FAIL through slack
alone, the items that the whole run lists as open (``runs/route-3.rst``), so
release 1.0 is not signed off and goes out from this layout with those
misses listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Worst setup or recovery (ns)
     - -0.390 (rst_mod_n recovery, capture, slow)
   * - Worst hold (ns)
     - -0.069 (slow), -0.063 (fast)
   * - Power, workload at the typical corner (mW)
     - 118.8
   * - Wire (m)
     - 2.88
   * - Cells, buffers and ties aside
     - 51,948
   * - Die area (um2)
     - 2,815,132
   * - Latency, pins to FIFO write (clk_mod cycles)
     - 48
