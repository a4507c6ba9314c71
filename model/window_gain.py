#!/usr/bin/env python3
# Gain of one estimator window

import argparse
import os
import sys

# Pin BLAS threads before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

import lugworm_model as lm
import study_tools as st
from delay_share import cascade_response, share

PATTERNS = {
    "random3": np.random.default_rng(7).uniform(-0.03, 0.03, lm.ELEMENTS),
    "alternate1": np.array([0.01, -0.01] * 8),
    "single2": np.eye(lm.ELEMENTS)[5] * 0.02,
}
LEVELS = {
    "mid+small": (8.0, 0.5),
    "low+small": (5.0, 0.5),
    "full sine": (8.0, 5.66),
}
SINE_PERIOD = 997.3


def correlations(coefficients, mean, amplitude, k, taps, delay, seed):
    """C_e for each coefficient set and E_e over one window of 2^k samples."""
    count = 1 << k
    lock = 10
    ms = lm.CORRELATION_FIRST + lm.CORRELATION_PERIOD * np.arange(count)
    span = st.span_cycles(taps)
    ends = lock + 2 * ms + 2
    modulator = lm.Modulator(None, seed=seed, lanes=count)
    sel = st.simulate_segments(modulator, st.sine_level(mean, amplitude, SINE_PERIOD),
                               ends - span, span)
    u = st.segment_counts(sel, delay)
    energy = [int(v) for v in (u * u).sum(axis=0)]
    sums = []
    for coefficient_set in coefficients:
        o = st.segment_outputs(sel, coefficient_set, taps)
        sums.append([int(v) for v in (u * o[:, None]).sum(axis=0)])
    return sums, energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, default=10)
    parser.add_argument("--taps", type=int, default=lm.HB2_TAPS)
    parser.add_argument("--delay", type=int)
    args = parser.parse_args()

    # Align at the best DELAY of the length unless told otherwise
    if args.delay is None:
        args.delay = (args.taps + 7) // 2
    shifts = st.SHIFTS

    index, response = cascade_response(args.taps)
    rho = share(index, response, args.delay)
    print("First-window gain G_e = -r_e / (64 * (c_e - mean c)), window 2^%d, %d taps, "
          "DELAY %d, rho %.4f" % (args.k, args.taps, args.delay, rho))
    print("Offsets c_e = round(1024 * d_e) are measured against the same modulator")
    print("output without offsets, so that the signal's own correlation cancels.")
    print("Predicted G_e = rho * (E_e / 2^L_e) * 16/15 * 2^(28 - shift)")

    # Simulate each case once
    rows = []
    zero = [0] * lm.ELEMENTS
    for pattern_name, mismatch in PATTERNS.items():
        offsets = [int(np.round(1024.0 * v)) for v in mismatch]
        for seed, (level_name, (mean, amplitude)) in enumerate(LEVELS.items()):
            print("  simulating %s, %s" % (pattern_name, level_name))
            (base, shifted), energy = correlations([zero, offsets], mean, amplitude,
                                                   args.k, args.taps, args.delay, 0x1000 + seed)
            rows.append((pattern_name, level_name, offsets, base, shifted, energy))

    # Evaluate the estimator at each shift
    for shift in shifts:
        print("")
        print("RoundShift(D_e, %d)" % shift)
        print("pattern     level       G_min    G_max    G_fit    predicted_min  predicted_max")
        gains = []
        fits = []
        for pattern_name, level_name, offsets, base, shifted, energy in rows:
            offset_error = st.relative_error(offsets)
            big = np.abs(offset_error) >= 5.0
            raw0 = np.array(lm.estimate(base, energy, zero, shift)[0], float)
            raw1 = np.array(lm.estimate(shifted, energy, zero, shift)[0], float)
            change = raw1 - raw0
            gain = -change[big] / (64.0 * offset_error[big])
            fit = -np.dot(change, offset_error) / (64.0 * np.dot(offset_error, offset_error))
            scale = np.array(energy, float) / 2.0 ** np.array([e.bit_length() for e in energy])
            predicted = rho * scale * 16.0 / 15.0 * 2.0 ** (28 - shift)
            gains.extend(gain.tolist())
            fits.append(fit)
            print("%-11s %-10s  %7.3f  %7.3f  %7.3f  %13.3f  %13.3f"
                  % (pattern_name, level_name, gain.min(), gain.max(), fit,
                     predicted.min(), predicted.max()))
        inside = 0.4 <= min(fits) and max(fits) <= 1.0
        print("G_fit %.3f .. %.3f, G_e %.3f .. %.3f (elements with |c_e - mean| >= 5 LSB); "
              "G_fit within 0.4 .. 1.0: %s" % (min(fits), max(fits), min(gains), max(gains),
                                               "yes" if inside else "no"))
        print("bounds from E_e / 2^L_e in [0.5, 1): %.3f .. %.3f"
              % (rho * 0.5 * 16.0 / 15.0 * 2.0 ** (28 - shift), rho * 16.0 / 15.0 * 2.0 ** (28 - shift)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
