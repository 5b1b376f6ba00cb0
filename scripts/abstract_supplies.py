#!/usr/bin/env python3

import argparse
import re
import sys

# write_abstract_lef gives each supply pin every shape and via of its net, from the M1 rails up,
# and obstructs M9 over the whole block. Bumps land on the M9 straps only, so a supply pin keeps
# its M9 rectangles and the M9 obstruction goes; M1 to M8 stay obstructed
SUPPLY_LAYER = "M9"


def cut(lines):
    out = []
    pin_name = None
    pin_lines = []
    in_obs = False
    obs_layer = None
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        word = line.split()
        if not word:
            if pin_name is None:
                out.append(line)
            continue

        # via definitions, kept only if something still places them
        if word[0] == "VIA" and len(word) == 2 and pin_name is None and not in_obs:
            block = [line]
            while index < len(lines):
                block.append(lines[index])
                index += 1
                if lines[index - 1].split()[:2] == ["END", word[1]]:
                    break
            if index < len(lines) and not lines[index].strip():
                block.append(lines[index])
                index += 1
            out.append(("via", word[1], block))
            continue

        # a pin is buffered until its use is known
        if word[0] == "PIN" and len(word) == 2:
            pin_name = word[1]
            pin_lines = [line]
            continue
        if pin_name is not None:
            pin_lines.append(line)
            if word[:2] == ["END", pin_name]:
                out.extend(supply_pin(pin_lines))
                pin_name = None
            continue

        if word[0] == "OBS":
            in_obs = True
        elif in_obs and word[0] == "END":
            in_obs = False
        elif in_obs and word[0] == "LAYER":
            obs_layer = word[1]
            if obs_layer == SUPPLY_LAYER:
                continue
        if in_obs and obs_layer == SUPPLY_LAYER and word[0] in ("RECT", "POLYGON"):
            continue
        out.append(line)

    used = set()
    for item in out:
        if isinstance(item, str):
            match = re.match(r"\s*VIA\s+\S+\s+\S+\s+(\S+)\s*;", item)
            if match:
                used.add(match.group(1))
    text = []
    dropped = 0
    for item in out:
        if isinstance(item, str):
            text.append(item)
        elif item[1] in used:
            text.extend(item[2])
        else:
            dropped += 1
    return text, dropped


def supply_pin(pin_lines):
    uses = [line.split()[1] for line in pin_lines if line.split()[:1] == ["USE"]]
    if not uses or uses[0] not in ("POWER", "GROUND"):
        return pin_lines
    name = pin_lines[0].split()[1]
    rects = []
    layer = None
    for line in pin_lines:
        word = line.split()
        if word[:1] == ["LAYER"]:
            layer = word[1]
        elif word[:1] == ["VIA"]:
            layer = None
        elif word[:1] == ["RECT"] and layer == SUPPLY_LAYER:
            rects.append(line)
    if not rects:
        sys.exit(f"abstract_supplies: supply pin {name} has no {SUPPLY_LAYER} shape")
    head = [line for line in pin_lines[1:] if line.split()[:1] in (["USE"], ["DIRECTION"], ["SHAPE"])]
    return ([pin_lines[0]] + head + ["    PORT\n", f"      LAYER {SUPPLY_LAYER} ;\n"] + rects
            + ["    END\n", f"  END {name}\n"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.abstract) as handle:
        lines = handle.readlines()
    text, dropped = cut(lines)
    with open(args.out, "w") as handle:
        handle.writelines(text)
    print(f"abstract_supplies: supply pins cut to {SUPPLY_LAYER}, {dropped} via definitions dropped")


if __name__ == "__main__":
    main()
