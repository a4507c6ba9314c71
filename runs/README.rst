Runs
====

Each run below decided something about the flow or the design, and has a record of its own.
WNS and TNS are setup and recovery figures at the slow corner (1.08 V, 125 C) in functional mode, the worse
of clk_mod and hclk, with scan flops, 5% derates and the setup uncertainties. Hold is the
flow's own figure over both corners with ideal clocks, before hold repair. Overflow is the
final global-placement overflow, and area the standard-cell area (macros take another
628,089 um2). For ``cts-2`` the figures are the flow's after global routing and its
repair, with the clocks propagated, and overflow is global routing's; for
``route-1``, ``route-3`` and ``route-4`` they are sign-off's. A dash marks a figure
that the stage reached does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-1 <synth-1.rst>`_
     - synthesis, 63 taps
     - \-
     - \-
     - \-
     - \-
     - \-
     - 853,009
   * - `place-1 <place-1.rst>`_
     - detailed placement, 63 taps
     - 0.042
     - 0
     - -0.68
     - 0.0995
     - \-
     - 1,052,290
   * - `place-2 <place-2.rst>`_
     - detailed placement, 47 taps
     - 0.116
     - 0
     - -0.678
     - 0.0994
     - \-
     - 1,010,600
   * - `place-3 <place-3.rst>`_
     - detailed placement, 47 taps
     - 0.013
     - 0
     - -0.68
     - 0.156
     - \-
     - 1,006,980
   * - `cts-1 <cts-1.rst>`_
     - stock clock tree and global route on place-3
     - -1.62
     - -323.6
     - \-
     - 0
     - \-
     - \-
   * - `cts-2 <cts-2.rst>`_
     - project clock trunks and global route on place-3
     - 0.050
     - 0
     - 0.053 (after repair)
     - 0
     - \-
     - \-
   * - `route-1 <route-1.rst>`_
     - detailed routing, GDS and the full sign-off run on cts-2
     - met
     - 0
     - -0.019 (sign-off, fast corner)
     - 0
     - 0 (router); DRC extra decks unfinished
     - \-
   * - `route-2 <route-2.rst>`_
     - route-1's placement again with repair margins; timing and electrical checks only
     - met
     - 0
     - met (sign-off)
     - 0
     - 0 (router)
     - \-

   * - `route-3 <route-3.rst>`_
     - full flow from a clean clone, read-data buffers, Metal5 estimate, reset removal from the pin; whole sign-off run
     - -0.360 (recovery)
     - -112.4
     - -0.069 (sign-off, slow corner)
     - 0
     - 0 (router and sign-off main decks); extra decks left out
     - 1,107,849
   * - `route-4 <route-4.rst>`_
     - route-3's placement, balanced rst_mod_n tree and SRAM hold margin from the tree stage on; whole sign-off run, SIGNOFF PASS
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (router and sign-off main decks); extra decks left out
     - 1,103,605
   * - `eco-1 <eco-1.rst>`_
     - routed-design ECO on route-2's, route-3's and route-4's databases; converges on route-4
     - +0.128 (stage's own extraction)
     - \-
     - +0.101 (stage's own extraction)
     - \-
     - 38 (route-2); 0, then 2 after antenna repair (route-3); 0 (route-4)
     - \-
   * - `drc-1 <drc-1.rst>`_
     - the kit's extra DRC decks on route-2's and route-4's GDS
     - \-
     - \-
     - \-
     - \-
     - 0 in four decks, two unfinished (both GDS)
     - \-
   * - `ci-1 <ci-1.rst>`_
     - CI dry runs with the function checks beside the flow
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `release-1 <release-1.rst>`_
     - release run on route-3, SIGNOFF FAIL through slack
     - -0.360 (recovery)
     - -112.4
     - -0.069 (sign-off, slow corner)
     - 0
     - 0 (main decks)
     - 1,107,849
   * - `release-2 <release-2.rst>`_
     - release run of release 1.1 on route-4, SIGNOFF PASS
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (main decks)
     - 1,103,605
   * - `release-3 <release-3.rst>`_
     - release run of release 1.2 on the sixth ECO run, SIGNOFF PASS
     - +0.122
     - 0
     - +0.072 (sign-off, fast corner)
     - \-
     - 0 (main decks)
     - 1,105,744
   * - `release-4 <release-4.rst>`_
     - release run of release 2.0 on route-5, SIGNOFF PASS, record equal
     - +0.153
     - 0
     - +0.031 (sign-off, fast corner)
     - \-
     - 0 (main decks)
     - 1,092,124
   * - `exceptions-1 <exceptions-1.rst>`_
     - endpoints under each timing exception on route-4; resets timed against scan_clk in shift
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - \-
     - \-
     - \-
   * - `occ-pulse-1 <occ-pulse-1.rst>`_
     - start and width of every capture pulse, on the RTL and route-4's netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `eco-2 <eco-2.rst>`_
     - release 1.2, the DROPS clear as a functional ECO on route-4; six runs, the sixth SIGNOFF PASS (the fifth failed electrical on 11 slew pins)
     - +0.122 (sign-off, sixth run)
     - 0
     - +0.072 (sign-off, fast corner)
     - \-
     - 0 (router, sign-off main decks)
     - 1,105,744
   * - rebuild-1 (no record of its own)
     - ``make signoff`` of commit ``1065668`` from a clean checkout at FLOW_THREADS=4: flow 2 h 37 min, sign-off and scripts 33 min, SIGNOFF PASS, every figure equal to signoff.csv
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (main decks)
     - 1,103,605
   * - rebuild-2 (recorded in eco-2)
     - ``make finish FLOW_THREADS=8`` of commit ``4997065`` on a new machine, 1 h 30 min; whole sign-off run of release 1.1's configuration equal to signoff.csv but the excepted endpoints (21,678, recorded since); then ``make signoff FLOW_THREADS=8`` from a clean clone of ``2bf8ab3`` with the stages kept: both releases SIGNOFF PASS, every script passing, 64 min, signoff.csv unchanged
     - +0.121
     - 0
     - +0.078 (sign-off, fast corner)
     - 0
     - 0 (main decks)
     - 1,103,605
   * - `power-1 <power-1.rst>`_
     - power by unit of release 1.2 (119.0 mW) and the expected saving of release 2.0's gating; estimate at route-5's clock tree stage 71.4 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `route-5 <route-5.rst>`_
     - release 2.0, clock gating, from synthesis; first whole run SIGNOFF FAIL on one fanout pin, second SIGNOFF PASS (29 checks), clock report leg 0.036 ns over the plan
     - +0.153
     - 0
     - +0.031 (sign-off, fast corner)
     - 0 (global route)
     - 0 (router and sign-off main decks); extra decks left out
     - 1,092,124
   * - `route-6 <route-6.rst>`_
     - reset mend of the crossings and gate groups at their root, from synthesis, then ``make eco``; SIGNOFF PASS (29 checks), every script passed
     - +0.051
     - 0
     - +0.096 (sign-off, fast corner)
     - 0 (global route)
     - 0 (router and sign-off main decks); extra decks left out
     - 1,094,550
   * - `cycles-1 <cycles-1.rst>`_
     - RTL simulation of the cycles in which a correlation sample takes its settings, and of the commit cycle
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `mutant-1 <mutant-1.rst>`_
     - RTL simulation of the settings crossing beside its surviving mutant
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `reset-1 <reset-1.rst>`_
     - new reset cases of the testbench on the old and the mended crossings
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `stamps-1 <stamps-1.rst>`_
     - stages redone by content, on copies of route-2's databases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `taps-1 <taps-1.rst>`_
     - testbench with the RTL built at every legal HB2 length (47 to 79 taps), and a fault that only odd pair counts show
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

The picture shows ``route-5`` after detailed placement (``make place-image``): the delay-line macros along the south
edge with the modulator pins between them, the FIFO macros and the correlator bank along the
north edge, and the TopMetal1 supply straps across the strip.

.. image:: placed.png

The second picture shows ``route-6`` from the ECO's GDS (``make final-image``): Metal2 to Metal5
and the TopMetal1 straps. Metal5, the horizontal layer, also crosses the macros.

.. image:: routed.png

History
-------

Release 1.0
~~~~~~~~~~~

Release 1.0 (commit ``82af26d``) went out from ``route-3``, the best routed
database at the time, and was not signed off. Its release run
(`release-1 <release-1.rst>`_) ended SIGNOFF FAIL through slack alone.
Recovery of ``rst_mod_n`` was -0.360 ns (func) and -0.390 ns (capture) at
the slow corner, and hold into one SRAM data input was -0.069 ns (slow) and
-0.063 ns (fast). Release 1.1 replaced it.

Release 1.1
~~~~~~~~~~~

Release 1.1 (commit ``7937472``) is ``route-4``. The RTL was frozen at
commit ``b88f700``, and the routed runs asked for no RTL change. The outline
derived from that synthesis (specification, Floorplan) is fixed in the flow
settings, because the SoC reserves it. After the freeze an RTL change needs
a reason from a report, a review or a failing test. ``route-4`` keeps the
placement of ``route-3`` and was built by the flow of commit ``97de6c1``,
which builds a balanced ``rst_mod_n`` tree and repairs the SRAM data inputs
with a hold margin sized to the measured estimate error. On 8 threads its
build takes about 2.5 hours from synthesis and 80 minutes from the clock
tree stage on.

The whole sign-off run that ``make signoff`` started in a clean clone of
commit ``3347884`` ended SIGNOFF PASS with 29 checks passed and recorded its
figures in ``signoff.csv``. The project's scripts passed in the same
``make signoff``. The release run (`release-2 <release-2.rst>`_) ended
SIGNOFF PASS with 30 checks passed and every figure equal to the record.

``route-4`` closed the slack that ``route-3`` had missed. Recovery from the
mean clock arrival is +0.828 ns (capture, slow), removal from the clk_mod
pin +0.428 ns (``scripts/bus_timing``), and the SRAM data inputs have
+0.319 ns and +0.090 ns of hold. The clk_mod leg of the clock report is
0.608 ns in capture at the slow corner against 0.65 ns (``route-3``:
0.657 ns). The following were closed in ``route-3`` and held in ``route-4``:

- the electrical limits after extraction, with no pin over (``route-2``
  had 23 slew and 9 capacitance pins over)
- the outline as fixed numbers
- the timing of the modulator bus and ``rst_mod_n`` from the clk_mod pin
  (design review, row 9)
- the clock insertion and skew limits
- crossings (13 of 13), LVS, IR drop (0.093% at worst) and equivalence
- the gate-level bench (18 of 18)
- the latency measured to the FIFO write (48 cycles)
- stages redone by the content of their inputs (`stamps-1 <stamps-1.rst>`_)

The routed-design ECO stage (``make eco``, `eco-1 <eco-1.rst>`_) converges
on ``route-4``. With the scripts of commit ``e3e0049`` it routes to 0
violations and writes variant ``eco``, whose own extraction has no slew,
capacitance or fanout violator, setup +0.128 ns and hold +0.101 ns with the
flow's constraints. Sign-off was not run on that variant, and the released
layout has no ECO.

Three changes to the constraints and checks followed, with ``route-4``'s
layout unchanged:

- The table of endpoints under each exception
  (`exceptions-1 <exceptions-1.rst>`_, ``scripts/exception_table``) found
  the resets of every register under the bound from the functional clocks
  to scan_clk in shift mode (9,235 endpoints), with removal unchecked.
  ``shift.sdc`` now times both resets against scan_clk as well, and
  ``scan_idle.sdc`` times the scan ports of each chain against its own
  domain's clock. Sign-off timing on ``route-4`` with these files
  (``--only sdc,constrained,exceptions,slack,clocks``, commit ``712fb22``)
  passed with shift removal timed (+0.383 ns, fast) and 21,678 excepted
  endpoints (was 21,746).
- Since commit ``68d85da`` the pulse test also checks that every capture
  pulse rises with its functional clock and lasts its high phase, 80 pulses
  on the RTL and on the final netlist (`occ-pulse-1 <occ-pulse-1.rst>`_).
- Since commit ``9d6fc7e`` the bus in ``test=capture`` changes between the
  clock edges, so a capture on the wrong edge takes another vector. The
  inverted-gate mutant of ``u_occ_mod`` is now caught (28 of 30 in
  ``signoff run --only lock,design,bench,mutants`` on that commit).

Release 1.2
~~~~~~~~~~~

Release 1.2 (commit ``4ca3aea``) adds the clear of DROPS by a STATUS write
and the ID 0x4C57_0002. Its plan was reviewed before the patch was written
(design review, rows 14 to 25). The RTL was frozen and ``route-4``'s outline
and pins were reserved, so the change was made as a functional ECO on
``route-4``'s routed database (`eco-2 <eco-2.rst>`_). At the release commit
the RTL and testbench changes are the patch ``eco/drops_clear.patch``,
applied to a copy under ``build/eco_drops``. ``make eco-drops`` synthesises
the copy with the base settings (variant ``drops``) and patches it into the
routed database in the ECO stage. ``signoff/lugworm_dec_eco.toml`` is its
sign-off configuration, with the specification's limits, a ``[frozen]``
table that keeps ports, pins, pin order, outline, placement and clock tree,
and goals derived from the patch. ``make signoff-eco`` rebuilds the release
from ``route-4`` and runs its whole sign-off and the project's scripts, and
``make eco-views`` writes its views to ``build/views_drops``. Commit
``e38a71f`` folds the change into ``rtl/`` and ``tb/``.

The ECO stage ran six times. The fifth run failed electrical on 11 pins of
the net of the ``test_mode`` port buffer (1.069 ns of slew against 1 ns).
The sixth gives the copied gates a buffer of their own behind each port
buffer, and it is release 1.2.

The sixth run started from ``route-4`` rebuilt on a new machine
(``rebuild-2``). ``make finish FLOW_THREADS=8`` of commit ``4997065``
rebuilt it in 1 h 30 min. A whole sign-off run of release 1.1's
configuration on it equalled every recorded figure but the excepted
endpoints (21,678 against 21,746), which the narrowed scan mode files had
changed after release 1.1's recorded run. That figure was recorded again in
commit ``f72740b``, because a run without ``--record``, such as a release
run, compares the figures with the file. ``make signoff-eco
FLOW_THREADS=8`` at commit ``f72740b`` then ran the ECO (45 minutes to the
routed database), its views, its whole ``signoff run --record`` (SIGNOFF
PASS, 30 checks passed) and every project script on its layout, all
passing. The release run (`release-3 <release-3.rst>`_) ended SIGNOFF PASS
with 31 checks passed and every figure equal to the record.

Last, ``make signoff FLOW_THREADS=8`` from a clean clone of commit
``2bf8ab3`` with ``build/`` back ran both releases in one go. Every flow
stage and the ECO were kept by their content stamps. Release 1.1's whole
run ended SIGNOFF PASS (29 passed, record written and unchanged), release
1.2's ended SIGNOFF PASS (30 passed), and every project script passed on
both layouts, in 64 minutes::

    make signoff: every step passed

Figures of the signed-off releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures come from the whole run of ``make signoff`` at commit
``3347884`` and the scripts beside it (`route-4 <route-4.rst>`_). Release
1.2's come from ``make signoff-eco`` at commit ``f72740b`` (``eco-2``).
Both records give the remaining figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``route-4``)
     - Release 1.2 (sixth ECO run)
   * - Worst setup
     - +0.121 ns (slow, SRAM read into ``u_dly``), hclk +1.380 ns (AHB
       address to ``u_regs``), scan_clk +26.8 ns
     - +0.122 ns (slow, SRAM read into ``u_dly``)
   * - Worst hold
     - +0.078 ns (fast, shift), SRAM data inputs +0.319 ns (slow) and
       +0.090 ns (fast)
     - +0.072 ns (fast, shift)
   * - ``rst_mod_n`` recovery and removal
     - +0.828 ns (capture, slow), +0.355 ns (capture, fast)
     - +0.881 ns (capture, slow), +0.353 ns (capture, fast)
   * - Electrical limits
     - met at every corner in every mode
     - met at every corner in every mode, worst slew 0.550 ns against
       0.595 ns (SRAM address pin, slow)
   * - Clock insertion (slow corner)
     - clk_mod 1.81 to 2.44 ns (skew 0.34), hclk 1.87 to 2.37 ns (0.22),
       scan_clk 2.48 to 2.83 ns (0.35), clk_mod leg 0.608 ns
     - capture: clk_mod 2.104 to 2.445 ns (0.341), hclk 2.151 to 2.374 ns
       (0.223), clk_mod leg 0.608 ns
   * - Modulator bus and ``rst_mod_n`` from the clk_mod pin
     - bus setup +2.534 ns, hold +0.075 ns, recovery +2.868 ns, removal
       +0.428 ns
     - bus setup +2.541 ns, hold +0.074 ns, recovery +2.923 ns, removal
       +0.423 ns
   * - Cells
     - 51,948, buffers and ties aside (planned about 32,000, corrected to
       51,948 at 47 taps in ``synth-1`` and ``place-3``)
     - 270 added, 89 removed, 2 resized, 0 moved, 632 nets rerouted
   * - Outline, utilization
     - die 4,092.00 x 687.96 um (2,815,132 um2), core 4,082.40 x
       680.40 um, 58.9% utilization placed and 62.3% routed
     - kept (``[frozen]``)
   * - Power (workload, typical corner)
     - 118.9 mW
     - 119.0 mW
   * - IR drop (VDD, VSS)
     - 0.087%, 0.093%
     - 0.087%, 0.093%
   * - Wire
     - 2.91 m, nothing above Metal5
     - 2.93 m
   * - DRC, LVS
     - main, back-end and well decks clean (590 rules), LVS clean with
       341,870 instances and 65,412 nets
     - main decks clean, LVS clean with 341,498 instances and 65,593 nets
   * - Crossings, gate-level bench
     - 13 of 13, 18 of 18
     - 14 of 14, 20 of 20
   * - Throughput, latency
     - 500 samples per 1000 cycles, 48 cycles to the FIFO write (57 to
       ``m_axis``)
     - latency 48 cycles
   * - Hand-off views
     - 13 files from ``make views``, Liberty and SPEF for slow, fast and
       typical
     - written to ``build/views_drops``
   * - Pulse test
     - 20 captures, two pulses in each domain
     - 20 captures
   * - Scan shift on the final netlist
     - 16 chains (Q delay 0.1 ns)
     - 16 chains, 8,735 flops, 633 in the longest
   * - Four-state run after reset
     - 15,594 checks over 531 words, no X or Z
     - no X or Z
   * - Mutants, coverage
     - 27 of 30, control 20 of 20, lines 99.75%, branches 99.21%
     - 28 of 30, control 20 of 20, lines 99.75%, branches 99.22%

Rebuilds
~~~~~~~~

``rebuild-1`` was ``make signoff`` of commit ``1065668`` from a clean
checkout at the default 4 threads. The flow took 2 h 37 min, and the
sign-off run with the scripts beside it took 33 minutes on 10 jobs. It
ended SIGNOFF PASS with every figure equal to ``signoff.csv``.
``rebuild-2`` is the rebuild on a new machine described under release 1.2.

CI time
~~~~~~~

CI ran every check in series and took 41 minutes (2,484 s), 21 of them in
global placement, before ``make ci`` split into a function group and a
layout group (`ci-1 <ci-1.rst>`_). Global placement takes 17 to 21 minutes
on an idle machine and about 30 with other runs beside it. Dry runs from a
clean clone with an empty home folder took:

.. list-table::
   :header-rows: 1

   * - Commit
     - Load
     - Time
   * - ``2f29b0e``
     - flow and sign-off runs beside it
     - 45 min (2,705 s)
   * - ``5bb474a``
     - flow and sign-off runs beside it
     - 40 min (2,426 s)
   * - ``0da4b50``
     - one ECO run beside it
     - 30 min (1,793 s)
   * - ``045c3d8``
     - idle machine
     - 29 min (1,736 s), global placement 20.0 min

CI took 35 minutes (2,099 s) at the landing before commit ``2bf8ab3``.
Until release 2.0 the routability mode of global placement stayed on,
because it is an input of the released placement, although it ended
without lowering the congestion estimate (1.09 to 1.11 on ``route-3``'s
placement).

Testbench limits and surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 testbench passes a design that leaves a drop in the clear
cycle uncounted. The clear cycle is not visible at the ports and lies
anywhere in a window of 4 clk_mod cycles plus 1 hclk cycle, so
``test=drops_clear`` accepts either count unless the clear lands on the
window's last edge, which the RTL never does. A hand-made mutant of this
kind passed every run.

Two of the 30 drawn mutants survive the testbench from commit ``9d6fc7e``
on (28 of 30 caught, above the 85% bar). The ``route-4`` whole run caught
27, and the third survivor, the clock gate of ``u_occ_mod`` on the inverted
clock, is caught since that commit.

**Delay-line macro with its write clock inverted.** With ``A_CLK`` of one
delay-line macro inverted, the bank writes each vector at the falling edge,
with the address and data set by the rising edge before it, so every word
holds the same vector as before. The read address trails the write address
by DELAY (1 to 255), so no word is read between its two possible write
times. The contents differ only next to a reset. The mutant has already
written the last vector before the reset, and after a reset with the clocks
held it never writes the reset vector to address 0. Those words are read
only in the first DELAY cycles after the release. The use counts skip the
aligned intervals of m = 0 and m = 64, because their vectors may predate
the reset, so no output uses these words. A read of the macro contents
through its BIST port, or a timed simulation of the macro, would observe
this mutant.

**Tree 7's broadcast register without a reset.** In functional mode clk_mod
runs during every reset, so before the release this register loads zero
from the trunk stage, which has a reset. Across a reset with the clocks
held, it keeps the last broadcast word. If that word is a commit, tree 7
copies its shadow set, which the reset has already cleared, into its active
set, so nothing changes. If the word is a load, a stale coefficient
enters tree 7's shadow set. The estimator sends all 16 coefficients before
every commit, so the stale value is overwritten before it can become
active. Only a scan unload of the shadow registers after such a reset would
observe this mutant.

The use-count sum register without a reset is caught by the held reset at
the end of ``test=reset_mod``. That run ends with ``rst_mod_n`` pulsed in
test mode, with ``scan_en`` high and ``scan_clk`` low, just after the
clk_mod edge that sums a use-count set. Neither domain gets an edge during
this reset, so a register without a reset keeps its value across it. If the
summing flag (``summed``) had no reset, the set would be flagged valid after
the release and would add an empty sample to the first calibration window,
and the coefficients read back would no longer match the prediction.
