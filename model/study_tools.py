#!/usr/bin/env python3
# Shared pieces of the calibration studies

import numpy as np

import lugworm_model as lm

# The specified normalisation shift, and the one that puts the window gain
# between 0.4 and 1.0
SHIFTS = (32, 28)
GAIN_SHIFT = 28


def span_cycles(taps):
    """Input cycles that reach one output sample, from F+2m+1 backwards."""
    return taps + 12


def sine_level(mean, amplitude, period_samples):
    def level(index):
        return mean + amplitude * np.sin(2.0 * np.pi * index / period_samples)
    return level


def simulate_segments(modulator, level, starts, cycles, warm_cycles=8):
    """Run one lane per segment; segment j covers capture cycles starts[j]..+cycles-1.

    Each lane starts warm_cycles early from a cleared loop, so the segments are
    independent stretches of modulator output at the right input phase.
    """
    starts = np.asarray(starts, dtype=np.int64)
    total = (cycles + warm_cycles) * lm.PHASES
    index = (starts[:, None] - warm_cycles) * lm.PHASES + np.arange(total)[None, :]
    sel = modulator.run(level(index))
    sel = sel[:, warm_cycles * lm.PHASES:]
    return sel.reshape(len(starts), cycles, lm.PHASES, lm.ELEMENTS)


def segment_outputs(sel, coefficients, taps):
    """o at the last interval of every segment (sel: segments, span, 8, 16)."""
    x = lm.correct(sel, coefficients).reshape(len(sel), -1)
    u = lm.hb1(lm.cic(x), lm.hb1_taps())
    c2 = lm.hb2_taps(taps)
    s = lm.round_up(u[:, ::-1][:, :len(c2)] @ c2, 17)
    return lm.output_sample(s)


def segment_counts(sel, delay):
    """u_e of the aligned interval of each segment's last output sample."""
    last = sel.shape[1] - 2
    aligned = sel[:, last - delay:last - delay + 2]
    count = aligned.sum(axis=(1, 2), dtype=np.int64)
    return lm.ELEMENTS * count - count.sum(axis=1, keepdims=True)


def sparse_stream(sel, ends, cycles):
    """Place segments so that segment j ends at capture cycle ends[j] (exclusive)."""
    stream = np.zeros((cycles, lm.PHASES, lm.ELEMENTS), dtype=np.uint8)
    span = sel.shape[1]
    for segment, end in zip(sel, ends):
        stream[end - span:end] = segment
    return stream


def relative_error(mismatch):
    mismatch = np.asarray(mismatch, float)
    return mismatch - mismatch.mean()
