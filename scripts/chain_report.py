#!/usr/bin/env python3
# ==================================================================
# chain_report.py : length and clock domains of each scan chain
# ==================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

FLOP_ROLES = {"flop", "first_stage"}
LATCH_ROLES = {"lockup"}


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[5] not in FLOP_ROLES | LATCH_ROLES:
            raise ValueError(f"{path} line {number} is not a chain entry: {line}")
        chain, position, _, _, clock, role = words
        chains[int(chain)].append((int(position), clock, role))
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def runs(cells):
    """Runs of flops of one clock, and the latches between them, from the scan input on."""
    parts = []
    for _, clock, role in cells:
        if role in LATCH_ROLES:
            parts.append(["lockup", 1])
        elif parts and parts[-1][0] == clock:
            parts[-1][1] += 1
        else:
            parts.append([clock, 1])
    return ", ".join(name if name == "lockup" else f"{name} {count}" for name, count in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        sys.exit(f"chain_report: {error}")

    lines = [f"# {Path(args.report).name} : scan chains of {args.chains}, written by chain_report.py",
             "# Cells in shift order from the scan input",
             "",
             f"{'chain':>5} {'flops':>6} {'latches':>7}  domains"]
    total = 0
    for chain in sorted(chains):
        # Positions count the flops, and a latch takes the position of
        # the flop after it, so the report's own order is kept.
        cells = chains[chain]
        positions = [cell[0] for cell in cells if cell[2] in FLOP_ROLES]
        if positions != list(range(len(positions))):
            sys.exit(f"chain_report: chain {chain} has gaps or repeats in its flop positions")
        flops = len(positions)
        latches = len(cells) - flops
        total += flops
        lines.append(f"{chain:5d} {flops:6d} {latches:7d}  {runs(cells)}")
    lengths = [sum(1 for cell in chains[chain] if cell[2] in FLOP_ROLES) for chain in chains]
    lines += ["", f"chains {len(chains)}, flops {total}, lengths {min(lengths)} to {max(lengths)}"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.report}")


if __name__ == "__main__":
    main()
