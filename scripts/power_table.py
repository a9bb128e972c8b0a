#!/usr/bin/env python3
# ==================================================================
# power_table.py : workload power by group, macro and register
# ==================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "macro_power_mw", "period_core_clk_ns", "workload_ns"]
TOTAL_TOLERANCE_MW = 0.01
TOP_BANKS = 40

MACRO = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DLL|DHL)")
LATCH = re.compile(r"^(DLL|DHL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_TYPE = re.compile(r"\$_[A-Za-z0-9_]*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Clock tree buffers by name, as the tree builder and the macro clock
# step call them
TREE_LEAF = re.compile(r"^clkbuf_leaf_\d+_(.+)$")
TREE_UPPER = re.compile(r"^clkbuf_\d+(_\d+)*(_+f)?_(.+)$")
TREE_MACRO = re.compile(r"^clock_macro_buffer_")
TREE_OTHER = re.compile(r"^(clkbuf_|clock_mend|clkload|clkinv)")
BUFFERS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|max_cap|max_length|wire|fanout)\d+$")),
    ("scan enable buffers", re.compile(r"^scan_en_")),
]


class TableError(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise TableError(f"{path}: columns {header}, not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise TableError(f"{path} line {number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise TableError(f"{path} line {number}: the parts of {fields[0]} do not add up to its total")
            rows.append({"name": fields[0], "cell": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise TableError(f"{path} lists no instance")
    return rows


def read_report(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise TableError(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_macro_static(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    static = limits.get("power", {}).get("macro_mw")
    if not static:
        raise TableError(f"{path} has no [power.macro_mw] table")
    return static


# Tcl quoting is undone by dropping the backslashes, as the sign-off
# script does when it looks the pins up.
def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if line.startswith("foreach "):
                break
            if not line:
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise TableError(f"{path} line {number}: unreadable activity line")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise TableError(f"{path} line {number}: density or duty is not a number")
    if not activity:
        raise TableError(f"{path} sets no activity")
    return activity


def liberty_energy_unit(text, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', text)
    if not capacitance or not voltage:
        raise TableError(f"{path} gives no capacitive_load_unit or voltage_unit")
    farads = {"pf": 1e-12, "ff": 1e-15}.get(capacitance.group(2).lower())
    volts = {"v": 1.0, "mv": 1e-3}.get(voltage.group(2).lower())
    if farads is None or volts is None:
        raise TableError(f"{path}: unknown unit {capacitance.group(2)} or {voltage.group(2)}")
    return float(capacitance.group(1)) * farads * (float(voltage.group(1)) * volts) ** 2


def braced(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise TableError("unbalanced braces in a Liberty group")


# The clk pin's internal energy, rise and fall, in joules. A table that
# varies with slew, or more than one table, is refused, because the
# run's slew and state at the pin are not known here.
def read_macro_liberty(paths):
    energies = {}
    for path in paths:
        text = Path(path).read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        clock = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)", text)
        if not cell or not clock:
            raise TableError(f"{path} has no cell with a clk pin")
        block = braced(text, clock.start())
        unit = liberty_energy_unit(text, path)
        edges = {}
        for edge in ("rise_power", "fall_power"):
            tables = re.findall(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", block)
            if len(tables) != 1:
                raise TableError(f"{path}: the clk pin of {cell.group(1)} has {len(tables)} {edge} tables, not one")
            values = [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", tables[0])]
            if not values or max(values) - min(values) > 1e-9:
                raise TableError(f"{path}: the clk {edge} of {cell.group(1)} is not one value")
            edges[edge] = values[0] * unit
        energies[cell.group(1)] = (edges["rise_power"], edges["fall_power"])
    return energies


def pin(activity, name):
    if name not in activity:
        raise TableError(f"the activity gives no pin {name}")
    return activity[name]


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

def bank_name(instance):
    return BIT_INDEX.sub("", FLOP_TYPE.sub("", instance))


def register_unit(name):
    parts = name.split(".")
    if name.startswith("scan_lockup_"):
        return "scan lockup latches"
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_sorter" and len(parts) > 2 and parts[1].startswith("u_"):
        return "u_sorter." + parts[1]
    return parts[0]


def tree_clock(tail):
    if tail in ("core_clk", "ring_clk"):
        return tail
    return "gated clocks"


def group_of(row):
    name, cell = row["name"], row["cell"]
    if MACRO.match(cell):
        return "macro " + name
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "registers " + register_unit(name)
    if PHYSICAL.match(cell):
        return "fill and tap cells"
    if TREE_MACRO.match(name):
        return "clock tree, macro clock buffers"
    leaf = TREE_LEAF.match(name)
    if leaf:
        return "clock tree, leaf buffers, " + tree_clock(leaf.group(1))
    upper = TREE_UPPER.match(name)
    if upper:
        return "clock tree, root and upper levels, " + tree_clock(upper.group(3))
    if TREE_OTHER.match(name):
        return "clock tree, other"
    for group, pattern in BUFFERS:
        if pattern.match(name):
            return group
    return "other combinational logic"


def group_order(group):
    ranks = ["macro ", "clock tree, root", "clock tree, leaf", "clock tree, macro", "clock tree, other",
             "clock gates", "registers u_", "registers top", "registers scan", "hold", "port", "repair",
             "scan enable", "other combinational", "fill"]
    return next((rank for rank, start in enumerate(ranks) if group.startswith(start)), len(ranks)), group


# ------------------------------------------------------------------
# Clock pin part of the registers
# ------------------------------------------------------------------

# Internal energy per clock transition of each register cell, taken from
# its quiet instances, whose other pins never toggle in the workload, so
# that their internal power is that of the clock pin alone. A cell
# without a quiet instance takes its least energy per clock transition.
def clock_pin_energies(registers, activity):
    pins = defaultdict(list)
    wanted = {row["name"] for row in registers}
    for key, (density, _) in activity.items():
        instance, _, pin_name = key.rpartition(".")
        if instance in wanted and pin_name != "CLK":
            pins[instance].append(density)

    quiet = defaultdict(list)
    every = defaultdict(list)
    for row in registers:
        clock = pin(activity, row["name"] + ".CLK")[0]
        if clock <= 0:
            continue
        energy = row["internal"] / clock
        every[row["cell"]].append(energy)
        if not pins[row["name"]]:
            raise TableError(f"the activity gives no data pin of {row['name']}")
        if max(pins[row["name"]]) == 0:
            quiet[row["cell"]].append(energy)

    energies = {}
    for cell, values in every.items():
        if quiet[cell]:
            ordered = sorted(quiet[cell])
            energies[cell] = (ordered[len(ordered) // 2], "median of quiet instances", len(ordered), len(values))
        else:
            energies[cell] = (min(values), "least of all instances", 0, len(values))
    return energies


def clock_pin_power(row, activity, energies):
    clock = pin(activity, row["name"] + ".CLK")[0]
    return min(row["internal"], energies[row["cell"]][0] * clock) if clock > 0 else 0.0


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def mw(watts):
    return f"{watts * 1e3:.3f}"


def write_table(path, header, lines):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for line in lines:
            handle.write("\t".join(str(field) for field in line) + "\n")


def macro_clock(row, activity, liberty):
    if row["cell"] not in liberty:
        raise TableError(f"no macro Liberty gives cell {row['cell']} of {row['name']}")
    rise, fall = liberty[row["cell"]]
    clock = pin(activity, row["name"] + ".clk")[0]
    return rise + fall, (rise + fall) / 2 * clock


def group_table(rows, figures, static, activity, liberty, energies):
    groups = defaultdict(lambda: defaultdict(float))
    for row in rows:
        group = groups[group_of(row)]
        group["cells"] += 1
        group["dynamic"] += row["internal"] + row["switching"]
        group["leakage"] += row["leakage"]
        if MACRO.match(row["cell"]):
            if row["cell"] not in static:
                raise TableError(f"the limits give no assumed static power for {row['cell']}")
            group["static"] += static[row["cell"]] * 1e-3
            group["clock_pin"] += macro_clock(row, activity, liberty)[1]
            group["has_clock_pin"] = 1
        elif SEQUENTIAL.match(row["cell"]):
            group["clock_pin"] += clock_pin_power(row, activity, energies)
            group["has_clock_pin"] = 1

    fill = groups.get("fill and tap cells")
    if fill and fill["dynamic"] + fill["leakage"] != 0:
        raise TableError("fill and tap cells draw power in the instance table")

    lines = []
    total = defaultdict(float)
    for name in sorted(groups, key=group_order):
        group = groups[name]
        power = group["dynamic"] + group["leakage"] + group["static"]
        line = [name, int(group["cells"]), mw(group["dynamic"]), mw(group["leakage"]), mw(group["static"]),
                mw(power)]
        if group["has_clock_pin"]:
            line += [mw(group["clock_pin"]), mw(group["dynamic"] - group["clock_pin"])]
        else:
            line += ["", ""]
        lines.append(line)
        for key in ("cells", "dynamic", "leakage", "static", "clock_pin"):
            total[key] += group[key]
        total["power"] += power

    if abs(total["power"] * 1e3 - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        raise TableError(f"the groups add up to {total['power'] * 1e3:.3f} mW, "
                         f"the report gives power_mw {figures['power_mw']:.3f}")
    macros = sum(group["dynamic"] + group["leakage"] + group["static"]
                 for name, group in groups.items() if name.startswith("macro "))
    if abs(macros * 1e3 - figures["macro_power_mw"]) > TOTAL_TOLERANCE_MW:
        raise TableError(f"the macros add up to {macros * 1e3:.3f} mW, "
                         f"the report gives macro_power_mw {figures['macro_power_mw']:.3f}")

    lines.append(["total", int(total["cells"]), mw(total["dynamic"]), mw(total["leakage"]), mw(total["static"]),
                  mw(total["power"]), "", ""])
    header = ["group", "cells", "dynamic_mw", "leakage_mw", "assumed_static_mw", "total_mw",
              "clock_pin_mw", "other_dynamic_mw"]
    return header, lines, total["power"]


def macro_table(rows, activity, liberty):
    lines = []
    total = defaultdict(float)
    for row in sorted((row for row in rows if MACRO.match(row["cell"])), key=lambda row: row["name"]):
        energy, now = macro_clock(row, activity, liberty)
        duty = pin(activity, row["name"] + ".ce_in")[1]
        gated = duty * now
        lines.append([row["name"], row["cell"], f"{duty:.4f}", f"{energy * 1e12:.3f}", mw(now), mw(gated),
                      mw(now - gated)])
        total["now"] += now
        total["gated"] += gated
    if not lines:
        raise TableError("the instance table holds no macro")
    lines.append(["total", "", "", "", mw(total["now"]), mw(total["gated"]), mw(total["now"] - total["gated"])])
    header = ["macro", "cell", "ce_duty", "clock_energy_pj_per_cycle", "clock_now_mw",
              "clock_in_ce_cycles_mw", "saving_mw"]
    return header, lines


def bank_table(rows, activity, energies, frequency, shares):
    banks = defaultdict(lambda: {"flops": 0, "power": 0.0, "clock_pin": 0.0, "clock": 0.0,
                                 "bit_max": 0.0, "bit_sum": 0.0})
    for row in rows:
        if not SEQUENTIAL.match(row["cell"]) or LATCH.match(row["cell"]):
            continue
        bank = banks[bank_name(row["name"])]
        output = row["name"] + ".QN" if row["name"] + ".QN" in activity else row["name"] + ".Q"
        changes = pin(activity, output)[0] / frequency
        bank["flops"] += 1
        bank["power"] += row["total"]
        bank["clock_pin"] += clock_pin_power(row, activity, energies)
        bank["clock"] += pin(activity, row["name"] + ".CLK")[0] / (2 * frequency)
        bank["bit_max"] = max(bank["bit_max"], changes)
        bank["bit_sum"] += changes

    if shares is not None:
        missing = sorted(set(banks) - set(shares))
        if missing:
            raise TableError(f"the register shares lack {len(missing)} registers, first {missing[0]}")

    order = sorted(banks, key=lambda name: (-banks[name]["power"], name))
    lines = []
    for name in order[:TOP_BANKS]:
        bank = banks[name]
        lines.append([name, bank["flops"], mw(bank["power"]), mw(bank["clock_pin"]),
                      f"{bank['clock'] / bank['flops']:.4f}",
                      f"{shares[name]:.4f}" if shares is not None else "",
                      f"{bank['bit_max']:.4f}", f"{min(1.0, bank['bit_sum']):.4f}"])
    for label, names in ((f"rest ({len(order[TOP_BANKS:])} registers)", order[TOP_BANKS:]),
                         (f"all ({len(order)} registers)", order)):
        lines.append([label, sum(banks[name]["flops"] for name in names),
                      mw(sum(banks[name]["power"] for name in names)),
                      mw(sum(banks[name]["clock_pin"] for name in names)), "", "", "", ""])
    header = ["register", "flops", "power_mw", "clock_pin_mw_estimate", "clock_share_now",
              "change_share_rtl", "change_share_lower_bound_largest_bit", "change_share_upper_bound_sum_of_bits"]
    return header, lines


def energy_table(energies):
    lines = [[cell, instances, quiet, f"{energy * 1e15:.4f}", source]
             for cell, (energy, source, quiet, instances) in sorted(energies.items())]
    return ["cell", "instances", "quiet_instances", "clock_pin_fj_per_transition", "taken_as"], lines


# The RTL run must cover as many cycles as the workload of the power
# check, or its shares belong to another run.
def read_shares(path, figures):
    shares = {}
    cycles = round(figures["workload_ns"] / figures["period_core_clk_ns"])
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not {"bank", "cycles", "share"} <= set(header):
            raise TableError(f"{path}: no bank, cycles or share column")
        for number, line in enumerate(handle, start=2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                raise TableError(f"{path} line {number}: {len(values)} fields, not {len(header)}")
            fields = dict(zip(header, values))
            try:
                shares[fields["bank"]] = float(fields["share"])
                run = int(fields["cycles"])
            except ValueError:
                raise TableError(f"{path} line {number}: the cycles or the share is not a number")
            if abs(run - cycles) > 1:
                raise TableError(f"{path} line {number}: {run} cycles, the workload of the report has {cycles}")
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off power check")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="the macros' Liberty files")
    parser.add_argument("--shares", help="register change shares of an RTL run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        figures = read_report(args.report)
        static = read_macro_static(args.limits)
        activity = read_activity(args.activity)
        liberty = read_macro_liberty(args.macro_lib)
        shares = read_shares(args.shares, figures) if args.shares else None
        frequency = 1e9 / figures["period_core_clk_ns"]

        registers = [row for row in rows if SEQUENTIAL.match(row["cell"])]
        energies = clock_pin_energies(registers, activity)
        groups = group_table(rows, figures, static, activity, liberty, energies)
        macros = macro_table(rows, activity, liberty)
        banks = bank_table(rows, activity, energies, frequency, shares)
        energy = energy_table(energies)
    except (TableError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_table: {error}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_table(out / "power_by_group.tsv", *groups[:2])
    write_table(out / "macro_clocks.tsv", *macros)
    write_table(out / "register_banks.tsv", *banks)
    write_table(out / "register_clock_energy.tsv", *energy)
    print(f"power_table: {groups[2] * 1e3:.3f} mW in {len(rows)} instances, "
          f"report power_mw {figures['power_mw']:.3f}; tables in {out}")


if __name__ == "__main__":
    main()
