#!/usr/bin/env python3
# ==================================================================
# clock_duty.py : gated macro clock duty from a bench run
# ==================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

TOTALS = re.compile(
    r"CLOCK DUTY (?P<path>\S+) memory (?P<memory>\S+)"
    r" cycles (?P<cycles>\d+) ce_high (?P<ce_high>\d+) gated_edges (?P<gated_edges>\d+)"
    r" edges_ce_low (?P<edges_ce_low>\d+) ce_high_no_edge (?P<ce_high_no_edge>\d+)"
    r" extra_edges (?P<extra_edges>\d+) scan_cycles (?P<scan_cycles>\d+)"
    r" start_cycles (?P<start_cycles>\d+) unknown_cycles (?P<unknown_cycles>\d+)$")
MISMATCH = re.compile(r"CLOCK DUTY MISMATCH (?P<path>\S+) memory \S+ at [0-9.]+ ns: .+$")
PREFIX   = "CLOCK DUTY"
MISMATCH_COUNTS = ("edges_ce_low", "ce_high_no_edge", "extra_edges", "unknown_cycles")
RUN_MARK = "{}"


# ------------------------------------------------------------------
# Inputs of the run
# ------------------------------------------------------------------

# The design's file list for the bench, with every path under the
# design's source folder moved to the source folder under test.
def write_files(args):
    design = json.loads(Path(args.design).read_text())
    source_from = args.source_from.rstrip("/") + "/"
    source_to   = args.source_to.rstrip("/") + "/"

    def moved(path):
        return source_to + path[len(source_from):] if path.startswith(source_from) else path

    files  = [moved(path) for path in design["files"]]
    files += ["rtl/models/" + macro + ".sv" for macro in design["macros"]]
    files += [moved(path) for path in design["bench"]["files"]]
    files += args.extra
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        sys.exit(f"clock-duty: missing source {missing[0]}")
    Path(args.out).write_text("\n".join(files) + "\n")


# The plusargs of the bench's first run that begins with those asked for
def print_run(args):
    design = json.loads(Path(args.design).read_text())
    words  = args.test.split()
    runs   = [run for run in design["bench"]["plusargs"] if words and run.split()[:len(words)] == words]
    if not runs:
        sys.exit(f"clock-duty: the bench has no {args.test} run")
    print(runs[0])


# Pairs of instance and duty bound in percent, in the table's order
def read_bounds(text):
    words = text.split()
    if not words or len(words) % 2:
        sys.exit("clock-duty: the duty bounds are not pairs of instance and percent")
    bounds = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            percent = float(value)
        except ValueError:
            sys.exit(f"clock-duty: the duty bound {value} of {name} is not a number")
        if name in bounds:
            sys.exit(f"clock-duty: two duty bounds for {name}")
        bounds[name] = percent
    return bounds


def duty(row):
    return 100.0 * row["gated_edges"] / row["cycles"] if row["cycles"] else 0.0


# ------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------

def check(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    bounds  = read_bounds(args.bounds)
    log     = Path(args.log)
    report  = Path(args.report)
    for path in (log, report):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.unlink(missing_ok=True)

    faults, rows, mismatches, seconds = run(args, bounds, command, log)
    mismatched = [name for name, row in rows.items() if any(row[key] for key in MISMATCH_COUNTS)]
    over       = [name for name, row in rows.items() if duty(row) > bounds[name]]
    flagged    = sorted(set(mismatched) | set(over))

    lines = table(rows, bounds, mismatched, over)
    lines += [f"  {line}" for line in mismatches[:20]]
    if len(mismatches) > 20:
        lines.append(f"  and {len(mismatches) - 20} more mismatch lines in {log}")

    reasons = list(faults)
    if mismatched:
        reasons.append("mismatched gated clock at " + ", ".join(mismatched))
    if over:
        reasons.append("clock duty over its bound at "
                       + ", ".join(f"{name} ({duty(rows[name]):.2f}% > {bounds[name]:.2f}%)" for name in over))
    if reasons:
        verdict = f"FAIL {args.name}: " + "; ".join(reasons)
    else:
        verdict = (f"PASS {args.name}: {len(rows)} macros, every gated edge in a cycle with ce high,"
                   " every cycle with ce high gated and every clock duty within its bound")
    lines.append(f"{verdict}, {seconds:.1f} s (log {log})")

    # A mutant is caught when the run itself is sound, the bench passes
    # on it and the check flags exactly the expected instances.
    status = 0 if verdict.startswith("PASS") else 1
    if args.mutant:
        expected = sorted({name for item in args.expect_flagged for name in item.split(",") if name})
        unknown  = [name for name in expected if name not in bounds]
        bench    = bench_fault(args.bench_report)
        status   = 1
        if unknown:
            lines.append(f"FAIL {args.mutant}: expected at {', '.join(unknown)}, which has no duty bound")
        elif bench:
            lines.append(f"FAIL {args.mutant}: {bench}, so the mutant changes more than the macro clocks")
        elif faults:
            lines.append(f"FAIL {args.mutant}: the mutant's run is not sound, so it shows nothing")
        elif flagged and flagged == expected:
            bench_text = "every bench run passes, and " if args.bench_report else ""
            lines.append(f"PASS {args.mutant}: {bench_text}{args.name} fails on the mutant,"
                         f" at {', '.join(expected)} only")
            status = 0
        else:
            lines.append(f"FAIL {args.mutant}: {args.name} flags {', '.join(flagged) or 'no macro'},"
                         f" not {', '.join(expected) or 'any'}")

    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


# Why the bench report, where one is given, shows no pass
def bench_fault(path):
    if not path:
        return ""
    try:
        text = Path(path).read_text().splitlines()
    except OSError:
        return f"the bench report {path} is missing"
    verdict = text[-1] if text else ""
    if not verdict.startswith("PASS "):
        return f"the bench fails on the mutant ({verdict or 'empty report'})"
    return ""


# A simulator error, a time-out, a bench failure, a missing or repeated
# wrapper, a wrapper without a bound, an unparsed monitor line or a zero
# cycle count is a fault.
def run(args, bounds, command, log):
    faults = []
    if not command:
        return ["no simulation command given"], {}, [], 0.0

    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.limit_s).returncode
        except subprocess.TimeoutExpired:
            return [f"no result within {args.limit_s:.0f} s"], {}, [], time.monotonic() - start
        except OSError as error:
            return [f"the simulator did not start ({error})"], {}, [], time.monotonic() - start
    seconds = time.monotonic() - start
    if status != 0:
        faults.append(f"the simulator exited with {status}")

    text = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in text:
        faults.append("the bench printed no BENCH PASS")

    rows = {}
    mismatches = []
    for number, line in enumerate(text, 1):
        if not line.startswith(PREFIX):
            continue
        if MISMATCH.match(line):
            mismatches.append(line)
            continue
        match = TOTALS.match(line)
        if not match:
            faults.append(f"unparsed monitor line {number}")
            continue
        scope, _, _ = match["path"].rpartition(".")
        name = scope[len(args.scope) + 1:] if scope.startswith(args.scope + ".") else scope
        if name not in bounds:
            faults.append(f"monitor in wrapper {scope}, which has no duty bound")
            continue
        if name in rows:
            faults.append(f"two monitor lines for {name}")
            continue
        rows[name] = {key: (value if key in ("path", "memory") else int(value))
                      for key, value in match.groupdict().items()}

    missing = [name for name in bounds if name not in rows]
    if missing:
        faults.append("a duty bound but no monitor line for " + ", ".join(missing))
    zero = [name for name, row in rows.items() if row["cycles"] == 0]
    if zero:
        faults.append("no functional cycle counted at " + ", ".join(zero))
    ordered = {name: rows[name] for name in bounds if name in rows}
    return faults, ordered, mismatches, seconds


def table(rows, bounds, mismatched, over):
    header = (f"{'Instance':<15} {'Memory':<8} {'Cycles':>8} {'ce high':>8} {'Gated':>8} {'Duty %':>7}"
              f" {'Bound %':>7} {'Edge, ce low':>12} {'ce, no edge':>11} {'Extra':>6} {'Unknown':>7}"
              f" {'Scan':>6}  Flagged")
    lines = [header, "-" * len(header)]
    for name, row in rows.items():
        flags = (["mismatch"] if name in mismatched else []) + (["over bound"] if name in over else [])
        lines.append(f"{name:<15} {row['memory']:<8} {row['cycles']:>8} {row['ce_high']:>8}"
                     f" {row['gated_edges']:>8} {duty(row):>7.2f} {bounds[name]:>7.2f}"
                     f" {row['edges_ce_low']:>12} {row['ce_high_no_edge']:>11} {row['extra_edges']:>6}"
                     f" {row['unknown_cycles']:>7} {row['scan_cycles']:>6}  {', '.join(flags)}".rstrip())
    if rows:
        start = sorted({row["start_cycles"] for row in rows.values()})
        lines.append(f"Cycles before ce was first known (power-up reset, not checked): "
                     + ", ".join(str(count) for count in start))
    return lines


# ------------------------------------------------------------------
# Every run of the bench
# ------------------------------------------------------------------

def bench(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    design  = json.loads(Path(args.design).read_text())
    runs    = design["bench"]["plusargs"]
    log_dir = Path(args.log_dir)
    report  = Path(args.report)
    log_dir.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)

    problems = []
    if not runs:
        problems.append("the bench has no runs")
    if RUN_MARK not in command:
        problems.append(f"the simulation command has no {RUN_MARK} for the plusargs")

    lines  = []
    failed = []
    start  = time.monotonic()
    for plusargs in runs if not problems else []:
        name  = re.sub(r" \+cases=\S+", "", plusargs).replace("+", "").replace(" ", ",").replace("/", "_")
        log   = log_dir / f"{name}.log"
        fault = bench_run(command, plusargs, log, args.limit_s)
        if fault:
            failed.append(plusargs)
            lines.append(f"FAIL  {plusargs}: {fault} (log {log})")
        else:
            lines.append(f"pass  {plusargs}")
    seconds = time.monotonic() - start

    if problems:
        lines.append(f"FAIL bench on {args.name}: " + "; ".join(problems))
    elif failed:
        lines.append(f"FAIL bench on {args.name}: {len(failed)} of {len(runs)} runs fail, {seconds:.1f} s")
    else:
        lines.append(f"PASS bench on {args.name}: {len(runs)} runs, each with BENCH PASS, {seconds:.1f} s")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems or failed else 0)


def bench_run(command, plusargs, log, limit_s):
    words = []
    for word in command:
        words += plusargs.split() if word == RUN_MARK else [word]
    with open(log, "w") as output:
        try:
            status = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, timeout=limit_s).returncode
        except subprocess.TimeoutExpired:
            return f"no result within {limit_s:.0f} s"
        except OSError as error:
            return f"the simulator did not start ({error})"
    text = log.read_text(errors="replace").splitlines()
    if status != 0:
        return f"the simulator exited with {status}"
    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        return "no BENCH PASS"
    return ""


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="step", required=True)

    files = commands.add_parser("files", help="write the bench's file list")
    files.add_argument("--design", required=True, help="design description")
    files.add_argument("--source-from", required=True, help="source folder that it names")
    files.add_argument("--source-to", required=True, help="source folder under test")
    files.add_argument("--extra", action="append", default=[], help="file added at the end")
    files.add_argument("--out", required=True, help="file list")
    files.set_defaults(handler=write_files)

    plusargs = commands.add_parser("run", help="print the plusargs of one bench run")
    plusargs.add_argument("--design", required=True, help="design description")
    plusargs.add_argument("--test", required=True, help="leading plusargs of the run")
    plusargs.set_defaults(handler=print_run)

    verdict = commands.add_parser("check", help="run the bench and check the monitor's counts")
    verdict.add_argument("--name", required=True, help="check name in the verdict")
    verdict.add_argument("--log", required=True, help="simulation log")
    verdict.add_argument("--report", required=True, help="table and verdict")
    verdict.add_argument("--scope", required=True, help="hierarchical name of the design in the bench")
    verdict.add_argument("--bounds", required=True,
                         help="wrapper instances below the scope, each followed by its duty bound in percent")
    verdict.add_argument("--mutant", help="name of the mutant's verdict; it passes where the check fails")
    verdict.add_argument("--expect-flagged", action="append", default=[],
                         help="wrappers, separated by commas, that the mutant must fail at")
    verdict.add_argument("--bench-report", help="report of every bench run on the mutant")
    verdict.add_argument("--limit-s", type=float, required=True, help="time limit of the run")
    verdict.add_argument("command", nargs=argparse.REMAINDER, help="simulation command after --")
    verdict.set_defaults(handler=check)

    runs = commands.add_parser("bench", help="run every run of the bench")
    runs.add_argument("--design", required=True, help="design description")
    runs.add_argument("--name", required=True, help="name of the sources in the verdict")
    runs.add_argument("--log-dir", required=True, help="folder of the run logs")
    runs.add_argument("--report", required=True, help="list of runs and verdict")
    runs.add_argument("--limit-s", type=float, required=True, help="time limit of each run")
    runs.add_argument("command", nargs=argparse.REMAINDER,
                      help=f"simulation command after --, with {RUN_MARK} for the plusargs")
    runs.set_defaults(handler=bench)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
