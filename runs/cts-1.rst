Stock clock tree on place-3
===========================

This run took ``place-3`` through the flow's stock clock tree synthesis (``make cts``, eight
threads, 8 minutes 44 seconds) to see how far the stock tree is from the clock budget before
the project's own trunk is written. The flow settings were those of ``place-3``
(``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100). The SDC was not read again after the tree,
so the port budgets still count from an ideal clock, and no timing repair followed.

The tree builder split each domain at its clock controller::

    [INFO CTS-0011]  Clock net "clk_mod_g_regs" for registers has 8098 sinks.
    [INFO CTS-0018]     Created 1610 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 19.
    [INFO CTS-0011]  Clock net "hclk_g_regs" for registers has 627 sinks.

and ``4_cts_final.rpt`` reads::

    Clock clk_mod
       4.02 source latency u_occ_mod/gate_enable$_DFFE_PN0P_/CLK ^
      -0.43 target latency u_occ_mod/u_gate/u_cell/CLK ^
       3.82 setup skew
    Clock hclk
       2.27 source latency u_occ_h/gate_enable$_DFFE_PN0P_/CLK ^
       2.21 setup skew
    Clock scan_clk
       6.35 source latency u_dly/g_bank[2].u_ram/u_sram/B_CLK ^
       3.27 setup skew
    wns max -1.62
    tns max -323.64

``scripts/clock_report.sh`` on ``4_cts.odb`` (late arrivals with derate, in ns; the
registers inside the controllers left out, the SRAM clock pins included) missed in all six
mode and corner runs::

    func slow     clk_mod  8109 regs  insertion 3.322 / 3.489 / 5.282  skew 1.960  MISS
    func slow     hclk      629 regs  insertion 1.667 / 1.802 / 2.414  skew 0.747  MISS
    shift slow    scan_clk 8738 regs  insertion 2.844 / 4.492 / 6.403  skew 3.559  MISS
    capture slow  clk_mod  8109 regs  insertion 3.802 / 3.969 / 5.763  skew 1.960  MISS
    Clock report: 0 passed, 6 failed

The latest sinks are the SRAM clock pins (``u_dly/g_bank[2].u_ram/u_sram/B_CLK`` at
5.28 ns): the stock tree does not balance them with the flops, which alone span 3.32 to
3.56 ns on clk_mod. With every limit scaled by 6 the same script passes all six runs, so a
miss is the tree's and not the script's.

Diagnosis
---------

The stock tree builds one balanced tree per clock net over the whole 4 mm strip with a
fanout of 8, so the clk_mod registers sit 19 or more buffers below the controller and the
latency is about 4 ns, against 2.7 ns for the whole of clk_mod and 3.5 ns for scan_clk. The
worst skew pair is the clk_mod controller's own gate-enable register (4.02 ns) against its
clock gate (0.43 ns): the controller's registers were not kept beside the gate. The stock
tree's latency to the registers behind the controller was not reported separately in this
run. The worst setup paths are the port paths (``rst_mod_n``, ``ahb_haddr``,
``scan_in``) and the FIFO write data, because the budgets were not moved to the built tree.

Global route
------------

The same run went on into the flow's global route on the stock tree. Routing itself took
under a minute and left no overflow, with Metal4 almost unused::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          193744         97413           50.28%             0 /  0 /  0
    Metal3          339886        183043           53.85%             0 /  0 /  0
    Metal4          474692         28122            5.92%             0 /  0 /  0
    Metal5          589827         99106           16.80%             0 /  0 /  0
    Total          1598149        407684           25.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4071189 um

The timing repair that follows global routing started from -2.850 ns (TNS -1433 ns), with
the port budgets still counted from an ideal clock, and was stopped: its result would not
carry over to the planned tree. Detailed routing did not run.

Fix for the next run
--------------------

Build the planned clock structure by script: place both controllers at the centre of the
band, keep their registers and the clock gate beside the mux, drive an east-west clk_mod
trunk on Metal5 with a non-default rule and pad the centre taps, match the hclk tree to it
within 0.3 ns, route ``scan_clk`` from the west edge to both controllers, and build only the
leaf trees with ``clock_tree_synthesis -clk_nets``. Then set ``SKIP_CTS_REPAIR_TIMING`` and
read the SDC again in ``POST_CTS_TCL`` with ``clock_tree_built`` set, before timing and hold
repair. None of this has run yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3 (ideal clocks)
     - cts-1 (stock tree)
   * - clk_mod insertion, func slow (ns)
     - \-
     - 3.32 to 5.28 (limit 2.7), skew 1.96 (limit 0.6)
   * - scan_clk insertion, shift slow (ns)
     - \-
     - 2.84 to 6.40 (limit 3.5)
   * - Worst setup slack (ns)
     - +0.013
     - -1.62 (port budgets not moved)
   * - Clock buffers
     - 0
     - about 1,760
   * - Global route overflow
     - \-
     - 0 (wire length 4.07 m)
