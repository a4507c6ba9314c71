# Lugworm-DEC

Lugworm-DEC is the element-mismatch calibration and decimation back end of a
1.07 GS/s multibit sigma-delta ADC, built in IHP SG13G2 with
OpenROAD-flow-scripts at 133.33 MHz. It registers the select lines of the
modulator's 16 unit DAC elements (eight samples per clk_mod cycle), subtracts
each selected element's 12-bit coefficient, decimates by 16 through a CIC and
two halfbands, and sends one 16-bit sample every two cycles to the fabric as a
64-bit AXI4-Stream. A background loop correlates each element's use with the
output and updates the coefficients. A 32-bit AHB-Lite slave on hclk carries
the settings, the status and the coefficient readback. The block is one flat
level, `lugworm_dec`, a 6:1 strip with seven SRAM macros along its long edges.

![Routed design](runs/routed.png)

The design has two releases on one outline and one set of pins. Release 1.1
is its fourth layout (`route-4`, above), built by the committed flow and
**signed off**: one whole `signoff run --record` that `make signoff` ran
from a clean clone with `build/` back, every flow stage kept by its content
stamp (`runs/signoff.csv`), ends SIGNOFF PASS in `func`, `shift` and
`capture` at the slow and fast corners, and the project's own scripts pass
on the same layout. Release 1.2 adds the clear of DROPS by a STATUS write
and the ID 0x4C57_0002 as a functional ECO on `route-4`'s routed database
(`make eco-drops`, runs/eco-2.rst), with its own sign-off configuration,
and is **signed off** too: its whole `signoff run --record` ends SIGNOFF
PASS and the project's scripts pass on its layout (Releases). Two items stay listed in signoff/pending: the
kit's extra DRC decks extra0 and extra4, which the whole run leaves out
because they do not end within a session (runs/drc-1.rst), and the CI time
(29 minutes on an idle machine against an aim of 20, runs/ci-1.rst).
runs/route-4.rst gives the run; runs/route-3.rst the classes before it.

## Targets and results

Figures are sign-off figures of `route-4` (extracted parasitics, slow and
fast corners with their RC, 5% derates, uncertainties) from the whole run
that `make signoff` started in a clean clone of commit `3347884`, unless the
row names a project script; the project's scripts ran in the same `make
signoff`. The RTL is frozen at commit `b88f700`. `route-4` was built by the
flow of commit `97de6c1` (the flow stage inputs have not changed since).
Verdict: SIGNOFF PASS, 29 checks passed.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| clk_mod, functional and capture | 7.5 ns (133.33 MHz) | met: setup +0.121 ns at the slow corner (SRAM read into `u_dly`); `rst_mod_n` recovery +0.856 ns (func), +0.828 ns (capture) | `route-4`, `signoff` slack |
| hclk, functional and capture | 10 ns (100 MHz) | met, worst +1.380 ns at the slow corner (AHB address to `u_regs`) | `route-4`, `signoff` slack |
| scan_clk, shift | 40 ns (25 MHz) | met, worst +26.8 ns | `route-4`, `signoff` slack |
| Hold, slow and fast corners | 0.05 ns uncertainty | met: +0.265 ns (slow), +0.078 ns (fast, shift); SRAM data inputs +0.319 and +0.090 ns (route-3: -0.069 and -0.063) | `route-4`, `signoff` slack |
| Electrical limits | Liberty and SDC slew, capacitance, fanout 8 | met at every corner in every mode (route-2: 23 slew and 9 capacitance pins over) | `route-4`, `signoff` electrical |
| Insertion, skew | 2.7 ns (clk_mod, hclk), 3.5 ns (scan_clk); skew 0.6 ns | slow corner: clk_mod 1.81 to 2.44 ns (skew 0.34), hclk 1.87 to 2.37 ns (0.22), scan_clk 2.48 to 2.83 ns (0.35); chain ends within 0.105 ns of their mean; clk_mod port-to-controller leg 0.608 ns (capture) against 0.65 ns | `route-4`, `scripts/clock_report.sh` |
| Modulator bus and `rst_mod_n` from the clk_mod pin | 0.4 to 3.0 ns after the edge at the pin | met in func and capture at both corners: bus setup +2.534 ns, hold +0.075 ns, reset recovery +2.868 ns, removal +0.428 ns (worst of each) | `route-4`, `scripts/bus_timing` |
| Throughput | at least 500 samples per 1000 cycles | 500 | `route-4` whole run, `signoff` goals (bench `test=workload`) |
| Latency, pins to FIFO write | at most 72 clk_mod cycles | 48 (57 to m_axis) | `route-4` whole run, `signoff` goals (bench `test=workload`) |
| Size | about 32,000 cells planned | 51,948 cells, buffers and ties aside; the planned size was corrected to 51,948 at 47 taps | `route-4`, `signoff` size; `synth-1`, `place-3` |
| Outline | die area at most 2,815,200 um2 | die 4,092.00 x 687.96 um (2,815,132 um2), core 4,082.40 x 680.40 um, fixed in the flow settings | `route-4`, `signoff` goals and floorplan check |
| Utilization | 52% at the start | 58.9% after placement, 62.3% routed (cells and macros over the core) | `route-4` |
| Routing layers, supply | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | nothing above Metal5 (2.91 m of wire); routing, antenna and grid checks pass | `route-4`, `signoff` |
| Static IR drop | 2% per rail | 0.087% (VDD), 0.093% (VSS) at 118.9 mW (workload, typical corner), fed at the TopMetal1 pins | `route-4`, `signoff` ir |
| DRC, LVS | none | DRC clean (the kit's main, back-end and well decks, 590 rules; its extra decks left out, runs/drc-1.rst); LVS clean (341,870 instances, 65,412 nets) | `route-4`, `signoff` |
| Equivalence, crossings, structure | proved, listed | equiv and rtl pass; crossings 13 of 13; structure 7 of 7 | `route-4`, `signoff` |
| Gate-level bench | every run on both netlists | 18 of 18 | `route-4`, `signoff` gatesim |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | `make views`: 13 files, Liberty and SPEF for slow, fast and typical, each corner in a session of its own | `route-4` |
| Clock controllers | two pulses per capture, none in shift | 20 captures, two pulses in each domain, on the RTL and on the final netlist; since commit `68d85da` each pulse also rises with its functional clock and lasts its high phase (80 pulses compared on each) | `route-4`, `make signoff` (`scripts/occ_pulse`); runs/occ-pulse-1.rst |
| Scan | 16 chains, each in one domain | shift through all 16 chains passes on the final netlist (Q delay 0.1 ns) | `route-4`, `scripts/scan_shift` |
| No unknown control output after reset | four-state simulation | 15,594 checks, 531 words, no X or Z | `route-4`, `make signoff` (`scripts/four_state`) |
| Bench mutants | 85% of 30, 70% of 20 in control | 27 of 30; control 20 of 20 (28 of 30 with the testbench of commit `9d6fc7e`) | `route-4` whole run, `signoff` mutants; `9d6fc7e`, `signoff --only mutants` |
| Coverage | 90% of lines and branches | lines 99.75%, branches 99.21% | `route-4` whole run, `signoff` coverage |

At-speed capture runs with the functional uncertainties (0.225 ns clk_mod,
0.3 ns hclk, 0.05 ns hold) in the same whole run. Its worst slack (ns) by
capturing clock (recovery and removal: the worst of both resets):

| Capture mode | Setup clk_mod | Setup hclk | Recovery | Hold clk_mod | Hold hclk | Removal |
|---|---|---|---|---|---|---|
| slow corner | +0.121 | +1.380 | +0.828 | +0.265 | +0.390 | +0.874 |
| fast corner | +2.808 | +3.328 | +2.799 | +0.083 | +0.123 | +0.355 |

runs/route-4.rst gives the same for func and shift.

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two groups side by side. One runs the reference model's self-test,
`signoff run --only lock,design,bench,coverage,mutants`, the clock
controller pulse test and the four-state run on the RTL, and `signoff run
--only lock,design,bench` of the release 1.2 configuration on the patched
copy (`make eco-bench`, about 2 minutes more; about 9 minutes in all), with
its lines prefixed `[function]`. The other runs the flow through global
placement with its constraint, macro, supply and floorplan checks,
`signoff run --early` on the placed database and the scan shift on the
placed netlist. Global placement takes most of the time (17 to 21 minutes on
an idle machine, 30 with other runs beside it), so CI should take about 28
minutes on an idle machine; an idle dry run of commit `045c3d8` took 29
minutes (1,736 s), global placement 20 of them. Dry runs from a clean
clone with an empty HOME took 45 and 40 minutes (commits `2f29b0e` and
`5bb474a`) with other flow and sign-off runs beside them, and 30 minutes
(commit `0da4b50`) with one ECO run beside it (runs/ci-1.rst). CI itself
took 35 minutes (2,099 s) at the previous landing.

`make signoff` builds from a clean checkout to GDS, writes the hand-off
views (`make views`), and then runs the whole `signoff run --record` beside
the project's scripts on the final design: the clock report, the
pin-referenced modulator timing (`make bus-timing`), the pulse test and scan
shift on the final netlist, the four-state run and the pulse test on the
RTL, and then release 1.2's `make signoff-eco`. It fails unless both
verdicts are SIGNOFF PASS and every script passes. `make signoff` runs the flow on `FLOW_THREADS=4` unless told otherwise
(`make signoff FLOW_THREADS=8`). `route-4` itself was built on 8 threads:
about 2.5 hours from synthesis, 80 minutes from the clock tree stage on
(runs/route-4.rst). A rebuild of commit `1065668` from a clean checkout at
the default 4 threads took 2 h 37 min for the flow and 33 minutes for the
sign-off run with the scripts beside it on 10 jobs, and every figure equalled
runs/signoff.csv (`rebuild-1` in runs/README.rst). On a new machine,
`make finish FLOW_THREADS=8` of commit `4997065` rebuilt `route-4` in 1 h
30 min, and its whole sign-off run equalled every recorded figure but the
excepted endpoints, recorded since (`rebuild-2`).

Flow stages (`make synth`, `floorplan`, `place`, `cts`, `route`, `finish`)
keep each stage's database under `build/flow`, with a stamp of the content
of its inputs beside it (`flow/stage_stamps.py`). A stage is redone when its
inputs' content changes, and a fresh checkout with `build/` back runs no
stage (runs/stamps-1.rst). For a build made before the stamps, `make
flow-adopt` stamps the databases as built from the current inputs. `make eco`
repairs the routed database as flow variant `eco` and converges on `route-4`
(runs/eco-1.rst); it is not part of `make signoff`, and the released layout
has no ECO. The other
targets are listed by `make help`.

Tools that the project needs, all used where they are installed:
`signoff` (the sign-off command, configured in `signoff/lugworm_dec.toml`
for release 1.1 and `signoff/lugworm_dec_eco.toml` for release 1.2),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, GNU patch, and the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`, with its SRAM macros).

## Releases

Release 1.2 is the commit whose message begins "Release 1.2". It is release
1.1's layout with the DROPS clear and the new ID brought in by the ECO
stage (`make eco-drops`, runs/eco-2.rst): the RTL and testbench changes are
the patch `eco/drops_clear.patch`, applied to a copy under `build/eco_drops`,
and `signoff/lugworm_dec_eco.toml` is its sign-off configuration, with the
specification's limits, a `[frozen]` table that keeps ports, pins, pin
order, outline, placement and clock tree, and goals derived from the patch.
`make signoff-eco` rebuilds it from release 1.1's routed database and runs
its whole sign-off and the project's scripts on it; `make eco-views` writes
its hand-off views to `build/views_drops`.

Release 1.2 is **signed off**. It is the sixth run of the ECO stage, on
`route-4` rebuilt from commit `4997065` on a new machine (a whole sign-off
run of release 1.1's configuration on the rebuilt database equalled every
recorded figure but the excepted endpoints, recorded since, commit
`f72740b`). `make signoff-eco FLOW_THREADS=8` at commit `f72740b` ran the
ECO (45 minutes to the routed database), its views, its whole `signoff run
--record` (SIGNOFF PASS, 30 checks passed) and every project script on its
layout, all passing (runs/eco-2.rst). The release run is recorded in
runs/release-3.rst. The fifth ECO run had failed electrical on 11 pins of
the `test_mode` port buffer's net (1.069 ns of slew against 1 ns); the
sixth gives the copied gates a buffer of their own behind each port buffer.

| Release 1.2 figure | Limit or goal | Measured | Run |
|---|---|---|---|
| Slack, every mode, slow and fast | not negative | setup +0.122 ns (slow, SRAM read into `u_dly`), hold +0.072 ns (fast, shift), recovery +0.881 ns (capture, slow), removal +0.353 ns (capture, fast) | sixth ECO run, whole run, `make signoff-eco` at commit `f72740b` |
| Electrical limits | Liberty and SDC slew, capacitance, fanout 8; port buffers | met at every corner in every mode; worst slew 0.550 ns against 0.595 ns (SRAM address pin, slow) | same |
| Frozen and goals | ports, pins, pin order, outline, placement, clock tree kept; at most 302 cells added, 89 removed, none moved, at most 920 nets | kept, but for the listed cells; 270 added, 89 removed, 2 resized, 0 moved, 632 nets rerouted | same |
| Equivalence, gate-level bench | proved; every run on both netlists | equiv and rtl pass (patched synthesis, patched RTL); gatesim 20 of 20 | same |
| Bench, coverage, mutants (patched RTL) | 10 runs; 90%; 85% of 30 | 15 of 15 items; lines 99.75%, branches 99.22%; 28 of 30, control 20 of 20 | same |
| Crossings, DRC, LVS, IR | listed; none; 2% | 14 of 14; main decks clean (extra decks left out); LVS clean (341,498 instances, 65,593 nets); 0.087% / 0.093% | same |
| Power, wire | | 119.0 mW (workload, typical); 2.93 m | same |
| Clock report | insertion 2.7 ns, skew 0.6 ns, clk_mod leg 0.65 ns | 6 of 6; capture, slow: clk_mod 2.104 to 2.445 ns (skew 0.341), hclk 2.151 to 2.374 ns (0.223), leg 0.608 ns | same, `make eco-clock-final` |
| Modulator bus and `rst_mod_n` from the clk_mod pin | 0.4 to 3.0 ns after the edge | bus setup +2.541 ns, hold +0.074 ns; reset recovery +2.923 ns, removal +0.423 ns | same, `make eco-bus-timing` |
| Pulse test, scan shift, four-state | pass | pulse test on the final netlist and the patched RTL (20 captures); 16 chains, 8,735 flops, 633 the longest; no X or Z after reset | same |

Release 1.1 is commit `7937472`, whose message begins "Release 1.1". Its layout is
`route-4`, signed off by the whole run above; its release run
(`signoff run --release`) is recorded in runs/release-2.rst. The hand-off
views are written by `make views` from that database, and
doc/integration.rst describes them for chip integration. `make signoff`
still rebuilds it, and its figures above stay as they were.

Release 1.0 (commit `82af26d`, whose message begins "Release 1.0") went out from
`route-3`, the best routed database then, and was **not signed off**: its
release run ended SIGNOFF FAIL through slack alone (runs/release-1.rst).
Release 1.1 replaced it.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `hb2_coefficients.vh` is generated by `model/design_filters.py` |
| `tb/` | self-checking Verilator testbench |
| `model/` | Python reference model, filter design and the calibration studies |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `flow/` | ORFS settings, constraints by mode (`flow/sdc`), the Tcl hooks, the stage stamps, the ECO stage and the views |
| `scripts/` | project checks: floorplan targets, clock report, pin-referenced modulator timing, pulse test, scan shift, four-state run, worst-path summary |
| `signoff/` | sign-off configurations of both releases (shared settings in `lugworm_dec.common.toml`, the generated frozen table of release 1.2), the specification's limits and the pending list |
| `eco/` | release 1.2: the RTL and testbench patch, and the registers that it changes |
| `doc/` | specification, interface, arithmetic, design review, capture protocol, integration notes |
| `runs/` | run table, run records and the layout picture |

## RTL freeze

The RTL is frozen at commit `b88f700`, and the routed runs have asked for no
RTL change. The outline derived from its synthesis (specification,
Floorplan) is fixed in the flow settings, because the SoC reserves it. After
freeze an RTL change needs a reason from a report, a review or a failing
test. Release 1.2's change (the DROPS clear and the ID) was asked for as an
ECO: its plan was reviewed before the patch was written (design review,
rows 14 to 25), and the RTL in `rtl/` stays that of release 1.1.

## Status

Release 1.2 (runs/eco-2.rst, runs/release-3.rst), signed off: the whole
sign-off run of the sixth ECO run ends SIGNOFF PASS with 30 checks passed,
and the project's scripts pass on its layout (clock report, bus timing,
pulse test and scan shift on the final netlist, four-state and pulse test
on the patched RTL), all in one `make signoff-eco` at commit `f72740b`.
The specification, its review (design review, rows 14 to 25), the patch,
the testbench (10 runs), coverage and mutants on the patched RTL, the ECO
stage, the frozen table and the goals are in that run. Before it, `route-4`
was rebuilt on a new machine from committed files (`make finish
FLOW_THREADS=8`, 1 h 30 min), and a whole sign-off run of release 1.1's
configuration on it equalled every figure of `runs/signoff.csv` but the
excepted endpoints (21,678 against 21,746), which the narrowed scan mode
files had changed after release 1.1's recorded run; that figure was
recorded again (commit `f72740b`), since a run without `--record`, such as
a release run, compares the figures with the file. Then `make signoff
FLOW_THREADS=8` from a clean clone of commit `2bf8ab3`, with `build/`
back, ran both levels in one go: every flow stage and the ECO kept by their
content stamps, release 1.1's whole run SIGNOFF PASS (29 passed, record
written and unchanged), release 1.2's SIGNOFF PASS (30 passed), and every
project script passing on both layouts: "make signoff: every step passed",
64 minutes.

Since release 1.1, on `route-4`'s layout (no layout change):

- Exceptions: a table of the endpoints under each exception in each mode
  (runs/exceptions-1.rst, `scripts/exception_table`) found the resets of
  every register under the bound from the functional clocks to scan_clk in
  shift mode (9,235 endpoints), with removal unchecked. `shift.sdc` now
  times both resets against scan_clk as well, and `scan_idle.sdc` times the
  scan ports of each chain against its own domain's clock. Sign-off timing
  on route-4 with these files (`--only sdc,constrained,exceptions,slack,clocks`,
  commit `712fb22`) passed, with shift removal now timed (+0.383 ns, fast)
  and 21,678 excepted endpoints (was 21,746).
- The pulse test checks the start and width of every capture pulse, and the
  testbench catches the inverted-gate mutant of `u_occ_mod` (above).

Closed in `route-4` (flow of commit `97de6c1`, whole run and scripts from
`make signoff` at commit `3347884`, runs/route-4.rst):

- Slack in every mode at both corners. The `rst_mod_n` tree is built
  balanced, so recovery from the mean clock arrival (+0.828 ns, capture,
  slow; route-3 -0.390) and removal from the clk_mod pin (+0.428 ns,
  `scripts/bus_timing`) both hold. The SRAM data inputs are repaired with a
  hold margin sized to the measured estimate error (+0.319 / +0.090 ns;
  route-3 -0.069 / -0.063).
- The clk_mod leg of the clock report: 0.608 ns in capture at the slow
  corner against 0.65 ns (route-3: 0.657).
- The routed-design ECO stage: on `route-4`, `make eco` with the scripts of
  commit `e3e0049` repairs, routes to 0 violations and writes variant `eco`;
  its own extraction of the result has 0 slew, capacitance and fanout
  violators, setup +0.128 ns and hold +0.101 ns with the flow's constraints
  (runs/eco-1.rst). Sign-off was not run on that variant.

Closed in `route-3` and held in `route-4` (same runs): the electrical limits
after extraction (0 pins over; route-2: 23 slew and 9 capacitance pins), the
outline as fixed numbers, the pin-referenced timing of the modulator bus and
`rst_mod_n` (design review, row 9), the clock insertion and skew limits, the
crossings (13 of 13), LVS, IR drop (0.093% at worst), equivalence, the
gate-level bench (18 of 18), the latency figure measured to the FIFO write
(48 cycles), and stages redone by content (runs/stamps-1.rst).

Open (each a row of signoff/pending with its figure):

- The kit's extra DRC decks extra0 and extra4 did not end within 4 hours
  on route-2's GDS, and on route-4's extra0 ended clean after 4 h 53 min while extra4 had not ended after 5 h 57 min (runs/drc-1.rst), so the
  whole run sets `[decks] extra_rules = false`. The other four extra decks
  ended clean on route-4's GDS.
- CI took 29 minutes (1,736 s) in a dry run of commit `045c3d8` on an idle
  machine, against an aim of 20; global placement took 20 of them
  (runs/ci-1.rst).
- Two of the 30 drawn mutants survive (28 of 30 caught, above the 85%
  bar); each is argued below. The route-4 whole run (commit `3347884`)
  caught 27. The third survivor, the clock gate of `u_occ_mod` on the
  inverted clock, is caught since commit `9d6fc7e` (`signoff run --only
  lock,design,bench,mutants` on that commit's testbench): in `test=capture`
  the bus changes between the clock edges, so a capture on the wrong edge
  takes another vector. `scripts/occ_pulse` also checks that every capture
  pulse starts on a rising edge of its functional clock and lasts its high
  phase (runs/occ-pulse-1.rst).
- A weakness of the release 1.2 testbench: a design that leaves a drop in
  the clear cycle uncounted passes it. The clear cycle is not visible at the
  ports and lies anywhere in a window of 4 clk_mod cycles plus 1 hclk cycle,
  so `test=drops_clear` accepts either count unless the clear lands on the
  window's last edge, which the RTL never does (a hand-made mutant of this
  kind passed every run).

Surviving mutants:

**Delay-line macro with its write clock inverted.** With `A_CLK` of one delay-line macro inverted, the bank writes each vector at the falling edge. It uses the address and data set by the rising edge before it, so every word holds the same vector as before. The read address trails the write address by DELAY (1 to 255), so no word is read between its two possible write times. The contents differ only next to a reset. There the mutant has already written the last vector before the reset, and after a reset with the clocks held it never writes the reset vector to address 0. Those words are read only in the first DELAY cycles after the release. The use counts skip the aligned intervals of m = 0 and m = 64, because their vectors may predate the reset, so no output uses these words. A read of the macro contents through its BIST port, or a timed simulation of the macro, would observe this mutant.

**Tree 7's broadcast register without a reset.** In functional mode clk_mod runs during every reset, so before the release this register loads zero from the trunk stage, which does have a reset. Across a reset with the clocks held, it keeps the last broadcast word. If that word is a commit, tree 7 copies its shadow set into its active set. The reset has already cleared the shadow set, so nothing changes. If the word is a load, a stale coefficient enters tree 7's shadow set. The estimator sends all 16 coefficients before every commit, so the stale value is overwritten before it can become active. Only a scan unload of the shadow registers after such a reset would observe this mutant.

The use-count sum register without reset is killed by the held reset at the end of `test=reset_mod`: The reset_mod run ends with `rst_mod_n` pulsed in test mode, with `scan_en` high and `scan_clk` low, just after the clk_mod edge that sums a use-count set. Neither domain gets an edge during this reset, so a register without a reset keeps its value across it. If the use counts' summing flag (`summed`) had no reset, the set would be flagged valid after the release. It would then add an empty sample to the first calibration window, and the coefficients you read would no longer match the prediction. This test kills the mutant in which `summed` is never reset.

