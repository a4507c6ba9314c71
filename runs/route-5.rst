Route-5: release 2.0 with clock gating
======================================

Route-5 is the first layout of release 2.0: release 1.2's function with 19
clock gates and the delay line's read window (specification, Clock gating).
It is built by the committed flow from synthesis on route-4's outline, pins,
pin order and macro places, so every stage ran again.

How it was built
----------------

``make synth``, ``place``, ``cts`` and ``route`` ran on 8 threads in the
main work area. Two flow changes came with it: global placement leaves out
the routability mode, and the clock scripts handle the gates. Three
attempts stopped before routing, each on a fault that the next commit
fixed:

.. list-table::
   :header-rows: 1

   * - Stage reached
     - What stopped it
     - Fix
   * - placement (first synthesis)
     - the design review found the delay line's read data register spread
       over both ends of the strip under one gate
     - one gate for each macro's register
   * - clock tree (second synthesis)
     - ``FLW-0925``: the use counter's input register under one gate, its
       flops spread over 2.7 mm on route-4's placement; ``check_floorplan``
       failed three chain ends on ``u_stat_sync/held`` and the chain balance
       (533 to 548 flops)
     - four gates for the use counter, chain ends and cuts in
       ``scan_stitch.tcl``
   * - clock tree (third placement)
     - ``FLW-0925`` on ``u_stat_sync/u_held_gate`` (1,050 um), then
       ``CTS-0056`` on escaped net names in ``-clk_nets``
     - groups up to three eighths wide, plain names ``lw_gclk_*``

The fourth attempt built the tree, and its clock report at the clock tree
stage found 2.86 ns of capture insertion at the slow corner. The balance
had padded the delay line's east macro twice over: its pin was padded in
the same round as its tap. After the fix (an SRAM pin waits a round when
its tap takes a pad) the tree stage gave 2.60 ns and 0.34 ns of skew, and
the flow went on. Stage times on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
   * - synthesis
     - 3.2
   * - floorplan
     - 2.1
   * - global placement, scan stitching (was 16.7 with the routability mode)
     - 13.7
   * - resizing, detailed placement, setup repair
     - 7.9
   * - clock tree, balance, reset tree, repair
     - 9.3
   * - global route, repair, antennas
     - 15.1
   * - detailed route (0 violations after 5 iterations), one antenna round
     - 30.1 and 9.5

At placement (ideal clocks) the worst slack was -0.003 ns, ``rst_mod_n``
recovery, which the reset tree stage rebuilds. After the tree and repair it
was +0.01 ns setup and +0.10 ns hold, and after global routing +0.01 ns
setup, no overflow and 3.99 m of wire (route-4: 4.01 m). Before routing,
``scripts/power_estimate`` gave 71.4 mW on the tree stage's database
(runs/power-1.rst).

The first whole run
-------------------

``make signoff FLOW_THREADS=8`` ran the finish stage, the views, the whole
``signoff run --record`` and the project's scripts. The run ended::

    FAIL  electrical   19 of 28 items passed, 412 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst lw_cm_repeater_2/X 9 (at most 8)
    PASS  slack        63 of 63 items passed, 420 s
    PASS  power        4 of 4 items passed, 816 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL lugworm_dec (not signed off): 28 passed; failed: electrical

Every other check passed, with power at 70.9 mW, setup +0.053 ns and hold
+0.044 ns. Cause: seven gates sit at tap 2, and with the next repeater and
the tap buffer they put nine loads on the trunk net. Fix: the gates of a tap
share a ``sg13g2_buf_16`` of their own where the trunk net would pass eight
loads (commit ``6654d60``). The clock report also stopped in shift mode on an
antenna diode that the router had put on a ``scan_in`` net, which it now
skips. Every other script passed on this layout: bus timing, the pulse test
and the scan shift on the final netlist, the four-state run and the pulse
test on the RTL.

The second build
----------------

With commit ``6654d60`` the tree stage and everything after it ran again on
the same placement, in a clone whose ``build/`` held a copy of the work
area (tree 8.6 min, global route 12.8, detailed route 34.8 with one antenna
round of 5 diodes). The seven gates of tap 2 now hang on
``lw_cm_gate_feed_driver_2``. A first ``make signoff`` of that clone was
stopped: its lock check was not applicable, because the clone did not lie
beside the locked files, and its finish stage, run under a deeper path than
the work area had been built in, had streamed a GDS with dummy cells (the
copied ``klayout.lyt`` gives its LEF paths relative to the DEF's folder),
which sign-off's LVS check failed (345,422 cells not found in place). The
finish stage was then redone with a fresh ``klayout.lyt``.

``make signoff FLOW_THREADS=8`` in a clean clone of commit ``49455f6``,
with ``build/`` pointing at that work area, kept every stage but the finish
and ended::

    PASS  electrical   28 of 28 items passed, 296 s
    PASS  slack        63 of 63 items passed, 306 s
    PASS  power        4 of 4 items passed, 570 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  lvs          11 of 11 items passed, 1256 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lugworm_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed or open:  clock-final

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
     - +0.153
     - +0.245
     - +2.534
     - +0.059
   * - shift
     - +6.139
     - +0.187
     - +6.824
     - +0.031
   * - capture
     - +0.153
     - +0.218
     - +2.523
     - +0.048

Power is 70.9 mW (clock network 18.3, flops 25.8, macros 16.3, other logic
10.5), IR drop 0.085%, 2.91 m of wire, 63,294 placed cells. Bus timing, the
pulse test and the scan shift on the final netlist, and the four-state run
and the pulse test on the RTL passed. The clock report passed every figure
but one:

.. list-table::
   :header-rows: 1

   * - Slow corner
     - route-4
     - route-5
   * - clk_mod insertion, capture (ns)
     - 2.10 to 2.44
     - 2.21 to 2.65
   * - clk_mod skew (ns)
     - 0.34
     - 0.44
   * - hclk insertion, capture (ns)
     - 2.15 to 2.37
     - 2.44 to 2.54
   * - scan_clk insertion (ns)
     - 2.48 to 2.83
     - 2.58 to 3.02
   * - port to controller output, capture (ns)
     - 0.608
     - 0.616
   * - controller output to farthest register (ns, plan 2.0)
     - below 2.0
     - 2.036

The miss is the plan's own split of the 2.7 ns, and the latest register is
``u_dly/g_bank[2].read_q[26]``: the read data registers of that macro spread
over 1,140 um under their gate, so their leaf tree runs further than a
tap's. It stands in ``tb/pending`` as ``clock-leg``. A fix would keep those
registers at their macro's pins (a region or a placement step before the
tree) so that the group stays within an eighth. It was not tried.

Not run on this layout: the kit's extra DRC decks, and any ECO.
