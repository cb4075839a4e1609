#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Holds placed layouts to the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MAX_CHANNEL_UM = 12.0
UTILIZATION_TOLERANCE = 0.01
EPSILON = 0.002
PIN_INSET = 0.1

# Edges of the top's ports, as the specification gives them.
TOP_PIN_EDGES = [
    ("alloc_*", {"west_north"}),
    ("reg_*", {"west_south"}),
    ("cmp_*", {"south"}),
    ("lsf_*", {"notch_west", "notch_south"}),
    ("commit_*", {"north"}),
    ("flush_*", {"north"}),
    ("clk", {"west_north", "west_south"}),
    ("rst_n", {"west_north", "west_south"}),
    ("scan_*", {"west_north", "west_south"}),
]

# The ECO revision moves the commit bus into the north strip's mouth on
# the west edge, beside the allocation pins. Its pins keep this far
# inside each end of the mouth.
ECO_PIN_EDGES = [(pattern, {"west_mouth"} if pattern == "commit_*" else edges) for pattern, edges in TOP_PIN_EDGES]
MOUTH_MARGIN = 0.5


class Report:
    def __init__(self, listed=(), pending=""):
        self.failures = 0
        self.misses = 0
        self.listed = set(listed)
        self.pending = pending

    def check(self, ok, what, detail="", key=None):
        text = f"{what}{'  (' + detail + ')' if detail else ''}"
        if ok:
            print(f"PASS  {text}")
        elif key is not None and key in self.listed:
            print(f"MISS  {text}, listed in {self.pending} as {key}")
            self.misses += 1
        else:
            print(f"FAIL  {text}")
            self.failures += 1

    def note(self, what):
        print(f"      {what}")


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    """Reads the plain 'set name value' lines of a flow settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            value = text[start:].split()[0]
        settings[match.group(1)] = value
    return settings


def read_lef_macros(paths):
    """Sizes and pin directions of LEF macros."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    um = lambda value: float(value) / units

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    points = [(um(x), um(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        design["rows"].append((um(x), um(y), um(x + count_x * step_x), um(y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": um(x), "y": um(y), "orient": orient}
        elif re.search(r"-\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name[0]] = {"master": name[1], "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        pin = {"net": name.group(2), "use": "SIGNAL", "layer": None, "at": None}
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if layer and placed:
            pin["layer"] = layer.group(1)
            x, y = um(placed.group(1)), um(placed.group(2))
            x1, y1, x2, y2 = (um(value) for value in layer.groups()[1:])
            if placed.group(3) in ("S", "FS", "N", "FN"):
                sign = -1 if placed.group(3) in ("S", "FN") else 1
                flip = -1 if placed.group(3) in ("S", "FS") else 1
                xs = sorted((x + sign * x1, x + sign * x2))
                ys = sorted((y + flip * y1, y + flip * y2))
            else:
                xs = sorted((x + y1, x + y2))
                ys = sorted((y + x1, y + x2))
            pin["box"] = (xs[0], ys[0], xs[1], ys[1])
            pin["at"] = ((xs[0] + xs[1]) / 2, (ys[0] + ys[1]) / 2)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pin["direction"] = direction.group(1) if direction else "INPUT"
        design["pins"][name.group(1)] = pin

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        body = re.split(r"\+\s+(?:ROUTED|USE|WEIGHT|SOURCE)", entry)[0]
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Geometry
# ============================================================================

def bbox(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def close(a, b):
    return abs(a - b) < EPSILON


# ============================================================================
# Scan chains
# ============================================================================

def next_links(design, loads, net_of, net, depth=0):
    """SI pins and scan outputs that a net reaches, also through repeaters
    that timing repair put into the link."""
    nexts, outputs = [], []
    for instance, pin in loads.get(net, []):
        if instance == "PIN":
            if unescape(pin).startswith("scan_out"):
                outputs.append(unescape(pin))
        elif pin == "SI":
            nexts.append(instance)
        elif pin == "A" and depth < 64 and re.match(r"(BUF|INV|HB|CKINV)", design["components"][instance]["master"]):
            more = next_links(design, loads, net_of, net_of.get((instance, "Y")), depth + 1)
            nexts += more[0]
            outputs += more[1]
    return nexts, outputs


def trace_chains(design, macros):
    """Follows each scan_in port through SI pins to a scan_out port."""
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    chains = {}
    for port, pin in design["pins"].items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", unescape(port))
        if not match:
            continue
        chain = int(match.group(1))
        flops = []
        net = pin["net"]
        end = None
        for _ in range(100000):
            nexts, outputs = next_links(design, loads, net_of, net)
            if outputs and not nexts:
                end = outputs[0]
                break
            if len(nexts) != 1:
                break
            flops.append(nexts[0])
            net = net_of.get((nexts[0], "QN"))
            if net is None:
                break
        chains[chain] = {"flops": flops, "end": end}
    return chains, net_of


def clock_root(design, macros, net_of, instance):
    driver_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            master = design["components"].get(inst, {}).get("master")
            if master in macros and macros[master]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (inst, pin)
    clock_root.driver_of = driver_of
    net = net_of.get((instance, "CLK"))
    for _ in range(64):
        driver = driver_of.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return unescape(driver[1])
        for pin in ("CLK", "A"):
            if (driver[0], pin) in net_of:
                net = net_of[(driver[0], pin)]
                break
        else:
            return None
    return None


def check_chains(report, level, design, macros, settings):
    expected = {}
    for chain, clock in re.findall(r"\{(\d+)\s+(\S+)\}", settings["scan_chains"]):
        expected[int(chain)] = clock
    if not expected:
        report.check(False, f"{level}: scan chains named in the flow settings")
        return
    chains, net_of = trace_chains(design, macros)
    stitched = {chain: info for chain, info in chains.items() if info["flops"] and info["end"]}
    own = {chain: info for chain, info in stitched.items() if chain in expected}
    report.check(sorted(own) == sorted(expected), f"{level}: scan chains {sorted(expected)} stitched",
                 f"found {sorted(own)}")
    sync = settings.get("sync_pattern", "*sync*")
    roots_cache = {}
    for chain, info in sorted(own.items()):
        roots = set()
        for flop in info["flops"]:
            if flop not in roots_cache:
                roots_cache[flop] = clock_root(design, macros, net_of, flop)
            roots.add(roots_cache[flop])
        report.check(roots == {expected[chain]}, f"{level}: chain {chain} on {expected[chain]} alone",
                     f"{len(info['flops'])} flops, clocks {sorted(str(root) for root in roots)}")
        last = unescape(info["flops"][-1])
        report.check(not fnmatch.fnmatchcase(last, sync), f"{level}: chain {chain} ends off a synchronizer", last)


# ============================================================================
# Slice
# ============================================================================

def check_slice(report, directory, flow, macros):
    settings = read_settings(os.path.join(flow, "rob_slice", "setup.tcl"))
    design = read_def(os.path.join(directory, "place.def"))
    floorplan = json.load(open(os.path.join(directory, "floorplan.json")))

    target = float(settings["utilization"])
    synthesized = floorplan["synth_utilization"]
    report.check(abs(synthesized - target) <= UTILIZATION_TOLERANCE,
                 f"slice: utilization of the synthesized netlist {100 * synthesized:.1f}%",
                 f"target {100 * target:.0f}%", key="slice_utilization")

    die = bbox(design["die"])
    core = bbox([(x1, y) for x1, y, _, _ in design["rows"]] + [(x2, y + 0.27) for _, y, x2, _ in design["rows"]])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        if component["master"] in macros and component.get("x") is not None:
            width, height = macros[component["master"]]["size"]
            used += width * height
    report.note(f"slice: placed utilization {100 * used / core_area:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core, "
                f"aspect {(die[2] - die[0]) / (die[3] - die[1]):.2f}")

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {}
    for name, pin in signal_pins.items():
        x1, y1, x2, y2 = pin["box"]
        edge = "north" if close(y2, die[3]) else "south" if close(y1, die[1]) else "west" if close(x1, die[0]) else "east" if close(x2, die[2]) else "inside"
        edges.setdefault(edge, []).append(name)
    report.check(set(edges) <= {"north"}, "slice: every signal pin on the north edge",
                 ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items())))

    for name, component in design["components"].items():
        if component["master"] != settings["macro_master"]:
            continue
        if component.get("x") is None:
            report.check(False, f"slice: macro {unescape(name)} placed", component["status"])
            continue
        box = placed_box(component, macros)
        pin_x = box[0] if component["orient"] in ("N", "FS") else box[2]
        back_x = box[2] if pin_x == box[0] else box[0]
        inside = box[0] >= core[0] - EPSILON and box[2] <= core[2] + EPSILON and box[1] >= core[1] - EPSILON and box[3] <= core[3] + EPSILON
        flush = close(back_x, core[0]) or close(back_x, core[2])
        facing = core[0] + EPSILON < pin_x < core[2] - EPSILON
        south = close(box[1], core[1])
        report.check(inside and flush and facing and south,
                     f"slice: macro {unescape(name)} in a south corner, flush with the core, pins facing the logic",
                     f"{component['orient']} at ({box[0]:.3f}, {box[1]:.3f})")

    top_layer = settings["signal_layers"].split("-")[-1]
    report.check(top_layer == "M6", "slice: signal layers end on M6", settings["signal_layers"])
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply_layers == {"M6"}, "slice: supply pins on M6", ", ".join(sorted(map(str, supply_layers))))
    high = {layer for layer in design["special_layers"] if int(layer[1:]) > 6}
    report.check(not high, "slice: power grid at or below M6", ", ".join(sorted(design["special_layers"])))

    check_chains(report, "slice", design, macros, settings)


# ============================================================================
# Top
# ============================================================================

def pin_edge(box, die, notch):
    x1, y1, x2, y2 = box
    if close(x1, die[0]):
        return "west_north" if y1 > (die[1] + die[3]) / 2 else "west_south"
    if close(y1, die[1]):
        return "south"
    if close(y2, die[3]) and x2 < notch[0]:
        return "north"
    # Notch pins stand up to PIN_INSET inside the edge, clear of the
    # router's end-of-line keep-out at the notch.
    if notch[0] - PIN_INSET <= x2 <= notch[0] + EPSILON and y1 > notch[1] - EPSILON:
        return "notch_west"
    if notch[1] - PIN_INSET <= y2 <= notch[1] + EPSILON and x1 > notch[0] - EPSILON:
        return "notch_south"
    if close(x2, die[2]):
        return "east"
    return "inside"


def check_top(report, directory, flow, macros, def_name="place.def", pins="base"):
    settings = read_settings(os.path.join(flow, "rob", "setup.tcl"))
    design = read_def(os.path.join(directory, def_name))
    north_strip = float(settings["north_strip"])

    die = bbox(design["die"])
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    expected = {(die[0], die[1]), (die[2], die[1]), (die[2], middle[1]), middle, (middle[0], die[3]), (die[0], die[3])}
    outline = set(design["die"])
    exact = len(design["die"]) == 6 and all(any(close(x, ex) and close(y, ey) for ex, ey in expected) for x, y in outline)
    report.check(exact, "top: the notch is exactly the north-east quarter of the bounding box",
                 f"outline {[(round(x, 3), round(y, 3)) for x, y in design['die']]}")

    slices = {name: placed_box(component, macros) for name, component in design["components"].items()
              if component["master"] == settings["slice_master"] and component.get("x") is not None}
    positions = re.findall(r"(\S+)\s+(west|east)\s+(\d+)", settings["slice_positions"])
    report.check(len(slices) == 8, "top: eight slices placed", f"{len(slices)}")

    columns = {}
    for name, column, row in positions:
        box = slices.get(name)
        if box is None:
            report.check(False, f"top: {name} placed")
            continue
        columns.setdefault(column, []).append((int(row), name, box))

    widths = []
    for column, members in columns.items():
        members.sort()
        for (row_a, name_a, box_a), (row_b, name_b, box_b) in zip(members, members[1:]):
            if row_b == row_a + 1:
                widths.append((f"{column} rows {row_a}-{row_b}", box_b[1] - box_a[3]))
        for row, name, box in members:
            orient = design["components"][name]["orient"]
            wanted = "N" if row % 2 else "FS"
            report.check(orient == wanted, f"top: {unescape(name)} at {column} row {row} faces its pair's channel", orient)
    west = [box for _, _, box in columns.get("west", [])]
    east = [box for _, _, box in columns.get("east", [])]
    if west and east:
        vertical = min(box[0] for box in east) - max(box[2] for box in west)
        strip = die[2] - max(box[2] for box in east)
        widths.append(("between the columns", vertical))
        widths.append(("east strip", strip))
        report.check(close(vertical, strip), "top: east strip as wide as the vertical channel",
                     f"{vertical:.3f} and {strip:.3f} um")
    for label, width in widths:
        report.check(0 < width <= MAX_CHANNEL_UM + EPSILON, f"top: channel {label} at most {MAX_CHANNEL_UM:g} um", f"{width:.3f} um")

    west_leg = sorted((int(row), name) for name, column, row in positions if column == "west" and int(row) >= 3)
    report.check([unescape(name) for _, name in west_leg] == [f"u_slice_{index}" for index in range(4, 8)],
                 "top: u_slice_4 to u_slice_7 up the west leg from the corner row")
    east_row3 = [name for name, column, row in positions if column == "east" and int(row) == 3]
    if columns.get("west"):
        row3 = [box for row, _, box in columns["west"] if row == 3]
        if row3:
            report.check(not east_row3 and close(row3[0][3], middle[1]),
                         "top: the top logic's north edge, at the top of row 3, is the notch's south edge",
                         f"row 3 top {row3[0][3]:.3f}, notch {middle[1]:.3f} um")

    mouth = (die[3] - north_strip, die[3])
    groups = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = unescape(name)
        edge = pin_edge(pin["box"], die, middle)
        if pins == "eco" and edge == "west_north" and pin["at"][1] > mouth[0]:
            edge = "west_mouth"
        for pattern, allowed in (ECO_PIN_EDGES if pins == "eco" else TOP_PIN_EDGES):
            if fnmatch.fnmatchcase(plain, pattern):
                groups.setdefault(pattern, {"allowed": allowed, "edges": {}})
                groups[pattern]["edges"][edge] = groups[pattern]["edges"].get(edge, 0) + 1
                break
        else:
            report.check(False, f"top: pin {plain} belongs to an interface")
    for pattern, group in sorted(groups.items()):
        report.check(set(group["edges"]) <= group["allowed"], f"top: {pattern} pins on {'/'.join(sorted(group['allowed']))}",
                     ", ".join(f"{edge} {count}" for edge, count in sorted(group["edges"].items())))
    lsf_edges = set(groups.get("lsf_*", {}).get("edges", {}))
    report.check(lsf_edges == {"notch_west", "notch_south"}, "top: fault records on both notch edges", ", ".join(sorted(lsf_edges)))

    if pins == "eco":
        check_commit_mouth(report, design, die, mouth)
    else:
        alloc_top = max((pin["at"][1] for name, pin in design["pins"].items() if unescape(name).startswith("alloc_")), default=die[3])
        above = [unescape(name) for name, pin in design["pins"].items()
                 if pin["at"] and close(pin["box"][0], die[0]) and pin["at"][1] > alloc_top and pin["use"] not in ("POWER", "GROUND")]
        report.check(not above and die[3] - alloc_top >= north_strip,
                     "top: west edge north of the allocation pins kept free", f"{die[3] - alloc_top:.3f} um free")

    top_layer = settings["signal_layers"].split("-")[-1]
    report.check(top_layer == "M7", "top: signal layers end on M7", settings["signal_layers"])
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    report.check(all(int(layer[1:]) <= 7 for layer in pin_layers if layer), "top: signal pins at or below M7",
                 ", ".join(sorted(map(str, pin_layers))))
    report.check({"M8", "M9"} <= design["special_layers"], "top: supply mesh on M8 and M9",
                 ", ".join(sorted(design["special_layers"])))

    check_chains(report, "top", design, macros, settings)


def check_commit_mouth(report, design, die, mouth):
    """The ECO's pin plan: the whole commit bus, and nothing else, on the
    west edge of the north strip, 0.5 um inside each end of its mouth."""
    commit = {}
    others = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["at"]:
            continue
        plain = unescape(name)
        in_mouth = close(pin["box"][0], die[0]) and pin["at"][1] > mouth[0]
        if fnmatch.fnmatchcase(plain, "commit_*"):
            commit[plain] = pin
        elif in_mouth:
            others.append(plain)
    low, high = mouth[0] + MOUTH_MARGIN, mouth[1] - MOUTH_MARGIN
    outside = sorted(name for name, pin in commit.items()
                     if not (close(pin["box"][0], die[0]) and low - EPSILON <= pin["at"][1] <= high + EPSILON))
    spread = [pin["at"][1] for pin in commit.values()]
    report.check(commit and not outside, f"top: commit pins within {low:.3f} to {high:.3f} um of the west edge",
                 f"{len(commit) - len(outside)} of {len(commit)}"
                 + (f", spread {min(spread):.3f} to {max(spread):.3f} um" if spread else "")
                 + (f", first outside {outside[0]}" if outside else ""))
    report.check(not others, "top: the north strip's mouth holds the commit pins alone",
                 f"{len(others)} others" + (f", first {others[0]}" if others else ""))
    layers = sorted({str(pin["layer"]) for pin in commit.values()})
    report.check(set(layers) <= {"M4", "M6"}, "top: commit pins on the west edge's layers M4 and M6", ", ".join(layers))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="layout folder of the slice")
    parser.add_argument("--top", required=True, help="layout folder of the top")
    parser.add_argument("--flow", required=True, help="folder of the flow settings")
    parser.add_argument("--top-def", default="place.def", help="DEF file of the top, in its folder")
    parser.add_argument("--pins", choices=("base", "eco"), default="base", help="pin plan of the revision")
    parser.add_argument("--top-only", action="store_true", help="check the top alone, with the slice's LEF")
    parser.add_argument("--pending", help="list of misses; a failed item whose key starts a line is reported as a listed miss")
    args = parser.parse_args()

    listed = []
    if args.pending:
        with open(args.pending) as pending:
            listed = [line.split()[0] for line in pending if line.strip()]

    lefs = sorted(glob.glob(os.path.join(KIT_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(KIT_LEF, "fakeregfile_128x64.lef"))
    lefs.append(os.path.join(args.slice, "rob_slice.lef"))
    defs = [os.path.join(args.top, args.top_def)]
    if not args.top_only:
        defs.append(os.path.join(args.slice, "place.def"))
    for path in lefs + defs:
        if not os.path.exists(path):
            print(f"FAIL  missing {path}")
            return 1
    macros = read_lef_macros(lefs)

    report = Report(listed, args.pending or "")
    if not args.top_only:
        check_slice(report, args.slice, args.flow, macros)
    check_top(report, args.top, args.flow, macros, args.top_def, args.pins)
    print(f"floorplan check: {report.failures} failed, {report.misses} listed misses")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(2)
