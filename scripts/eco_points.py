#!/usr/bin/env python3
"""Edit points of the FNC1 ECO in a routed netlist of release 1.1.

Usage: scripts/eco_points.py NETLIST.v LIB_DIR POINTS.tcl

The Code 128 decoders' symbol-state logic is simulated at the gate level from random register values
and from values that put a value under interpretation, and each net's signature is compared with the
release 1.1 RTL's signals, computed from the same register values. A net is an edit point when its
signature equals the signal exactly; of several such nets (buffers, inverter pairs, cloned gates) the
one that feeds the others is taken. Every point must be found once in each decoder, or the script
exits 1. The edited netlist is proved equal to the patched RTL afterwards, so a wrong match fails
there too.
"""

import glob
import gzip
import random
import re
import sys

DECODERS = ["g_direction[0].u_dec_code128.", "g_direction[1].u_dec_code128."]
WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1

# Registers of the decoder that the interpretation reads, with their widths
STATE = {
    "valid4": ("u_delay.valid[4]$_SDFFE_PP0P_", 1), "element4": ("u_delay.element[4]$_DFFE_PP_", 1),
    "first4": ("u_delay.first[4]$_DFFE_PP_", 1), "active": ("active$_SDFFE_PP0P_", 1),
    "found": ("found$_SDFFE_PP0P_", 1), "have_last": ("have_last$_DFFE_PP_", 1),
    "shift": ("shift$_DFFE_PP_", 1), "value_valid_6": ("value_valid_6$_DFFE_PP_", 1),
    "start_6": ("start_6$_DFFE_PP_", 1), "line_end": ("line_end$_SDFFE_PP0P_", 1),
    "position": ("position[%d]$_DFFE_PP_", 3), "char_count": ("char_count[%d]$_DFFE_PP_", 5),
    "last_value": ("last_value[%d]$_DFFE_PP_", 7), "code_set": ("code_set[%d]$_DFFE_PP_", 2),
    "length": ("length[%d]$_DFFE_PP_", 5), "value_6": ("value_6[%d]$_DFFE_PP_", 7),
}

# A value under interpretation: valid element at a symbol boundary, active, a previous value held
INTERPRET = {"valid4": 1, "element4": 1, "first4": 0, "found": 0, "start_6": 0, "active": 1,
             "value_valid_6": 1, "have_last": 1, "line_end": 0, "position": 5, "value_6": 50}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (kind, pins)
    return cells


def read_functions(lib_dir):
    functions = {}
    for path in glob.glob(lib_dir + "/asap7sc7p5t_*_SS_nldm_*.lib*"):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth, index = 1, cell.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[cell.end():index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth, end = 1, pin.end()
                while depth:
                    depth += {"{": 1, "}": -1}.get(body[end], 0)
                    end += 1
                pin_body = body[pin.end():end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[cell.group(1)] = pins
    return functions


class Netlist:
    def __init__(self, cells, functions):
        self.cells, self.functions = cells, functions
        self.driver, self.compiled = {}, {}
        for name, (kind, pins) in cells.items():
            for pin, net in pins.items():
                if self.direction(kind, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, kind, pin):
        if kind.startswith("fakeram"):
            return "output" if pin.startswith("rd_out") else "input"
        return self.functions.get(kind, {}).get(pin, (None, None))[0]

    def combinational(self, net):
        if net not in self.driver:
            return False
        kind, pins = self.cells[self.driver[net][0]]
        return self.functions.get(kind, {}).get(self.driver[net][1], (None, None))[1] is not None \
            and not kind.startswith(("DFF", "SDF", "ICG", "TIE", "fakeram"))

    def inputs(self, name):
        kind, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.direction(kind, pin) == "input"]

    def cone(self, nets):
        order, seen = [], set()
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                if not self.combinational(net):
                    continue
                stack.append((net, True))
                stack.extend((source, False) for source in self.inputs(self.driver[net][0]) if source not in seen)
        return order

    def function(self, net):
        name, pin = self.driver[net]
        kind = self.cells[name][0]
        if (kind, pin) not in self.compiled:
            text = self.functions[kind][pin][1].replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'values["\1"]', text)
            self.compiled[(kind, pin)] = eval("lambda values: " + text)
        return self.compiled[(kind, pin)]

    def evaluate(self, nets, leaf_value):
        values = {}
        for net in self.cone(nets):
            for source in self.inputs(self.driver[net][0]):
                if source not in values and not self.combinational(source):
                    values[source] = leaf_value(source)
            kind, pins = self.cells[self.driver[net][0]]
            arguments = {pin: values[source] for pin, source in pins.items()
                         if self.direction(kind, pin) == "input"}
            values[net] = self.function(net)(arguments) & MASK
        return values


# Release 1.1 RTL: the interpretation of the previous value when the next one arrives
PAIR = {value: ((value // 10) << 4) | (value % 10) for value in range(100)}


def reference(state):
    active_next = state["active"] & (1 - state["first4"])
    found_next = state["found"] & (1 - state["first4"])
    commit, added, char_first = 0, 0, 0
    last_value, code_set = state["last_value"], state["code_set"]
    current = code_set
    if state["shift"] and code_set != 2:
        current = 1 - (code_set & 1)
    raw_added, raw_char = 0, 0
    if current == 2:
        if last_value < 100:
            raw_added, raw_char = 2, 0x30 | (PAIR[last_value] >> 4)
    elif last_value < 96:
        raw_added = 1
        raw_char = last_value + 32 if (current == 1 or last_value < 64) else last_value - 64
    if (state["valid4"] and state["element4"] and not found_next and not state["start_6"] and active_next
            and state["position"] == 5 and state["value_valid_6"] and not 103 <= state["value_6"] <= 106
            and state["char_count"] != 31 and state["have_last"]):
        commit, added, char_first = 1, raw_added, raw_char
    signals = {"commit": commit, "raw_added0": raw_added & 1}
    for bit in range(7):
        signals["char_first%d" % bit] = (char_first >> bit) & 1
    return signals


def signatures(netlist, prefix, roots):
    net_signature, signal_signature, offset = {}, {}, 0
    for forced, seed in [({}, 1), (INTERPRET, 2), (dict(INTERPRET, last_value=102), 3), (INTERPRET, 4)]:
        generator = random.Random(seed)
        register_value = {}
        for key, (pattern, width) in STATE.items():
            for bit in range(width):
                name = prefix + (pattern % bit if width > 1 or "%d" in pattern else pattern)
                if key in forced:
                    register_value[name] = MASK if (forced[key] >> bit) & 1 else 0
                else:
                    register_value[name] = generator.getrandbits(WIDTH)
        other = {}

        def leaf_value(net):
            if net in netlist.driver:
                name, pin = netlist.driver[net]
                if name in register_value and pin == "QN":
                    return MASK ^ register_value[name]
            if net not in other:
                other[net] = generator.getrandbits(WIDTH)
            return other[net]

        values = netlist.evaluate(roots, leaf_value)
        for net, value in values.items():
            net_signature[net] = net_signature.get(net, 0) | (value << offset)
        for pattern_index in range(WIDTH):
            state = {}
            for key, (pattern, width) in STATE.items():
                word = 0
                for bit in range(width):
                    name = prefix + (pattern % bit if width > 1 or "%d" in pattern else pattern)
                    word |= ((register_value[name] >> pattern_index) & 1) << bit
                state[key] = word
            for key, value in reference(state).items():
                if value:
                    signal_signature[key] = signal_signature.get(key, 0) | (1 << (offset + pattern_index))
                else:
                    signal_signature.setdefault(key, 0)
        offset += WIDTH
    return net_signature, signal_signature


def main():
    netlist_path, lib_dir, output = sys.argv[1:4]
    netlist = Netlist(read_netlist(netlist_path), read_functions(lib_dir))
    lines, failures = [], 0
    for index, prefix in enumerate(DECODERS):
        registers = [name for name, (kind, _) in netlist.cells.items()
                     if name.startswith(prefix) and re.search(r"\.(text\[|length\[|active\$|last_value\[)", name)]
        roots = [netlist.cells[name][1]["D"] for name in registers]
        nets, signals = signatures(netlist, prefix, roots)
        for key in sorted(signals):
            hits = [net for net, value in nets.items() if value == signals[key]]
            found = [net for net in hits if not any(other != net and other in set(netlist.cone([net])) for other in hits)]
            if len(found) != 1:
                print("MISS decoder %d %s: %d matching nets %s" % (index, key, len(found), " ".join(hits[:8])))
                failures += 1
                continue
            lines.append("set eco_point(%d,%s) {%s}" % (index, key, found[0]))
            print("decoder %d %-12s %s (driven by %s, %d matching nets)"
                  % (index, key, found[0], netlist.driver[found[0]][0], len(hits)))
        for key, (pattern, width) in STATE.items():
            if key in ("last_value", "char_count"):
                for bit in range(width):
                    name = prefix + pattern % bit
                    lines.append("set eco_point(%d,%s%d) {%s}" % (index, key, bit, netlist.cells[name][1]["QN"]))
    if failures:
        sys.exit(1)
    with open(output, "w") as handle:
        handle.write("# Edit points of the FNC1 ECO, written by scripts/eco_points.py from %s\n" % netlist_path)
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
