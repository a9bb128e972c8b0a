#!/usr/bin/env python3
# ==================================================================
# equiv.py : eqcheck run of a netlist against the RTL
# ==================================================================

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"equiv: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def make_list(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^{name}\s*=\s*((?:.*\\\n)*.*)$", text, re.M)
    if not match:
        fail(f"{path} sets no {name}")
    return match.group(1).replace("\\\n", " ").split()


def without_ports(text, ports):
    header_end = text.index(");")
    match = re.match(r"(.*?\bmodule\s+\S+\s*\()(.*)$", text[:header_end], re.S)
    if not match:
        fail("the netlist begins with no module header")
    names = [name.strip() for name in match.group(2).split(",")]
    body = text[header_end:]
    for port in ports:
        if port not in names:
            fail(f"the netlist's port list has no {port}")
        names.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            fail(f"the netlist declares no output {port}")
    return match.group(1) + ",\n    ".join(names) + body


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-mk", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget-wall-s", type=int, required=True)
    parser.add_argument("--synth-tool", default="gatesyn")
    parser.add_argument("--equiv-tool", default="eqcheck")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its
    # working folder, so it runs in the resolved folder with the inputs
    # in a folder below it.
    work = Path(args.work).resolve()
    inputs = work / "in"
    if not (inputs / "stages" / "hints.lec").is_file():
        fail(f"no synthesis stages in {inputs / 'stages'}")

    # Reference
    libraries = [os.path.realpath(file) for file in
                 make_list(args.tech_mk, "CELL_LIBS_SS") + make_list(args.tech_mk, "MACRO_LIBS")]
    command = [args.synth_tool, "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings")]
    for file in libraries:
        command += ["--lib", file]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(file) for file in args.rtl]
    if run_logged(command, work / "ref.log") != 0:
        fail(f"the reference was not written, see {work / 'ref.log'}")
    findings = (inputs / "ref.findings").read_text().splitlines()
    for line in findings:
        if line.split(" ", 1)[0] in ("x", "undriven", "z", "latch", "full_case", "parallel_case", "stop"):
            print(f"equiv: reference finding: {line}")

    # Netlist copy without the scan outputs
    netlist = Path(args.netlist).resolve()
    netlist_text = netlist.read_text()
    (inputs / "net.v").write_text(without_ports(netlist_text, args.remove_port))

    # Job
    job = Path(args.job).read_text()
    values = {
        "@TOP@": args.top,
        "@LIBERTY_FILES@": ", ".join(f"'{file}'" for file in libraries),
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
    verdict_line = ""
    log_path = work / "equiv.log"
    if log_path.is_file():
        for line in log_path.read_text().splitlines():
            if "Verdict:" in line:
                verdict_line = line.split("Verdict:", 1)[1].strip()
    report_path = work / "report.json"
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    comparison = report.get("comparison", {})
    counted = report.get("counted", {})
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", 0)

    summary = [
        f"verdict              {report.get('verdict', 'none')} (exit {exit_code})",
        f"points_proved        {compared if exit_code == 0 else 0} of {comparable}"
        f" ({counted.get('outputs_compared', 0)} outputs, {counted.get('box_pins_compared', 0)} macro pins)",
        f"registers            {' golden, '.join(str(n) for n in counted.get('stores', []))} netlist",
        f"instances_dropped    {' golden, '.join(str(n) for n in counted.get('instances_dropped', []))} netlist",
        f"wall_s               {wall_s:.1f}",
        f"netlist              {netlist} sha256 {hashlib.sha256(netlist_text.encode()).hexdigest()[:16]}",
        f"tool_line            {verdict_line}",
    ]
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))

    # Only a proof passes: exit 0, the verdict EQUIVALENT and every
    # compare point compared.
    if exit_code != 0:
        fail(f"{args.equiv_tool} exit {exit_code}, see {log_path}")
    if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
        fail(f"the report's verdict is {report.get('verdict')}, see {report_path}")
    if comparable == 0 or compared != comparable or comparison.get("differences_found", 1) != 0:
        fail(f"{compared} of {comparable} compare points compared, see {report_path}")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
