#!/usr/bin/env python3
"""Power by unit, by group and of the clock-gated register groups, from sign-off's power/instances.tsv."""

import argparse
import json
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Top-level instances: (row, clock network, name pattern, cell pattern). First match wins.
TOP = [
    ("clock tree (clkbuf*, clkload*)", True, r"clk(buf|load)", r"sg13g2_(buf|inv)"),
    ("clock trunks, taps, pads, macro clock chains (lw_*)", True,
     r"lw_(cm_|hc_|sram_|clk_mod_occ|hclk_occ|scan_clk)", r"sg13g2_(buf|inv)"),
    ("reset tree (lw_rst_mod*)", False, r"lw_rst_mod", r"sg13g2_buf"),
    ("macro read data buffers (lw_read_buffer*)", False, r"lw_read_buffer", r"sg13g2_buf"),
    ("hold delay cells and buffers (hold*)", False, r"hold", r"sg13g2_(dlygate|buf)"),
    ("repair buffers (place*, wire*, fanout*, load_slew*, rebuffer*)", False,
     r"(place|wire|fanout|load_slew|rebuffer)", r"sg13g2_(buf|inv)"),
    ("port buffers (input*, output*, scan_in*, scan_out*, eco_*)", False,
     r"(input|output|scan_in|scan_out|eco_)", r"sg13g2_buf"),
    ("fill, taps and antenna diodes", False, r"(FILLER|TAP|PHY|ANTENNA)", r"sg13g2_(fill|decap|antenna)"),
]

# Register groups that release 2.0 gates (specification, Clock gating); flops only
GATED = [
    ("tree copies: shadow, active", r"g_tree\[\d+\]\.u_tree/g_element"),
    ("delay line output", r"u_dly/(vec_out|g_bank\[\d+\]\.read_q)\["),
    ("use counter input", r"u_use_count/(vec_q|g_bank\[\d+\]\.bank_q)\["),
    ("estimator status copy", r"u_estimator/(shadow|coef_flat|windows)\["),
    ("status snapshot (clk_mod)", r"u_stat_sync/held\["),
    ("status copy (hclk)", r"u_stat_sync/(ack|h_coef|h_windows|h_drops|h_locked|h_cal_running)(\[|\$|$)"),
]
GROUPS = ["flops (sg13g2_*df*)", "clock network (clkbuf*, clkload*, lw_* trunks and chains)", "macros (RM_*)",
          "clock gates (sg13g2_*lgcp*)", "other logic, buffers, ties, fill"]
FLOP = re.compile(r"sg13g2_\w*df")
GATE = re.compile(r"sg13g2_\w*lgcp")
MACRO = re.compile(r"RM_")
DELAY_MACRO = re.compile(r"u_dly/g_bank\[\d+\]\.u_ram/u_sram$")


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def locate(path):
    """The instance table and, if there is one, the run's report.json."""
    if os.path.isdir(path):
        table = os.path.join(path, "power", "instances.tsv")
        if not os.path.exists(table):
            table = os.path.join(path, "instances.tsv")
    else:
        table = path
    if not os.path.isfile(table):
        fail(f"no instance table at {table} (give a sign-off output folder or its power/instances.tsv)")
    folder = os.path.dirname(os.path.abspath(table))
    report = os.path.join(os.path.dirname(folder), "report.json")
    return table, report if os.path.basename(folder) == "power" and os.path.isfile(report) else None


def read_table(table):
    """Rows of (instance, cell, internal, switching, leakage, total) in watts."""
    rows = []
    with open(table) as handle:
        header = handle.readline()
        if not header:
            fail(f"{table} is empty")
        if header.rstrip("\n").split("\t") != HEADER:
            fail(f"{table}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n"):
                fail(f"{table}:{number}: the last line has no line end, so the file is truncated: {line[:80]!r}")
            if len(fields) != 6:
                fail(f"{table}:{number}: {len(fields)} fields, not 6: {line.strip()[:80]!r}")
            try:
                rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
            except ValueError:
                fail(f"{table}:{number}: a power is not a number: {line.strip()[:80]!r}")
    if not rows:
        fail(f"{table} has a header but no instances")
    return rows


def top_row(name, cell):
    """The top-level row of an instance, and whether it is clock network."""
    for label, clock, name_pattern, cell_pattern in TOP:
        if re.match(name_pattern, name) and re.match(cell_pattern, cell):
            return label, clock
    prefix = re.match(r"[A-Za-z_]*?(?=_?\d|$)", name).group(0) or name
    kind = re.sub(r"_\d+$", "", cell)
    return f"other top level ({prefix}*, {kind})", False


def add(table, key, row):
    entry = table.setdefault(key, [0, 0.0])
    entry[0] += 1
    entry[1] += row[5] * 1e3


def mw(value, digits=3):
    """Milliwatts as text, without a minus sign on a rounded zero."""
    return f"{round(value, digits) + 0.0:.{digits}f}"


def list_table(title, header, rows):
    print(f"{title}\n\n.. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path", help="sign-off output folder, or its power/instances.tsv")
    parser.add_argument("--min-percent", type=float, default=0.0,
                        help="sum the units and top-level rows below this share of the total into one row")
    args = parser.parse_args()

    table, report = locate(args.path)
    print(f"power_by_unit: reading {table}", file=sys.stderr)
    rows = read_table(table)
    total = sum(row[5] for row in rows) * 1e3
    print(f"power_by_unit: {len(rows):,} instances, {total:.3f} mW", file=sys.stderr)
    figures = {}
    if report:
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" in figures:
            if abs(figures["power_mw"] - total) > 0.001:
                fail(f"the table sums to {total:.3f} mW, but {report} gives {figures['power_mw']:.3f} mW")
            print(f"power_by_unit: the sum equals power_mw of {report}", file=sys.stderr)
        keys = ["sequential_power_mw", "clock_power_mw", "macro_power_mw", "combinational_power_mw"]
        print("power_by_unit: sign-off's groups: "
              + ", ".join(f"{key} {figures[key]:.3f}" for key in keys if key in figures), file=sys.stderr)

    units, groups, gated, copies = {}, {}, {}, {}
    for row in rows:
        name, cell = row[0], row[1]
        clock = False
        if "/" in name:
            unit = re.sub(r"\[\d+\]", "[*]", name.split("/")[0])
            copies.setdefault(unit, set()).add(name.split("/")[0])
            add(units, unit, row)
        else:
            label, clock = top_row(name, cell)
            add(units, "top level: " + label, row)
        if FLOP.match(cell):
            group = GROUPS[0]
            for label, pattern in GATED:
                if re.match(pattern, name):
                    add(gated, label, row)
        elif GATE.match(cell):
            group = GROUPS[3]
        elif MACRO.match(cell):
            group = GROUPS[2]
        else:
            group = GROUPS[1] if clock else GROUPS[4]
        add(groups, group, row)

    def line(label, count, power):
        return [label, f"{count:,}", mw(power), mw(100 * power / total, 1)]

    # Units by first hierarchy level, generate copies (g_tree[k].u_tree) in one row
    body, rest = [], [0, 0, 0.0]
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        if 100 * power / total < args.min_percent:
            rest = [rest[0] + 1, rest[1] + count, rest[2] + power]
        elif unit in copies:
            number = len(copies[unit])
            body.append(line(f"``{unit}``" + (f" ({number} copies)" if number > 1 else ""), count, power))
        else:
            body.append(line(unit, count, power))
    if rest[0]:
        body.append(line(f"{rest[0]} other rows, each under {args.min_percent:g}%", *rest[1:]))
    list_table("Power by unit", ["Unit", "Instances", "mW", "%"], body + [line("total", len(rows), total)])
    list_table("Power by group", ["Group", "Instances", "mW", "%"],
               [line(group, *groups.get(group, [0, 0.0])) for group in GROUPS] + [line("total", len(rows), total)])

    # Estimate: the clock tree below the taps (clkbuf*, clkload*) shared equally by every flop
    flops = groups.get(GROUPS[0], [0, 0.0])[0]
    tree = units.get("top level: " + TOP[0][0], [0, 0.0])[1]
    per_flop = tree / flops if flops else 0.0
    print(f"power_by_unit: clock tree below the taps {tree:.3f} mW over {flops:,} flops,"
          f" {1e3 * per_flop:.2f} uW a flop", file=sys.stderr)
    body = []
    for label, pattern in GATED:
        count, power = gated.get(label, [0, 0.0])
        if not count:
            print(f"power_by_unit: no flop matches {pattern}", file=sys.stderr)
        body.append([label, f"``{pattern}``", f"{count:,}", mw(power), mw(per_flop * count)])
    count, power = sum(entry[0] for entry in gated.values()), sum(entry[1] for entry in gated.values())
    body.append(["total", "", f"{count:,}", mw(power), mw(per_flop * count)])
    list_table("Register groups that release 2.0 gates (flops only; clock tree share estimated per flop)",
               ["Group", "Instance pattern", "Flops", "Flop mW", "Clock tree share (mW)"], body)

    macros = sorted(row for row in rows if DELAY_MACRO.search(row[0]))
    body = [[f"``{row[0]}``", row[1]] + [mw(1e3 * value, 4) for value in row[2:]] for row in macros]
    body.append(["total", ""] + [mw(1e3 * sum(row[index] for row in macros), 4) for index in range(2, 6)])
    list_table("Delay-line macros", ["Instance", "Cell", "Internal mW", "Switching mW", "Leakage mW", "Total mW"],
               body)


if __name__ == "__main__":
    main()
