#!/usr/bin/env python3
# ==================================================================
# eco_changes.py : cells and wiring an ECO changed between DEFs
# ==================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter

WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ChangeError(Exception):
    pass


# ------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------

def statements(path, wanted, required):
    """Statements of the wanted sections, as word lists, then the die area."""
    die = None
    seen = set()
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                    seen.add(current)
                elif words[0] == "DIEAREA":
                    die = " ".join(words[1:])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement += words
            if words[-1] == ";":
                yield current, statement
                statement = []
    missing = [name for name in required if name not in seen]
    if missing:
        raise ChangeError(f"{path} has no {' or '.join(missing)} section")
    if die is None:
        raise ChangeError(f"{path} gives no DIEAREA")
    yield "DIEAREA", die


def wiring_signature(words, net):
    """Digest of a net's regular wiring, independent of the order written."""
    items = []
    layer = None
    previous = None
    pending = ()
    in_wiring = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            in_wiring = words[index + 1] in WIRING_STARTS
            index += 2
            if in_wiring:
                layer = words[index]
                previous = None
                index += 1
            continue
        if word == ";":
            break
        if not in_wiring:
            index += 1
            continue

        # Points, vias and patches of one wiring element
        if word == "NEW":
            layer = words[index + 1]
            previous = None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) < 2 or (previous is None and "*" in values[:2]):
                raise ChangeError(f"net {net}: unparsed point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            point = (x, y, tuple(values[2:]) + pending)
            pending = ()
            if previous is not None:
                items.append(("wire", layer) + tuple(sorted((previous, point))))
            previous = point
            index = close + 1
        elif word == "RECT":
            if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                raise ChangeError(f"net {net}: unparsed RECT")
            items.append(("rect", layer, previous[:2], tuple(words[index + 2:index + 6]) + pending))
            pending = ()
            index += 7
        elif word in ("TAPER", "VIRTUAL"):
            pending += (word,)
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            pending += (word, words[index + 1])
            index += 2
        elif word in ORIENTS and items and items[-1][0] == "via":
            items[-1] = items[-1] + (word,)
            index += 1
        elif previous is not None and re.match(r"^[A-Za-z_]", word):
            items.append(("via", word, previous[:2]) + pending)
            pending = ()
            index += 1
        else:
            raise ChangeError(f"net {net}: unparsed wiring word {word}")
    if not items:
        return None
    return hashlib.sha1(repr(sorted(items)).encode()).hexdigest()


def connections(words):
    """Instance and pin pairs of a net, from the words before its first +."""
    pairs = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] == "(":
            pairs.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return frozenset(pairs)


def read_layout(path, physical):
    components = {}
    nets = {}
    special = {}
    die = None
    for section, words in statements(path, ("COMPONENTS", "SPECIALNETS", "NETS"), ("COMPONENTS", "NETS")):
        if section == "DIEAREA":
            die = words
            continue
        if words[0] != "-":
            raise ChangeError(f"{path}: unparsed {section} statement {' '.join(words[:4])}")
        name = words[1]
        if section == "COMPONENTS":
            if physical.match(words[2]):
                continue
            placement = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    placement = tuple(words[at + 2:at + 4]) + (words[at + 5],)
            components[name] = (words[2], placement)
        elif section == "NETS":
            nets[name] = (wiring_signature(words, name), connections(words))
        else:
            special[name] = hashlib.sha1(" ".join(words).encode()).hexdigest()
    return die, components, nets, special


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(base, eco):
    base_die, base_cells, base_nets, base_special = base
    eco_die, eco_cells, eco_nets, eco_special = eco
    if base_die != eco_die:
        raise ChangeError(f"the die areas differ: {base_die} against {eco_die}")

    result = {
        "cells_added":   sorted(set(eco_cells) - set(base_cells)),
        "cells_removed": sorted(set(base_cells) - set(eco_cells)),
        "cells_resized": sorted(name for name in set(base_cells) & set(eco_cells)
                                if base_cells[name][0] != eco_cells[name][0]),
        "cells_moved":   sorted(name for name in set(base_cells) & set(eco_cells)
                                if base_cells[name][1] != eco_cells[name][1]),
    }

    added = set(eco_nets) - set(base_nets)
    kept = set(eco_nets) & set(base_nets)
    result["nets_added"] = sorted(name for name in added if eco_nets[name][0] is not None)
    result["nets_added_unrouted"] = sorted(name for name in added if eco_nets[name][0] is None)
    result["nets_removed"] = sorted(set(base_nets) - set(eco_nets))
    result["nets_rerouted"] = sorted(name for name in kept if base_nets[name][0] != eco_nets[name][0])
    result["nets_unrouted"] = sorted(name for name in result["nets_rerouted"] if eco_nets[name][0] is None)
    result["nets_reconnected_same_wiring"] = sorted(
        name for name in kept
        if base_nets[name][1] != eco_nets[name][1] and base_nets[name][0] == eco_nets[name][0])
    result["special_nets_changed"] = sorted(
        name for name in set(base_special) | set(eco_special) if base_special.get(name) != eco_special.get(name))
    return result


def marked_nets(result):
    """Nets drawn as changed: new routed nets and rerouted nets that keep wiring."""
    unrouted = set(result["nets_unrouted"])
    return sorted(set(result["nets_added"]) | (set(result["nets_rerouted"]) - unrouted))


def write_report(path, result, eco_cells, base_name, eco_name):
    cells = result["cells_added"]
    nets = marked_nets(result)
    lines = [f"# {path.split('/')[-1]} : changes of {eco_name} against {base_name}, written by eco_changes.py"]
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_added",
                "nets_added_unrouted", "nets_rerouted", "nets_unrouted", "nets_removed",
                "nets_reconnected_same_wiring", "special_nets_changed"):
        lines.append(f"{key:<30} {len(result[key])}")
    lines.append(f"{'cells_marked':<30} {len(cells)}")
    lines.append(f"{'nets_marked':<30} {len(nets)}")

    lines += ["", "## cells added by master"]
    by_master = Counter(re.sub(r"_ASAP7_.*$", "", eco_cells[name][0]) for name in cells)
    lines += [f"{master:<30} {count}" for master, count in sorted(by_master.items())]
    lines += ["", "## cells added"]
    lines += [f"{name:<60} {eco_cells[name][0]}" for name in cells]
    for key in ("cells_removed", "cells_resized", "cells_moved", "nets_added", "nets_added_unrouted",
                "nets_rerouted", "nets_unrouted", "nets_removed", "nets_reconnected_same_wiring",
                "special_nets_changed"):
        lines += ["", f"## {key.replace('_', ' ')}"] + result[key]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_list(path, names):
    with open(path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--physical", default=r"^(FILLER|TAPCELL|DECAP)",
                        help="masters of fill and taps, which are left out")
    parser.add_argument("--cells", required=True, help="list of added cells to write")
    parser.add_argument("--nets", required=True, help="list of new and rerouted nets to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    physical = re.compile(args.physical)
    try:
        base = read_layout(args.base, physical)
        eco = read_layout(args.eco, physical)
        result = compare(base, eco)
    except (ChangeError, OSError, ValueError, IndexError) as error:
        sys.exit(f"eco_changes: {error}")

    if not result["cells_added"] and not marked_nets(result):
        sys.exit(f"eco_changes: {args.eco} shows no change against {args.base}")

    write_report(args.report, result, eco[1], args.base, args.eco)
    write_list(args.cells, result["cells_added"])
    write_list(args.nets, marked_nets(result))
    print(f"eco_changes: {len(result['cells_added'])} cells added, {len(marked_nets(result))} nets marked, "
          f"{len(result['cells_removed'])} cells removed, {len(result['cells_moved'])} moved")


if __name__ == "__main__":
    main()
