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

The design is **not signed off**. It is routed to GDS (`route-1`), and the
full `signoff run` on that layout passes every check but hold at the fast
corner (3 endpoints, -0.019 ns), the electrical limits after extraction (slew,
capacitance, one fanout) and a constraint item since fixed; the kit's two
extra DRC decks had not finished. signoff/pending lists what is open. A
second layout with repair margins from the clock tree on (`route-2`, the
flow as committed) meets hold too, but still misses slew and capacitance
after extraction; it was judged only by the timing, electrical, routing and
antenna checks.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
`route-1` figures are sign-off figures (extracted parasitics, slow and fast
corners with their RC, 5% derates, uncertainties) unless the row says
otherwise; the RTL is frozen at commit `b88f700`, and the flow scripts that
built `route-1` are those of commit `1f36857`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| clk_mod, functional and capture | 7.5 ns (133.33 MHz) | setup, recovery and removal met in every mode at both corners | `route-1`, `signoff` slack |
| hclk, functional and capture | 10 ns (100 MHz) | met in every mode at both corners | `route-1`, `signoff` slack |
| scan_clk, shift | 40 ns (25 MHz) | met at both corners | `route-1`, `signoff` slack |
| Hold, slow and fast corners | 0.05 ns uncertainty | **not met**: -0.019 ns at the fast corner, 3 of 17,804 endpoints (pin register to SRAM data input), in every mode | `route-1`, `signoff` slack |
| Electrical limits | Liberty and SDC slew, capacitance, fanout 8 | **not met**: 13 pins over 1 ns slew (worst 1.122 ns), 14 SRAM read-data pins over 64 fF (worst 95 fF), one clock buffer at fanout 9 | `route-1`, `signoff` electrical |
| Insertion, skew | 2.7 ns (clk_mod, hclk), 3.5 ns (scan_clk); skew 0.6 ns | clk_mod 1.81 to 2.13 ns (skew 0.32), hclk 2.02 to 2.33 ns (0.30), scan_clk 2.49 to 2.93 ns (0.44), slow corner, flow's extracted SPEF | `route-1`, `scripts/clock_report.sh` |
| Chain ends in shift mode | within 0.8 ns of their mean | within 0.087 ns | `route-1`, `scripts/clock_report.sh` |
| Uncertainty, derates, port budgets, drivers, loads | as the limits file | constrained 26 of 26, exceptions 3 of 3; sdc 29 of 31 in the full run, 31 of 31 after the SDC fix (`--only sdc,constrained,exceptions`) | `route-1`, `signoff` |
| Throughput | at least 500 samples per 1000 cycles | 500 | bench `test=workload` |
| Latency, pins to FIFO write | at most 72 clk_mod cycles | 58, measured to m_axis, so an upper bound | bench `test=workload` |
| Size | about 32,000 cells planned | 54,135 at 63 taps; 51,948 at 47 taps, the corrected planned size | `synth-1`, `place-3` |
| Outline | 52% starting utilization, 6:1 | core 4,082.40 x 680.40 um, die 4,092.00 x 687.96 um | `place-3`, frozen RTL |
| Routing layers, supply | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | 2.88 m of signal wire, none above Metal5; routing, antenna and grid checks pass | `route-1`, `signoff` |
| Static IR drop | 2% per rail | 0.09% (VDD), 0.10% (VSS) at 136 mW, fed at the TopMetal1 pins | `route-1`, `signoff` ir |
| DRC, LVS | none | LVS passes; DRC main, back-end and well decks clean, the two extra decks still running after two hours when this was written | `route-1`, `signoff` |
| Equivalence, crossings, structure | proved, listed | equiv and rtl pass; crossings 13 of 13; structure 7 of 7 | `route-1`, `signoff` |
| Gate-level bench | every run on both netlists | passes (synthesised and final netlist) | `route-1`, `signoff` gatesim |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views`: 15 files in `build/views`, Liberty and SPEF for slow, fast and typical, each corner in a session of its own | `route-1` |
| Clock controllers | two pulses per capture, none in shift | 20 captures, two pulses in each domain, on RTL and on the final netlist | `scripts/occ_pulse` |
| Scan | 16 chains, each in one domain | 15 clk_mod chains of 538 to 542 flops, one hclk chain of 627; shift through all 16 passes on the final netlist (Q delay 0.1 ns) | `route-1`, `scripts/scan_shift` |
| No unknown control output after reset | four-state simulation | 15,594 checks, 531 words, no X or Z | `scripts/four_state` |
| Bench mutants | 85% of 30, 70% of 20 in control | 27 of 30; control 19 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | lines 99.75%, branches 99.21% | `signoff --only coverage` |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the clock controller pulse test and the four-state run on the RTL, the scan
shift on the placed netlist,
the flow through global placement with its constraint, macro, supply and
floorplan checks, and `signoff run --early` on the placed database.
`make signoff` rebuilds from a clean checkout to GDS, writes the hand-off
views, runs `signoff run` in full and then the clock report, pulse test,
scan shift and four-state run on the final design; it takes several hours.
The other targets are listed by `make help`. Flow stages (`make synth`,
`floorplan`, `place`, `cts`, `route`, `finish`) keep each stage's database
under `build/flow`. ORFS redoes a stage when its inputs are newer than its
database, by date rather than by content, so a fresh checkout rebuilds from
synthesis.

Tools that the project needs, all used where they are installed:
`signoff` (the sign-off command, configured in `signoff/lugworm_dec.toml`),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`, with its SRAM macros).

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `hb2_coefficients.vh` is generated by `model/design_filters.py` |
| `tb/` | self-checking Verilator testbench |
| `model/` | Python reference model, filter design and the calibration studies |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `flow/` | ORFS settings, constraints by mode (`flow/sdc`) and the Tcl hooks |
| `scripts/` | project checks: floorplan targets, clock controller pulse test |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, arithmetic, design review, capture protocol, integration notes |
| `runs/` | run table, run records and the layout picture |

## RTL freeze

The RTL is frozen at commit `b88f700`: the routed runs asked for no RTL
change. The outline follows from its synthesis (see the specification's
floorplan section), and after freeze an RTL change needs a reason from a
report, a review or a failing test.

## Status

Closed: the specification and interface documents, the reference model and
bench vectors, the full RTL at its planned size (`HB2_TAPS` = 47), the
testbench (nine runs, passing on the RTL and on both netlists), the
constraints for the three modes, the clock structure by script (trunk, taps,
padding, SRAM clock chains, `scan_clk` route) within every insertion and
skew limit, routing with no violation and nothing above Metal5, LVS, IR drop,
equivalence, crossings, the pulse test on the final netlist, and the
hand-off views target.

Open (signoff/pending):

- Hold at the fast corner misses by 0.019 ns on 3 endpoints, and the
  electrical limits after extraction miss on 28 pins in all (slew on 13,
  capacitance on 14 SRAM read-data pins, fanout on one clock buffer). The
  ECO stage written for them (`make eco`) does not converge: the router
  cannot read back its own off-grid jogs at SRAM and block pins, and once
  those nets are rerouted it reports about 365,000 violations. The repair
  margins added from the clock tree on, and the split controller buffer,
  built `route-2`: hold and fanout pass there, while 23 pins miss the slew
  limit (worst 1.198 ns) and 9 the capacitance limit (worst 88 fF). A
  whole sign-off run of `route-2` has not been made.
- The kit's two extra DRC rule decks had not finished on the `route-1` GDS
  after more than two hours. The other DRC decks are clean.
- `runs/signoff.csv` waits for a whole run that ends.
- ORFS redoes a stage when its inputs are newer than its database, by date,
  not by content.
- Three of the 30 drawn mutants survive (the clk_mod controller's gate clock
  inverted, one delay-line macro's write clock inverted, the broadcast bus
  register without reset), and one of the 20 control mutants (the use-count
  sum register without reset); both bars are met.
- The latency figure counts to `m_axis` (58 of 72 cycles), not to the FIFO
  write, and `rst_mod_n` removal is timed from the mean arrival only.

The block is **not signed off**.
