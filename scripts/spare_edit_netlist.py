#!/usr/bin/env python3
# ==================================================================
# spare_edit_netlist.py : netlist edit applied before routing
# ==================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
SPARE_NAME = re.compile(r"^(spare_c\d+)_[a-z0-9]+_\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}

# Lines that spare_map.py writes into an edit
INPUT_FROM_PIN = re.compile(r"^set eco_input\((\w+)\) \[eco_pin_net \{(.+)\} (\w+)\]$")
INPUT_NAMED = re.compile(r"^set eco_input\((\w+)\) \{(.+)\}$")
NEW_NET = re.compile(r"^eco_new_net (\S+)$")
TAKE = re.compile(r"^set cell \[eco_take_named (\w+) (\S+) \{(-?[\d.]+) (-?[\d.]+)\}\]$")
CONNECT = re.compile(r"^eco_connect (\$cell|\{.+\}|\S+) (\w+) (\$eco_input\(\w+\)|\S+)$")
DISCONNECT = re.compile(r"^eco_disconnect (\$cell|\{.+\}|\S+) (\w+)$")


def fail(message):
    raise SystemExit(f"spare_edit_netlist: {message}")


def plain(name):
    """A layout name as the netlist spells it, without escapes."""
    return re.sub(r"\\([\[\]])", r"\1", name)


def spelled(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", self.text, re.S)
        if header is None:
            fail(f"{path} has no module header")
        self.body_start = header.end()
        self.instances = {}
        self.spelling = {}
        for match in INSTANCE.finditer(self.text, self.body_start):
            master, name = match.group(1), match.group(2)
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.startswith("\\"):
                    net += " "
                pins[pin] = net
                if net:
                    self.spelling.setdefault(net.lstrip("\\").strip(), net)
            self.instances[name.lstrip("\\").strip()] = {
                "master": master, "name": name, "pins": pins, "span": match.span(), "edited": False}
        for body in re.findall(r"^\s*wire\s+(.*?);", self.text, re.M | re.S):
            for name in body.split(","):
                name = re.sub(r"^\s*\[\d+:\d+\]", "", name).strip()
                if name:
                    self.spelling.setdefault(name.lstrip("\\").strip(), name if not name.startswith("\\") else name + " ")
        if not self.instances:
            fail(f"{path} holds no instance")

    def instance(self, name):
        key = plain(name)
        if key not in self.instances:
            fail(f"no instance {key} in the netlist")
        return self.instances[key]

    def net_text(self, name):
        key = plain(name)
        if key not in self.spelling:
            fail(f"no net {key} in the netlist")
        return self.spelling[key]

    def add_net(self, name):
        if name in self.spelling:
            fail(f"net {name} is already in the netlist")
        self.spelling[name] = spelled(name)
        return name

    def write(self, path, new_nets):
        pieces = []
        position = 0
        edited = sorted((item for item in self.instances.values() if item["edited"]), key=lambda item: item["span"])
        first_instance = min(item["span"][0] for item in self.instances.values())
        pieces.append(self.text[:first_instance])
        for name in new_nets:
            pieces.append(f" wire {spelled(name)};\n")
        position = first_instance
        for item in edited:
            start, end = item["span"]
            pieces.append(self.text[position:start])
            connections = ",\n    ".join(f".{pin}({net})" for pin, net in item["pins"].items() if net)
            pieces.append(f" {item['master']} {item['name']} ({connections});")
            position = end
        pieces.append(self.text[position:])
        Path(path).write_text("".join(pieces))


def apply_edit(netlist, edit_path):
    inputs = {}
    new_nets = []
    taken = []
    tie_of = {}
    cell = None

    def target(word):
        if word == "$cell":
            if cell is None:
                fail(f"{edit_path}: $cell before any spare was taken")
            return netlist.instances[cell]
        return netlist.instance(word.strip("{}"))

    def net_of(word):
        if word.startswith("$eco_input("):
            key = word[len("$eco_input("):-1]
            if key not in inputs:
                fail(f"{edit_path}: eco_input({key}) is not set")
            return inputs[key]
        return netlist.net_text(word)

    for number, line in enumerate(Path(edit_path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if match := INPUT_FROM_PIN.match(line):
            pins = netlist.instance(match.group(2))["pins"]
            if not pins.get(match.group(3)):
                fail(f"{edit_path}:{number}: {plain(match.group(2))}/{match.group(3)} is on no net")
            inputs[match.group(1)] = pins[match.group(3)]
        elif match := INPUT_NAMED.match(line):
            inputs[match.group(1)] = netlist.net_text(match.group(2))
        elif match := NEW_NET.match(line):
            new_nets.append(netlist.add_net(match.group(1)))
        elif match := TAKE.match(line):
            item = netlist.instance(match.group(2))
            cluster = SPARE_NAME.match(plain(match.group(2)))
            if cluster is None:
                fail(f"{edit_path}:{number}: {plain(match.group(2))} is no spare")
            for pin, net in item["pins"].items():
                tied = net.lstrip("\\").strip().startswith(f"{cluster.group(1)}_low_")
                if pin in OUTPUT_PINS and net or pin not in OUTPUT_PINS and not tied:
                    fail(f"{edit_path}:{number}: {plain(match.group(2))} is not free")
            cell = plain(match.group(2))
            tie_of[cell] = dict(item["pins"])
            item["pins"] = {pin: "" for pin in item["pins"]}
            item["edited"] = True
            taken.append(cell)
        elif match := CONNECT.match(line):
            item = target(match.group(1))
            item["pins"][match.group(2)] = net_of(match.group(3))
            item["edited"] = True
        elif match := DISCONNECT.match(line):
            item = target(match.group(1))
            item["pins"][match.group(2)] = ""
            item["edited"] = True
        else:
            fail(f"{edit_path}:{number}: line not understood: {line}")

    # Open inputs go back to their tie net, and each spare drives a net.
    for name in taken:
        item = netlist.instances[name]
        for pin, net in tie_of[name].items():
            if not item["pins"].get(pin):
                item["pins"][pin] = net
        if not any(item["pins"].get(pin) for pin in OUTPUT_PINS):
            fail(f"{name} drives nothing after the edit")
    return new_nets, taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the base layout's netlist")
    parser.add_argument("--edit", required=True, help="edit written by spare_map.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    new_nets, taken = apply_edit(netlist, args.edit)
    if not taken:
        fail(f"{args.edit} takes no spare")
    netlist.write(args.out, new_nets)
    edited = sum(item["edited"] for item in netlist.instances.values())
    print(f"spare_edit_netlist: {len(taken)} spares taken, {len(new_nets)} nets added, {edited} instances edited")


if __name__ == "__main__":
    sys.exit(main())
