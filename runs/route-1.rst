First routed design and full sign-off run
=========================================

This run took ``cts-2`` through the flow's detailed routing, fill and finish
stages (eight threads) and then through the whole ``signoff run`` with
``--record``. Detailed routing took 40 minutes, including one antenna repair
(11 diodes) and a second routing pass, and ended with no violation::

    [INFO DRT-0199]   Number of violations = 13859.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2767.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 4)
    Total wire length = 2877845 um.
    Total wire length on LAYER Metal2 = 768523 um.
    Total wire length on LAYER Metal3 = 1245576 um.
    Total wire length on LAYER Metal4 = 199532 um.
    Total wire length on LAYER Metal5 = 664213 um.
    Total wire length on LAYER TopMetal1 = 0 um.

The finish stage first stopped in its own timing report, because the SRAM
clock chains had backslashes in their names and the SPEF reader stopped at
them (STA-1670). ``flow/scripts/final_names.tcl`` now renames them ahead of
the final report, and ``clock_balance.tcl`` no longer makes them. The flow's
extracted timing after finish was +0.31 ns setup, TNS 0.

Clock report on the routed design
---------------------------------

``scripts/clock_report.sh`` on ``6_final.odb`` with the flow's extracted SPEF
passed in all six runs (late arrivals with derate, ns)::

    func slow     clk_mod  insertion 1.814 / 2.053 / 2.134  skew 0.320  PASS
    func slow     hclk     insertion 2.022 / 2.172 / 2.326  skew 0.304  PASS
    func slow     clk_mod  port to controller output 0.323, controller output to farthest register 1.811  PASS
    shift slow    scan_clk insertion 2.489 / 2.731 / 2.929  skew 0.440  PASS
    shift slow    scan_clk port to each controller 0.647 (budget 0.8)  PASS
    shift slow    scan_clk 32 chain-end registers, largest distance from the mean 0.087 (limit 0.8)  PASS
    capture slow  clk_mod  insertion max 2.416, hclk max 2.616  PASS
    fast corner   insertion at most 1.295, skew at most 0.145  PASS
    Clock report: 6 passed, 0 failed

The ``scan_clk`` leg that missed its budget on placement estimates (0.839 ns)
is 0.647 ns on the extracted trunk.

Sign-off
--------

``signoff run signoff/lugworm_dec.toml --record`` on ``6_final.odb`` and
``6_final.gds``, with the pending list of the placed design still in place.
Most checks passed outright. Many failed only because their pending row had
nothing left to hold (``nothing fails under the pending row ...: remove the
row``), and those rows are gone. Checks with a real miss::

    OPEN  slack        57 of 60 items passed
          fail hold/func/fast_1p32V_m40C: -0.018736 ns, u_capture/sel_q[62]$_DFF_PN0_/Q to
               u_dly/g_bank[1].u_ram/u_sram/A_DIN[30]; 3 of 17804 endpoints miss, by 0.02952 ns in all
          (shift and capture alike)
    OPEN  electrical   7 of 28 items passed
          slew: 13 pins over; worst u_use_count/_3396_/C 1.122 ns (at most 1)
          capacitance: 14 pins over; worst u_dly/g_bank[2].u_ram/u_sram/B_DOUT[9] 95.12 fF (at most 64)
          fanout: lw_hclk_occ_regs/X 9 (at most 8)
    FAIL  sdc          29 of 31 items passed
          input_delay/func: mod_frame, mod_sel[0] and 127 more: [-1.571, 1.029] ns against the mean
          clock arrival (min at most 0.4, max at least 3); capture alike

Passed with a real result: lock, design, size, structure (7/7, 25 listed
unread inputs), bench (14/14), coverage, mutants (27 of 30, control 19 of
20, the survivors listed in the README), gatesim (every run on both
netlists), equiv and rtl (compared with ``scan_en`` and ``test_mode`` at 0),
crossings (13/13), placement, macros, grid, routing, antenna, parasitics,
corners, clocks, constrained (26/26), exceptions (3/3), lvs (the kit's
macros as black boxes), power and ir (136 mW, static drop 0.09% on VDD and
0.10% on VSS, fed at the TopMetal1 pins). Of drc, the main, back-end, well
and four of the kit's extra rule decks found nothing; the other two extra
decks, which run on one core each, were still running after more than two hours, so
this record has no whole-run verdict and no ``runs/signoff.csv``.

Fixes and what they gained
--------------------------

- ``sdc``: the pin-referenced input delay on ``mod_*`` read as 1.03 ns from
  the mean arrival, looser than the specification's 3.0 ns, and the check
  still read it so with only the minimum given from the pin. The
  pin-referenced hold constraint now stands in the flow's SDC alone, where
  hold repair uses it, and the sign-off modes keep the specification's
  budget from the mean arrival. A run of ``--only sdc,constrained,exceptions``
  on this database then gave sdc 31 of 31, constrained 26 of 26 and exceptions 3 of 3.
- ``electrical`` and ``slack``: the extracted design has more load and slew
  on long nets than global routing estimated, and up to 0.02 ns less hold.
  An ECO stage (``flow/scripts/eco.tcl``, ``make eco``) was written to repair
  the routed database, but its detailed route did not converge. The router
  could not read back the off-grid jogs that it leaves at SRAM and block
  pins (DRT-1010), and once those nets were routed again it reported 364,892
  violations after the first iteration and 364,106 after most of the
  second, so the run was stopped. The ECO is not part of ``make finish``.
  Instead the repairs after the tree and after global routing now keep
  margins (0.1 ns of hold, 20% of slew, 30% of capacitance), and the
  controllers' register buffers stay within the fanout of 8. These take
  effect from the clock stage on, and the next run (``route-2``) carries
  them.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2 (global route)
     - route-1 (routed, sign-off)
   * - Setup slack, worst mode and corner (ns)
     - +0.050 (flow)
     - met in every mode at both corners
   * - Hold slack, worst mode and corner (ns)
     - +0.053 (flow)
     - -0.019 (func, shift, capture at the fast corner, 3 endpoints)
   * - clk_mod insertion, func slow (ns)
     - 1.96 to 2.23 (placement estimate)
     - 1.81 to 2.13 (extracted)
   * - Wire length
     - 3.97 m (global route)
     - 2.88 m, nothing above Metal5
