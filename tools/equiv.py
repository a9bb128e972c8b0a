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


# Synthesis names a register instance after its inferred flop type
# ($_DFFE_PP_ and the like). An ECO can change that type in the patched
# synthesis while the layout keeps the instance, so a check of two
# netlists drops the suffix on both sides.
INSTANCE   = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()", re.M)
FLOP_TYPE  = re.compile(r"\$_[A-Z0-9_]+_$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def without_flop_types(text):
    names = {plain(name) for name in IDENTIFIER.findall(text)}
    renamed = set()

    def rename(match):
        name = plain(match.group(2))
        if not FLOP_TYPE.search(name):
            return match.group(0)
        short = FLOP_TYPE.sub("", name)
        if short in names or short in renamed:
            fail(f"{name} without its flop type would be {short}, a name in use")
        renamed.add(short)
        return f"{match.group(1)}\\{short} {match.group(3)}"

    text = INSTANCE.sub(rename, text)
    return text, renamed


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


def write_reference(args, work, inputs, libraries):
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
    parser.add_argument("--golden-netlist")
    parser.add_argument("--strip-flop-types", action="store_true")
    parser.add_argument("rtl", nargs="*")
    args = parser.parse_args()
    if bool(args.golden_netlist) == bool(args.rtl):
        fail("give either the RTL files or --golden-netlist")
    if args.strip_flop_types and not args.golden_netlist:
        fail("--strip-flop-types needs a netlist on both sides")

    # eqcheck refuses a path through a symbolic link and inputs in its
    # working folder, so it runs in the resolved folder with the inputs
    # in a folder below it.
    work = Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    if args.rtl and not (inputs / "stages" / "hints.lec").is_file():
        fail(f"no synthesis stages in {inputs / 'stages'}")

    libraries = [os.path.realpath(file) for file in
                 make_list(args.tech_mk, "CELL_LIBS_SS") + make_list(args.tech_mk, "MACRO_LIBS")]
    if args.rtl:
        write_reference(args, work, inputs, libraries)

    # Netlist copies without the scan outputs
    copies = [(Path(args.netlist).resolve(), inputs / "net.v")]
    if args.golden_netlist:
        copies.append((Path(args.golden_netlist).resolve(), inputs / "gold.v"))
    digests = {}
    renamed = []
    for source, copy in copies:
        text = source.read_text()
        digests[source] = hashlib.sha256(text.encode()).hexdigest()[:16]
        text = without_ports(text, args.remove_port)
        if args.strip_flop_types:
            text, names = without_flop_types(text)
            renamed.append(names)
            print(f"equiv: {len(names)} instances lose their flop type in {copy.name}")
        copy.write_text(text)
    netlist = copies[0][0]

    # The renamed registers are the same on both sides, so that no name
    # of one side is left without its twin on the other.
    if renamed and renamed[0] != renamed[1]:
        only = sorted(renamed[0] ^ renamed[1])
        fail(f"{len(only)} renamed instances are on one side only, such as {only[0]}")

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
        f"netlist              {netlist} sha256 {digests[netlist]}",
        f"tool_line            {verdict_line}",
    ]
    if args.golden_netlist:
        golden = copies[1][0]
        summary.insert(-1, f"golden_netlist       {golden} sha256 {digests[golden]}")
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
