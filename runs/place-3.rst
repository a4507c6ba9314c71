Placement with the SRAM strap offset and a capacitance margin
=============================================================

Two settings changed after ``place-2``. The Metal5 straps of the SRAM grid moved from an offset
of 5 um to 7 um, which a trial on the grid step alone showed to remove every ``PDN-0110``
warning while each Metal4 supply rectangle of each macro still has its via. ``CAP_MARGIN`` is
now 10%, so that ``repair_design`` buffers a net before it reaches a pin's own limit. The RTL
had one more change in ``out_pack`` since ``place-2``. The run took 35 minutes and is the
current placed design.

::

    total                    51948    8856   43092    2447     26      7       818893
    Outline: core 4082.40 x 680.40 um = 2777665 um2 at 52% utilization, ratio 6.00:1
    Scan: 8725 flops replaced, 16 left in the clock controllers
    Scan: 8725 flops in 7793 groups, 932 kept behind their driver
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter: 1351 overflow: 0.156 HPWL: 2204772450
    [INFO RSZ-0038] Inserted 147 buffers in 118 nets.

The grid step printed no warning, and no capacitance, slew or fanout violation is left after
placement. Global placement diverged once after its last timing-driven resize and went back
to the iteration with overflow 0.156, so the run ended less spread than ``place-2`` (0.0994).
Detailed placement legalised it without trouble. This is the placer's own recovery; the
weighted congestion estimate was 1.09 in both runs and routing will show whether the
difference matters.

Timing at the slow corner, ideal clocks, scan flops, 5% derates and setup uncertainties::

    Timing func clk_mod: WNS 0.013 ns, TNS 0.000 ns, 0 failing endpoints
    Timing func hclk: WNS 0.911 ns, TNS 0.000 ns, 0 failing endpoints
    Timing capture clk_mod: WNS 0.013 ns, TNS 0.000 ns, 0 failing endpoints
    Timing capture hclk: WNS 0.372 ns, TNS 0.000 ns, 0 failing endpoints
    Timing shift scan_clk: WNS 11.211 ns, TNS 0.000 ns, 0 failing endpoints

.. list-table:: Worst paths
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ns)
     - Levels
   * - clk_mod recovery (func)
     - ``rst_mod_n`` (3.0 ns budget)
     - ``u_dly/vec_out[13]``
     - 0.013
     - reset buffer tree only
   * - clk_mod setup (func)
     - ``u_hb2/tag_0[0]``
     - ``u_hb2/g_fold[4].g_sum.sum[19]``
     - 0.115
     - 20 gates after 8 fan-out buffers
   * - hclk recovery (func)
     - ``hresetn`` (5.0 ns budget)
     - ``u_stat_sync/h_coef[147]``
     - 0.911
     - reset buffer tree only
   * - hclk setup (func)
     - ``ahb_haddr[2]`` (5.0 ns budget)
     - ``u_regs``
     - 2.445
     - 9 gates
   * - clk_mod to hclk bound (capture)
     - ``rst_mod_n``
     - ``u_stat_sync/h_coef[130]``
     - 0.372
     - reset bypass, 7.5 ns bound

Both resets reach thousands of registers from one pin, and the recovery paths are now the
worst in each domain. With propagated clocks their budgets count from the mean arrival, so
the tree's insertion does not eat into them, but the reset buffer trees deserve attention in
the clock tree step. The logic path from ``u_hb2/tag_0[0]`` is the one noted in ``place-2``:
a single register drives HB2's fold selection, and its fan-out tree comes before a 20-bit
carry chain.

Hold over both corners with ideal clocks is -0.68 ns (TNS -66.0 ns), at
``u_correlator/u_bank`` ``A_DIN`` as before, with the FIFO macros' ``B_ADDR`` pins next
(-0.34 ns). Hold repair follows the clock tree.

``check_layout.tcl``, ``check_floorplan.tcl`` (also on the moved-pin copy, which it failed),
the constraint checks in all four modes and sign-off's early check
(``SIGNOFF PARTIAL``, ``sdc`` 31 of 31, ``constrained`` 26 of 26, ``exceptions`` 3 of 3) gave
the same verdicts as on ``place-2``. ``make ci-flow`` through the project's Makefile, with
the flow already up to date, ran its log scan and every check on this database and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - ``PDN-0110`` warnings
     - 128
     - 0
   * - Capacitance violations after placement
     - 1
     - 0
   * - Global placement overflow
     - 0.0994
     - 0.156 (reverted)
   * - clk_mod WNS, func (ns)
     - 0.116
     - 0.013
   * - clk_mod setup WNS, func (ns)
     - 0.328
     - 0.115
   * - hclk WNS, capture (ns)
     - 0.761
     - 0.372
   * - Placed cell area (um2)
     - 1,010,600
     - 1,006,980

Not run: clock tree, routing and everything after them.
