#!/usr/bin/env python3
# ==================================================================
# pin_report.py : ports, supply pins and straps of a DEF
# ==================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE_ORDER = {
    "north": ("west to east", lambda pin: pin["x"]),
    "south": ("west to east", lambda pin: pin["x"]),
    "west":  ("north to south", lambda pin: -pin["y"]),
    "east":  ("north to south", lambda pin: -pin["y"]),
}
BUS = re.compile(r"^(.*)\[(\d+)\]$")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------

def sections(path, wanted):
    """Header statements and the statements of the wanted sections."""
    header = []
    found = {name: [] for name in wanted}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                elif words[0] in ("COMPONENTS", "NETS") and all(found[name] for name in wanted):
                    break
                elif words[0] in ("DIEAREA", "UNITS", "DESIGN"):
                    header.append(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement += words
            if words[-1] == ";":
                found[current].append(statement)
                statement = []
    for name in wanted:
        if not found[name]:
            raise ReportError(f"{path} has no {name} section")
    return header, found


def points(words):
    """Every ( x y ) of a statement, with * taken from the point before."""
    result = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            if result:
                x = result[-1][0] if x == "*" else x
                y = result[-1][1] if y == "*" else y
            result.append((int(x), int(y)))
            index += 4
        else:
            index += 1
    return result


def read_header(header):
    dbu = None
    die = None
    for words in header:
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            corners = points(words)
            xs = [point[0] for point in corners]
            ys = [point[1] for point in corners]
            die = (min(xs), min(ys), max(xs), max(ys))
    if dbu is None or die is None:
        raise ReportError("the DEF gives no UNITS or no DIEAREA")
    return dbu, die


def read_pins(statements, dbu, die):
    signals = []
    supplies = []
    for words in statements:
        if words[0] != "-":
            raise ReportError(f"unparsed PINS statement {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        placed = None
        for keyword in ("FIXED", "PLACED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        if placed is None:
            raise ReportError(f"pin {name} is not placed")
        x, y, orient = placed
        if orient != "N":
            raise ReportError(f"pin {name} has orientation {orient}, which this report does not read")
        shapes = []
        for at, word in enumerate(words):
            if word == "LAYER":
                layer = words[at + 1]
                (x1, y1), (x2, y2) = points(words[at + 2:at + 10])[:2]
                shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        if not shapes:
            raise ReportError(f"pin {name} has no shape")
        entry = {"name": name, "direction": direction, "use": use, "shapes": shapes}
        if use in ("POWER", "GROUND"):
            supplies.append(entry)
            continue
        if len(shapes) != 1:
            raise ReportError(f"signal pin {name} has {len(shapes)} shapes")
        layer, box = shapes[0]
        entry.update(layer=layer, box=box, x=(box[0] + box[2]) / 2 / dbu, y=(box[1] + box[3]) / 2 / dbu,
                     width=(box[2] - box[0]) / dbu, height=(box[3] - box[1]) / dbu, edge=edge_of(box, die, name))
        signals.append(entry)
    return signals, supplies


def edge_of(box, die, name):
    touching = []
    if box[3] == die[3]:
        touching.append("north")
    if box[1] == die[1]:
        touching.append("south")
    if box[0] == die[0]:
        touching.append("west")
    if box[2] == die[2]:
        touching.append("east")
    if len(touching) != 1:
        raise ReportError(f"pin {name} touches {len(touching)} die edges")
    return touching[0]


def read_straps(statements, layers, dbu):
    """Straight stripes of the special nets on the given layers."""
    straps = defaultdict(list)
    for words in statements:
        net = words[1]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) \
                    and words[index + 1] in layers:
                layer = words[index + 1]
                width = int(words[index + 2])
                end = index + 3
                while end < len(words) and words[end] not in ("NEW", ";"):
                    end += 1
                segment = words[index + 3:end]
                if width > 0 and "STRIPE" in segment:
                    ends = points(segment)
                    if len(ends) != 2:
                        raise ReportError(f"unparsed {layer} stripe of {net}: {' '.join(segment)}")
                    (x1, y1), (x2, y2) = ends
                    if x1 == x2:
                        straps[(layer, net, "vertical")].append((x1 / dbu, min(y1, y2) / dbu, max(y1, y2) / dbu, width / dbu))
                    elif y1 == y2:
                        straps[(layer, net, "horizontal")].append((y1 / dbu, min(x1, x2) / dbu, max(x1, x2) / dbu, width / dbu))
                    else:
                        raise ReportError(f"{layer} stripe of {net} is not straight")
                index = end
            else:
                index += 1
    return straps


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def spacing(values):
    """The distinct steps between sorted values, as text."""
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    return ", ".join(f"{step:.3f}" for step in steps) if steps else "-"


def pin_groups(pins):
    groups = {}
    for order, pin in enumerate(pins):
        match = BUS.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups.setdefault(base, {"pins": [], "bits": []})
        group["pins"].append((order, pin))
        group["bits"].append(bit)
    return groups


def write_report(path, def_path, dbu, die, signals, supplies, straps):
    width_um = (die[2] - die[0]) / dbu
    height_um = (die[3] - die[1]) / dbu
    lines = [f"# {Path(path).name} : ports and supplies of {def_path}, written by pin_report.py",
             "# Offsets in um from the die's north-west corner; pin centres",
             "",
             f"die_um   {width_um:.3f} x {height_um:.3f}",
             f"ports    {len(signals)}"]

    by_edge = defaultdict(list)
    for pin in signals:
        by_edge[pin["edge"]].append(pin)

    for edge in ("north", "west", "south", "east"):
        if edge not in by_edge:
            continue
        sense, key = EDGE_ORDER[edge]
        pins = sorted(by_edge[edge], key=key)
        along = [pin["x"] if edge in ("north", "south") else height_um - pin["y"] for pin in pins]
        lines += ["", f"## {edge.capitalize()} edge, {sense}, {len(pins)} pins",
                  f"{'order':>5}  {'port':<14} {'dir':<7} {'layer':<5} {'offset':>9} {'pitch':>7} {'x' if edge in ('north', 'south') else 'y':>9} {'shape':>15}"]
        previous = None
        for order, (pin, offset) in enumerate(zip(pins, along), 1):
            pitch = f"{offset - previous:7.3f}" if previous is not None else f"{'-':>7}"
            previous = offset
            shape = f"{pin['width']:.3f} x {pin['height']:.3f}"
            coordinate = pin["x"] if edge in ("north", "south") else pin["y"]
            lines.append(f"{order:5d}  {pin['name']:<14} {pin['direction']:<7} {pin['layer']:<5} {offset:9.3f} {pitch} "
                         f"{coordinate:9.3f} {shape:>15}")
            pin["offset"] = offset

        lines += ["", f"## {edge.capitalize()} edge groups",
                  f"{'group':<12} {'bits':>4} {'layer':<5} {'first':>9} {'last':>9} {'pitch':>13}  bit order"]
        for name, group in pin_groups(pins).items():
            offsets = [pin["offset"] for _, pin in group["pins"]]
            orders = [order for order, _ in group["pins"]]
            bits = group["bits"]
            if orders != list(range(orders[0], orders[0] + len(orders))):
                order_text = "not adjacent"
            elif bits[0] is None:
                order_text = "-"
            elif bits == sorted(bits):
                order_text = f"bit {bits[0]} first, ascending"
            elif bits == sorted(bits, reverse=True):
                order_text = f"bit {bits[0]} first, descending"
            else:
                order_text = "mixed"
            layers = ",".join(sorted({pin["layer"] for _, pin in group["pins"]}))
            lines.append(f"{name:<12} {len(offsets):4d} {layers:<5} {offsets[0]:9.3f} {offsets[-1]:9.3f} "
                         f"{spacing(offsets):>13}  {order_text}")

    lines += ["", "## Supply pins",
              f"{'net':<5} {'layer':<5} {'shapes':>6} {'direction':<10} {'width':>7} {'pitch':>7} {'first':>9} {'last':>9} {'extent':>19}"]
    for supply in supplies:
        for layer in sorted({shape[0] for shape in supply["shapes"]}):
            boxes = [shape[1] for shape in supply["shapes"] if shape[0] == layer]
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            horizontal = all(box[3] - box[1] < box[2] - box[0] for box in boxes)
            if vertical == horizontal:
                raise ReportError(f"supply pin {supply['name']} on {layer} mixes directions")
            if vertical:
                centres = sorted((box[0] + box[2]) / 2 / dbu for box in boxes)
                widths = {(box[2] - box[0]) / dbu for box in boxes}
                extent = (min(box[1] for box in boxes) / dbu, max(box[3] for box in boxes) / dbu)
            else:
                centres = sorted((box[1] + box[3]) / 2 / dbu for box in boxes)
                widths = {(box[3] - box[1]) / dbu for box in boxes}
                extent = (min(box[0] for box in boxes) / dbu, max(box[2] for box in boxes) / dbu)
            width_text = ",".join(f"{width:.3f}" for width in sorted(widths))
            lines.append(f"{supply['name']:<5} {layer:<5} {len(boxes):6d} {'vertical' if vertical else 'horizontal':<10} "
                         f"{width_text:>7} {spacing(centres):>7} {centres[0]:9.3f} {centres[-1]:9.3f} "
                         f"{extent[0]:9.3f}-{extent[1]:.3f}")

    lines += ["", "## Supply straps",
              f"{'layer':<5} {'net':<5} {'count':>5} {'direction':<10} {'width':>7} {'pitch':>7} {'first':>9} {'last':>9} {'extent':>19}"]
    for (layer, net, direction), stripes in sorted(straps.items()):
        centres = sorted({stripe[0] for stripe in stripes})
        widths = ",".join(f"{width:.3f}" for width in sorted({stripe[3] for stripe in stripes}))
        low = min(stripe[1] for stripe in stripes)
        high = max(stripe[2] for stripe in stripes)
        lines.append(f"{layer:<5} {net:<5} {len(centres):5d} {direction:<10} {widths:>7} {spacing(centres):>7} "
                     f"{centres[0]:9.3f} {centres[-1]:9.3f} {low:9.3f}-{high:.3f}")

    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--strap-layers", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        header, found = sections(args.def_file, ("PINS", "SPECIALNETS"))
        dbu, die = read_header(header)
        signals, supplies = read_pins(found["PINS"], dbu, die)
        if not signals or not supplies:
            raise ReportError(f"{args.def_file} has {len(signals)} signal and {len(supplies)} supply pins")
        straps = read_straps(found["SPECIALNETS"], set(args.strap_layers), dbu)
        missing = set(args.strap_layers) - {layer for layer, _, _ in straps}
        if missing:
            raise ReportError(f"no supply stripe on {', '.join(sorted(missing))}")
        write_report(args.report, args.def_file, dbu, die, signals, supplies, straps)
    except (ReportError, OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_report: {error}")
    print(f"wrote {args.report}")


if __name__ == "__main__":
    main()
