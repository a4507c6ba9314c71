#!/usr/bin/env python3
# Lugworm-DEC reference model

import bisect
import os

# Pin BLAS threads before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

import design_filters  # noqa: E402

ELEMENTS = 16
PHASES = 8
CIC_TAPS = np.array(design_filters.CIC_TAPS, dtype=np.int64)
MID_SCALE = 32768
HB2_TAPS = 47
DELAY_RESET = (HB2_TAPS + 7) // 2
WINDOW_RESET = 16
NORMALISE_SHIFT = 28
STEP_SHIFT = 5
STATE_MIN = -(1 << 17)
STATE_MAX = (1 << 17) - 1
RAW_LIMIT = (1 << 23) - 1
COEF_MIN = -2048
COEF_MAX = 2047
CORRELATION_PERIOD = 64
CORRELATION_FIRST = 128

# Input cycles from the interval of a window's last correlation sample to the
# first cycle corrected with the new set. The RTL fixes the real figure.
COMMIT_LAG = 288

# Cycles after F + 2m at which the correlator takes CAL_EN and WINDOW for
# correlation sample m, when o[m] reaches it
CAL_EN_CYCLE = 14
WINDOW_CYCLE = 15


def round_shift(value, shift):
    """Nearest, ties away from zero (exact for Python ints)."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value < 0:
        return -((-value + half) >> shift)
    return (value + half) >> shift


def round_up(value, shift):
    """Nearest, ties towards plus infinity (ints or int64 arrays)."""
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def hb1_taps():
    return np.array(design_filters.hb1_coefficients(), dtype=np.int64)


def hb2_taps(taps):
    return np.array(design_filters.hb2_coefficients(taps), dtype=np.int64)


def decimate(signal, taps, phase, step):
    """out[j] = sum_k taps[k] * signal[step*j + phase - k] along the last axis,
    zero before the first sample, exact int64."""
    taps = np.asarray(taps, dtype=np.int64)
    history = np.zeros(signal.shape[:-1] + (len(taps) - 1,), dtype=np.int64)
    padded = np.concatenate([history, signal.astype(np.int64)], axis=-1)
    windows = np.lib.stride_tricks.sliding_window_view(padded, len(taps), axis=-1)
    return windows[..., phase::step, :] @ taps[::-1]


def correct(sel, coefficients):
    """Corrected samples x for sel (..., cycles, 8, 16) and one coefficient set."""
    # Sums of at most 16 small integers are exact in float64, and BLAS is fast
    columns = np.ones((ELEMENTS, 2))
    columns[:, 1] = np.asarray(coefficients, dtype=np.float64)
    sums = sel.reshape(-1, ELEMENTS).astype(np.float64) @ columns
    x = (sums[:, 0].astype(np.int64) << 10) - sums[:, 1].astype(np.int64)
    return x.reshape(sel.shape[:-1])


def cic(x):
    """Two CIC outputs per cycle from the 8 samples of each cycle (last axis = samples)."""
    return round_up(decimate(x, CIC_TAPS, 3, 4), 6)


def hb1(w, taps):
    return round_up(decimate(w, taps, 1, 2), 17)


def hb2_full(u, taps):
    return round_up(decimate(u, taps, 0, 1), 17)


def output_sample(s):
    return np.clip(s - MID_SCALE, -32768, 32767)


def sel_from_words(words):
    """128-bit integers (bit 16p+e) to a (cycles, 8, 16) uint8 array."""
    raw = np.zeros((len(words), 16), dtype=np.uint8)
    for t, word in enumerate(words):
        raw[t] = np.frombuffer(int(word).to_bytes(16, "little"), dtype=np.uint8)
    bits = np.unpackbits(raw, axis=1, bitorder="little")
    return bits.reshape(len(words), PHASES, ELEMENTS)


def words_from_sel(sel):
    flat = np.packbits(sel.reshape(len(sel), 128), axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in flat]


def estimate(correlation, energy, state, shift=NORMALISE_SHIFT):
    """One estimator update. Returns (raw, step, new state, coefficients, frozen)."""
    scaled = []
    frozen = []
    for c_e, e_e in zip(correlation, energy):
        if e_e == 0:
            scaled.append(0)
            frozen.append(True)
        else:
            scaled.append(c_e << (36 - e_e.bit_length()))
            frozen.append(False)
    total = sum(scaled)
    raw = []
    step = []
    new_state = []
    coefficients = []
    for e in range(ELEMENTS):
        difference = ELEMENTS * scaled[e] - total
        r_e = clamp(round_shift(difference, shift), -RAW_LIMIT, RAW_LIMIT)
        a_e = round_shift(r_e, STEP_SHIFT)
        s_e = state[e] if frozen[e] else clamp(state[e] + a_e, STATE_MIN, STATE_MAX)
        raw.append(r_e)
        step.append(a_e)
        new_state.append(s_e)
        coefficients.append(clamp(round_shift(s_e, 6), COEF_MIN, COEF_MAX))
    return raw, step, new_state, coefficients, frozen


def use_counts(sel, first_cycles):
    """Mean-removed use counts u_e of the two cycles from each first cycle."""
    first_cycles = np.asarray(first_cycles, dtype=np.int64)
    pairs = sel[first_cycles[:, None] + np.arange(2)[None, :]]
    count = pairs.sum(axis=(1, 2), dtype=np.int64)
    return ELEMENTS * count - count.sum(axis=1, keepdims=True)


class Schedule:
    """Coefficient sets in force from given capture cycles."""

    def __init__(self):
        self.starts = [0]
        self.sets = [[0] * ELEMENTS]

    def add(self, cycle, coefficients):
        if cycle <= self.starts[-1]:
            raise ValueError("commits must be in cycle order")
        self.starts.append(cycle)
        self.sets.append(list(coefficients))

    def corrected(self, sel, first, last):
        """x for capture cycles first..last-1 as a flat sample array."""
        parts = []
        index = max(0, bisect.bisect_right(self.starts, first) - 1)
        while index < len(self.starts) and self.starts[index] < last:
            end = self.starts[index + 1] if index + 1 < len(self.starts) else last
            low = max(self.starts[index], first)
            high = min(end, last)
            if low < high:
                parts.append(correct(sel[low:high], self.sets[index]).reshape(-1))
            index += 1
        if not parts:
            return np.zeros(0, dtype=np.int64)
        return np.concatenate(parts)


class Lugworm:
    """Arithmetic of the datapath and calibration loop, from reset release."""

    def __init__(self, hb2_taps_count=HB2_TAPS, delay=DELAY_RESET, window=WINDOW_RESET,
                 cal_enable=False, shift=NORMALISE_SHIFT, commit_lag=COMMIT_LAG):
        self.taps2 = hb2_taps_count
        self.c1 = hb1_taps()
        self.c2 = hb2_taps(hb2_taps_count)
        self.delay = clamp(delay, 1, 255)
        self.window = window
        self.cal_enable = cal_enable
        self.shift = shift
        self.commit_lag = commit_lag

    def _setting(self, value, cycle):
        if np.ndim(value) == 0:
            return value
        return value[min(cycle, len(value) - 1)]

    def span_outputs(self, sel, schedule, lock, ms):
        """o[m] for a list of m, each from only the input cycles that reach it."""
        span = self.taps2 + 12
        lasts = [lock + 2 * m + 2 for m in ms]
        low = max(0, lasts[0] - span)
        x = schedule.corrected(sel, low, lasts[-1])
        x = np.concatenate([np.zeros(PHASES * span, dtype=np.int64), x])
        rows = [x[PHASES * (last - low):PHASES * (last - low + span)] for last in lasts]
        u = hb1(cic(np.stack(rows)), self.c1)
        s = round_up(u[:, ::-1][:, :len(self.c2)] @ self.c2, 17)
        return [int(v) for v in output_sample(s)]

    def run(self, sel, frame):
        """sel (cycles, 8, 16) and frame (cycles,) from the first cycle after reset release."""
        sel = np.asarray(sel, dtype=np.uint8)
        cycles = len(sel)
        strobes = np.flatnonzero(np.asarray(frame))
        result = {"lock": None, "samples": [], "words": [], "windows": [],
                  "coefficients": [0] * ELEMENTS, "window_count": 0,
                  "cal_running": 0, "correlation": {}}
        schedule = Schedule()
        if len(strobes) == 0:
            result["x"] = schedule.corrected(sel, 0, cycles)
            result["status"] = {"LOCKED": 0, "CAL_RUNNING": 0, "WINDOWS": 0,
                                "COEF": [0] * ELEMENTS}
            return result
        lock = int(strobes[0])
        result["lock"] = lock
        outputs = (cycles - lock) // 2

        # Walk the correlation samples a window at a time
        state = [0] * ELEMENTS
        open_window = None
        candidates = list(range(CORRELATION_FIRST, outputs, CORRELATION_PERIOD))
        position = 0
        while position < len(candidates):
            m = candidates[position]
            if not self._setting(self.cal_enable, lock + 2 * m + CAL_EN_CYCLE):
                position += 1
                continue
            k = clamp(int(self._setting(self.window, lock + 2 * m + WINDOW_CYCLE)), 4, 20)
            size = 1 << k
            batch = []
            while (position < len(candidates) and len(batch) < size
                   and self._setting(self.cal_enable, lock + 2 * candidates[position] + CAL_EN_CYCLE)):
                batch.append(candidates[position])
                position += 1
            open_window = {"k": k, "first": batch[0], "samples": len(batch),
                           "C": [0] * ELEMENTS, "E": [0] * ELEMENTS}
            o_batch = self.span_outputs(sel, schedule, lock, batch)
            u_batch = use_counts(sel, [lock + 2 * m - self.delay for m in batch])
            for m, o_m, u in zip(batch, o_batch, u_batch.tolist()):
                result["correlation"][m] = (o_m, u)
            o_column = np.array(o_batch, dtype=np.int64)[:, None]
            open_window["C"] = [int(v) for v in (u_batch * o_column).sum(axis=0)]
            open_window["E"] = [int(v) for v in (u_batch * u_batch).sum(axis=0)]
            if len(batch) < size:
                # Dropped by CAL_EN, or still open at the end of the stimulus
                if position < len(candidates):
                    open_window = None
                continue

            # Close the window and commit
            raw, step, state, coefficients, frozen = estimate(
                open_window["C"], open_window["E"], state, self.shift)
            commit = lock + 2 * batch[-1] + self.commit_lag
            record = dict(open_window, last=batch[-1], raw=raw, step=step, state=list(state),
                          coefficients=coefficients, frozen=frozen, commit=commit)
            result["windows"].append(record)
            if commit < cycles:
                schedule.add(commit, coefficients)
                result["coefficients"] = coefficients
                result["window_count"] = (result["window_count"] + 1) & 0xFFFF
            open_window = None
        result["cal_running"] = int(open_window is not None)

        # Full datapath with the commits in place
        x = schedule.corrected(sel, 0, cycles)
        u = hb1(cic(x), self.c1)
        s = hb2_full(u, self.c2)
        samples = output_sample(s[lock + 1:lock + 2 * outputs:2])
        result["x"] = x
        result["samples"] = [int(v) for v in samples]
        for m, (o_m, _) in result["correlation"].items():
            if samples[m] != o_m:
                raise AssertionError("span output differs from full run at m=%d" % m)
        words = []
        for w in range(len(samples) // 4):
            word = 0
            for lane in range(4):
                word |= (int(samples[4 * w + lane]) & 0xFFFF) << (16 * lane)
            words.append(word)
        result["words"] = words

        # Register-visible status at the end of the stimulus
        result["status"] = {"LOCKED": 1, "CAL_RUNNING": result["cal_running"],
                            "WINDOWS": result["window_count"],
                            "COEF": list(result["coefficients"])}
        return result


class Modulator:
    """Second-order 17-level sigma-delta loop with 16 unit elements.

    Runs independent lanes side by side. Element e weighs 1 + mismatch[e], and
    the n selected elements are the n smallest of 16 random 16-bit keys drawn
    from a per-lane xorshift64 register (ties go to the lower element).
    """

    CHUNK = 256
    MASK = (1 << 64) - 1

    def __init__(self, mismatch=None, seed=0xACE1, lanes=1):
        self.mismatch = np.zeros(ELEMENTS) if mismatch is None else np.asarray(mismatch, float)
        self.weights = 1.0 + self.mismatch
        self.lanes = lanes
        self.random = [((lane + 1) * 0x9E3779B97F4A7C15 ^ seed) & self.MASK or 1
                       for lane in range(lanes)]
        self.integrator1 = np.zeros(lanes)
        self.integrator2 = np.zeros(lanes)

    def _keys(self, steps):
        """Random keys (steps, lanes, 16), four xorshift64 words per step."""
        words = np.empty((steps, self.lanes, 4), dtype=np.uint64)
        if self.lanes == 1:
            r = self.random[0]
            flat = []
            for _ in range(4 * steps):
                r ^= (r << 13) & self.MASK
                r ^= r >> 7
                r ^= (r << 17) & self.MASK
                flat.append(r)
            self.random[0] = r
            words[:, 0] = np.array(flat, dtype=np.uint64).reshape(steps, 4)
        else:
            r = np.array(self.random, dtype=np.uint64)
            for step in range(steps):
                for part in range(4):
                    r ^= r << np.uint64(13)
                    r ^= r >> np.uint64(7)
                    r ^= r << np.uint64(17)
                    words[step, :, part] = r
            self.random = [int(v) for v in r]
        return words.view(np.uint16).reshape(steps, self.lanes, ELEMENTS)

    def run(self, level):
        """level (lanes, samples) in elements; returns sel (lanes, samples, 16) uint8."""
        level = np.asarray(level, float).reshape(self.lanes, -1)
        samples = level.shape[1]
        sel = np.zeros((self.lanes, samples, ELEMENTS), dtype=np.uint8)
        drive_all = np.ascontiguousarray(level.T)
        chunk = max(16, min(self.CHUNK, (1 << 17) // self.lanes))
        for first in range(0, samples, chunk):
            steps = min(chunk, samples - first)

            # Order the elements and sum their weights in that order
            keys = (self._keys(steps).astype(np.uint32) << 4) | np.arange(ELEMENTS, dtype=np.uint32)
            ordered = np.sort(keys, axis=2)
            cumulative = np.zeros((steps, self.lanes, ELEMENTS + 1))
            np.cumsum(self.weights[ordered & 15], axis=2, out=cumulative[:, :, 1:])

            # Step the loop
            count = np.empty((steps, self.lanes), dtype=np.int64)
            if self.lanes == 1:
                i1 = float(self.integrator1[0])
                i2 = float(self.integrator2[0])
                table = cumulative[:, 0].tolist()
                drive = drive_all[first:first + steps, 0].tolist()
                counts = []
                for step in range(steps):
                    n = min(max(int(np.floor(i1 + i2 + 0.5)), 0), ELEMENTS)
                    dac = table[step][n]
                    i1, i2 = i1 + drive[step] - dac, i2 + i1 - dac
                    counts.append(n)
                count[:, 0] = counts
                self.integrator1[0] = i1
                self.integrator2[0] = i2
            else:
                i1 = self.integrator1
                i2 = self.integrator2
                offset = np.arange(self.lanes) * (ELEMENTS + 1)
                for step in range(steps):
                    n = np.clip(np.floor(i1 + i2 + 0.5), 0, ELEMENTS).astype(np.int64)
                    dac = cumulative[step].reshape(-1)[offset + n]
                    i1, i2 = i1 + drive_all[first + step] - dac, i2 + i1 - dac
                    count[step] = n
                self.integrator1 = i1
                self.integrator2 = i2

            # Select the n lowest keys
            last = np.take_along_axis(ordered, np.maximum(count - 1, 0)[:, :, None], axis=2)
            chosen = (keys <= last) & (count[:, :, None] > 0)
            sel[:, first:first + steps] = chosen.transpose(1, 0, 2)
        return sel
