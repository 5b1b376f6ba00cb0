"""Share of SLVT standard-cell instances, held to the specification's 35%."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_strip_domain import DEFAULT_DATABASE, Undecided, open_design, show  # noqa: E402

LIMIT_PCT = 35.0
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


def physical_only(master):
    # fill, decap and taps carry no signal, and the flow sets their number by area
    if master.getType() in PHYSICAL_CLASSES or master.getType().startswith("ENDCAP"):
        return True
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def count(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = {"L": 0, "R": 0, "SL": 0}
    macros = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        match = THRESHOLD.search(master.getName())
        if not match:
            unknown.append(f"{inst.getName()} ({master.getName()})")
            continue
        if physical_only(master):
            physical[match.group(1)] += 1
        else:
            counts[match.group(1)] += 1
    return counts, physical, macros, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE, help="an .odb, or a .def over the platform's LEFs")
    args = parser.parse_args()
    try:
        counts, physical, macros, unknown = count(open_design(args.database))
    except Undecided as error:
        print(f"check_slvt: FAIL, cannot decide: {error}")
        return 2
    except Exception as error:
        print(f"check_slvt: FAIL, crashed: {type(error).__name__}: {error}")
        return 2

    cells = sum(counts.values())
    print(f"standard cells {cells}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; macros {macros} left out")
    print(f"fill, decap and taps left out: {sum(physical.values())} "
          f"(LVT {physical['L']}, RVT {physical['R']}, SLVT {physical['SL']})")
    if unknown:
        print(f"{len(unknown)} instances of no known threshold voltage:")
        show(unknown)
        print(f"check_slvt: FAIL, cannot decide: {len(unknown)} cells of no known threshold voltage in {args.database}")
        return 2
    if cells == 0:
        print(f"check_slvt: FAIL, cannot decide: no standard cells in {args.database}")
        return 2
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"check_slvt: {verdict}, SLVT {share:.2f}% of {cells} standard cells (limit {LIMIT_PCT:.0f}%) in {args.database}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
