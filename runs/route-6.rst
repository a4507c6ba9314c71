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

With that rule the ECO (commit ``c02b1a9``, 34 minutes on 8 threads) made
four new buffers ``buf_4`` and ended clean::

    ECO:    1 min: repair done, 0 delay cells with loads over 500 um given a buffer, 4 new buffers over 500 um made buf_4
    ECO:   12 min: antenna round 1: 11 diodes on 9 nets, 6 other nets over them routed again
    ECO:   22 min: round 1: nets left without wire on 48 nets, routing them again
    ECO:   33 min: detailed route ends with no violations
    ECO:   34 min: after: slow: 0 slew, 0 capacitance, 2 fanout violators, setup +0.051 ns, hold +0.123 ns
    ECO:   34 min: after: fast: 0 slew, 0 capacitance, 2 fanout violators, setup +2.919 ns, hold +0.070 ns

The two fanout violators of the ECO's own report are trunk nets that carry
antenna diodes (``lw_cm_repeater_2`` and ``_6``). Sign-off counts a diode as
capacitance and not as fanout, and passes them. The ECO's repair times both
corners in one session, so it added hold buffers for misses (-0.070 ns at
the fast corner) that sign-off, one corner at a time, did not show on the
base database (+0.039 ns).

A first ``make signoff`` after ``make eco`` ran the ECO again, because the
stage stamps refresh the dates of kept databases and the ECO's rule went by
date. Its results were deleted before it was stopped. The ECO is now redone
only when a checksum of its inputs changes (commit ``c02b1a9``), and ``make
signoff`` then kept it.

The whole run
-------------

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10`` at commit ``5d06c89``, in
the main work area with every flow stage and the ECO kept, ran the whole
``signoff run --record`` with the views and the project's scripts beside it
(28 minutes) and ended::

    PASS  electrical   28 of 28 items passed, 387 s
    PASS  slack        63 of 63 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 1103 s
          note: survivor 15 (all): rtl/cfg_sync.v:105: u_cfg_sync.ack stuck at 0 in 'request_m != ack', in the logic of u_cfg_sync.take
          note: survivor 22 (all): rtl/coef_bcast.v:47: u_bcast.g_tree[7].bus is never reset
    PASS  drc          3 of 3 items passed, 1535 s
    SIGNOFF PASS lugworm_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every step passed

``runs/signoff.csv`` comes from this run. Worst slack (ns) by mode and
corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - func
     - +0.051
     - +0.311
     - +2.780
     - +0.096
   * - shift
     - +6.135
     - +0.311
     - +6.809
     - +0.096
   * - capture
     - +0.051
     - +0.311
     - +2.770
     - +0.096

The worst setup path is bank 3's read data, from ``B_DOUT[10]`` to
``read_q[10]`` at the macro's pins. Power is 70.85 mW (clock network 17.9,
flops 25.8, macros 16.3, other logic 10.9), IR drop 0.091%, 3.06 m of wire,
cell area 1,094,550 um2 (62.0% of the core with the macros), mutants 28 of
30 (control 20 of 20), coverage 99.76% of lines and 99.23% of branches.
The clock report on the ECO's database gave 1.841 ns from the controller to
the farthest register (plan 2.0), clk_mod insertion 2.11 to 2.43 ns in
capture at the slow corner and skew 0.32 ns. Bus timing, the pulse test and
the scan shift on the final netlist, and the four-state run (15,594 checks)
and the pulse test on the RTL passed.

The new survivor, ``u_cfg_sync.ack`` stuck at 0 in ``take``, loads the
held settings in every clk_mod cycle in which the synchronised request is
1, so a set sent with the request falling arrives 3 clk_mod cycles sooner
than in the design and none arrives later (run record ``mutant-1``). The
Crossings bound is an upper bound, so no testbench can catch it, and the
README lists it with survivor 22. The bench runs that chose the new reset
cases are in run record ``reset-1``, and the cycles behind the interface
figures in ``cycles-1``. Not run on this layout: the kit's extra DRC decks, a
release run, and a clean-clone rebuild.
