#!/usr/bin/env python3
"""Layout tables of doc/integration.rst, written from the files of one run."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

NUMBER = r"-?\d+(?:\.\d+)?"
BOX = rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"
DATABASE_LINES = {
    "die": re.compile(rf"^die {BOX}$"),
    "core": re.compile(rf"^core {BOX}$"),
    "pin": re.compile(rf"^pin (\S+) (input|output|inout) (M\d+) {BOX}$"),
    "supply_port": re.compile(r"^supply_port (\S+) (power|ground)$"),
    "strap": re.compile(rf"^strap (\S+) (M\d+) {BOX}$"),
    "cell_area": re.compile(rf"^cell_area ({NUMBER})$"),
}
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
EDGES = ["west", "north", "east", "south"]
CORNERS = ["SS", "TT", "FF"]

# clocks in table order, each from the mode that the document uses for it
CLOCK_MODES = [("clk", "func"), ("strip_clk", "scan_shift"), ("tck", "func")]
PORT_SKEW = re.compile(
    rf"^({NUMBER}) (ns|ps) \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
    r"(\d+) of (\d+) port registers over$")

# pin groups of the north and south edges, by port name as flow/pins.tcl places them
NORTH_GROUPS = [
    ("work entries (``wq_valid``, ``wq_entry``, ``wq_ready``, ``wq_space``)",
     re.compile(r"^wq_(valid|entry|ready|space)(\[\d+\])?$")),
    ("events (``wq_evt_*``)", re.compile(r"^wq_evt_")),
    ("AXI AR", re.compile(r"^axi_ar")),
    ("AXI R", re.compile(r"^axi_r")),
    ("AXI AW", re.compile(r"^axi_aw")),
    ("AXI W", re.compile(r"^axi_w")),
    ("AXI B", re.compile(r"^axi_b")),
]
SOUTH_GROUPS = [(f"``link{link}_{way}_*``", re.compile(rf"^link{link}_{way}_"))
                for link in range(4) for way in ("rx", "tx")]

# pad half width of flow/pdn.tcl: a bump feeds the M9 straps of its net under its 16 um pad
PAD_HALF = 8.0

# the chain record gives names only, and flow/scan.tcl names its lockup latches so
LOCKUP = re.compile(r"^scan_lockup_\d+$")

# settings of the ir scripts of signoff, each on one line, the watts a flat list of name and power
IR_SETTING = re.compile(r"^set ::so::(net|volts|watts) (.*)$")
IR_WATTS_ENTRY = re.compile(r' "((?:[^"\\]|\\.)+)" "(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"')
IR_MARGIN = 1.25
POWER_TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")


def field(data, path, key, kind):
    if not isinstance(data, dict) or key not in data:
        raise Failure(f"{path}: no '{key}'")
    if not isinstance(data[key], kind):
        raise Failure(f"{path}: '{key}' is not a {kind.__name__}")
    return data[key]


def numbers(values, count, path, what):
    if not isinstance(values, list) or len(values) != count or \
            not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in values):
        raise Failure(f"{path}: {what} is not a list of {count} numbers")
    return [float(value) for value in values]


def same(a, b):
    return abs(a - b) < 0.0005


def um(value):
    text = f"{value:.3f}".rstrip("0")
    whole, _, fraction = text.partition(".")
    return f"{whole}.{fraction.ljust(2, '0')}"


def point(x, y):
    return f"({um(x)}, {um(y)})"


def list_table(caption, header, rows, stub=False):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if stub:
        lines.append("   :stub-columns: 1")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append((("   * - " if column == 0 else "     - ") + cell).rstrip())
    return "\n".join(lines)


# inputs

def read_database(path):
    database = {"pins": {}, "supplies": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        keyword = line.split(" ", 1)[0]
        match = DATABASE_LINES[keyword].match(line) if keyword in DATABASE_LINES else None
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        values = match.groups()
        if keyword in ("die", "core"):
            if keyword in database:
                raise Failure(f"{path}:{number}: second {keyword} line")
            database[keyword] = [float(value) for value in values]
        elif keyword == "pin":
            name, direction, layer = values[:3]
            if name in database["pins"]:
                raise Failure(f"{path}:{number}: pin {name} has more than one shape, which the tables do not expect")
            database["pins"][name] = (direction, layer, [float(value) for value in values[3:]])
        elif keyword == "supply_port":
            database["supplies"][values[0]] = values[1]
    for keyword in ("die", "core"):
        if keyword not in database:
            raise Failure(f"{path}: no {keyword} line")
    if not database["pins"]:
        raise Failure(f"{path}: no pin line")
    if not database["supplies"]:
        raise Failure(f"{path}: no supply_port line")
    return database


def read_floorplan(path):
    data = read_json(path)
    floorplan = {"die": numbers(field(data, path, "die", list), 2, path, "die")}
    for key in ("core", "strip", "clamp_channel"):
        floorplan[key] = numbers(field(data, path, key, list), 4, path, key)
    return floorplan


def read_bumps(path):
    rows = list(csv.reader(read_text(path).splitlines()))
    if not rows or rows[0] != ["net", "x_um", "y_um"]:
        raise Failure(f"{path}: the first line is not net,x_um,y_um")
    bumps = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or not re.fullmatch(r"\w+", row[0]) or \
                not all(re.fullmatch(NUMBER, value) for value in row[1:]):
            raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}")
        bumps.append((row[0], float(row[1]), float(row[2])))
    if not bumps:
        raise Failure(f"{path}: no bump")
    return bumps


def read_sources(path):
    try:
        data = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: not TOML ({error})")
    sources = field(field(data, path, "power", dict), path, "sources", dict)
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise Failure(f"{path}: sources.{net} is not a list of points")
        for entry in entries:
            if not isinstance(entry, list) or len(entry) != 3 or entry[0] != "M9":
                raise Failure(f"{path}: sources.{net} holds {entry!r}, not a point on M9")
            points.setdefault(net, []).append(numbers(entry[1:], 2, path, f"a point of sources.{net}"))
    return points


def read_chains(path):
    data = read_json(path)
    if not isinstance(data, list) or not data:
        raise Failure(f"{path}: not a list of chains")
    chains = []
    for chain in data:
        index = field(chain, path, "index", int)
        domain = field(chain, path, "domain", str)
        length = field(chain, path, "length", int)
        cells = field(chain, path, "cells", list)
        for cell in cells:
            if not isinstance(cell, list) or len(cell) != 2 or not isinstance(cell[0], str) or \
                    cell[1] not in ("always_on", "strip"):
                raise Failure(f"{path}: chain {index} holds {cell!r}, not a cell name and its domain")
        if length != len(cells):
            raise Failure(f"{path}: chain {index} gives length {length} for {len(cells)} cells")
        chains.append((index, domain, cells))
    indices = [chain[0] for chain in chains]
    if len(set(indices)) != len(indices):
        raise Failure(f"{path}: a chain index appears twice")
    return sorted(chains, key=lambda chain: chain[0])


def read_clocks(path):
    checks = field(read_json(path), path, "checks", dict)
    if "clocks" not in checks:
        raise Failure(f"{path}: the report has no clocks check")
    clocks = field(checks, path, "clocks", dict)
    items = field(clocks, f"{path} clocks check", "items", list)
    skews = {}
    for item in items:
        name = field(item, f"{path} clocks check", "name", str)
        if not name.startswith("port_skew/"):
            continue
        parts = name.split("/")
        text = field(item, f"{path} {name}", "text", str)
        match = PORT_SKEW.match(text)
        if len(parts) != 4 or not match:
            raise Failure(f"{path}: unparsed clocks item {name}: {text}")
        scale = 1000.0 if match.group(2) == "ns" else 1.0
        distance, limit, mean = (float(match.group(index)) * scale for index in (1, 3, 6))
        skews[tuple(parts[1:])] = {"distance": distance, "limit": limit, "mean": mean,
                                   "registers": int(match.group(8))}
    if not skews:
        raise Failure(f"{path}: the clocks check, status {clocks.get('status')}, has no port_skew item")
    return skews


def read_power(path):
    figures = field(read_json(path), path, "figures", dict)
    if "power_mw" not in figures:
        raise Failure(f"{path}: no figures/power_mw")
    power = figures["power_mw"]
    if not isinstance(power, (int, float)) or isinstance(power, bool) or power <= 0:
        raise Failure(f"{path}: figures/power_mw is {power!r}, not a positive number")
    return float(power)


def read_ir(path, net):
    settings = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = IR_SETTING.match(line)
        if not match:
            continue
        if match.group(1) in settings:
            raise Failure(f"{path}:{number}: second {match.group(1)} line")
        settings[match.group(1)] = (number, match.group(2))
    for key in ("net", "volts", "watts"):
        if key not in settings:
            raise Failure(f"{path}: no 'set ::so::{key}' line")

    number, value = settings["net"]
    if value != f'"{net}"':
        raise Failure(f"{path}:{number}: the net is {value}, not \"{net}\"")

    number, value = settings["volts"]
    match = re.fullmatch(r'"(\d+(?:\.\d+)?)"', value)
    if not match or float(match.group(1)) <= 0:
        raise Failure(f"{path}:{number}: unparsed volts: {value}")
    volts = float(match.group(1))

    # a list of some MB, so it is matched entry by entry
    number, value = settings["watts"]
    if not value.startswith("[list"):
        raise Failure(f"{path}:{number}: the watts are not a list: {value[:60]}")
    names = set()
    watts = 0.0
    position = len("[list")
    while match := IR_WATTS_ENTRY.match(value, position):
        if match.group(1) in names:
            raise Failure(f"{path}:{number}: instance {match.group(1)} appears twice in the watts")
        names.add(match.group(1))
        watts += float(match.group(2))
        position = match.end()
    rest = value[position:]
    if not rest:
        raise Failure(f"{path}:{number}: the watts list ends without ']' after {len(names):,} entries")
    if rest != "]":
        raise Failure(f"{path}:{number}: unparsed watts entry {len(names) + 1:,}: {rest[:60]}")
    if not names:
        raise Failure(f"{path}:{number}: the watts list is empty")
    return volts, watts * 1000.0


# tables

def outline_table(run, database, floorplan):
    die = [0.0, 0.0] + floorplan["die"]
    for key, box in (("die", die), ("core", floorplan["core"])):
        if not all(same(a, b) for a, b in zip(database[key], box)):
            raise Failure(f"the {key} of the database, {database[key]}, differs from the floorplan's, {box}")
    core = floorplan["core"]
    margins = {round(value, 3) for value in (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])}
    core_label = f"core ({um(core[0] - die[0])} um from the die edge)" if len(margins) == 1 else "core"
    rows = [[label, point(*box[:2]), point(*box[2:])] for label, box in (
        ("die", die), (core_label, core), ("switched strip, VDD_SW", floorplan["strip"]),
        ("clamp channel, VDD", floorplan["clamp_channel"]))]
    return list_table(f"Outline ({run})", ["Item", "Lower left (um)", "Upper right (um)"], rows)


def pin_edges(database):
    die = database["die"]
    edges = {edge: {} for edge in EDGES}
    for name, (direction, layer, box) in database["pins"].items():
        found = [edge for edge, on in (("west", same(box[0], die[0])), ("east", same(box[2], die[2])),
                                       ("north", same(box[3], die[3])), ("south", same(box[1], die[1]))) if on]
        if len(found) != 1:
            raise Failure(f"pin {name} at {box} lies on {len(found)} die edges, not one")
        edges[found[0]][name] = (layer, box)
    if edges["east"]:
        raise Failure(f"{len(edges['east'])} pins on the east edge, where no table places them ({min(edges['east'])})")
    return edges


def shapes_table(run, edges):
    rows = []
    for edge in EDGES:
        counts = {}
        for layer, box in edges[edge].values():
            key = (layer, f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}")
            counts[key] = counts.get(key, 0) + 1
        for (layer, shape), count in sorted(counts.items()):
            rows.append([edge, layer, shape, f"{count:,}"])
    return list_table(f"Pin shapes ({run})", ["Edge", "Layer", "Shape (um)", "Pins"], rows)


def bit_names(base, bits):
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return [f"``{base}[{high}]``" if high == low else f"``{base}[{high}:{low}]``" for high, low in runs]


def west_table(run, database, edges):
    pins = sorted(((box[1] + box[3]) / 2, name) for name, (_, box) in edges["west"].items())
    if not pins:
        raise Failure("no pin on the west edge")
    groups = []
    for y, name in pins:
        match = BUS_BIT.match(name)
        if match and groups and groups[-1][0] == match.group(1):
            groups[-1][1].append(int(match.group(2)))
            groups[-1][2].append(y)
        elif match:
            groups.append((match.group(1), [int(match.group(2))], [y]))
        else:
            groups.append((name, None, [y]))
    rows = []
    for base, bits, ys in groups:
        names = bit_names(base, bits) if bits is not None else [f"``{base}``"]
        if len(ys) <= 2:
            where = ", ".join(f"{y:.2f}" for y in ys)
        else:
            where = f"{ys[0]:.2f} to {ys[-1]:.2f}"
        rows.append([", ".join(names), where])
    layers = ", ".join(sorted({layer for layer, _ in edges["west"].values()}))
    caption = f"West edge at x = {um(database['die'][0])} um on {layers}, south to north ({run})"
    return list_table(caption, ["Pins", "y (um)"], rows)


def group_row(label, pins):
    centres = [(box[0] + box[2]) / 2 for _, box in pins]
    layers = {}
    for layer, _ in pins:
        layers[layer] = layers.get(layer, 0) + 1
    return [label, f"{len(pins):,}", f"{min(centres):.2f} to {max(centres):.2f}",
            ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))]


def edge_groups_table(run, database, edges, edge, groups):
    members = {label: [] for label, _ in groups}
    for name, pin in sorted(edges[edge].items()):
        labels = [label for label, pattern in groups if pattern.match(name)]
        if len(labels) != 1:
            raise Failure(f"pin {name} on the {edge} edge falls in {len(labels)} of its groups, not one")
        members[labels[0]].append(pin)
    for label, pattern in groups:
        for other in EDGES:
            if other == edge:
                continue
            strays = [name for name in edges[other] if pattern.match(name)]
            if strays:
                raise Failure(f"{len(strays)} pins of {label} on the {other} edge ({strays[0]})")
    rows = []
    for label, _ in groups:
        if not members[label]:
            raise Failure(f"no pin of {label} on the {edge} edge")
        rows.append(group_row(label, members[label]))
    rows.append(group_row(f"every {edge} pin", list(edges[edge].values())))
    y = database["die"][3] if edge == "north" else database["die"][1]
    caption = f"{edge.capitalize()} edge at y = {um(y)} um ({run})"
    return list_table(caption, ["Group", "Pins", "x centres (um)", "Layers (pins)"], rows)


def bump_table(run, database, bumps, sources):
    sites = {}
    for net, x, y in bumps:
        if net not in database["supplies"]:
            raise Failure(f"bump of {net} at {point(x, y)}, which is no supply port of the database")
        key = (round(x, 3), round(y, 3))
        if key in sites:
            raise Failure(f"two bumps at {point(x, y)}")
        sites[key] = net

    # the bump list and the power sources of the same run agree pad for pad
    if set(sources) != {net for net, _, _ in bumps}:
        raise Failure(f"the power sources name {sorted(sources)}, the bumps {sorted({net for net, _, _ in bumps})}")
    for net, x, y in bumps:
        if not any(abs(px - x) <= PAD_HALF and same(py, y) for px, py in sources[net]):
            raise Failure(f"the power sources have no point of {net} under the bump at {point(x, y)}")
    for net, points in sources.items():
        for px, py in points:
            if not any(bump_net == net and abs(px - x) <= PAD_HALF and same(py, y) for bump_net, x, y in bumps):
                raise Failure(f"the power source of {net} at {point(px, py)} lies under no bump of {net}")

    xs = sorted({x for x, _ in sites})
    ys = sorted({y for _, y in sites}, reverse=True)
    rows = [[um(y)] + [sites.get((x, y), "none") for x in xs] for y in ys]
    counts = {}
    for net, _, _ in bumps:
        counts[net] = counts.get(net, 0) + 1
    summary = ", ".join(f"{net} {count}" for net, count in sorted(counts.items()))
    caption = f"Bump map with centres in um, {len(bumps)} bumps: {summary} ({run})"
    return list_table(caption, ["y \\\\ x"] + [um(x) for x in xs], rows, stub=True)


def clock_table(run, skews):
    rows = []
    for clock, mode in CLOCK_MODES:
        for corner in CORNERS:
            key = (mode, corner, clock)
            if key not in skews:
                raise Failure(f"the clocks check has no item port_skew/{mode}/{corner}/{clock}")
            skew = skews[key]
            rows.append([f"``{clock}``", mode, corner, f"{skew['mean']:.1f}", f"{skew['registers']:,}",
                         f"{skew['distance']:.1f}", f"{skew['limit']:.1f}"])
    header = ["Clock", "Mode", "Corner", "Mean insertion (ps)", "Port registers",
              "Largest distance from the mean (ps)", "Limit (ps)"]
    return list_table(f"Clock insertion delay ({run})", header, rows)


def domain_text(domain, cells):
    strip = sum(1 for _, cell_domain in cells if cell_domain == "strip")
    if strip == len(cells):
        return f"switched strip, ``{domain}``" if domain != "always_on" else "switched strip"
    if strip == 0:
        return "always-on"
    return f"always-on and switched strip ({strip:,} cells in the strip)"


def scan_table(run, database, chains):
    scan_in = {int(m.group(2)) for m in map(BUS_BIT.match, database["pins"]) if m and m.group(1) == "scan_in"}
    indices = {index for index, _, _ in chains}
    if scan_in != indices:
        raise Failure(f"the chains are {sorted(indices)}, the scan_in ports {sorted(scan_in)}")
    rows = []
    for index, domain, cells in chains:
        for port, direction in ((f"scan_in[{index}]", "input"), (f"scan_out[{index}]", "output")):
            if port not in database["pins"] or database["pins"][port][0] != direction:
                raise Failure(f"chain {index} has no {direction} port {port} in the database")
        latches = [(position, name) for position, (name, _) in enumerate(cells) if LOCKUP.match(name)]
        latch_text = "; ".join(f"``{name}`` after cell {position:,}" for position, name in latches) or "none"
        # every flop passes QN to the next SI, and a lockup latch passes Q
        inverted = (len(cells) - len(latches)) % 2 == 1
        rows.append([str(index), domain_text(domain, cells), f"{len(cells):,}", latch_text,
                     f"``scan_in[{index}]``", f"``scan_out[{index}]``", "inverted" if inverted else "not inverted"])
    header = ["Chain", "Domain", "Cells", "Lockup latches", "Scan in", "Scan out", "Out against in"]
    return list_table(f"{len(chains)} scan chains ({run})", header, rows)


def rail_table(run, database, bumps, directory, report):
    counts = {}
    for net, _, _ in bumps:
        counts[net] = counts.get(net, 0) + 1
    rails = {}
    for net in sorted(counts):
        path = os.path.join(directory, f"{net}.tcl")
        if not os.path.isfile(path):
            raise Failure(f"the bumps carry {net}, but {directory} has no {net}.tcl")
        rails[net] = read_ir(path, net)

    # both power nets return on ground, so each side carries the whole power of the report
    power = read_power(report)
    for kind in ("power", "ground"):
        nets = [net for net in rails if database["supplies"].get(net) == kind]
        if not nets:
            raise Failure(f"no {kind} net among the bump nets {', '.join(rails)}")
        total = sum(rails[net][1] for net in nets)
        if abs(total - power) > POWER_TOLERANCE * power:
            raise Failure(f"the watts of {', '.join(nets)} in {directory} sum to {total:.3f} mW, "
                          f"more than 0.1% off figures/power_mw of {report} ({power:.3f} mW)")

    rows = []
    for net, (volts, milliwatts) in rails.items():
        current = milliwatts / volts
        rows.append([net, f"{milliwatts:.1f} mW", f"{current:.1f} mA", f"{IR_MARGIN * current:.1f} mA",
                     str(counts[net]), f"{IR_MARGIN * current / counts[net]:.1f} mA"])
    header = ["Rail", "Power", "Current", "At 1.25 x power", "Bumps", "Mean per bump"]
    caption = (f"Rail currents with all links at full duplex and eight-word segments, "
               f"and at 1.25 times that power (estimates, {run})")
    return list_table(caption, header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="views/database.txt")
    parser.add_argument("--floorplan", required=True, help="floorplan/floorplan.json")
    parser.add_argument("--bumps", required=True, help="pdn/bumps.csv")
    parser.add_argument("--sources", required=True, help="pdn/sources.toml")
    parser.add_argument("--chains", required=True, help="cts/scan_chains.json")
    parser.add_argument("--report", required=True, help="report.json of the signoff run")
    parser.add_argument("--ir", required=True, help="ir folder of the signoff run")
    parser.add_argument("--run", required=True, help="the run, as the captions name it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip():
        parser.error("--run is empty")

    try:
        database = read_database(arguments.database)
        edges = pin_edges(database)
        run = arguments.run.strip()
        bumps = read_bumps(arguments.bumps)
        tables = [
            ("outline", outline_table(run, database, read_floorplan(arguments.floorplan))),
            ("pin-shapes", shapes_table(run, edges)),
            ("west-edge", west_table(run, database, edges)),
            ("north-edge", edge_groups_table(run, database, edges, "north", NORTH_GROUPS)),
            ("south-edge", edge_groups_table(run, database, edges, "south", SOUTH_GROUPS)),
            ("bump-map", bump_table(run, database, bumps, read_sources(arguments.sources))),
            ("clock-insertion", clock_table(run, read_clocks(arguments.report))),
            ("scan-chains", scan_table(run, database, read_chains(arguments.chains))),
            ("rail-currents", rail_table(run, database, bumps, arguments.ir, arguments.report)),
        ]
    except Failure as failure:
        print(f"integration_tables: {failure}", file=sys.stderr)
        return 1

    inputs = [arguments.database, arguments.floorplan, arguments.bumps, arguments.sources,
              arguments.chains, arguments.report]
    inputs += [os.path.join(arguments.ir, f"{net}.tcl") for net in sorted({net for net, _, _ in bumps})]
    parts = [f".. Generated by scripts/integration_tables.py from {run}. Do not edit.",
             ".. Inputs: " + ", ".join("/".join(os.path.normpath(path).split(os.sep)[-2:]) for path in inputs)]
    for name, table in tables:
        parts.append(f".. begin {name}\n\n{table}\n\n.. end {name}")
    with open(arguments.out, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    print(f"integration_tables: {len(tables)} tables of {run} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
