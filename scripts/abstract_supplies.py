#!/usr/bin/env python3

import argparse
import re
import sys

# write_abstract_lef gives each supply pin every shape and via of its net, from the M1 rails up,
# and obstructs M9 over the whole block. Bumps land on the M9 straps only, so a supply pin keeps
# its M9 rectangles and the M9 obstruction goes; M1 to M8 stay obstructed.
# With -bloat_occupied_layers each layer's obstruction is one rectangle over all its shapes, the
# signal pins at the die's edge included, so a top could not reach a pin. Each pin gets a notch
# in the obstruction of its layer, PIN_CLEARANCE um wider than the pin on every side
SUPPLY_LAYER = "M9"
PIN_CLEARANCE = 0.1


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


def subtract(rect, notch):
    """rect minus notch, as up to four rectangles; (x0, y0, x1, y1) each"""
    x0, y0, x1, y1 = rect
    a0, b0, a1, b1 = notch
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [rect]
    pieces = []
    if a0 > x0:
        pieces.append((x0, y0, a0, y1))
    if a1 < x1:
        pieces.append((a1, y0, x1, y1))
    left, right = max(x0, a0), min(x1, a1)
    if b0 > y0:
        pieces.append((left, y0, right, b0))
    if b1 < y1:
        pieces.append((left, b1, right, y1))
    return pieces


def notch(rect, notches):
    """rect less the notches at its edges: one inner rectangle that no notch reaches, which keeps
    the core covered by one rectangle, and the four edge bands less the notches"""
    x0, y0, x1, y1 = rect
    hits = [n for n in notches if n[0] < x1 and n[2] > x0 and n[1] < y1 and n[3] > y0]
    if not hits:
        return [rect], 0
    inner = [x0, y0, x1, y1]
    for a0, b0, a1, b1 in hits:
        depth = {0: a1 - x0, 1: b1 - y0, 2: x1 - a0, 3: y1 - b0}
        side = min(depth, key=depth.get)
        if side < 2:
            inner[side] = max(inner[side], (a1, b1)[side])
        else:
            inner[side] = min(inner[side], (a0, b0)[side - 2])
    ix0, iy0, ix1, iy1 = inner
    if ix0 >= ix1 or iy0 >= iy1:
        sys.exit(f"abstract_supplies: pin notches reach across the obstruction {rect}")
    bands = [(x0, iy1, x1, y1), (x0, y0, x1, iy0), (x0, iy0, ix0, iy1), (ix1, iy0, x1, iy1)]
    pieces = [tuple(inner)]
    for band in bands:
        if band[0] >= band[2] or band[1] >= band[3]:
            continue
        rests = [band]
        for hit in hits:
            rests = [piece for rest in rests for piece in subtract(rest, hit)]
        pieces.extend(rests)
    return pieces, len(hits)


def clear_pins(lines):
    """notch every obstruction rectangle around the signal pins on its layer"""
    pins = {}
    pin_name = None
    layer = None
    signal = False
    for line in lines:
        word = line.split()
        if word[:1] == ["PIN"] and len(word) == 2:
            pin_name, signal, layer = word[1], True, None
        elif pin_name is not None and word[:1] == ["USE"]:
            signal = word[1] not in ("POWER", "GROUND")
        elif pin_name is not None and word[:1] == ["LAYER"]:
            layer = word[1]
        elif pin_name is not None and word[:2] == ["END", pin_name]:
            pin_name = None
        elif pin_name is not None and signal and word[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = (float(value) for value in word[1:5])
            pins.setdefault(layer, []).append((x0 - PIN_CLEARANCE, y0 - PIN_CLEARANCE,
                                               x1 + PIN_CLEARANCE, y1 + PIN_CLEARANCE))
    out = []
    in_obs = False
    layer = None
    notched = 0
    for line in lines:
        word = line.split()
        if word[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and word[:1] == ["END"]:
            in_obs = False
        elif in_obs and word[:1] == ["LAYER"]:
            layer = word[1]
        elif in_obs and word[:1] == ["RECT"] and layer in pins:
            rects, hits = notch(tuple(float(value) for value in word[1:5]), pins[layer])
            notched += hits
            indent = line[:len(line) - len(line.lstrip())]
            out.extend(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects)
            continue
        out.append(line)
    return out, notched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.abstract) as handle:
        lines = handle.readlines()
    text, dropped = cut(lines)
    text, notched = clear_pins(text)
    with open(args.out, "w") as handle:
        handle.writelines(text)
    print(f"abstract_supplies: supply pins cut to {SUPPLY_LAYER}, {dropped} via definitions dropped, "
          f"{notched} pin notches in the obstructions")


if __name__ == "__main__":
    main()
