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


# ------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------

def check(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    log     = Path(args.log)
    report  = Path(args.report)
    for path in (log, report):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.unlink(missing_ok=True)

    faults, rows, mismatches, seconds = run(args, command, log)
    lines = table(rows)
    lines += [f"  {line}" for line in mismatches[:20]]
    if len(mismatches) > 20:
        lines.append(f"  and {len(mismatches) - 20} more mismatch lines in {log}")

    flagged = sorted(name for name, row in rows.items() if any(row[key] for key in MISMATCH_COUNTS))
    if faults or flagged:
        reasons = faults + (["mismatched gated clock at " + ", ".join(flagged)] if flagged else [])
        verdict = f"FAIL {args.name}: " + "; ".join(reasons)
    else:
        verdict = (f"PASS {args.name}: {len(rows)} macros, every gated edge in a cycle with ce high"
                   " and every cycle with ce high gated")
    lines.append(f"{verdict}, {seconds:.1f} s (log {log})")

    # A mutant is caught when the run itself is sound and the check
    # flags exactly the mutated wrappers.
    status = 0 if verdict.startswith("PASS") else 1
    if args.mutant:
        expected = sorted(args.expect_flagged)
        if not faults and flagged and flagged == expected:
            lines.append(f"PASS {args.mutant}: {args.name} fails on the mutant, at {', '.join(expected)} only")
            status = 0
        elif faults:
            lines.append(f"FAIL {args.mutant}: the mutant's run is not sound, so it shows nothing")
            status = 1
        else:
            lines.append(f"FAIL {args.mutant}: {args.name} flags {', '.join(flagged) or 'no macro'},"
                         f" not {', '.join(expected) or 'any'}")
            status = 1

    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


# A simulator error, a time-out, a bench failure, a missing or repeated
# wrapper, an unparsed monitor line or a zero cycle count is a fault.
def run(args, command, log):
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
        if name not in args.instance:
            faults.append(f"monitor in an unexpected wrapper {scope}")
            continue
        if name in rows:
            faults.append(f"two monitor lines for {name}")
            continue
        rows[name] = {key: (value if key in ("path", "memory") else int(value))
                      for key, value in match.groupdict().items()}

    missing = [name for name in args.instance if name not in rows]
    if missing:
        faults.append("no monitor line for " + ", ".join(missing))
    zero = [name for name, row in rows.items() if row["cycles"] == 0]
    if zero:
        faults.append("no functional cycle counted at " + ", ".join(zero))
    ordered = {name: rows[name] for name in args.instance if name in rows}
    return faults, ordered, mismatches, seconds


def table(rows):
    header = (f"{'Instance':<15} {'Memory':<8} {'Cycles':>8} {'ce high':>8} {'Gated':>8} {'Duty %':>7}"
              f" {'Edge, ce low':>12} {'ce, no edge':>11} {'Extra':>6} {'Unknown':>7} {'Scan':>6}")
    lines = [header, "-" * len(header)]
    for name, row in rows.items():
        duty = 100.0 * row["gated_edges"] / row["cycles"] if row["cycles"] else 0.0
        lines.append(f"{name:<15} {row['memory']:<8} {row['cycles']:>8} {row['ce_high']:>8}"
                     f" {row['gated_edges']:>8} {duty:>7.2f} {row['edges_ce_low']:>12}"
                     f" {row['ce_high_no_edge']:>11} {row['extra_edges']:>6} {row['unknown_cycles']:>7}"
                     f" {row['scan_cycles']:>6}")
    if rows:
        start = sorted({row["start_cycles"] for row in rows.values()})
        lines.append(f"Cycles before ce was first known (power-up reset, not checked): "
                     + ", ".join(str(count) for count in start))
    return lines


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
    verdict.add_argument("--instance", action="append", required=True, help="wrapper instance below the scope")
    verdict.add_argument("--mutant", help="name of the mutant's verdict; it passes where the check fails")
    verdict.add_argument("--expect-flagged", action="append", default=[],
                         help="wrapper that the mutant must fail at")
    verdict.add_argument("--limit-s", type=float, required=True, help="time limit of the run")
    verdict.add_argument("command", nargs=argparse.REMAINDER, help="simulation command after --")
    verdict.set_defaults(handler=check)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
