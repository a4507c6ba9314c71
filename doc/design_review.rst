Design review
=============

The plan was reviewed twice by working concrete cases through it. Rows 1
to 8 come from the first review and rows 9 to 13 from the second, and every
fix is part of the specification. Rows 14 to 25 come from the review of the
release 1.2 change (a STATUS write clears DROPS), which was reviewed from
the requirements, the specification and the plan of the change before its
RTL patch was written. Rows 26 to 31 come from the review of release
2.0's clock gating, made from the requirements and the specification with
its Clock gating section, before the layout was built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With every input registered at the pins, a word presented at a
       handshake edge is sent twice or lost after back-pressure, and an AHB
       read returns stale data or IDLE gets a wait state.
     - high
     - Only the modulator bus is registered at the pins.
       ``m_axis_tready`` drives the load enable of the registered output
       stage (two-entry skid buffer), and the AHB address phase is decoded
       into registered ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``.
       5.2 ns and 4.7 ns are left for that logic.
     - ``test=backpressure``, ``test=ahb``
   * - 2
     - A two-flop ``reset_sync`` on each reset keeps the slave in reset for
       a write in the first cycle after ``hresetn``, which then completes
       with OKAY and is lost. A ``mod_frame`` in the first cycle after
       ``rst_mod_n`` is dropped the same way.
     - high
     - Each reset is released by its source on its own clock, used directly
       in its domain and timed there (recovery, removal). Only copies into
       the other domain pass a ``reset_sync``.
     - ``test=reset_h``, ``test=reset_mod``, ``test=frame``, recovery and
       removal in sign-off timing at both corners
   * - 3
     - A clock mux switched by ``scan_en`` gives a capture no pulse when
       ``scan_clk`` is held low, or two slow edges before the fast ones when
       it runs, and swallows shift pulses on the way back.
     - high
     - ``test_mode`` (static) selects the clock. In test mode the clock is
       ``scan_clk`` ORed with the functional clock through a gate that
       opens for exactly two functional cycles after ``scan_en`` falls.
       ``scan_clk`` is held low from the last shift edge.
     - ``scripts/occ_pulse`` on the RTL, ``test=capture``, and
       ``scripts/occ_pulse`` on the final netlist once it exists
   * - 4
     - ``rst_mod_n`` alone returns the clk_mod copy of CAL_EN to 0 while CTRL
       still reads 1, and ``hresetn`` just after a DELAY write can leave a
       mix of old and reset bits on the clk_mod side.
     - medium
     - ``cfg_sync`` sends every setting, and ``stat_sync`` refreshes the
       snapshot, when either domain leaves reset. The clk_mod side takes no
       setting while the synchronised ``hresetn`` is asserted.
     - ``test=reset_mod``, ``test=reset_h``, ``test=settings``
   * - 5
     - 1 ns for the 2 mm ``scan_clk`` route on top of a 2.7 ns clk_mod tree
       gives 3.6 ns against 3.5 ns. In shift mode the clk_mod and hclk trees
       differ by about 1 ns against the 0.8 ns allowed, and the FIFO pointer
       paths see it as hold.
     - high
     - A budget for each leg (0.2, 0.45 and 2.0 ns for clk_mod, 0.8 ns for
       the ``scan_clk`` route on Metal5 with a non-default rule), and the
       hclk tree matched to the clk_mod tree within 0.3 ns.
     - ``scripts/clock_report.tcl`` after clock tree synthesis, every mode,
       both corners
   * - 6
     - The open-loop update ``Round((raw - state)/32)`` sees the corrected
       output, so it settles at G/(1+G) of the error. With G = 0.7, 59% of
       a 0.4% element error remains.
     - high
     - The update is an integrator of the raw estimate (step 1/32, see
       row 10).
     - ``test=calibration``, the model's closed-loop bound in Calibration
       and filter arithmetic
   * - 7
     - Correlation over energy is in output LSB per unit of use count, not
       in element units, so the first window moves a coefficient by about
       10 times its error.
     - medium
     - A fixed shift, derived from the output scale and the share of the
       filter response in the aligned interval, puts the gain of one window
       between 0.4 and 1.0.
     - the model's gain check in Calibration and filter arithmetic,
       ``test=calibration``
   * - 8
     - The unit estimates add up to 34,900 cells, not 33,000, so no legal
       ``HB2_TAPS`` reaches 32,000, and a tie cell for every tied macro pin
       adds about 1,700 cells.
     - medium
     - The sum is corrected. The first synthesis counts by unit and sets
       ``HB2_TAPS``, and tied pins share tie cells within a fanout of 8. If
       the count stays off, the planned size is corrected and recorded, and
       no function is cut.
     - ``runs/synth-1.rst``: 54,135 cells at 63 taps, so
       ``HB2_TAPS`` is set to 47 and the planned size is corrected to the
       second synthesis at 47 taps, 51,948 cells
   * - 9
     - The modulator bus is source-synchronous but was budgeted from the
       mean register clock. With about 2.65 ns of insertion, the pin
       registers can capture a mix of two vectors.
     - high
     - The flow's SDC also times the hold of ``mod_*``, and once the tree is
       built the removal of ``rst_mod_n``, from the ``clk_mod`` pin with
       propagated insertion at both corners, and hold repair adds the delay
       this needs. Sign-off keeps the specification's budget from the mean
       arrival. ``scripts/bus_timing`` times the bus (setup, hold) and
       ``rst_mod_n`` (recovery, removal) from the pin on the routed design.
     - ``scripts/bus_timing`` on ``route-4``: passes in func and capture at
       both corners (bus hold +0.075 ns, removal +0.428 ns at worst), and
       sign-off's recovery from the mean arrival passes too (+0.828 ns at
       worst), with the ``rst_mod_n`` tree built balanced
       (``runs/route-4.rst``). On ``route-3`` the reset delay that removal
       needed had cost 0.36 ns of recovery (``runs/route-3.rst``)
   * - 10
     - A full-size first calibration step loads signal noise into the
       coefficients.
     - medium
     - The 1/32 step is used in every window, the first after enable
       included.
     - ``test=calibration`` (disable and re-enable after convergence), the
       model's noise study in Calibration and filter arithmetic
   * - 11
     - A reset of the clk_mod domain alone can send a stale or torn AXI
       word.
     - high
     - The remote reset is synchronised at assertion and release,
       stretched and used as a synchronous flush. The pointer synchronisers
       are one stage longer than the flush.
     - ``test=reset_mod``
   * - 12
     - A repeated ``mod_frame`` has no defined effect.
     - medium
     - Only the first strobe after reset counts, and nothing is written
       before it.
     - ``test=frame``
   * - 13
     - Both clock controllers pulse at once, so the crossings between the
       domains capture unpredictably.
     - high
     - ``u_occ_h`` starts only after the synchronised done of
       ``u_occ_mod``, and the capture protocol gives the order.
     - ``scripts/occ_pulse``, ``test=capture``

   * - 14
     - A short ``hresetn`` pulse clears the request toggle to 0 while the
       clk_mod side still holds 1 in its synchroniser. If the clk_mod copy
       of ``hresetn`` misses the pulse, or rises again before the
       synchroniser has shed the old 1, the old request meets an
       acknowledge held at 0 and DROPS is cleared without a write.
     - high
     - No change. ``reset_sync`` catches an assertion of any width
       asynchronously and takes two clk_mod edges to release it, so its
       copy is low for at least two cycles, from no later than the edge at
       which the three-stage request synchroniser can change. The request
       has reached 0 before the copy rises. The argument is written in
       Clearing DROPS. In test mode the copies pass the raw resets, and the
       state comes from the scan load, so the outcome is defined only in
       mission mode.
     - ``test=drops_clear`` (``hresetn`` pulses with DROPS non-zero),
       ``test=reset_h``
   * - 15
     - The outcome of ``hresetn`` against a clear in flight was stated by
       internal events that a testbench cannot see.
     - medium
     - Resets table: carried out when ``hresetn`` falls 4 clk_mod cycles
       plus 1 hclk cycle or more after the end of the data phase, either
       outcome earlier, and a pending write is lost.
     - ``test=reset_h``
   * - 16
     - A STATUS write while a clear is in flight can be seen later than the
       stated bound, which held only for an idle crossing.
     - medium
     - One bound from any STATUS write with both domains running: 25
       clk_mod cycles plus 21 hclk cycles.
     - ``test=drops_clear`` (back-to-back STATUS writes)
   * - 17
     - After ``hresetn``, STATUS can read 0, then the old count, then the
       cleared count.
     - medium
     - Stated as allowed in the Resets table.
     - ``test=reset_h``
   * - 18
     - The clear cycle is not visible at the ports, so with a drop every 8
       clk_mod cycles DROPS can read k or k+1.
     - medium
     - Testbench rule in Clearing DROPS: find the one clear cycle in the
       window that matches the words missing from the stream.
     - ``test=drops_clear``
   * - 19
     - The interface still answered a STATUS write with ERROR, said that a
       read after a write returns the new value, and gave the old ID.
     - medium
     - Registers table, AHB table, ERROR rule, DROPS definition and the
       write-then-read row changed.
     - ``test=ahb``
   * - 20
     - The new paths of the clear (request to clk_mod, acknowledge to hclk)
       were not in the crossing table or the constraints.
     - medium
     - Both use the ``sync_2ff`` wrapper with three stages, are bounded by
       the launching clock's period like every path between the domains,
       and are listed in the crossing table and the release 1.2 sign-off
       configuration.
     - sign-off crossings and timing on the ECO layout
   * - 21
     - The first clear cycle was given as 3 to 5 clk_mod cycles after the
       data phase, which a 10 ns crossing path can exceed.
     - low
     - Between 3 clk_mod cycles and 4 clk_mod cycles plus 1 hclk cycle.
     - ``test=drops_clear``
   * - 22
     - The scan handling of the new flops was not stated.
     - medium
     - Each new flop is a scan flop on a chain of its own domain, ahead of
       the nearest scan flop that is no synchroniser stage. The chains and
       their lengths are in ``runs/eco-2.rst`` and the capture protocol.
     - ``scripts/scan_shift`` on the ECO layout
   * - 23
     - In test mode the hclk copy of ``rst_mod_n`` follows the raw reset,
       so a STATUS write right after ``hresetn`` is sent at once.
     - low
     - Stated in Clearing DROPS: the outcome is defined only in mission
       mode.
     - none needed
   * - 24
     - The plan said that every accepted STATUS write is followed by a
       clear, and that DROPS reads 0 during ``rst_mod_n``, against its own
       rows and the Resets table. It gave no reason for accepting a STATUS
       write during ``rst_mod_n``.
     - low
     - Reworded, and the reason written in the Resets section.
     - none needed
   * - 25
     - Outcomes missing: ``rst_mod_n`` against a clear in flight, both
       resets released in either order, a STATUS write against a settings
       write, a STATUS read right after a STATUS write.
     - medium
     - Rows added to the Resets table and Requests that meet.
     - ``test=reset_mod``, ``test=reset_h``, ``test=drops_clear``

   * - 26
     - The delay line's read data registers stand at the pins of macros at
       both ends of the strip. One gate at their centre (x about 1,994 um)
       needs a leaf tree of about 2.2 mm: about 3.45 ns of insertion on
       clk_mod and 4.05 ns on scan_clk, and 1.8 ns of skew within the group.
     - high
     - One gate for each macro's register (``g_bank[b].u_vec_gate``), and
       ``clock_trunk.tcl`` stops when a gated group spans more than two
       eighths of the band. The use counter's input register, which
       route-4's placement spread over 2.7 mm, is gated in the same four
       quarters.
     - ``scripts/clock_report.tcl`` and sign-off clocks on release 2.0's
       layout
   * - 27
     - The plan named the same tag indices for the cycles in which the use
       counter adds ``vec_q`` and for the cycles in which the gate of
       ``vec_q`` is open, which differ by one cycle. Read one way, the
       macros are read one cycle late and every correlation sample is wrong.
     - medium
     - The Clock gating section gives the cycle table from ``read_window``
       to the use counter's add, against the tag of ``u_capture`` and the
       use counter's own registered tag. The enables of ``read_q`` and
       ``vec_q`` are new, not existing ones, and are stated so.
     - ``test=calibration`` and ``test=workload``, exact against the model
       on the RTL and both netlists
   * - 28
     - If lock rose at a tag index other than 0, the first aligned interval
       would count a register's reset value where release 1.2 counted the
       vector.
     - low
     - Stated: the tag is 0 in the cycle of the first ``mod_frame``, so lock
       always starts at index 0, and the first two aligned intervals are
       not counted in any case.
     - ``test=frame``, ``test=calibration``
   * - 29
     - The gated flops' own power before gating adds up to 21.5 mW, and the
       target needs 24.0 mW, so the plan did not show that 95 mW is reached.
     - medium
     - Power budget in the Clock gating section, derived in ``power-1``
       from release 1.2's power by instance: 47.2 mW expected, 32.8 mW
       without any leaf clock tree share.
     - sign-off power goal (at most 95 mW) on release 2.0
   * - 30
     - The plan named ``scripts/clock_report.sh`` where the Verification
       section names ``scripts/clock_report.tcl``.
     - low
     - One name (the ``.sh`` file only starts the ``.tcl``).
     - none needed
   * - 31
     - The hclk side of the status handshake holds only if it is a toggle
       handshake, which the specification did not state.
     - low
     - It is a toggle handshake: ``take`` is high while the synchronised
       request differs from ``ack``, and ``ack`` takes the request under the
       same gate.
     - ``test=ahb``, ``test=drops_clear``

Rows 3, 5 and 9 are covered by runs on the routed design: the final-netlist
run of ``scripts/occ_pulse``, ``scripts/clock_report.tcl`` on the built
clock tree, and sign-off timing, which all passed on route-4
(``runs/route-4.rst``). Row 8 is closed by the first synthesis
(``runs/synth-1.rst``), which counted 54,135 cells against 32,000 at 63
taps and set ``HB2_TAPS`` to 47, and by the second, at 47 taps, whose 51,948
cells are the corrected planned size.
