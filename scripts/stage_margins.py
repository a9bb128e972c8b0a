#!/usr/bin/env python3
# ==================================================================
# stage_margins.py : stage slack against sign-off, endpoint by endpoint
# ==================================================================

import argparse
import json
import math
import re
import sys
import tkinter
from pathlib import Path


class MarginError(Exception):
    pass


# Margin setting, the stage's own timing report and its worst slack line
STAGES = {
    "place":        ("placement",    "place_timing.rpt",        "wns_ps"),
    "cts":          ("clock_tree",   "cts_timing.rpt",          "setup_wns_ps_func_SS"),
    "route_global": ("global_route", "route_global_timing.rpt", "setup_wns_ps_func_SS"),
    "final":        (None,           "final_timing.rpt",        "setup_wns_ps_func_SS"),
}
PERCENTILE   = 0.99
ROUNDING_PS  = 10
TOLERANCE_PS = 0.5


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_lines(path, what):
    path = Path(path)
    if not path.is_file():
        raise MarginError(f"missing {what} {path}")
    return path.read_text().splitlines()


def margins(path):
    if not Path(path).is_file():
        raise MarginError(f"missing stage settings {path}")
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    return {setting: int(interpreter.getvar(f"stage_margin_ps({setting})"))
            for setting, _, _ in STAGES.values() if setting}


def stage_worst_ps(path, key):
    for line in read_lines(path, "stage timing report"):
        words = line.split()
        if len(words) == 2 and words[0] == key:
            return float(words[1])
    raise MarginError(f"{path}: no {key} line")


GROUP    = re.compile(r"^max_delay/setup group (\S.*)$")
ENDPOINT = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
HEADINGS = {"Required Actual", "Endpoint Delay Delay Slack"}


# An endpoint can stand in more than one path group, and it keeps the
# group of its worst slack.
def stage_slacks(path):
    slacks = {}
    group = None
    for number, line in enumerate(read_lines(path, "endpoint report"), 1):
        text = " ".join(line.split())
        if not text or text in HEADINGS or set(text) == {"-"}:
            continue
        heading = GROUP.match(line)
        if heading:
            group = heading.group(1)
            continue
        entry = ENDPOINT.match(line)
        if not entry or group is None:
            raise MarginError(f"{path}:{number}: cannot read '{line}'")
        endpoint, slack = entry.group(1), float(entry.group(4))
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, group)
    if not slacks:
        raise MarginError(f"{path}: no endpoint")
    return slacks


# Sign-off's timing table of functional mode at SS lists every setup
# check with its slack in ns, and ends with a line of its own. Its worst
# slack must be the one in the report of the same run.
def signoff_slacks(path, report):
    if not Path(report).is_file():
        raise MarginError(f"missing sign-off report {report}")
    figures = json.loads(Path(report).read_text()).get("figures", {})
    if "setup_slack_func_SS_ns" not in figures:
        raise MarginError(f"{report}: no figure setup_slack_func_SS_ns")
    reported = figures["setup_slack_func_SS_ns"] * 1000.0

    lines = read_lines(path, "sign-off timing table")
    if not lines or lines[-1] != "end":
        raise MarginError(f"{path}: the table has no end line, so it may be cut short")
    slacks = {}
    worst = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) < 3 or fields[1] != "max":
            continue
        try:
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields, 7 expected")
                slack = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
            elif fields[0] == "worst":
                worst = float(fields[2]) * 1000.0
        except ValueError as error:
            raise MarginError(f"{path}:{number}: cannot read '{line}': {error}")
    if not slacks or worst is None:
        raise MarginError(f"{path}: no setup slack lines or no worst setup slack")

    lowest = min(slacks.values())
    if abs(lowest - worst) > TOLERANCE_PS or abs(lowest - reported) > TOLERANCE_PS:
        raise MarginError(f"{path}: worst endpoint slack {lowest:.1f} ps, the table's worst {worst:.1f} ps "
                          f"and the report's {reported:.1f} ps disagree")
    return slacks, reported


# ------------------------------------------------------------------
# Losses
# ------------------------------------------------------------------

# The percentile is the value at the nearest rank, without
# interpolation.
def nearest_rank(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))]


def stage_losses(stage, endpoints, signoff, clock, below_ps):
    missing = sorted(set(signoff) - set(endpoints))
    if missing:
        raise MarginError(f"{stage}: {len(missing)} of sign-off's endpoints are not timed at the stage, "
                          f"first {missing[0]}")
    chosen = [name for name, (slack, group) in endpoints.items() if group == clock and slack < below_ps]
    if not chosen:
        raise MarginError(f"{stage}: no {clock} endpoint under {below_ps:g} ps")
    unknown = [name for name in chosen if name not in signoff]
    if unknown:
        raise MarginError(f"{stage}: {len(unknown)} endpoints have no slack at sign-off, first {unknown[0]}")
    losses = {name: endpoints[name][0] - signoff[name] for name in chosen}
    worst = max(losses, key=losses.get)
    return {
        "endpoints": len(chosen),
        "percentile": nearest_rank(losses.values(), PERCENTILE),
        "largest": losses[worst],
        "worst_endpoint": worst,
        "worst_stage_ps": endpoints[worst][0],
        "worst_signoff_ps": signoff[worst],
        "reloaded_ps": min(slack for slack, _ in endpoints.values()),
    }


def derive(arguments):
    in_force = margins(arguments.settings)
    signoff, signoff_worst = signoff_slacks(arguments.signoff_timing, arguments.signoff_report)
    rows = []
    for stage in arguments.stages:
        if stage not in STAGES:
            raise MarginError(f"unknown stage {stage}")
        setting, timing_report, key = STAGES[stage]
        endpoints = stage_slacks(Path(arguments.endpoints) / f"{stage}_endpoints.rpt")
        result = stage_losses(stage, endpoints, signoff, arguments.clock, arguments.slack_below_ps)
        result["stage"] = stage
        result["stage_ps"] = stage_worst_ps(Path(arguments.layout_dir) / timing_report, key)
        if setting:
            result["margin"] = str(in_force[setting])
            result["derived"] = str(max(0, math.ceil(result["largest"] / ROUNDING_PS) * ROUNDING_PS))
        else:
            result["margin"] = result["derived"] = "-"
        rows.append(result)
    return rows, signoff_worst


def write_report(arguments, rows, signoff_worst):
    lines = [
        f"# {Path(arguments.report).name} : stage slack against sign-off per endpoint, written by stage_margins.py",
        f"# sign-off {arguments.signoff_timing}, worst setup slack {signoff_worst:+.1f} ps at func_SS",
        f"# loss is the stage's slack less sign-off's, over the {arguments.clock} endpoints with less than "
        f"{arguments.slack_below_ps:g} ps at the stage",
        "",
        f"{'stage':<14}{'endpoints':>10}{'p99_loss_ps':>13}{'max_loss_ps':>13}{'margin_ps':>11}{'derived_ps':>12}"
        f"{'stage_wns_ps':>14}{'reloaded_wns_ps':>17}",
    ]
    for row in rows:
        lines.append(f"{row['stage']:<14}{row['endpoints']:>10}{row['percentile']:>+13.1f}{row['largest']:>+13.1f}"
                     f"{row['margin']:>11}{row['derived']:>12}{row['stage_ps']:>+14.1f}{row['reloaded_ps']:>+17.1f}")
    lines.append("")
    lines.append("Largest loss of each stage")
    for row in rows:
        lines.append(f"{row['stage']:<14}{row['worst_endpoint']} {row['worst_stage_ps']:+.1f} ps at the stage, "
                     f"{row['worst_signoff_ps']:+.1f} ps at sign-off")
    lines.append("")
    lines.append(f"result  derived  stage margins of {', '.join(row['stage'] for row in rows)}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Setup slack lost per endpoint between each stage and sign-off")
    parser.add_argument("--layout-dir", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--signoff-timing", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--slack-below-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        rows, signoff_worst = derive(arguments)
    except (MarginError, OSError, ValueError, KeyError, tkinter.TclError) as error:
        print(f"stage_margins: FAIL, cannot complete: {error}")
        Path(arguments.report).write_text(f"result  FAIL  stage margins cannot complete: {error}\n")
        return 1
    write_report(arguments, rows, signoff_worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
