#!/usr/bin/env python3
# ==================================================================
# check_layout.py : placed design against floorplan and scan targets
# ==================================================================

import argparse
import json
import re
import sys
import tkinter
import tomllib
from pathlib import Path

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION            = 0.52
UTILIZATION_BAND       = 0.02
ASPECT_MIN             = 1.0
ASPECT_MAX             = 1.3
SIGNAL_LAYER_MIN       = "M2"
SCAN_CHAINS            = 8
ENABLE_PORT_FANOUT_MAX = 16
ENABLE_NET_FANOUT_MAX  = 32
LOCAL_NET_PINS         = 16

NORTH_ORDER = [
    ("in_valid", 1),
    ("in_ready", 1),
    ("in_data", 32),
    ("in_last", 1),
    ("in_origin", 12),
    ("out_valid", 1),
    ("out_ready", 1),
    ("out_data", 64),
    ("out_last", 1),
]
WEST_PATTERN = re.compile(r"^(ring_\w+|scan_\w+(\[\d+\])?|core_clk|ring_clk|core_rst_n|ring_rst_n)$")

MACROS = {
    "u_symbuf0": "fakeram7_2048x39",
    "u_symbuf1": "fakeram7_2048x39",
    "u_hist0":   "fakeram7_256x256",
    "u_hist1":   "fakeram7_256x256",
    "u_table":   "fakeram_256x128",
    "u_leaf":    "fakeram7_64x256",
    "u_pkg0":    "fakeram7_64x256",
    "u_pkg1":    "fakeram7_64x256",
    "u_merge":   "fakeram7_128x64",
}

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP    = re.compile(r"^SDFH")
TIE_CELL     = re.compile(r"^TIELO")
SPARE_NAME   = re.compile(r"^spare_c[0-9]+_")
LOCKUP       = re.compile(r"^DLL")
TOLERANCE    = 1e-3


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_tcl(*paths):
    interpreter = tkinter.Tcl()
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
        interpreter.eval(f"source {{{path}}}")
    return interpreter


def tcl_list(interpreter, name):
    return list(interpreter.splitlist(interpreter.getvar(name)))


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if match is None:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    text = Path(path).read_text()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if die is None:
        raise CheckError(f"{path}: no DIEAREA")
    design["die_points"] = [(int(x) / scale, int(y) / scale)
                            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        count_x, count_y = int(match.group(5)), int(match.group(6))
        step_x, step_y = int(match.group(7)) / scale, int(match.group(8)) / scale
        rows.append((match.group(1), x, y, count_x, count_y, step_x, step_y))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed component {statement[:60]}")
        entry = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            entry.update(status=placed.group(1), x=int(placed.group(2)) / scale,
                         y=int(placed.group(3)) / scale, orient=placed.group(4))
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        entry = {"net": unescape(words[4]) if len(words) > 4 and words[3] == "NET" else "",
                 "direction": "", "use": "SIGNAL", "layers": [], "x": None, "y": None}
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if direction:
            entry["direction"] = direction.group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        if use:
            entry["use"] = use.group(1)
        entry["layers"] = re.findall(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if placed:
            entry["x"], entry["y"] = int(placed.group(2)) / scale, int(placed.group(3)) / scale
        pins[unescape(words[1])] = entry
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["special_layers"] = special_layers

    return design


def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or not words[0].isdigit() or not words[1].isdigit() \
                or words[5] not in ("flop", "first_stage", "lockup"):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        chains.setdefault(int(words[0]), []).append(
            {"position": int(words[1]), "instance": unescape(words[2]), "master": words[3],
             "clock": words[4], "role": words[5]})
    return chains


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def die_box(design):
    points = design["die_points"]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def core_box(design):
    if not design["rows"]:
        raise CheckError(f"{design['path']}: no rows")
    heights = sorted({r[2] for r in design["rows"]})
    row_height = min((b - a for a, b in zip(heights, heights[1:]) if b - a > TOLERANCE), default=0.0)
    x1 = min(r[1] for r in design["rows"])
    y1 = min(r[2] for r in design["rows"])
    x2 = max(r[1] + r[3] * r[5] for r in design["rows"])
    y2 = max(r[2] for r in design["rows"]) + row_height
    return x1, y1, x2, y2


def placed_box(entry, lef):
    width, height = lef[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def pin_side(master, orient):
    rects = [r for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    width = master["size"][0]
    west = max(r[3] for r in rects) <= width / 2
    east = min(r[1] for r in rects) >= width / 2
    if west == east:
        return None
    if orient == "N":
        return "west" if west else "east"
    if orient == "FN":
        return "east" if west else "west"
    return None


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Checker:
    def __init__(self, args):
        self.failures = []
        self.figures = {}
        self.args = args

    def fail(self, message):
        self.failures.append(message)

    def report(self, limit=12):
        shown = {}
        for message in self.failures:
            kind = re.sub(r"\S*\d\S*", "#", message)
            shown[kind] = shown.get(kind, 0) + 1
            if shown[kind] <= limit:
                print(f"FAIL: {message}")
        for kind, count in shown.items():
            if count > limit:
                print(f"FAIL: {count - limit} more like: {kind}")

    def load(self):
        args = self.args
        self.settings = read_tcl(args.settings)
        self.tech = read_tcl(Path(args.tech) / "tech.tcl")
        tech_json = Path(args.tech) / "settings.json"
        if not tech_json.is_file():
            raise CheckError(f"missing file {tech_json}")
        self.tech_settings = json.loads(tech_json.read_text())
        if not Path(args.limits).is_file():
            raise CheckError(f"missing file {args.limits}")
        self.limits = tomllib.loads(Path(args.limits).read_text())
        lefs = tcl_list(self.tech, "cell_lefs") + tcl_list(self.tech, "macro_lefs")
        self.lef = read_lef(lefs)
        self.floorplan = read_def(args.floorplan)
        self.placed = read_def(args.placed)
        self.chains = read_chains(args.chains)

    def setting(self, name):
        return self.settings.getvar(name)

    # Outline ------------------------------------------------------

    def check_outline(self):
        design = self.floorplan
        points = design["die_points"]
        if len(points) != 2:
            self.fail(f"die outline has {len(points)} points, not a rectangle")
        x1, y1, x2, y2 = core_box(design)
        width, height = x2 - x1, y2 - y1
        aspect = max(width, height) / min(width, height)
        self.figures["core_um"] = f"{width:.3f} x {height:.3f}"
        self.figures["aspect"] = f"{aspect:.3f}"
        if not ASPECT_MIN - TOLERANCE <= aspect <= ASPECT_MAX + TOLERANCE:
            self.fail(f"core aspect {aspect:.3f} outside {ASPECT_MIN}..{ASPECT_MAX}")

        cells = 0.0
        macros = 0.0
        for entry in design["components"].values():
            master = self.lef.get(entry["master"])
            if master is None:
                raise CheckError(f"{design['path']}: master {entry['master']} not in the LEF files")
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macros += area
            elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
                cells += area
        utilization = (cells + macros) / (width * height)
        self.figures["floorplan_utilization_pct"] = f"{100 * utilization:.1f}"

        placed = self.placed
        used = 0.0
        for entry in placed["components"].values():
            master = self.lef[entry["master"]]
            if "SPACER" in master["class"]:
                continue
            width_cell, height_cell = master["size"]
            used += width_cell * height_cell
        px1, py1, px2, py2 = core_box(placed)
        placed_utilization = used / ((px2 - px1) * (py2 - py1))
        self.figures["placed_utilization_pct"] = f"{100 * placed_utilization:.1f}"
        dx1, dy1, dx2, dy2 = die_box(placed)
        self.figures["die_um"] = f"{dx2 - dx1:.3f} x {dy2 - dy1:.3f}"

        # The release's outline was sized on the floorplan's cells, a
        # variant's may be sized on the placed cells and taps.
        target = self.args.utilization
        stage = self.setting("core_utilization_of")
        measured = {"floorplan": utilization, "placed": placed_utilization}.get(stage)
        if measured is None:
            self.fail(f"settings core_utilization_of {stage} is neither floorplan nor placed")
        elif abs(measured - target) > UTILIZATION_BAND:
            self.fail(f"{stage} utilization {100 * measured:.1f}% outside "
                      f"{100 * target:.0f} +- {100 * UTILIZATION_BAND:.0f}%")
        if abs(float(self.setting("core_utilization")) - target) > TOLERANCE:
            self.fail(f"settings core_utilization {self.setting('core_utilization')} is not {target}")
        if float(self.setting("core_aspect_min")) < ASPECT_MIN or float(self.setting("core_aspect_max")) > ASPECT_MAX:
            self.fail("settings allow an aspect outside the target range")

    # Macros -------------------------------------------------------

    def find_macros(self):
        found = {}
        for unit, master in MACROS.items():
            pattern = re.compile(rf"^{unit}[./_]([^./]+[./_])?u_macro$")
            names = [n for n in self.placed["components"] if pattern.match(n)]
            if len(names) != 1:
                self.fail(f"{len(names)} instances match {unit}.u_macro")
                continue
            entry = self.placed["components"][names[0]]
            if entry["master"] != master:
                self.fail(f"{names[0]} is {entry['master']}, expected {master}")
                continue
            found[unit] = (names[0], entry)
        blocks = [n for n, e in self.placed["components"].items()
                  if self.lef[e["master"]]["class"].startswith("BLOCK")]
        if len(blocks) != len(MACROS):
            self.fail(f"{len(blocks)} macros placed, expected {len(MACROS)}")
        return found

    def check_macros(self):
        found = self.find_macros()
        slots = self.settings.splitlist(self.setting("macro_slots"))
        slot_orient = {slots[i]: slots[i + 2] for i in range(0, len(slots), 3)}
        halo = float(self.setting("macro_halo"))
        step_x = float(self.setting("macro_step_x"))
        step_y = float(self.setting("macro_step_y"))
        depth = float(self.setting("hold_room_depth"))
        core = core_box(self.placed)
        boxes = {}

        for unit, (name, entry) in found.items():
            master = self.lef[entry["master"]]
            if entry["status"] not in ("FIXED", "FIRM", "PLACED"):
                self.fail(f"{name} is not placed")
                continue
            if entry["orient"] not in ("N", "FN"):
                self.fail(f"{name} is placed {entry['orient']}, only N or FN are allowed")
            if entry["orient"] != slot_orient.get(unit):
                self.fail(f"{name} is placed {entry['orient']}, the settings give {slot_orient.get(unit)}")
            for value, step, axis in ((entry["x"], step_x, "x"), (entry["y"], step_y, "y")):
                if abs(value / step - round(value / step)) > 1e-4:
                    self.fail(f"{name} {axis} = {value:.3f} is off the {step} um grid")
            box = placed_box(entry, self.lef)
            boxes[unit] = box
            if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE \
                    or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
                self.fail(f"{name} lies outside the core")

        units = sorted(boxes)
        for i, first in enumerate(units):
            for second in units[i + 1:]:
                if overlap(boxes[first], boxes[second]):
                    self.fail(f"{first} overlaps {second}")

        # Keep-outs
        keepouts = {u: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for u, b in boxes.items()}
        intruders = {}
        for name, entry in self.placed["components"].items():
            master = self.lef[entry["master"]]
            if master["class"].startswith("BLOCK") or entry["x"] is None:
                continue
            box = placed_box(entry, self.lef)
            for unit, keepout in keepouts.items():
                if overlap(box, keepout):
                    intruders.setdefault(unit, []).append(name)
        for unit, names in sorted(intruders.items()):
            self.fail(f"{len(names)} cells inside the {halo} um halo of {unit}, first {names[0]}")

        # Pin edges face free room and their logic
        pin_of = {}
        for net, connections in self.placed["nets"].items():
            for inst, pin in connections:
                pin_of[(inst, pin)] = net
        for unit, (name, entry) in found.items():
            master = self.lef[entry["master"]]
            side = pin_side(master, entry["orient"])
            if side is None:
                self.fail(f"{name}: signal pins face no single side")
                continue
            box = boxes[unit]
            if side == "east":
                room = (box[2], box[1], box[2] + halo + depth, box[3])
            else:
                room = (box[0] - halo - depth, box[1], box[0], box[3])
            if room[0] < core[0] - TOLERANCE or room[2] > core[2] + TOLERANCE:
                self.fail(f"{name}: pins face the core edge")
            for other, other_box in boxes.items():
                if other != unit and overlap(room, other_box):
                    self.fail(f"{name}: {other} lies within {halo + depth:.2f} um of its pin edge")

            # Clock and other wide nets say nothing about where the
            # macro's own logic sits.
            xs = []
            for pin, data in master["pins"].items():
                if data["use"] != "SIGNAL":
                    continue
                connections = self.placed["nets"].get(pin_of.get((name, pin)), [])
                if len(connections) > LOCAL_NET_PINS:
                    continue
                for inst, _ in connections:
                    other = self.placed["components"].get(inst)
                    if inst in (name, "PIN") or other is None or other["x"] is None:
                        continue
                    if self.lef[other["master"]]["class"].startswith("BLOCK"):
                        continue
                    cell = placed_box(other, self.lef)
                    xs.append((cell[0] + cell[2]) / 2)
            if not xs:
                self.fail(f"{name}: no placed cell connects to its signal pins")
                continue
            centre = sum(xs) / len(xs)
            middle = (box[0] + box[2]) / 2
            if (side == "east") != (centre > middle):
                self.fail(f"{name}: pins face {side}, its logic lies {'east' if centre > middle else 'west'} "
                          f"(mean x {centre:.1f} um, macro centre {middle:.1f} um)")

    # Pins ---------------------------------------------------------

    def check_pins(self):
        pins = self.placed["pins"]
        x1, y1, x2, y2 = die_box(self.placed)
        signal = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
        for name, pin in signal.items():
            if pin["x"] is None:
                self.fail(f"pin {name} is not placed")

        order = []
        for name, width in NORTH_ORDER:
            order += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        previous = None
        for name in order:
            pin = signal.get(name)
            if pin is None or pin["x"] is None:
                self.fail(f"north pin {name} missing")
                continue
            if abs(pin["y"] - y2) > 1.0:
                self.fail(f"pin {name} is not on the north edge (y {pin['y']:.3f})")
            if previous is not None and pin["x"] <= previous[1]:
                self.fail(f"pin {name} (x {pin['x']:.3f}) is not east of {previous[0]} (x {previous[1]:.3f})")
            previous = (name, pin["x"])
        intake = [signal[n]["x"] for n in order if n.startswith("in_") and n in signal]
        output = [signal[n]["x"] for n in order if n.startswith("out_") and n in signal]
        if intake and output and max(intake) >= min(output):
            self.fail("intake pins are not all west of the output pins")

        for name, pin in signal.items():
            if name in order or pin["x"] is None:
                continue
            if not WEST_PATTERN.match(name):
                self.fail(f"pin {name} belongs to no edge")
            elif abs(pin["x"] - x1) > 1.0:
                self.fail(f"pin {name} is not on the west edge (x {pin['x']:.3f})")

        settings_order = []
        for list_name in ("north_in_pins", "north_out_pins"):
            words = self.settings.splitlist(self.setting(list_name))
            settings_order += [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
        if settings_order != NORTH_ORDER:
            self.fail("settings give another north pin order than the stream switch's")

    def check_pin_reference(self):
        # Each edge's pins keep the reference layout's layer and spacing,
        # moved along the edge as one by a whole number of steps.
        reference = read_def(self.args.reference_def)
        step = self.args.pin_shift_step
        rx1, ry1, rx2, ry2 = die_box(reference)
        x1, y1, x2, y2 = die_box(self.placed)
        shifts = {}
        for name, pin in reference["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
                continue
            placed = self.placed["pins"].get(name)
            if placed is None or placed["x"] is None:
                self.fail(f"pin {name} of the reference is not placed")
                continue
            if placed["layers"] != pin["layers"]:
                self.fail(f"pin {name} is on {placed['layers']}, the reference on {pin['layers']}")
            if abs(pin["y"] - ry2) < 1.0:
                edge, along, across = "north", placed["x"] - pin["x"], placed["y"] - y2
            elif abs(pin["x"] - rx1) < 1.0:
                edge, along, across = "west", placed["y"] - pin["y"], placed["x"] - x1
            else:
                self.fail(f"pin {name} of the reference lies on neither the north nor the west edge")
                continue
            if abs(across - (pin["y"] - ry2 if edge == "north" else pin["x"] - rx1)) > TOLERANCE:
                self.fail(f"pin {name} is not at the reference's depth on the {edge} edge")
            shifts.setdefault(edge, []).append((name, along))
        for edge, moved in sorted(shifts.items()):
            first = moved[0][1]
            self.figures[f"{edge}_pin_shift_um"] = f"{first:.3f}"
            for name, along in moved:
                if abs(along - first) > TOLERANCE:
                    self.fail(f"{edge} pin {name} moved {along:.3f} um, {moved[0][0]} {first:.3f} um")
            if abs(first / step - round(first / step)) * step > TOLERANCE:
                self.fail(f"{edge} pins moved {first:.3f} um, not a whole number of {step} um steps")

    # Layers -------------------------------------------------------

    def check_layers(self):
        top = self.limits["routing"]["top_layer"]
        supply = self.limits["routing"]["top_supply_layer"]
        number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
        low, high = number(SIGNAL_LAYER_MIN), number(top)

        if self.tech_settings.get("signal_layers") != [SIGNAL_LAYER_MIN, top]:
            self.fail(f"flow signal layers {self.tech_settings.get('signal_layers')} are not {SIGNAL_LAYER_MIN}..{top}")
        for name in ("north_pin_layer", "west_pin_layer", "clock_layer_min"):
            if not low <= number(self.setting(name)) <= high:
                self.fail(f"settings {name} {self.setting(name)} outside {SIGNAL_LAYER_MIN}..{top}")
        if self.setting("supply_pin_layer") != supply:
            self.fail(f"settings supply_pin_layer {self.setting('supply_pin_layer')} is not {supply}")

        for name, pin in self.placed["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if set(pin["layers"]) != {supply}:
                    self.fail(f"supply pin {name} on {pin['layers']}, expected {supply}")
            elif not pin["layers"] or any(not low <= number(l) <= high for l in pin["layers"]):
                self.fail(f"signal pin {name} on {pin['layers']}, outside {SIGNAL_LAYER_MIN}..{top}")
        supplies = {p["use"] for p in self.placed["pins"].values() if p["use"] in ("POWER", "GROUND")}
        if supplies != {"POWER", "GROUND"}:
            self.fail(f"supply pins found for {sorted(supplies)} only")
        # A routed layout reaches the cells' pins on M1, so there M1 is
        # taken for pin access and the signal layers are the router's.
        allowed_low = 1 if self.args.routed else low
        wrong = sorted(l for l in self.placed["routed_layers"] if not allowed_low <= number(l) <= high)
        if wrong:
            self.fail(f"signal wires on {wrong}")
        wrong = sorted(l for l in self.placed["special_layers"] if number(l) > number(supply))
        if wrong:
            self.fail(f"supply wires above {supply}: {wrong}")

    # Scan ---------------------------------------------------------

    def build_netlist(self):
        self.pin_net = {}
        self.driver = {}
        for net, connections in self.placed["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if self.placed["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                entry = self.placed["components"].get(inst)
                if entry is None:
                    continue
                if self.lef[entry["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def source(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            driver = self.driver[net]
            if driver[0] == "PIN":
                return driver
            master = self.placed["components"][driver[0]]["master"]
            if not PASS_THROUGH.match(master):
                return driver
            net = self.pin_net.get((driver[0], "A"))
        return None

    def check_scan(self):
        self.build_netlist()
        chains = self.chains
        components = self.placed["components"]
        scan_in = sorted(n for n in self.placed["pins"] if re.fullmatch(r"scan_in\[\d+\]", n))
        scan_out = sorted(n for n in self.placed["pins"] if re.fullmatch(r"scan_out\[\d+\]", n))
        count = int(self.setting("scan_chain_count"))
        if not len(scan_in) == len(scan_out) == count == SCAN_CHAINS == len(chains):
            self.fail(f"{len(chains)} chains reported, {count} set, {len(scan_in)} scan inputs, "
                      f"{len(scan_out)} scan outputs, {SCAN_CHAINS} required")

        lengths = {}
        seen = {}
        for index, elements in sorted(chains.items()):
            positions = [e["position"] for e in elements]
            if positions != sorted(positions):
                self.fail(f"chain {index}: positions out of order in the report")
            flops = [e for e in elements if e["role"] != "lockup"]
            lengths[index] = len(flops)
            previous = ("PIN", f"scan_in[{index}]")
            previous_flop = None
            for element in elements:
                name = element["instance"]
                entry = components.get(name)
                if entry is None:
                    self.fail(f"chain {index}: {name} is not in the placed design")
                    continue
                kind = LOCKUP if element["role"] == "lockup" else SCAN_FLOP
                if not kind.match(entry["master"]):
                    self.fail(f"chain {index}: {name} is {entry['master']}, not a {kind.pattern[1:]} cell")
                data_pin = "D" if element["role"] == "lockup" else "SI"
                if self.source(name, data_pin) != previous:
                    self.fail(f"chain {index}: {name}/{data_pin} is not driven by {previous[0]}/{previous[1]}")
                if element["role"] == "lockup":
                    if previous_flop is None:
                        self.fail(f"chain {index}: lockup {name} has no flop before it")
                    elif self.source(name, "CLK") != self.source(previous_flop["instance"], "CLK"):
                        self.fail(f"chain {index}: lockup {name} is not clocked with {previous_flop['instance']}")
                    previous = (name, "Q")
                    continue
                if name in seen:
                    self.fail(f"{name} is in chains {seen[name]} and {index}")
                seen[name] = index
                if previous_flop is not None and previous_flop["clock"] != element["clock"] \
                        and previous[0] == previous_flop["instance"]:
                    self.fail(f"chain {index}: {previous_flop['instance']} ({previous_flop['clock']}) to "
                              f"{name} ({element['clock']}) without a lockup latch")
                if previous_flop is not None and previous_flop["clock"] == element["clock"] \
                        and previous[0] != previous_flop["instance"]:
                    self.fail(f"chain {index}: lockup latch inside the {element['clock']} domain before {name}")
                previous = (name, "QN")
                previous_flop = element
            if previous_flop is not None and previous_flop["role"] == "first_stage":
                self.fail(f"chain {index} ends on the synchronizer first stage {previous_flop['instance']}")
            out_net = self.placed["pins"].get(f"scan_out[{index}]", {}).get("net")
            last = elements[-1]["instance"] if elements else None
            if out_net is None or self.source_of_net(out_net) != (last, "QN"):
                self.fail(f"chain {index}: scan_out[{index}] is not driven by {last}/QN")

        if lengths:
            self.figures["chain_flops"] = ", ".join(str(lengths[i]) for i in sorted(lengths))
            if max(lengths.values()) - min(lengths.values()) > 1:
                self.fail(f"chains differ by {max(lengths.values()) - min(lengths.values())} flops")

        # A spare register is named as one and has its scan enable and
        # scan input on tie cells. It joins no chain and is left out of
        # the chain checks. Any other register with tied scan pins is a
        # register missing from its chain.
        scan_flops = {n for n, e in components.items() if SCAN_FLOP.match(e["master"])}
        spares = {n for n in scan_flops if SPARE_NAME.match(n) and all(self.tied(n, pin) for pin in ("SE", "SI"))}
        for name in sorted(spares & set(seen)):
            self.fail(f"spare register {name} is in a chain")
        self.figures["spare_registers"] = str(len(spares))
        scan_flops -= spares
        missing = sorted(scan_flops - set(seen))
        if missing:
            self.fail(f"{len(missing)} scan flops in no chain, first {missing[0]}")
        self.figures["scan_flops"] = str(len(scan_flops))

        # Scan enable tree
        enable_net = self.placed["pins"].get("scan_en", {}).get("net")
        loads = [c for c in self.placed["nets"].get(enable_net, []) if c[0] != "PIN"]
        if len(loads) > ENABLE_PORT_FANOUT_MAX:
            self.fail(f"scan_en drives {len(loads)} pins directly, no buffer tree")
        tree_nets = set()
        for name in sorted(scan_flops):
            net = self.pin_net.get((name, "SE"))
            inversions = 0
            for _ in range(64):
                if net is None or net == enable_net:
                    break
                tree_nets.add(net)
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN" or not PASS_THROUGH.match(components[driver[0]]["master"]):
                    net = None
                    break
                inversions += components[driver[0]]["master"].startswith("INV")
                net = self.pin_net.get((driver[0], "A"))
            if net != enable_net or inversions % 2:
                self.fail(f"{name}/SE is not reached from scan_en through buffers")
        widest = max((len(self.placed["nets"][n]) - 1 for n in tree_nets), default=0)
        self.figures["scan_enable_fanout_max"] = str(max(widest, len(loads)))
        if widest > ENABLE_NET_FANOUT_MAX:
            self.fail(f"a scan enable net drives {widest} pins, more than {ENABLE_NET_FANOUT_MAX}")

    def tied(self, inst, pin):
        driver = self.driver.get(self.pin_net.get((inst, pin)))
        return driver is not None and driver[0] != "PIN" and TIE_CELL.match(self.placed["components"][driver[0]]["master"])

    def source_of_net(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not PASS_THROUGH.match(self.placed["components"][driver[0]]["master"]):
                return driver
            net = self.pin_net.get((driver[0], "A"))
        return None


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan and scan targets of a placed design.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--chains", required=True, help="scan chain report of the stitching step")
    parser.add_argument("--settings", default="flow/floorplan_settings.tcl")
    parser.add_argument("--tech", default="build/tech")
    parser.add_argument("--reference-def", help="DEF whose pins this layout keeps, moved along each edge")
    parser.add_argument("--pin-shift-step", type=float, default=2.16,
                        help="step in um of the move of each edge's pins against the reference")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="target utilization of the core, 0.52 for the release's outline")
    parser.add_argument("--limits", default="signoff/enargite_enc.limits.toml")
    parser.add_argument("--routed", action="store_true", help="the design DEF is routed, with its clock tree")
    args = parser.parse_args()

    checker = Checker(args)
    try:
        checker.load()
        checker.check_outline()
        checker.check_macros()
        checker.check_pins()
        if args.reference_def:
            checker.check_pin_reference()
        checker.check_layers()
        checker.check_scan()
    except (CheckError, KeyError, ValueError, tkinter.TclError) as error:
        print(f"check_layout: FAIL, cannot complete: {error}")
        return 1

    for name, value in checker.figures.items():
        print(f"{name:28} {value}")
    checker.report()
    if checker.failures:
        print(f"check_layout: FAIL, {len(checker.failures)} faults")
        return 1
    print("check_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
