#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", re.S)


# Read a flat netlist into instances (cell, pin to net) and assigned aliases
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]

    # Collect instances and aliases
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            if net:
                pins[pin] = net.strip()
        instances[match.group(2).strip()] = (match.group(1), pins)
    return instances, aliases


# Follow assigns to the net that carries the signal
def find_root(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# Return the flops, polarity and outcome of every chain, and the chain of each flop
def trace(instances, aliases):
    # Map each net to the input pins that it feeds
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(find_root(aliases, net), []).append((name, pin))
    port_of = {}
    for index in range(CHAINS):
        port_of[find_root(aliases, "scan_out[%d]" % index)] = index

    # Follow a net through buffers and inverters to the scan pins it reaches
    def scan_targets(net, polarity):
        targets = []
        net = find_root(aliases, net)
        if net in port_of:
            targets.append(("port", port_of[net], polarity))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                targets.append(("flop", name, polarity))
            elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                targets.extend(scan_targets(pins["X"], polarity))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                targets.extend(scan_targets(pins["Y"], polarity ^ 1))
        return targets

    # Walk every chain from its scan_in to its scan_out
    chained = {}
    chains = []
    for index in range(CHAINS):
        net = "scan_in[%d]" % index
        polarity = 0
        flops = []
        result = None
        while result is None:
            targets = scan_targets(net, polarity)
            if len(targets) != 1:
                result = "breaks after %d flops: %d scan loads" % (len(flops), len(targets))
                break
            kind, target, polarity = targets[0]
            if kind == "port":
                if target == index:
                    result = "closed"
                else:
                    result = "reaches scan_out[%d] after %d flops" % (target, len(flops))
                break
            if target in chained:
                result = "meets %s again, which is on chain %d" % (target, chained[target])
                break
            chained[target] = index
            flops.append(target)
            cell, pins = instances[target]
            if "Q" not in pins:
                result = "breaks at %s: Q is open" % target
                break
            net = pins["Q"]
        chains.append((flops, polarity, result))
    return chains, chained


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("lengths", help="file written with length and polarity of each chain")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    scan_flops = sorted(name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell))
    print("trace: %d instances, %d scan flops" % (len(instances), len(scan_flops)))
    chains, chained = trace(instances, aliases)

    # Report every chain
    lengths = []
    errors = 0
    for index, (flops, polarity, result) in enumerate(chains):
        if result == "closed":
            lengths.append((len(flops), polarity))
            print("trace: chain %2d  %5d flops%s" % (index, len(flops), "  inverting" if polarity else ""))
        else:
            lengths.append((-1, 0))
            errors += 1
            print("trace: ERROR chain %d %s" % (index, result))

    # Account for every scan flop
    off_chain = [name for name in scan_flops if name not in chained]
    total = sum(length for length, polarity in lengths if length > 0)
    print("trace: %d flops on chains, %d scan flops in the netlist, longest chain %d"
          % (total, len(scan_flops), max(length for length, polarity in lengths)))
    if off_chain:
        errors += 1
        print("trace: ERROR %d scan flops on no chain, for example %s" % (len(off_chain), off_chain[0]))
    elif total != len(scan_flops):
        errors += 1
        print("trace: ERROR flops on chains and scan flops differ")

    with open(args.lengths, "w") as handle:
        for length, polarity in lengths:
            handle.write("%d %d\n" % (length, polarity))

    print("%s trace: %d chains, %d errors" % ("PASS" if errors == 0 else "FAIL", CHAINS, errors))
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
