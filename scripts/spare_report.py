#!/usr/bin/env python3
# ==================================================================
# spare_report.py : spare cell clusters, free spares and reach
# ==================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME     = re.compile(r"^(spare_c\d{2,})_(\w+)_(\d+)$")
TIE_KIND       = "tie"
TIE_PIN        = "L"
PLACED_STATUS  = ("FIXED", "PLACED", "COVER")
SWAPPED_ORIENT = ("E", "W", "FE", "FW")
PHYSICAL_NAMES = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_CLASS = ("SPACER", "WELLTAP", "ENDCAP")
SUPPLY_USE     = ("POWER", "GROUND")
MISSES_SHOWN   = 20
SETTINGS       = ("spare_cluster_cells", "spare_tie_master", "spare_tie_fanout")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_tcl_sets(path):
    """Values of the plain set commands of a Tcl file, other lines skipped."""
    if not Path(path).is_file():
        raise ReportError(f"missing file {path}")
    values = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split(None, 2)
        index += 1
        if len(words) < 3 or words[0] != "set":
            continue
        name, value = words[1], words[2].strip()
        if value.startswith("{"):
            depth = value.count("{") - value.count("}")
            while depth > 0:
                if index == len(lines):
                    raise ReportError(f"{path}: unterminated value of {name}")
                value += "\n" + lines[index]
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            value = value.strip()[1:-1]
        values[name] = value
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise ReportError(f"missing LEF {path}")
        master = None
        master_name = None
        pin = None
        pin_name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": None, "size": None, "pins": {}}
                master_name = words[1]
                masters[master_name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and words[1:2] == [master_name]:
                master = None
            elif words[0] == "CLASS" and master["class"] is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [None, "SIGNAL"]
                pin_name = words[1]
                master["pins"][pin_name] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin[0] = words[1]
            elif pin is not None and words[0] == "USE":
                pin[1] = words[1]
            elif words[0] == "OBS" or (words[0] == "END" and words[1:2] == [pin_name]):
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def parse_component(words, components):
    if words[0] != "-" or len(words) < 4:
        raise ReportError(f"unparsed component {' '.join(words[:8])}")
    status, x, y, orient = "UNPLACED", None, None, None
    for keyword in PLACED_STATUS:
        if keyword in words:
            at = words.index(keyword)
            if at + 5 >= len(words) or words[at + 1] != "(" or words[at + 4] != ")":
                raise ReportError(f"unparsed placement of component {words[1]}")
            status, x, y, orient = keyword, int(words[at + 2]), int(words[at + 3]), words[at + 5]
            break
    components[unescape(words[1])] = (words[2], status, x, y, orient)


def parse_net(words, nets):
    """Keeps a net named spare_ or one that reaches a spare_ pin."""
    name = unescape(words[1])
    end = len(words)
    for index, word in enumerate(words):
        if word in ("+", ";"):
            end = index
            break
    tokens = words[2:end]
    if not name.startswith("spare_") and "spare_" not in " ".join(tokens):
        return
    connections = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or ")" not in tokens[index:]:
            raise ReportError(f"unparsed connection list of net {name}")
        close = tokens.index(")", index)
        if close - index < 3:
            raise ReportError(f"unparsed connection list of net {name}")
        connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
        index = close + 1
    nets[name] = connections


def read_def(path):
    """Units, every component and the spare nets, read in one pass."""
    if not Path(path).is_file():
        raise ReportError(f"missing DEF {path}")
    scale = None
    components = {}
    nets = {}
    seen = set()
    section = None
    pending = []
    skipping = False
    with open(path) as handle:
        for line in handle:
            # Wiring of a net in the NETS section
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if pending:
                    raise ReportError(f"unterminated statement in {section}: {' '.join(pending[:8])}")
                section = None
                continue

            if section == "COMPONENTS":
                pending += words
                if pending[-1] == ";":
                    parse_component(pending, components)
                    pending = []
                continue

            # Only the connection list of a net is kept, up to its first option
            if words[0] == "-":
                if pending:
                    raise ReportError(f"unterminated net {pending[1]}")
                pending = words
            elif pending:
                pending += words
            else:
                raise ReportError(f"unparsed NETS line: {line.strip()[:80]}")
            if "+" in words or words[-1] == ";":
                parse_net(pending, nets)
                skipping = words[-1] != ";"
                pending = []

    if scale is None:
        raise ReportError(f"{path} has no UNITS DISTANCE MICRONS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            raise ReportError(f"{path} has no {name} section")
    if section is not None:
        raise ReportError(f"{path} ends inside its {section} section")
    return scale, components, nets


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def tie_net(tie):
    """Net of a tie cell: spare_cNN_tie_K drives spare_cNN_low_K."""
    cluster, _, index = tie.rpartition("_tie_")
    return f"{cluster}_low_{index}"


def cell_box(component, master, scale):
    _, _, x, y, orient = component
    width, height = master["size"]
    if orient in SWAPPED_ORIENT:
        width, height = height, width
    return x / scale, y / scale, x / scale + width, y / scale + height


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 else "top"


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class SpareReport:
    def __init__(self, args):
        self.args = args
        self.misses = []
        self.lines = []

    def miss(self, message):
        self.misses.append(message)

    def load(self):
        settings = read_tcl_sets(self.args.settings)
        absent = [name for name in SETTINGS if name not in settings]
        if absent:
            raise ReportError(f"{self.args.settings} does not set {', '.join(absent)}")
        words = settings["spare_cluster_cells"].split()
        if not words or len(words) % 3:
            raise ReportError("spare_cluster_cells is not a list of kind, master and count")
        self.kinds = []
        for index in range(0, len(words), 3):
            kind, master, count = words[index:index + 3]
            if not count.isdigit() or kind == TIE_KIND:
                raise ReportError(f"spare_cluster_cells: unparsed entry {kind} {master} {count}")
            self.kinds.append((kind, master, int(count)))
        self.kind_master = {kind: master for kind, master, _ in self.kinds}
        self.tie_master = settings["spare_tie_master"]
        if not settings["spare_tie_fanout"].isdigit():
            raise ReportError(f"spare_tie_fanout {settings['spare_tie_fanout']} is not a count")
        self.tie_fanout = int(settings["spare_tie_fanout"])

        tech = read_tcl_sets(Path(self.args.tech) / "tech.tcl")
        if "cell_lefs" not in tech or "macro_lefs" not in tech:
            raise ReportError(f"{self.args.tech}/tech.tcl does not set cell_lefs and macro_lefs")
        self.lef = read_lef(tech["cell_lefs"].split() + tech["macro_lefs"].split())
        for master in list(self.kind_master.values()) + [self.tie_master]:
            if self.lef.get(master, {}).get("size") is None:
                raise ReportError(f"spare master {master} is not in the LEF files")

        self.scale, self.components, self.nets = read_def(self.args.def_file)
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def signal_inputs(self, master):
        return [pin for pin, (direction, use) in self.lef[master]["pins"].items()
                if direction == "INPUT" and use == "SIGNAL"]

    # Clusters -----------------------------------------------------

    def find_clusters(self):
        self.clusters = defaultdict(lambda: defaultdict(list))
        for name, component in self.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if match is None or (match.group(2) != TIE_KIND and match.group(2) not in self.kind_master):
                self.miss(f"{name} ({component[0]}) is named like no spare or tie cell of the settings")
                continue
            self.clusters[match.group(1)][match.group(2)].append(name)
        self.order = sorted(self.clusters, key=lambda cluster: int(cluster[len("spare_c"):]))
        if not self.order:
            self.miss("no spare cluster in the layout")

        inputs = sum(count * len(self.signal_inputs(master)) for _, master, count in self.kinds)
        self.ties_expected = -(-inputs // self.tie_fanout)

    def check_clusters(self):
        self.tie_nets = {}
        for cluster in self.order:
            for tie in self.clusters[cluster][TIE_KIND]:
                net = self.pin_net.get((tie, TIE_PIN))
                if net != tie_net(tie):
                    self.miss(f"{tie}/{TIE_PIN} is on {'no net' if net is None else 'net ' + net}, not on net {tie_net(tie)}")
                if net is not None:
                    self.tie_nets[net] = cluster

        self.boxes = {}
        self.free = Counter()
        self.used = []
        self.open_inputs = Counter()
        self.clocked = Counter()
        for cluster in self.order:
            cells = self.clusters[cluster]
            expected = [(kind, master, count) for kind, master, count in self.kinds]
            expected.append((TIE_KIND, self.tie_master, self.ties_expected))
            for kind, master, count in expected:
                if len(cells[kind]) != count:
                    self.miss(f"{cluster} holds {len(cells[kind])} {kind} cells, the settings give {count}")
                for name in cells[kind]:
                    if self.components[name][0] != master:
                        self.miss(f"{name} is {self.components[name][0]}, the settings give {master}")

            # Placement and bounding box
            boxes = []
            for kind, names in cells.items():
                for name in names:
                    component = self.components[name]
                    if component[1] != "FIXED":
                        self.miss(f"{name} is {component[1]}, not FIXED")
                    if component[1] in PLACED_STATUS and self.lef.get(component[0], {}).get("size"):
                        boxes.append(cell_box(component, self.lef[component[0]], self.scale))
            if boxes:
                self.boxes[cluster] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                       max(b[2] for b in boxes), max(b[3] for b in boxes))
            else:
                self.miss(f"{cluster} has no placed cell")

            # Tie loads
            for tie in cells[TIE_KIND]:
                loads = [c for c in self.nets.get(tie_net(tie), []) if c != (tie, TIE_PIN)]
                if len(loads) > self.tie_fanout:
                    self.miss(f"net {tie_net(tie)} drives {len(loads)} loads, more than {self.tie_fanout}")

            for kind, _, _ in self.kinds:
                for name in cells[kind]:
                    self.classify(cluster, kind, name)

    def classify(self, cluster, kind, name):
        master = self.lef.get(self.components[name][0])
        if master is None:
            return
        other = []
        open_pins = []
        wrong_ties = []
        clocked = False
        for pin, (direction, use) in master["pins"].items():
            if use in SUPPLY_USE:
                continue
            net = self.pin_net.get((name, pin))
            if direction != "INPUT":
                if net is not None:
                    other.append(f"{pin}={net}")
            elif net is None:
                open_pins.append(pin)
            elif net in self.tie_nets:
                if self.tie_nets[net] != cluster:
                    wrong_ties.append(f"{pin}={net}")
            elif use == "CLOCK":
                clocked = True
            else:
                other.append(f"{pin}={net}")

        # A spare register's clock pin is put on the clock tree at placement,
        # so a clock net alone never marks a spare as used.
        if other:
            self.used.append((name, kind, cluster, other))
            return
        self.free[kind] += 1
        self.clocked[kind] += clocked
        self.open_inputs[kind] += len(open_pins)
        if open_pins:
            self.miss(f"free spare {name} has open input {', '.join(open_pins)}")
        if wrong_ties:
            self.miss(f"free spare {name} is tied to another cluster's net ({', '.join(wrong_ties)})")

    # Reach --------------------------------------------------------

    def measure_reach(self):
        boxes = [(cluster, *self.boxes[cluster]) for cluster in self.order if cluster in self.boxes]
        self.excluded = Counter()
        self.unknown = Counter()
        self.units = defaultdict(lambda: {"placed": 0, "unplaced": 0, "reach": -1.0, "cell": "", "cluster": ""})
        for name, component in self.components.items():
            master_name = component[0]
            if name.startswith("spare_"):
                self.excluded["spare"] += 1
                continue
            master = self.lef.get(master_name)
            if master is None or master["size"] is None:
                self.unknown[master_name] += 1
                continue
            kind = master["class"] or ""
            if kind.startswith("BLOCK"):
                self.excluded["macro"] += 1
                continue
            if master_name.startswith(PHYSICAL_NAMES) or any(word in kind for word in PHYSICAL_CLASS):
                self.excluded["physical"] += 1
                continue
            unit = self.units[unit_of(name)]
            if component[1] not in PLACED_STATUS:
                unit["unplaced"] += 1
                continue
            unit["placed"] += 1
            if not boxes:
                continue
            x1, y1, x2, y2 = cell_box(component, master, self.scale)
            x = (x1 + x2) / 2
            y = (y1 + y2) / 2
            best = None
            for cluster, bx1, by1, bx2, by2 in boxes:
                dx = bx1 - x if x < bx1 else (x - bx2 if x > bx2 else 0.0)
                dy = by1 - y if y < by1 else (y - by2 if y > by2 else 0.0)
                distance = dx * dx + dy * dy
                if best is None or distance < best[0]:
                    best = (distance, cluster)
            if best[0] > unit["reach"]:
                unit.update(reach=best[0], cell=name, cluster=best[1])
        for unit in self.units.values():
            if unit["reach"] >= 0:
                unit["reach"] = math.sqrt(unit["reach"])

        for master_name, count in sorted(self.unknown.items()):
            self.miss(f"master {master_name} of {count} components is not in the LEF files")
        measured = [(unit["reach"], name) for name, unit in self.units.items() if unit["reach"] >= 0]
        self.reach_max = max(measured) if measured else None
        limit = self.args.max_reach_um
        if limit is not None:
            if self.reach_max is None:
                self.miss(f"no placed logic cell and cluster to measure against the reach bound of {limit:g} um")
            elif self.reach_max[0] > limit:
                over = sum(1 for reach, _ in measured if reach > limit)
                self.miss(f"reach {self.reach_max[0]:.3f} um in {self.reach_max[1]} is over {limit:g} um "
                          f"({over} of {len(measured)} units over)")

    # Report -------------------------------------------------------

    def write_tables(self):
        lines = self.lines
        spares = sum(count for _, _, count in self.kinds)
        ties = sum(len(self.clusters[cluster][TIE_KIND]) for cluster in self.order)
        used = Counter(entry[1] for entry in self.used)
        lines.append(f"{'clusters':<28}{len(self.order)}")
        lines.append(f"{'spares_per_cluster':<28}{spares} and {self.ties_expected} tie cells ({self.tie_master}, "
                     f"fanout {self.tie_fanout})")
        lines.append(f"{'spares_free':<28}{sum(self.free.values())}")
        lines.append(f"{'spares_used':<28}{len(self.used)}")
        lines.append(f"{'tie_cells':<28}{ties}")

        # Clusters
        kinds = [kind for kind, _, _ in self.kinds] + [TIE_KIND]
        lines += ["", "# Clusters, bounding box in um and cells by kind"]
        lines.append(f"{'cluster':<12}{'x1':>9}{'y1':>9}{'x2':>9}{'y2':>9}  "
                     + "".join(f"{kind:>6}" for kind in kinds) + f"{'free':>6}{'used':>6}")
        for cluster in self.order:
            box = self.boxes.get(cluster)
            corners = "".join(f"{value:9.3f}" for value in box) if box else f"{'unplaced':>36}"
            cluster_used = sum(1 for entry in self.used if entry[2] == cluster)
            cluster_free = sum(len(self.clusters[cluster][kind]) for kind, _, _ in self.kinds) - cluster_used
            lines.append(f"{cluster:<12}{corners}  "
                         + "".join(f"{len(self.clusters[cluster][kind]):6d}" for kind in kinds)
                         + f"{cluster_free:6d}{cluster_used:6d}")

        # Free spares
        lines += ["", "# Free spares by kind over the layout, area in um2, clocked: clock pin on a net other than a tie"]
        lines.append(f"{'kind':<8}{'master':<24}{'free':>6}{'used':>6}{'free_area':>11}{'clocked':>9}{'open_inputs':>13}")
        free_area = 0.0
        for kind, master, _ in self.kinds:
            width, height = self.lef[master]["size"]
            area = self.free[kind] * width * height
            free_area += area
            lines.append(f"{kind:<8}{master:<24}{self.free[kind]:6d}{used[kind]:6d}{area:11.3f}"
                         f"{self.clocked[kind]:9d}{self.open_inputs[kind]:13d}")
        lines.append(f"{'all':<8}{'':<24}{sum(self.free.values()):6d}{len(self.used):6d}{free_area:11.3f}"
                     f"{sum(self.clocked.values()):9d}{sum(self.open_inputs.values()):13d}")

        # Used spares
        lines += ["", "# Used spares, with their signal pins on other nets than ties"]
        for name, kind, cluster, pins in self.used:
            lines.append(f"used  {name:<24}{' '.join(pins)}")
        if not self.used:
            lines.append("used  none")

        # Reach
        lines += ["", "# Reach, Euclidean distance in um from a logic cell's centre to the nearest cluster's "
                      "bounding box", "# (fill, decap, taps, macros and spares left out)"]
        lines.append(f"{'unit':<16}{'placed':>8}{'unplaced':>10}{'reach':>10}  {'cluster':<12}farthest cell")
        for name in sorted(self.units, key=lambda unit: (unit != "top", unit)):
            unit = self.units[name]
            if unit["reach"] >= 0:
                lines.append(f"{name:<16}{unit['placed']:8d}{unit['unplaced']:10d}{unit['reach']:10.3f}  "
                             f"{unit['cluster']:<12}{unit['cell']}")
            else:
                lines.append(f"{name:<16}{unit['placed']:8d}{unit['unplaced']:10d}{'-':>10}  {'-':<12}-")
        placed = sum(unit["placed"] for unit in self.units.values())
        unplaced = sum(unit["unplaced"] for unit in self.units.values())
        lines.append("")
        lines.append(f"{'logic_cells_placed':<28}{placed}")
        lines.append(f"{'logic_cells_unplaced':<28}{unplaced}  (no reach measured)")
        lines.append(f"{'excluded_cells':<28}{self.excluded['physical']} fill, decap and tap, "
                     f"{self.excluded['macro']} macros, {self.excluded['spare']} spare and tie")
        if self.reach_max is not None:
            reach, name = self.reach_max
            unit = self.units[name]
            lines.append(f"{'reach_max_um':<28}{reach:.3f}  ({name}, {unit['cell']} to {unit['cluster']})")
        else:
            lines.append(f"{'reach_max_um':<28}-  (no placed logic cell or no cluster)")
        limit = self.args.max_reach_um
        lines.append(f"{'reach_limit_um':<28}{'none' if limit is None else format(limit, 'g')}")

    def shown_misses(self):
        shown = []
        groups = Counter()
        for message in self.misses:
            group = re.sub(r"\S*\d\S*", "#", message)
            groups[group] += 1
            if groups[group] <= MISSES_SHOWN:
                shown.append(f"miss  {message}")
        for group, count in groups.items():
            if count > MISSES_SHOWN:
                shown.append(f"miss  {count - MISSES_SHOWN} more like: {group}")
        return shown

    def result(self):
        if self.misses:
            count = len(self.misses)
            return f"result  FAIL  spare cells, {count} {'miss' if count == 1 else 'misses'}"
        reach = "not measured" if self.reach_max is None else f"{self.reach_max[0]:.3f} um"
        return (f"result  pass  {len(self.order)} clusters as set, {sum(self.free.values())} spares free, "
                f"{len(self.used)} used, reach {reach}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reports the spare cell clusters of a layout and checks them.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", default="spare/floorplan_settings.tcl")
    parser.add_argument("--tech", default="build/tech", help="folder of the generated tech.tcl")
    parser.add_argument("--max-reach-um", type=float, help="bound on the distance of any logic cell to a cluster")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    report = SpareReport(args)
    try:
        report.load()
        report.find_clusters()
        report.check_clusters()
        report.measure_reach()
        report.write_tables()
    except (ReportError, OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        report.miss(f"cannot complete: {error}")

    out.parent.mkdir(parents=True, exist_ok=True)
    closing = report.shown_misses() + [report.result()]
    with open(out, "w") as stream:
        stream.write(f"# {out.name} : spare cell clusters of {Path(args.def_file).name}, written by spare_report.py\n")
        stream.write(f"# layout {args.def_file}, settings {args.settings}, kit files from {args.tech}/tech.tcl\n\n")
        if report.lines:
            stream.write("\n".join(report.lines) + "\n\n")
        stream.write("\n".join(closing) + "\n")
    print("\n".join(closing))
    print(f"wrote {out}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
