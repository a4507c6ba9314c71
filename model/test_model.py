#!/usr/bin/env python3
# Reference model self-test

import os
import sys

# Pin BLAS threads before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

import design_filters  # noqa: E402
import lugworm_model as lm  # noqa: E402
import study_tools as st  # noqa: E402

FAILURES = []


def check(name, ok, detail=""):
    print("%-58s %s%s" % (name, "ok" if ok else "FAIL", (" (" + detail + ")") if detail else ""))
    if not ok:
        FAILURES.append(name)


# RoundShift and RoundUp against hand values
ROUND_SHIFT_CASES = [
    (5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2), (4, 2, 1), (6, 2, 2), (-6, 2, -2),
    (-7, 2, -2), (-5, 2, -1), (7, 0, 7), (-7, 0, -7), (48, 5, 2), (-48, 5, -2),
    (47, 5, 1), (-47, 5, -1), (32, 6, 1), (-32, 6, -1), (31, 6, 0), (-31, 6, 0),
]
ROUND_UP_CASES = [(5, 1, 3), (-5, 1, -2), (-6, 2, -1), (-7, 2, -2), (32, 6, 1), (-32, 6, 0)]


def rounding_ok(round_shift):
    return all(round_shift(v, s) == want for v, s, want in ROUND_SHIFT_CASES)


def round_half_up(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


# Direct transcription of the datapath equations with Python ints
def direct_samples(sel, lock, c1, c2, commits=()):
    cycles = len(sel)
    coefficients = [0] * lm.ELEMENTS
    pending = sorted(commits)
    x = []
    for t in range(cycles):
        while pending and pending[0][0] == t:
            coefficients = pending.pop(0)[1]
        for p in range(lm.PHASES):
            chosen = [e for e in range(lm.ELEMENTS) if sel[t, p, e]]
            x.append((len(chosen) << 10) - sum(coefficients[e] for e in chosen))
    h = design_filters.CIC_TAPS

    def at(sequence, index):
        return sequence[index] if index >= 0 else 0

    w = [lm.round_up(sum(h[k] * at(x, 4 * j + 3 - k) for k in range(13)), 6)
         for j in range(2 * cycles)]
    u = [lm.round_up(sum(c1[k] * at(w, 2 * t + 1 - k) for k in range(len(c1))), 17)
         for t in range(cycles)]
    samples = []
    for m in range((cycles - lock) // 2):
        s = lm.round_up(sum(c2[k] * at(u, lock + 2 * m + 1 - k) for k in range(len(c2))), 17)
        samples.append(lm.saturate(s - 32768, 16))
    return samples


# Same chain with numpy.convolve and floor division
def convolve_samples(x, lock, c1, c2):
    v = np.convolve(x, design_filters.CIC_TAPS)[:len(x)][3::4]
    w = (v + 32) // 64
    u = (np.convolve(w, c1)[:len(w)][1::2] + (1 << 16)) // (1 << 17)
    s = (np.convolve(u, c2)[:len(u)] + (1 << 16)) // (1 << 17)
    outputs = (len(u) - lock) // 2
    return np.clip(s[lock + 1:lock + 2 * outputs:2] - 32768, -32768, 32767)


def random_stream(cycles, seed):
    rng = np.random.default_rng(seed)
    counts = rng.integers(0, 17, size=(cycles, lm.PHASES))
    keys = rng.random((cycles, lm.PHASES, lm.ELEMENTS))
    rank = np.argsort(np.argsort(keys, axis=2), axis=2)
    return (rank < counts[:, :, None]).astype(np.uint8)


def filters_ok(taps, c2_model):
    """Model chain against numpy.convolve for a random stream and coefficient set."""
    rng = np.random.default_rng(taps)
    sel = random_stream(1500, taps)
    coefficients = rng.integers(-2048, 2048, lm.ELEMENTS)
    model = lm.Lugworm(taps)
    model.c2 = np.asarray(c2_model, dtype=np.int64)
    schedule = lm.Schedule()
    schedule.add(1, coefficients)
    x = schedule.corrected(sel, 0, len(sel))
    u = lm.hb1(lm.cic(x), model.c1)
    s = lm.hb2_full(u, model.c2)
    got = lm.output_sample(s[7 + 1::2])

    # Correct independently: cycle 0 still has zero coefficients
    weights = (sel.astype(np.int64) * coefficients[None, None, :]).sum(axis=2)
    weights[0] = 0
    x_direct = ((sel.sum(axis=2).astype(np.int64) << 10) - weights).reshape(-1)
    want = convolve_samples(x_direct, 7, design_filters.hb1_coefficients(),
                            design_filters.hb2_coefficients(taps))
    n = min(len(got), len(want))
    return n > 700 and np.array_equal(got[:n], want[:n])


# Estimator cases worked by hand
ZERO = [0] * 16
ESTIMATOR_CASES = [
    # All E_e = 1024 (L = 11, X = C * 2^25). C_0 = 256 gives X_0 = 2^33 = S,
    # D_0 = 15 * 2^33 so r_0 = 480, a_0 = 15; D_e = -2^33 so r_e = -32, a_e = -1.
    ("one element", [256] + [0] * 15, [1024] * 16, ZERO,
     [480] + [-32] * 15, [15] + [-1] * 15, [15] + [-1] * 15, ZERO),
    # C_1 = -C_0 = -24 gives S = 0, D_0 = 24 * 2^29 so r_0 = 48 and a_0 =
    # RoundShift(48, 5) = 2 (tie away from zero). State 30 -> 32 and c_0 = 1 (tie).
    ("tie rounding", [24, -24] + [0] * 14, [1024] * 16, [30, -30] + [0] * 14,
     [48, -48] + [0] * 14, [2, -2] + [0] * 14, [32, -32] + [0] * 14, [1, -1] + [0] * 14),
    # Element 3 has no energy: X_3 = 0 and its state holds at 100 although D_3 = -S.
    ("frozen element", [256] + [0] * 15, [1024] * 3 + [0] + [1024] * 12,
     [0, 0, 0, 100] + [0] * 12,
     [480] + [-32] * 15, [15] + [-1] * 15, [15, -1, -1, 100] + [-1] * 12,
     [0, 0, 0, 2] + [0] * 12),
    # Different lengths: E_0 = 2^20 (L = 21, X_0 = C_0 * 2^15), E_1 = 16 (L = 5,
    # X_1 = C_1 * 2^31). C_0 = 2^18, C_1 = 2^2: X_0 = X_1 = 2^33, S = 2^34,
    # D_0 = D_1 = 14 * 2^33 (r = 448, a = 14), others D = -2^34 (r = -64, a = -2).
    ("unequal energies", [1 << 18, 4] + [0] * 14, [1 << 20, 16] + [1024] * 14, ZERO,
     [448, 448] + [-64] * 14, [14, 14] + [-2] * 14, [14, 14] + [-2] * 14, ZERO),
    # Saturation: C_0 = 2^40 with E = 1024 gives D_0 = 15 * 2^65, r_0 clamps to
    # 2^23 - 1, a_0 = 262144, state clamps to 2^17 - 1 and c_0 to 2047.
    ("saturation", [1 << 40] + [0] * 15, [1024] * 16, ZERO,
     [(1 << 23) - 1] + [-(1 << 23) + 1] * 15, [262144] + [-262144] * 15,
     [(1 << 17) - 1] + [-(1 << 17)] * 15, [2047] + [-2048] * 15),
]


def estimator_ok(estimate):
    for name, correlation, energy, state, raw, step, new_state, coefficients in ESTIMATOR_CASES:
        got = estimate(correlation, energy, state)
        if list(got[:4]) != [raw, step, new_state, coefficients]:
            return False, name
    return True, ""


def main():
    print("Reference model self-test")

    # Rounding
    check("RoundShift hand cases", rounding_ok(lm.round_shift))
    check("RoundUp hand cases", all(lm.round_up(v, s) == want for v, s, want in ROUND_UP_CASES))

    # Filters
    check("reference coefficient sets reproduced",
          design_filters.hb1_coefficients()[9:] == design_filters.PUBLISHED[19]
          and all(design_filters.hb2_coefficients(taps)[(taps - 1) // 2:] == design_filters.PUBLISHED[taps]
                  for taps in (47, 63)))
    for taps in (47, 63, 79):
        check("chain = numpy.convolve, HB2 %d taps, random c_e" % taps,
              filters_ok(taps, design_filters.hb2_coefficients(taps)))

    sel = random_stream(300, 5)
    frame = np.zeros(len(sel), dtype=bool)
    frame[3] = True
    frame[15::12] = True
    got = lm.Lugworm(lm.HB2_TAPS).run(sel, frame)
    want = direct_samples(sel, 3, design_filters.hb1_coefficients(),
                          design_filters.hb2_coefficients(lm.HB2_TAPS))
    check("full model = direct equations (300 cycles, lock at 3)", got["samples"] == want,
          "%d samples" % len(want))

    # Packing and lock
    packed = all(word == sum((got["samples"][4 * w + i] & 0xFFFF) << (16 * i) for i in range(4))
                 for w, word in enumerate(got["words"]))
    check("words pack o[4w] in bits 15:0", packed and len(got["words"]) == len(want) // 4)
    only_first = np.zeros(len(sel), dtype=bool)
    only_first[3] = True
    check("later strobes change nothing", lm.Lugworm(lm.HB2_TAPS).run(sel, only_first)["words"] == got["words"])
    check("no strobe, no words", lm.Lugworm(lm.HB2_TAPS).run(sel, np.zeros(len(sel), bool))["words"] == [])

    # Calibration commits reach the datapath at the modelled cycle
    sel = random_stream(4800, 9)
    frame = np.zeros(len(sel), dtype=bool)
    frame[4] = True
    result = lm.Lugworm(lm.HB2_TAPS, cal_enable=True, window=4).run(sel, frame)
    commits = [(w["commit"], w["coefficients"]) for w in result["windows"] if w["commit"] < len(sel)]
    want = direct_samples(sel, 4, design_filters.hb1_coefficients(),
                          design_filters.hb2_coefficients(lm.HB2_TAPS), commits)
    changed = sum(1 for _, c in commits if any(c))
    check("calibrating model = direct equations with its commits", result["samples"] == want,
          "%d commits, %d nonzero sets" % (len(commits), changed))
    first = result["windows"][0]
    ms = sorted(result["correlation"])[:16]
    sums = [sum(result["correlation"][m][1][e] * result["correlation"][m][0] for m in ms)
            for e in range(lm.ELEMENTS)]
    energies = [sum(result["correlation"][m][1][e] ** 2 for m in ms) for e in range(lm.ELEMENTS)]
    check("first window = estimator on its 16 correlation samples",
          ms[0] == 128 and ms[-1] == 128 + 15 * 64
          and lm.estimate(sums, energies, [0] * 16)[3] == first["coefficients"]
          and result["window_count"] == len(commits))

    # Study shortcut: segments placed in a stream give the same o and u_e
    modulator = lm.Modulator(np.linspace(-0.02, 0.02, 16), seed=3, lanes=20)
    ms = lm.CORRELATION_FIRST + lm.CORRELATION_PERIOD * np.arange(20)
    ends = 6 + 2 * ms + 2
    span = st.span_cycles(lm.HB2_TAPS)
    segments = st.simulate_segments(modulator, st.sine_level(8.0, 2.0, 97.0), ends - span, span)
    stream = st.sparse_stream(segments, ends, int(ends[-1]) + 1)
    frame = np.zeros(len(stream), dtype=bool)
    frame[6] = True
    result = lm.Lugworm(lm.HB2_TAPS, cal_enable=True, window=4).run(stream, frame)
    o_short = st.segment_outputs(segments, [0] * 16, lm.HB2_TAPS).tolist()
    u_short = st.segment_counts(segments, lm.DELAY_RESET).tolist()
    o_model = [result["correlation"][m][0] for m in ms[:16]]
    u_model = [list(result["correlation"][m][1]) for m in ms[:16]]
    check("study segments = model correlation samples", o_short[:16] == o_model
          and u_short[:16] == u_model)

    # Estimator
    ok, which = estimator_ok(lambda c, e, s: lm.estimate(c, e, s))
    check("estimator hand cases", ok, which)

    # Aligned interval: one marked use at F + 2m - DELAY + 1 must land in u_e of m = 128
    marked = np.zeros((700, lm.PHASES, lm.ELEMENTS), dtype=np.uint8)
    marked[:, :, :8] = 1
    lock = 20
    marked[lock + 256 - lm.DELAY_RESET + 1, 6, 12] = 1
    frame = np.zeros(700, dtype=bool)
    frame[lock] = True
    result = lm.Lugworm(lm.HB2_TAPS, cal_enable=True, window=4).run(marked, frame)
    u = result["correlation"][128][1]
    # Counts: elements 0..7 use 16, element 12 uses 1, total 129
    check("aligned interval is F+2m-DELAY and the next cycle",
          u[12] == 16 - 129 and u[0] == 256 - 129 and u[13] == -129,
          "u_0 = %d, u_12 = %d, u_13 = %d" % (u[0], u[12], u[13]))

    # Checks that must fail on wrong inputs
    print("")
    print("Negative checks (each must fail):")
    wrong = [
        ("RoundShift with ties rounded up", not rounding_ok(round_half_up)),
        ("HB2 %d-tap set with tap 12 off by one" % lm.HB2_TAPS,
         not filters_ok(lm.HB2_TAPS, [v + (1 if i == 12 else 0)
                                      for i, v in enumerate(design_filters.hb2_coefficients(lm.HB2_TAPS))])),
        ("estimator with RoundShift(D_e, 27)",
         not estimator_ok(lambda c, e, s: lm.estimate(c, e, s, lm.NORMALISE_SHIFT - 1))[0]),
    ]
    for name, failed in wrong:
        check("  %s is rejected" % name, failed)

    print("")
    if FAILURES:
        print("FAIL: %d check(s): %s" % (len(FAILURES), ", ".join(FAILURES)))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
