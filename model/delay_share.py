#!/usr/bin/env python3
# Aligned-interval share of the cascade response

import os
import sys

# Pin BLAS threads before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

import design_filters
import lugworm_model as lm


def cascade_response(taps):
    """Response of o[m] to one element at input sample 8*(F+2m) + i, for i = index."""
    cic = np.array(design_filters.CIC_TAPS, float) / 256.0
    c1 = np.array(design_filters.hb1_coefficients(), float) / (1 << 17)
    c2 = np.array(design_filters.hb2_coefficients(taps), float) / (1 << 17)

    # Expand each stage to the input sample rate and convolve
    hb1_up = np.zeros(4 * (len(c1) - 1) + 1)
    hb1_up[::4] = c1
    hb2_up = np.zeros(8 * (len(c2) - 1) + 1)
    hb2_up[::8] = c2
    response = np.convolve(np.convolve(cic, hb1_up), hb2_up)

    # o[m] takes x up to sample 8*(F+2m+1)+7, so lag 0 is index 15
    index = 15 - np.arange(len(response))
    return index, response


def share(index, response, delay):
    first = -8 * delay
    inside = (index >= first) & (index < first + 16)
    return response[inside].sum() / response.sum()


def loop_share(index, response, delay):
    """Share seen by an element error that reaches the output through the
    modulator loop one and two samples later (2z^-1 - z^-2)."""
    lookup = dict(zip(index.tolist(), response.tolist()))
    first = -8 * delay
    total = 0.0
    for i in range(first, first + 16):
        total += 2.0 * lookup.get(i + 1, 0.0) - lookup.get(i + 2, 0.0)
    return total / response.sum()


def main():
    print("Cascade response share rho in the aligned interval (16 samples)")
    print("")
    print("taps  best_DELAY  rho      rho_loop  group_delay_cycles  rho_at_DELAY_%d" % lm.DELAY_RESET)
    best_chosen = None
    for taps in design_filters.HB2_LENGTHS:
        index, response = cascade_response(taps)
        delays = range(1, 256)
        shares = [share(index, response, d) for d in delays]
        best = delays[int(np.argmax(shares))]
        centre = -(index * response).sum() / response.sum() / 8.0
        print("%4d  %10d  %.4f   %.4f    %18.2f  %15.4f"
              % (taps, best, max(shares), loop_share(index, response, best), centre,
                 share(index, response, lm.DELAY_RESET)))
        if taps == lm.HB2_TAPS:
            best_chosen = best

    print("")
    print("%d taps, shares near the optimum:" % lm.HB2_TAPS)
    index, response = cascade_response(lm.HB2_TAPS)
    for delay in range(best_chosen - 3, best_chosen + 4):
        print("  DELAY %3d  rho %.4f" % (delay, share(index, response, delay)))

    if best_chosen != lm.DELAY_RESET:
        print("FAIL: best DELAY at %d taps is %d, reset value is %d" % (lm.HB2_TAPS, best_chosen, lm.DELAY_RESET))
        return 1
    print("DELAY reset value %d is the optimum at %d taps" % (lm.DELAY_RESET, lm.HB2_TAPS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
