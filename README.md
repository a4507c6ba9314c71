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
and adds clock gating to recover power
([specification](doc/specification.rst), Clock gating). Its layout is being
built, and its figures will come from its whole sign-off run.

![Routed layout](runs/routed.png)

## Targets

| Target | Limit | Release 2.0 |
|---|---|---|
| clk_mod, functional and capture | 7.5 ns (133.33 MHz) | not yet measured |
| hclk, functional and capture | 10 ns (100 MHz) | not yet measured |
| scan_clk, shift | 40 ns (25 MHz) | not yet measured |
| Hold, slow and fast corners | 0.05 ns uncertainty | not yet measured |
| Electrical limits | Liberty and SDC slew, capacitance, fanout 8 | not yet measured |
| Insertion, skew | 2.7 ns (clk_mod, hclk), 3.5 ns (scan_clk), skew 0.6 ns, clk_mod port-to-controller leg 0.65 ns | not yet measured |
| Modulator bus and `rst_mod_n` from the clk_mod pin | 0.4 to 3.0 ns after the edge at the pin | not yet measured |
| Throughput | at least 500 samples per 1000 cycles | not yet measured |
| Latency, pins to FIFO write | at most 72 clk_mod cycles | not yet measured |
| Size | about 32,000 cells planned, corrected to 51,948 at 47 taps | not yet measured |
| Outline | die area at most 2,815,200 um2, fixed in the flow settings | not yet measured |
| Utilization | 52% at the start | not yet measured |
| Routing layers, supply | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | not yet measured |
| Static IR drop | 2% per rail | not yet measured |
| Power | at most 95 mW on the workload at the typical corner (release 1.2: 119.0 mW in the sixth ECO run, [power-1](runs/power-1.rst)) | not yet measured |
| DRC, LVS | none | not yet measured |
| Equivalence, crossings, structure | proved, listed | not yet measured |
| Gate-level bench | every run on both netlists | not yet measured |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | not yet measured |
| Clock controllers | two pulses per capture, none in shift | not yet measured |
| Scan | 16 chains, each in one domain | not yet measured |
| No unknown control output after reset | four-state simulation | not yet measured |
| Bench mutants | 85% of 30, 70% of 20 in control | not yet measured |
| Coverage | 90% of lines and branches | not yet measured |

## Using it

CI runs the test command through `.ci/run`:

    make ci

It runs the function checks on the RTL beside the flow through global
placement, its checks, `signoff run --early` and the scan shift. CI aims at
20 minutes. The last measured dry run (commit `045c3d8`, idle machine) took
29 minutes, 20 of them in global placement, most of that in routability
iterations that did not lower the congestion estimate
([ci-1](runs/ci-1.rst)). Release 2.0 leaves the routability mode out of
global placement (`flow/config.mk`), and CI no longer runs `make eco-bench`.
No CI time has been measured since.

`make signoff` builds the design from a clean checkout to GDS, writes the
hand-off views and runs the whole `signoff run --record` beside the project's
scripts: the clock report, the modulator timing from the clk_mod pin (`make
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
| 2.0 | open | clock gating, being built | not yet signed off | none yet |

`make release-build RELEASE=1.1` (or `1.2`) exports the release commit with
`git archive` into `build/release-1.1`, links the copy's `build/` to
`build/release-1.1-build` and runs the copy's own `make signoff` there, and
it fails if the commit is missing. For release 1.1 this builds `route-4` and
runs its sign-off and scripts. Release 1.2's `make signoff` then runs `make
signoff-eco`, which applies the ECO to that `route-4` and runs release 1.2's
sign-off and scripts on it. The work area is kept between runs (remove
`build/release-1.2-build` to start from nothing). The copy's `lock` check
finds no locked files and reports N/A, as `signoff run --only lock` on an
export of `4ca3aea` showed, and the locked testbench is that of commit
`e38a71f`, not that of either release commit. The target has not been run,
but its recipe was checked with `make -n` and its export step was run alone.

## Open items

The pending list, now in `tb/pending`, holds two rows.

- `drc-extra-decks`. The kit's extra decks extra0 and extra4 did not end on
  `route-1` (more than 2 hours) or `route-2` (4 hours). On `route-4`'s GDS
  extra0 ended clean after 4 h 53 min and extra4 had not ended after 5 h 57
  min ([drc-1](runs/drc-1.rst)), so the whole run sets `[decks] extra_rules =
  false`. The extra decks were not run on release 2.0's GDS.
- `ci-time`. CI aims at 20 minutes and last measured 29 (see above).
