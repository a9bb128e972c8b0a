#!/usr/bin/env python3
# ==================================================================
# check_kept.py : base cells left in place by the timing ECO
# ==================================================================

import argparse
import re
import sys
from pathlib import Path


def base_cells(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.add(match.group(1))
    if not names:
        sys.exit(f"check_kept: no components read from {path}")
    return names


def report_sections(path):
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("## "):
            current = line[3:].strip()
            sections[current] = []
        elif current and line.strip():
            sections[current].append(line.split()[0])
    for name in ("cells moved", "cells removed", "cells resized"):
        if name not in sections:
            sys.exit(f"check_kept: {path} has no section '{name}'")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--base", required=True)
    args = parser.parse_args()

    base = base_cells(args.base)
    sections = report_sections(args.report)
    failed = False
    for kind in ("moved", "removed"):
        touched = [name for name in sections[f"cells {kind}"] if name in base]
        print(f"check_kept: {len(touched)} cells of the base layout {kind}")
        for name in touched[:20]:
            print(f"  {name}")
        failed |= bool(touched)
    resized = [name for name in sections["cells resized"] if name in base]
    print(f"check_kept: {len(resized)} cells of the base layout resized")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
