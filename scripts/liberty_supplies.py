#!/usr/bin/env python3
"""Turn the supply ports of a timing model into Liberty supply pins.

write_timing_model lists every port of the block among its pins, the supplies too, as inputs
with no capacitance. A top that reads the model would then see VDD, VDD_SW and VSS as signal
inputs. Each named supply becomes a pg_pin with its type and voltage name, and the library
gets a voltage_map for each at the model's nominal voltage (0 for the ground).
"""

import argparse
import re
import sys


def convert(text, power, ground):
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    if not nominal:
        raise ValueError("no nom_voltage in the model")
    found = []
    for name in power + ground:
        pattern = re.compile(r'^(?P<indent>[ \t]*)pin\s*\(\s*"?' + re.escape(name) +
                             r'"?\s*\)\s*\{(?P<body>[^{}]*)\}[ \t]*$', re.M)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise ValueError(f"supply {name}: {len(matches)} pin groups in the model, expected 1")
        body = matches[0].group("body")
        if not re.search(r"direction\s*:\s*input\s*;", body) or re.search(r"timing\s*\(", body):
            raise ValueError(f"supply {name}: the pin group is not a bare input")
        indent = matches[0].group("indent")
        kind = "primary_power" if name in power else "primary_ground"
        replacement = (f'{indent}pg_pin("{name}") {{\n'
                       f'{indent}  pg_type : {kind};\n'
                       f'{indent}  voltage_name : "{name}";\n'
                       f'{indent}}}')
        text = text[:matches[0].start()] + replacement + text[matches[0].end():]
        found.append(name)
    # the voltage names, after the library's nominal voltage
    lines = "".join(f'  voltage_map ("{name}", {0.0 if name in ground else float(nominal.group(1)):g});\n'
                    for name in power + ground)
    end = nominal.end()
    text = text[:end] + "\n" + lines.rstrip("\n") + text[end:]
    return text, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--power", nargs="+", required=True)
    parser.add_argument("--ground", nargs="+", required=True)
    args = parser.parse_args()
    with open(args.model) as channel:
        text = channel.read()
    try:
        text, found = convert(text, args.power, args.ground)
    except ValueError as error:
        print(f"liberty_supplies: {args.model}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as channel:
        channel.write(text)
    print(f"liberty_supplies: {' '.join(found)} written as supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
