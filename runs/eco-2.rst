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
   found every name. This run is release 1.2.

Result
------

The fourth run took 41 minutes on 8 threads, plus the finish and GDS
steps::

    ECO: patch: 23 registers take a patched cone, 10 of them new
    ECO: patch: 234 cells created
    ECO: patch: 89 cells removed
    ECO: patch:   u_regs/hreadyout$_DFF_PN1_: hold -0.142288 ns, setup 2.808811 ns, delay cell u_regs/hreadyout$_DFF_PN1__hold1
    ECO: patch: 4 delay cells in front of patched registers
    [INFO RSZ-0038] Inserted 13 buffers in 11 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO:    3 min: 507 nets to reroute (68 with a non-default rule), 64705 cells kept in place
    ECO:   17 min: antenna round 1: 17 diodes on 3 nets, 10 other nets over them routed again
    ECO:   29 min: round 1: nets left without wire on 17 nets, routing them again
    ECO:   40 min: detailed route ends with no violations
    ECO:   41 min: after: slow: 0 slew, 0 capacitance, 1 fanout violators, setup +0.122 ns, hold +0.103 ns
    ECO:   41 min: after: fast: 0 slew, 0 capacitance, 1 fanout violators, setup +3.265 ns, hold +0.049 ns

Those figures time the flow's constraints (``flow/sdc/eco.sdc``) on the
stage's own extraction. Sign-off's ``frozen`` check, run alone on the
result, passed with ports, pins, pin order, outline, placement and clock
tree unchanged outside the listed cells::

    figures: cells_added=251 cells_removed=89 cells_resized=2 cells_moved=0 nets_rerouted=623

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

The goals of the release 1.2 configuration come from the patch: at most 280
cells added (the 234 copied cells, and one delay cell and one buffer for
each of the 23 patched registers), exactly the 89 swept cells removed, none
moved, and at most 920 nets rerouted (about 2.5 nets for each of the 340
added and removed cells, and the 68 clock nets with a non-default rule).

The new registers are on the chains of their own domains. The six hclk
registers went ahead of ``u_regs/hrdata[10]`` on chain 15, which grows from
627 to 633 flops, and the four clk_mod registers ahead of
``u_estimator/windows[1]``. Synchroniser stages follow one another, so no
chain ends on a first stage. The picture marks the 268 cells that the start
database lacks (red), diodes included, most of them in ``u_regs``,
``u_stat_sync`` and ``u_fifo`` in the middle of the strip, with the AHB pins
on the north edge above them.

.. image:: eco.png
