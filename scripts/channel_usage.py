#!/usr/bin/env python3
# ==================================================================
# channel_usage.py : routed wires across the floorplan's channels
# ==================================================================

import argparse
import re
import sys
from pathlib import Path

# Routing pitch and direction of the signal layers, from the kit's
# technology LEF
LAYER_PATTERN = re.compile(r"^\s*LAYER\s+(\S+)\s*$")


def read_layers(lef_path):
    layers = {}
    name = None
    for line in Path(lef_path).read_text().splitlines():
        match = LAYER_PATTERN.match(line)
        if match:
            name = match.group(1)
            continue
        words = line.split()
        if name is None or not words:
            continue
        if words[0] == "DIRECTION":
            layers.setdefault(name, {})["direction"] = words[1]
        elif words[0] == "PITCH":
            layers.setdefault(name, {})["pitch"] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return {n: v for n, v in layers.items() if "direction" in v and "pitch" in v}


# Wire segments of the signal nets as (layer, x1, y1, x2, y2) in microns
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_segments(def_path):
    segments = []
    scale = None
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if scale is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                segments.extend(net_segments(" ".join(statement), scale))
                statement = []
    if scale is None:
        raise SystemExit(f"channel_usage: {def_path} has no UNITS line")
    if not in_nets:
        raise SystemExit(f"channel_usage: {def_path} has no NETS section")
    return segments


def net_segments(text, scale):
    found = []
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        previous = None
        for match in POINT.finditer(part):
            x_text, y_text = match.groups()
            x = previous[0] if x_text == "*" else float(x_text) / scale
            y = previous[1] if y_text == "*" else float(y_text) / scale
            previous = (x, y)
            points.append(previous)
        for start, end in zip(points, points[1:]):
            found.append((layer, start[0], start[1], end[0], end[1]))
    return found


# ------------------------------------------------------------------
# Cuts
# ------------------------------------------------------------------

def count_cut(segments, layers, cut):
    name, axis, low, high, at = cut
    counts = {}
    for layer, x1, y1, x2, y2 in segments:
        if layer not in layers:
            continue
        if axis == "y" and x1 == x2 and low <= x1 <= high and min(y1, y2) < at < max(y1, y2):
            counts[layer] = counts.get(layer, 0) + 1
        if axis == "x" and y1 == y2 and low <= y1 <= high and min(x1, x2) < at < max(x1, x2):
            counts[layer] = counts.get(layer, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Counts routed wires across cut lines of the floorplan.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--cut", nargs=5, action="append", required=True,
                        metavar=("NAME", "AXIS", "LOW", "HIGH", "AT"),
                        help="AXIS y: a horizontal line at y = AT from x = LOW to HIGH, crossed by "
                             "vertical wires; AXIS x: a vertical line at x = AT from y = LOW to HIGH")
    args = parser.parse_args()

    layers = read_layers(args.lef)
    wanted = args.layers.split()
    missing = [name for name in wanted if name not in layers]
    if missing:
        raise SystemExit(f"channel_usage: layers {' '.join(missing)} not in {args.lef}")
    segments = read_segments(args.def_path)
    if not segments:
        raise SystemExit(f"channel_usage: no routed wire in {args.def_path}")

    print(f"{'cut':16} {'length_um':>9} " + " ".join(f"{name:>11}" for name in wanted) + f" {'total':>11}")
    for name, axis, low, high, at in args.cut:
        if axis not in ("x", "y"):
            raise SystemExit(f"channel_usage: cut {name} has axis {axis}, not x or y")
        cut = (name, axis, float(low), float(high), float(at))
        crossing = "VERTICAL" if axis == "y" else "HORIZONTAL"
        counts = count_cut(segments, {n: layers[n] for n in wanted}, cut)
        length = cut[3] - cut[2]
        cells = []
        used_total = 0
        tracks_total = 0
        for layer in wanted:
            if layers[layer]["direction"] != crossing:
                cells.append(f"{'-':>11}")
                continue
            tracks = int(length / layers[layer]["pitch"])
            used = counts.get(layer, 0)
            used_total += used
            tracks_total += tracks
            cells.append(f"{used:>5}/{tracks:<5}")
        print(f"{name:16} {length:9.1f} " + " ".join(cells) + f" {used_total:>5}/{tracks_total:<5}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
