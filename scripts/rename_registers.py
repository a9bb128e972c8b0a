#!/usr/bin/env python3
# ==================================================================
# rename_registers.py : taken-over registers under their new names
# ==================================================================

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", required=True, help="new name and taken-over name, one pair a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pairs = []
    for number, line in enumerate(Path(args.pairs).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"rename_registers: {args.pairs}:{number}: expected two names")
            pairs.append(words)
    if not pairs:
        raise SystemExit(f"rename_registers: {args.pairs} holds no pair")

    # An escaped instance name ends at the first white space.
    text = Path(args.netlist).read_text()
    for new, old in pairs:
        pattern = re.compile(r"\\" + re.escape(old) + r"(?=\s)")
        text, count = pattern.subn(lambda match: "\\" + new, text)
        if count != 1:
            raise SystemExit(f"rename_registers: {old} stands {count} times in {args.netlist}, not once")
        if len(re.findall(r"\\" + re.escape(new) + r"(?=\s)", text)) != 1:
            raise SystemExit(f"rename_registers: {new} stands more than once after renaming")
    Path(args.out).write_text(text)
    print(f"rename_registers: {len(pairs)} registers renamed")


if __name__ == "__main__":
    main()
