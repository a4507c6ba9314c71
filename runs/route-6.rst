Route-6: handshake reset mend and gate groups at their root
===========================================================

Route-6 is release 2.0's layout rebuilt with two repairs. The settings and
status crossings now hold both toggles of each handshake at 0 while either
side is in reset (``rtl/stat_sync.v``, ``rtl/cfg_sync.v``), so a snapshot
or set in flight at a reset is never taken after it. The flow draws each
clock gate's register group to its root after global placement
(``flow/scripts/gate_groups.tcl``), and ``clock_trunk.tcl`` again stops
when a group spans more than two eighths of the band (1,021 um). Every
stage ran from synthesis in the main work area on 8 threads, on route-4's
outline, pins and macro places.

Placement
---------

The first placement ran ``gate_groups.tcl`` before it followed a macro's
data through buffers. Timing-driven global placement had put a buffer on
each SRAM output, so no group was taken as a macro's, and the delay line's
read data registers stayed near the centre of the strip::

    Gate groups: u_dly/g_bank\[0\].u_vec_gate/u_cell, 32 registers, span 584 um,
        window 822 to 1802 um (median 1312.1 um), 0 moved, span 584 um

Every group was then within two eighths, but bank 0's ``read_q`` stood
600 um east of its macro, against the specification (each macro's read
data is registered at its pins). With the trace through buffers and a 60 um
strip along the pin edge, the second placement gave::

    Gate groups: u_dly/g_bank\[0\].u_vec_gate/u_cell, 32 registers, span 584 um,
        window 5 to 708 um (macro u_dly/g_bank\[0\].u_ram/u_sram), 32 moved, span 0 um
    Gate groups: u_stat_sync/u_held_gate/u_cell, 218 registers, span 910 um,
        window 1040 to 2020 um (median 1529.8 um), 18 moved, span 819 um
    Gate groups: 19 gates, 165 registers moved into their windows

After legalisation the four ``read_q`` groups lie at x = 655 to 727, 1,228
to 1,486, 2,600 to 2,678 and 3,342 to 3,419 um, beside their macros' pin
edges, and the widest group is the estimator's status copy (860 um). The
scan chains are 15 of 540 or 541 flops and one of 633.

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 3.0
     - 52,991 cells
   * - global placement, gate groups, scan stitching
     - 11.3
     - \-
   * - resizing, detailed placement, setup repair
     - 5.8
     - setup +0.17 ns (ideal clocks)
   * - clock tree, balance, reset tree, repair
     - 10.9
     - setup +0.05 ns, hold +0.08 ns
   * - global route, repair, antennas
     - 16.3
     - no overflow, 4.15 m, setup +0.01 ns
   * - detailed route, one antenna round
     - 42.1
     - 0 violations (9 antenna nets, then 0)
   * - finish
     - 6.0
     - setup +0.14 ns

The clock report on the routed base database
--------------------------------------------

``make clock-final`` and the other final-layout scripts ran on the base
variant's database before the ECO below. Every figure passed, and the
controller-to-register leg that route-5 missed now has 156 ps to spare:

.. list-table::
   :header-rows: 1

   * - Slow corner
     - route-5
     - route-6 (base)
   * - clk_mod insertion, capture (ns)
     - 2.21 to 2.65
     - 2.10 to 2.43
   * - clk_mod skew (ns)
     - 0.44
     - 0.33
   * - hclk insertion, capture (ns)
     - 2.44 to 2.54
     - 2.13 to 2.49
   * - scan_clk insertion, shift (ns)
     - 2.58 to 3.02
     - 2.46 to 2.82
   * - port to controller output, capture (ns)
     - 0.616
     - 0.586
   * - controller output to farthest register (ns, plan 2.0)
     - 2.036
     - 1.844

Sign-off of the base database, and the ECO
------------------------------------------

``signoff run --only logic,timing,layout,decks`` on the base database
passed every check but one, at 70.8 mW, setup +0.054 ns and hold
+0.039 ns::

    FAIL  electrical   25 of 28 items passed, 260 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst u_cic/_6443_/B 1.278 ns (at most 1)

An ``sg13g2_xnor2_1`` in the CIC drove two loads 200 um away. ``make
signoff`` now repairs the routed database by ``make eco`` (variant
``eco``) after the finish stage, and the views, sign-off and the
final-layout scripts read the ECO's database. The first ECO mended that net
in 33 minutes (93 new cells, one antenna round, one round for 48 nets left
without wire), but its own repair put an ``sg13g2_buf_1`` on a scan net of
720 um, from ``u_use_count/g_bank[0].bank_q[5]`` to bank 0's ``read_q[6]``,
because the repair times the nets that it creates without wires::

    FAIL  electrical   25 of 28 items passed, 215 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_dly/g_bank[0].read_q[6]$_DFF_PN0_/SCD 1.065 ns (at most 1)

``eco.tcl`` now makes a new ``buf_1`` or ``buf_2`` whose net spans more than
500 um an ``sg13g2_buf_4``, as it already gave a long delay cell a buffer.
