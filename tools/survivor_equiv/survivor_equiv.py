#!/usr/bin/env python3
# ==================================================================
# survivor_equiv.py : eqcheck of one mutant against the released RTL
# ==================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path


def fail(message):
    print(f"survivor_equiv: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def make_list(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^{name}\s*=\s*((?:.*\\\n)*.*)$", text, re.M)
    if not match:
        fail(f"{path} sets no {name}")
    return match.group(1).replace("\\\n", " ").split()


def run_logged(command, log, cwd=None, timeout=None):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            fail(f"{command[0]} ran past {timeout} s, see {log}")


def yaml_map(table):
    return "{" + ", ".join(f"{key}: {value}" for key, value in table.items()) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--survivor", required=True)
    parser.add_argument("--golden-rtl", required=True)
    parser.add_argument("--candidate-rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-mk", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--synth-script", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget-wall-s", type=int, required=True)
    parser.add_argument("--synth-tool", default="gatesyn")
    parser.add_argument("--equiv-tool", default="eqcheck")
    args = parser.parse_args()

    table = tomllib.loads(Path(args.table).read_text())
    entries = [entry for entry in table["survivor"] if entry["name"] == args.survivor]
    if len(entries) != 1:
        fail(f"{args.table} has {len(entries)} entries named {args.survivor}")
    entry = entries[0]
    scope = table["scope"].get(entry["scope"])
    if scope is None:
        fail(f"{args.table} has no scope {entry['scope']}")
    boxed = entry.get("boxed", [])

    # eqcheck refuses a path through a symbolic link and inputs in its
    # working folder, so it runs in the resolved folder with the inputs
    # in a folder below it.
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    libraries = [os.path.realpath(file) for file in
                 make_list(args.tech_mk, "CELL_LIBS_SS") + make_list(args.tech_mk, "MACRO_LIBS")]

    def sources(folder):
        files = sorted(str(path.resolve()) for path in Path(folder).glob("*.sv"))
        if not files:
            fail(f"no RTL in {folder}")
        return files

    parameters = [f"{name}={value}" for name, value in scope.get("parameters", {}).items()]

    # Golden: the released RTL as a reference
    command = [args.synth_tool, "ref", "--top", entry["scope"], "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings")]
    for file in libraries:
        command += ["--lib", file]
    for parameter in parameters:
        command += ["-G", parameter]
    for module in boxed:
        command += ["--blackbox", module]
    if boxed:
        command += ["--boxes-by-parameters"]
    if run_logged(command + sources(args.golden_rtl), work / "ref.log") != 0:
        fail(f"the reference was not written, see {work / 'ref.log'}")

    # Candidate: the mutant, synthesized with the stages that guide the search
    words = [f"top={entry['scope']}", f"out={inputs / 'net.v'}", f"stages={inputs / 'stages'}",
             f"threads={args.threads}", "libs=" + " ".join(libraries),
             "parameters=" + " ".join(parameters), "boxed=" + " ".join(boxed)]
    command = [args.synth_tool, args.synth_script] + words + sources(args.candidate_rtl)
    if run_logged(command, work / "synth.log") != 0:
        fail(f"the mutant was not synthesized, see {work / 'synth.log'}")

    # Job
    job = Path(args.job).read_text()
    values = {
        "@TOP@": entry["scope"],
        "@LIBERTY_FILES@": ", ".join(f"'{file}'" for file in libraries),
        "@CLOCKS@": ", ".join(f"'{clock}'" for clock in scope["clocks"]),
        "@RESET@": yaml_map(scope["reset"]),
        "@CONSTANTS@": yaml_map(scope.get("constants", {})),
        "@THREADS@": str(args.threads),
        "@BUDGET_WALL_S@": str(args.budget_wall_s),
    }
    for key, value in values.items():
        job = job.replace(key, value)
    if "@" in job:
        fail(f"{args.job} holds a placeholder that was not filled")
    (work / "job.yaml").write_text(job)

    # Proof
    start = time.monotonic()
    exit_code = run_logged([args.equiv_tool, "--config", "job.yaml"], work / "eqcheck.out",
                           cwd=work, timeout=args.budget_wall_s + 300)
    wall_s = time.monotonic() - start

    # Verdict
    text = (work / "eqcheck.out").read_text()
    verdicts = re.findall(r"Verdict: (.*)", text)
    diagnosis = [line.split("diagnosis:", 1)[1].strip() for line in text.splitlines() if "diagnosis:" in line]
    report_path = work / "report.json"
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    comparison = report.get("comparison", {})
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", 0)
    summary = [
        f"survivor             {entry['name']}: {entry['change']}",
        f"scope                {entry['scope']}" + (f", boxed {' '.join(boxed)}" if boxed else ""),
        f"verdict              {report.get('verdict', 'none')} (exit {exit_code})",
        f"points               {compared} compared of {comparable}",
        f"why                  {report.get('why', '')}",
        f"wall_s               {wall_s:.1f}",
        f"tool_line            {verdicts[-1] if verdicts else 'none'}",
    ] + [f"diagnosis            {line}" for line in diagnosis[:6]]
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))

    # Only a proof passes: exit 0, the verdict EQUIVALENT and every
    # compare point compared.
    if exit_code != 0:
        fail(f"{args.equiv_tool} exit {exit_code} for {entry['name']}, see {work / 'eqcheck.out'}")
    if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
        fail(f"the report's verdict is {report.get('verdict')}, see {report_path}")
    if comparable == 0 or compared != comparable or comparison.get("differences_found", 1) != 0:
        fail(f"{compared} of {comparable} compare points compared, see {report_path}")
    print(f"survivor_equiv: {entry['name']} PROVED")


if __name__ == "__main__":
    main()
