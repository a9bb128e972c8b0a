#!/usr/bin/env python3
# ==================================================================
# lef_compare.py : abstract of a metal-only change against its base
# ==================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_abstract(path):
    """Size, pins with their shapes, and obstruction shapes by layer."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise SystemExit(f"lef_compare: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        raise SystemExit(f"lef_compare: {path} gives no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pins[pin] = tuple(line.strip() for line in pin_body.splitlines() if line.strip())
    obstructions = defaultdict(set)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs is not None:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif layer is None:
                raise SystemExit(f"lef_compare: {path} has an obstruction before any LAYER: {line.strip()}")
            else:
                obstructions[layer].add(" ".join(words))
    if not pins:
        raise SystemExit(f"lef_compare: {path} has no pins")
    return name, (size.group(1), size.group(2)), pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="abstract of the base layout")
    parser.add_argument("--changed", required=True, help="abstract of the changed layout")
    parser.add_argument("--held-layers", default="", help="layers whose obstructions must not change, by commas")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_name, base_size, base_pins, base_obs = read_abstract(args.base)
    name, size, pins, obs = read_abstract(args.changed)
    held = [layer for layer in args.held_layers.split(",") if layer]

    faults = []
    if name != base_name:
        faults.append(f"macro {name} in place of {base_name}")
    if size != base_size:
        faults.append(f"size {size[0]} by {size[1]} in place of {base_size[0]} by {base_size[1]}")
    for pin in sorted(set(base_pins) | set(pins)):
        if pin not in pins:
            faults.append(f"pin {pin} is missing")
        elif pin not in base_pins:
            faults.append(f"pin {pin} is new")
        elif pins[pin] != base_pins[pin]:
            faults.append(f"pin {pin} differs")

    lines = [f"# {Path(args.report).name} : abstract against its base, written by lef_compare.py",
             f"base     {args.base}",
             f"changed  {args.changed}",
             f"size     {size[0]} by {size[1]} um, base {base_size[0]} by {base_size[1]} um",
             f"pins     {len(pins)}, base {len(base_pins)}, "
             f"{sum(1 for pin in pins if base_pins.get(pin) == pins[pin])} alike",
             "",
             f"{'layer':8s} {'base':>8s} {'changed':>8s} {'removed':>8s} {'added':>8s}"]
    for layer in sorted(set(base_obs) | set(obs), key=lambda item: (len(item), item)):
        before, after = base_obs.get(layer, set()), obs.get(layer, set())
        lines.append(f"{layer:8s} {len(before):8d} {len(after):8d} {len(before - after):8d} {len(after - before):8d}")
        if layer in held and before != after:
            faults.append(f"obstructions on held layer {layer} differ")
    lines.append("")
    for fault in faults:
        lines.append(f"miss     {fault}")
    lines.append(f"result   {'FAIL' if faults else 'PASS'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
