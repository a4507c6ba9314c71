#!/usr/bin/env python3
# Testbench vectors from the reference model

import argparse
import os
import sys

# Pin BLAS threads before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

import lugworm_model as lm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LOCK = 10
SIZE_LIMIT = 200 * 1024


def write_case(folder, name, sel, frame, taps, impulse_cycle=-1, centre_word=-1):
    model = lm.Lugworm(taps, cal_enable=False)
    result = model.run(sel, frame)
    words = lm.words_from_sel(sel)

    # Write stimulus, expected words and numbers
    stim_path = os.path.join(folder, name + ".stim")
    with open(stim_path, "w") as handle:
        for word, strobe in zip(words, frame):
            handle.write("%033x\n" % ((int(strobe) << 128) | word))
    with open(os.path.join(folder, name + ".words"), "w") as handle:
        for word in result["words"]:
            handle.write("%016x\n" % word)
    meta = [len(sel), len(result["words"]), result["lock"], taps, impulse_cycle, centre_word]
    with open(os.path.join(folder, name + ".meta"), "w") as handle:
        handle.write("".join("%d\n" % value for value in meta))

    size = max(os.path.getsize(os.path.join(folder, name + suffix))
               for suffix in (".stim", ".words", ".meta"))
    print("%-9s %5d cycles, %4d words, lock at %d, largest file %d bytes"
          % (name, len(sel), len(result["words"]), result["lock"], size))
    if size > SIZE_LIMIT:
        raise SystemExit("FAIL: %s exceeds %d bytes" % (name, SIZE_LIMIT))
    return result


def workload(folder, taps):
    cycles = 4000
    modulator = lm.Modulator(seed=0x5EED)
    index = np.arange(cycles * lm.PHASES)[None, :]
    level = 8.0 + 3.0 * np.sin(2.0 * np.pi * index / 613.7) + 0.5 * np.sin(2.0 * np.pi * index / 97.1)
    sel = modulator.run(level)[0].reshape(cycles, lm.PHASES, lm.ELEMENTS)
    frame = np.zeros(cycles, dtype=bool)
    frame[LOCK::12] = True
    write_case(folder, "workload", sel, frame, taps)


def impulse(folder, taps):
    cycles = 800
    impulse_cycle = 600
    impulse_phase = 3
    sel = np.zeros((cycles, lm.PHASES, lm.ELEMENTS), dtype=np.uint8)
    sel[:, :, :8] = 1
    frame = np.zeros(cycles, dtype=bool)
    frame[LOCK] = True
    baseline = lm.Lugworm(taps).run(sel, frame)["samples"]
    sel[impulse_cycle, impulse_phase, 8] = 1

    # Find the output sample that carries the response's largest tap
    samples = lm.Lugworm(taps).run(sel, frame)["samples"]
    response = np.array(samples) - np.array(baseline)
    centre = int(np.argmax(response))
    print("impulse   cycle %d phase %d, peak %d LSB at output sample %d (word %d, lane %d), "
          "group delay %.2f cycles" % (impulse_cycle, impulse_phase, response[centre], centre,
                                       centre // 4, centre % 4,
                                       LOCK + 2 * centre + 1 - impulse_cycle))
    if response[centre] != response.max() or (response == response.max()).sum() != 1:
        raise SystemExit("FAIL: the impulse response has no single largest tap")
    write_case(folder, "impulse", sel, frame, taps, impulse_cycle, centre // 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=lm.HB2_TAPS)
    parser.add_argument("--out", default=CASES, help="case folder (default tests/cases)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    workload(args.out, args.taps)
    impulse(args.out, args.taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
