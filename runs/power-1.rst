Power recovery by clock gating
==============================

Release 2.0 gates six register groups and the delay line's macro reads
(the specification, section Clock gating) to bring the workload power from
119.0 mW to at most 95 mW. This part, the "before", precedes the RTL changes.

Before: release 1.2
-------------------

The figures are those of release 1.2's whole sign-off run, the sixth ECO
run (``signoff run signoff/lugworm_dec_eco.toml --record``, commit
``f72740b``, SIGNOFF PASS; runs/eco-2.rst), from a copy of its output
folder (OUT below). Sign-off simulated the final netlist without cell delays on the
locked bench's ``test=workload`` (85,931.7 ns) and counted each net's
toggles and high time; ``power/power.tcl`` set every pin's activity from
those counts (215,073 pins, all annotated) and wrote each leaf instance's
internal, switching and leakage power at the typical corner (1.20 V, 25 C,
typical SPEF) to ``power/instances.tsv``, glitches left out. The figures
are averages over the run: hclk at 100 MHz, clk_mod at 115.7 MHz (about
9,940 edges; the bench stops it through most of the edge-stepped case).

``python3 scripts/power_by_unit.py --min-percent 4 OUT``, with OUT a copy of
that run's output folder, printed the tables below (units by first
hierarchy level, the eight trees in one row, top-level cells by name prefix
and cell kind)::

    power_by_unit: reading OUT/power/instances.tsv
    power_by_unit: 341,498 instances, 119.021 mW
    power_by_unit: the sum equals power_mw of OUT/report.json
    power_by_unit: sign-off's groups: sequential_power_mw 46.948, clock_power_mw 31.896, macro_power_mw 28.330, combinational_power_mw 11.847
    power_by_unit: clock tree below the taps 30.873 mW over 8,751 flops, 3.53 uW a flop

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - mW
     - %
   * - top level: clock tree (clkbuf*, clkload*)
     - 2,841
     - 30.873
     - 25.9
   * - ``u_dly``
     - 1,498
     - 29.624
     - 24.9
   * - ``g_tree[*].u_tree`` (8 copies)
     - 23,813
     - 18.620
     - 15.6
   * - ``u_hb2``
     - 8,885
     - 12.071
     - 10.1
   * - ``u_estimator``
     - 3,720
     - 5.115
     - 4.3
   * - 21 other rows, each under 4%
     - 300,741
     - 22.718
     - 19.1
   * - total
     - 341,498
     - 119.021
     - 100.0

The clock tree below the taps and the delay line, whose four macros take
28.02 mW, are half the power. The small rows include ``u_hb1`` (4.27 mW),
``u_correlator``, ``u_stat_sync`` and ``u_use_count`` (2.3 mW each).

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - %
   * - flops (sg13g2_*df*)
     - 8,751
     - 46.948
     - 39.4
   * - clock network (clkbuf*, clkload*, lw_* trunks and chains)
     - 2,957
     - 31.881
     - 26.8
   * - macros (RM_*)
     - 7
     - 28.330
     - 23.8
   * - clock gates (sg13g2_*lgcp*)
     - 2
     - 0.003
     - 0.0
   * - other logic, buffers, ties, fill
     - 329,781
     - 11.859
     - 10.0
   * - total
     - 341,498
     - 119.021
     - 100.0

These match sign-off's groups to 0.015 mW: ``power/clocks.tcl`` counts the
two clock controllers' gates, multiplexers and OR gates as clock network.

Expected saving
---------------

A gated group keeps its flop power, and that of the clock tree below its
gate, only in the cycles in which the gate opens, so each saves (flops +
clock share) x (1 - enable fraction). Flop power is the script's (equal to
the plan's table). The clock share is an estimate: the clock tree below the
taps (``clkbuf*``, ``clkload*``, 30.873 mW) divided equally over the 8,751
flops, 3.53 uW a flop; the trunks keep running. ``vec_out``, ``vec_q`` and
the macro reads are enabled 2 in 128 cycles, and:

- Tree copies and estimator status copy: 17 cycles (16 coefficient loads
  and the commit) per window of 2^k correlation samples of 128 cycles, at
  most 17 in 2,048 (k = 4). The workload runs with calibration off, so
  these enables never rise there (0.25 mW more saving).
- Status snapshot: ``take`` sets ``ack`` on the fourth hclk edge after
  ``send`` (three-flop synchroniser in ``stat_sync``), 30 to 40 ns, and
  the next ``send`` loads on the fourth clk_mod edge after ``ack``. With the
  asynchronous 7.5 and 10 ns clocks of Clocks, resets and modes, a round
  trip is 60 ns in three phases of four, else 67.5 ns: ``held`` loads in 1
  of 8.25 clk_mod cycles, the hclk copy in 1 of 6.19 hclk cycles (the
  workload's activity: 1 in 8.05 and 1 in 7.0, clk_mod stops included).
- Macro reads: a ``B_CLK`` rise with ``B_MEN`` and ``B_REN`` high takes
  26.006 pJ in ``power/macro0.lib`` (write 33.450, both 37.728, 0 with all
  three low): 12.03 mW for four at 115.7 MHz (13.87 mW at 133.3 MHz). Read
  and write give 6.88 mW a macro against sign-off's 7.005 mW, the rest
  being pin energy.

.. list-table::
   :header-rows: 1

   * - Gated group (flops), enable high
     - Flops + clock share (mW)
     - Saving (mW)
   * - tree ``shadow``, ``active`` (3,072), 17 in 2,048
     - 15.393 + 10.838
     - 26.01
   * - ``u_dly/vec_out`` (128), 2 in 128
     - 0.982 + 0.452
     - 1.41
   * - ``u_use_count/vec_q`` (128), 2 in 128
     - 1.060 + 0.452
     - 1.49
   * - estimator ``shadow``, ``coef_flat``, ``windows`` (400), 17 in 2,048
     - 2.001 + 1.411
     - 3.38
   * - ``u_stat_sync/held`` (218), 1 in 8.25
     - 1.089 + 0.769
     - 1.63
   * - ``u_stat_sync`` ``ack`` and hclk copy (219), 1 in 6.19
     - 0.945 + 0.773
     - 1.44
   * - delay-line reads (4 macros), 2 in 128
     - 12.03
     - 11.84
   * - total
     - 21.469 + 14.694 + 12.03
     - 47.21

Release 2.0 is expected at 119.0 - 47.2 = 71.8 mW on the workload against
the target of at most 95 mW, and at 86.2 mW with no clock share at all.
Left out: the 13 gates (15 fJ a cycle on the clock pin of
``sg13g2_slgcp_1``, 0.02 mW in all), buffers that the leaf trees below them
may add, and the logic after ``vec_out``, ``vec_q`` and the read data.

The script exits non-zero on a bad input, here an empty file and a copy cut
after 1,000,000 bytes (a cut at a line end fails on ``report.json``'s sum)::

    power_by_unit: /tmp/power-1/empty.tsv is empty
    power_by_unit: /tmp/power-1/instances.tsv:9929: the last line has no line end, so the file is truncated: 'g_tree[3].u_tree/_3484_\tsg13g2_nand3_1\t0.0\t0.0\t9.20234999313152e-11\t9.2023499931'

At the clock tree stage
-----------------------

Before routing, ``scripts/power_estimate/run.sh`` took release 2.0's clock
tree database (``4_cts.odb`` of ``route-5``), had sign-off simulate the
workload on its netlist (the power check then stops at extraction, since
nothing is routed, and only its activity file is used), and estimated power
at the typical corner with wires from placement. It printed::

    Total                  5.56e-02   1.58e-02   1.54e-05   7.14e-02 100.0%
    power_by_unit: 63,181 instances, 71.369 mW

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2, sign-off (mW)
     - Release 2.0, clock tree stage (mW)
   * - flops
     - 46.948
     - 25.869
   * - clock network
     - 31.881
     - 18.116
   * - macros
     - 28.330
     - 16.279
   * - clock gates
     - 0.003
     - 0.040
   * - other logic, buffers, ties, fill
     - 11.859
     - 11.065
   * - total
     - 119.021
     - 71.369

The gated groups' flops fell from 21.47 to 0.36 mW, and each delay-line
macro from 7.00 to 3.99 mW, its writes. The estimate agrees with the
expected 71.8 mW. Wires from placement are shorter than routed ones, so
the sign-off figure below is the one that counts.

After
-----

Release 2.0's whole sign-off run on ``route-5`` (second build, ``make
signoff`` in a clean clone of ``49455f6``) gave 70.9 mW on the workload at
the typical corner, 40% below release 1.2 and within the goal of 95 mW:

.. list-table::
   :header-rows: 1

   * - Sign-off group
     - Release 1.2 (mW)
     - Release 2.0 (mW)
   * - clock network
     - 31.896
     - 18.257
   * - sequential
     - 46.948
     - 25.813
   * - macros
     - 28.330
     - 16.281
   * - combinational
     - 11.847
     - 10.548
   * - total
     - 119.021
     - 70.900

By unit (``scripts/power_by_unit.py --min-percent 4`` on that run's output
folder, whose sum equals its ``power_mw``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Release 2.0 (mW)
   * - top level: clock tree (clkbuf*, clkload*)
     - 30.873
     - 16.783
   * - ``u_dly``
     - 29.624
     - 16.636
   * - ``g_tree[*].u_tree`` (8 copies)
     - 18.620
     - 3.231
   * - ``u_hb2``
     - 12.071
     - 12.095
   * - ``u_estimator``
     - 5.115
     - 3.122
   * - ``u_hb1``
     - 4.27
     - 4.265

The sign-off figure is 0.5 mW below the clock tree stage's estimate and
0.9 mW below the expected 71.8 mW. The halfbands, which run on every cycle,
were left ungated and are now a sixth of the power.
