Route-3: closure by class
=========================

This run built the design again from a clean clone of commit ``2a64e08``
with ``make finish FLOW_THREADS=8`` (16:24 to 18:49 UTC). Before the clock
tree stage started, the clone took commit ``e699783`` (``tree.sdc`` and its
line in ``clock_balance.tcl``), so the tree stage onwards ran with those
scripts, and every stage's inputs equal those of the later commits. The clone
then took the later commits, ``make flow-adopt`` stamped the databases, and
``make signoff`` kept every stage (the stamps matched), wrote the views and
ran the project's scripts. The whole ``signoff run --record`` of this record
ran from a second clone at commit ``1a2a60a`` (only the pending list differs)
on the same databases. Stage times on 8 threads, with other runs beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
   * - synthesis and floorplan
     - 9
   * - global placement, scan stitching
     - 36
   * - resizing, detailed placement, read-data buffers, repair
     - 11
   * - clock tree, balance, repair
     - 15
   * - global route, repair, antennas
     - 21
   * - detailed route (0 violations after 6 iterations)
     - 43
   * - finish and GDS
     - 10

The outline is now fixed in the flow settings (``DIE_AREA`` 0 0 4092.00
687.96, ``CORE_AREA`` 4.80 3.78 4087.20 684.18), and the floorplan check
holds the placed database to it. Placed utilization by the specification's
measure (standard cells and macros over the core) is 58.9% after detailed
placement (1,635,789 um2 of 2,777,665 um2) and 62.5% at the end.

SRAM read data (capacitance)
----------------------------

On route-2, sign-off found nine SRAM output pins over their 64 fF limit,
worst ``u_dly/g_bank[2].u_ram/u_sram/B_DOUT[0]`` at 88.18 fF. Each of the
nine nets had one sink, 209 to 308 um from the pin, and ran 147 to 307 um
on Metal5::

    g_bank[2] B_DOUT[0]  88.2 fF  sink u_dly/vec_out[64]/D   308 um  Metal5 307 um
    g_bank[3] B_DOUT[1]  77.4 fF  sink wire22650/A          292 um  Metal5 279 um
    u_ram0   B_DOUT[18] 69.1 fF  sink fetch_data[18]/D     237 um  Metal5 218 um

The registers that take the read data are placed among their loads, well
inside the band. ``flow/scripts/read_data_buffers.tcl`` now puts one
``sg13g2_buf_4`` next to each SRAM output pin that drives logic (found by
query, 236 pins), just outside the macro's halo, after detailed placement,
and keeps it and its short net from repair. The long run starts at the
buffer.

Slew after extraction
---------------------

On route-2, 23 pins missed the 1 ns slew limit after extraction (worst
``u_use_count/_2495_/A``, 1.198 ns). They sat on six nets, each driven by
the Q pin of an ``sg13g2_sdfrbpq_1`` in ``u_use_count`` and loaded by a gate
and by the scan data pin of a flop far away. The global-route estimate gave
``u_use_count/vec_q[127]`` 70 fF of wire and 0.508 ns of slew, the extracted
slow corner 190 fF and 1.198 ns. Over all 63,611 nets the global-route
estimate was 23% above extraction in total, but the nets whose extracted
wire was two to three times the estimate all ran on Metal5. On 583 nets
routed at least 90% on one layer, extraction gave Metal5 0.167 fF/um at the
median and 0.236 at the 90th percentile, against the platform's 0.086, while
Metal2 to Metal4 came out below the platform's figures. The flow's estimates
now use Metal5 at 0.24 fF/um (``flow/scripts/layer_rc.tcl``, through
``LAYER_PARASITICS_FILE``). The repair after global routing then found 79
slew violations instead of 9 and added 56 buffers.

Hold at the fast corner
-----------------------

Route-2's 0.1 ns hold margin after the tree held the route-1 endpoints
(``u_capture/sel_q`` into the delay-line SRAM data inputs). On route-3 one
endpoint of the same kind misses: ``u_capture/sel_q[40]`` into ``A_DIN[8]``
of ``u_dly/g_bank[1]``, -0.069 ns at the slow corner and -0.063 ns at the fast
corner. The flow's repair after global routing saw it above the 0.1 ns margin,
so the estimate of this SRAM's clock pin arrival or hold time is off by more
than 0.16 ns. It stays open.

Modulator bus and rst_mod_n from the clk_mod pin
------------------------------------------------

``scripts/bus_timing`` times ``mod_sel``, ``mod_frame`` and ``rst_mod_n``
from the clk_mod edge at the block's pin, with the routed tree's insertion
and the views' extracted parasitics. On route-2 the bus passed and
``rst_mod_n`` removal missed by up to 1.456 ns (capture, slow), on 7,604 of
7,874 reset endpoints, because the flow's pin-referenced minimum delay
covered only the bus. ``flow/sdc/tree.sdc`` adds it for ``rst_mod_n`` once
the tree is built. Hold repair after the tree then fixed 8,326 hold and
removal violations with 779 cells, three ``sg13g2_dlygate4sd3_1`` of them at
the root of the reset tree (about 1.9 ns at the slow corner). On route-3 the
pin-referenced check passes in func and capture at both corners.

That root delay reaches every reset endpoint, and the reset tree's arrivals
span 0.45 to 2.11 ns (route-2). Sign-off counts recovery from the mean clock
arrival, 2.1 ns later than the pin, so both checks together leave a window
of about 1.75 ns at the slow corner for that span. Recovery now misses by
0.360 ns (func) and 0.390 ns (capture) at the slow corner, 13 stages and
4.1 ns from the port. Timing ``rst_mod_n`` from the pin in sign-off as well
(``against = "pin"``) was refused by the lock check, since a file that is not
locked may not move a budget's reference. A balanced reset tree, or a root
delay sized to the removal slack alone (about 1.4 ns), would meet both;
neither was built in this run.

ECO stage
---------

``make eco`` (``runs/eco-1.rst``) no longer stops on DRT-1010 or reroutes the
whole design. On route-2 it left 38 Metal2 shorts at new and resized cells,
under untouched nets' wires. With new cells kept from under other nets'
Metal2, its run on route-3's database repaired the hold path (83 hold
buffers) and routed to 0 violations, but the antenna repair after it left 2
markers at a new diode, and the run was stopped at 79 minutes. It is not part
of ``make signoff``, and route-3 has no ECO.

DRC
---

The whole run leaves out the kit's extra decks (``runs/drc-1.rst``).

The run
-------

The whole run (``signoff run signoff/lugworm_dec.toml --record -j 8``, about 40
minutes) ended::

    PASS  electrical   28 of 28 items passed
    OPEN  slack        52 of 60 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF OPEN lugworm_dec (not signed off): 28 passed; open: slack;
      not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, equiv, rtl, bench,
gatesim (18 of 18), coverage, mutants, crossings, placement, macros, grid,
routing, antenna, parasitics, corners, clocks, sdc, constrained, exceptions,
power (118.8 mW), ir (0.079% VDD, 0.096% VSS) and goals. A first whole run
on the same databases from the older pending list failed only through its
stale rows (electrical, drc, record), with the same figures.

Worst slack (ns) by capturing clock, from the sign-off timing reports.
Recovery and removal are those of the resets (``rst_mod_n`` on clk_mod,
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
     - 0.161
     - 1.349
     - \-
     - -0.360
     - -0.069
     - 0.245
     - \-
     - 0.904
   * - func, fast
     - 2.802
     - 3.348
     - \-
     - 2.304
     - -0.063
     - 0.040
     - \-
     - 0.366
   * - capture, slow
     - 0.161
     - 1.325
     - \-
     - -0.390
     - -0.069
     - 0.245
     - \-
     - 0.874
   * - capture, fast
     - 2.790
     - 3.339
     - \-
     - 2.293
     - -0.063
     - 0.040
     - \-
     - 0.353
   * - shift, slow
     - 6.025
     - 8.427
     - 26.823
     - \-
     - 0.430
     - 0.409
     - -0.069
     - \-
   * - shift, fast
     - 6.806
     - 9.204
     - 27.949
     - \-
     - 0.142
     - 0.134
     - -0.063
     - \-

The three worst setup paths of each clock at the slow corner, as
``scripts/path_summary.py`` reads them from the reports (func for clk_mod and
hclk, shift for scan_clk):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ns)
     - Path
     - Limited by
   * - clk_mod
     - 0.161
     - ``u_dly/g_bank[3]`` read data to ``u_dly/vec_out[111]``
     - the SRAM access (5.56 ns of 6.65 ns), then a 277 fF run from the
       read buffer
   * - clk_mod
     - 0.180
     - ``u_dly/g_bank[2]`` read data to ``u_dly/vec_out[94]``
     - the SRAM access (5.56 ns of 6.55 ns)
   * - clk_mod
     - 0.185
     - ``u_dly/g_bank[2]`` read data to ``u_dly/vec_out[93]``
     - the SRAM access (5.56 ns of 6.49 ns)
   * - hclk
     - 1.349
     - ``ahb_haddr[3]`` to ``u_regs/read_wait``
     - logic depth, 11 stages and 2.81 ns after the 5 ns port budget
   * - hclk
     - 1.453
     - ``ahb_hsel`` to ``u_regs/hreadyout``
     - logic depth, 7 stages
   * - hclk
     - 1.627
     - ``ahb_hwdata[0]`` to ``u_regs/window[0]``
     - logic depth, 9 stages
   * - scan_clk
     - 26.823
     - ``g_tree[6]`` flop to ``scan_out[14]``
     - a wire across the band to the west pins (190 fF) and the port budget
   * - scan_clk
     - 26.876
     - ``g_tree[6]`` flop to ``scan_out[13]``
     - the same, 207 fF
   * - scan_clk
     - 26.994
     - ``scan_in[14]`` to a ``g_tree[7]`` flop
     - the same from the west pins, 231 fF

The project's scripts on the same layout (``make signoff``): the clock report
passes every figure in every mode at both corners but one, the clk_mod leg
from the port to the controller output in capture mode at the slow corner
(0.657 ns against 0.65 ns); the insertion stays within 2.7 ns (clk_mod 1.85
to 2.50 ns, hclk 1.87 to 2.37 ns, scan_clk 2.49 to 2.86 ns, skew at most
0.37 ns) and the chain ends lie within 0.115 ns of their mean.
``scripts/bus_timing``, the pulse test and the scan shift on the final
netlist, the four-state run and the pulse test on the RTL pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-1
     - route-2
     - route-3
   * - Slew pins over the limit, slow corner (worst)
     - 13 (1.122 ns)
     - 23 (1.198 ns)
     - 0 (worst SRAM address pin at 0.569 of 0.595 ns)
   * - Capacitance pins over the limit (worst)
     - 14 (95.1 fF)
     - 9 (88.2 fF)
     - 0 (worst SRAM output at 8.1 fF)
   * - Fanout over 8
     - 1
     - 0
     - 0
   * - Worst hold (ns)
     - -0.019 (fast)
     - +0.014 (fast)
     - -0.069 (slow), -0.063 (fast)
   * - Worst recovery (ns)
     - met
     - +1.554
     - -0.390
   * - rst_mod_n removal from the clk_mod pin (ns)
     - not checked
     - -1.456
     - +0.427
   * - Router violations
     - 0
     - 0
     - 0
   * - Wire (m)
     - 2.88
     - 2.88
     - 2.88
