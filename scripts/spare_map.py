#!/usr/bin/env python3
# ==================================================================
# spare_map.py : patched synthesis onto free spare cells
# ==================================================================

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GENERATED_NET = re.compile(r"^(_\d+_|net\d+|clknet_.*|.*_\d+_out|rebuffer\d+|split\d+|n_\d+)$")
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
SEQUENTIAL_GROUPS = ("ff", "latch", "statetable", "clock_gating_integrated_cell")


def fail(message):
    raise SystemExit(f"spare_map: {message}")


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def read_liberty(paths):
    """Pins, their direction and function, and whether a cell holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = cell_depth = pin_depth = 0
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell is None:
                    cell = {"pins": {}, "state": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                    if match and pin is None:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                        pin_depth = depth
                    elif re.match(r"(%s)\s*\(" % "|".join(SEQUENTIAL_GROUPS), text) or \
                            text.startswith("clock_gating_integrated_cell"):
                        cell["state"] = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def liberty_files(tech):
    """The slow corner's Liberty files that synthesis reads, from the set-up's tech.tcl."""
    text = Path(tech, "tech.tcl").read_text()
    match = re.search(r"^set synthesis_libs\(SS\)\s*\{(.*?)\}", text, re.S | re.M)
    if match is None:
        fail(f"{tech}/tech.tcl sets no synthesis_libs(SS)")
    files = match.group(1).split()
    for name in files:
        if not Path(name).is_file():
            fail(f"Liberty file {name} is missing")
    return files


def verilog_function(function, pins):
    """A Liberty function as a Verilog expression over the given pin names."""
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    words = re.findall(r"[A-Za-z_]\w*", text)
    for word in words:
        if word not in pins:
            fail(f"function {function} names {word}, which is no pin")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], text)
    if re.search(r"\)\s*\(|\w\s+\w|\w\s*\(|\)\s*\w", text):
        fail(f"function {function} has an implied AND, which is not read")
    return text


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

def read_netlist(path):
    """Instances with master and pin to net, and the top ports."""
    text = Path(path).read_text()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"{path} has no module header")
    ports = {}
    for kind, body in re.findall(r"^\s*(input|output|inout)\s+(.*?);", text, re.M | re.S):
        for name in re.sub(r"\[\d+:\d+\]", "", body).replace(",", " ").split():
            ports[name.lstrip("\\")] = kind
    body = text[header.end():]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.lstrip("\\").strip()
        instances[name] = (master, connections)
    return ports, instances


def index_nets(instances, liberty):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = liberty.get(master)
        for pin, net in pins.items():
            if not net:
                continue
            direction = cell["pins"][pin]["direction"] if cell and pin in cell["pins"] else None
            if direction is None:
                direction = "output" if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L") else "input"
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def cell_sizes(tech):
    """Width and height of every cell and macro in um, from the set-up's LEF files."""
    text = Path(tech, "tech.tcl").read_text()
    files = []
    for variable in ("cell_lefs", "macro_lefs"):
        match = re.search(r"^set %s\s*\{(.*?)\}" % variable, text, re.S | re.M)
        if match is None:
            fail(f"{tech}/tech.tcl sets no {variable}")
        files += match.group(1).split()
    sizes = {}
    for name in files:
        lef = Path(name).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def_places(path, sizes):
    """Centre of every component in um, from the DEF's COMPONENTS section."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1), re.S):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        places[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2, master)
    return places


# ------------------------------------------------------------------
# Phase 1: the change's logic cone
# ------------------------------------------------------------------

def read_registers(path):
    """Pairs of a register that the change adds and the base register it takes over."""
    pairs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            fail(f"{path}:{number}: expected a new and a base register name")
        pairs[words[0]] = words[1]
    return pairs


def cone(args):
    liberty = read_liberty(liberty_files(args.tech))
    new_ports, new_instances = read_netlist(args.synth)
    base_ports, base_instances = read_netlist(args.base_netlist)
    new_drivers, new_loads = index_nets(new_instances, liberty)
    base_drivers, base_loads = index_nets(base_instances, liberty)
    pairs = read_registers(args.registers)

    def is_state(master):
        if master not in liberty:
            return True
        return liberty[master]["state"]

    # Fill and tap cells have no pins and do not count.
    new_registers = {name for name, (master, pins) in new_instances.items() if pins and is_state(master)}
    # Spare registers and the lockup latches of the scan stitch are the
    # layout's own.
    base_registers = {name for name, (master, pins) in base_instances.items()
                      if pins and is_state(master) and not SPARE_NAME.match(name)
                      and not name.startswith("scan_lockup_")}

    # Registers that the change adds, and base registers that it frees
    added = sorted(new_registers - base_registers)
    freed = sorted(base_registers - new_registers)
    for name in added:
        if name not in pairs:
            fail(f"the change adds register {name}, which takes over no base register in {args.registers}")
    for name, base in pairs.items():
        if name not in added:
            fail(f"{args.registers} pairs {name}, which the change does not add")
        if base not in freed:
            fail(f"{args.registers} gives {base} to {name}, but the change keeps {base} or it does not exist")
    unused = sorted(set(freed) - set(pairs.values()))
    if unused:
        fail(f"the change frees {len(unused)} registers that take no new function, first {unused[0]}")

    def base_name(name):
        return pairs.get(name, name)

    # A paired register must be read by the same registers in both
    # netlists, so that the logic that reads it needs no change.
    def readers(drivers, loads, instances, register, state_of):
        found = set()
        master, pins = instances[register]
        out_nets = [net for pin, net in pins.items() if net and drivers.get(net, (None,))[0] == register]
        todo = list(out_nets)
        seen = set(todo)
        while todo:
            net = todo.pop()
            for load, pin in loads.get(net, []):
                if state_of(instances[load][0]):
                    if pin not in ("SI",):
                        found.add(load)
                    continue
                for out_pin, out_net in instances[load][1].items():
                    if out_net and drivers.get(out_net, (None,))[0] == load and out_net not in seen:
                        seen.add(out_net)
                        todo.append(out_net)
        return found

    taken_over = set(pairs.values())
    for name, base in pairs.items():
        new_readers = {base_name(item) for item in
                       readers(new_drivers, new_loads, new_instances, name, is_state)} - taken_over
        base_readers = readers(base_drivers, base_loads, base_instances, base, is_state) - taken_over
        if new_readers != base_readers:
            fail(f"{name} is read by {sorted(new_readers)} in the synthesis, but {base} by "
                 f"{sorted(base_readers)} in the layout")

    # Cone of each added register's data input, back to registers, ports
    # and named nets that the layout has too
    def boundary(net):
        if net in new_ports and new_ports[net] == "input":
            return ("port", net)
        driver = new_drivers.get(net)
        if driver is None:
            fail(f"net {net} of the cone has no driver")
        master = new_instances[driver[0]][0]
        if is_state(master):
            if driver[0] not in new_registers:
                fail(f"net {net} comes from {driver[0]}, a cell that holds state but is no register")
            return ("register", driver[0], driver[1])
        if not GENERATED_NET.match(net) and net in base_drivers:
            return ("named", net)
        return None

    gates = {}
    inputs = {}
    outputs = {}
    todo = []
    for name in sorted(pairs):
        master, pins = new_instances[name]
        if "D" not in pins:
            fail(f"register {name} ({master}) has no D pin")
        outputs[pins["D"]] = base_name(name)
        todo.append(pins["D"])
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            fail(f"the cone holds a constant ({net})")
        found = boundary(net)
        if found is not None:
            inputs[net] = found
            continue
        driver, _ = new_drivers[net]
        master, pins = new_instances[driver]
        gates[driver] = (master, pins)
        for pin, pin_net in pins.items():
            if liberty[master]["pins"][pin]["direction"] == "input":
                todo.append(pin_net)

    # Each boundary net in the layout's terms
    def base_net(item):
        if item[0] == "register":
            register = base_name(item[1])
            if register not in base_instances:
                fail(f"register {register} is not in the layout")
            pins = base_instances[register][1]
            if item[2] not in pins or not pins[item[2]]:
                fail(f"register {register} has no net on pin {item[2]} in the layout")
            return {"kind": "pin", "instance": register, "pin": item[2]}
        if item[0] == "named":
            return {"kind": "net", "net": item[1]}
        port = item[1]
        # An input port drives one buffer in the layout; its output is taken.
        port_loads = base_loads.get(port, [])
        if len(port_loads) != 1:
            fail(f"input port {port} has {len(port_loads)} loads in the layout, not one buffer")
        buffer, _ = port_loads[0]
        master, pins = base_instances[buffer]
        out = [pin for pin in pins if liberty[master]["pins"][pin]["direction"] == "output"]
        function = liberty[master]["pins"][out[0]]["function"] if out else None
        in_pins = [pin for pin in pins if liberty[master]["pins"][pin]["direction"] == "input"]
        if len(out) != 1 or len(in_pins) != 1 or function != in_pins[0]:
            fail(f"input port {port} drives {buffer} ({master}), which is no buffer")
        return {"kind": "pin", "instance": buffer, "pin": out[0]}

    # The cone as Verilog expressions over its boundary
    names = {}
    for index, net in enumerate(sorted(inputs)):
        names[net] = f"in_{index}"
    for index, net in enumerate(sorted(outputs)):
        names[net] = f"out_{index}"
    for net in sorted({net for master, pins in gates.values() for net in pins.values()} - set(names)):
        names[net] = f"w_{len(names)}"

    lines = [
        "// cone.v : logic of the change's added registers, written by spare_map.py",
        "module eco_cone (",
        ",\n".join([f"  input  wire {names[net]}" for net in sorted(inputs)] +
                   [f"  output wire {names[net]}" for net in sorted(outputs)]),
        ");",
    ]
    internal = sorted({names[net] for net in names} - {names[net] for net in inputs} - {names[net] for net in outputs})
    for name in internal:
        lines.append(f"  wire {name};")
    for instance in sorted(gates):
        master, pins = gates[instance]
        cell = liberty[master]
        mapping = {pin: names[net] for pin, net in pins.items() if cell["pins"][pin]["direction"] == "input"}
        for pin, net in sorted(pins.items()):
            if cell["pins"][pin]["direction"] != "output":
                continue
            if net not in names:
                continue
            function = cell["pins"][pin]["function"]
            if not function:
                fail(f"{master} pin {pin} has no function")
            lines.append(f"  assign {names[net]} = {verilog_function(function, mapping)};  // {instance}")
    lines.append("endmodule")

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cone.v").write_text("\n".join(lines) + "\n")

    boundary_map = {
        "inputs": {names[net]: base_net(item) for net, item in inputs.items()},
        "outputs": {names[net]: {"instance": register, "pin": "D"} for net, register in outputs.items()},
        "pairs": pairs,
        "gates_in_synthesis": {instance: master for instance, (master, _) in gates.items()},
    }
    (out / "boundary.json").write_text(json.dumps(boundary_map, indent=2, sort_keys=True) + "\n")

    # Masters of the free spare logic cells, by kind, for the remapping
    kinds = {}
    for name, (master, pins) in base_instances.items():
        match = SPARE_NAME.match(name)
        if match and match.group(2) not in ("tie", "reg"):
            if kinds.setdefault(match.group(2), master) != master:
                fail(f"spare kind {match.group(2)} has two masters")
    if not kinds:
        fail("the layout holds no spare cells")
    (out / "spare_masters.txt").write_text("\n".join(sorted(set(kinds.values()))) + "\n")
    (out / "spare_kinds.json").write_text(json.dumps(kinds, indent=2, sort_keys=True) + "\n")

    print(f"spare_map: {len(pairs)} registers taken over, cone of {len(gates)} gates, "
          f"{len(inputs)} inputs, {len(outputs)} outputs")
    for net, item in sorted(inputs.items(), key=lambda entry: names[entry[0]]):
        print(f"spare_map:   {names[net]:8s} {item}")


# ------------------------------------------------------------------
# Phase 2: gates onto spares, and the edit
# ------------------------------------------------------------------

def edit(args):
    liberty = read_liberty(liberty_files(args.tech))
    out = Path(args.out_dir)
    boundary = json.loads((out / "boundary.json").read_text())
    kinds = json.loads((out / "spare_kinds.json").read_text())
    kind_of = {master: kind for kind, master in kinds.items()}
    ports, mapped = read_netlist(args.mapped)
    base_ports, base_instances = read_netlist(args.base_netlist)
    places = read_def_places(args.base_def, cell_sizes(args.tech))

    # The mapped cone: every cell a spare kind, no constant
    for name, (master, pins) in mapped.items():
        if master not in kind_of:
            fail(f"the remapped cone uses {master}, which is no spare kind")
        for pin, net in pins.items():
            if net in ("1'b0", "1'b1", ""):
                fail(f"{name} pin {pin} of the remapped cone is constant or open")
    for port, kind in ports.items():
        if port not in boundary["inputs"] and port not in boundary["outputs"]:
            fail(f"the remapped cone has port {port}, which the cone had not")
    drivers, loads = index_nets(mapped, liberty)

    # Free spares, by kind, with their centres
    free = defaultdict(list)
    for name, (master, pins) in base_instances.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) in ("tie",):
            continue
        cluster = f"spare_c{match.group(1)}"
        cell = liberty[master]
        is_free = all(net.startswith(f"{cluster}_low_") if cell["pins"][pin]["direction"] == "input" else not net
                      for pin, net in pins.items() if pin in cell["pins"])
        if is_free and name in places:
            x, y, _ = places[name]
            free[match.group(2)].append((name, x, y))

    # Fixed points: the layout's cells on the cone's boundary
    def centre_of(instance):
        if instance not in places:
            fail(f"{instance} is not placed in the layout")
        x, y, master = places[instance]
        return (x, y)

    fixed = defaultdict(list)
    for port, item in boundary["inputs"].items():
        if item["kind"] == "pin":
            fixed[port].append(centre_of(item["instance"]))
        else:
            net = item["net"]
            members = [name for name, (master, pins) in base_instances.items() if net in pins.values()]
            if not members:
                fail(f"named net {net} joins no cell in the layout")
            xs = [centre_of(name) for name in members]
            fixed[port].append((sum(x for x, _ in xs) / len(xs), sum(y for _, y in xs) / len(xs)))
    for port, item in boundary["outputs"].items():
        fixed[port].append(centre_of(item["instance"]))

    # Each gate settles at the mean of what it connects to.
    gate_nets = {name: [net for net in pins.values()] for name, (master, pins) in mapped.items()}
    members = defaultdict(list)
    for name, nets in gate_nets.items():
        for net in nets:
            members[net].append(name)
    start = [point for points in fixed.values() for point in points]
    centre = (sum(x for x, _ in start) / len(start), sum(y for _, y in start) / len(start))
    where = {name: centre for name in mapped}
    for _ in range(200):
        moved = {}
        for name, nets in gate_nets.items():
            points = []
            for net in nets:
                points.extend(fixed.get(net, []))
                points.extend(where[other] for other in members[net] if other != name)
            moved[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        where = moved

    # The gates of the scarcest kinds choose first, then by distance
    # from the cone's centre, each the nearest free spare of its kind.
    order = sorted(mapped, key=lambda name: (len(free[kind_of[mapped[name][0]]]),
                                             abs(where[name][0] - centre[0]) + abs(where[name][1] - centre[1]),
                                             name))
    spot = {}
    for name in order:
        kind = kind_of[mapped[name][0]]
        if not free[kind]:
            fail(f"no free spare of kind {kind} is left for {name}")
        x, y = where[name]
        choice = min(free[kind], key=lambda item: (abs(item[1] - x) + abs(item[2] - y), item[0]))
        free[kind].remove(choice)
        spot[name] = choice

    # Net weights by logic depth: a net on the deepest path through the
    # cone weighs most, since the spares are weak and far apart.
    out_pins = {name: {pin for pin in pins if liberty[master]["pins"][pin]["direction"] == "output"}
                for name, (master, pins) in mapped.items()}
    net_driver = {pins[pin]: name for name, (master, pins) in mapped.items() for pin in out_pins[name]}
    arrival = {}

    def level(net):
        if net in arrival:
            return arrival[net]
        driver = net_driver.get(net)
        if driver is None:
            arrival[net] = 0
            return 0
        master, pins = mapped[driver]
        arrival[net] = 1 + max([level(other) for pin, other in pins.items() if pin not in out_pins[driver]] + [0])
        return arrival[net]

    # Levels to an output, by a walk from the outputs back
    below = defaultdict(int)
    for net in sorted(net_driver, key=level, reverse=True):
        driver = net_driver[net]
        master, pins = mapped[driver]
        for pin, other in pins.items():
            if pin not in out_pins[driver]:
                below[other] = max(below[other], below[net] + 1)
    depth = max(level(net) for net in boundary["outputs"])
    weight = {}
    for net, names in members.items():
        through = level(net) + below[net]
        weight[net] = 1.0 + 9.0 * (through / depth) ** 4

    def net_cost(net):
        xs = [point[0] for point in fixed.get(net, [])] + [spot[name][1] for name in members[net]]
        ys = [point[1] for point in fixed.get(net, [])] + [spot[name][2] for name in members[net]]
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    # Moves to free spares of the same kind and swaps between gates of
    # one kind, while they shorten the weighted wire
    improved = True
    rounds = 0
    while improved and rounds < 50:
        improved = False
        rounds += 1
        for name in sorted(mapped):
            kind = kind_of[mapped[name][0]]
            nets = set(gate_nets[name])
            here = spot[name]
            best_gain, best = 0.0, None
            candidates = [("free", item) for item in free[kind]
                          if abs(item[1] - here[1]) + abs(item[2] - here[2]) < 60.0]
            candidates += [("swap", other) for other in sorted(mapped)
                           if other != name and kind_of[mapped[other][0]] == kind]
            for move, item in candidates:
                touched_nets = nets | (set(gate_nets[item]) if move == "swap" else set())
                before = sum(net_cost(net) for net in touched_nets)
                if move == "free":
                    spot[name] = item
                else:
                    spot[name], spot[item] = spot[item], here
                after = sum(net_cost(net) for net in touched_nets)
                if move == "free":
                    spot[name] = here
                else:
                    spot[item], spot[name] = spot[name], here
                if before - after > best_gain + 1e-6:
                    best_gain, best = before - after, (move, item)
            if best is not None:
                move, item = best
                if move == "free":
                    free[kind].remove(item)
                    free[kind].append(here)
                    spot[name] = item
                else:
                    spot[name], spot[item] = spot[item], here
                improved = True

    # A net that spreads to several far loads gets a free spare buffer
    # beside its driver, since the spare gates are of the smallest sizes.
    buffered = []
    for net in sorted(net_driver):
        driver = net_driver[net]
        loads = [name for name in members[net] if name != driver]
        points = fixed.get(net, []) + [spot[name][1:] for name in members[net]]
        span = max(x for x, _ in points) - min(x for x, _ in points) + \
            max(y for _, y in points) - min(y for _, y in points)
        sinks = len(loads) + (1 if net in boundary["outputs"] else 0)
        if sinks < args.buffer_fanout or span < args.buffer_span_um:
            continue
        kind = next((kind for kind in ("bufx4", "buf") if free[kind]), None)
        if kind is None:
            fail(f"no free spare buffer is left for net {net}")
        here = spot[driver]
        choice = min(free[kind], key=lambda item: (abs(item[1] - here[1]) + abs(item[2] - here[2]), item[0]))
        free[kind].remove(choice)
        name = f"buffer_{net.strip('_')}"
        master = kinds[kind]
        driven = f"{net.strip('_')}_drive"
        pin = next(pin for pin in out_pins[driver] if mapped[driver][1][pin] == net)
        mapped[driver][1][pin] = driven
        mapped[name] = (master, {"A": driven, "Y": net})
        kind_of[master] = kind
        spot[name] = choice
        where[name] = here[1:]
        gate_nets[name] = [driven, net]
        gate_nets[driver] = list(mapped[driver][1].values())
        members[driven] = [driver, name]
        members[net] = [item for item in members[net] if item != driver] + [name]
        weight[driven] = weight[net]
        order.append(name)
        buffered.append((net, sinks, span, choice[0]))

    taken = {name: (spot[name][0], abs(spot[name][1] - where[name][0]) + abs(spot[name][2] - where[name][1]))
             for name in mapped}

    # The edit, in the ECO stage's commands
    def net_name(net):
        if net in boundary["inputs"]:
            return f"$eco_input({net})"
        return f"{args.prefix}_{net}"

    # The layout database keeps the brackets of a bus bit escaped.
    def odb_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    lines = [
        "# " + "=" * 66,
        f"# edit.tcl : netlist edit of {args.prefix}, written by spare_map.py",
        "# " + "=" * 66,
        "",
        "# Boundary of the change in the layout",
    ]
    for port, item in sorted(boundary["inputs"].items()):
        if item["kind"] == "pin":
            lines.append(f"set eco_input({port}) [eco_pin_net {{{odb_name(item['instance'])}}} {item['pin']}]")
        else:
            lines.append(f"set eco_input({port}) {{{odb_name(item['net'])}}}")
    lines += ["", "# New nets"]
    internal = sorted({net for nets in gate_nets.values() for net in nets} - set(boundary["inputs"]))
    for net in internal:
        lines.append(f"eco_new_net {args.prefix}_{net}")
    lines += ["", "# Spares, each the nearest free one of its kind to the point given,", "# the scarcest kinds first"]
    for name in order:
        master, pins = mapped[name]
        spare, _ = taken[name]
        x, y = where[name]
        lines.append(f"set cell [eco_take_named {kind_of[master]} {spare} {{{x:.3f} {y:.3f}}}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect $cell {pin} {net_name(net)}")
    lines += ["", "# Data inputs of the registers taken over"]
    for port, item in sorted(boundary["outputs"].items()):
        lines.append(f"eco_connect {{{odb_name(item['instance'])}}} {item['pin']} {args.prefix}_{port}")
    (out / "edit.tcl").write_text("\n".join(lines) + "\n")

    report = [f"# spare_map.rpt : spares taken by {args.prefix}, written by spare_map.py",
              f"{'gate':12s} {'kind':8s} {'spare':24s} {'from_point_um':>14s} {'x_um':>8s} {'y_um':>8s}"]
    for name in order:
        spare, span = taken[name]
        report.append(f"{name:12s} {kind_of[mapped[name][0]]:8s} {spare:24s} {span:14.1f} "
                      f"{where[name][0]:8.1f} {where[name][1]:8.1f}")
    report.append("")
    report.append(f"# nets buffered: {len(buffered)} (loads at least {args.buffer_fanout}, "
                  f"half-perimeter at least {args.buffer_span_um:.0f} um)")
    for net, sinks, span, spare in buffered:
        report.append(f"{net:12s} {sinks:3d} loads {span:8.1f} um  {spare}")
    (out / "spare_map.rpt").write_text("\n".join(report) + "\n")
    wire = sum(net_cost(net) / weight[net] for net in members)
    print(f"spare_map: {len(mapped)} gates onto spares in {rounds} rounds, {len(internal)} new nets, "
          f"{depth} levels, {wire:.0f} um of wire by half-perimeter")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("phase", choices=["cone", "edit"])
    parser.add_argument("--tech", required=True, help="folder of the technology set-up")
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--synth")
    parser.add_argument("--registers")
    parser.add_argument("--base-def")
    parser.add_argument("--mapped")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--buffer-fanout", type=int, default=3,
                        help="loads from which a far-spread net gets a spare buffer")
    parser.add_argument("--buffer-span-um", type=float, default=30.0,
                        help="half-perimeter from which a net of that many loads gets a spare buffer")
    args = parser.parse_args()
    if args.phase == "cone":
        if not args.synth or not args.registers:
            fail("cone needs --synth and --registers")
        cone(args)
    else:
        if not args.mapped or not args.base_def:
            fail("edit needs --mapped and --base-def")
        edit(args)


if __name__ == "__main__":
    main()
