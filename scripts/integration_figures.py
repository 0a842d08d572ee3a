#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

LEVELS = ("tsa_top", "tsa_band")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# port tables: interface, ports as written in the table, pin names
TOP_PORTS = (
    ("clock", "clk", r"clk"),
    ("reset", "rst_n", r"rst_n"),
    ("bin input", "bin_valid, bin_sob, bin_cfg", r"bin_(valid|sob|cfg)"),
    ("bin input", "bin_x", r"bin_x\[\d+\]"),
    ("bin input", "bin_y", r"bin_y\[\d+\]"),
    ("bands 0 and 1", "band0_x, band1_x", r"band[01]_x\[\d+\]"),
    ("bands 0 and 1", "valid, sob, skip and stuff of both, band0_reply",
     r"band[01]_(valid|sob|skip|stuff)|band0_reply"),
    ("bands 0 and 1", "band0_y, band1_y", r"band[01]_y\[\d+\]"),
    ("bands 2 and 3", "band2_x, band3_x", r"band[23]_x\[\d+\]"),
    ("bands 2 and 3", "valid, sob, skip and stuff of both", r"band[23]_(valid|sob|skip|stuff)"),
    ("bands 2 and 3", "band2_y, band3_y", r"band[23]_y\[\d+\]"),
    ("test", "scan_en, test_mode", r"scan_en|test_mode"),
    ("test", "scan_in", r"scan_in\[\d+\]"),
    ("test", "scan_out[3:0]", r"scan_out\[[0-3]\]"),
    ("test", "scan_out[7:4]", r"scan_out\[[4-7]\]"),
)

BAND_PORTS = (
    ("clock", "clk", r"clk"),
    ("reset", "rst_n", r"rst_n"),
    ("feed", "feed_valid, feed_sob", r"feed_(valid|sob)"),
    ("feed", "feed_x", r"feed_x\[\d+\]"),
    ("feed", "feed_y", r"feed_y\[\d+\]"),
    ("configuration", "cfg_valid, cfg_write", r"cfg_(valid|write)"),
    ("configuration", "cfg_addr", r"cfg_addr\[\d+\]"),
    ("configuration", "cfg_wdata", r"cfg_wdata\[\d+\]"),
    ("response", "rsp_valid", r"rsp_valid"),
    ("response", "rsp_data", r"rsp_data\[\d+\]"),
    ("reply", "reply_valid", r"reply_valid"),
    ("reply", "reply_data", r"reply_data\[\d+\]"),
    ("reply", "reply_ready", r"reply_ready"),
    ("output", "out_valid, out_sob, out_skip, out_stuff, out_reply", r"out_(valid|sob|skip|stuff|reply)"),
    ("output", "out_x", r"out_x\[\d+\]"),
    ("output", "out_y", r"out_y\[\d+\]"),
    ("test", "scan_en, test_mode", r"scan_en|test_mode"),
    ("test", "scan_in", r"scan_in\[\d+\]"),
    ("test", "scan_out", r"scan_out\[\d+\]"),
)

TOP_OUTPUTS = (
    ("band0 and band2 data", r"band[02]_[xy]\[\d+\]"),
    ("band1 and band3 data", r"band[13]_[xy]\[\d+\]"),
    ("bandN_valid, sob, skip, stuff", r"band\d_(valid|sob|skip|stuff)"),
    ("band0_reply", r"band0_reply"),
    ("scan_out", r"scan_out\[\d+\]"),
)

# The views are written with scan_en and test_mode free and their setup cut at the core clock, and the
# functional SDC cuts the hold check of rst_n, so these inputs carry only the arcs named here.
TOP_INPUTS = (
    ("bin_x, bin_y", r"bin_[xy]\[\d+\]", ("setup", "hold")),
    ("bin_valid, bin_sob, bin_cfg", r"bin_(valid|sob|cfg)", ("setup", "hold")),
    ("scan_in", r"scan_in\[\d+\]", ("setup", "hold")),
    ("scan_en, test_mode", r"scan_en|test_mode", ("hold",)),
    ("rst_n", r"rst_n", ("setup",)),
)


class FigureError(Exception):
    pass


def missing(item):
    raise FigureError(f"missing {item}")


def read_text(path):
    if not os.path.isfile(path):
        missing(path)
    with open(path, errors="replace") as stream:
        return stream.read()


def number(text):
    return float(text.strip().strip('"'))


def ps(value):
    return f"{value:,.1f}"


def um(value):
    return f"{value:.3f}"


def mw(value):
    return f"{value:.1f}" if value >= 10 else f"{value:.2g}"


def table(headers, rows):
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def listing(words):
    words = list(words)
    if len(words) < 2:
        return "".join(words)
    return ", ".join(words[:-1]) + " and " + words[-1]


# manifest and provenance

def read_manifest(build):
    path = os.path.join(build, "handoff", "manifest.txt")
    text = read_text(path)
    run = re.search(r"^run (.+)$", text, re.M)
    commit = re.search(r"^commit ([0-9a-f]{7,40})( with local changes)?$", text, re.M)
    if not run:
        missing(f"run name in {path}")
    if not commit:
        missing(f"commit in {path}")
    digests = {name: digest for digest, name in re.findall(r"^([0-9a-f]{64})  (\S+)$", text, re.M)}
    return {"path": path, "run": run.group(1).strip(), "commit": commit.group(1),
            "local": bool(commit.group(2)), "digests": digests}


def handoff_file(build, manifest, level, name):
    path = os.path.join(build, "handoff", level, name)
    if not os.path.isfile(path):
        missing(path)
    key = f"{level}/{name}"
    if key not in manifest["digests"]:
        missing(f"{key} in {manifest['path']}")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != manifest["digests"][key]:
        raise FigureError(f"{path} differs from its digest in {manifest['path']}")
    return path


# LEF

def read_lef(path, level):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != level:
        missing(f"MACRO {level} in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        missing(f"SIZE of {level} in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer,) + tuple(float(word) for word in words[1:5]))
        if not direction or not rects:
            missing(f"direction or shape of pin {name} in {path}")
        pins[name] = {"direction": DIRECTIONS.get(direction.group(1), direction.group(1).lower()),
                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
    return {"path": path, "width": float(size.group(1)), "height": float(size.group(2)),
            "symmetry": re.search(r"^\s*SYMMETRY (.+?) ;", body, re.M), "pins": pins}


def macro_size(build, master):
    path = os.path.join(build, "platform", "asap7", "lef", f"{master}.lef")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read_text(path), re.M)
    if not size:
        missing(f"SIZE of {master} in {path}")
    return float(size.group(1)), float(size.group(2))


def pin_side(rect, lef):
    _, x1, y1, x2, y2 = rect
    if x1 <= 0:
        return "west"
    if x2 >= lef["width"]:
        return "east"
    if y1 <= 0:
        return "south"
    if y2 >= lef["height"]:
        return "north"
    return None


def port_rows(lef, groups):
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    taken = {}
    rows = []
    for interface, label, pattern in groups:
        names = [name for name in signals if re.fullmatch(pattern, name)]
        if not names:
            missing(f"pins of {label} in {lef['path']}")
        for name in names:
            if name in taken:
                raise FigureError(f"pin {name} of {lef['path']} falls in both {taken[name]} and {label}")
            taken[name] = label

        bases = {}
        for name in names:
            base = re.sub(r"\[\d+\]$", "", name)
            bases[base] = bases.get(base, 0) + 1
        counts = sorted(set(bases.values()))
        width = str(counts[0]) if len(counts) == 1 else ", ".join(map(str, counts))
        if len(bases) > 1 and len(counts) == 1:
            width += " each"

        sides = set()
        layers = set()
        along = []
        for name in names:
            rect = signals[name]["rects"][0]
            side = pin_side(rect, lef)
            if side is None:
                raise FigureError(f"pin {name} of {lef['path']} is on no edge of the die")
            sides.add(side)
            layers.add(rect[0])
            along.append((rect[2] + rect[4]) / 2 if side in ("west", "east") else (rect[1] + rect[3]) / 2)
        axis = "y" if sides <= {"west", "east"} else "x" if sides <= {"north", "south"} else None
        if axis is None:
            raise FigureError(f"pins of {label} in {lef['path']} lie on crossing edges ({listing(sorted(sides))})")
        low, high = min(along), max(along)
        span = f"{axis} {um(low)}" if low == high else f"{axis} {um(low)} to {um(high)}"
        direction = ", ".join(sorted({signals[name]["direction"] for name in names}))
        rows.append([interface, label, direction, width, ", ".join(sorted(sides)), ", ".join(sorted(layers)), span])

    stray = sorted(set(signals) - set(taken))
    if stray:
        raise FigureError(f"pin {stray[0]} of {lef['path']} is in no port group ({len(stray)} such pins)")
    return rows, signals


def pin_sizes(signals):
    sizes = {}
    for name, pin in signals.items():
        layer, x1, y1, x2, y2 = pin["rects"][0]
        sizes.setdefault((layer, round(x2 - x1, 3), round(y2 - y1, 3)), []).append(name)
    ranked = sorted(sizes.items(), key=lambda entry: -len(entry[1]))
    (layer, width, height), _ = ranked[0]
    text = f"Signal pins are {layer} rectangles of {width:.3f} x {height:.3f} um on the die edge"
    others = [f"{listing(names) if len(names) <= 3 else f'{len(names)} pins'} {w:.3f} x {h:.3f} um on {lay}"
              for (lay, w, h), names in ranked[1:]]
    return text + (f" ({listing(others)})." if others else ".")


def supply_rows(level, lef):
    rows = []
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if not pin:
            missing(f"supply pin {net} in {lef['path']}")
        rects = pin["rects"]
        vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in rects)
        widths = sorted({round(x2 - x1 if vertical else y2 - y1, 3) for _, x1, y1, x2, y2 in rects})
        starts = sorted({round(x1 if vertical else y1, 3) for _, x1, y1, x2, y2 in rects})
        pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
        extent = (f"x {um(min(r[1] for r in rects))} to {um(max(r[3] for r in rects))}, "
                  f"y {um(min(r[2] for r in rects))} to {um(max(r[4] for r in rects))}")
        rows.append([level, net, ", ".join(sorted({r[0] for r in rects})), str(len(rects)),
                     ", ".join(f"{w:g}" for w in widths), extent,
                     ", ".join(f"{p:g}" for p in pitches) if pitches else "one strap"])
    return rows


# Liberty

LIBERTY_TOKEN = re.compile(r"""\s*(?:
      (?P<comment>/\*.*?\*/)
    | (?P<close>\})
    | (?P<head>[\w.]+)\s*\((?P<args>(?:[^()"]|"[^"]*")*)\)\s*(?P<tail>[{;]?)
    | (?P<name>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n|$)
    )""", re.S | re.X)


def new_group(kind, args):
    return {"kind": kind, "name": args.strip().strip('"'), "args": args, "attributes": {},
            "complex": {}, "groups": []}


def read_liberty(path):
    text = read_text(path)
    stack = [new_group("file", "")]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise FigureError(f"cannot read {path} at line {line}")
            break
        position = match.end()
        if match.group("comment"):
            continue
        if match.group("close"):
            if len(stack) == 1:
                raise FigureError(f"unbalanced braces in {path}")
            stack.pop()
        elif match.group("head"):
            if match.group("tail") == "{":
                group = new_group(match.group("head"), match.group("args"))
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["complex"][match.group("head")] = match.group("args")
        else:
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise FigureError(f"unbalanced braces in {path}")
    return stack[0]


def values(args):
    return [float(word) for word in args.replace('"', "").replace("\\", "").split(",") if word.strip()]


def liberty_cell(path, level):
    library = next((group for group in read_liberty(path)["groups"] if group["kind"] == "library"), None)
    if library is None:
        missing(f"library group in {path}")
    cell = next((group for group in library["groups"] if group["kind"] == "cell" and group["name"] == level), None)
    if cell is None:
        missing(f"cell {level} in {path}")
    templates = {group["name"]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attributes"].setdefault("direction", group["attributes"].get("direction", ""))
                    pins[member["name"]] = member
    return {"path": path, "pins": pins, "templates": templates}


def arcs(liberty, pin_name, timing_type, clock):
    pin = liberty["pins"].get(pin_name)
    if pin is None:
        missing(f"pin {pin_name} in {liberty['path']}")
    found = []
    for group in pin["groups"]:
        if group["kind"] != "timing" or group["attributes"].get("timing_type") != timing_type:
            continue
        related = group["attributes"].get("related_pin")
        if related is not None and related != clock:
            continue
        found.append(group)
    return found


def scalar(liberty, pin_name, timing, kind):
    table_group = next((group for group in timing["groups"] if group["kind"] == kind), None)
    if table_group is None or "values" not in table_group["complex"]:
        missing(f"{kind} of {timing['attributes']['timing_type']} at {pin_name} in {liberty['path']}")
    found = values(table_group["complex"]["values"])
    if len(found) != 1:
        raise FigureError(f"{kind} of {timing['attributes']['timing_type']} at {pin_name} in "
                          f"{liberty['path']} is a table, not one value")
    return found[0]


def at_load(liberty, pin_name, timing, kind, load):
    table_group = next((group for group in timing["groups"] if group["kind"] == kind), None)
    if table_group is None or "values" not in table_group["complex"]:
        missing(f"{kind} of clk to {pin_name} in {liberty['path']}")
    index = table_group["complex"].get("index_1")
    if index is None:
        template = liberty["templates"].get(table_group["name"])
        index = template["complex"].get("index_1") if template else None
    if index is None:
        missing(f"load index of {kind} at {pin_name} in {liberty['path']}")
    loads = values(index)
    delays = values(table_group["complex"]["values"])
    if len(loads) != len(delays):
        raise FigureError(f"{kind} at {pin_name} in {liberty['path']} is not a table of load alone")
    nearest = min(range(len(loads)), key=lambda position: abs(loads[position] - load))
    return loads[nearest], delays[nearest]


def clock_figures(liberty, clock):
    pin = liberty["pins"].get(clock)
    if pin is None:
        missing(f"clock pin {clock} in {liberty['path']}")
    if "capacitance" not in pin["attributes"]:
        missing(f"capacitance of {clock} in {liberty['path']}")
    figures = {"capacitance": number(pin["attributes"]["capacitance"])}
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        timing = next((group for group in pin["groups"] if group["kind"] == "timing"
                       and group["attributes"].get("timing_type") == kind), None)
        if timing is None:
            missing(f"{kind} at {clock} in {liberty['path']}")
        figures[kind] = (scalar(liberty, clock, timing, "cell_rise"), scalar(liberty, clock, timing, "cell_fall"))
    return figures


# SDC

def read_sdc(path):
    text = read_text(path)
    clock = re.search(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports (\S+?)\]", text, re.M)
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", text, re.M)
    if not clock:
        missing(f"create_clock in {path}")
    if not load:
        missing(f"set_load on all outputs in {path}")
    return {"clock": clock.group(1), "period": float(clock.group(2)), "port": clock.group(3),
            "load": float(load.group(1))}


def read_mode_sdc(build, manifest, level, mode):
    found = [read_sdc(handoff_file(build, manifest, level, f"{level}_{mode}_{suffix}.sdc")) for _, suffix in CORNERS]
    if any(sdc != found[0] for sdc in found[1:]):
        raise FigureError(f"the {mode} SDCs of {level} differ in their clock or output load between corners")
    return found[0]


# sign-off reports

def read_report(build, level, manifest):
    path = os.path.join(build, "signoff", level, "report.json")
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise FigureError(f"cannot read {path}: {error}")
    if report.get("top") != level:
        raise FigureError(f"{path} is the report of {report.get('top')}, not {level}")

    # the report must judge the layout that was handed off
    inputs = report.get("inputs", {})
    layout = next((digest for name, digest in inputs.items() if re.search(rf"(^|/){level}/final\.gds$", name)), None)
    if layout is None:
        missing(f"{level}/final.gds among the inputs of {path}")
    if layout != manifest["digests"].get(f"{level}/{level}.gds"):
        raise FigureError(f"{path} judged another layout than {level}/{level}.gds of {manifest['path']}")
    report["path"] = path
    return report


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        missing(f"figure {key} in {report['path']}")
    return float(value)


def check_item(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    missing(f"item {name} of check {check} in {report['path']}")


# top layout

def read_def(path):
    if not os.path.isfile(path):
        missing(path)
    layout = {"path": path, "units": None, "die": None, "rows": [], "tracks": {}, "blockages": {}, "components": []}
    section = None
    statement = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += " " + text
                if text.endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if match and (match.group(2) == "tsa_band" or match.group(2).startswith("fakeram7_")):
                        layout["components"].append(match.groups())
                    statement = ""
                continue
            if section == "blockages":
                match = re.match(r"- LAYER (\S+)", text)
                if match:
                    layout["blockages"][match.group(1)] = layout["blockages"].get(match.group(1), 0) + 1
                if text.startswith("END BLOCKAGES"):
                    break
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                layout["die"] = [int(word) for word in re.findall(r"-?\d+", text)]
            elif text.startswith("ROW "):
                words = text.split()
                layout["rows"].append((int(words[3]), int(words[4])))
            elif text.startswith("TRACKS "):
                words = text.split()
                layout["tracks"][(words[1], words[-2])] = int(words[4])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("BLOCKAGES "):
                section = "blockages"
            elif text.startswith(("SPECIALNETS ", "NETS ")):
                break
    for item in ("units", "die"):
        if layout[item] is None:
            missing(f"{item} in {path}")
    if not layout["rows"]:
        missing(f"rows in {path}")
    return layout


# own checks

def read_scan(build, name, level):
    path = os.path.join(build, "checks", f"{name}.log")
    text = read_text(path)
    passed = re.search(rf"^scan_shift: PASS {level}, (\d+) chains, (\d+) flops", text, re.M)
    if not passed:
        missing(f"the PASS line of {level} in {path}")
    traces = {int(chain): (int(flops), parts) for chain, flops, parts in
              re.findall(r"^scan trace: chain (\d+) has (\d+) flops \((.*?)\)", text, re.M)}
    shifts = {int(chain): (int(flops), polarity) for chain, flops, polarity in
              re.findall(r"^scan_shift: chain (\d+) shifts through (\d+) flops, (inverted|not inverted)", text, re.M)}
    chains = int(passed.group(1))
    rows = []
    for chain in range(chains):
        if chain not in traces or chain not in shifts:
            missing(f"length of chain {chain} in {path}")
        if traces[chain][0] != shifts[chain][0]:
            raise FigureError(f"chain {chain} in {path} is traced with {traces[chain][0]} flops "
                              f"and shifted through {shifts[chain][0]}")
        rows.append((chain, traces[chain][0], traces[chain][1], shifts[chain][1]))
    if sum(row[1] for row in rows) != int(passed.group(2)):
        raise FigureError(f"the chains in {path} do not add up to {passed.group(2)} flops")
    return chains, int(passed.group(2)), rows


# sections

def run_section(run, manifest):
    built = f"commit {manifest['commit'][:12]}" + (" with local changes" if manifest["local"] else "")
    return [f"The figures of this note come from the hand-off views and sign-off reports of run {run}, "
            f"with the hand-off written at {built}."]


def outline_section(build, views, reports):
    top = views["tsa_top"]["lef"]
    band = views["tsa_band"]["lef"]
    layout = read_def(os.path.join(build, "tsa_top", "final.def"))
    scale = layout["units"]

    die_width = figure(reports["tsa_top"], "die_width_um")
    die_height = figure(reports["tsa_top"], "die_height_um")
    for source, width, height in ((top["path"], top["width"], top["height"]),
                                  (layout["path"], layout["die"][2] / scale, layout["die"][3] / scale)):
        if abs(width - die_width) > 0.001 or abs(height - die_height) > 0.001:
            raise FigureError(f"die of {source} ({width} x {height} um) differs from sign-off's "
                              f"({die_width} x {die_height} um)")
    core_x = min(x for x, _ in layout["rows"]) / scale
    core_y = min(y for _, y in layout["rows"]) / scale
    core_width = figure(reports["tsa_top"], "core_width_um")
    core_height = figure(reports["tsa_top"], "core_height_um")

    rows = [
        ["die", f"{um(die_width)} x {um(die_height)} um, origin at the lower left"],
        ["core", f"{um(core_width)} x {um(core_height)} um, lower-left corner at ({um(core_x)}, {um(core_y)})"],
        ["symmetry", f"{top['symmetry'].group(1)}" if top["symmetry"] else "none declared in the abstract"],
    ]

    partitions = sorted((name, int(x) / scale, int(y) / scale, DEF_ORIENTATIONS.get(orient, orient))
                        for name, master, x, y, orient in layout["components"] if master == "tsa_band")
    if not partitions:
        missing(f"tsa_band instances in {layout['path']}")
    rows.append(["partition", f"{um(band['width'])} x {um(band['height'])} um"])
    for name, x, y, orientation in partitions:
        rows.append([name, f"lower-left corner at ({um(x)}, {um(y)}), {orientation}"])

    srams = [(master, int(x) / scale, int(y) / scale, DEF_ORIENTATIONS.get(orient, orient))
             for name, master, x, y, orient in layout["components"] if master.startswith("fakeram7_")]
    if not srams:
        missing(f"splitter SRAMs in {layout['path']}")
    columns = sorted({x for _, x, _, _ in srams})
    column_ends = []
    for position, x in enumerate(columns):
        members = [sram for sram in srams if sram[1] == x]
        masters = sorted({master for master, _, _, _ in members})
        sizes = {master: macro_size(build, master) for master in masters}
        right = max(x + sizes[master][0] for master, _, _, _ in members)
        top_edge = max(y + sizes[master][1] for master, _, y, _ in members)
        bottom = min(y for _, _, y, _ in members)
        column_ends.append(right)
        label = "west" if position == 0 else "east" if position == len(columns) - 1 else f"{position + 1}."
        rows.append([f"SRAMs, {label} column",
                     f"{len(members)} {', '.join(masters)}, {', '.join(sorted({m[3] for m in members}))}, "
                     f"x {um(x)} to {um(right)}, y {um(bottom)} to {um(top_edge)}"])

    xs = sorted({x for _, x, _, _ in partitions})
    ys = sorted({y for _, _, y, _ in partitions})
    gaps = [f"{um(xs[0] - max(column_ends))} um from the SRAMs to the first partition column"]
    gaps += [f"{um(b - a - band['width'])} um between partition columns" for a, b in zip(xs, xs[1:])]
    gaps += [f"{um(b - a - band['height'])} um between partition rows" for a, b in zip(ys, ys[1:])]
    rows.append(["channels", listing(gaps)])

    tracks = layout["tracks"].get(("X", "M7"))
    reserved = layout["blockages"].get("M7")
    if tracks is None:
        missing(f"vertical M7 tracks in {layout['path']}")
    if reserved is None:
        missing(f"M7 obstructions in {layout['path']}")
    rows.append(["reserved M7 tracks", f"{reserved:,} of {tracks:,} vertical tracks, each over the full height"])
    return table(["Item", "Value"], rows)


def ports_section(lef, groups):
    rows, signals = port_rows(lef, groups)
    sides = {}
    for pin in signals.values():
        side = pin_side(pin["rects"][0], lef)
        sides[side] = sides.get(side, 0) + 1
    ranked = sorted(sides.items(), key=lambda entry: -entry[1])
    counts = f"The {ranked[0][0]} edge holds {ranked[0][1]:,} signal pins"
    counts += "".join(f", the {side} edge {count:,}" for side, count in ranked[1:-1])
    counts += "".join(f" and the {side} edge {count:,}" for side, count in ranked[1:][-1:]) + "."
    lines = table(["Interface", "Ports", "Dir", "Width", "Side", "Layer", "Pin centres (um)"], rows)
    return lines + ["", f"{pin_sizes(signals)} {counts}"]


def supply_section(views):
    rows = []
    for level in LEVELS:
        rows += supply_rows(level, views[level]["lef"])
    return table(["Level", "Net", "Layer", "Pins", "Width (um)", "Extent (um)", "Pitch (um)"], rows)


def clock_section(views, reports):
    rows = []
    notes = []
    for level in LEVELS:
        sdc = views[level]["sdc"]["func"]
        per_corner = {corner: clock_figures(views[level]["lib"][corner], sdc["port"]) for corner, _ in CORNERS}
        arrival = [figure(reports[level], f"clock_arrival_{sdc['clock']}_func_{corner}_ns") * 1000
                   for corner, _ in CORNERS]
        rows.append([f"{level}, mean register clock arrival (sign-off)"] + [f"{ps(value)} ps" for value in arrival])
        for kind in ("max_clock_tree_path", "min_clock_tree_path"):
            rows.append([f"{level}, {kind}, rise and fall"] +
                        [f"{ps(per_corner[corner][kind][0])}, {ps(per_corner[corner][kind][1])} ps"
                         for corner, _ in CORNERS])
        rows.append([f"{level}, {sdc['port']} pin capacitance"] +
                    [f"{per_corner[corner]['capacitance']:.2f} fF" for corner, _ in CORNERS])
        inverted = [corner for corner, _ in CORNERS
                    if min(per_corner[corner]["min_clock_tree_path"]) > max(per_corner[corner]["max_clock_tree_path"])]
        if inverted:
            notes.append(f"In the {level} views the min_clock_tree_path exceeds the max_clock_tree_path at "
                         f"{listing(inverted)}.")
    lines = table(["Figure", "SS", "TT", "FF"], rows)
    return lines + ([""] + [" ".join(notes)] if notes else [])


def outputs_section(views):
    lef = views["tsa_top"]["lef"]
    sdc = views["tsa_top"]["sdc"]["func"]
    outputs = sorted(name for name, pin in lef["pins"].items()
                     if pin["direction"] == "out" and pin["use"] not in ("POWER", "GROUND"))
    taken = set()
    rows = []
    indices = set()
    for label, pattern in TOP_OUTPUTS:
        names = [name for name in outputs if re.fullmatch(pattern, name)]
        if not names:
            missing(f"outputs of {label} in {lef['path']}")
        taken.update(names)
        row = [label]
        for corner, _ in CORNERS:
            liberty = views["tsa_top"]["lib"][corner]
            delays = []
            for name in names:
                timing = arcs(liberty, name, "rising_edge", sdc["port"])
                if not timing:
                    missing(f"clock-to-output arc of {name} in {liberty['path']}")
                for kind in ("cell_rise", "cell_fall"):
                    load, delay = at_load(liberty, name, timing[0], kind, sdc["load"])
                    indices.add(load)
                    delays.append(delay)
            row.append(f"{ps(min(delays))} to {ps(max(delays))}")
        rows.append(row)
    stray = sorted(set(outputs) - taken)
    if stray:
        raise FigureError(f"output {stray[0]} of {lef['path']} is in no output group")
    loads = listing(f"{load:g} fF" for load in sorted(indices))
    return [f"Clock to output in ps at the {sdc['port']} pin, rise and fall together, from the hand-off Liberty "
            f"at its load index of {loads}, the nearest to the {sdc['load']:g} fF of the functional SDC:", ""] + \
        table(["Outputs", "SS", "TT", "FF"], rows)


def inputs_section(views):
    lef = views["tsa_top"]["lef"]
    sdc = views["tsa_top"]["sdc"]["func"]
    inputs = sorted(name for name, pin in lef["pins"].items()
                    if pin["direction"] == "in" and pin["use"] not in ("POWER", "GROUND") and name != sdc["port"])
    taken = set()
    rows = []
    for label, pattern, expected in TOP_INPUTS:
        names = [name for name in inputs if re.fullmatch(pattern, name)]
        if not names:
            missing(f"inputs of {label} in {lef['path']}")
        taken.update(names)
        row = [label]
        for corner, _ in CORNERS:
            liberty = views["tsa_top"]["lib"][corner]
            cells = []
            for check in ("setup", "hold"):
                worst = None
                for name in names:
                    timing = arcs(liberty, name, f"{check}_rising", sdc["port"])
                    if not timing:
                        if check in expected:
                            missing(f"{check} arc of {name} in {liberty['path']}")
                        continue
                    for group in timing:
                        for kind in ("rise_constraint", "fall_constraint"):
                            value = scalar(liberty, name, group, kind)
                            worst = value if worst is None else max(worst, value)
                cells.append("no arc" if worst is None else ps(worst))
            row.append(", ".join(cells))
        rows.append(row)
    stray = sorted(set(inputs) - taken)
    if stray:
        raise FigureError(f"input {stray[0]} of {lef['path']} is in no input group")
    return [f"Setup and hold in ps at the {sdc['port']} pin, worst bit of each group, from the hand-off Liberty:", ""] + \
        table(["Inputs", "SS setup, hold", "TT setup, hold", "FF setup, hold"], rows)


def scan_section(build):
    top_chains, top_flops, top_rows = read_scan(build, "scan-top", "tsa_top")
    band_chains, band_flops, band_rows = read_scan(build, "scan-band", "tsa_band")
    rows = []
    for chain, flops, parts, polarity in top_rows:
        segments = []
        for part in parts.split(","):
            flops_in, instance = part.split(" in ")
            name = "top segment" if instance.strip() == "tsa_top" else instance.strip()
            segments.append(f"{name} ({int(flops_in):,})")
        path = ", ".join(segments)
        rows.append([f"tsa_top {chain}", f"scan_in[{chain}], {path}, scan_out[{chain}]", f"{flops:,}", polarity])
    for chain, flops, parts, polarity in band_rows:
        rows.append([f"tsa_band {chain}", f"scan_in[{chain}] to scan_out[{chain}]", f"{flops:,}", polarity])
    return table(["Chain", "Path", "Flip-flops", "Data at scan_out"], rows) + [
        "", f"The {top_chains} chains of tsa_top hold all {top_flops:,} of its scan flip-flops, those of the "
            f"partitions included, and the {band_chains} chains of tsa_band hold its {band_flops:,}."]


def ir_section(reports):
    rows = []
    totals = {}
    for level in LEVELS:
        report = reports[level]
        worst = 0.0
        for rail in ("VDD", "VSS"):
            text = check_item(report, "ir", f"drop/{rail}")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
            if not match:
                missing(f"drop, limit and place of {rail} in check ir of {report['path']}")
            drop, limit, millivolts = (float(match.group(index)) for index in (1, 2, 3))
            worst = max(worst, drop)
            rows.append([level, rail, f"{drop:.3f}% ({millivolts:g} mV)", f"{limit:g}%",
                         f"``{match.group(4)}`` at ({match.group(5)}, {match.group(6)})"])
            total = totals.setdefault(rail, [0.0, 0.0])
            total[0] += drop
            total[1] += limit
        if abs(worst - figure(report, "ir_drop_pct")) > 0.0005:
            raise FigureError(f"the rails of check ir in {report['path']} disagree with its figure ir_drop_pct")
    for rail, (drop, limit) in totals.items():
        rows.append(["both levels", rail, f"{drop:.3f}%", f"{limit:g}%", "sum of the two levels"])
    sources = " ".join(reports["tsa_top"]["checks"]["ir"].get("notes", []))
    points = re.search(r"VDD at the (\d+) points .*?VSS at the (\d+) points", sources)
    if not points:
        missing(f"the number of supply points in the notes of check ir in {reports['tsa_top']['path']}")
    return table(["Level", "Rail", "Drop", "Limit", "Worst at (um)"], rows) + [
        "", f"The top's analysis took VDD from {points.group(1)} and VSS from {points.group(2)} points on the "
            f"M9 straps."]


def power_section(reports):
    rows = []
    condition = None
    for level in LEVELS:
        report = reports[level]
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", check_item(report, "power", "total"))
        if not match:
            missing(f"workload, mode and corner in check power of {report['path']}")
        if condition and condition != match.groups():
            raise FigureError(f"the power of {report['path']} was taken on another run, mode or corner")
        condition = match.groups()
        rows.append([level] + [mw(figure(report, key)) for key in
                               ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw")])
    return [f"Power in mW at {condition[2]}, mode {condition[1]}, on the bench run {condition[0]}:", ""] + \
        table(["Level", "Total", "Macros", "Clock", "Leakage"], rows)


def signoff_section(reports):
    verdicts = []
    for level in LEVELS:
        report = reports[level]
        if "verdict" not in report:
            missing(f"verdict in {report['path']}")
        checks = report.get("checks", {})
        passed = sum(1 for check in checks.values() if check.get("status") == "pass")
        failed = []
        for name, check in checks.items():
            if check.get("status") == "fail":
                items = [item["name"] for item in check.get("items", []) if item.get("status") == "fail"]
                failed.append(f"{name} ({', '.join(items)})" if items else name)
        verdicts.append([level, f"SIGNOFF {report['verdict']}", str(passed), ", ".join(failed) or "none"])

    slacks = []
    for level in LEVELS:
        for mode in MODES:
            slacks.append([level, mode] +
                          [ps(figure(reports[level], f"{check}_slack_{mode}_{corner}_ns") * 1000)
                           for check in ("setup", "hold") for corner, _ in CORNERS])
    return table(["Level", "Verdict", "Checks passed", "Checks failed"], verdicts) + [
        "", "Worst slack in ps after routing, with extracted parasitics:", ""] + \
        table(["Level", "Mode", "Setup SS", "Setup TT", "Setup FF", "Hold SS", "Hold TT", "Hold FF"], slacks)


def generate(build, label):
    manifest = read_manifest(build)
    run = label or manifest["run"]
    if run == "unnamed":
        raise FigureError(f"{manifest['path']} names no run (run unnamed), so give the run label")

    views = {}
    for level in LEVELS:
        views[level] = {
            "lef": read_lef(handoff_file(build, manifest, level, f"{level}.lef"), level),
            "lib": {corner: liberty_cell(handoff_file(build, manifest, level, f"{level}_{suffix}.lib"), level)
                    for corner, suffix in CORNERS},
            "sdc": {mode: read_mode_sdc(build, manifest, level, mode) for mode in MODES},
        }
    reports = {level: read_report(build, level, manifest) for level in LEVELS}

    sections = [
        ("run", run_section(run, manifest)),
        ("outline", outline_section(build, views, reports)),
        ("ports", ports_section(views["tsa_top"]["lef"], TOP_PORTS)),
        ("clock", clock_section(views, reports)),
        ("outputs", outputs_section(views)),
        ("inputs", inputs_section(views)),
        ("scan", scan_section(build)),
        ("supply", supply_section(views)),
        ("ir", ir_section(reports)),
        ("power", power_section(reports)),
        ("partition ports", ports_section(views["tsa_band"]["lef"], BAND_PORTS)),
        ("signoff", signoff_section(reports)),
    ]
    commit = manifest["commit"] + (" with local changes" if manifest["local"] else "")
    lines = [f".. Generated by scripts/integration_figures.py from the hand-off views and sign-off reports of "
             f"run {run}, commit {commit}. Do not edit.", ""]
    for name, body in sections:
        lines += [f".. begin {name}", ""] + body + ["", f".. end {name}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes from one build.")
    parser.add_argument("build", help="build folder after make signoff")
    parser.add_argument("run", nargs="?", help="run label, if the manifest names none")
    parser.add_argument("-o", "--output", help="file to write, replaced only when every figure is found")
    arguments = parser.parse_args()

    try:
        text = generate(arguments.build, arguments.run)
    except FigureError as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    if arguments.output:
        with open(arguments.output + ".tmp", "w") as stream:
            stream.write(text)
        os.replace(arguments.output + ".tmp", arguments.output)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
