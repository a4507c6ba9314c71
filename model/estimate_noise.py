#!/usr/bin/env python3
# Spread of the raw estimate from signal noise

import argparse
import os
import sys

# Pin BLAS threads before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

import lugworm_model as lm  # noqa: E402
import study_tools as st  # noqa: E402
from delay_share import cascade_response, share  # noqa: E402

SINE_PERIOD = 997.3
LOCK = 10
BATCH = 4096


def products(samples, taps, delay, mean, amplitude, seed):
    """u_e * o and u_e^2 for every correlation sample, no element errors."""
    span = st.span_cycles(taps)
    correlation = np.zeros((samples, lm.ELEMENTS), dtype=np.int64)
    energy = np.zeros((samples, lm.ELEMENTS), dtype=np.int64)
    level = st.sine_level(mean, amplitude, SINE_PERIOD)
    for first in range(0, samples, BATCH):
        print("  simulating correlation samples %d .. %d" % (first, first + BATCH - 1))
        ms = lm.CORRELATION_FIRST + lm.CORRELATION_PERIOD * np.arange(first, first + BATCH)
        ends = LOCK + 2 * ms + 2
        modulator = lm.Modulator(None, seed=seed + first, lanes=BATCH)
        sel = st.simulate_segments(modulator, level, ends - span, span)
        o = st.segment_outputs(sel, [0] * lm.ELEMENTS, taps)
        u = st.segment_counts(sel, delay)
        correlation[first:first + BATCH] = u * o[:, None]
        energy[first:first + BATCH] = u * u
    return correlation, energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=1 << 14)
    parser.add_argument("--amplitude", type=float, default=4.0 * np.sqrt(2.0))
    parser.add_argument("--taps", type=int, default=lm.HB2_TAPS)
    args = parser.parse_args()
    mean = 8.0
    print("Raw estimate spread, no element errors, input %.1f + %.2f sin elements "
          "(%.2f rms), %d taps" % (mean, args.amplitude, args.amplitude / np.sqrt(2.0), args.taps))

    # Align at the best DELAY of the length under study
    delay = (args.taps + 7) // 2
    correlation, energy = products(args.samples, args.taps, delay, mean, args.amplitude, 0x3000)

    # Take the middle of E_e / 2^L_e for the loop gain
    zero = [0] * lm.ELEMENTS
    rho = share(*cascade_response(args.taps), delay)
    for shift in st.SHIFTS:
        gain = rho * 0.75 * 16.0 / 15.0 * 2.0 ** (28 - shift)
        print("")
        print("RoundShift(D_e, %d)" % shift)
        print("   k  windows  std r_e (Q16)  std r_e (Q10 LSB)  std r_e / G (Q10 LSB)")
        ks = []
        spreads = []
        for k in range(10, 15):
            size = 1 << k
            windows = args.samples // size
            if windows < 1:
                continue
            raws = []
            for window in range(windows):
                block = slice(window * size, (window + 1) * size)
                sums = [int(v) for v in correlation[block].sum(axis=0)]
                energies = [int(v) for v in energy[block].sum(axis=0)]
                raws.extend(lm.estimate(sums, energies, zero, shift)[0])
            spread = float(np.std(raws))
            ks.append(k)
            spreads.append(spread)
            print("  %2d  %7d  %13.1f  %17.3f  %21.2f" % (k, windows, spread, spread / 64.0,
                                                        spread / 64.0 / gain))

        # Fit spread = a / sqrt(2^k)
        scale = np.exp(np.mean(np.log(spreads) + 0.5 * np.array(ks) * np.log(2.0)))
        print("  fit: std r_e = %.0f / sqrt(2^k) Q16" % scale)
        for k in (16, 20):
            spread = scale / np.sqrt(2.0 ** k)
            print("  k = %2d: std r_e %.1f Q16 = %.3f Q10 LSB; first-window step std %.3f Q10 LSB; "
                  "steady state std c_e about %.3f Q10 LSB (G = %.2f)"
                  % (k, spread, spread / 64.0, spread / 64.0 / 32.0,
                     spread / 64.0 / 32.0 / np.sqrt(2.0 * gain / 32.0), gain))
        worst = max(abs(np.log2(s * np.sqrt(2.0 ** k) / scale)) for k, s in zip(ks, spreads))
        print("  largest departure from the fit: %.0f%%" % (100.0 * (2.0 ** worst - 1.0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
