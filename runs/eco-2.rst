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
