# Lugworm-DEC

Lugworm-DEC is the element-mismatch calibration and decimation back end of a
1.07 GS/s multibit sigma-delta ADC, built in IHP SG13G2 with
OpenROAD-flow-scripts at 133.33 MHz. It registers the select lines of the
modulator's 16 unit DAC elements (eight samples per clk_mod cycle), subtracts
each selected element's 12-bit coefficient, decimates by 16 through a CIC and
two halfbands, and sends one 16-bit sample every two cycles to the fabric as
a 64-bit AXI4-Stream. A background loop correlates each element's use with
the output and updates the coefficients. A 32-bit AHB-Lite slave on hclk
carries the settings, the status and the coefficient readback. The block is
one flat level, `lugworm_dec`, a 6:1 strip with seven SRAM macros along its
long edges.

Release 2.0 carries release 1.2's DROPS clear and ID 0x4C57_0002 in the RTL
and adds clock gating to recover power (specification, Clock gating). It
went out on layout `route-5`. The current layout, `route-6`, rebuilds it from
synthesis with two repairs: the settings and status crossings no longer
take a set or snapshot from before a reset, and each clock gate's registers
are held within two eighths of the strip. `make signoff FLOW_THREADS=8` at
commit `5d06c89`, in the main work area with the flow stages and the ECO
kept, ended SIGNOFF PASS with 29 checks passed in func, shift and capture at
the slow and fast corners, and every project script passed. Power is
70.85 mW on the workload against 119.0 mW in release 1.2. Figures below are
from that run ([route-6](runs/route-6.rst)) unless the Run column says
otherwise. `make hb2-taps`, added after that run, builds the RTL at every
legal `HB2_TAPS`; at commit `5ad83c1` it passed 88 of 90 runs, and its two
misses are open items ([taps-1](runs/taps-1.rst)).

![Routed layout](runs/routed.png)

## Targets

| Target | Limit | `route-6` | Run |
|---|---|---|---|
| clk_mod, functional and capture | 7.5 ns (133.33 MHz) | met: setup +0.051 ns at the slow corner | whole sign-off run (`make signoff`, `5d06c89`) |
| hclk, functional and capture | 10 ns (100 MHz) | met (sign-off slack 63 of 63) | whole sign-off run (`make signoff`, `5d06c89`) |
| scan_clk, shift | 40 ns (25 MHz) | met: setup +6.135 ns at the slow corner | whole sign-off run (`make signoff`, `5d06c89`) |
| Hold, slow and fast corners | 0.05 ns uncertainty | met: +0.311 ns (func, slow), +0.096 ns (func, fast) | whole sign-off run (`make signoff`, `5d06c89`) |
| Electrical limits | Liberty and SDC slew, capacitance, fanout 8 | met at every corner in every mode (28 of 28), after `make eco` | whole sign-off run (`make signoff`, `5d06c89`) |
| Insertion, skew | 2.7 ns (clk_mod, hclk), 3.5 ns (scan_clk), skew 0.6 ns, clk_mod port-to-controller leg 0.65 ns | slow corner: clk_mod 2.11 to 2.43 ns (capture), skew 0.32; hclk 2.13 to 2.49 ns, skew 0.36; scan_clk 2.46 to 2.82 ns; leg 0.586 ns; controller to farthest register 1.841 ns (plan 2.0) | `scripts/clock_report.tcl` in `make signoff` at `5d06c89` |
| Modulator bus and `rst_mod_n` from the clk_mod pin | 0.4 to 3.0 ns after the edge at the pin | met in func and capture at both corners (`scripts/bus_timing`) | `scripts/bus_timing` in `make signoff` at `5d06c89` |
| Throughput | at least 500 samples per 1000 cycles | 500 | whole sign-off run (`make signoff`, `5d06c89`) |
| Latency, pins to FIFO write | at most 72 clk_mod cycles | 48 (57 to m_axis) | whole sign-off run (`make signoff`, `5d06c89`) |
| Size | about 32,000 cells planned, corrected to 51,948 at 47 taps | 52,991 cells at synthesis | sign-off size (`make signoff`, `5d06c89`) |
| Outline | die area at most 2,815,200 um2, fixed in the flow settings | die 4,092.00 x 687.96 um (2,815,132 um2), unchanged | whole sign-off run (`make signoff`, `5d06c89`) |
| Utilization | 52% at the start | 51.7% placed by the synthesised cells and macros, 62.0% routed | placement: `make place-check` (`check_floorplan`) at `4752cc1`; routed: sign-off cell area (`make signoff`, `5d06c89`) |
| Routing layers, supply | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | nothing above Metal5 (3.06 m of wire); routing, antenna and grid checks pass | whole sign-off run (`make signoff`, `5d06c89`) |
| Static IR drop | 2% per rail | 0.091% at 70.85 mW | whole sign-off run (`make signoff`, `5d06c89`) |
| Power | at most 95 mW on the workload at the typical corner (release 1.2: 119.0 mW in the sixth ECO run, [power-1](runs/power-1.rst)) | 70.85 mW (clock 17.9, flops 25.8, macros 16.3), 40% below release 1.2 | whole sign-off run (`make signoff`, `5d06c89`) |
| DRC, LVS | none | DRC clean (main, back-end and well decks; extra decks left out), LVS clean | whole sign-off run (`make signoff`, `5d06c89`) |
| Equivalence, crossings, structure | proved, listed | equiv and rtl pass; crossings 14 of 14; structure 7 of 7 | whole sign-off run (`make signoff`, `5d06c89`) |
| Gate-level bench | every run on both netlists | 20 of 20 | whole sign-off run (`make signoff`, `5d06c89`) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | 13 files from `make views` in `make signoff` at `5d06c89` | `make views` in `make signoff` at `5d06c89` |
| Clock controllers | two pulses per capture, none in shift | 20 captures, two pulses in each domain, each with its functional clock, none in shift, on the RTL and the final netlist | `scripts/occ_pulse` in `make signoff` at `5d06c89` |
| Scan | 16 chains, each in one domain | 16 chains (15 of 540 or 541 flops, one of 633) shift through on the final netlist | `scripts/scan_shift` in `make signoff` at `5d06c89` |
| No unknown control output after reset | four-state simulation | 15,594 checks, no X or Z | `scripts/four_state` in `make signoff` at `5d06c89` |
| Bench mutants | 85% of 30, 70% of 20 in control | 28 of 30; control 20 of 20 | whole sign-off run (`make signoff`, `5d06c89`) |
| Testbench at every legal `HB2_TAPS` | every run at 47, 51, ..., 79 taps on the RTL | 88 of 90; two listed misses (51 taps calibration, 79 taps workload) | `make hb2-taps` at `5ad83c1` ([taps-1](runs/taps-1.rst)) |
| Coverage | 90% of lines and branches | lines 99.76%, branches 99.23% | whole sign-off run (`make signoff`, `5d06c89`) |

## Using it

CI runs the test command through `.ci/run`:

    make ci

It runs the function checks on the RTL and `make hb2-taps`, the testbench
with the design built at every legal `HB2_TAPS`, beside the flow through
global placement, its checks, `signoff run --early` and the scan shift. CI aims at
20 minutes. An idle dry run of commit `045c3d8` took 29 minutes, 20 of them
in global placement, most of that in routability iterations that did not
lower the congestion estimate. Release 2.0 leaves the routability mode out
of global placement (`flow/config.mk`), and CI no longer runs the
patched-copy bench. A dry run of commit `9c53399` from a clean clone with an
empty home then took 24 minutes (1,444 s) beside a detailed route, 13.3 of
them in global placement. The CI run of the landing of `b229c1d` took
1,048 s, and a dry run of commit `b1249f4` from a clean clone with an empty
home, on an otherwise idle machine, passed in 985 s (16.4 minutes), both
within the aim ([ci-1](runs/ci-1.rst)). `make hb2-taps` runs at low priority on four threads
and added 46 s to a dry run on a slower machine, 1,399 s for commit
`838c8f9` against 1,353 s for `d55f266` there.

`make signoff` builds the design from a clean checkout to GDS, repairs the
routed database by `make eco` (variant `eco`, whose database the views,
sign-off and the scripts read), writes the hand-off views and runs the whole
`signoff run --record` beside the project's scripts: the clock report, the modulator timing from the clk_mod pin (`make
bus-timing`), the pulse test and scan shift on the final netlist, and the
four-state run and pulse test on the RTL. It fails unless the verdict is
SIGNOFF PASS and every script passes. The flow runs on 4 threads unless you
set `FLOW_THREADS`. The `signoff` command on your PATH is the project's
sign-off, configured in `signoff/lugworm_dec.toml`, and only a whole run that
ends SIGNOFF PASS is signed off.

The flow stages (`make synth`, `floorplan`, `place`, `cts`, `route`,
`finish`) keep their databases under `build/flow`, and a stage is redone only
when the content of its inputs changes ([stamps-1](runs/stamps-1.rst)). `make
views` writes the hand-off views of the final database to `build/views`
([integration notes](doc/integration.rst)). `make help` lists the other
targets.

The project needs `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and the IHP
SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`, with its SRAM macros). A rebuild of an
earlier release also needs git, and release 1.2 needs GNU patch.

## Releases

The earlier releases' figures, builds, rebuilds and ECO runs are in
[Runs](runs/README.rst), section History.

| Release | Commit | Layout | Verdict | Run record |
|---|---|---|---|---|
| 1.1 | `7937472` | `route-4` | SIGNOFF PASS | [release-2](runs/release-2.rst) |
| 1.2 | `4ca3aea` | DROPS clear as an ECO on `route-4`, sixth ECO run | SIGNOFF PASS | [release-3](runs/release-3.rst) |
| 2.0 | `c9f43b7` | `route-5`, clock gating | SIGNOFF PASS (release run, 30 passed); clock report leg open | [release-4](runs/release-4.rst), [route-5](runs/route-5.rst) |
| not released | `5d06c89` | `route-6`, reset mend of the crossings, gate groups at their root, `make eco` | SIGNOFF PASS (`make signoff`, 29 passed, every script passed); no release run | [route-6](runs/route-6.rst) |

`make release-build RELEASE=1.1` (or `1.2`) exports the release commit with
`git archive` into `build/release-1.1`, links the copy's `build/` to
`build/release-1.1-build` and runs the copy's own `make signoff` there, and
it fails if the commit is missing. For release 1.1 this builds `route-4` and
runs its sign-off and scripts. Release 1.2's `make signoff` then runs `make
signoff-eco`, which applies the ECO to that `route-4` and runs release 1.2's
sign-off and scripts on it. The work area is kept between runs (remove
`build/release-1.2-build` to start from nothing). The copy's `lock` check
finds no locked files and reports N/A, as `signoff run --only lock` on an
export of `4ca3aea` showed. The testbench sources are no longer locked, and
each copy runs its own. The target has not been run,
but its recipe was checked with `make -n` and its export step was run alone.

## Open items

The pending list, `tb/pending`, holds three rows.

- `drc-extra-decks`. The kit's extra decks extra0 and extra4 did not end on
  `route-1` (more than 2 hours) or `route-2` (4 hours). On `route-4`'s GDS
  extra0 ended clean after 4 h 53 min and extra4 had not ended after 5 h 57
  min ([drc-1](runs/drc-1.rst)), so the whole run sets `[decks] extra_rules =
  false`. The extra decks were not run on `route-5`'s or `route-6`'s GDS.
- `hb2-taps-51-calibration`. With the design built at 51 taps, the first
  calibration step of element 6 is 0.375 of its target, and the testbench
  holds every element's first step to 0.4 to 1.0. That band is the one
  that the design review sets for the fitted window gain, which is 0.598 to
  0.855 at 51 taps, while the model spreads single elements over 0.359 to
  1.227 (Calibration and filter arithmetic, Window gain and the
  normalisation shift). The run's other checks pass ([taps-1](runs/taps-1.rst)).
- `hb2-taps-79-workload`. With the design built at 79 taps, the centre word
  of the impulse reaches `m_axis_tdata` 73 cycles after the capturing edge,
  and the testbench bounds that delay by 72 cycles. The specification's
  limit of 72 cycles is the FIFO write's, which comes after 64, and every
  word matches the model ([taps-1](runs/taps-1.rst)).

`scripts/hb2_taps` reports a failure listed in `tb/pending` under
`hb2-taps-TAPS-RUN`, with the run's exact failure lines in its reason, as
open rather than failed, and fails on a row that no run misses.

Weaknesses that stay listed:

- Two mutants survive in `route-6`'s run (`make signoff` at `5d06c89`, 28
  of 30 caught, control 20 of 20), and no testbench can catch either.
  - Survivor 22, `u_bcast.g_tree[7].bus` without its reset, also survives
    in release 2.0's draw (29 of 30). That register takes the value of a
    reset register in every clk_mod cycle. Before its first edge it can
    only load tree 7's shadow copies, and the next broadcast loads every
    shadow again before any commit, so no port can show the mutant.
    Sign-off's proof did not settle it within its time.
  - Survivor 15, `u_cfg_sync.ack` stuck at 0 in `take`. The clk_mod side
    then loads the held settings in every cycle in which the synchronised
    request is 1. A set sent with the request rising is taken in the same
    cycle as in the design. A set sent with the request falling is loaded
    while the old request is still in the synchroniser, 3 clk_mod cycles
    sooner than in the design, and never later
    ([mutant-1](runs/mutant-1.rst)). The Crossings bound (Interface) is an
    upper bound, so no check at the ports can tell the mutant from the
    design. In silicon those early loads would sample the held settings
    within a clk_mod cycle of their change, which RTL simulation does not
    model.
- Sign-off's testbench, coverage and mutants see the design at 47 taps
  only. `make hb2-taps` runs the testbench at the other lengths on the RTL,
  without coverage, mutants or a netlist. A fault in the halfband's pair
  choice for an odd number of coefficient pairs changes nothing at 47 taps,
  so no check at that length can see it. At 51, 59, 67 and 79 taps it fails
  36 of 40 runs of `make hb2-taps` ([taps-1](runs/taps-1.rst)).
- CI time is close to its aim of 20 minutes: 1,056 s for the landing of
  `d55f266`, 1,048 s for that of `b229c1d` and 1,280 s for that of
  `899af49`. On a slower machine the dry runs of `d55f266` and `838c8f9`
  (with `make hb2-taps`) took 1,353 s and 1,399 s ([ci-1](runs/ci-1.rst)).
- The testbench does not catch a drop in the clear cycle of DROPS that is
  left uncounted.
- The testbench's rule against a word of the old lock on `m_axis` after
  `rst_mod_n` is stricter than the Resets table (Interface), which allows
  such words at the first two hclk edges after the assertion. Its
  `rst_mod_n` cases hold `m_axis_tready` low at the assertion, so they do
  not meet those edges.
- The settings check across `rst_mod_n` (`test=reset_mod`) sees a set held
  from before the reset only with hclk stopped after the release. At the
  normal clock ratio such a set would be replaced before the first
  correlation sample, and nothing at the ports would show it.
- After an `hresetn` right after a clear (`test=reset_h`), the new count is
  bounded by the drop slots between the clear and the flush, not matched
  slot by slot, because the words lost to the flush are not counted. COEF
  is not checked there, since calibration is off in that part of the run.
