"""No always-on instance inside the switched strip, and no switched instance outside it."""

import argparse
import os
import sys

import odb

DEFAULT_DATABASE = "build/flow/final/brayer_te.odb"
SUPPLIES = ("VDD", "VDD_SW")
MACRO_LEFS = ("fakeram_256x64", "fakeregfile_128x64")
SHOWN = 20


class Undecided(Exception):
    pass


def open_design(path):
    if not os.path.isfile(path):
        raise Undecided(f"{path} does not exist")
    database = odb.dbDatabase.create()

    # a DEF is read over the platform's LEFs
    if path.endswith(".def"):
        if "FLOW_HOME" not in os.environ:
            raise Undecided("FLOW_HOME is not set, so the LEFs of a DEF cannot be found")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
        lefs = ["asap7_tech_1x_201209.lef"]
        lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [f"{name}.lef" for name in MACRO_LEFS]
        for lef in lefs:
            if not os.path.isfile(os.path.join(lef_dir, lef)):
                raise Undecided(f"{lef} is not in {lef_dir}")
            odb.read_lef(database, os.path.join(lef_dir, lef))
        if database.getTech() is None or len(database.getLibs()) != len(lefs) - 1:
            raise Undecided(f"the LEFs in {lef_dir} were not all read")
        chip = odb.read_def(database.getTech(), path)
    else:
        chip = odb.read_db(database, path)
    if chip is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise Undecided(f"{path} holds no design")
    return database.getChip().getBlock()


def region_boxes(block, name):
    region = block.findRegion(name)
    if region is None:
        raise Undecided(f"the database has no region '{name}'")
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()]
    if not boxes:
        raise Undecided(f"region '{name}' has no boundary")
    return boxes


def overlap_area(box, boxes):
    total = 0
    for left, bottom, right, top in boxes:
        width = min(box[2], right) - max(box[0], left)
        height = min(box[3], top) - max(box[1], bottom)
        if width > 0 and height > 0:
            total += width * height
    return total


def placed_box(inst):
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        return None
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def domain_of(inst):
    """The supply net of the instance's power pins, or None with the reason."""
    nets = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "POWER":
            continue
        net = iterm.getNet()
        if net is None:
            return None, f"power pin {iterm.getMTerm().getName()} is not connected"
        nets.add(net.getName())
    if not nets:
        return None, "no power pin"
    if len(nets) > 1:
        return None, f"power pins on {' and '.join(sorted(nets))}"
    net = nets.pop()
    if net not in SUPPLIES:
        return None, f"power pin on {net}"
    return net, None


def show(problems):
    for problem in problems[:SHOWN]:
        print(f"  {problem}")
    if len(problems) > SHOWN:
        print(f"  ... and {len(problems) - SHOWN} more")


def check(block):
    strip = region_boxes(block, "strip")
    undecided = []
    always_on_inside = []
    switched_outside = []
    counts = {"inside": 0, "VDD_SW": 0, "VDD": 0}

    for inst in block.getInsts():
        name = f"{inst.getName()} ({inst.getMaster().getName()})"
        box = placed_box(inst)
        if box is None:
            undecided.append(f"{name}: not placed")
            continue
        domain, reason = domain_of(inst)
        if domain is None:
            undecided.append(f"{name}: {reason}")
            continue
        counts[domain] += 1
        area = (box[2] - box[0]) * (box[3] - box[1])
        overlap = overlap_area(box, strip)
        if overlap > 0:
            counts["inside"] += 1
        if overlap > 0 and domain != "VDD_SW":
            always_on_inside.append(f"{name} on {domain} overlaps the strip")
        if domain == "VDD_SW" and overlap < area:
            switched_outside.append(f"{name} on VDD_SW lies {'partly' if overlap else 'wholly'} outside the strip")

    print(f"check_strip_domain: {counts['inside']} instances overlap the strip, "
          f"{counts['VDD_SW']} on VDD_SW, {counts['VDD']} on VDD")
    if undecided:
        print(f"{len(undecided)} instances without a decidable supply or place:")
        show(undecided)
    if always_on_inside:
        print(f"{len(always_on_inside)} always-on instances inside the strip:")
        show(always_on_inside)
    if switched_outside:
        print(f"{len(switched_outside)} VDD_SW instances outside the strip:")
        show(switched_outside)
    return len(undecided), len(always_on_inside), len(switched_outside)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE, help="an .odb, or a .def over the platform's LEFs")
    args = parser.parse_args()
    try:
        block = open_design(args.database)
        undecided, inside, outside = check(block)
    except Undecided as error:
        print(f"check_strip_domain: FAIL, cannot decide: {error}")
        return 2
    except Exception as error:
        print(f"check_strip_domain: FAIL, crashed: {type(error).__name__}: {error}")
        return 2
    if undecided:
        print(f"check_strip_domain: FAIL, {undecided} instances undecided in {args.database}")
        return 2
    if inside or outside:
        print(f"check_strip_domain: FAIL, {inside} always-on instances inside the strip and "
              f"{outside} VDD_SW instances outside it in {args.database}")
        return 1
    print(f"check_strip_domain: PASS, no always-on instance inside the strip and none on VDD_SW outside it in {args.database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
