Route-4: balanced rst_mod_n tree and SRAM hold margin
=====================================================

Route-3 missed sign-off only on slack: recovery of ``rst_mod_n`` (-0.360 ns
func, -0.390 ns capture, slow corner) and hold into one SRAM data input
(-0.069 ns slow, -0.063 ns fast). This run changed the clock tree stage and
everything after it, and nothing before it.

How it was built
----------------

A clone of commit ``876f603`` took the route-3 work area (same placement:
synthesis, floorplan and placement inputs unchanged, so their stamps
matched), then the changes of commit ``97de6c1``. ``make finish
FLOW_THREADS=8`` redid the tree stage, global and detailed routing and the
finish steps, because their inputs (``clock_balance.tcl``, ``tree.sdc``, the
new ``reset_tree.tcl``) had changed (21:45 to 23:06 UTC, an ECO run on 4
threads beside it):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
   * - clock tree, balance, reset tree, repair
     - 10.5
   * - global route, repair, antennas (20 diodes)
     - 13.7
   * - detailed route (0 violations after 7 iterations and one antenna round)
     - 41.8
   * - finish and GDS
     - 9.8

A clean clone of commit ``3347884`` with ``build/`` pointing at that work
area then ran ``make signoff``: every stage was kept by its stamp, and it
wrote the views, ran the whole sign-off run and the project's scripts
(below).

Recovery of rst_mod_n: a balanced reset tree
--------------------------------------------

Cause (route-3): the ``rst_mod_n`` tree that placement builds by repair is
unbalanced. Its 7,880 reset pins arrived 0.45 to 2.1 ns after the port
buffer, through 4 to 14 stages. Removal, timed from the ``clk_mod`` pin in
the flow (``tree.sdc``), needs every branch later than the latest register
clock less 0.4 ns, so hold repair put about 1.9 ns of delay cells at the
root; recovery, timed from the mean clock arrival, then failed on the late
branches, 4.1 ns from the port.

Fix: ``flow/scripts/reset_tree.tcl``, called by ``clock_balance.tcl`` after
the taps are padded, takes the placement's tree apart (1,359 buffers) and
builds one of five levels by recursive bisection of the sinks along the
longer side of each group's box (2, 3, 6, 6, 6; 1,556 buffers, each at the
centre of its sinks). Every sink is then five stages from the port buffer.

.. list-table::
   :header-rows: 1

   * - ``rst_mod_n`` arrival after the port, slow corner
     - route-3
     - route-4
   * - estimate after the tree, before repair
     - not measured
     - 1.74 to 2.02 ns (0.29 ns spread)
   * - estimate after hold repair
     - not measured
     - 2.43 to 2.72 ns (0.69 ns later)
   * - extracted (sign-off SPEF of the views), without derate
     - 2.59 to 4.19 ns
     - 2.61 to 2.82 ns (0.21 ns spread)
   * - delay cells at the root
     - 3 ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_2``
     - 2 ``sg13g2_dlygate4sd3_1`` (1.26 ns extracted)

Before the flow ran, a session of its own took route-3's ``4_1_balanced.odb``
(after the tree, before hold repair), rebuilt the ``rst_mod_n`` tree with the
script and timed it with placement estimates at the slow corner: the sinks
arrived 1.75 to 2.04 ns after the port (0.29 ns spread), and removal from
the pin missed by 0.325 ns, which repair adds at the root. That probe
decided the fix. A second probe on the same database, at the fast corner,
showed the tree.sdc line moving the failing SRAM input from +0.099 to
-0.051 ns in the flow's view, so that repair takes it.

The estimate lines are the flow's (``FLW-0967`` in the tree stage's log);
the extracted lines were read in a session of their own from the routed
database with the slow SPEF of ``make views`` (late rising arrival at the
reset pins of the balanced tree's sinks).

Hold into the SRAMs: a flow margin from the measured error
-----------------------------------------------------------

Cause (route-3): the estimate after the tree gave ``u_capture/sel_q[40]`` into
``A_DIN[8]`` of ``u_dly/g_bank[1]`` +0.099 ns of hold slack at the fast corner
(read again from route-3's ``4_1_balanced.odb``), sign-off -0.063 ns: an
estimate error of 0.16 ns at the macro's pins, against the flow's 0.1 ns
margin. Most of it is the data buffer: 0.232 ns in the estimate, 0.128 ns
extracted.

Fix: ``flow/sdc/tree.sdc`` gives the 26 SRAM clock pins 0.2 ns of hold
uncertainty in place of 0.05 ns for the flow's repair, which with the 0.1 ns
margin covers the measured error. Sign-off keeps 0.05 ns. Hold repair after
the tree inserted 940 cells (route-3: 779).

Result: the SRAM data inputs' worst hold is +0.319 ns (slow) and +0.090 ns
(fast), ``u_capture/sel_q[4]`` into ``A_DIN[4]`` of ``u_dly/g_bank[0]``.

The whole run
-------------

The whole ``signoff run signoff/lugworm_dec.toml --record -j 10``, started by
``make signoff`` in the clean clone of ``3347884`` (23:37 to 00:12 UTC), ended::

    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS lugworm_dec: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

Every check passed: lock, design, size (51,948 cells), structure, bench
(14 of 14), equiv, crossings (13 of 13), coverage (lines 99.75%, branches
99.21%), mutants (27 of 30, control 20 of 20), gatesim (18 of 18), rtl,
placement, macros, grid, antenna, routing, parasitics, corners, electrical,
slack, clocks (21 of 21), sdc (31 of 31), constrained (26 of 26), exceptions
(3 of 3), power (118.9 mW, workload at the typical corner), ir (0.087% VDD,
0.093% VSS), lvs (341,870 instances, 65,412 nets), drc (590 rules of the
kit's main, back-end and well decks) and goals. ``runs/signoff.csv`` comes
from this run. Two earlier whole runs on the same databases were stopped:
the first (clone of ``97de6c1``) after its slack check, which passed every
item and failed only through the stale pending row for slack, removed in
``3347884``; the second after 9 minutes, because its clone had no locked
limits beside it to compare (lock not applicable).

Worst slack (ns) by capturing clock, from the sign-off timing reports
(setup by path group, as ``scripts/path_summary.py`` reads ``setup.rpt``;
hold by the endpoint's clock, SRAM inputs counted with their domain).
Recovery and removal are the worst of both resets (``rst_mod_n`` on clk_mod,
``hresetn`` on hclk):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup clk_mod
     - Setup hclk
     - Setup scan_clk
     - Recovery
     - Hold clk_mod
     - Hold hclk
     - Hold scan_clk
     - Removal
   * - func, slow
     - 0.121
     - 1.403
     - \-
     - 0.856
     - 0.265
     - 0.390
     - \-
     - 0.905
   * - func, fast
     - 2.819
     - 3.337
     - \-
     - 2.810
     - 0.083
     - 0.123
     - \-
     - 0.367
   * - capture, slow
     - 0.121
     - 1.380
     - \-
     - 0.828
     - 0.265
     - 0.390
     - \-
     - 0.874
   * - capture, fast
     - 2.808
     - 3.328
     - \-
     - 2.799
     - 0.083
     - 0.123
     - \-
     - 0.355
   * - shift, slow
     - 6.050
     - 8.437
     - 26.814
     - 12.680
     - 0.445
     - 0.413
     - 0.266
     - \-
   * - shift, fast
     - 6.815
     - 9.207
     - 27.950
     - 14.023
     - 0.146
     - 0.135
     - 0.078
     - \-

``rst_mod_n`` alone: recovery +0.856 ns (func) and +0.828 ns (capture) at
the slow corner, removal from the mean arrival +2.636 ns (func, slow) and
+1.340 ns (capture, fast).

The three worst setup paths of each clock at the slow corner
(``scripts/path_summary.py``; func for clk_mod and hclk, shift for
scan_clk):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ns)
     - Path
     - Limited by
   * - clk_mod
     - 0.120
     - ``u_dly/g_bank[3]`` read data to ``u_dly/vec_out[111]``
     - the SRAM access (5.56 ns of 6.69 ns), then a 277 fF run from the
       read buffer
   * - clk_mod
     - 0.145
     - ``u_dly/g_bank[2]`` read data to ``u_dly/vec_out[95]``
     - the SRAM access (5.56 ns of 6.55 ns)
   * - clk_mod
     - 0.204
     - ``u_dly/g_bank[3]`` read data to ``u_dly/vec_out[121]``
     - the SRAM access (5.56 ns of 6.64 ns)
   * - hclk
     - 1.403
     - ``ahb_haddr[3]`` to ``u_regs/read_wait``
     - logic depth, 11 stages and 2.76 ns after the 5 ns port budget
   * - hclk
     - 1.418
     - ``ahb_hsel`` to ``u_regs/hreadyout``
     - logic depth, 7 stages
   * - hclk
     - 1.653
     - ``ahb_hwdata[0]`` to ``u_regs/window[0]``
     - logic depth, 9 stages
   * - scan_clk
     - 26.814
     - ``g_tree[6]`` flop to ``scan_out[14]``
     - a wire across the band to the west pins (228 fF) and the port budget
   * - scan_clk
     - 26.909
     - ``g_tree[6]`` flop to ``scan_out[13]``
     - the same, 217 fF
   * - scan_clk
     - 27.950 (fast corner)
     - ``scan_in[13]`` to a ``g_tree[7]`` flop
     - the same from the west pins, 196 fF

Placed utilization by the specification's measure (standard cells and
macros over the core) is 58.9% after detailed placement (the placement of
route-3, 1,635,789 of 2,777,665 um2) and 62.3% at the end (1,731,694 um2).
Wire: 2.91 m (Metal2 0.78, Metal3 1.26, Metal4 0.20, Metal5 0.66), nothing
above Metal5.

The project's scripts on the same layout
----------------------------------------

``make signoff`` ran them beside the whole run, and every one passed
("make signoff: every step passed"):

- ``scripts/clock_report.sh``: every figure passes in every mode at both
  corners. Slow corner: clk_mod 1.81 to 2.16 ns (func) and 2.10 to 2.44 ns
  (capture), skew 0.34 ns; hclk 1.87 to 2.09 ns (func) and 2.15 to 2.37 ns
  (capture), skew 0.22 ns; scan_clk 2.48 to 2.83 ns, skew 0.35 ns; the
  clk_mod leg from the port to the controller output 0.319 ns (func) and
  0.608 ns (capture) against 0.65 ns (route-3: 0.657 ns in capture); the 32
  chain-end registers within 0.105 ns of their mean.
- ``scripts/bus_timing``: passes in func and capture at both corners. Worst:
  bus setup +2.534 ns (func, slow), bus hold +0.075 ns (capture, slow),
  ``rst_mod_n`` recovery +2.868 ns (func, slow) and removal +0.428 ns
  (capture, fast), all from the ``clk_mod`` pin.
- The pulse test and the scan shift through all 16 chains on the final
  netlist, the four-state run and the pulse test on the RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-3
     - route-4
   * - Worst recovery, slow corner (ns)
     - -0.360 (func), -0.390 (capture)
     - +0.856 (func), +0.828 (capture)
   * - Worst hold (ns)
     - -0.069 (slow), -0.063 (fast), SRAM data input
     - +0.265 (slow), +0.078 (fast, shift); SRAM data inputs +0.319 and +0.090
   * - Worst setup, clk_mod, slow corner (ns)
     - +0.161
     - +0.121
   * - ``rst_mod_n`` removal from the clk_mod pin (ns)
     - +0.427
     - +0.428
   * - Bus hold from the clk_mod pin (ns)
     - +0.023
     - +0.075
   * - clk_mod port-to-controller leg, capture, slow (ns)
     - 0.657 (budget 0.65)
     - 0.608
   * - Slew, capacitance, fanout violations
     - 0
     - 0
   * - Power (mW)
     - 118.8
     - 118.9
   * - Wire (m)
     - 2.88
     - 2.91
   * - Verdict of the whole run
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS

Still open after this run: the kit's extra DRC decks (left out, with the
reason in the configuration and runs/drc-1.rst), and the ECO stage
(runs/eco-1.rst).
