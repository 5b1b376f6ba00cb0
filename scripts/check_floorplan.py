#!/usr/bin/env python3
"""Hold the placed brayer_te and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
WEST_PORTS = re.compile(r"^(clk|rst_n|tck|tms|tdi|trst_n|tdo|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]|pwr_\w+)$")
NORTH_PORTS = re.compile(r"^(axi_|wq_)")
LINK_PORT = re.compile(r"^link(\d)_")
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}
MACRO_OWNERS = [(re.compile(r"^(u_link\d)\."), "fakeram_256x64"), (re.compile(r"^(u_ctx_engine)\."), "fakeregfile_128x64")]


class Failure(Exception):
    pass


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {},
              "regions": {}, "blockages": [], "nets": {}}

    for line in statements(text, "COMPONENTS"):
        match = re.match(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?(?: \+ \w+ .*)?$", line)
        if not match:
            raise Failure(f"unparsed component: {line}")
        name, master, status, x, y, orient = match.groups()
        if status is None:
            raise Failure(f"component {name} is not placed")
        design["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    for line in statements(text, "PINS"):
        match = re.match(r"^- (\S+) \+ NET \S+ .*?\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+$", line)
        if not match:
            raise Failure(f"unparsed pin: {line}")
        name, layer = match.group(1), match.group(2)
        design["pins"][name] = (layer, int(match.group(7)) / scale, int(match.group(8)) / scale)

    for line in statements(text, "REGIONS"):
        match = re.match(r"^- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE (\w+)$", line)
        if not match:
            raise Failure(f"unparsed region: {line}")
        design["regions"][match.group(1)] = ([int(value) / scale for value in match.groups()[1:5]], match.group(6))

    for line in statements(text, "BLOCKAGES"):
        match = re.match(r"^- PLACEMENT(?: \+ (SOFT|PARTIAL \S+))? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", line)
        if match:
            design["blockages"].append((match.group(1), [int(value) / scale for value in match.groups()[1:]]))
        elif not line.startswith("- LAYER"):
            raise Failure(f"unparsed blockage: {line}")

    for line in statements(text, "NETS"):
        match = re.match(r"^- (\S+) ((?:\( [^)]+ \) ?)*)(.*)$", line)
        if not match:
            raise Failure(f"unparsed net: {line}")
        pins = set()
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            pins.add((owner.replace("\\", ""), pin.replace("\\", "")))
        design["nets"][match.group(1)] = pins
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", match.group(3)):
            if layer not in SIGNAL_LAYERS + ["M1"]:
                raise Failure(f"net {match.group(1)} is routed on {layer}")
    return design


def macro_sizes(lef_dir):
    sizes = {}
    for master in ("fakeram_256x64", "fakeregfile_128x64"):
        with open(os.path.join(lef_dir, master + ".lef")) as handle:
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", handle.read())
        if not match:
            raise Failure(f"{master}.lef has no SIZE")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def check(design, floorplan, chains, setup_text, sizes):
    problems = []
    die_width, die_height = design["die"][2], design["die"][3]

    # utilization at the floorplan
    if abs(floorplan["utilization_target"] - UTILIZATION) > 1e-6:
        problems.append(f"utilization target is {floorplan['utilization_target']}, not {UTILIZATION}")
    if abs(floorplan["utilization"] - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"floorplan utilization {floorplan['utilization']:.3f} is not near {UTILIZATION}")
    if abs(die_width / die_height - 1.5) > 0.02:
        problems.append(f"outline {die_width} x {die_height} is not 3:2")

    # keep-outs: the fenced strip and clamp channel, and a soft channel at each macro's pin edge
    strip = design["regions"].get("strip")
    if not strip or strip[1] != "FENCE":
        problems.append("no fenced strip region")
        strip_box = [die_width, 0, die_width, die_height]
    else:
        strip_box = strip[0]
        if abs(strip_box[2] - floorplan["core"][2]) > 0.01 or abs(strip_box[3] - strip_box[1] - (floorplan["core"][3] - floorplan["core"][1])) > 0.01:
            problems.append("the strip is not at the east end or not full height")
    soft = [box for kind, box in design["blockages"] if kind == "SOFT"]
    channel = next((box for kind, box in design["blockages"] if kind is None and abs(box[2] - strip_box[0]) < 0.01), None)
    clamp_region = design["regions"].get("clamp")
    if channel is None and clamp_region and clamp_region[1] == "FENCE" and abs(clamp_region[0][2] - strip_box[0]) < 0.01:
        channel = clamp_region[0]
    if channel is None:
        problems.append("no clamp channel kept free along the strip boundary")
    else:
        clamps = [(x, y) for name, (master, x, y, orient) in design["components"].items() if re.match(r"^u_link[23]_clamp\.", name)]
        if not clamps:
            problems.append("no clamps in the design")
        outside = [(x, y) for x, y in clamps if not channel[0] - 0.01 <= x <= channel[2] + 0.01]
        if outside:
            problems.append(f"{len(outside)} clamps outside the clamp channel")

    # macros: pin edge vertical, facing the logic of their unit, in their domain
    macros = {name: value for name, value in design["components"].items() if value[0] in sizes}
    if len(macros) != 12:
        problems.append(f"{len(macros)} macros, not 12")
    cells_by_unit = {}
    for name, (master, x, y, orient) in design["components"].items():
        unit = name.split(".")[0]
        if master not in sizes:
            cells_by_unit.setdefault(unit, []).append((x, y))
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        owner = next((pattern.match(name).group(1) for pattern, kind in MACRO_OWNERS if kind == master and pattern.match(name)), None)
        if owner is None:
            problems.append(f"macro {name} belongs to no known unit")
            continue
        if orient in PINS_WEST:
            pin_x, outward = x, -1
        elif orient in PINS_EAST:
            pin_x, outward = x + width, 1
        else:
            problems.append(f"macro {name} is {orient}: its pin edge is not vertical")
            continue
        # count the unit's cells in 30 um before the pin edge and behind the back edge, each window
        # ending at the next macro beside it
        back_x = pin_x - outward * width
        beside = [(mx, mx + sizes[kind][0]) for other, (kind, mx, my, _) in macros.items()
                  if other != name and my < y + height and my + sizes[kind][1] > y]

        def reach(start, direction):
            limit = 30.0
            for low, high in beside:
                gap = (low - start) if direction > 0 else (start - high)
                if gap >= -0.01:
                    limit = min(limit, gap)
            return limit

        front_reach, back_reach = reach(pin_x, outward), reach(back_x, -outward)
        near = [(cx, cy) for cx, cy in cells_by_unit.get(owner, []) if y - 5 <= cy <= y + height + 5]
        facing = sum(1 for cx, cy in near if 0 < (cx - pin_x) * outward < front_reach)
        behind = sum(1 for cx, cy in near if 0 < (back_x - cx) * outward < back_reach)
        if facing <= behind:
            problems.append(f"macro {name} ({orient}) has its pins away from {owner}: {facing} cells in front, {behind} behind")
        channel = [box for box in soft if box[1] <= y + 0.01 and box[3] >= y + height - 0.01
                   and (box[0] >= pin_x - 0.01 and box[0] - pin_x < 3 if outward > 0 else box[2] <= pin_x + 0.01 and pin_x - box[2] < 3)]
        if not channel:
            problems.append(f"macro {name} has no soft channel at its pin edge")
        inside = x >= strip_box[0] - 0.01
        if inside != (owner in ("u_link2", "u_link3")):
            problems.append(f"macro {name} is on the wrong side of the strip boundary")

    # pins by edge, links in order and each under its own logic
    def side(x, y):
        if y <= 0.5:
            return "south"
        if y >= die_height - 0.5:
            return "north"
        if x <= 0.5:
            return "west"
        if x >= die_width - 0.5:
            return "east"
        return "inside"

    link_spans = {}
    for name, (layer, x, y) in design["pins"].items():
        if layer not in SIGNAL_LAYERS:
            problems.append(f"pin {name} is on {layer}")
        where = side(x, y)
        link = LINK_PORT.match(name)
        if link:
            link_spans.setdefault(int(link.group(1)), []).append(x)
            wanted = "south"
        elif NORTH_PORTS.match(name):
            wanted = "north"
            if x >= strip_box[0]:
                problems.append(f"pin {name} is over the strip")
        elif WEST_PORTS.match(name):
            wanted = "west"
        else:
            problems.append(f"pin {name} belongs to no edge")
            continue
        if where != wanted:
            problems.append(f"pin {name} is on the {where} edge, not the {wanted}")
    for link in range(4):
        spans = link_spans.get(link)
        if not spans:
            problems.append(f"link {link} has no pins")
            continue
        if link + 1 in link_spans and max(spans) >= min(link_spans[link + 1]):
            problems.append(f"link {link} pins are not all west of link {link + 1}")
        if (min(spans) >= strip_box[0]) != (link >= 2) or (max(spans) >= strip_box[0]) != (link >= 2):
            problems.append(f"link {link} pins are on the wrong side of the strip boundary")
        logic = sorted(cx for cx, cy in cells_by_unit.get(f"u_link{link}", []))
        if logic:
            low, high = logic[len(logic) // 10], logic[9 * len(logic) // 10]
            middle = (min(spans) + max(spans)) / 2
            if not low <= middle <= high:
                problems.append(f"link {link} pins at x {middle:.1f} are not under its logic ({low:.1f} to {high:.1f})")

    # scan chains: eight, each in one domain, stitched in order, none ending on a first synchronizer stage
    if len(chains) != 8:
        problems.append(f"{len(chains)} scan chains, not 8")
    pin_nets = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_nets.setdefault(pin, set()).add(net)
    for chain in chains:
        index, cells = chain["index"], chain["cells"]
        if not cells:
            problems.append(f"scan chain {index} is empty")
            continue
        want_unit = {6: "u_link2", 7: "u_link3"}.get(index)
        for name, region in cells:
            if want_unit:
                if region != "strip" or not name.startswith(want_unit + "."):
                    problems.append(f"scan chain {index} holds {name} ({region}), outside {want_unit}")
                    break
            elif region != "always_on" or name.startswith(("u_link2.", "u_link3.")):
                problems.append(f"scan chain {index} holds {name} ({region}), inside the strip")
                break
        if cells[-1][0].endswith(".stage1_reg"):
            problems.append(f"scan chain {index} ends on the first synchronizer stage {cells[-1][0]}")
        previous = pin_nets.get(("PIN", f"scan_in[{index}]"), set())
        for name, region in cells:
            master = design["components"].get(name, ("?",))[0]
            into = ("D", "Q") if master.startswith("DLL") else ("SI", "QN")
            if not previous & pin_nets.get((name, into[0]), set()):
                problems.append(f"scan chain {index} is broken before {name}")
                break
            previous = pin_nets.get((name, into[1]), set())
        else:
            # a strip chain leaves through its clamp
            clamp = f"u_scan_clamp.g_bit[{index - 6}].u_and"
            if want_unit and previous & pin_nets.get((clamp, "A"), set()):
                previous = pin_nets.get((clamp, "Y"), set())
            if not previous & pin_nets.get(("PIN", f"scan_out[{index}]"), set()):
                problems.append(f"scan chain {index} does not reach scan_out[{index}]")

    # routing layers of the flow
    setting = re.search(r"^set signal_layers (\S+)$", setup_text, re.M)
    if not setting or setting.group(1) != "M2-M7" or floorplan.get("signal_layers") != ["M2", "M7"]:
        problems.append("signal routing layers are not M2 to M7")
    power = re.search(r"^set power_layers \{(.*)\}$", setup_text, re.M)
    if not power or power.group(1).split() != ["M8", "M9"]:
        problems.append("M8 and M9 are not kept for power")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/gplace/brayer_te.def")
    parser.add_argument("--floorplan", default="build/flow/floorplan/floorplan.json")
    parser.add_argument("--chains", default="build/flow/gplace/scan_chains.json")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()
    try:
        design = parse_def(args.def_file)
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        with open(args.chains) as handle:
            chains = json.load(handle)
        with open(args.setup) as handle:
            setup_text = handle.read()
        problems = check(design, floorplan, chains, setup_text, macro_sizes(args.lef_dir))
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    die = floorplan["die"]
    print(f"check_floorplan: die {die[0]:.2f} x {die[1]:.2f} um, utilization {floorplan['utilization']:.3f} "
          f"at the floorplan (target {UTILIZATION}), strip {floorplan['strip_utilization']:.3f}")
    print(f"check_floorplan: {len(problems)} problems in {args.def_file}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
