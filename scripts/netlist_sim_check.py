#!/usr/bin/env python3
# ==================================================================
# netlist_sim_check.py : run a gate-level bench and write its verdict
# ==================================================================

import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="check name in the verdict")
    parser.add_argument("--input", action="append", default=[], help="file that the run reads")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--report", required=True, help="report that the bench writes")
    parser.add_argument("--verdict", required=True, help="one-line verdict")
    parser.add_argument("--pass-line", required=True, help="start of the bench's passing line")
    parser.add_argument("--fail-line", required=True, help="start of the bench's failing line")
    parser.add_argument("--limit-s", type=float, required=True, help="time limit of the run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulation command after --")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    log     = Path(args.log)
    report  = Path(args.report)
    verdict = Path(args.verdict)
    for path in (log, report, verdict):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.unlink(missing_ok=True)

    ok, summary, seconds = run(args, command, log, report)
    inputs = ", ".join(args.input)
    if ok:
        line = f"PASS {args.name}: {summary}, {seconds:.1f} s, on {inputs}"
    else:
        line = f"FAIL {args.name}: {summary}, {seconds:.1f} s, on {inputs}"
        if log.is_file():
            line += f" (log {log})"
    verdict.write_text(line + "\n")
    print(line)
    sys.exit(0 if ok else 1)


# A missing input, a time-out, a non-zero exit or a missing pass line or
# report is a failure.
def run(args, command, log, report):
    for path in args.input:
        if not Path(path).is_file():
            return False, f"missing input {path}", 0.0
    if not command:
        return False, "no simulation command given", 0.0

    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.limit_s).returncode
        except subprocess.TimeoutExpired:
            return False, f"no result within {args.limit_s:.0f} s", time.monotonic() - start
        except OSError as error:
            return False, f"the simulator did not start ({error})", time.monotonic() - start
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    passing = [line for line in lines if line.startswith(args.pass_line)]
    failing = [line[line.index(args.fail_line):] for line in lines if args.fail_line in line]
    if status != 0 or failing:
        reason = failing[-1].strip() if failing else f"the simulator exited with {status}"
        return False, reason, seconds
    if not passing:
        return False, "the bench printed no passing line", seconds
    if not report.is_file() or report.stat().st_size == 0:
        return False, f"the bench wrote no report {report}", seconds
    return True, passing[-1][len(args.pass_line):].strip(" :"), seconds


if __name__ == "__main__":
    main()
