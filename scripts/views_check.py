#!/usr/bin/env python3

import argparse
import collections
import sys

# tolerances
MICRONS = 0.001
SLACK_PS = 0.5
# write_timing_model's area is 0.02% off the exact sum of the cell areas, as a sum in single
# precision would be
AREA_SHARE = 0.001
ARC_PS = 0.5


def read_figures(paths, prefix):
    figures = collections.defaultdict(list)
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if prefix:
                    if words[:1] != [prefix]:
                        continue
                    words = words[1:]
                if words:
                    figures[words[0]].append(words[1:])
    return figures


def boxes(rows, start):
    return sorted(tuple(float(value) for value in row[start:start + 4]) for row in rows)


def same_boxes(first, second):
    return len(first) == len(second) and all(
        abs(a - b) <= MICRONS for box_a, box_b in zip(first, second) for a, b in zip(box_a, box_b))


def one(figures, name):
    rows = figures.get(name)
    if not rows or len(rows) != 1:
        raise KeyError(f"{len(rows or [])} '{name}' figures, not one")
    return rows[0]


class Report:
    def __init__(self):
        self.rows = []
        self.failures = []

    def compare(self, view, figure, seen, expected, passed):
        self.rows.append((view, figure, seen, expected, "pass" if passed else "FAIL"))
        if not passed:
            self.failures.append(f"{view} {figure}: {seen}, database {expected}")

    def show(self):
        widths = [max(len(str(row[index])) for row in self.rows + [("view", "figure", "view's", "database", "")])
                  for index in range(5)]
        for row in [("view", "figure", "view's", "database", "")] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def pin_names(rows):
    return {row[0]: row[1] for row in rows}


def compare_pins(report, view, seen, expected):
    missing = sorted(set(expected) - set(seen))
    extra = sorted(set(seen) - set(expected))
    turned = sorted(name for name in set(seen) & set(expected) if seen[name] != expected[name])
    text = f"{len(seen)} pins"
    if missing:
        text += f", {len(missing)} missing ({' '.join(missing[:5])})"
    if extra:
        text += f", {len(extra)} extra ({' '.join(extra[:5])})"
    if turned:
        text += f", {len(turned)} with another direction ({' '.join(turned[:5])})"
    report.compare(view, "pins", text, f"{len(expected)} pins", not (missing or extra or turned))


def check_abstract(report, abstract, database, design):
    die = [float(value) for value in one(database, "die")]
    core = [float(value) for value in one(database, "core")]
    for name in ("pin", "strap"):
        if not database.get(name):
            raise KeyError(f"no '{name}' figures in the database's")
    name = one(abstract, "lef_cell")[0]
    report.compare("lef", "cell", name, design, name == design)
    width, height = (float(value) for value in one(abstract, "lef_size"))
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.compare("lef", "size um", f"{width:.3f} x {height:.3f}", f"{die_width:.3f} x {die_height:.3f}",
                   abs(width - die_width) <= MICRONS and abs(height - die_height) <= MICRONS)

    pins = abstract.get("lef_pin", [])
    compare_pins(report, "lef", pin_names(pins), pin_names(database.get("pin", [])))

    # each pin's shapes on the database's layer and place, which gives its edge
    shapes = collections.defaultdict(list)
    for row in pins:
        shapes[row[0]].append([row[2]] + row[3:7])
    wanted = collections.defaultdict(list)
    for row in database.get("pin", []):
        wanted[row[0]].append([row[2]] + row[3:7])
    moved = sorted(name for name in set(shapes) & set(wanted)
                   if sorted(row[0] for row in shapes[name]) != sorted(row[0] for row in wanted[name])
                   or not same_boxes(boxes(shapes[name], 1), boxes(wanted[name], 1)))
    text = f"{len(moved)} pins differ" + (f" ({' '.join(moved[:5])})" if moved else "")
    report.compare("lef", "pin layers and shapes", text, "0 pins differ", not moved)

    # a top reaches each signal pin: no obstruction of the pin's layer overlaps it
    obstructions = collections.defaultdict(list)
    for row in abstract.get("lef_obstruction", []):
        obstructions[row[0]].append([float(value) for value in row[1:5]])
    blocked = sorted({row[0] for row in pins
                      if any(min(box[2], float(row[5])) > max(box[0], float(row[3]))
                             and min(box[3], float(row[6])) > max(box[1], float(row[4]))
                             for box in obstructions[row[2]])})
    text = f"{len(blocked)} pins" + (f" ({' '.join(blocked[:5])})" if blocked else "")
    report.compare("lef", "pins under obstructions", text, "0 pins", not blocked)

    # supply pins are the M9 straps
    supplies = collections.defaultdict(list)
    for row in abstract.get("lef_supply", []):
        supplies[row[0]].append(row)
    straps = collections.defaultdict(list)
    for row in database.get("strap", []):
        straps[row[0]].append(row)
    for net in sorted(set(supplies) | set(straps)):
        layers = sorted({row[2] for row in supplies[net]})
        seen = boxes(supplies[net], 3)
        expected = boxes(straps[net], 2)
        report.compare("lef", f"{net} pin", f"{len(seen)} shapes on {','.join(layers) or 'no layer'}",
                       f"{len(expected)} M9 straps", layers == ["M9"] and same_boxes(seen, expected))

    # obstructions cover the core on M1 to M7 and leave M9 free
    covered = {row[0] for row in abstract.get("lef_obstruction", [])
               if float(row[1]) <= core[0] + MICRONS and float(row[2]) <= core[1] + MICRONS
               and float(row[3]) >= core[2] - MICRONS and float(row[4]) >= core[3] - MICRONS}
    open_layers = [f"M{level}" for level in range(1, 8) if f"M{level}" not in covered]
    report.compare("lef", "core obstructed", "M1-M7" if not open_layers else f"open on {','.join(open_layers)}",
                   "M1-M7", not open_layers)
    on_m9 = [row for row in abstract.get("lef_obstruction", []) if row[0] == "M9"]
    report.compare("lef", "M9 obstructions", len(on_m9), 0, not on_m9)


def check_liberty(report, liberty, database):
    expected = pin_names(database.get("pin", []))
    area = float(one(database, "cell_area")[0])
    areas = {row[0]: float(row[1]) for row in liberty.get("lib_area", [])}
    setup = {row[0]: (float(row[1]), row[2]) for row in liberty.get("lib_setup", [])}
    output = {row[0]: (float(row[1]), row[2]) for row in liberty.get("lib_clock_to_output", [])}
    boundary = {row[0]: row[1:] for row in database.get("boundary", [])}
    for corner in ("ss", "tt", "ff"):
        view = f"lib {corner}"
        pins = pin_names([row[1:] for row in liberty.get("lib_pin", []) if row[0] == corner])
        compare_pins(report, view, pins, expected)
        # each supply port of the database is a supply pin of the model, of its own type
        supplies = pin_names([row[1:] for row in liberty.get("lib_supply", []) if row[0] == corner])
        ports = {row[0]: "ground" if row[1] == "ground" else "power" for row in database.get("supply_port", [])}
        wrong = sorted(name for name in set(supplies) | set(ports) if supplies.get(name) != ports.get(name))
        report.compare(view, "supply pins", " ".join(f"{name}:{kind}" for name, kind in sorted(supplies.items())),
                       " ".join(f"{name}:{kind}" for name, kind in sorted(ports.items())), bool(ports) and not wrong)
        report.compare(view, "cell area um2", areas.get(corner), f"{area:.3f}",
                       corner in areas and abs(areas[corner] - area) <= AREA_SHARE * area)

        # the model's worst arcs against the database's at the same corner; a view written with
        # another corner loaded keeps that corner's arcs
        if corner not in boundary or corner not in setup or corner not in output:
            report.compare(view, "worst arcs", "missing", "the database's boundary", False)
            continue
        database_setup, setup_pin, database_output, output_pin = boundary[corner]
        for name, seen, value, pin in (("worst setup arc ps", setup[corner], database_setup, setup_pin),
                                       ("worst clock to output ps", output[corner], database_output, output_pin)):
            report.compare(view, name, f"{seen[0]:.1f} ({seen[1]})", f"{float(value):.1f} ({pin})",
                           abs(seen[0] - float(value)) <= ARC_PS)


def check_netlist(report, netlist, database):
    compare_pins(report, "netlist", pin_names(netlist.get("netlist_pin", [])), pin_names(database.get("pin", [])))
    unannotated = int(one(netlist, "spef_unannotated")[0])
    expected = int(one(database, "spef_unannotated")[0])
    report.compare("spef ss", "unannotated drivers", unannotated, expected, unannotated == expected)
    for mode in ("func", "func_sw_off", "scan_shift", "mbist"):
        warnings = [int(row[1]) for row in netlist.get("sdc_warnings", []) if row[0] == mode]
        report.compare(f"sdc {mode}", "warnings on reading", warnings[0] if warnings else "not read", 0, warnings == [0])
    slack = float(one(netlist, "setup_ss_func")[0])
    expected = float(one(database, "setup_ss_func")[0])
    report.compare("netlist", "worst setup ss func ps", f"{slack:.3f}", f"{expected:.3f}", abs(slack - expected) <= SLACK_PS)


def check_gds(report, path, database, design):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    report.compare("gds", "top cell", " ".join(tops), design, tops == [design])
    if tops != [design]:
        return
    box = layout.top_cell().dbbox()
    die = [float(value) for value in one(database, "die")]
    seen = [box.left, box.bottom, box.right, box.top]
    report.compare("gds", "bounding box um", " ".join(f"{value:.3f}" for value in seen),
                   " ".join(f"{value:.3f}" for value in die), all(abs(a - b) <= MICRONS for a, b in zip(seen, die)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", nargs="+", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    database = read_figures(args.database, None)
    report = Report()
    try:
        check_abstract(report, read_figures([args.abstract], "figure"), database, args.design)
        check_liberty(report, read_figures(args.liberty, "figure"), database)
        check_netlist(report, read_figures([args.netlist], "figure"), database)
        check_gds(report, args.gds, database, args.design)
    except (KeyError, OSError, ValueError, IndexError, ImportError) as error:
        report.show()
        print(f"ERROR views: the check could not run: {error}")
        sys.exit(2)
    report.show()
    if report.failures:
        for failure in report.failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print(f"PASS views: {len(report.rows)} figures match the database")


if __name__ == "__main__":
    main()
