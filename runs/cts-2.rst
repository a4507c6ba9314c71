Project clock trunks on place-3
===============================

This run replaced the stock tree of ``cts-1`` with the project's own clock
structure (``flow/scripts/clock_trunk.tcl`` before the tree builder,
``flow/scripts/clock_balance.tcl`` after it) on the same placement, which
the flow rebuilt from commit ``f5929a7`` with the same result as ``place-3``
(+0.01 ns after placement repair). The clock stage took 9 minutes 15 seconds
on eight threads, and global routing with its repairs 12 minutes 49 seconds.

The script built a trunk of one root buffer, six repeaters and eight taps,
handed the tree builder only the nine tap nets, and padded the taps::

    [INFO FLW-0917] Clock structure: clk_mod trunk with 8 taps, registers per tap 793 1130 1022 1202 1158 954 1149 690, 11 SRAM clock pins held for the leaf nets
    [INFO FLW-0944] Clock balance round 0: clk_mod tap means 2.307 2.280 2.188 2.031 2.022 2.192 2.391 2.407 ns, hclk mean 1.921 ns
    [INFO FLW-0944] Clock balance round 4: clk_mod tap means 2.428 2.412 2.458 2.436 2.426 2.462 2.376 2.393 ns, hclk mean 2.451 ns
    [INFO FLW-0947] Clock balance: 1396 reset tree buffers resized to sg13g2_buf_8

Two faults showed in a first attempt and were fixed before this run
---------------------------------------------------------------------

With the SDC read again after the tree, setup repair stalled at -0.54 ns on
1,655 endpoints. ``report_checks`` on the balanced database gave two causes:

- ``rst_mod_n`` reached the hclk registers through the test-mode bypass of
  ``reset_sync`` and was timed by the 7.5 ns clk_mod-to-hclk bound after its
  3.0 ns input budget (-2.09 ns). In test mode both resets are static through
  capture, so ``flow/sdc/common.sdc`` now bounds the raw resets into the other
  domain by half the scan period, and the capture protocol says that a reset
  never changes while ``scan_en`` is low.
- ``rst_mod_n`` recovery missed by 0.46 ns. Placement had built its tree from
  ``sg13g2_buf_1``, ten levels deep across the strip (3.9 ns). The balance
  script now resizes every buffer of both reset trees to ``sg13g2_buf_8``,
  after which the worst recovery slack before repair was +0.012 ns.

A third fault came from the netlist: the tap buffers had the names of their
nets, which Verilog does not allow, so the first attempt's netlist did not
compile. The buffers are now named ``*_driver`` and ``*_buffer_*``.

Clock report
------------

``scripts/clock_report.sh`` on ``4_cts.odb`` (wires estimated from placement,
late arrivals with derate, ns)::

    func slow     clk_mod  8109 regs  insertion 1.958 / 2.173 / 2.232  skew 0.274  PASS
    func slow     hclk      629 regs  insertion 2.075 / 2.222 / 2.336  skew 0.262  PASS
    func slow     clk_mod  port to controller output 0.365, controller output to farthest register 1.867  PASS
    shift slow    scan_clk 8738 regs  insertion 2.783 / 2.997 / 3.087  skew 0.304  PASS
    shift slow    scan_clk port to each controller OR input 0.839 (budget 0.8)  MISS
    shift slow    scan_clk 32 chain-end registers, largest distance from the mean 0.055 (limit 0.8)  PASS
    capture slow  clk_mod  insertion max 2.512, hclk max 2.597  PASS
    func, shift, capture fast: insertion at most 1.504, skew at most 0.147  PASS
    Clock report: 5 passed, 1 failed

The one miss is the plan's budget for the ``scan_clk`` leg, 39 ps over with
four ``sg13g2_buf_16`` stages, while the whole ``scan_clk`` insertion is
0.41 ns inside its 3.5 ns limit. The estimate uses the platform's clock wire
(2.5 ohm/um), and the routed figure is in the routed run's record. With
every limit scaled by 0.05 the chain-end figure fails too, so the new check
can fail.

Repair and global route
-----------------------

Before repair, setup was -0.05 ns (HB2's ``tag_0`` to the fold sums) and hold
-1.76 ns, on the modulator bus, which the SDC also times from the
``clk_mod`` pin, and on the SRAM inputs (about -0.7 ns at the fast corner).
Repair inserted 695 hold buffers and left +0.02 ns setup and +0.04 ns hold.
Global routing then had no overflow, 3.97 m of wire, and after its own repair
+0.050 ns setup and +0.053 ns hold (flow figures, both corners); antenna
repair took 48 violations to none with jumpers and 13 diodes.

On the ``4_cts.odb`` netlist, ``signoff --only structure,crossings`` passed
(7/7 and 13/13, after the reset crossings were listed by destination and the
unread register-map inputs listed), as did ``--only equiv,rtl``. The pulse
test (``--q-delay 0.1``, probes on ``lw_cm_tap_0`` and ``lw_hc_tap``) passed
20 captures, and the scan shift passed all 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 (stock tree)
     - cts-2 (project trunk)
   * - clk_mod insertion, func slow (ns)
     - 3.32 to 5.28, skew 1.96
     - 1.96 to 2.23, skew 0.27
   * - hclk insertion, func slow (ns)
     - 1.67 to 2.41, skew 0.75
     - 2.08 to 2.34, skew 0.26
   * - scan_clk insertion, shift slow (ns)
     - 2.84 to 6.40
     - 2.78 to 3.09
   * - Setup / hold after repair (flow, ns)
     - not repaired
     - +0.050 / +0.053 at global route
   * - Global route overflow, wire length
     - 0, 4.07 m
     - 0, 3.97 m
