Repair of the routed design
===========================

This run took the routed database of ``route-2`` (variant ``margin``) as the
base variant and ran the new stage (``make eco``) on it with four threads, in a work area of
its own (``FLOW_WORK`` set on the command line). The stage reads
``6_final.odb`` and ``6_final.sdc`` of the base variant, because sign-off
judged that database and its clock names are already the plain ones that the
SPEF reader needs. The stage ends with the flow's own finish steps on
variant ``eco``.

Why the first ECO did not converge
----------------------------------

The router itself leaves short jogs of zero width onto pins that lie off the
routing grid, at SRAM pins and block pins, and reads them back without
complaint as long as each is a segment of its own. Extraction rewrites the
wire of every net. ``extract_parasitics`` orders each wire into one path from
its driver, and at such a jog the rewritten path holds a step that the router
takes as a diagonal. The first script extracted in the session that then
routed, so the router read these paths back. One extraction of the base
database changed the wire of all 63,564 routed nets, for example this net on
an SRAM pin (DEF)::

    before  + ROUTED Metal2 ( 616405 619500 ) ( * 619920 0 )
            NEW Metal2 ( 616320 619500 ) ( 616405 * )
            NEW Metal3 ( 600480 604380 ) ( 616320 * )
            ...
    after   + ROUTED Metal1 ( 600480 601860 ) Via1_XY ( * 604380 ) Via2_YX ( 616320 * )
            Via2_YX ( * 619500 ) ( 616405 * ) ( * 619920 0 ) ;

The same read-back on the flow's small ``gcd`` example stopped exactly as the
first ECO did::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.42, 94.56) end=(0.84, 95.04), layer Metal3 on net resp_msg[11]

With the SRAM and block-pin nets destroyed, the remaining rewritten wires
were read back as well, and the router found 364,892 violations (mostly
Metal3 shorts and Metal2 minimum area, evenly over the die). The router also
routes again every net that still has guides, wired or not, and the first
script cleared none, so it took every net of the design (158,547 vertical
wires in its track assignment). That count was not reproduced here. A session
that read the same database without extraction, kept every guide and
destroyed 20 wires also assigned tracks to all nets (158,682 vertical wires)
and ended its first iteration at 410 violations.

The routing arguments were not the cause. The main route passes only
``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``, the layers come
from ``set_routing_layers`` (Metal2 to Metal5), the platform sets no
via-in-pin layers, and the database carries the tracks of
``make_tracks.tcl`` (0.48 um across and 0.42 um up on Metal1 to Metal5).

What the stage does now
-----------------------

- Extraction runs in a session of its own (``eco_extract.tcl``) on the base
  database, with the tech LEF's via resistance and the capacitance scaled by
  1.12 (slow) and 0.88 (fast). The repair session reads that database afresh
  and both SPEF files with ``read_spef -corner``. It extracts again only after
  ``5_route.odb`` is written.
- Repair uses the margins of the repair after global routing (20% slew, 30%
  capacitance, 0.1 ns hold). Only new and resized cells are legalised.
- Every net whose pins changed or moved is destroyed and given fresh guides by
  the incremental global route. Every other net loses its guides and keeps its
  wires. The 72 nets with a non-default rule (the clock tree's) are routed
  again too. On ``gcd`` the router read their wires back with 24 spacing
  violations that it could not repair, and with them routed again it ended at
  none.
- A round stops at iteration 7. If the router names shorts against wires
  that it may not move, or a pin without access point (DRT-1231), those nets
  get their guides back and are routed in the next round, three rounds at
  most.

Result
------

The repair found the same misses as sign-off did on ``route-2``, and fixed
them on its own estimate. Routing then did not converge, so the stage
wrote no ``5_route.odb`` and nothing after it. The run was stopped in its
third round, which was set to repeat the second.

::

    ECO:    1 min: before: slow: 23 slew, 9 capacitance, 1 fanout violators, setup +0.212 ns, hold +0.057 ns
    ECO:    1 min: before: fast: 0 slew, 0 capacitance, 1 fanout violators, setup +2.934 ns, hold -0.001 ns
    [INFO RSZ-0039] Resized 16 instances.
    [INFO RSZ-0038] Inserted 28 buffers in 52 nets.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    ECO:    3 min: 294 nets to reroute (72 with a non-default rule), 64031 cells kept in place
    [INFO DRT-0157] Number of guides:     3662
    ECO:   56 min: round 1: violations on 42 nets, routing them again
    ECO:   77 min: round 2: violations on 42 nets, routing them again

The router took only the touched nets (1,202 vertical wires in track
assignment, against 158,682 for the whole design), and the first round went
from 1,432 violations to 38. Those 38 are Metal2 shorts and spacing
violations of 0.2 um, and every one lies on a cell that the repair inserted or
resized: 10 hold buffers (``sg13g2_dlygate4sd3_1``), 6 repair buffers and the
two scan flops ``u_use_count/vec_q[16]`` and ``vec_q[110]``, sized up to
``sg13g2_sdfrbpq_2``. The second round, with the 42 nets on them routed again
from their guides, ended at the same 38 (209, 48, 41, 38, 38, 38). An earlier
run of the stage without rounds stopped at 43 in the same places. The cause
was not found. A likely one, not checked, is that the new cells stand where
fillers stood, under Metal2 wires that untouched nets run over the fillers,
so that their pins cannot be reached. A next attempt could route every net
whose wires cross a new or resized cell, or keep those cells off sites that
such wires cover.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (the stage's own extraction)
     - After the ECO
   * - Pins over the 1 ns slew limit, slow corner
     - 23 (sign-off's worst 1.198 ns)
     - not reached
   * - Pins over their capacitance limit, slow corner
     - 9 (sign-off's worst 88.2 fF)
     - not reached
   * - Pins over the fanout limit of 8 (flow constraints)
     - 1
     - not reached
   * - Worst setup slack, slow / fast (ns)
     - +0.212 / +2.934
     - not reached
   * - Worst hold slack, slow / fast (ns)
     - +0.057 / -0.001
     - not reached
   * - Router violations
     - 0
     - 38 after two rounds

The slew and capacitance counts agree with sign-off's on ``route-2``, and
the worst pins are the same (1.20 ns and 0.09 pF as the stage reports them).
The fanout violator (``place19252/X``, 16 pins) shows with the flow's
constraints, and sign-off's modes did not report it on ``route-2``.

Times on four threads, with the machine shared: extraction session about 2
minutes, repair session to the first route about 4 minutes, pin access 10.5 and 9.4
minutes, first round 52.5 minutes (of which 25.8 for the one stubborn-tiles
iteration), second round 20.7 minutes. The stage ran 82 minutes in all before
it was stopped.

Not run or not checked: the after figures, antenna repair, fill, the finish
steps and GDS of variant ``eco``, and any sign-off check on it. The stage's
own failure checks (touched nets without guides, violations left after the
last round, an unparsed line of the electrical report) were not seen to fail
on a bad input.

Shorts at the new cells
-----------------------

Every one of the 38 markers pairs a net that the stage routes again with an
untouched net that keeps its wire. The first net ends at a pin of a new or
resized cell, and the untouched net runs a Metal2 wire straight over that pin.
For example, at the input of the hold buffer ``hold23651`` (pin ``A`` from
x = 3398.205 to 3398.835 um)::

    violation type: Short
        srcs: net:sel_q\[115\] net:clknet_5_8__leaf_lw_cm_tap_6
        bbox = (3398.3000, 190.9550) - (3398.5000, 191.2450) on Layer Metal2

The box is exactly the Metal2 pad of the pin's access via (0.20 by 0.29 um),
which lies inside the clock wire. The input pins of these cells are less than
0.65 um wide, so a single Metal2 track (0.48 um pitch) crosses them, and pin
access finds no planar access point on a standard cell
(``#stdCellValidPlanarAp = 0``). When an untouched net holds that track, the
router cannot reach the pin without a short. The new cells take the place of
fillers, and the main route ran its Metal2 wires freely over fillers. On the
placement of ``route-2``, 66 of the 94 new and resized cells had a routed wire
of another net over them, among them all 18 cells with shorts, and 22 of the
78 new cells had one over a pin. Why the second round, which routed both
nets of every short again, ended at the same 38 was not found.

The stage now keeps new cells away from such wires. After legalisation it
collects the Metal1 and Metal2 shapes, vias included, of every net that no new
or resized cell connects to. Each new cell with such a shape over a pin is
moved. The shapes within 20 um and two rows of it become placement blockages,
the legaliser runs again, and the blockages are removed after at most four
passes. Resized cells stay where they are, because the resizer chose them for
timing. Every untouched net with a wire within 0.5 um of a resized cell (or of
a new cell still covered after the last pass) gets its guides back and is
routed again. On the ``route-2`` placement, two passes cleared all 22 cells,
and the largest move was 22 um.

The router writes no final DRC report when it ends clean, so the last check
takes the violation count from the last iteration in the log as well. Before,
a clean route would have stopped the stage there.

Result on route-3
-----------------

The stage ran on the routed database of ``route-3`` with four threads. The
new design misses only hold and the fanout limit, so the repair inserted
mostly hold buffers::

    ECO:    1 min: before: slow: 0 slew, 0 capacitance, 2 fanout violators, setup +0.161 ns, hold -0.069 ns
    ECO:    1 min: before: fast: 0 slew, 0 capacitance, 2 fanout violators, setup +3.193 ns, hold -0.082 ns
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 83 hold buffers.
    ECO:    3 min: placement pass 1: 33 of 89 new cells with a routed wire over a pin
    ECO:    3 min: placement pass 2: 0 of 89 new cells with a routed wire over a pin
    ECO:    3 min: 264 nets to reroute (68 with a non-default rule), 64415 cells kept in place
    ECO:    3 min: 16 untouched nets over 5 resized and 0 covered new cells to reroute
    ECO:   27 min: detailed route done

The first route converged in its first round, at iteration 5 of 7, with no
violation left. An earlier run of the same stage, stopped after the antenna
repair, gave the same figures up to there.

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - route-2, old stage (first round)
     - 1,432
     - 148
     - 111
     - 49
     - 45
     - 43
   * - route-3, new stage
     - 1,123
     - 72
     - 62
     - 2
     - 2
     - 0
   * - route-3, route after antenna repair
     - 74
     - 11
     - 14
     - 2
     - 2
     - 2

The route took 23.5 minutes, of which 10.4 for pin access over the whole
design. The antenna check then found 6 nets over the limit (7 pins), and the
repair inserted 8 diodes. The route after it took 26.6 minutes, because the
router again took every net that still has guides (1,062 vertical wires in
track assignment, against 1,060 in the first route). It left two markers at
one place, a short of the same kind::

    violation type: Short
        srcs: net:g_tree\[4\].u_tree/g_element\[14\].shadow\[2\] net:net23621
        bbox = (2618.3000, 171.2150) - (2618.5000, 171.5050) on Layer Metal2

``net23621`` is a net of the repair, from the hold buffer ``hold23622`` to
``place18872``. Before the antenna repair the row held no cell at
x = 2618.4 um (between ``place18872`` and ``g_tree[4].u_tree/_4749_``), so
the short lies at a pin of one of the new diodes, under the Metal2 wire of an
untouched net. The antenna repair places its diodes without the check on
the wires over them. The second round, which routed both nets again, ended at
the same two markers (7, then 2 four times), as the second round did on
``route-2``. The run was stopped there, after 79 minutes, at the time set
for it.

A next attempt could pass the diodes through the same placement check, or
route again every net over them. It could also clear the guides of the nets
that the first route finished, so that the route after the antenna repair
takes only the repaired nets and not all 280 again.

Not run or not checked: the after figures, fill, ``5_route.odb``, the finish
steps and GDS of variant ``eco``, and any sign-off check on it. The stage did
not converge on ``route-3`` within the time set. The check on the final
violation count was seen to fail on a log with a count left, on a log without
a count and on a report with a violation. The placement check found cells
under wires on both designs. The check for rerouted nets without guides was
not seen to fail.

Nets left without wire
----------------------

With every net that has a wire within 0.5 um of a new diode routed again
(commit ``3347884``), the stage ran twice more on ``route-3``, 48 and 52
minutes each on four threads. In both, its route after the antenna repair
(8 diodes on 6 nets, 7 other nets) ended with 0 violations, but the check
after it found nets without wire, and the stage stopped. The first run did
not name them; the second named them and saved its database. Read again,
that database had 26 nets of two pins or
more without a wire and without guides, all of them untouched nets whose
guides the stage had cleared (``u_pack`` nets, tie nets of SRAM inputs,
two clock leaf nets and others near the repaired nets); before the first
route each of them had its wire. The router rips up the wires of nets beside
its repairs, and a net that has no guides is then not routed again, without
a violation to show it. ``route_eco`` now treats a net of two pins or more
without a wire like a violation: the net gets its guides back and is routed
in the next round, and the stage stops with the net's name if it has none
(commit ``0da4b50``).

Result on route-4
-----------------

The stage ran on the routed database of ``route-4`` (the released layout)
with four threads, from 23:46 to 01:05 UTC (79 minutes)::

    ECO:    1 min: before: slow: 0 slew, 0 capacitance, 2 fanout violators, setup +0.121 ns, hold +0.104 ns
    ECO:    1 min: before: fast: 0 slew, 0 capacitance, 2 fanout violators, setup +3.238 ns, hold -0.081 ns
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 88 hold buffers.
    ECO:    2 min: placement pass 3: 0 of 91 new cells with a routed wire over a pin
    ECO:    3 min: 259 nets to reroute (68 with a non-default rule), 64794 cells kept in place
    ECO:    3 min: 8 untouched nets over 2 resized and 0 covered new cells to reroute
    ECO:   24 min: detailed route done
    ECO:   25 min: antenna round 1: 7 diodes on 6 nets, 11 other nets over them routed again
    ECO:   46 min: round 1: nets left without wire on 14 nets, routing them again
    ECO:   66 min: 1 antenna repair rounds
    ECO:   66 min: detailed route ends with no violations
    ECO:   66 min: 5_route.odb written
    ECO:   68 min: after: slow: 6 slew, 0 capacitance, 0 fanout violators, setup +0.126 ns, hold +0.101 ns
    ECO:   68 min: after: fast: 0 slew, 0 capacitance, 0 fanout violators, setup +3.221 ns, hold +0.102 ns

The stage's own figures time the flow's constraints (``6_final.sdc``), which
are stricter than sign-off's at the SRAM clock pins (0.2 ns of hold
uncertainty) and hold the bus and reset from the ``clk_mod`` pin, with the
repair margins of the flow; sign-off found hold met on ``route-4``
(+0.078 ns). Routing converged: the first route ended with 0 violations,
the route after the antenna repair with 0 violations and 14 nets without
wire, and the next round routed those with 0 violations (47, 6, 2, 0).
The flow's finish steps then wrote variant ``eco`` (``6_final.odb``,
``6_final.gds``, netlist and SPEF): ``make eco`` converged on the released
layout.

The repair itself made the design worse at one place. Two of its hold
buffers (``u_dly/hold23797`` and ``u_dly/hold23786``, ``sg13g2_dlygate4sd3_1``)
each drive two buffers over a long wire, and after the route their outputs
reach 1.22 ns and 1.08 ns of slew at the slow corner, over the 1 ns limit
(6 pins). The repair timed the nets that it created without wire
parasitics, because the session holds the SPEF of the base database only.
A next attempt should estimate the new nets' wires before the repair
(or repair the design again on the stage's own extraction after the
route). Sign-off was not run on variant ``eco``, and the released layout
(``route-4``) has no ECO.

Delay cells that drive a long wire
----------------------------------

The stage now gives a new delay cell a ``sg13g2_buf_4`` after it when its
loads span more than 500 um (the flow's own delay cells on ``route-4`` drive
up to 460 um within the limits), so that the buffer drives the wire. It ran
again on ``route-4`` with four threads, from 00:59 UTC, 67 minutes to
``5_route.odb`` (a CI dry run beside it)::

    ECO:    2 min: repair done, 2 delay cells with loads over 500 um given a buffer
    ECO:    2 min: placement pass 3: 0 of 93 new cells with a routed wire over a pin
    ECO:    2 min: 261 nets to reroute (68 with a non-default rule), 64794 cells kept in place
    ECO:   21 min: detailed route done
    ECO:   22 min: antenna round 1: 10 diodes on 6 nets, 13 other nets over them routed again
    ECO:   44 min: round 1: nets left without wire on 15 nets, routing them again
    ECO:   67 min: detailed route ends with no violations
    ECO:   69 min: after: slow: 0 slew, 0 capacitance, 0 fanout violators, setup +0.128 ns, hold +0.101 ns
    ECO:   69 min: after: fast: 0 slew, 0 capacitance, 0 fanout violators, setup +3.221 ns, hold +0.102 ns

The router's counts: first route 893, 59, 44, 4, 3, 3, 0; after the antenna
repair 143, 6, 9, 0, with 15 nets left without wire; their round 91, 5, 2,
0. The repair met every figure of the stage's own check (the flow's
constraints, with its margins) on the stage's own extraction of the result:

.. list-table::
   :header-rows: 1

   * - Figure (stage's extraction, flow constraints)
     - route-4 before
     - after the ECO
   * - Slew, capacitance, fanout violators, slow
     - 0, 0, 2
     - 0, 0, 0
   * - Worst setup, slow / fast (ns)
     - +0.121 / +3.238
     - +0.128 / +3.221
   * - Worst hold, slow / fast (ns)
     - +0.104 / -0.081
     - +0.101 / +0.102
   * - Router violations
     - 0
     - 0

The finish steps then wrote variant ``eco`` (``6_final.odb``,
``6_final.gds``, netlist and SPEF) at 02:20 UTC, 81 minutes after the
start: the stage converges on the released layout and leaves nothing over
the limits that it checks.

Not run: sign-off on variant ``eco``. The stage is not part of
``make signoff``, and the released layout (``route-4``) has no ECO: sign-off
passed it as routed. The stage's checks for nets without guides and for
nets left without wire were seen to act: the stop named 26 nets on
``route-3``, and the rounds routed 14 and 15 nets again on ``route-4``. The
stop on a net without guides to route it with was not seen.

