Floorplan and placement with 47 halfband taps
=============================================

This run took the RTL with ``HB2_TAPS`` = 47 through ``make place`` on eight threads in
33 minutes (synthesis 2, floorplan 2, timing-driven global placement 21, repair 3,
detailed placement and setup repair 4). Its two open points, a grid warning and a macro
output over its load limit, led to ``place-3``.

Flow
----

::

    total                    52409    8856   43553    2444     26      7       822509
    Outline: standard cells 822698 um2 (synthesis buffers 28339 um2 left out), macros 628089 um2
    Outline: core 4082.40 x 680.40 um = 2777665 um2 at 52% utilization, ratio 6.00:1
    Scan: 8725 flops replaced, 16 left in the clock controllers
    Pins: 131 on the south edge from 1460.46 to 2631.54 um, 8.94 um apart
    Pins: 154 on the north edge from 1916.00 to 2176.00 um, 1.69 um apart
    Pins: 35 on the west edge from 150.75 to 609.82 um, 13.12 um apart
    Scan: 8725 flops in 7806 groups, 919 kept behind their driver
         1186 |   0.0994 |  2.192350e+06 |          |  4.01e-07 |
    [INFO GPL-1005] Routability final weighted congestion: 1.0947
    [INFO RSZ-0038] Inserted 137 buffers in 110 nets.

The clk_mod domain has 8,098 scan flops on 15 chains of 538 to 541 flops, and the hclk domain
627 on one chain. The 919 linked flops are synchroniser and pipeline stages that stay behind
the flop they follow. No clock gate outside the controllers exists in the RTL, so none was
given a scan enable. After legalisation no endpoint failed setup, and the repair step found
nothing to do.

Timing
------

Slow corner (1.08 V, 125 C), ideal clocks, placement parasitics, scan flops, 5% derates and
the setup uncertainties, from ``check_constraints.tcl`` on ``3_place.odb``::

    Timing func clk_mod: WNS 0.116 ns, TNS 0.000 ns, 0 failing endpoints
    Timing func hclk: WNS 1.054 ns, TNS 0.000 ns, 0 failing endpoints
    Timing capture clk_mod: WNS 0.116 ns, TNS 0.000 ns, 0 failing endpoints
    Timing capture hclk: WNS 0.761 ns, TNS 0.000 ns, 0 failing endpoints
    Timing shift scan_clk: WNS 11.354 ns, TNS 0.000 ns, 0 failing endpoints

.. list-table:: Worst paths, functional mode
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ns)
     - Levels
   * - clk_mod recovery
     - ``rst_mod_n`` (3.0 ns budget)
     - ``g_tree[*].u_tree`` active coefficient flops
     - 0.116
     - reset buffer tree only
   * - clk_mod setup, macro read
     - ``u_dly/g_bank[3]`` ``B_CLK`` (5.61 ns access)
     - ``u_dly/vec_out[116]``
     - 0.328
     - 2 buffers
   * - clk_mod setup, logic
     - ``u_hb2/tag_0[0]``
     - ``u_hb2/g_fold[3].g_sum.sum[18]``
     - 0.352
     - 16 gates after 8 fan-out buffers
   * - hclk setup
     - ``ahb_haddr[2]`` (5.0 ns budget)
     - ``u_regs/write_phase``
     - 2.377
     - 9 gates
   * - clk_mod to hclk bound (capture)
     - ``rst_mod_n``
     - ``u_stat_sync/h_coef[105]``
     - 0.761
     - reset bypass, 7.5 ns bound

The longest logic path starts at ``u_hb2/tag_0[0]``, which drives the whole of HB2's fold
selection. Its fan-out tree costs 3.06 ns before a 20-bit carry chain of 16 gates. It meets
timing now, but a copy of that register for each fold in the RTL would take most of the
buffer tree off the path. The macro read path is the bank's 5.61 ns access at the slow corner
plus the wire to its capture register, which the placer put 2 buffers away from the macro.

With the flow's constraints at both corners the hold slack is -0.678 ns (TNS -64.6 ns), almost
all at the ``A_DIN`` pins of ``u_correlator/u_bank``, whose fast-corner hold time is 0.98 ns.
Hold is repaired after the clock tree, so this is the expected state. One macro output
(``u_dly/g_bank[3]`` ``B_DOUT[28]``) drives 65.1 fF against its 64 fF limit, which
``repair_design`` left with no margin set.

The power grid step also printed 128 warnings of one kind::

    [WARNING PDN-0110] No via inserted between Metal4 and Metal5 at (10.9500, 93.7100) - (15.3600, 93.7800) on VDD

In the flipped delay-line macros the lowest VDD! segment starts at 93.705 um, and a Metal5
strap ended 0.075 um above it. A count of the Metal4 to Metal5 vias over every supply pin
rectangle of every macro found all of them connected, so the warning marks only the strap
that grazes a segment end.

Checks
------

``check_layout.tcl`` found every macro legal and every supply pin and instance connected.
``check_floorplan.tcl`` passed every check on ``3_place.odb`` and on ``3_3_place_gp.odb``
(utilization 52.2%, 6.000:1, rows, orientations, 40 um channels, halos, pin order,
layers and 16 chains). On a copy of the global placement with ``clk_mod`` moved between
``mod_sel[3]`` and ``mod_sel[4]`` (``build/flow/bad/``) it failed as it must::

    check pin_order south: MISS (first difference: mod_sel[4] expected, clk_mod found)
    check_floorplan: 1 checks missed

``signoff run signoff/lugworm_dec.toml --early`` on ``3_3_place_gp.odb`` ended
``SIGNOFF PARTIAL`` with ``lock``, ``sdc`` (31 of 31), ``constrained`` (26 of 26) and
``exceptions`` (3 of 3) passed.

.. list-table:: Against the 63-tap run
   :header-rows: 1

   * - Figure
     - place-1 (63 taps)
     - place-2 (47 taps)
   * - Cells after synthesis
     - 54,591
     - 52,409
   * - Core (um)
     - 4127.52 x 687.96
     - 4082.40 x 680.40
   * - Scan flops
     - 9,088
     - 8,725
   * - clk_mod WNS, func (ns)
     - 0.042
     - 0.116
   * - hclk WNS, func (ns)
     - 0.375
     - 1.054
   * - Global placement overflow
     - 0.0995
     - 0.0994
   * - Placed cell area (um2)
     - 1,052,290
     - 1,010,600

Not run: clock tree, routing and anything after placement, so hold, routed congestion, DRC
and IR drop are still open.
