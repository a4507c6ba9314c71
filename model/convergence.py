#!/usr/bin/env python3
# Closed-loop calibration from known element errors

import argparse
import os
import sys

# Pin BLAS threads before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

import lugworm_model as lm
import study_tools as st
from delay_share import cascade_response, loop_share, share

# Zero-mean patterns, so that a mid-scale input gives a mid-scale output. An
# output offset adds to the estimate's spread like any other signal.
PATTERNS = {
    "random3": st.relative_error(np.random.default_rng(11).uniform(-0.03, 0.03, lm.ELEMENTS)),
    "alternate1": np.array([0.01, -0.01] * 8),
}
SINE_PERIOD = 997.3
LOCK = 10
G_MIN_FACTOR = 0.5 * 16.0 / 15.0


def stream_for(mismatch, windows, k, taps, seed, mean, amplitude):
    """Modulator output at every cycle that reaches a correlation sample."""
    count = windows << k
    ms = lm.CORRELATION_FIRST + lm.CORRELATION_PERIOD * np.arange(count)
    span = st.span_cycles(taps)
    ends = LOCK + 2 * ms + 2
    modulator = lm.Modulator(mismatch, seed=seed, lanes=count)
    sel = st.simulate_segments(modulator, st.sine_level(mean, amplitude, SINE_PERIOD),
                               ends - span, span)
    cycles = int(ends[-1]) + 1
    stream = st.sparse_stream(sel, ends, cycles)
    frame = np.zeros(cycles, dtype=bool)
    frame[LOCK] = True
    return stream, frame


def residuals(history, mismatch):
    """|c_e + 1024 d_e - mean| in Q10 LSB after each window."""
    target = 1024.0 * np.asarray(mismatch)
    rows = []
    for record in history:
        value = np.asarray(record["coefficients"], float) + target
        rows.append(np.abs(value - value.mean()))
    return np.array(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, default=5)
    parser.add_argument("--windows", type=int, default=240)
    parser.add_argument("--amplitude", type=float, default=0.001)
    parser.add_argument("--taps", type=int, default=lm.HB2_TAPS)
    args = parser.parse_args()
    mean = 8.0

    # Align at the best DELAY of the length under study
    delay = (args.taps + 7) // 2
    index, response = cascade_response(args.taps)
    rho = share(index, response, delay)
    rho_loop = loop_share(index, response, delay)
    print("rho %.4f, rho through the modulator loop %.4f" % (rho, rho_loop))
    print("Closed loop, window 2^%d, %d windows, input %.1f + %.3f sin elements, %d taps, DELAY %d"
          % (args.k, args.windows, mean, args.amplitude, args.taps, delay))

    shifts = st.SHIFTS
    status = 0
    for seed, (name, mismatch) in enumerate(PATTERNS.items()):
        error = st.relative_error(mismatch)
        print("")
        print("pattern %s, d_e - mean from %.4f to %.4f" % (name, error.min(), error.max()))
        print("  simulating %d correlation samples" % (args.windows << args.k))
        stream, frame = stream_for(mismatch, args.windows, args.k, args.taps, 0x2000 + seed,
                                   mean, args.amplitude)
        bias = 1024.0 * np.abs(error).max() * abs(rho_loop / rho - 1.0)
        worst = {}
        bounds = {}
        for shift in shifts:
            print("  running the model with RoundShift(D_e, %d)" % shift)
            model = lm.Lugworm(args.taps, delay=delay, cal_enable=True, window=args.k, shift=shift)
            worst[shift] = residuals(model.run(stream, frame)["windows"], mismatch).max(axis=1)
            g_min = rho * G_MIN_FACTOR * 2.0 ** (28 - shift)
            deadband = 15.5 / (64.0 * g_min)
            bounds[shift] = deadband + 0.5 + bias
            print("    G_min %.3f, bound %.2f LSB = deadband %.2f + rounding 0.50 + loop bias %.2f"
                  % (g_min, bounds[shift], deadband, bias))

        print("  max |c_e + 1024 d_e - mean| in Q10 LSB after each window")
        print("  window" + "".join("   shift %d" % shift for shift in shifts))
        last = len(worst[shifts[0]])
        for window in sorted(set(list(range(0, last, 20)) + [last - 1])):
            print("  %6d" % (window + 1) + "".join("  %9.2f" % worst[shift][window] for shift in shifts))

        for shift in shifts:
            trace = worst[shift]
            below = np.flatnonzero(trace < bounds[shift])
            if len(below):
                first = int(below[0])
                after = trace[first:]
                print("  shift %d: first below %.2f LSB after window %d; later windows above it "
                      "%.0f%%, largest %.2f LSB" % (shift, bounds[shift], first + 1,
                                                    100.0 * np.mean(after >= bounds[shift]),
                                                    after.max()))
            else:
                rate = np.log(trace[0] / trace[-1]) / max(1, last - 1)
                if rate > 0:
                    print("  shift %d: not below %.2f LSB after %d windows; the average rate "
                          "reaches it after about %.0f windows"
                          % (shift, bounds[shift], last, np.log(trace[0] / bounds[shift]) / rate))
                else:
                    print("  shift %d: not below %.2f LSB and no progress after %d windows"
                          % (shift, bounds[shift], last))
                if shift == st.GAIN_SHIFT:
                    status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
