#!/usr/bin/env python3
"""Write a broken copy of a brayer_te netlist, as a bad case for the netlist simulations."""

import argparse
import fnmatch
import json
import re
import sys

import netlist_prepare


class Failure(Exception):
    pass


def instance_span(text, name):
    """Start and end of the statement of the instance called name."""
    written = f"\\{name} " if not re.match(r"^[A-Za-z_]\w*$", name) else f"{name} "
    match = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(written), text, re.M)
    if not match:
        raise Failure(f"no instance {name} in the netlist")
    end = text.index(";", match.end())
    return match.start(), end + 1


def pin_span(text, start, end, pin):
    """Start and end of the expression connected to pin, inside one instance statement."""
    match = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, start, end)
    if not match:
        raise Failure(f"pin {pin} not connected in {text[start:start + 80].strip()}")
    depth = 0
    for index in range(match.end(), end):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            if depth == 0:
                return match.end(), index
            depth -= 1
    raise Failure(f"unbalanced connection of pin {pin}")


def bypass_chain_cell(text, case, chains_path):
    with open(chains_path) as handle:
        chains = {chain["index"]: chain for chain in json.load(handle)}
    cells = [name for name, _ in chains[case["chain"]]["cells"]]
    position = case["position"]
    if not 0 < position < len(cells) - 1:
        raise Failure(f"position {position} is not inside chain {case['chain']}")
    before, skipped, after = cells[position - 1], cells[position], cells[position + 1]
    start, end = instance_span(text, before)
    out_start, out_end = pin_span(text, start, end, "QN")
    source = text[out_start:out_end].strip()
    start, end = instance_span(text, after)
    in_start, in_end = pin_span(text, start, end, "SI")
    print(f"chain {case['chain']}: {after} takes {source} from {before}, so {skipped} is left out")
    return text[:in_start] + source + text[in_end:]


def open_clamps(text, case):
    _, instances, _ = netlist_prepare.parse_netlist_text(text, "brayer_te")
    names = [plain for cell, plain, _, _ in instances
             if fnmatch.fnmatchcase(plain, case["instances"]) and fnmatch.fnmatchcase(cell, case.get("cells", "*"))]
    if not names:
        raise Failure(f"no instance matches {case['instances']}")
    for name in names:
        start, end = instance_span(text, name)
        pin_start, pin_end = pin_span(text, start, end, case["pin"])
        text = text[:pin_start] + case["value"] + text[pin_end:]
    print(f"{len(names)} clamps of {case['instances']} have {case['pin']} tied to {case['value']}")
    return text


def tie_pin_bit(text, case):
    start, end = instance_span(text, case["instance"])
    pin_start, pin_end = pin_span(text, start, end, case["pin"])
    expression = text[pin_start:pin_end].strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        raise Failure(f"{case['instance']}.{case['pin']} is not a concatenation: {expression[:60]}")
    parts = [part.strip() for part in expression[1:-1].split(",")]
    index = len(parts) - 1 - case["bit"]
    print(f"{case['instance']}.{case['pin']}[{case['bit']}] was {parts[index]}, now {case['value']}")
    parts[index] = case["value"]
    # an escaped name ends at white space, so it keeps the space before its comma
    parts = [part + " " if part.startswith("\\") else part for part in parts]
    return text[:pin_start] + "{" + ",\n    ".join(parts) + "}" + text[pin_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True, help="a case file of tests/cases/netlist")
    parser.add_argument("--chains", help="chain record, for cases that cut a chain")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.case) as handle:
        case = json.load(handle)
    with open(options.netlist) as handle:
        text = handle.read()
    edit = case["edit"]
    if edit == "bypass_chain_cell":
        if not options.chains:
            raise Failure("this case needs the chain record")
        text = bypass_chain_cell(text, case, options.chains)
    elif edit == "open_clamps":
        text = open_clamps(text, case)
    elif edit == "tie_pin_bit":
        text = tie_pin_bit(text, case)
    else:
        raise Failure(f"unknown edit {edit}")
    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"netlist_break: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
