# ==================================================================
# gds.py : stream the final DEF merged with the kit's cell GDS
# ==================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def read_make_lists(path):
    """Variables of a generated make include, each as a list of words."""
    values = {}
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].rstrip()
            if not line:
                name = None
                continue
            match = re.match(r"^([A-Z0-9_]+)\s*=\s*(.*)$", line)
            if match:
                name = match.group(1)
                text = match.group(2)
                values[name] = []
            elif name is None:
                continue
            else:
                text = line
            continued = text.endswith("\\")
            values[name] += text.rstrip("\\").split()
            if not continued:
                name = None
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-mk", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = read_make_lists(args.tech_mk)
    for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "CELL_GDS"):
        if not kit.get(name):
            sys.exit(f"gds: {args.tech_mk} gives no {name}")
    lefs = kit["TECH_LEF"] + kit["CELL_LEFS"] + kit["MACRO_LEFS"]
    macros = [os.path.basename(lef)[:-len(".lef")] for lef in kit["MACRO_LEFS"]]

    # Layer map and reader options of the platform. The LEF files are
    # given with full paths, because the technology file names them
    # relative to a folder that the DEF does not lie in.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cell views from the LEF are emptied and filled from the kit's GDS.
    # Vias that the DEF reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # The kit ships a GDS for a macro only where the platform holds one.
    # Others stay empty cells, which the checks treat as black boxes.
    streams = list(kit["CELL_GDS"])
    for macro in macros:
        path = os.path.join(args.platform, "gds", macro + ".gds")
        if os.path.exists(path):
            streams.append(path)
        else:
            print(f"gds: no GDS for macro {macro} in the platform, left as a black box")
    for path in streams:
        print(f"gds: merging {path}")
        layout.read(path)

    # Top cell and what it instantiates, without the kit's unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    empty = []
    for cell in result.each_cell():
        if cell.name != args.top and cell.is_empty() and cell.name not in macros:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[0]}")
    for cell in result.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            sys.exit(f"gds: orphan cell {cell.name}")

    instances = sum(1 for _ in result.cell(args.top).each_inst())
    print(f"gds: {instances} instances in {args.top}, {result.cells()} cells")
    result.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
