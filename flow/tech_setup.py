#!/usr/bin/env python3
# ==================================================================
# tech_setup.py : ASAP7 technology set-up from the installed kit
# ==================================================================

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
STAGES = ["synthesis", "placement", "clock_tree", "global_route"]
VARIANT_KEYS = {
    "timer_joint_inputs": "TIMER_JOINT_INPUTS",
    "hold_setup_guard_ps": "HOLD_SETUP_GUARD_PS",
}
MARGIN_KEYS = {
    "synthesis": "SYNTH_MARGIN_PS",
    "placement": "PLACE_MARGIN_PS",
    "clock_tree": "CTS_MARGIN_PS",
    "global_route": "GRT_MARGIN_PS",
}

# ------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------

# Each rule gives a name pattern, the role, and whether synthesis and
# layout may pick the cell; the first rule that matches decides.
ROLE_RULES = [
    (r"^DFFHQx4_", "flop_without_scan_twin", False, False),
    (r"^DFFASRHQN", "flop_with_async_set_reset", False, False),
    (r"^(DFFL|SDFL)", "falling_edge_flop", False, False),
    (r"^DFFHQN", "flop", True, True),
    (r"^SDFH", "scan_flop", False, True),
    (r"^(DHL|DLL)", "latch", False, False),
    (r"^ICG", "clock_gate", True, True),
    (r"^TIE(HI|LO)", "tie", True, True),
    (r"^CKINVDC", "clock_inverter", False, True),
    (r"^HB\d", "delay", False, True),
    (r"^BUF", "buffer", True, True),
    (r"^INV", "inverter", True, True),
    (r"^(DECAP|FILLER|TAPCELL)", "physical", False, False),
    (r".", "logic", True, True),
]


def fail(message):
    print(f"tech_setup: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"([A-Z][A-Z0-9_]*)\s*=\s*(.*)", text)
        if not match:
            fail(f"{path}:{number}: not a plain assignment: {line.strip()}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings or not settings[name]:
        fail(f"setting {name} is missing")
    return settings[name]


def one_file(folder, pattern):
    found = sorted(folder.glob(pattern))
    real = {path.resolve() for path in found}
    if len(real) != 1:
        fail(f"expected one file {folder}/{pattern}, found {len(found)}")
    return found[0]


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    current = None
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.lstrip()
            if text.startswith("cell"):
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    current = match.group(1)
                    cells[current] = None
            elif current and text.startswith("area") and cells[current] is None:
                match = re.match(r"area\s*:\s*([-+0-9.eE]+)", text)
                if match:
                    cells[current] = float(match.group(1))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def lef_macros(path):
    names = re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.MULTILINE)
    if not names:
        fail(f"no MACRO in {path}")
    return names


def role_of(cell):
    for pattern, role, synthesis, layout in ROLE_RULES:
        if re.search(pattern, cell):
            return role, synthesis, layout
    raise AssertionError(cell)


# ------------------------------------------------------------------
# Layer RC
# ------------------------------------------------------------------

def platform_rc(path):
    layers = {}
    vias = {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")
    for line in path.read_text().splitlines():
        match = pattern.match(line.strip())
        if not match:
            continue
        kind, name, resistance, capacitance = match.groups()
        if kind == "layer":
            layers[name] = (float(resistance), float(capacitance))
        else:
            vias[name] = float(resistance)
    if not layers:
        fail(f"no set_layer_rc in {path}")
    return layers, vias


def rule_tables(path):
    tables = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal" and len(words) > 3 and words[2] in ("RESOVER", "OVER", "UNDER"):
            current = (int(words[1]), " ".join(words[2:]))
            tables[current] = []
        elif words[0] in ("Metal", "WIDTH", "DIST", "END", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel"):
            if words[0] == "Metal":
                current = None
        elif current and re.match(r"[0-9.]", words[0]):
            tables[current].append([float(word) for word in words])
    return tables


def rule_rc(tables, level):
    resistance_rows = tables.get((level, "RESOVER 0"))
    if not resistance_rows:
        fail(f"extraction rules have no RESOVER table for M{level}")
    resistance = resistance_rows[0][3]
    for key in (f"OVER {level - 1} UNDER {level + 1}", f"OVER {level - 1}"):
        rows = tables.get((level, key))
        if rows:
            break
    else:
        fail(f"extraction rules have no OVER table for M{level}")
    nearest = rows[0]
    # Both neighbours at minimum spacing; the rules give pF per um.
    capacitance = 2.0 * (nearest[1] + nearest[2]) * 1000.0
    return resistance, capacitance


# The fitted table of scripts/fit_layer_rc.py: a layer, its resistance
# in kilohm and its capacitance in fF per um on each line
def fitted_rc(path):
    fitted = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if len(words) != 3:
            fail(f"{path}:{number}: not a layer with two values: {line.strip()}")
        try:
            fitted[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            fail(f"{path}:{number}: not a number: {line.strip()}")
    if not fitted:
        fail(f"{path}: no layer")
    return fitted


def layer_rc_text(platform, layer_names, fitted):
    layers, vias = platform_rc(platform / "setRC.tcl")
    tables = rule_tables(platform / "rcx_patterns.rules")
    unknown = sorted(set(fitted) - set(layer_names))
    if unknown:
        fail(f"the fitted table names layers outside RC_LAYERS: {' '.join(unknown)}")
    lines = [
        "# ==================================================================",
        "# layer_rc.tcl : per-layer RC, generated by flow/tech_setup.py",
        "# ==================================================================",
        "",
        "# kilohm and fF per um",
    ]
    for name in layer_names:
        if name in fitted:
            resistance, capacitance = fitted[name]
            source = "fitted"
        elif name in layers:
            resistance, capacitance = layers[name]
            source = "platform"
        else:
            resistance, capacitance = rule_rc(tables, int(name[1:]))
            source = "rules"
        lines.append(f"set_layer_rc -layer {name:<3} -resistance {resistance:.5E} -capacitance {capacitance:.5E} ;# {source}")
    lines.append("")
    for name in sorted(vias, key=lambda via: int(via[1:])):
        lines.append(f"set_layer_rc -via {name:<3} -resistance {vias[name]:.5E}")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------

def tcl_list(items):
    if not items:
        return "{}"
    body = "".join(f"\n    {item}" for item in items)
    return "{" + body + "\n}"


def make_list(items):
    return " \\\n    ".join(str(item) for item in items)


def banner(name, description, comment="#"):
    rule = comment + " " + "=" * 66
    return f"{rule}\n{comment} {name} : {description}\n{rule}"


def write(path, text):
    path.write_text(text)
    print(f"tech_setup: wrote {path}")


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell)


def section(title):
    rule = "# " + "-" * 66
    return ["", rule, f"# {title}", rule, ""]


# The cell list names the kit files by name only, so that it reads the
# same on every machine that has the kit installed.
def cell_list_text(values, kit_files, vt_order, rows, dropped_cells, barred):
    use = {}
    roles = {}
    for vt, cell, _, role, _, in_synthesis, in_layout in rows:
        name = base_name(cell)
        roles[name] = role
        if role == "physical":
            use[name, vt] = "p"
        else:
            use[name, vt] = ("s" if in_synthesis == "yes" else "") + ("l" if in_layout == "yes" else "") or "-"
    for vt, cell in dropped_cells:
        name = base_name(cell)
        roles.setdefault(name, role_of(cell)[0])
        use[name, vt] = "x"
    reasons = {cell: "dropped drive" for _, cell in dropped_cells}
    for vt, cell, _, role, _, _, _ in rows:
        reasons[cell] = role

    lines = [
        "# Generated by flow/tech_setup.py from the installed kit; make cell-list-update rewrites it",
        banner("cell_list.txt", "production cell list of the ASAP7 kit"),
    ]

    lines += section("Settings")
    lines += [f"{name:<18}{value}" for name, value in values]

    lines += section("Kit files")
    lines += [f"{kind:<18}{' '.join(key):<12}{path.name}" for kind, key, path in kit_files]

    lines += section("Cells by threshold voltage")
    lines.append(f"{'vt':<8}{'listed':>8}{'synthesis':>11}{'layout':>8}{'dropped':>9}")
    for vt in vt_order:
        marks = [mark for (name, flavour), mark in use.items() if flavour == vt]
        lines.append(f"{vt:<8}{len(marks):>8}{sum('s' in mark for mark in marks):>11}"
                     f"{sum('l' in mark for mark in marks):>8}{marks.count('x'):>9}")

    lines += section("Cells")
    lines.append("# s: synthesis may map to it, l: the layout stages may insert it, p: physical,")
    lines.append("# placed by name only, -: neither, x: dropped drive strength, .: no such cell")
    lines.append(f"{'cell':<20}{'role':<28}" + "".join(f"{vt:<6}" for vt in vt_order).rstrip())
    for name in sorted(roles):
        marks = "".join(f"{use.get((name, vt), '.'):<6}" for vt in vt_order)
        lines.append(f"{name:<20}{roles[name]:<28}{marks}".rstrip())

    for stage in ("synthesis", "layout"):
        lines += section(f"Dont-use, {stage} ({len(barred[stage])} cells)")
        flavours = {}
        for cell in barred[stage]:
            key = (base_name(cell), reasons[cell])
            flavours.setdefault(key, []).append(cell.rsplit("_", 1)[1])
        for (name, reason), tags in sorted(flavours.items()):
            vts = " ".join(vt for vt in vt_order if VT_TAGS[vt] in tags)
            lines.append(f"{name:<20}{reason:<28}{vts}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, action="append",
                        help="settings file; a later file overrides an earlier one")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    platform_name = setting(settings, "PLATFORM")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / platform_name
    kit = Path(os.environ["PDK_ROOT"]) / platform_name
    for folder in (platform, kit):
        if not folder.is_dir():
            fail(f"{folder} is missing")
    liberty_folder = platform / "lib" / "NLDM"
    lef_folder = platform / "lef"

    vt_order = setting(settings, "VT_ORDER").split()
    synth_vts = setting(settings, "SYNTH_VTS").split()
    corners = setting(settings, "CORNERS").split()
    groups = setting(settings, "CELL_GROUPS").split()
    macros = setting(settings, "MACROS").split()
    dropped = setting(settings, "DROPPED_DRIVES").split()
    slvt_share = float(setting(settings, "SLVT_MAX_SHARE"))
    rc_layers = setting(settings, "RC_LAYERS").split()
    for vt in vt_order:
        if vt not in VT_TAGS:
            fail(f"unknown threshold voltage {vt}")
    if vt_order[0] != "LVT":
        fail("VT_ORDER must begin with LVT")
    for vt in synth_vts:
        if vt not in vt_order:
            fail(f"SYNTH_VTS names {vt}, which VT_ORDER lacks")
    for corner in corners:
        if corner not in CORNER_NAMES:
            fail(f"unknown corner {corner}")
    if not 0.0 < slvt_share < 1.0:
        fail("SLVT_MAX_SHARE must lie between 0 and 1")
    margins = {stage: int(setting(settings, MARGIN_KEYS[stage])) for stage in STAGES}
    if [margins[stage] for stage in STAGES] != sorted(margins.values(), reverse=True):
        fail("stage margins must tighten toward sign-off")
    dropped_pattern = re.compile("(" + "|".join(re.escape(drive) for drive in dropped) + r")_ASAP7_75t_")

    # Liberty by corner and threshold voltage
    liberty = {}
    for corner in corners:
        for vt in vt_order:
            liberty[corner, vt] = [one_file(liberty_folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*") for group in groups]

    # Production cells
    rows = []
    dropped_cells = []
    barred = {"synthesis": [], "layout": []}
    for vt in vt_order:
        tag = VT_TAGS[vt]
        timed = {}
        for path in liberty[corners[0], vt]:
            group = path.name.split("_")[1]
            for cell, area in liberty_cells(path).items():
                timed[cell] = (group, area)
        for corner in corners[1:]:
            names = set()
            for path in liberty[corner, vt]:
                names.update(liberty_cells(path))
            if names != set(timed):
                fail(f"{vt} cells at {corner} differ from those at {corners[0]}")
        lef = one_file(lef_folder, f"asap7sc7p5t_28_{tag}_1x_*.lef")
        drawn = lef_macros(lef)
        missing = sorted(set(timed) - set(drawn))
        if missing:
            fail(f"{vt} cells without layout: {' '.join(missing)}")
        for cell in drawn:
            if not cell.endswith(f"_ASAP7_75t_{tag}"):
                fail(f"{cell} in {lef.name} has a foreign suffix")
            if dropped_pattern.search(cell):
                dropped_cells.append((vt, cell))
                if cell in timed:
                    if vt in synth_vts:
                        barred["synthesis"].append(cell)
                    barred["layout"].append(cell)
                continue
            role, in_synthesis, in_layout = role_of(cell)
            if cell not in timed and role != "physical":
                fail(f"{cell} has layout but no timing")
            group, area = timed.get(cell, ("", None))
            if vt not in synth_vts:
                in_synthesis = False
            elif cell in timed and not in_synthesis:
                barred["synthesis"].append(cell)
            if cell in timed and not in_layout:
                barred["layout"].append(cell)
            rows.append((vt, cell, group or "-", role, "-" if area is None else f"{area:.5f}",
                         "yes" if in_synthesis else "no", "yes" if in_layout else "no"))

    # Kit files
    tech_lef = one_file(lef_folder, "asap7_tech_1x_*.lef")
    cell_lefs = [one_file(lef_folder, f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_*.lef") for vt in vt_order]
    cell_gds = [one_file(platform / "gds", f"asap7sc7p5t_28_{VT_TAGS[vt]}_*.gds") for vt in vt_order]
    cell_cdl = [one_file(kit / "netlist", f"asap7sc7p5t_28_{VT_TAGS[vt]}.cdl") for vt in vt_order]
    macro_lefs = [one_file(lef_folder, f"{macro}.lef") for macro in macros]
    macro_libs = [one_file(liberty_folder, f"{macro}.lib") for macro in macros]
    for macro, path in zip(macros, macro_libs):
        if list(liberty_cells(path)) != [macro]:
            fail(f"{path} does not hold exactly {macro}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # cells.tsv
    lines = ["vt\tcell\tgroup\trole\tarea_um2\tsynthesis\tlayout"]
    lines += ["\t".join(row) for row in rows]
    write(out / "cells.tsv", "\n".join(lines) + "\n")

    # dont_use lists
    for stage in ("synthesis", "layout"):
        write(out / f"dont_use_{stage}.txt", "".join(f"{cell}\n" for cell in barred[stage]))

    # cell_list.txt
    values = [
        ("platform", platform_name),
        ("vt_order", " ".join(vt_order)),
        ("synthesis_vts", " ".join(synth_vts)),
        ("slvt_max_share", f"{slvt_share:g}"),
        ("dropped_drives", " ".join(dropped)),
        ("corners", " ".join(corners)),
        ("cell_groups", " ".join(groups)),
    ]
    kit_files = [("tech_lef", (), tech_lef)]
    kit_files += [("cell_lef", (vt,), path) for vt, path in zip(vt_order, cell_lefs)]
    kit_files += [("liberty", (vt, corner), path) for corner in corners for vt in vt_order
                  for path in liberty[corner, vt]]
    write(out / "cell_list.txt", cell_list_text(values, kit_files, vt_order, rows, dropped_cells, barred))

    # tech.tcl and tech.mk
    tcl = [banner("tech.tcl", "kit files, generated by flow/tech_setup.py"), ""]
    tcl.append(f"set tech_lef   {tech_lef}")
    tcl.append(f"set cell_lefs  {tcl_list(cell_lefs)}")
    tcl.append(f"set macro_lefs {tcl_list(macro_lefs)}")
    tcl.append(f"set macro_libs {tcl_list(macro_libs)}")
    tcl.append(f"set macros     {tcl_list(macros)}")
    tcl.append(f"set cell_gds   {tcl_list(cell_gds)}")
    tcl.append(f"set cell_cdl   {tcl_list(cell_cdl)}")
    tcl.append("")
    tcl.append("# Cell Liberty by corner, every production threshold voltage")
    for corner in corners:
        tcl.append(f"set cell_libs({corner}) {tcl_list([path for vt in vt_order for path in liberty[corner, vt]])}")
    tcl.append("")
    tcl.append("# Cell Liberty read by synthesis")
    for corner in corners:
        tcl.append(f"set synthesis_libs({corner}) {tcl_list([path for vt in synth_vts for path in liberty[corner, vt]])}")
    write(out / "tech.tcl", "\n".join(tcl) + "\n")

    mk = [banner("tech.mk", "kit files, generated by flow/tech_setup.py"), ""]
    mk.append(f"TECH_LEF          = {tech_lef}")
    mk.append(f"CELL_LEFS         = {make_list(cell_lefs)}")
    mk.append(f"MACRO_LEFS        = {make_list(macro_lefs)}")
    mk.append(f"MACRO_LIBS        = {make_list(macro_libs)}")
    mk.append(f"CELL_GDS          = {make_list(cell_gds)}")
    mk.append(f"CELL_CDL          = {make_list(cell_cdl)}")
    for corner in corners:
        mk.append(f"CELL_LIBS_{corner:<8}= {make_list([path for vt in vt_order for path in liberty[corner, vt]])}")
    for corner in corners:
        mk.append(f"SYNTH_LIBS_{corner:<7}= {make_list([path for vt in synth_vts for path in liberty[corner, vt]])}")
    write(out / "tech.mk", "\n".join(mk) + "\n")

    # layer_rc.tcl
    write(out / "layer_rc.tcl", layer_rc_text(platform, rc_layers, fitted_rc(setting(settings, "LAYER_RC_FIT"))))

    # settings.tcl and settings.json
    record = {
        "stage_margin_ps": margins,
        "slvt_max_share": slvt_share,
        "vt_order": vt_order,
        "synthesis_vts": synth_vts,
        "signal_layers": [setting(settings, "MIN_SIGNAL_LAYER"), setting(settings, "MAX_SIGNAL_LAYER")],
        "corners": {corner: CORNER_NAMES[corner] for corner in corners},
    }
    values = [(f"stage_margin_ps({stage})", margins[stage]) for stage in STAGES]
    values += [
        ("slvt_max_share", slvt_share),
        ("vt_order", "{" + " ".join(vt_order) + "}"),
        ("synthesis_vts", "{" + " ".join(synth_vts) + "}"),
        ("signal_layers", "{" + " ".join(record["signal_layers"]) + "}"),
    ]
    # Settings of a variant of the flow, written only where a settings
    # file gives them, so that the release's stages read what they read
    for name, key in VARIANT_KEYS.items():
        if key in settings:
            value = int(setting(settings, key))
            record[name] = value
            values.append((name, value))
    tcl = [banner("settings.tcl", "stage settings, generated by flow/tech_setup.py"), ""]
    tcl += [f"set {name:<30} {value}" for name, value in values]
    write(out / "settings.tcl", "\n".join(tcl) + "\n")
    write(out / "settings.json", json.dumps(record, indent=2, sort_keys=True) + "\n")


if __name__ == "__main__":
    main()
