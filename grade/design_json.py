#!/usr/bin/env python3
# ==================================================================
# design_json.py : design description of the 900 MHz grade
# ==================================================================

import argparse
import json
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of release 1.1")
    parser.add_argument("--rtl-from", required=True)
    parser.add_argument("--rtl-to", required=True)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-from", required=True, help="release 1.1's bench folder")
    parser.add_argument("--bench-to", required=True, help="the grade's bench folder")
    args = parser.parse_args()

    # Period of the clock, from the line that sets it in the constraints
    pattern = re.compile(rf"^\s*set\s+{re.escape(args.clock)}_period\s+([0-9.]+)\s*$")
    periods = [float(match.group(1)) for line in Path(args.sdc).read_text().splitlines()
               if (match := pattern.match(line))]
    if len(periods) != 1:
        raise SystemExit(f"design_json: {args.sdc} sets {args.clock}_period {len(periods)} times, not once")
    period_ns = round(periods[0] / 1000.0, 6)

    design = json.loads(Path(args.design).read_text())
    source = args.rtl_from.rstrip("/") + "/"
    target = args.rtl_to.rstrip("/") + "/"
    files = []
    for name in design["files"]:
        if not name.startswith(source):
            raise SystemExit(f"design_json: {name} is not under {source}")
        moved = target + name[len(source):]
        if not Path(moved).is_file():
            raise SystemExit(f"design_json: {moved} is missing from the copy")
        files.append(moved)
    design["files"] = files

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"design_json: {args.design} has no single clock {args.clock}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [args.sdc]

    # Bench of release 1.1 with the repair of its status-read test
    source = args.bench_from.rstrip("/") + "/"
    target = args.bench_to.rstrip("/") + "/"
    files = []
    for name in design["bench"]["files"]:
        moved = target + name[len(source):] if name.startswith(source) else name
        if not Path(moved).is_file():
            raise SystemExit(f"design_json: {moved} is missing from the grade's bench")
        files.append(moved)
    if files == design["bench"]["files"]:
        raise SystemExit(f"design_json: no bench file lies under {source}")
    design["bench"]["files"] = files
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
