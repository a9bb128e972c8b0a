#!/usr/bin/env python3
# ==================================================================
# derive.py : netlist changes of a functional ECO
# ==================================================================

import argparse
import json
import re
import sys
from pathlib import Path

REGISTER  = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE      = re.compile(r"^ICG")
TIE       = re.compile(r"^TIE(HI|LO)")
BUFFER    = re.compile(r"^(BUF|HB)")
MACRO     = re.compile(r"^fakeram")
SUFFIX    = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE  = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECT   = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


class DeriveError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return SUFFIX.sub("", name)


def make_list(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^{name}\s*=\s*((?:.*\\\n)*.*)$", text, re.M)
    if not match:
        raise DeriveError(f"{path} sets no {name}")
    return match.group(1).replace("\\\n", " ").split()


# ------------------------------------------------------------------
# Cell pins from LEF
# ------------------------------------------------------------------

def read_pins(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";").upper()
            elif words[0] == "USE" and master and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        text = Path(path).read_text()
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            raise DeriveError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.top = modules[0]
        if re.search(r"^\s*assign\b", text, re.M):
            raise DeriveError(f"{path}: assign statements, which this script does not read")

        self.ports = {}
        for direction, high, low, name in PORT_DECL.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        self.cells = {}
        self.driver = {}
        self.loads = {}
        body = text[text.index(");") + 2:]
        for master, name, connections in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            if master not in directions:
                raise DeriveError(f"{path}: {plain(name)} is a {master}, which no LEF defines")
            name = plain(name)
            pins = {}
            for pin, net in CONNECT.findall(connections):
                net = plain(net)
                if not net:
                    continue
                if pin not in directions[master]:
                    raise DeriveError(f"{path}: {name} connects {pin}, which {master} lacks")
                pins[pin] = net
                if directions[master][pin] == "OUTPUT":
                    if net in self.driver:
                        raise DeriveError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = {"master": master, "pins": pins}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        self.directions = directions
        self.hashes = {}

    def kind(self, name):
        master = self.cells[name]["master"]
        if MACRO.match(master):
            return "macro"
        if GATE.match(master):
            return "gate"
        if REGISTER.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        return "logic"

    def registers(self):
        return {name for name in self.cells if self.kind(name) == "register"}

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, net) for pin, net in sorted(cell["pins"].items())
                if self.directions[cell["master"]][pin] != "OUTPUT"]

    # Inputs of a net's cone: the registers, ports, macro pins, clock
    # gates and ties that it is a function of
    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.hashes[current] = frozenset({"open"})
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                self.hashes[current] = frozenset({"port:" + pin})
                stack.pop()
                continue
            kind = self.kind(name)
            if kind != "logic":
                key = register_key(name) if kind == "register" else name
                if kind == "tie":
                    key = self.cells[name]["master"][:5]
                self.hashes[current] = frozenset({f"{kind}:{key}"})
                stack.pop()
                continue
            inputs = [input_net for _, input_net in self.inputs(name)]
            waiting = [input_net for input_net in inputs if input_net not in self.hashes]
            if waiting:
                if len(stack) > 4 * len(self.driver):
                    raise DeriveError(f"{self.path}: combinational loop through {current}")
                stack.extend(waiting)
                continue
            self.hashes[current] = frozenset().union(*(self.hashes[n] for n in inputs))
            stack.pop()
        return self.hashes[net]

    # Combinational cells behind a net, down to the cut points
    def cone(self, net, stop):
        cells = []
        cuts = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                raise DeriveError(f"{self.path}: net {current} has no driver")
            name, pin = driver
            if name == "PORT" or self.kind(name) in ("register", "macro") or name in stop:
                cuts.add(current)
                continue
            if self.kind(name) == "gate":
                raise DeriveError(f"{self.path}: the cone of {net} runs through the clock gate {name}")
            cells.append(name)
            for _, input_net in self.inputs(name):
                stack.append(input_net)
        return cells, cuts


# ------------------------------------------------------------------
# Layout names
# ------------------------------------------------------------------

def layout_instances(path):
    names = {}
    text = Path(path).read_text()
    for master, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        if master not in ("module",):
            names[plain(name)] = master
    return names


# ------------------------------------------------------------------
# Change
# ------------------------------------------------------------------

def derive(base, patched, layout, prefix):
    warnings = []
    base_registers = base.registers()
    patched_registers = patched.registers()
    base_by_key = {}
    for name in base_registers:
        key = register_key(name)
        if key in base_by_key:
            raise DeriveError(f"{base.path}: registers {base_by_key[key]} and {name} share the name {key}")
        base_by_key[key] = name

    # Patched register to base register, by name or by name without the
    # suffix that tells the register's kind
    pairs = {}
    new_registers = []
    for name in sorted(patched_registers):
        if name in base_registers:
            pairs[name] = name
        elif register_key(name) in base_by_key:
            pairs[name] = base_by_key[register_key(name)]
        else:
            new_registers.append(name)
    gone = sorted(base_registers - set(pairs.values()))
    if gone:
        raise DeriveError(f"{len(gone)} registers of the base netlist are gone from the patched one, "
                          f"first {gone[0]}; removing registers is not supported")

    # Registers, ports and macro pins whose cone reaches a new register
    new_set = set(new_registers)
    reaches = {}

    def reaches_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None or driver[0] == "PORT":
                reaches[current] = False
                stack.pop()
                continue
            name = driver[0]
            kind = patched.kind(name)
            if kind == "register":
                reaches[current] = name in new_set
                stack.pop()
                continue
            if kind != "logic":
                reaches[current] = False
                stack.pop()
                continue
            inputs = [n for _, n in patched.inputs(name)]
            waiting = [n for n in inputs if n not in reaches]
            if waiting:
                stack.extend(waiting)
                continue
            reaches[current] = any(reaches[n] for n in inputs)
            stack.pop()
        return reaches[net]

    changed = []
    for name in sorted(pairs):
        cell = patched.cells[name]
        for pin, net in patched.inputs(name):
            if pin != "CLK" and reaches_new(net):
                changed.append(name)
                break
    for port, direction in sorted(patched.ports.items()):
        if direction == "output":
            net = port
            if net in patched.driver and reaches_new(net):
                raise DeriveError(f"output {port} now depends on a new register, which this ECO cannot map")
    for name in sorted(patched.cells):
        if patched.kind(name) in ("macro", "gate"):
            for pin, net in patched.inputs(name):
                if reaches_new(net):
                    raise DeriveError(f"{name}/{pin} now depends on a new register, which this ECO cannot map")

    # Other registers whose cone differs
    changed_set = set(changed)
    for name in sorted(pairs):
        if name in changed_set:
            continue
        base_name = pairs[name]
        for pin, net in patched.inputs(name):
            base_net = base.cells[base_name]["pins"].get(pin)
            if base_net is None or base.support(base_net) != patched.support(net):
                warnings.append(f"the inputs of the cone of {base_name}/{pin} differ from the base netlist; "
                                f"the layout keeps the base's cone")

    # Cones of the new and changed registers
    clocks = {}
    cone_cells = set()
    cut_nets = set()
    for name in new_registers + changed:
        cell = patched.cells[name]
        for pin, net in patched.inputs(name):
            if pin == "CLK":
                if name in changed_set:
                    continue
                driver = patched.driver.get(net)
                if driver is None or driver[0] != "PORT":
                    raise DeriveError(f"the clock of {name} is {net}, not a port")
                clocks[name] = driver[1]
                continue
            if name in changed_set and pin != "D":
                raise DeriveError(f"{name}/{pin} changed; only D can be reconnected")
            cells, cuts = patched.cone(net, set())
            cone_cells.update(cells)
            cut_nets.update(cuts)

    # Cut points in the layout
    connections = {}
    for net in sorted(cut_nets):
        driver_name, driver_pin = patched.driver[net]
        if driver_name == "PORT":
            connections[net] = ["port", driver_pin]
            continue
        if driver_name in new_set:
            connections[net] = ["new", prefix + net]
            continue
        kind = patched.kind(driver_name)
        if kind == "register":
            layout_name = pairs[driver_name]
        elif kind == "macro":
            layout_name = driver_name
        else:
            raise DeriveError(f"cut point {net} is driven by {driver_name}, a {kind} cell")
        if layout_name not in layout:
            raise DeriveError(f"cut point {net}: {layout_name} is not in the layout")
        connections[net] = ["pin", layout_name, driver_pin]

    # Every output gets a net, also one that feeds nothing of the change,
    # since the later stages count an open output as a driver without
    # parasitics.
    new_nets = set()
    cells = []
    for name in sorted(cone_cells):
        cell = patched.cells[name]
        pins = {}
        for pin, net in sorted(cell["pins"].items()):
            if net in connections:
                pins[pin] = connections[net]
            else:
                new_nets.add(net)
                pins[pin] = ["new", prefix + net]
        cells.append({"instance": prefix + name, "master": cell["master"], "pins": pins, "kind": "logic"})
    for name in new_registers:
        cell = patched.cells[name]
        if name in layout:
            raise DeriveError(f"new register {name} is already in the layout")
        pins = {}
        for pin, net in sorted(cell["pins"].items()):
            if pin == "CLK":
                pins[pin] = ["clock", clocks[name]]
            elif net in connections:
                pins[pin] = connections[net]
            else:
                new_nets.add(net)
                pins[pin] = ["new", prefix + net]
        cells.append({"instance": name, "master": cell["master"], "pins": pins, "kind": "register",
                      "clock": clocks[name]})
    for cell in cells:
        if cell["kind"] == "logic" and cell["instance"] in layout:
            raise DeriveError(f"cell name {cell['instance']} is already in the layout")

    reconnect = []
    for name in changed:
        net = patched.cells[name]["pins"]["D"]
        reconnect.append({"instance": pairs[name], "pin": "D",
                          "net": connections[net] if net in connections else ["new", prefix + net]})

    # Every new net has exactly one driver among the new cells
    new_nets = {target[1][len(prefix):] for cell in cells for target in cell["pins"].values() if target[0] == "new"}
    drivers = {}
    for cell in cells:
        for pin, target in cell["pins"].items():
            if target[0] == "new" and patched.directions[cell["master"]][pin] == "OUTPUT":
                if target[1] in drivers:
                    raise DeriveError(f"new net {target[1]} has two drivers")
                drivers[target[1]] = cell["instance"]
    for net in new_nets:
        if prefix + net not in drivers:
            raise DeriveError(f"new net {prefix + net} has no driver among the new cells")

    return {
        "base_netlist": base.path,
        "patched_netlist": patched.path,
        "new_registers": [{"instance": name, "master": patched.cells[name]["master"], "clock": clocks[name]}
                          for name in new_registers],
        "changed_registers": [{"instance": pairs[name], "patched_instance": name} for name in changed],
        "cells": cells,
        "nets": sorted(prefix + net for net in new_nets),
        "cut_points": {prefix + net if target[0] == "new" else net: target
                       for net, target in sorted(connections.items())},
        "reconnect": reconnect,
        "warnings": warnings,
    }


# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.$\[\]/:-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def write_tcl(change, path):
    lines = [
        "# ==================================================================",
        f"# {Path(path).name} : ECO cells and connections, generated by derive.py",
        "# ==================================================================",
        "",
        "# Cells: instance master kind clock {pin {kind name ...} ...}",
        "set eco_cells {",
    ]
    for cell in change["cells"]:
        pins = " ".join(f"{pin} {tcl_word(target)}" for pin, target in sorted(cell["pins"].items()))
        lines.append(f"  {{{tcl_word(cell['instance'])} {cell['master']} {cell['kind']} "
                     f"{cell.get('clock', '-')} {{{pins}}}}}")
    lines += ["}", "", "# Nets to create", "set eco_nets {"]
    lines += [f"  {tcl_word(net)}" for net in change["nets"]]
    lines += ["}", "", "# Registers whose data pin moves: instance pin {kind name ...}", "set eco_reconnect {"]
    for item in change["reconnect"]:
        lines.append(f"  {{{tcl_word(item['instance'])} {item['pin']} {tcl_word(item['net'])}}}")
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def write_report(change, warnings_limit, path):
    counts = {}
    for cell in change["cells"]:
        master = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell["master"])
        counts[master] = counts.get(master, 0) + 1
    cut_kinds = {}
    for target in change["cut_points"].values():
        cut_kinds[target[0]] = cut_kinds.get(target[0], 0) + 1
    lines = [f"# change.rpt : netlist change of the ECO, written by derive.py",
             f"{'new_registers':<28} {len(change['new_registers'])}",
             f"{'changed_registers':<28} {len(change['changed_registers'])}",
             f"{'cells_added':<28} {len(change['cells'])}",
             f"{'nets_added':<28} {len(change['nets'])}",
             f"{'cut_points':<28} {len(change['cut_points'])}"]
    for kind, count in sorted(cut_kinds.items()):
        lines.append(f"{'cut_points_' + kind:<28} {count}")
    lines.append(f"{'warnings':<28} {len(change['warnings'])}")
    lines += ["", "## cells added by master"]
    lines += [f"{master:<28} {count}" for master, count in sorted(counts.items())]
    lines += ["", "## new registers"]
    lines += [f"{item['instance']:<48} {item['master']:<24} {item['clock']}" for item in change["new_registers"]]
    lines += ["", "## changed registers"]
    lines += [f"{item['instance']:<48} from {item['patched_instance']}" for item in change["changed_registers"]]
    lines += ["", "## warnings"]
    lines += change["warnings"][:warnings_limit]
    if len(change["warnings"]) > warnings_limit:
        lines.append(f"... {len(change['warnings']) - warnings_limit} more in change.json")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tech-mk", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lefs = make_list(args.tech_mk, "CELL_LEFS") + make_list(args.tech_mk, "MACRO_LEFS")
        directions = read_pins(lefs)
        base = Netlist(args.base, directions)
        patched = Netlist(args.patched, directions)
        if set(base.ports) != set(patched.ports):
            raise DeriveError("the ports of the patched netlist differ from the base's")
        base_macros = {n for n in base.cells if base.kind(n) == "macro"}
        patched_macros = {n for n in patched.cells if patched.kind(n) == "macro"}
        if base_macros != patched_macros:
            raise DeriveError(f"macros differ: {sorted(base_macros ^ patched_macros)}")
        change = derive(base, patched, layout_instances(args.layout), args.prefix)
    except (DeriveError, OSError) as error:
        print(f"derive: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "change.json").write_text(json.dumps(change, indent=1) + "\n")
    write_tcl(change, out / "change.tcl")
    write_report(change, 50, out / "change.rpt")
    print((out / "change.rpt").read_text().split("\n## cells added")[0])


if __name__ == "__main__":
    main()
