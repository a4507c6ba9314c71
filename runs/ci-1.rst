CI with the function checks beside the flow
===========================================

CI ran every check in series and took 41 minutes (2,484 s) at the last
landing, 21 of them in global placement. ``make ci`` now runs the reference
model, the function checks through ``signoff``, the pulse test and the
four-state run as one group, beside the flow through global placement, its
checks, ``signoff run --early`` and the scan shift as the other, with the
flow at 8 threads.

Two dry runs of ``.ci/run`` from a clean clone with an empty HOME, on this
machine with flow and sign-off runs beside them (load 12 to 20 on 15 cores):

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Function group
     - Global placement
   * - ``2f29b0e``
     - passed
     - 45 min (2,705 s)
     - 7 min
     - 30 min
   * - ``5bb474a``
     - passed
     - 40 min (2,426 s)
     - 7 min
     - about 28 min

The function group now ends long before the flow, so CI takes as long as the
flow group: synthesis, floorplan, global placement (17 to 21 minutes on an
idle machine), scan stitching (3 minutes), the checks and the early run. No
run was made on an idle machine, so the 20-minute aim is not shown, and the
flow group alone is above it. Scan stitching spends its 3 minutes tracing
each flop's clock through nets of thousands of pins, and a cache per net
would save most of it; it was not changed, because it is an input of the
placement stage of the routed design.

A third dry run, of commit ``0da4b50`` (the flow of release 1.1), from a
clean clone with an empty home folder, passed in 30 minutes (1,793 s), with
one ECO run on four threads beside it. Its global placement took 19.1
minutes, of which 2.8 for scan stitching; synthesis 2.0 and the floorplan
2.4. Global placement spends most of its iterations in the routability
mode, which ended six rounds without lowering the congestion estimate
(1.09 to 1.11) on route-3's placement, and changing it would change the
released placement, so it was not changed. CI stays above the 20-minute
aim.


A fourth dry run, of commit ``045c3d8`` (release 1.2 recorded), ran on the
new machine from a clean clone with an empty home folder and nothing else
running: ``.ci/run`` passed in 29 minutes (1,736 s). Its global placement
took 20.0 minutes (scan stitching included), synthesis 1.4. So on an idle
machine CI takes about 29 minutes, and the 20-minute aim is missed by the
flow group alone, for the cause above.

A fifth dry run, of commit ``9c53399`` (release 2.0's flow, with the
routability mode left out of global placement and without the patched-copy
bench), ran from a clean clone with an empty home folder at lower priority
(``nice -n 10``) beside a detailed route on eight threads:
``.ci/run`` passed in 24 minutes (1,444 s). Its global placement took 13.3
minutes (scan stitching included), synthesis 3.2 and the floorplan 1.5.
The function group ended well before the flow group. CI still misses the
20-minute aim, and no run has been made on an idle machine since; the
timing-driven placement's own iterations are now most of the flow group.

The CI runs of the landings themselves, on the CI's own machine, took
1,280 s for commit ``899af49`` and 1,048 s for commit ``b229c1d``, the
first landing within the 20-minute aim. With one run under the aim and
the one before it 80 s over, the README lists CI time as close to its aim
rather than as an open item.

A sixth dry run, of commit ``b1249f4`` (document changes only since
``b229c1d``), ran from a clean clone with an empty home folder on an
otherwise idle machine, at ``nice -n 5``: ``.ci/run`` passed in 985 s
(16.4 minutes). The function group (design, bench, coverage, and mutants
2 of 2 items) and the flow group (constraints, exceptions, early run,
scan trace and shift of 16 chains) both passed.

The CI run of the landing of ``d55f266`` took 1,056 s. Three more dry runs
from clean clones with an empty home folder, one after the other on a new
machine with nothing else running, measure what ``make hb2-taps`` adds to
the function group:

.. list-table::
   :header-rows: 1

   * - Commit
     - Function group
     - Result
     - Global placement
     - Function group ends
   * - ``d55f266``
     - without ``make hb2-taps``
     - passed in 1,353 s
     - 13.3 min
     - 308 s
   * - ``5ad83c1``
     - nine lengths, three side by side, two compiler jobs each
     - passed in 1,453 s
     - 15.0 min
     - 729 s
   * - ``838c8f9``
     - nine lengths at ``nice -n 10``, two side by side
     - passed in 1,399 s
     - 13.5 min
     - 939 s

This machine is slower than the one of the earlier dry runs: the flow group
of ``d55f266`` alone takes 1,353 s here. The function group still ends long
before the flow group, and at low priority the builds add 46 s to CI. At
the landing's 1,056 s that would give about 1,100 s, within the 20-minute
aim, but no landing with ``make hb2-taps`` has been timed yet.
