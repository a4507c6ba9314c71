Taps-1: the testbench at every HB2 length
=========================================

Sign-off builds the design at its default of 47 taps, so its testbench,
coverage and mutants never see another length. At 47 taps the second
halfband has 12 nonzero coefficient pairs, an even number, and the branch
of ``late_pair`` in ``hb2_dec2`` that serves an odd number of pairs is
switched off by the parameter. A fault in that branch, with its unit test
inverted, passed every check in CI. At 79 taps (19 pairs) it would make
every unit but the last fold the outermost pair, a different filter.

``make hb2-taps`` runs ``scripts/hb2_taps/run.py``. For each legal length
it copies ``rtl/`` with ``HB2_TAPS`` set in ``lugworm_dec``, generates the
workload and impulse cases with ``model/gen_cases.py --taps N --out``,
builds the unchanged testbench with Verilator, and runs the ten runs of
``design.json``. The testbench takes its length from the workload case, so
each run compares the words with the model at that length. At 47 taps the
generated cases are compared byte for byte with ``tests/cases/``.

Runs at commit ``5ad83c1`` (work tree before the commit, same content),
nine lengths, three lengths side by side with two compiler jobs each, on an
idle machine: 5 min 53 s, builds 70 to 107 s each. The latencies are the
workload run's ``FIGURE latency_cycles`` and ``latency_to_m_axis_cycles``.

====  =====  =============  =========  ===========================
Taps  Pairs  To FIFO write  To m_axis  Runs passed
====  =====  =============  =========  ===========================
47    12     48             57         10 of 10
51    13     48             57         9 of 10, calibration missed
55    14     48             57         10 of 10
59    15     48             57         10 of 10
63    16     56             65         10 of 10
67    17     56             65         10 of 10
71    18     56             65         10 of 10
75    18     56             65         10 of 10
79    19     64             73         9 of 10, workload missed
====  =====  =============  =========  ===========================

Every length gives 500 samples per 1000 cycles, and at 79 taps the FIFO
write comes 64 cycles after the capturing edge, as the specification's
Throughput and latency section states. The script ends::

    OPEN hb2_taps: 88 of 90 runs passed, the rest are misses listed in tb/pending (hb2-taps-51-calibration, hb2-taps-79-workload)

The CI dry runs of ``5ad83c1`` and ``838c8f9`` (record ``ci-1``) ended the
same way, with the same two misses.

The two misses are checks of the testbench that go beyond the
specification, and each stands in the pending list with its figure.

- 51 taps, ``test=calibration``::

      [1982831.7 ns] FAIL first window, element 6: step -3 is 0.375 of (error -256.0)/32, expected 0.4 to 1.0

  The testbench holds every element's first step to the band of 0.4 to 1.0
  that the design review sets for the fitted window gain G. ``python3
  model/window_gain.py --taps 51`` gives G 0.598 to 0.855 and single
  elements 0.359 to 1.227 (47 taps: 0.607 to 0.870, single elements 0.390
  to 1.167), as Calibration and filter arithmetic, Window gain and the
  normalisation shift, describes. The lowest first-step fraction at the
  other lengths is 0.500, and the largest residual after window 261 is 3.00
  to 4.06 LSB at every length.
- 79 taps, ``test=workload``::

      [89651.7 ns] FAIL latency to m_axis 73 cycles, more than 72

  The testbench bounds the free-running delay to ``m_axis_tdata`` by the
  72 cycles that the specification sets for the FIFO write. Every word
  matches the model.

Bad inputs, each seen to fail the script (exit status 1):

- ``--taps 51,59,67,79 --patch scripts/hb2_taps/late_pair.patch`` (the
  inverted unit test): 36 of 40 runs failed, every run but
  ``test=ahb,scan_clock`` at each length, with word and sample mismatches
  from the first output word. The fault leaves the RTL unchanged at even
  pair counts, where the condition's first term is false.
- The committed design with the two ``hb2-taps`` rows taken out of the
  pending list, at 51 and 79 taps: 2 of 20 runs failed.
- A row ``hb2-taps-47-workload`` added for a run that passes::

      FAIL hb2_taps: tb/pending row hb2-taps-47-workload, but that run has no such miss
      FAIL hb2_taps: 0 of 10 runs failed, stale rows in tb/pending: 1

The first two ran with the script of ``5ad83c1``, the third with the
script of the next commit, which changes only that last message.

Not run: coverage, mutants and the gate-level bench at lengths other than
47, and any synthesis or layout at another length. The fault patch was not
run at the even lengths.
