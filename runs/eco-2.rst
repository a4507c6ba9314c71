Release 1.2: the DROPS clear as a functional ECO
================================================

Release 1.2 clears DROPS on a STATUS write and reads ID 0x4C57_0002
(Interface, Clearing DROPS). Release 1.1 (``route-4``) is signed off and its
outline and pins are reserved, so the change was made as an ECO on its
routed database. The RTL and scripts of release 1.1 stay as they are and
``make signoff`` still rebuilds ``route-4``. The RTL and testbench changes
are ``eco/drops_clear.patch``, which ``make eco-source`` applies to a copy
under ``build/eco_drops``. ``make eco-drops`` synthesises the copy with the
base settings (flow variant ``drops``) and runs the ECO stage on the base
variant's ``6_final.odb``: ``flow/scripts/eco.tcl`` with
``flow/scripts/eco_patch.tcl`` inside it, then the flow's own finish and GDS
steps.

How the patch is made
---------------------

No tool computes a functional patch here. ``eco/drops_clear_registers.tcl``
names the registers whose next state the RTL patch changes: ``hreadyout``,
``hresp`` and ``error_wait`` of ``u_regs`` (a STATUS write is no longer an
ERROR), ``hrdata[1:0]`` (the ID) and ``u_fifo/drops[7:0]``. The patched
synthesis adds ten registers: ``u_regs/status_write`` and, in
``u_stat_sync``, ``clear_request``, ``clear_pending``, ``clear_ack`` and the
two three-flop synchronisers. It also keeps ``read_index[0]`` where the
original synthesis kept the equal ``write_index[0]``, which the file maps
back.

For each changed or new register the stage copies its fan-in cone from the
patched synthesis into the routed database, down to registers, macros and
ports that both designs share (an input port is taken after its port
buffer). Synthesis buffers are left out of the copy. The old cones are then
swept: every gate that no longer drives a load goes, with the repair buffers
on it. A structural comparison of the two syntheses could not find the
changed registers, because ABC maps untouched modules differently once one
module changes: 847 register inputs differed, against the 13 that the RTL
patch changes.

New registers are scan flops. Each gets its clock and reset from the
nearest leaf net, with room under the fanout limit of 8, of the registers
that share its clock and reset in the patched synthesis. The new registers
of each domain go onto the chain of the nearest scan flop of that domain
that is no synchroniser stage, as one group ahead of it, synchroniser
stages in order. The repair (slew, capacitance, fanout, setup, hold), the
legalisation of new cells with every other cell locked, the incremental
route, the antenna rounds and the fill are those of the timing ECO
(runs/eco-1.rst).

Runs of the stage
-----------------

Four runs of ``make eco-drops`` were made on ``route-4``'s database, all
with the same RTL patch.

1. The first stopped with a crash in the repair (signal 11 in
   ``rsz::VertexLevelLess``). The patch had created the copied gates with
   the masters of the synthesis database, which the timer of the routed
   database does not know. Each master is now looked up by name.
2. The second routed to 0 violations, but its own extraction gave setup
   -0.971 ns at the slow corner. The repair, with the hold margin of 0.1 ns
   that the route stage sets, had added 30 hold buffers, five of them in
   series on the decode of the AHB inputs into ``u_regs/status_write``. Six
   new synchroniser flops and their output nets also had no parasitics,
   because the reader looked their names up through a hierarchy level
   (``u_stat_sync/u_clear_ack_sync``) that the database does not have
   (``STA-1648`` and ``STA-1650``, 12 names).
3. The third repaired without margins (8 hold buffers for 4 endpoints), but
   the repair still put three delay cells on that setup path, and the
   route ended at setup -0.638 ns::

       u_regs/eco__0553_/Y (sg13g2_nor2b_1)         9.259
       hold23795/X (sg13g2_dlygate4sd3_1)   0.732   9.991
       hold23796/X (sg13g2_dlygate4sd3_1)   0.688  10.797
       hold23797/X (sg13g2_dlygate4sd3_1)   0.793  11.749
       u_regs/status_write$_DFF_PN0_/D             11.752   slack -0.638

   Before the repair, the four registers that take the decode missed hold
   by 0.02 to 0.14 ns at the fast corner, on their short paths from
   ``ahb_hwrite`` and ``ahb_haddr``.
4. The fourth put one delay cell in front of the D pin of each patched
   register that missed hold, where setup left at least 1.2 ns, before the
   repair. The repair then found no hold violation. New names keep the
   path up to the last level that the database has (for example
   ``u_stat_sync/u_clear_ack_sync_stage_0_$_DFF_PN0_``), and the reader
   found every name. It routed clean with setup +0.122 ns and hold
   +0.049 ns on the stage's own extraction, and its whole sign-off run
   (commit ``b42db93``, 36 minutes on 10 jobs) passed 29 checks, slack,
   frozen, equiv, gatesim, crossings, DRC and LVS among them, and failed
   one::

       FAIL  electrical   27 of 28 items passed
               fail port_buffers: 9 ports meet logic with no buffer or pad between:
               ahb_haddr[2], ahb_haddr[3], ahb_haddr[5], ahb_haddr[6], ahb_hsel and 4 more

   On ``route-4`` a hold delay cell stands between each of these AHB ports
   and its port buffer, so the port's net has one load that is no port
   buffer, and the stage took the port's own net for the new gates.
5. The fifth follows a port's net through delay cells and buffers with a
   single load to the port buffer's output (commit ``e77a320``). It routed
   clean in 48 minutes, and port_buffers passed, but its own extraction
   found 11 pins over the slew limit at the slow corner, and its whole
   sign-off run (below) failed on the same pins. The copied gates of the
   three reset copies' output multiplexers (``test_mode ? source :
   caught``) hang on the net of ``input2163``, the ``sg13g2_buf_1`` that
   buffers ``test_mode``. In ``route-4`` that net had two loads; with the
   six copies it has eight, and its slew is 1.069 ns against 1 ns. The
   repair before the route did not see it, because the new pins have no
   wire in the session's parasitics.

The next run gives the new gates a buffer of their own (``sg13g2_buf_4``)
behind each port buffer that they read, 22 buffers in all (commit of this
record). That change was tried only on the patch step of the stage (the
buffers are made and wired), not through a route or sign-off; the release
1.2 goals allow for it (at most 302 cells added).

Result of the fifth run
-----------------------

The fifth run took 48 minutes on 8 threads to the routed database, plus
the finish and GDS steps::

    ECO: patch: 23 registers take a patched cone, 10 of them new
    ECO: patch: 234 cells created
    ECO: patch: 89 cells removed
    ECO: patch:   u_regs/hreadyout$_DFF_PN1_: hold -0.035010 ns, setup 2.019453 ns, delay cell u_regs/hreadyout$_DFF_PN1__hold1
    ECO: patch: 3 delay cells in front of patched registers
    [INFO RSZ-0038] Inserted 13 buffers in 11 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO:    3 min: 504 nets to reroute (68 with a non-default rule), 64705 cells kept in place
    ECO:   19 min: antenna round 1: 5 diodes on 2 nets, 8 other nets over them routed again
    ECO:   34 min: round 1: nets left without wire on 2 nets, routing them again
    ECO:   48 min: detailed route ends with no violations
    ECO:   50 min: after: slow: 11 slew, 0 capacitance, 0 fanout violators, setup +0.124 ns, hold +0.105 ns
    ECO:   50 min: after: fast: 0 slew, 0 capacitance, 0 fanout violators, setup +3.100 ns, hold +0.046 ns

Those figures time the flow's constraints (``flow/sdc/eco.sdc``) on the
stage's own extraction. The cells of the fourth run, as sign-off's
``frozen`` check counted them (the fifth differs by one delay cell and
the diodes):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - copied from the patched synthesis (gates)
     - 224
   * - new registers (scan flops)
     - 10
   * - delay cells in front of patched registers
     - 4
   * - repair buffers (fanout of nets that the patch loads)
     - 13
   * - added in all (sign-off's ``cells_added``)
     - 251
   * - antenna diodes (physical, not counted above)
     - 17
   * - removed: gates and repair buffers of the old cones
     - 89
   * - resized by the repair
     - 2

The goals of the release 1.2 configuration come from the patch: at most 302
cells added (the 234 copied cells, a buffer for each of the 22 ports that
the patch reads, and one delay cell and one buffer for each of the 23
patched registers; 280 without the port buffers for the fourth and fifth
runs), exactly the 89 swept cells removed, none moved, and at most 920 nets
rerouted (about 2.5 nets for each of the 340 added and removed cells, and
the 68 clock nets with a non-default rule).

The new registers are on the chains of their own domains. The six hclk
registers went ahead of ``u_regs/hrdata[10]`` on chain 15, which grows from
627 to 633 flops, and the four clk_mod registers ahead of
``u_estimator/windows[1]`` on chain 7 (540 to 544). Synchroniser stages follow one another, so no
chain ends on a first stage. The picture marks the 268 cells that the start
database lacks (red), diodes included, most of them in ``u_regs``,
``u_stat_sync`` and ``u_fifo`` in the middle of the strip, with the AHB pins
on the north edge above them.

.. image:: eco.png


Whole sign-off run of the fifth run
-----------------------------------

``signoff run signoff/lugworm_dec_eco.toml --record -j 10`` at commit
``e77a320``, 33 minutes, beside the extra DRC decks of runs/drc-1.rst::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 11 pins over; worst u_stat_sync/u_h_reset_sync/eco__22_/A 1.069 ns (at most 1)
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed   (28 of 30, control 20 of 20)
    PASS  drc          3 of 3 items passed   (590 rules, extra decks left out)
    PASS  lvs          11 of 11 items passed
    SIGNOFF FAIL lugworm_dec_eco (not signed off): 29 passed; failed: electrical

The same failure shows in shift and capture. Worst slack (ns) per mode and
corner, route-4 before (sign-off timing with the narrowed constraints,
runs/exceptions-1.rst) and the fifth run after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func, slow
     - +0.121 / +0.124
     - +0.265 / +0.271
     - +0.856 / +0.834
     - +0.905 / +0.913
   * - func, fast
     - +2.819 / +2.821
     - +0.083 / +0.084
     - +2.810 / +2.794
     - +0.367 / +0.363
   * - shift, slow
     - +6.050 / +6.050
     - +0.266 / +0.269
     - +12.680 / +12.677
     - +0.939 / +0.945
   * - shift, fast
     - +6.815 / +6.815
     - +0.078 / +0.073
     - +14.023 / +14.027
     - +0.383 / +0.378
   * - capture, slow
     - +0.121 / +0.124
     - +0.265 / +0.271
     - +0.828 / +0.806
     - +0.874 / +0.882
   * - capture, fast
     - +2.808 / +2.810
     - +0.083 / +0.084
     - +2.799 / +2.783
     - +0.355 / +0.351

Frozen figures: 250 cells added, 89 removed, 2 resized, 0 moved, 613 nets
rerouted, within the goals. Power 119.0 mW, wire 2.93 m, IR drop 0.087% and
0.093%. In the fourth run's whole run, recovery had dropped to +0.549 ns
(func, slow); the fifth is back at +0.834 ns.

Failed, or not run
------------------

- Release 1.2 is not signed off: electrical fails on the slew above. The
  fix (a buffer of their own for the new gates behind each port buffer,
  commit ``c67e465``) ran only through the patch step, not a route.
- ``signoff run --release`` was not run on release 1.2, and no release 1.2
  commit was made. A release run of the fourth run was started and stopped
  once its whole run had failed.
- The pulse test on the final netlist, the scan shift, the four-state run
  and the pulse test on the patched RTL ran on the fourth run's layout and
  passed (chains 16, 8,735 flops, 633 the longest). On the fifth's layout the
  clock report and bus timing passed (bus hold +0.074 ns, removal from the
  clk_mod pin +0.499 ns on the fourth). The others did not run on the
  fifth's layout: the netlist target of the pulse test depends on the ECO
  database, whose inputs commit ``c67e465`` had changed, so make started a
  sixth ECO run in the middle of the script loop. That run cleared the
  fifth run's databases and views from ``build`` and was stopped at the end
  of the session. The fifth run's sign-off report stays in
  ``build/signoff/eco_full``, and ``make eco-drops`` rebuilds the ECO with
  the fix.
- The testbench does not catch a design that leaves a drop in the clear
  cycle uncounted (the clear window is wider than the stimulus can pin
  down); it is listed in the README.
- The picture above shows the fourth run's cells.
