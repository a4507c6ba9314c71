Repair margins from the clock tree on
=====================================

This run took the placement of ``route-1`` again through the clock tree,
routing and finish with the scripts of commit ``383b199``, as flow variant
``margin``, and judged it with
``signoff run -D variant=margin --only slack,electrical,clocks,sdc,routing,antenna``
(verdict FAIL only through the slack row of the pending list, which no
longer holds anything, and OPEN through electrical).
The changes against ``route-1``:

- Hold repair after the tree and after global routing keeps 0.1 ns instead
  of 0.05 ns.
- The repair after global routing keeps 20% of slew and 30% of capacitance.
- The hclk controller's nine registers take two buffers, so no clock buffer
  drives more than eight pins.

The clock stage ended at +0.02 ns setup and +0.10 ns hold (flow figures). The
repair after global routing fixed 9 slew and 22 capacitance estimates and left
-0.033 ns of hold on the global-route estimate. Detailed routing ended with no
violation after one antenna round (16 diodes), with 2.88 m of wire.

Result
------

::

    PASS  antenna      1 of 1 items passed
    PASS  clocks       21 of 21 items passed
    PASS  sdc          31 of 31 items passed
    PASS  routing      6 of 6 items passed
    FAIL  slack        60 of 61 items passed
          fail pending/*: nothing fails under the pending row lugworm_dec:slack: remove the row
    OPEN  electrical   16 of 28 items passed
          slew/func/slow_1p08V_125C: 23 pins over; worst u_use_count/_2495_/A 1.198 ns (at most 1)
          capacitance/func/slow_1p08V_125C: 9 pins over; worst u_dly/g_bank[2].u_ram/u_sram/B_DOUT[0] 88.18 fF (at most 64)

Setup, hold, recovery, removal and pulse width now pass in every mode at both
corners, and the fanout miss is gone. The slew and capacitance misses remain.
The global-route estimate keeps missing the extracted load of the SRAM
read-data nets and of some long scan and use-count nets by more than the
margins, so margins ahead of routing do not close them. A repair on the
routed database is needed, and the ECO stage does not converge yet
(``runs/route-1.rst``).

The same run passed clocks (21 of 21), sdc (31 of 31, with the SDC fix of
``route-1``) and routing (6 of 6). Route-2 has had no DRC, LVS or whole
sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-1
     - route-2
   * - Worst hold slack (ns)
     - -0.019 (3 endpoints, fast corner)
     - met
   * - Pins over the 1 ns slew limit, slow corner (worst)
     - 13 (1.122 ns)
     - 23 (1.198 ns)
   * - Pins over their capacitance limit, slow corner (worst)
     - 14 (95.1 fF)
     - 9 (88.2 fF)
   * - Pins over the fanout limit
     - 1
     - 0
