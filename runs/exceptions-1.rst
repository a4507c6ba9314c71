Exceptions-1: endpoints under each timing exception on route-4
==============================================================

Sign-off of route-4 times 79,308 endpoints (26,436 in each mode) and reports
21,746 excepted endpoints under 22 exceptions. The 22 are the 12 lines of
``set_max_delay`` and ``set_false_path -hold`` plus the 10 lines of
``set_case_analysis``. Case analysis is counted as an exception there but
covers no endpoints of its own. The 21,746 is a sum over modes and lines, so
an endpoint under both halves of a bound (``set_max_delay`` and its
``set_false_path -hold``) is counted twice. It is the sum of the
``matched`` column below.

``scripts/exception_table/run.sh`` reads the final database with the slow
corner's extracted parasitics and one mode at a time, and times every path
from each start group (the registers reached by each set of clocks, and each
input bus) to every endpoint. This is done once as constrained, and once
with the false paths lifted (``unset_path_exceptions``), so that only the
delay bounds remain. ``matched`` counts the endpoints of paths that fit the
line's ``-from`` and ``-to``, which is the sign-off figure. ``governed``
counts the endpoints where the line is the exception that wins, ranked as the
timer ranks them (a port in ``-from`` before a clock). The script checks the
first timing against this ranking. Every path given to a bound must carry its
value, every path given to a hold false path must be gone, and every other
path must be clocked. All three modes passed that check.

Counts per mode
---------------

.. list-table::
   :header-rows: 1

   * - Line
     - Exception
     - func matched / governed
     - shift matched / governed
     - capture matched / governed
   * - common.sdc:62, 63
     - clk_mod to hclk bound, hold cut
     - 252 / 246
     - 1 / 1
     - 360 / 246
   * - common.sdc:66, 67
     - hclk to clk_mod bound, hold cut
     - 32 / 26
     - 0 / 0
     - 281 / 26
   * - common.sdc:73, 74
     - rst_mod_n to hclk bound, hold cut
     - 6 / 6
     - 0 / 0
     - 332 / 332
   * - common.sdc:75, 76
     - hresetn to clk_mod bound, hold cut
     - 6 / 6
     - 0 / 0
     - 269 / 269
   * - scan.sdc:11, 12
     - scan_clk to clk_mod and hclk bound, hold cut
     - not read
     - 99 / 99
     - not read
   * - scan.sdc:15, 16
     - clk_mod and hclk to scan_clk bound, hold cut
     - not read
     - 9,235 / 9,235
     - not read

Each pair has the same count on both lines. Doubled and summed, the matched
counts give 592 (func), 18,670 (shift) and 2,484 (capture), which is 21,746.
The difference between matched and governed in func and capture is the
reset ports' paths. ``rst_mod_n`` and ``hresetn`` are launched by clk_mod and
hclk, so lines 62 and 66 match them, but lines 73 and 75 name the ports and
win.

What each exception covers
--------------------------

``common.sdc:62`` governs 246 endpoints in func and capture. 230 are
register crossings, and 229 of them are those its comment names: the held
status word into ``u_stat_sync`` (218), the FIFO write pointer into its
synchroniser (9) and the request and acknowledge synchronisers (2). The 230th
is ``u_occ_mod/done`` into the start synchroniser of ``u_occ_h``, a
synchroniser that the comment does not list. The other 16 are scan ports:
``scan_out[0]`` to ``scan_out[14]``, which end clk_mod chains but carry an
hclk output delay from scan_idle.sdc, and ``scan_in[15]``, which carries a
clk_mod input delay but starts the hclk chain at
``u_cfg_sync/u_mod_reset_sync/catch_stage[0]``.

``common.sdc:66`` governs 26. 25 are named crossings: the held settings into
``u_cfg_sync`` (14), the FIFO read pointer (9) and two synchronisers. The
26th is ``scan_out[15]``, the hclk chain's end, under its clk_mod output
delay.

``common.sdc:73`` and ``75`` cover in func only the catch flops of the reset
copies (6 ``RESET_B`` each). In capture they cover the raw resets that the
test-mode bypass passes into the other domain: 322 and 259 D pins, 6 catch
flops each and 4 SRAM enables each. These are the paths their comment names.

``scan.sdc:15`` in shift covers no path of the kind its comment gives.
The functional clocks are held at the OR gates, so no register in either
domain is clocked by them, and every one of the 9,235 endpoints is reached
from an input port whose delay counts from clk_mod or hclk.

.. list-table::
   :header-rows: 1

   * - Start
     - Endpoints
     - Paths
   * - rst_mod_n
     - ``RESET_B``, clk_mod domain and 6 hclk catch flops
     - 7,880
   * - hresetn
     - ``RESET_B``, hclk domain and 6 clk_mod catch flops
     - 613
   * - rst_mod_n, hresetn
     - D pins through the test-mode bypass (322 hclk, 259 clk_mod)
     - 581
   * - rst_mod_n, hresetn
     - SRAM enables
     - 8
   * - mod_sel, mod_frame, m_axis_tready, AHB inputs
     - D pins, not selected while scan_en is high
     - 261

An endpoint reached from several ports is counted once for each, so the
rows add up to 9,343. Every register's reset is therefore bounded at 20 ns with its removal check
dropped, in the mode in which the tester drives the resets. ``scan.sdc:11``
covers 99 functional outputs launched by the scan flops, which the comment
does not name either.

Narrowed constraints
--------------------

Two edits were first tried in copies of the SDC files, each corner read in a
session of its own with the same extracted parasitics, derates and
uncertainties: the resets timed against scan_clk in shift mode, with the
copies launched by the functional clocks cut by a false path, and the scan
ports of each chain timed against its own domain's clock outside shift mode.

.. list-table::
   :header-rows: 1

   * - Paths that become timed
     - Endpoints
     - Setup or recovery, slow (ns)
     - Hold or removal, fast (ns)
   * - shift, resets to ``RESET_B`` from scan_clk
     - 8,493
     - 25.320
     - 0.383
   * - shift, resets to D and SRAM enables from scan_clk
     - 589
     - 21.229
     - 0.582
   * - func, ``scan_in`` to ``SCD`` in its own domain
     - 16
     - 4.978
     - 0.113
   * - func, ``scan_out`` in its own domain
     - 16
     - 4.793
     - 0.234

Both edits went into the sign-off mode files only (``shift.sdc`` and
``scan_idle.sdc``). ``scan.sdc`` and ``common.sdc`` are inputs of every flow
stage of the released layout, and a change there would rebuild ``route-4``.

Put through ``signoff run --only sdc,constrained,exceptions,slack,clocks`` on
route-4, the false path failed two checks::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 23 exceptions match no path in any mode: set_false_path at flow/sdc/shift.sdc:30
    FAIL  constrained  25 of 26 items passed
            fail crossings/shift: clk_mod to scan_clk: no bound on the paths to
            g_tree[0].u_tree/g_element[0].active[0]$_DFFE_PN0P_/RESET_B, ... and 8204 more

Sign-off wants a bound on every path between two clocks, and a false path
overrides it. The final ``shift.sdc`` therefore keeps the bound of
``scan.sdc`` on the copies launched by the functional clocks and adds the
scan_clk input delays of the resets beside them, so that recovery and
removal of every register are timed against scan_clk as the tester drives
the resets. ``scan_idle.sdc`` gives the scan ports of chains 0 to 14 only
clk_mod and those of chain 15 only hclk. The same checks then passed on
route-4 (commit of this record)::

    PASS  slack        63 of 63 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       21 of 21 items passed
    PASS  sdc          31 of 31 items passed
    figures: setup_slack_ns=0.12054 hold_slack_ns=0.077624 timed_endpoints=79308
             exceptions=22 excepted_endpoints=21678

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - excepted endpoints (sign-off)
     - 21,746
     - 21,678
   * - ``scan.sdc:15`` in shift
     - 9,235 endpoints, timed only under its bound
     - 9,235 still matched, of which the 9,082 reached from the resets
       (8,493 ``RESET_B``, 589 D pins and SRAM enables) are also timed
       against scan_clk
   * - worst setup, hold (sign-off)
     - +0.121, +0.078 ns
     - +0.121, +0.078 ns

``scan.sdc:11`` covers 99 functional outputs launched by scan flops in shift
mode. The tester does not strobe them while it shifts, and the bound keeps
them within half the scan period. ``common.sdc:73`` and ``75`` cover in func
the catch flops of the reset copies, whose reset is the other domain's reset
port. That is the asynchronous assertion of ``reset_sync``, which the
crossing table lists. Their comments, and those of ``scan.sdc``, name less
than they cover; they were not edited, for the reason above.

Not checked
-----------

The table script ran before the edits only. It refuses ``-through``, rise
and fall options, clock groups and disabled arcs, and the counts were taken
at the slow corner only. A start group of registers reached by two clocks
could hide a crossing behind a worse path to the same endpoint. The script
reports such a group, and none launched two clocks on route-4.
