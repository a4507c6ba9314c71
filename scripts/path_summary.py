#!/usr/bin/env python3
"""Worst setup paths per capturing clock from a sign-off timing report."""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def parse_paths(text):
    """Split a report_checks listing into paths."""
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split(" (")[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (\S+)", block, re.M)
        slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group_match and slack_match):
            raise ValueError(f"unparsed path from {start}")
        paths.append({
            "start": start,
            "end": end_match.group(1),
            "group": group_match.group(1),
            "slack": float(slack_match.group(1)),
            "rows": data_rows(lines, start),
        })
    return paths


def data_rows(lines, start):
    """Rows of the data path, from the startpoint to the data arrival."""
    start_inst = start.rsplit("/", 1)[0] if "/" in start else start
    rows = []
    launched = False
    for line in lines:
        if "data arrival time" in line:
            break
        match = ROW.match(line)
        if not match:
            continue
        pin = match.group(6)
        if not launched and (pin == start or pin.startswith(start_inst + "/")):
            launched = True
        if launched:
            fanout, cap, slew, delay, time, pin, cell = match.groups()
            rows.append({
                "driver": fanout is not None,
                "cap": float(cap) if cap else 0.0,
                "delay": float(delay),
                "pin": pin,
                "cell": cell,
            })
    return rows


def limiter(path):
    """Name what limits a path: an SRAM access, one stage, a wire or depth."""
    rows = path["rows"]
    drivers = [row for row in rows if row["driver"]]
    if not drivers:
        return "no data path rows"
    depth = len(drivers)
    total = sum(row["delay"] for row in rows)
    worst = max(drivers, key=lambda row: row["delay"])
    wire = max((row for row in rows if not row["driver"]), key=lambda row: row["delay"], default=None)
    if drivers[0]["cell"].startswith("RM_IHPSG13"):
        text = f"SRAM access {drivers[0]['delay']:.2f} ns ({drivers[0]['cell']})"
    elif wire and wire["delay"] > 0.25 * total:
        text = f"wire into {wire['pin']} {wire['delay']:.2f} ns"
    elif worst["delay"] > 0.35 * total:
        text = f"one stage {worst['cell']} {worst['delay']:.2f} ns"
    else:
        text = f"logic depth {depth} stages"
    heavy = max(drivers, key=lambda row: row["cap"])
    return f"{text}; {depth} stages, {total:.2f} ns, largest load {heavy['cap']:.0f} fF at {heavy['pin']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="setup.rpt of one mode and corner")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    paths = parse_paths(text)
    if not paths:
        sys.exit(f"path_summary: no path in {args.report}")
    groups = {}
    for path in paths:
        groups.setdefault(path["group"], []).append(path)
    print(f"{'group':<13} {'slack':>7}  {'startpoint':<45} {'endpoint':<45} limited by")
    for group in sorted(groups):
        for path in sorted(groups[group], key=lambda item: item["slack"])[:args.count]:
            print(f"{group:<13} {path['slack']:7.3f}  {path['start']:<45} {path['end']:<45} {limiter(path)}")


if __name__ == "__main__":
    main()
