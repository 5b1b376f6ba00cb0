"""A clamp on every output of the switched strip that enters always-on logic."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_strip_domain import (  # noqa: E402
    DEFAULT_DATABASE, Undecided, domain_of, open_design, overlap_area, placed_box, region_boxes, show)

CLAMP_MASTER = re.compile(r"^AND2x\d+_ASAP7_75t_(L|R|SL)$")
OTHER_INPUT = {"A": "B", "B": "A"}
# the stacks of links 2 and 3 are on VDD_SW
SWITCHED_PORT = re.compile(r"^link[23]_")


def is_signal(iterm):
    return iterm.getSigType() not in ("POWER", "GROUND")


def sequential(master):
    return master.isBlock() or any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


class Domains:
    """Supply of each instance, with macros inside the strip taken as switched."""

    def __init__(self, block):
        self.strip = region_boxes(block, "strip")
        self.clamp = region_boxes(block, "clamp")
        self.cache = {}

    def of(self, inst):
        name = inst.getName()
        if name not in self.cache:
            domain, reason = domain_of(inst)
            box = placed_box(inst)
            if inst.getMaster().isBlock() and box is not None and overlap_area(box, self.strip) > 0:
                domain, reason = "VDD_SW", None
            self.cache[name] = (domain, reason)
        return self.cache[name]

    def in_clamp_region(self, inst):
        box = placed_box(inst)
        if box is None:
            return False
        return overlap_area(box, self.clamp) == (box[2] - box[0]) * (box[3] - box[1])


def switched_driver(net, domains):
    for iterm in net.getITerms():
        if is_signal(iterm) and iterm.isOutputSignal() and domains.of(iterm.getInst())[0] == "VDD_SW":
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT" and SWITCHED_PORT.match(bterm.getName()):
            return f"port {bterm.getName()}"
    return None


def enable_cone(net, domains):
    """Problems in the combinational fan-in of a clamp enable, which must be always-on logic."""
    problems = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "INPUT" and SWITCHED_PORT.match(bterm.getName()):
                problems.append(f"port {bterm.getName()}")
        for iterm in current.getITerms():
            if not (is_signal(iterm) and iterm.isOutputSignal()):
                continue
            inst = iterm.getInst()
            domain, reason = domains.of(inst)
            if domain != "VDD":
                problems.append(f"{inst.getName()} ({domain or reason})")
                continue
            if sequential(inst.getMaster()):
                continue
            for other in inst.getITerms():
                if is_signal(other) and other.isInputSignal() and other.getNet() is not None:
                    pending.append(other.getNet())
    return problems


def check(block):
    domains = Domains(block)
    clamps = {}
    crossings = []
    crossing_nets = set()
    undecided = []

    # every load of a switched net that is always on must be an input of a clamp in the clamp region
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        source = switched_driver(net, domains)
        if source is None:
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() != "INPUT" and not SWITCHED_PORT.match(bterm.getName()):
                crossings.append(f"{net.getName()}: {source} reaches port {bterm.getName()}")
                crossing_nets.add(net.getName())
        for iterm in net.getITerms():
            if not is_signal(iterm) or iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            domain, reason = domains.of(inst)
            if domain is None:
                undecided.append(f"{inst.getName()} ({inst.getMaster().getName()}): {reason}")
                continue
            if domain == "VDD_SW":
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if not CLAMP_MASTER.match(inst.getMaster().getName()):
                why = f"{inst.getMaster().getName()} is no clamp"
            elif not domains.in_clamp_region(inst):
                why = "the clamp lies outside the clamp region"
            else:
                # the AND is symmetric and timing repair may swap its inputs: the strip's net may
                # come in on either, and the other one is then the enable
                clamps[(inst.getName(), OTHER_INPUT[iterm.getMTerm().getName()])] = inst
                continue
            crossings.append(f"{net.getName()}: {source} reaches {pin}, {why}")
            crossing_nets.add(net.getName())

    # the other input of each clamp is the enable from always-on logic
    enable_roots = {}
    for (name, enable_pin), inst in sorted(clamps.items()):
        enable = inst.findITerm(enable_pin).getNet()
        if enable is None:
            crossings.append(f"{name}/{enable_pin} is not connected")
            continue
        if enable.getName() not in enable_roots:
            enable_roots[enable.getName()] = enable_cone(enable, domains)
        problems = enable_roots[enable.getName()]
        if problems:
            crossings.append(f"{name}/{enable_pin} on {enable.getName()} is fed by {', '.join(problems[:3])}")

    in_region = sum(1 for inst in block.getInsts()
                    if CLAMP_MASTER.match(inst.getMaster().getName()) and domains.in_clamp_region(inst))
    return {name for name, _ in clamps}, crossings, crossing_nets, undecided, len(enable_roots), in_region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE, help="an .odb, or a .def over the platform's LEFs")
    args = parser.parse_args()
    try:
        clamps, crossings, crossing_nets, undecided, enables, in_region = check(open_design(args.database))
    except Undecided as error:
        print(f"check_clamps: FAIL, cannot decide: {error}")
        return 2
    except Exception as error:
        print(f"check_clamps: FAIL, crashed: {type(error).__name__}: {error}")
        return 2

    print(f"clamps {len(clamps)} on {enables} enable nets, of {in_region} AND2 cells in the clamp region; "
          f"unclamped crossings {len(crossings)} on {len(crossing_nets)} nets")
    if crossings:
        print("unclamped crossings:")
        show(crossings)
    if undecided:
        print(f"{len(undecided)} loads without a decidable supply:")
        show(undecided)
        print(f"check_clamps: FAIL, cannot decide: {len(undecided)} loads of switched nets without a decidable supply in {args.database}")
        return 2
    if not clamps:
        print(f"check_clamps: FAIL, no clamp found in {args.database}")
        return 1
    verdict = "FAIL" if crossings else "PASS"
    print(f"check_clamps: {verdict}, {len(clamps)} clamps, {len(crossings)} unclamped crossings in {args.database}")
    return 1 if crossings else 0


if __name__ == "__main__":
    sys.exit(main())
