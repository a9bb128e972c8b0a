#!/usr/bin/env python3
# ==================================================================
# design_json.py : design description of a metal-only change
# ==================================================================

import argparse
import json
from pathlib import Path


def moved(value, moves):
    if isinstance(value, str):
        for old, new in moves:
            value = value.replace(old, new)
        return value
    if isinstance(value, list):
        return [moved(item, moves) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, moves) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the spare variant")
    parser.add_argument("--move", action="append", default=[], metavar="OLD=NEW",
                        help="folder of the variant's sources and the change's copy of it")
    parser.add_argument("--plusarg", action="append", default=[], help="bench run added by the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moves = []
    for item in args.move:
        old, sep, new = item.partition("=")
        if not sep or not old or not new:
            raise SystemExit(f"design_json: --move {item} is not OLD=NEW")
        moves.append((old.rstrip("/") + "/", new.rstrip("/") + "/"))

    design = json.loads(Path(args.design).read_text())
    changed = moved(design, moves)

    # Every source, bench file and case folder must come from the copy.
    for old, _ in moves:
        if old in json.dumps({key: changed[key] for key in ("files", "bench")}):
            raise SystemExit(f"design_json: a source still lies under {old}")
    for name in changed["files"] + changed["bench"]["files"] + changed["bench"]["data"]:
        if not Path(name).exists():
            raise SystemExit(f"design_json: {name} is missing from the copy")

    runs = changed["bench"]["plusargs"]
    cases = [word for word in runs[0].split() if word.startswith("+cases=")]
    for plusarg in args.plusarg:
        if plusarg in runs:
            raise SystemExit(f"design_json: the bench already runs {plusarg}")
        runs.append(" ".join([plusarg] + cases))

    Path(args.out).write_text(json.dumps(changed, indent=2) + "\n")


if __name__ == "__main__":
    main()
