#!/usr/bin/env python3
# Testbench at every HB2 length

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "scripts", "hb2_taps")
LEGAL_TAPS = list(range(47, 80, 4))
PENDING = os.path.join(ROOT, "tb", "pending")
ROW_PREFIX = "hb2-taps-"
PARAMETER = "    parameter HB2_TAPS = 47\n"
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--cc", "--main", "--exe", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]
BUILD_SECONDS = 1800
RUN_SECONDS = 600
LARGE_FILE = 4000000
SHOWN_LINES = 4


class CheckError(Exception):
    pass


def log(message):
    print("hb2_taps: " + message, flush=True)


def run_logged(command, log_path, cwd, seconds):
    with open(log_path, "w") as handle:
        handle.write("# cd %s && %s\n" % (cwd, " ".join(command)))
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (command[0], seconds, log_path))
    return result.returncode


def read_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if not design["files"] or not bench["files"] or not bench["plusargs"]:
        raise CheckError("design.json names no design files, bench files or runs")
    return design


def read_rows():
    rows = {}
    if not os.path.exists(PENDING):
        raise CheckError("no %s" % PENDING)
    with open(PENDING) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(ROW_PREFIX):
                if len(fields) < 2:
                    raise CheckError("pending row %s has no reason" % fields[0])
                rows[fields[0]] = fields[1].strip()
    return rows


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Copy the design with the length set and, for a bad-input run, a patch applied
def prepare(taps, design, folder, patch):
    rtl = os.path.join(folder, "rtl")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    top = os.path.join(ROOT, design["files"][0])
    with open(top) as handle:
        lines = handle.readlines()
    if lines.count(PARAMETER) != 1:
        raise CheckError("%s does not hold the line %r exactly once" % (top, PARAMETER.strip()))
    lines[lines.index(PARAMETER)] = PARAMETER.replace("47", str(taps))
    with open(os.path.join(folder, design["files"][0]), "w") as handle:
        handle.writelines(lines)
    if patch:
        status = run_logged(["patch", "-p1", "--forward", "-i", patch], os.path.join(folder, "patch.log"), folder, 60)
        if status != 0:
            raise CheckError("patch %s does not apply, see %s/patch.log" % (patch, folder))

    # Generate the cases for this length
    cases = os.path.join(folder, "tests", "cases")
    status = run_logged([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--taps", str(taps), "--out", cases],
                        os.path.join(folder, "cases.log"), ROOT, 300)
    if status != 0:
        raise CheckError("case generation failed at %d taps, see %s/cases.log" % (taps, folder))
    if taps == 47:
        locked = os.path.join(ROOT, "tests", "cases")
        for name in sorted(os.listdir(cases)):
            with open(os.path.join(cases, name), "rb") as mine, open(os.path.join(locked, name), "rb") as theirs:
                if mine.read() != theirs.read():
                    raise CheckError("generated %s differs from tests/cases at 47 taps" % name)


def build(taps, design, folder, make_jobs):
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(HERE, "cells.sv")] + [os.path.join(sram, name) for name in SRAM_MODELS]
    for path in models:
        if not os.path.exists(path):
            raise CheckError("missing model %s" % path)
    sources = [os.path.join(folder, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    includes = ["-I" + os.path.join(folder, "rtl")] + ["-I" + os.path.join(ROOT, path) for path in design["bench"]["inc"]]
    objects = os.path.join(folder, "obj")
    command = (["verilator"] + VERILATOR_FLAGS + ["--Mdir", objects, "--prefix", "Vbench",
                                                  "--top-module", design["bench"]["top"], "-o", "bench"]
               + includes + models + sources + bench)
    if run_logged(command, os.path.join(folder, "verilate.log"), ROOT, BUILD_SECONDS) != 0:
        raise CheckError("Verilator failed at %d taps, see %s/verilate.log" % (taps, folder))

    # Compile the very large files without optimisation. They hold the bench's
    # run tasks, over which gcc takes about ten minutes at -O1.
    classes = os.path.join(objects, "Vbench_classes.mk")
    with open(classes) as handle:
        lines = handle.readlines()
    if "VM_CLASSES_FAST += \\\n" not in lines:
        raise CheckError("no fast class list in %s" % classes)
    start = lines.index("VM_CLASSES_FAST += \\\n") + 1
    end = start
    while end < len(lines) and lines[end].strip().endswith("\\"):
        end += 1
    large = [line.split()[0] for line in lines[start:end]
             if os.path.getsize(os.path.join(objects, line.split()[0] + ".cpp")) > LARGE_FILE]
    with open(classes, "w") as handle:
        handle.writelines(line for number, line in enumerate(lines)
                          if not (start <= number < end and line.split()[0] in large))
        handle.writelines("VM_CLASSES_SLOW += %s\n" % name for name in large)
    command = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(make_jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
               "OPT_SLOW=-O0", "OBJCACHE="]
    if run_logged(command, os.path.join(folder, "compile.log"), folder, BUILD_SECONDS) != 0:
        raise CheckError("C++ build failed at %d taps, see %s/compile.log" % (taps, folder))
    return os.path.join(objects, "bench")


# Judge one run: PASS, a miss listed in tb/pending, or FAIL
def judge(taps, name, log_path, status, rows):
    with open(log_path) as handle:
        text = handle.read()
    key = "%s%d-%s" % (ROW_PREFIX, taps, name.replace("test=", ""))
    failures = re.findall(r"^\[[0-9.]+ ns\] FAIL (.*)$", text, re.M)
    summary = re.findall(r"^\[[0-9.]+ ns\] \S+: (\d+) check\(s\) failed$", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    figures = re.findall(r"^FIGURE (\S+ -?\d+)$", text, re.M)
    if not re.search(r"^\[0 ns\] lugworm_dec_tb: run .*, HB2_TAPS %d, " % taps, text, re.M):
        return "FAIL", key, ["the bench did not report HB2_TAPS %d" % taps], figures
    if status != 0:
        return "FAIL", key, ["exit status %d" % status] + failures, figures
    if verdicts == ["PASS"] and not failures and not summary:
        return "PASS", key, [], figures
    if verdicts != ["FAIL"] or not failures or summary != [str(len(failures))]:
        return "FAIL", key, ["unexpected ending (verdicts %s, %d FAIL lines, summary %s)"
                             % (verdicts, len(failures), summary)] + failures, figures
    reason = rows.get(key)
    if reason is not None and all(failure in reason for failure in failures):
        return "MISS", key, failures, figures
    return "FAIL", key, failures, figures


def check_length(taps, design, out, patch, make_jobs, rows):
    folder = os.path.join(out, str(taps))
    started = time.time()
    prepare(taps, design, folder, patch)
    binary = build(taps, design, folder, make_jobs)
    log("%d taps built in %.0f s" % (taps, time.time() - started))
    results = []
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        log_path = os.path.join(folder, "run.%s.log" % name)
        command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]
        status = run_logged(command, log_path, folder, RUN_SECONDS)
        verdict, key, lines, figures = judge(taps, name, log_path, status, rows)
        results.append((taps, name, verdict, key, lines, figures))
        shown = lines[:SHOWN_LINES] + (["... %d more" % (len(lines) - SHOWN_LINES)] if len(lines) > SHOWN_LINES else [])
        log("%d taps, %s: %s%s" % (taps, name, verdict, "".join("\n    " + line for line in shown)))
    return results


def main():
    parser = argparse.ArgumentParser(description="Run the testbench with the design built at each legal HB2_TAPS")
    parser.add_argument("--taps", default=",".join(str(taps) for taps in LEGAL_TAPS),
                        help="comma-separated lengths (default all legal ones, 47 to 79)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "hb2_taps"), help="work folder")
    parser.add_argument("--jobs", type=int, default=3, help="lengths built side by side")
    parser.add_argument("--make-jobs", type=int, default=2, help="compiler jobs for each length")
    parser.add_argument("--patch", help="a patch of rtl/ to apply to every copy (for a bad-input run)")
    args = parser.parse_args()

    try:
        for tool in ["verilator", "make"] + (["patch"] if args.patch else []):
            if shutil.which(tool) is None:
                raise CheckError("%s not found" % tool)
        lengths = [int(word) for word in args.taps.split(",")]
        for taps in lengths:
            if taps not in LEGAL_TAPS:
                raise CheckError("%d is not a legal HB2_TAPS (47, 51, ..., 79)" % taps)
        patch = os.path.abspath(args.patch) if args.patch else None
        out = os.path.abspath(args.out)
        design = read_design()
        rows = read_rows()
        if patch:
            rows = {}
        os.makedirs(out, exist_ok=True)
        log("%d lengths, %d runs each, %s" % (len(lengths), len(design["bench"]["plusargs"]),
                                                "with " + args.patch if patch else "design as committed"))

        # Build and run the lengths side by side
        results = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(check_length, taps, design, out, patch, args.make_jobs, rows)
                       for taps in lengths]
            for future in futures:
                results.extend(future.result())
    except CheckError as error:
        print("FAIL hb2_taps: %s" % error)
        return 1

    # Summarise, and fail on a listed row that no run misses
    print("%-5s %-22s %-5s %s" % ("taps", "run", "", "figures"))
    for taps, name, verdict, key, lines, figures in results:
        print("%-5d %-22s %-5s %s" % (taps, name, verdict, ", ".join(figures)))
    missed = {key for _, _, verdict, key, _, _ in results if verdict == "MISS"}
    stale = sorted(key for key in rows if key not in missed and key.split("-")[2] in map(str, lengths))
    failed = [result for result in results if result[2] == "FAIL"]
    for key in stale:
        print("FAIL hb2_taps: tb/pending row %s, but that run has no such miss" % key)
    if failed or stale:
        print("FAIL hb2_taps: %d of %d runs failed, stale rows in tb/pending: %d" % (len(failed), len(results), len(stale)))
        return 1
    if missed:
        print("OPEN hb2_taps: %d of %d runs passed, the rest are misses listed in tb/pending (%s)"
              % (len(results) - len(missed), len(results), ", ".join(sorted(missed))))
        return 0
    print("PASS hb2_taps: %d of %d runs passed" % (len(results), len(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
