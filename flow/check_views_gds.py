# ==================================================================
# check_views_gds.py : read back the hand-off GDS
# ==================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_ports(path):
    ports = []
    supplies = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "port":
            ports.append(words[1])
        elif words and words[0] == "supply":
            supplies.append(words[1])
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports, supplies


def lef_size(path, top):
    text = Path(path).read_text()
    match = re.search(r"MACRO\s+" + re.escape(top) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path} gives no SIZE for {top}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="hand-off abstract, for the outline")
    parser.add_argument("--ports", required=True, help="port list of the layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="cells that may stand without layout")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        ports, supplies = read_ports(args.ports)
        width, height = lef_size(args.lef, args.top)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"check_views_gds: {error}")

    # One top cell, on the abstract's outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"check_views_gds: {args.gds} has top cells {tops}, not {args.top} alone")
    top = layout.top_cell()
    box = top.dbbox()
    outline = db.DBox(0, 0, width, height)
    if box != outline:
        failures.append(f"the top cell spans {box}, the abstract {outline}")

    # Every port and supply is labelled on the top cell.
    labels = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(str(layout.get_info(index)))
    for name in ports + supplies:
        if name not in labels:
            failures.append(f"no label for {name}")
    extra = sorted(set(labels) - set(ports) - set(supplies))
    if extra:
        failures.append(f"labels that name no port: {', '.join(extra[:5])}")

    # Only the macros may be cells without layout.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if name not in args.macros:
            failures.append(f"cell {name} has no layout")
    if empty:
        notes.append(f"black boxes without layout: {', '.join(empty)}")

    for note in notes:
        print(f"note  {note}")
    for failure in failures[:20]:
        print(f"miss  {failure}")
    if failures:
        print(f"result  FAIL  {args.gds}, {len(failures)} misses")
        sys.exit(1)
    print(f"result  pass  {args.gds}, top {args.top} on {width:.3f} x {height:.3f} um, "
          f"{len(ports)} port and {len(supplies)} supply labels, {layout.cells()} cells")


if __name__ == "__main__":
    main()
