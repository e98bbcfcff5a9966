#!/usr/bin/env python3
"""Trace the scan chains of a stitched bcr_engine netlist and prepare it for the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
CELL_START = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9_]*)_ASAP7_75t_(L|SL)(\s)", re.MULTILINE)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67|CKBUF\w*)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINV\w+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
AND2 = re.compile(r"^AND2x\d+_ASAP7_75t_")


class NetlistError(Exception):
    pass


def declared_outputs(body):
    names = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body))
    for declaration in re.findall(r"\boutput\s+(?:reg\s+)?([^;()]*);", body):
        names.update(name.strip() for name in declaration.split(","))
    return {name for name in names if name}


def model_outputs(paths):
    """Output pins per cell, read from the cell models: plain modules in either port style, and
    modules made by a macro whose first argument is the module name."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        macros = {}
        for match in re.finditer(r"`define\s+(\w+)\((\w+)[^)]*\)((?:[^\n]*\\\n)*[^\n]*)", text):
            body = match.group(3)
            if re.search(rf"\bmodule\s+{match.group(2)}\b", body):
                macros[match.group(1)] = declared_outputs(body)
        text = re.sub(r"`define(?:[^\n]*\\\n)*[^\n]*", "", text)
        for match in re.finditer(r"`(\w+)\(\s*(\w+)", text):
            if match.group(1) in macros:
                outputs[match.group(2)] = macros[match.group(1)]
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            outputs[match.group(1)] = declared_outputs(match.group(2))
    return outputs


def model_name(cell):
    """The cell as the simulation sees it: scan flops and clock gates keep their own models, other
    kit cells map onto the kit's RVT models, which have the same functions."""
    if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
        return cell
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Netlist:
    def __init__(self, text):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        self._parse(text)

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        statement = []
        modules = 0
        for token in TOKEN.finditer(text):
            word = token.group(0)
            if word == "endmodule" and not statement:
                continue
            statement.append(word)
            if word == ";":
                if statement[0] == "module":
                    modules += 1
                    if modules > 1:
                        raise NetlistError("more than one module in the netlist")
                else:
                    self._statement(statement)
                statement = []
        if statement:
            raise NetlistError("statement without end: " + " ".join(statement[:12]))
        if modules != 1:
            raise NetlistError("no module in the netlist")
        leftover = TOKEN.sub("", text)
        if leftover.strip():
            raise NetlistError("unparsed text: " + leftover.strip()[:80])

    @staticmethod
    def _name(word):
        return word[1:] if word.startswith("\\") else word

    def _reference(self, tokens, position):
        """One net, bit select or constant at tokens[position]; returns (nets, next position)."""
        word = tokens[position]
        if "'" in word:
            return ["const:" + word], position + 1
        if word == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                more, position = self._reference(tokens, position)
                nets.extend(more)
                if tokens[position] == ",":
                    position += 1
            return nets, position + 1
        name = self._name(word)
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            return [f"{name}[{tokens[position + 2]}]"], position + 4
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            raise NetlistError("part select: " + " ".join(tokens[position:position + 6]))
        return [name], position + 1

    def _statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            position = 1
            bits = [None]
            if tokens[1] == "[":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = 1 if lsb >= msb else -1
                bits = list(range(msb, lsb + step, step))
                position = 6
            names = [self._name(word) for word in tokens[position:-1] if word != ","]
            nets = [name if bit is None else f"{name}[{bit}]" for name in names for bit in bits]
            if head == "input":
                self.inputs.update(nets)
            elif head == "output":
                self.outputs.update(nets)
            elif head == "inout":
                raise NetlistError("inout port in the netlist")
            return
        if head == "assign":
            left, position = self._reference(tokens, 1)
            if tokens[position] != "=":
                raise NetlistError("unparsed assign: " + " ".join(tokens))
            right, position = self._reference(tokens, position + 1)
            if tokens[position] != ";" or len(left) != len(right):
                raise NetlistError("unparsed assign: " + " ".join(tokens))
            self.assigns.extend(zip(left, right))
            return
        cell, name = tokens[0], self._name(tokens[1])
        if tokens[2] != "(":
            raise NetlistError("unparsed statement: " + " ".join(tokens[:12]))
        pins = {}
        position = 3
        while tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"unparsed connection of {name}")
            position += 3
            nets = []
            if tokens[position] != ")":
                nets, position = self._reference(tokens, position)
            if tokens[position] != ")":
                raise NetlistError(f"unparsed connection {pin} of {name}")
            pins[pin] = nets
            position += 1
            if tokens[position] == ",":
                position += 1
        if tokens[position:] != [")", ";"]:
            raise NetlistError(f"unparsed instance {name}")
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        self.instances[name] = (cell, pins)


class Chains:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            known = outputs.get(model_name(cell))
            if known is None:
                raise NetlistError(f"no model for cell {cell}")
            for pin, nets in pins.items():
                if pin in known:
                    for net in nets:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
        for net in netlist.inputs:
            self.driver[net] = ("port", net)

    def single(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin)
        if not nets or len(nets) != 1:
            raise NetlistError(f"pin {pin} of {name} is unconnected")
        return nets[0]

    def source(self, net):
        """Follow a net back through buffers and inverters: (kind, name, inversions)."""
        inversions = 0
        for _ in range(64):
            if net.startswith("const:"):
                return "constant", net[6:], inversions
            driver = self.driver.get(net)
            if driver is None:
                return "undriven", net, inversions
            name, pin = driver
            if name == "port":
                return "port", net, inversions
            if name == "assign":
                net = pin
                continue
            cell = self.netlist.instances[name][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.single(name, "A")
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                return "flop", name, inversions
            return "cell", f"{cell} {name} pin {pin}", inversions
        raise NetlistError(f"buffer path from {net} does not end")

    def trace(self):
        flops = [name for name, (cell, _) in self.netlist.instances.items() if SCAN_FLOP.match(cell)]
        if not flops:
            raise NetlistError("no scan flops in the netlist")
        problems = []
        successor = {}
        heads = {}
        for flop in sorted(flops):
            kind, name, inversions = self.source(self.single(flop, "SI"))
            if kind == "flop":
                if name in successor:
                    problems.append(f"{name} drives the scan input of both {successor[name][0]} and {flop}")
                    continue
                successor[name] = (flop, inversions)
            elif kind == "port" and re.fullmatch(r"scan_in\[\d+\]", name):
                index = int(name[8:-1])
                if index in heads:
                    problems.append(f"{name} drives the scan input of both {heads[index][0]} and {flop}")
                    continue
                heads[index] = (flop, inversions)
            else:
                problems.append(f"scan input of {flop} comes from {kind} {name}")

        chains = []
        on_chain = set()
        for index in range(CHAINS):
            port = f"scan_out[{index}]"
            if index not in heads:
                problems.append(f"scan_in[{index}] reaches no scan flop")
                continue
            if port not in self.netlist.outputs:
                problems.append(f"no port {port}")
                continue
            flop, inversions = heads[index]
            members = []
            while True:
                if flop in on_chain:
                    problems.append(f"chain {index} runs into {flop} a second time")
                    break
                on_chain.add(flop)
                members.append(flop)
                inversions += 1
                if flop not in successor:
                    break
                flop, link_inversions = successor[flop]
                inversions += link_inversions
            tail = members[-1]

            # scan_out[i] = scan_mode & tail, through buffers and inverters on either side
            kind, gate_name, out_inversions = self.source(port)
            gate = gate_name.split()[1] if kind == "cell" else None
            if gate is None or not AND2.match(self.netlist.instances[gate][0]):
                problems.append(f"{port} is not driven by an AND2 gate ({kind} {gate_name})")
                continue
            legs = [self.source(self.single(gate, pin)) for pin in ("A", "B")]
            mode_legs = [leg for leg in legs if leg[:2] == ("port", "scan_mode") and leg[2] % 2 == 0]
            tail_legs = [leg for leg in legs if leg[0] == "flop"]
            if len(mode_legs) != 1 or len(tail_legs) != 1:
                problems.append(f"gate {gate} of {port} does not take scan_mode and a scan flop")
                continue
            if tail_legs[0][1] != tail:
                problems.append(f"chain {index} ends on {tail}, but {port} takes {tail_legs[0][1]}")
                continue
            inversions += tail_legs[0][2] + out_inversions
            chains.append({"index": index, "length": len(members), "invert": inversions % 2,
                           "head": members[0], "tail": tail, "members": members})

        stray = len(flops) - len(on_chain)
        if stray:
            problems.append(f"{stray} of {len(flops)} scan flops are on no chain")
        return chains, problems


def write_model_netlist(text, path):
    """The netlist with kit cells renamed onto their simulation models."""
    text = CELL_START.sub(lambda match: match.group(1) + model_name(
        f"{match.group(2)}_ASAP7_75t_{match.group(3)}") + match.group(4), text)
    Path(path).write_text(text)


def write_broken_netlist(text, path, instance, pin, net):
    """A copy of the netlist with one pin of one instance connected to another net."""
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.MULTILINE)
    if match is None:
        raise NetlistError(f"instance {instance} not found for the broken copy")
    end = text.index(";", match.end())
    connections, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[match.end():end])
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance} not found for the broken copy")
    Path(path).write_text(text[:match.end()] + connections + text[end:])


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--out", required=True, help="folder for the package, report and netlist copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", choices=("se", "si", "icg"),
                        help="write only broken.v, a copy with one scan input of chain 3 rewired")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        text = Path(arguments.netlist).read_text()
        netlist = Netlist(text)
        tracer = Chains(netlist, model_outputs(arguments.models))
        chains, problems = tracer.trace()
    except (OSError, NetlistError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    report = [f"{'chain':>5} {'length':>6} {'invert':>6}  head / tail"]
    for chain in chains:
        report.append(f"{chain['index']:>5} {chain['length']:>6} {chain['invert']:>6}  "
                      f"{chain['head']} / {chain['tail']}")
    report += [f"problem: {problem}" for problem in problems]
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if problems or len(chains) != CHAINS:
        print(f"scan chains: {len(problems)} problems, {len(chains)} of {CHAINS} chains traced", file=sys.stderr)
        return 1

    if arguments.broken:
        # One scan input in the middle of chain 3: 'se' ties a flop's scan enable low, 'si' takes a
        # flop's scan data from two places ahead, skipping one flop, and 'icg' ties the test enable
        # of the clock gate of a flop low.
        members = chains[3]["members"]
        middle = len(members) // 2
        if arguments.broken == "se":
            instance, pin, net = members[middle], "SE", "1'b0"
        elif arguments.broken == "si":
            instance, pin, net = members[middle + 1], "SI", escaped(tracer.single(members[middle - 1], "QN"))
        else:
            gates = []
            for flop in members[middle:]:
                kind, name, _ = tracer.source(tracer.single(flop, "CLK"))
                if kind == "cell" and CLOCK_GATE.match(name):
                    gates.append(name.split()[1])
                    break
            if not gates:
                print("scan chains: no gated flop in the second half of chain 3", file=sys.stderr)
                return 1
            instance, pin, net = gates[0], "SE", "1'b0"
        try:
            write_broken_netlist(text, out / "broken.v", instance, pin, net)
        except NetlistError as error:
            print(f"scan chains: {error}", file=sys.stderr)
            return 1
        print(f"broken copy: {pin} of {instance} now {net}, written to {out / 'broken.v'}")
        return 0

    write_model_netlist(text, out / "netlist.v")

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    (out / "scan_chain_pkg.sv").write_text(
        "package scan_chain_pkg;\n"
        f"  localparam int CHAINS = {CHAINS};\n"
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n"
        f"  localparam int SEED = {arguments.seed};\n"
        "endpackage\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
