#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_classes.py - hold buffers of a netlist, classed by the pin they serve
# ---------------------------------------------------------------------------
"""Counts the hold buffers of a layout's netlist by the pin that each chain
of them ends on: a scan register's SI (scan shift), a register's D, a
macro's pin, an output port, or other logic. Hold buffers are the
instances that the router's hold repair names hold<N>.

usage: hold_classes.py NETLIST.v
Prints one line a class; a measurement for the run records, not a check."""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_PREFIXES = ("fakeregfile", "fakeram", "txs_engine")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_outputs(text):
    names = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        names.update(name.strip() for name in match.group(1).split(","))
    return names


def read_netlist(text):
    body = text[text.index(");") + 2:] if ");" in text else text
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if connections:
            instances[name] = (master, connections)
    return instances


def classify(instances, outputs):
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets.strip("{} ").split(","):
                if net.strip():
                    loads[net.strip()].append((name, pin))

    def is_hold(name):
        return re.match(r"^hold\d+$", name) is not None

    def end_class(name, pin):
        master = instances[name][0]
        if master.startswith(MACRO_PREFIXES):
            return "macro pins"
        if pin == "SI":
            return "scan shift, QN to SI"
        if pin == "D" and ("DFF" in master or "SDF" in master):
            return "register D pins"
        return "logic before registers"

    def classes_of(name, seen):
        found = set()
        net = instances[name][1].get("Y")
        if net and re.sub(r"\[\d+\]$", "", net.strip("\\ ")) in outputs:
            found.add("output ports")
        for load, pin in loads.get(net, []):
            if is_hold(load):
                if load not in seen:
                    seen.add(load)
                    found |= classes_of(load, seen)
            else:
                found.add(end_class(load, pin))
        return found

    counts = defaultdict(int)
    for name in instances:
        if not is_hold(name):
            continue
        found = classes_of(name, {name})
        if not found:
            counts["no load"] += 1
        elif len(found) == 1:
            counts[found.pop()] += 1
        else:
            counts["several classes"] += 1
    return counts


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    text = open(argv[1]).read()
    instances = read_netlist(text)
    if not instances:
        print(f"FAIL hold_classes: no instance read from {argv[1]}")
        return 1
    counts = classify(instances, read_outputs(text))
    total = sum(counts.values())
    print(f"hold buffers {total} in {len(instances)} instances of {argv[1]}")
    for name in ("scan shift, QN to SI", "register D pins", "macro pins",
                 "logic before registers", "output ports", "several classes", "no load"):
        print(f"  {name:28s} {counts.get(name, 0):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
