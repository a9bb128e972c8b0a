#!/usr/bin/env python3
# ==================================================================
# cell_models.py : run-time cell models for each threshold flavour
# ==================================================================

import argparse
import re
import sys
from pathlib import Path

# The kit ships RVT models only. The other flavours share their logic,
# so each copy only renames the modules. The platform's dff.v is left
# out, since it defines three flops of the SEQ file a second time.
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS     = ["R", "L", "SL"]
RVT_SUFFIX   = re.compile(r"_ASAP7_75t_R\b")
MODULE_LINE  = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--out", required=True, help="folder of the copies")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the kit
    sources = []
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            sys.exit(f"cell_models: missing kit model {path}")
        sources.append((name, path.read_text()))

    # One file per flavour
    for flavour in FLAVOURS:
        parts = []
        for name, text in sources:
            renamed = RVT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", text)
            parts.append(f"// run-time copy of {name}, modules renamed to flavour {flavour}\n")
            parts.append(renamed)
            parts.append("\n")
        target = out / f"asap7_{flavour}.v"
        target.write_text("".join(parts))
        modules = MODULE_LINE.findall("".join(parts))
        print(f"cell_models: {target} with {len(modules)} modules")


if __name__ == "__main__":
    main()
