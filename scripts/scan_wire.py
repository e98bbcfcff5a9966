#!/usr/bin/env python3
"""Routed signal wire of a final DEF by kind of net: scan chains, scan enable, clocks and the rest."""

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    """Instances' masters, and each net's pins, use and routed length in DEF units."""
    masters = {}
    origins = {}
    nets = {}
    units = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = int(match.group(1))
                elif re.match(r"(COMPONENTS|NETS) \d+", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = body.split()
                masters[fields[1]] = fields[2]
                place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                if place:
                    origins[fields[1]] = (int(place.group(1)), int(place.group(2)))
            else:
                name = body.split()[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
                use = re.search(r"\+ USE (\w+)", body)
                nets[name] = (pins, use.group(1) if use else "SIGNAL", route_length(body))
    if units is None or not masters or not nets:
        sys.exit(f"{path}: no units, components or nets read")
    return masters, origins, nets, units


def half_perimeter(points):
    if len(points) < 2:
        return 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def route_length(body):
    """Sum of the segments between the points of each routed wire, vias adding nothing."""
    total = 0
    for wire in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.defs:
        masters, origins, nets, units = read_def(path)

        # Scan enable: from the port through buffers and inverters
        drivers = {}
        for name, (pins, _, _) in nets.items():
            for instance, pin in pins:
                drivers.setdefault((instance, pin), name)
        enable = set()
        pending = [name for name, (pins, _, _) in nets.items() if ("PIN", "scan_en") in pins]
        if not pending:
            sys.exit(f"{path}: no net of port scan_en")
        while pending:
            name = pending.pop()
            if name in enable:
                continue
            enable.add(name)
            for instance, pin in nets[name][0]:
                if instance != "PIN" and re.match(r"(BUF|INV)", masters.get(instance, "")) and pin == "A":
                    pending.append(drivers.get((instance, "Y")))
            pending = [net for net in pending if net]

        lengths = defaultdict(int)
        counts = defaultdict(int)
        scan_branches = 0
        for name, (pins, use, length) in nets.items():
            if use in ("POWER", "GROUND"):
                continue
            scan = sum(1 for instance, pin in pins if pin == "SI" or (instance == "PIN" and pin.startswith("scan_out")))
            function = sum(1 for instance, pin in pins
                           if instance != "PIN" and pin not in ("SI", "QN", "Q", "Y") and not pin.startswith("scan"))
            if name in enable:
                kind = "enable"
            elif use == "CLOCK":
                kind = "clock"
            elif scan and not function:
                kind = "chain"
            elif scan:
                kind = "shared"
            else:
                kind = "other"
            lengths[kind] += length
            counts[kind] += 1

            # The scan loads' share of a shared net, as the growth of its cells' bounding box
            if kind == "shared":
                cells = [origins[instance] for instance, _ in pins if instance in origins]
                function_cells = [origins[instance] for instance, pin in pins if instance in origins and pin != "SI"]
                scan_branches += half_perimeter(cells) - half_perimeter(function_cells)

        total = sum(lengths.values())
        print(f"layout {path}")
        for kind in ("chain", "shared", "enable", "clock", "other"):
            print(f"{kind:7s} {counts[kind]:6d} nets {lengths[kind] / units / 1000:8.1f} mm "
                  f"{100.0 * lengths[kind] / total:5.1f}%")
        print(f"all     {sum(counts.values()):6d} nets {total / units / 1000:8.1f} mm")
        print(f"scan loads' growth of the shared nets' bounding boxes: {scan_branches / units / 1000:.1f} mm")


if __name__ == "__main__":
    main()
