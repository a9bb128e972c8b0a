#!/usr/bin/env python3
# ==================================================================
# design_json.py : design description of the patched copy
# ==================================================================

import argparse
import json
from pathlib import Path

COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(value, prefix):
    if isinstance(value, str):
        return prefix + value if value.startswith(COPIED) else value
    if isinstance(value, list):
        return [moved(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.source.rstrip("/") + "/"
    for name in design["files"]:
        if not Path(prefix + name).is_file():
            raise SystemExit(f"design_json: {prefix + name} is missing from the copy")
    # The bench reads its cases from tests/cases unless told otherwise
    design = moved(design, prefix)
    cases = [path for path in design["bench"]["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        raise SystemExit(f"design_json: the bench data name no single case folder: {design['bench']['data']}")
    design["bench"]["plusargs"] = [f"{run} +cases={cases[0]}" for run in design["bench"]["plusargs"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
