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

Six runs of ``make eco-drops`` were made on ``route-4``'s database, all
with the same RTL patch. The sixth is release 1.2.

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

   The fifth run's stage log, on the old machine (48 minutes on 8
   threads to the routed database)::

       ECO: patch: 234 cells created
       ECO: patch: 3 delay cells in front of patched registers
       ECO:   48 min: detailed route ends with no violations
       ECO:   50 min: after: slow: 11 slew, 0 capacitance, 0 fanout violators, setup +0.124 ns, hold +0.105 ns

   Its whole sign-off run (commit ``e77a320``, 33 minutes) passed 29
   checks and failed electrical on those pins::

       FAIL  electrical   25 of 28 items passed
               fail slew/func/slow_1p08V_125C: 11 pins over; worst u_stat_sync/u_h_reset_sync/eco__22_/A 1.069 ns (at most 1)

   Its setup and hold slack were within 0.006 ns of the sixth run's in
   every mode and corner (setup +0.124 ns, hold +0.073 ns), and its
   recovery up to 0.075 ns lower (+0.806 ns, capture, slow). It recorded 250 cells added, 89
   removed, 2 resized, 0 moved and 613 nets rerouted.
6. The sixth gives the new gates a buffer of their own (``sg13g2_buf_4``)
   behind each port buffer that they read, 22 buffers in all (commit
   ``c67e465``): the port buffers of ``route-4`` keep their two loads, and
   each new buffer drives only the copied gates. It ran on ``route-4``
   rebuilt on a new machine (below), and its whole sign-off run ends
   SIGNOFF PASS.

Result of the sixth run
-----------------------

The machine of the earlier runs was replaced, so ``build/`` started
empty. ``make finish FLOW_THREADS=8`` from commit ``4997065`` rebuilt
``route-4`` in 1 h 30 min (synthesis 12:55 to the GDS at 14:25 UTC). A
whole sign-off run of release 1.1's configuration on the rebuilt database
(``signoff run signoff/lugworm_dec.toml -j 6``, no ``--record``) equalled
every figure of ``runs/signoff.csv`` (setup +0.120535 ns, hold
+0.077624 ns, 2,906,444 um of wire, 118.928 mW, 54,421 cells) but one:
the excepted endpoints, 21,678 against the 21,746 recorded before the
scan mode files were narrowed (runs/exceptions-1.rst). That figure was
recorded with ``signoff run --only exceptions --record`` (commit
``f72740b``); the run's verdict was SIGNOFF FAIL on that record item alone,
29 checks passed.

``make eco-drops FLOW_THREADS=8`` at commit ``f72740b`` (the stage's inputs
as at ``c67e465``) then took 45 minutes to the routed database, plus 9
for the finish and GDS steps::

    ECO:    0 min: before: slow: 0 slew, 0 capacitance, 2 fanout violators, setup +0.121 ns, hold +0.104 ns
    ECO:    0 min: before: fast: 0 slew, 0 capacitance, 2 fanout violators, setup +3.239 ns, hold +0.050 ns
    ECO: patch: 23 registers take a patched cone, 10 of them new
    ECO: patch: 256 cells created
    ECO: patch: 89 cells removed
    ECO: patch:   u_regs/hreadyout$_DFF_PN1_: hold 0.007318 ns, setup 1.893365 ns, delay cell u_regs/hreadyout$_DFF_PN1__hold1
    ECO: patch: 1 delay cells in front of patched registers
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 13 buffers in 11 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO:    2 min: 524 nets to reroute (68 with a non-default rule), 64705 cells kept in place
    ECO:   17 min: detailed route done
    ECO:   18 min: antenna round 1: 2 diodes on 1 nets, 4 other nets over them routed again
    ECO:   31 min: round 1: nets left without wire on 2 nets, routing them again
    ECO:   44 min: detailed route ends with no violations
    ECO:   45 min: after: slow: 0 slew, 0 capacitance, 0 fanout violators, setup +0.122 ns, hold +0.103 ns
    ECO:   45 min: after: fast: 0 slew, 0 capacitance, 0 fanout violators, setup +3.013 ns, hold +0.048 ns

Those figures time the flow's constraints (``flow/sdc/eco.sdc``) on the
stage's own extraction. The two fanout violators before the patch are
``route-4``'s as the flow's constraints see them; sign-off's electrical
check passed on ``route-4``. The frozen table generated from the sixth
run's patch report (``make eco-frozen``) equals the committed one. Its
cells, as sign-off's ``frozen`` check counted them:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - copied from the patched synthesis (gates)
     - 224
   * - new registers (scan flops)
     - 10
   * - buffers behind the port buffers that the patch reads
     - 22
   * - delay cells in front of patched registers
     - 1
   * - repair buffers (fanout of nets that the patch loads)
     - 13
   * - added in all (sign-off's ``cells_added``)
     - 270
   * - antenna diodes (physical, not counted above)
     - 2
   * - removed: gates and repair buffers of the old cones
     - 89
   * - resized by the repair
     - 2

The goals of the release 1.2 configuration come from the patch: at most 302
cells added (the 234 copied cells, a buffer for each of the 22 ports that
the patch reads, and one delay cell and one buffer for each of the 23
patched registers; 280 without the port buffers for the fourth and fifth
runs), exactly the 89 swept cells removed, none moved, and at most 920 nets
rerouted (the sixth run: 270, 89, 0 and 632) (about 2.5 nets for each of the 340 added and removed cells, and
the 68 clock nets with a non-default rule).

The new registers are on the chains of their own domains. In the sixth
run the six hclk registers went ahead of ``u_regs/delay[7]`` on chain 15,
which grows from 627 to 633 flops, and the four clk_mod registers ahead of
``u_stat_sync/held[208]`` on chain 7 (540 to 544); the fourth run had put
them ahead of ``u_regs/hrdata[10]`` and ``u_estimator/windows[1]`` on the
same chains. ``scripts/scan_shift`` traced 16 chains and 8,735 flops on the
final netlist, and a trace of the scan inputs from the final netlist
reaches ``u_stat_sync/clear_ack`` from ``scan_in[7]`` and
``u_regs/status_write`` from ``scan_in[15]``. Synchroniser stages follow one
another, so no chain ends on a first stage. The picture (``make
eco-image``) marks the 272 cells of the sixth run that the start database
lacks (red), diodes included, most of them in ``u_regs``,
``u_stat_sync`` and ``u_fifo`` in the middle of the strip, with the AHB pins
on the north edge above them.

.. image:: eco.png


Whole sign-off run of the sixth run
-----------------------------------

``make signoff-eco FLOW_THREADS=8`` at commit ``f72740b`` ran
``signoff run signoff/lugworm_dec_eco.toml --record -j 10`` (31 minutes)
beside the project's scripts on the sixth run's layout::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  crossings    14 of 14 items passed
    PASS  mutants      2 of 2 items passed   (28 of 30, control 20 of 20)
    PASS  drc          3 of 3 items passed   (extra decks left out)
    PASS  lvs          11 of 11 items passed (341,498 instances, 65,593 nets, 322 ports)
    SIGNOFF PASS lugworm_dec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff-eco: every step passed

``record`` wrote the run's figures to ``runs/signoff.csv`` (the
``lugworm_dec_eco`` rows) and so did not compare them. The worst slew is
0.550 ns at an SRAM address pin against its 0.595 ns limit (slow corner);
``test_mode``'s port buffer net is back to its two loads. Worst slack (ns)
per mode and corner, ``route-4`` before (the whole run of the rebuilt
database above, with the narrowed scan mode files) and the sixth run
after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func, slow
     - +0.121 / +0.122
     - +0.265 / +0.270
     - +0.856 / +0.909
     - +0.905 / +0.936
   * - func, fast
     - +2.819 / +2.820
     - +0.083 / +0.083
     - +2.810 / +2.833
     - +0.367 / +0.366
   * - shift, slow
     - +6.050 / +6.050
     - +0.266 / +0.267
     - +12.680 / +12.672
     - +0.939 / +0.968
   * - shift, fast
     - +6.815 / +6.815
     - +0.078 / +0.072
     - +14.023 / +14.026
     - +0.383 / +0.381
   * - capture, slow
     - +0.121 / +0.122
     - +0.265 / +0.270
     - +0.828 / +0.881
     - +0.874 / +0.905
   * - capture, fast
     - +2.808 / +2.809
     - +0.083 / +0.083
     - +2.799 / +2.822
     - +0.355 / +0.353

Frozen: ports, pins, pin order, outline, placement and clock tree without a
change outside the listed cells. Goals: 270 cells added (at most 302), 89
removed (exactly 89), 0 moved, 632 nets rerouted (at most 920); 2 cells
resized by the repair. Bench 15 of 15 items, coverage 99.75% of lines and
99.22% of branches, mutants 28 of 30 (control 20 of 20), gatesim 20 of 20
(ten runs on both netlists), equiv and rtl pass, crossings 14 of 14 with
the clear request's synchroniser. Power 119.0 mW (workload, typical
corner), wire 2.93 m, IR drop 0.087% (VDD) and 0.093% (VSS).

The project's scripts ran in the same ``make signoff-eco`` and all passed:

- ``scripts/clock_report.sh`` (``make eco-clock-final``): 6 of 6; capture,
  slow: clk_mod 2.104 to 2.445 ns (skew 0.341), hclk 2.151 to 2.374 ns
  (0.223), port-to-controller leg 0.608 ns against 0.65 ns.
- ``scripts/bus_timing`` (``make eco-bus-timing``): every mode and corner;
  bus setup +2.541 ns, bus hold +0.074 ns (capture, slow), reset recovery
  from the pin +2.923 ns and removal +0.423 ns at worst.
- ``scripts/occ_pulse`` on the final netlist and on the patched RTL: 20
  captures, two pulses in each domain, each rising with its functional
  clock and one high phase wide, none in shift.
- ``scripts/scan_shift`` on the final netlist: 16 chains shift exactly
  their traced length (8,735 flops, 633 the longest) over 889 cycles.
- ``scripts/four_state`` on the patched RTL: no control output X or Z
  after reset.
- ``make eco-views``: the hand-off views in ``build/views_drops``.

The release run on the same databases (``signoff run --release``, commit
``4ca3aea``) ended SIGNOFF PASS with 31 checks passed, ``record`` among
them (runs/release-3.rst). ``make signoff FLOW_THREADS=8`` from a clean
clone of commit ``2bf8ab3`` then ran both releases in one go on the same
databases (every stage and the ECO kept by their stamps): both whole runs
SIGNOFF PASS, every script passing on both layouts, ``runs/signoff.csv``
unchanged, 64 minutes.

Failed, or not run
------------------

- The fifth run failed electrical (above); the sixth passes it. A release
  run of the fourth run was started and stopped once its whole run had
  failed; none was made of the fifth.
- On the fifth run's layout only the clock report and bus timing ran (both
  passed): make started a sixth ECO run with the committed fix in the
  middle of the script loop, which cleared the fifth run's databases and
  was stopped at the end of that session. All scripts ran on the sixth
  run's layout (above).
- ``route-4`` was rebuilt for the sixth run, on a new machine, and not
  taken from the databases of release 1.1's own run; its whole sign-off
  run matched every recorded figure (above), so the sixth run starts from
  the released layout.
- The kit's extra DRC decks were not run on the ECO layout (as on
  ``route-4``, runs/drc-1.rst).
- The testbench does not catch a design that leaves a drop in the clear
  cycle uncounted (the clear window is wider than the stimulus can pin
  down); it is listed in the README.
