#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_profile.py
# Sign-off power by unit and by kind
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    text = read_text(path)
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no end, so the table is truncated")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number_of_line}: {len(fields)} columns instead of {len(COLUMNS)}")
        where = f"{path}:{number_of_line}"
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{where}: internal, switching and leakage do not add up to total_w")
        if fields[0] in rows:
            fail(f"{where}: {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_power_log(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text or re.search(r"^Error:", text, re.M):
        fail(f"{path}: the power script did not finish")
    if re.search(r"^NO LIBERTY", text, re.M):
        fail(f"{path}: a cell had no Liberty, so its power is unknown")


def read_power_script(path, power_folder):
    text = read_text(path)
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not found:
        fail(f"{path}: no list of Liberty files")
    libraries = []
    macro_views = set()
    for name in re.findall(r'"([^"]+)"', found[1]):
        # The sign-off writes its macro views beside the power script. The copy in the given run is read, because
        # the script names them where the run was made.
        local = os.path.join(power_folder, os.path.basename(name))
        if os.path.basename(os.path.dirname(name)) == "power" and os.path.isfile(local):
            name = local
            macro_views.add(local)
        libraries.append(name)
    if not libraries:
        fail(f"{path}: the list of Liberty files is empty")
    return libraries, macro_views


def read_clock_groups(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the clock survey did not finish")
    groups = {}
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = kind
    clocks = [(source, number(period, path) * 1e9, int(count))
              for source, period, count in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)]
    if not clocks or "clock" not in groups.values():
        fail(f"{path}: no clock or no clock cell is listed")
    return groups, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    applied = False
    for number_of_line, line in enumerate(read_text(path).splitlines(), 1):
        # The values are followed by the loop that sets them on pins and ports, so a file without it is cut short.
        if line.startswith("foreach "):
            applied = True
            break
        if not line.strip():
            continue
        found = ACTIVITY.match(line)
        if not found:
            fail(f"{path}:{number_of_line}: not an activity line")
        key = re.sub(r"\\(.)", r"\1", found[1])
        where = f"{path}:{number_of_line}"
        rates[key] = (number(found[2], where), number(found[3], where))
    if not rates or not applied:
        fail(f"{path}: the activity is empty or cut short before the loop that applies it")
    return rates


def read_report(path):
    try:
        report = json.loads(read_text(path))
        figure = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no power_mw figure of the power check")
    if not isinstance(figure, (int, float)) or figure <= 0:
        fail(f"{path}: power_mw is not a positive number")
    return report, float(figure)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', re.M)
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit(text, pattern, default):
    found = re.search(pattern, text)
    if not found:
        return default
    return float(found[1]) * SCALE[found[2].lower()]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        voltage = unit(text, r'voltage_unit\s*:\s*"?([\d.]+)\s*([munpf]?)V"?', 1.0)
        capacitance = unit(text, r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?([munpf]?)f"?\s*\)', 1e-12)
        leakage_unit = unit(text, r'leakage_power_unit\s*:\s*"?([\d.]+)\s*([munpf]?)W"?', 1e-9)
        nominal = unit(text, r'nom_voltage\s*:\s*"?([\d.]+)()', 0.0)
        starts = [(found.start(), found[1]) for found in CELL.finditer(text)] + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if name not in wanted or name in cells:
                continue
            body = text[start:end]
            leakage = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            cell = {"pins": {}, "library": path, "nominal_v": nominal,
                    "flop": bool(re.search(r"^\s*(ff|ff_bank|latch|latch_bank)\s*\(", body, re.M)),
                    "gate": "clock_gating_integrated_cell" in body,
                    "leakage_w": float(leakage[1]) * leakage_unit if leakage else 0.0}
            marks = [(found.start(), found[1], found[2]) for found in PIN.finditer(body)] + [(len(body), None, None)]
            for (here, kind, pin), (there, _, _) in zip(marks, marks[1:]):
                part = body[here:there]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", part)
                load = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", part, re.M)
                energy = None
                tables = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", part)
                if tables:
                    values = [float(value) for _, row in tables for value in re.findall(r"[-\d.eE+]+", row)]
                    energy = sum(values) / len(values) * voltage * capacitance
                entry = {"direction": direction[1] if direction else None,
                         "cap_f": float(load[1]) * capacitance if load else 0.0, "energy_j": energy,
                         "bus": kind == "bus"}
                if pin not in cell["pins"] or cell["pins"][pin]["direction"] is None:
                    cell["pins"][pin] = entry
            cells[name] = cell
    if missing := sorted(wanted - cells.keys()):
        fail(f"no Liberty of the run describes {', '.join(missing[:5])}")
    return cells


def pin_of(cell, pin):
    for key in (pin, pin.split("[")[0]):
        entry = cell["pins"].get(key)
        if entry is not None and entry["direction"] is not None:
            return entry
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.top = None
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            fail("the netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            fail(f"the netlist has '{token}' where '{expected}' belongs")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def skip_statement(self):
        while self.take() != ";":
            pass

    def width(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self):
        token = self.take()
        if token == "{":
            found = []
            while True:
                found += self.bits()
                if self.take() == "}":
                    return found
        if re.match(r"\d+'", token):
            return [None] * int(token.split("'")[0])
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.take()
        self.take("module")
        self.top = plain(self.take())
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = self.width()
                while True:
                    name = plain(self.take())
                    if span:
                        self.vectors[name] = span
                    if token != "wire":
                        names = [f"{name}[{index}]" for index in
                                 (range(span[0], span[1] - 1, -1) if span[0] >= span[1] else range(span[0], span[1] + 1))] \
                            if span else [name]
                        for bit in names:
                            self.ports[bit] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                fail("the netlist has an assign statement, which this profile does not follow")
            cell, name = token, plain(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = plain(self.take())
                self.take("(")
                nets = [] if self.peek() == ")" else self.bits()
                self.take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if name in self.instances:
                fail(f"the netlist names the instance {name} twice")
            self.instances[name] = (cell, {pin: net for pin, net in pins.items() if net is not None})


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def read_net_caps(path, wanted):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    scale = None
    names = {}
    caps = {}
    key = {re.sub(r"\\", "", net): net for net in wanted}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, symbol = line.split()[1:3]
                scale = float(value) * SCALE[symbol[0].lower() if len(symbol) > 1 else ""]
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                net = re.sub(r"\\", "", names.get(net, net))
                if net in key:
                    caps[key[net]] = float(total)
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if scale is None:
        fail(f"{path}: no *C_UNIT")
    if missing := sorted(set(wanted) - caps.keys()):
        fail(f"{path}: no parasitics of {', '.join(missing[:5])}")
    return {net: cap * scale for net, cap in caps.items()}


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

INTERFACES = [("allocation (alloc_)", r"^alloc_"), ("completion (cmp_)", r"^cmp_"),
              ("fault records (lsf_)", r"^lsf_"),
              ("head, flush and retire broadcast", r"^(head|flush_valid|flush_mask|retire_valid|retire_group)\b"),
              ("clock", r"^clk$"), ("reset and scan", r"^(rst_n|scan_en|scan_in)\b")]


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else None


def profile(arguments):
    run = arguments.run
    power_folder = os.path.join(run, "power")
    report, power_mw = read_report(os.path.join(run, "report.json"))
    read_power_log(os.path.join(power_folder, "power.log"))
    rows = read_instances(os.path.join(power_folder, "instances.tsv"))
    groups, clocks = read_clock_groups(os.path.join(power_folder, "clocks.log"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    netlist = Netlist(arguments.netlist)
    top = report.get("top") or report.get("name")
    if netlist.top != top:
        fail(f"the netlist is of {netlist.top}, and the run is of {top}")

    # Instances against the power table
    # Fill, decap and tap cells have no signal pin and no Liberty. Only the sign-off's export drops them, so they are
    # taken out here, and each must have drawn no power.
    for name in [name for name, (_, pins) in netlist.instances.items() if not pins]:
        if name in rows and rows[name]["total"] != 0.0:
            fail(f"{name} has no signal pin but draws power in instances.tsv")
        del netlist.instances[name]
    for name, (cell, _) in netlist.instances.items():
        if name not in rows:
            fail(f"instances.tsv has no line for {name}, so the table is incomplete")
        if rows[name]["cell"] != cell:
            fail(f"{name} is a {cell} in the netlist and a {rows[name]['cell']} in instances.tsv")
    for name, row in rows.items():
        if name not in netlist.instances and row["total"] != 0.0:
            fail(f"{name} ({row['cell']}) draws power but is not in the netlist")

    # Fixed additions
    blocks = {}
    block_timer = {}
    for entry in arguments.block_run:
        master, _, folder = entry.partition("=")
        blocks[master] = read_report(os.path.join(folder, "report.json"))[1]
        block_rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
        block_timer[master] = sum(row["total"] for row in block_rows.values()) * 1e3
    added_each = dict(blocks)
    for entry in arguments.macro_mw:
        master, _, value = entry.partition("=")
        added_each[master] = number(value, f"--macro-mw {entry}")
    libraries, macro_libraries = read_power_script(os.path.join(power_folder, "power.tcl"), power_folder)
    used = {cell for cell, _ in netlist.instances.values()}
    liberty = read_liberty(libraries, used)
    macros = {cell for cell in used if liberty[cell]["library"] in macro_libraries}
    added = {}
    for name, (cell, _) in netlist.instances.items():
        if cell in added_each:
            if cell not in macros:
                fail(f"{cell} is given a fixed addition but is not a macro of the layout")
            added[name] = added_each[cell]
    for cell in added_each:
        if not any(instance_cell == cell for instance_cell, _ in netlist.instances.values()):
            fail(f"{cell} is given a fixed addition but has no instance")

    instance_sum = sum(row["total"] for row in rows.values()) * 1e3
    profile_sum = instance_sum + sum(added.values())
    difference = power_mw - profile_sum
    if abs(difference) > 5e-4:
        fail(f"the instances ({instance_sum:.3f} mW) and the fixed additions ({sum(added.values()):.3f} mW) "
             f"give {profile_sum:.3f} mW, but power_mw is {power_mw:.3f} mW; "
             f"pass each macro's addition with --macro-mw or --block-run")

    # Kind of every instance
    kind = {}
    for name, (cell, _) in netlist.instances.items():
        if cell in blocks:
            kind[name] = "block"
        elif cell in macros:
            kind[name] = "macro"
        elif liberty[cell]["gate"]:
            kind[name] = "clock gate"
        elif groups.get(name) == "clock":
            kind[name] = "clock tree"
        elif liberty[cell]["flop"]:
            kind[name] = "flop"
        else:
            kind[name] = "combinational"

    # Connectivity
    driver = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            entry = pin_of(liberty[cell], pin)
            if entry is None:
                fail(f"the Liberty of {cell} has no direction for its pin {pin}")
            if entry["direction"] == "output":
                if net in driver and driver[net] != (name, pin):
                    fail(f"the net {net} has two drivers")
                driver[net] = (name, pin)
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
                inputs[name].append(net)

    # ------------------------------------------------------------------------
    # Attribution
    # ------------------------------------------------------------------------
    # A cell without a unit in its name is given the unit of the registers,
    # clock gates, macros and ports in its forward cone through combinational
    # cells. Every endpoint counts once and the unit with the most endpoints
    # takes the cell. Where units tie, the power is split evenly between them.
    # An output port or a slice pin has no unit of its own, so it takes the
    # majority unit of its backward cone, and a repeater chain to the slices
    # goes to the unit that drives it.
    propagating = {name for name, value in kind.items() if value == "combinational" and unit_of(name) is None}

    def named_unit(name):
        if kind[name] == "clock tree":
            return "clock tree"
        if kind[name] == "block":
            return name
        return unit_of(name) or f"{top} own"

    def cone(start, step, leaf):
        memo = {}
        looped = set()
        for first in start:
            if first in memo:
                continue
            stack = [(first, iter(step(first)))]
            on_path = {first}
            value = {first: 0}
            while stack:
                node, children = stack[-1]
                advanced = False
                for child, through in children:
                    if not through:
                        value[node] |= leaf(child)
                        continue
                    if child in memo:
                        value[node] |= memo[child]
                        continue
                    if child in on_path:
                        looped.add(child)
                        continue
                    stack.append((child, iter(step(child))))
                    on_path.add(child)
                    value[child] = 0
                    advanced = True
                    break
                if not advanced:
                    stack.pop()
                    on_path.discard(node)
                    memo[node] = value.pop(node)
                    if stack:
                        value[stack[-1][0]] |= memo[node]
        return memo, looped

    # backward cones of sinks that have no unit
    sources = {}
    source_unit = []

    def source_bit(key, unit_name):
        if key not in sources:
            sources[key] = len(source_unit)
            source_unit.append(unit_name)
        return 1 << sources[key]

    def backward_step(net):
        origin = driver.get(net)
        if origin is None:
            return []
        name, pin = origin
        if name == "port":
            return [(("input ports (feedthrough)", net), False)]
        if name in propagating:
            return [(other, True) for other in inputs[name]]
        return [((named_unit(name), name), False)]

    nets = set(driver) | set(loads)
    backward, back_loops = cone(nets, backward_step, lambda key: source_bit(key, key[0]))

    def majority(bitset, unit_names):
        counts = collections.Counter()
        while bitset:
            low = bitset & -bitset
            counts[unit_names[low.bit_length() - 1]] += 1
            bitset ^= low
        if not counts:
            return []
        best = max(counts.values())
        return sorted(unit_name for unit_name, count in counts.items() if count == best)

    sink_unit = {}

    def sink_units(net):
        if net not in sink_unit:
            sink_unit[net] = majority(backward.get(net, 0), source_unit)
        return sink_unit[net]

    endpoints = {}
    endpoint_unit = []

    def endpoint_bit(key):
        if key not in endpoints:
            endpoints[key] = len(endpoint_unit)
            target, net = key
            if target == "port" or kind.get(target) == "block":
                found = sink_units(net)
                endpoint_unit.append(found[0] if len(found) == 1 else "/".join(found) if found else "no source")
            else:
                endpoint_unit.append(named_unit(target))
        return 1 << endpoints[key]

    def forward_step(net):
        found = []
        for name, pin in loads.get(net, []):
            if name in propagating:
                found += [(other, True) for other in outputs[name]]
            elif name == "port" or kind[name] == "block":
                found.append(((name, net), False))
            elif kind[name] != "clock tree":
                found.append(((name, None), False))
        return found

    attributed_nets = {net for name in propagating for net in outputs[name]}
    forward, forward_loops = cone(attributed_nets, forward_step, endpoint_bit)

    share = collections.defaultdict(dict)
    unattributed = collections.defaultdict(lambda: [0, 0.0])
    unattributed_names = []
    for name in netlist.instances:
        power = rows[name]["total"] * 1e3 + added.get(name, 0.0)
        if name not in propagating:
            share[name] = {named_unit(name): 1.0}
            continue
        bitset = 0
        for net in outputs[name]:
            bitset |= forward.get(net, 0)
        if any(net in forward_loops for net in outputs[name]):
            unattributed["in a combinational loop"][0] += 1
            unattributed["in a combinational loop"][1] += power
            continue
        winners = majority(bitset, endpoint_unit)
        winners = [part for winner in winners for part in winner.split("/")]
        if not winners or winners == ["no source"]:
            reason = "no register, macro or port in its fan-out" if not outputs[name] or not bitset \
                else "fan-out reaches only ports without a driving unit"
            unattributed[reason][0] += 1
            unattributed[reason][1] += power
            unattributed_names.append(f"{name} ({netlist.instances[name][0]})")
            continue
        share[name] = {winner: 1.0 / len(winners) for winner in winners}
    ties = sum(1 for name in propagating if len(share.get(name, {})) > 1)

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------
    period_ns = max(clocks, key=lambda clock: clock[2])[1]
    lines = []
    add = lines.append
    add(f"Power profile of {top}, written by scripts/power_profile.py from the sign-off run {run}")
    add(f"Netlist {arguments.netlist}")
    add(f"Typical corner on the workload activity, clock period {period_ns:.3f} ns. All figures in mW.")
    add("")

    # by kind
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def count(label, internal, switching, leakage, extra, cells=1):
        entry = parts[label]
        entry[0] += cells
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += extra

    macro_checks = []
    for name, (cell, pins) in netlist.instances.items():
        row = rows[name]
        internal, switching, leakage = (row[key] * 1e3 for key in ("internal", "switching", "leakage"))
        if kind[name] == "block":
            count(f"slices ({cell} run, {added[name]:.3f} mW each)", internal, switching, leakage, added[name])
        elif kind[name] == "macro":
            energies = {}
            for pin in pins:
                entry = pin_of(liberty[cell], pin)
                if entry["energy_j"] is None or entry["direction"] == "output":
                    continue
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"activity.tcl has no rate for the macro pin {key}")
                energies[pin] = activity[key][0] * entry["energy_j"] * 1e3
            reads = energies.pop("rclk", 0.0)
            writes = energies.pop("wclk", 0.0)
            others = internal - reads - writes
            count("macro reads (rclk energy)", reads, 0, 0, 0)
            count("macro writes (wclk energy)", writes, 0, 0, 0)
            count("macro address, data and enable pins", others, 0, 0, 0)
            count("macro read data nets", 0, switching, 0, 0)
            count("macro leakage", 0, 0, leakage, 0)
            if name in added:
                count("fixed addition per macro", 0, 0, 0, added[name])
            macro_checks.append((name, reads, writes, sum(energies.values()), others,
                                 liberty[cell]["leakage_w"] * 1e3, leakage))
        elif kind[name] == "clock tree":
            count("clock tree buffers and inverters", internal, switching, leakage, 0)
        elif kind[name] == "clock gate":
            count("clock gates (ICG)", internal, switching, leakage, 0)
        elif kind[name] == "flop":
            count("flops and synchronizers", internal, switching, leakage, 0)
        else:
            count("combinational logic and buffers", internal, switching, leakage, 0)
    physical = [row for name, row in rows.items() if name not in netlist.instances]
    if physical:
        count("cells without signal pins (fill, decap, tap)", 0, 0, 0, 0, cells=len(physical))

    def table(headings, body, total=None):
        text = [[str(cell) for cell in row] for row in [headings] + body + ([total] if total else [])]
        widths = [max(len(row[column]) for row in text) for column in range(len(headings))]

        def line(row):
            return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                             for column, (cell, width) in enumerate(zip(row, widths)))
        rule = "  ".join("-" * width for width in widths)
        out = [line(text[0]), rule] + [line(row) for row in text[1:len(text) - (1 if total else 0)]]
        if total:
            out += [rule, line(text[-1])]
        return out

    def mw(value):
        return f"{value:.3f}"

    def percent(value):
        return f"{100 * value / power_mw:.1f}"

    own = [label for label in parts if not label.startswith("slices")]
    order = sorted(parts, key=lambda label: -sum(parts[label][1:]))
    add("1 By kind")
    add("")
    add("The table below splits power_mw by kind of cell. 'added' is the fixed power that the sign-off")
    add("adds per macro instance on top of the timer's figure. A macro is counted on each of its lines.")
    add("")
    body = [[label, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(sum(entry[1:])),
             percent(sum(entry[1:]))] for label, entry in ((label, parts[label]) for label in order)]
    sums = [sum(parts[label][column] for label in parts) for column in range(5)]
    add_total = ["total", len(netlist.instances) + len(physical), mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4]), mw(sum(sums[1:])),
                 percent(sum(sums[1:]))]
    lines.extend(table(["kind", "cells", "internal", "switching", "leakage", "added", "total", "%"], body, add_total))
    if any(label.startswith("slices") for label in parts):
        own_total = sum(sum(parts[label][1:]) for label in own)
        add("")
        add(f"The top's own cells draw {own_total:.3f} mW and the slices "
            f"{sum(sum(parts[label][1:]) for label in parts if label.startswith('slices')):.3f} mW.")
        for master in blocks:
            copies = sum(1 for cell, _ in netlist.instances.values() if cell == master)
            fixed = blocks[master] - block_timer[master]
            add(f"Each {master} counts with the power_mw of its own run ({blocks[master]:.3f} mW), the same for "
                f"every copy. Of that, {block_timer[master]:.3f} mW")
            add(f"comes from the timer and {fixed:.3f} mW from that run's fixed macro additions, so "
                f"{copies * fixed:.3f} mW of this level's power_mw is fixed macro power.")
    add("")
    add(f"Check: power_mw in report.json is {power_mw:.6f} mW. The instances of instances.tsv give "
        f"{instance_sum:.6f} mW and the fixed additions {sum(added.values()):.6f} mW "
        f"({', '.join(f'{sum(1 for name in added if netlist.instances[name][0] == cell)} x {value:.6f} mW {cell}' for cell, value in added_each.items())}), "
        f"so the profile totals {profile_sum:.6f} mW, a difference of {difference:.2e} mW.")
    if macro_checks:
        add("")
        add("Macro internal power is split by the Liberty energy of each pin times its rate in activity.tcl.")
        add("The rest of the timer's internal power, after rclk and wclk, is put on the other pins.")
        add("")
        body = [[name, mw(reads), mw(writes), mw(pins_found), mw(others), mw(leakage_lib), mw(leakage)]
                for name, reads, writes, pins_found, others, leakage_lib, leakage in macro_checks]
        lines.extend(table(["macro", "rclk", "wclk", "pins (Liberty)", "pins (timer rest)",
                            "leakage (Liberty)", "leakage (timer)"], body))
    add("")

    # by unit
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name in netlist.instances:
        power = rows[name]["total"] * 1e3 + added.get(name, 0.0)
        for unit_name, fraction in share.get(name, {}).items():
            column = 0 if name not in propagating else 1
            units[unit_name][column] += power * fraction
            units[unit_name][2 + column] += fraction
    add("2 By unit")
    add("")
    add("The table below gives each unit's named cells (registers, clock gates, macros, ties, slices)")
    add("and the anonymous cells attributed to it by their fan-out. The anonymous cells are counted")
    add("by the unit of the majority of the registers, clock gates, macros and ports that their")
    add("outputs reach through combinational cells. Where units draw level the cell is split evenly.")
    add("")
    body = []
    for unit_name in sorted(units, key=lambda unit_name: -sum(units[unit_name][:2])):
        named, logic, named_cells, logic_cells = units[unit_name]
        body.append([unit_name, f"{named_cells:.0f}", mw(named), f"{logic_cells:.1f}", mw(logic), mw(named + logic),
                     percent(named + logic)])
    for reason, (cells, power) in sorted(unattributed.items()):
        body.append([f"unattributed: {reason}", "", "", cells, "", mw(power), percent(power)])
    unit_total = sum(sum(entry[:2]) for entry in units.values()) + sum(power for _, power in unattributed.values())
    lines.extend(table(["unit", "named cells", "named", "attributed cells", "attributed", "total", "%"], body,
                       ["total", "", "", "", "", mw(unit_total), percent(unit_total)]))
    add("")
    add(f"{len(propagating)} anonymous cells were traced, {ties} of them split between units that drew level. "
        f"{sum(cells for cells, _ in unattributed.values())} cells "
        f"({sum(power for _, power in unattributed.values()):.3f} mW) are unattributed.")
    if unattributed_names:
        add(f"Unattributed: {', '.join(unattributed_names[:6])}{' and others' if len(unattributed_names) > 6 else ''}.")
    if back_loops or forward_loops:
        add(f"{len(back_loops) + len(forward_loops)} nets lie on combinational loops.")
    add("")

    # long nets to the slices
    block_names = [name for name in netlist.instances if kind[name] == "block"]
    section = 3
    if block_names:
        add(f"{section} Nets between the top's cells and the slices")
        add("")
        add("The table below gives the switching power of every net that connects to a slice pin,")
        add("split by interface. A net driven by a top cell is counted with its driver's switching power.")
        add("A slice drives its output nets from an abstract without power tables, so the sign-off counts")
        add("no switching for them. Their power is estimated here as 0.5 C V^2 per transition, from the")
        add("run's TT parasitics, the loads' pin capacitance and the slice pin rate, and is not in power_mw.")
        add("")
        interface_nets = collections.defaultdict(set)
        for name in block_names:
            cell, pins = netlist.instances[name]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin_of(liberty[cell], pin)["direction"] == "output":
                    interface_nets["slice outputs"].add(net)
                    continue
                label = next((label for label, pattern in INTERFACES if re.match(pattern, base)), "other slice inputs")
                interface_nets[label].add(net)
        # An unused slice output has no load and no routed net, so it has no parasitics to read.
        slice_driven = sorted(net for net in interface_nets.get("slice outputs", ()) if loads.get(net))
        unloaded = len(interface_nets.get("slice outputs", ())) - len(slice_driven)
        caps = read_net_caps(os.path.join(run, "parasitics", "TT.spef"), slice_driven) if slice_driven else {}
        volts = next(liberty[cell]["nominal_v"] for cell in used if cell not in macros)
        body = []
        total_counted = 0.0
        total_estimate = 0.0
        for label in [label for label, _ in INTERFACES] + ["other slice inputs", "slice outputs"]:
            if label not in interface_nets:
                continue
            counted = 0.0
            estimate = 0.0
            from_ports = 0
            drivers = set()
            for net in interface_nets[label]:
                origin = driver.get(net)
                if origin is None:
                    fail(f"the net {net} to a slice has no driver")
                name, pin = origin
                if name == "port":
                    from_ports += 1
                elif kind[name] == "block":
                    if net not in caps:
                        continue
                    load = caps[net]
                    for load_name, load_pin in loads[net]:
                        if load_name == "port":
                            continue
                        load += pin_of(liberty[netlist.instances[load_name][0]], load_pin)["cap_f"]
                    key = f"{name}.{pin}"
                    if key not in activity:
                        fail(f"activity.tcl has no rate for the slice pin {key}")
                    estimate += 0.5 * load * volts ** 2 * activity[key][0] * 1e3
                elif name not in drivers:
                    if len(outputs[name]) != 1:
                        fail(f"{name} drives {len(outputs[name])} nets, so its switching power cannot be given to one")
                    drivers.add(name)
                    counted += rows[name]["switching"] * 1e3
            total_counted += counted
            total_estimate += estimate
            body.append([label, len(interface_nets[label]), len(drivers), from_ports, mw(counted),
                         mw(estimate) if label == "slice outputs" else ""])
        lines.extend(table(["interface", "nets", "top drivers", "from ports", "switching (in power_mw)",
                            "estimate (not in power_mw)"], body,
                           ["total", "", "", "", mw(total_counted), mw(total_estimate)]))
        add("")
        add(f"{unloaded} slice output nets have no load and draw no switching power.")
        add("")
        section += 1

    # input bus toggle rates
    add(f"{section} Input toggle rates")
    add("")
    add(f"The table below gives the transitions per cycle ({period_ns:.3f} ns) at the input ports,")
    add("from activity.tcl, per bit on average and for the whole bus.")
    add("")
    buses = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            buses[port.split("[")[0]].append(port)
    body = []
    for bus in sorted(buses):
        rates = []
        for port in buses[bus]:
            if port not in activity:
                fail(f"activity.tcl has no rate for the port {port}")
            rates.append(activity[port][0] * period_ns * 1e-9)
        body.append([bus, len(rates), f"{sum(rates) / len(rates):.4f}", f"{max(rates):.4f}", f"{sum(rates):.2f}"])
    lines.extend(table(["input", "bits", "per bit", "highest bit", "per bus"], body))
    add("")
    add("Activity comes from a simulation without cell delays, so glitch power is left out, as the sign-off notes.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by kind.")
    parser.add_argument("run", help="sign-off run folder of one level")
    parser.add_argument("netlist", help="layout netlist that the run read")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="fixed power that the sign-off adds per instance of a macro")
    parser.add_argument("--block-run", action="append", default=[], metavar="MASTER=RUN",
                        help="sign-off run of a hardened block, whose power_mw is added per instance")
    parser.add_argument("-o", "--output", help="file for the tables, written only when all is read")
    arguments = parser.parse_args()
    try:
        text = profile(arguments)
    except Failure as error:
        print(f"power_profile: error: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
