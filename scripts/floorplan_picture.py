"""Draw the floorplan from the dump of flow/floorplan_picture.tcl, in KLayout for its Qt painter."""

import re
import sys

import pya

WIDTH = 1400
LEFT = 200
RIGHT = 190
TOP = 120
BOTTOM = 70
LANE_WIDTH = 10
LANE_STEP = 16
LANE_GAP = 4
LABEL_SIZE = 12
LINE_STEP = 15
BIN = 2.16
FONT = "DejaVu Sans"

# port groups by name, in the order of their lanes
PORT_GROUPS = [
    (r"^link(\d)_", "link {0}"),
    (r"^wq_", "work entries"),
    (r"^axi_(ar|r)", "AXI read"),
    (r"^axi_(aw|w|b)", "AXI write"),
    (r"^(tck|tms|tdi|tdo|trst_n)$", "TAP"),
    (r"^(scan_|test_mode)", "scan"),
    (r"^clk$", "clock"),
    (r"^rst_n$", "reset"),
    (r"^pwr_", "power control"),
]
GROUP_COLOURS = [(0, 90, 181), (213, 94, 0), (0, 140, 80), (150, 60, 170), (180, 130, 0), (200, 40, 110),
                 (110, 70, 30), (86, 120, 200), (120, 140, 0), (230, 60, 60), (100, 100, 100), (70, 40, 140)]
DENSITY_STOPS = [(0.0, (255, 255, 255)), (0.25, (255, 240, 170)), (0.5, (253, 174, 97)),
                 (0.75, (215, 48, 39)), (1.0, (110, 0, 30))]
STRIP_COLOUR = (20, 70, 200)
CLAMP_COLOUR = (0, 170, 170)
MACRO_FILL = (205, 214, 228)
CHANNEL_COLOUR = (90, 90, 90)


def read_dump(path):
    plan = {"regions": [], "blockages": [], "macros": [], "cells": [], "pins": []}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            kind, rest = fields[0], fields[1:]
            try:
                if kind == "design":
                    plan["design"] = rest[0]
                elif kind in ("die", "core"):
                    plan[kind] = [float(value) for value in rest]
                elif kind == "region":
                    plan["regions"].append((rest[0], rest[1], [float(value) for value in rest[2:6]]))
                elif kind == "blockage":
                    plan["blockages"].append((rest[0], [float(value) for value in rest[1:5]]))
                elif kind == "macro":
                    plan["macros"].append((rest[0], rest[1], rest[2], rest[3], [float(value) for value in rest[4:8]]))
                elif kind == "cell":
                    plan["cells"].append((rest[0], [float(value) for value in rest[1:5]]))
                elif kind == "pin":
                    plan["pins"].append((rest[0], [float(value) for value in rest[1:5]]))
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise SystemExit(f"{path}, line {number}: cannot read {line.strip()}")
    for key in ("design", "die", "core"):
        if key not in plan:
            raise SystemExit(f"{path}: no {key}")
    if not plan["macros"] or not plan["cells"] or not plan["pins"]:
        raise SystemExit(f"{path}: no macros, cells or pins")
    return plan


def overlap(low, high, other_low, other_high):
    return max(0.0, min(high, other_high) - max(low, other_low))


def density_bins(plan):
    core_left, core_bottom, core_right, core_top = plan["core"]
    columns = int(round((core_right - core_left) / BIN))
    rows = int(round((core_top - core_bottom) / BIN))
    area = [[0.0] * columns for _ in range(rows)]
    for _, (x0, y0, x1, y1) in plan["cells"]:
        for column in range(max(0, int((x0 - core_left) / BIN)), min(columns, int((x1 - core_left) / BIN) + 1)):
            left = core_left + column * BIN
            width = overlap(x0, x1, left, left + BIN)
            if width <= 0:
                continue
            for row in range(max(0, int((y0 - core_bottom) / BIN)), min(rows, int((y1 - core_bottom) / BIN) + 1)):
                bottom = core_bottom + row * BIN
                area[row][column] += width * overlap(y0, y1, bottom, bottom + BIN)

    # free area of a bin, without the macros
    bins = []
    for row in range(rows):
        for column in range(columns):
            left = core_left + column * BIN
            bottom = core_bottom + row * BIN
            free = BIN * BIN
            for _, _, _, _, (x0, y0, x1, y1) in plan["macros"]:
                free -= overlap(x0, x1, left, left + BIN) * overlap(y0, y1, bottom, bottom + BIN)
            if free > 0.25 * BIN * BIN:
                bins.append((left, bottom, min(1.0, area[row][column] / free)))
    return bins


def mean_densities(plan):
    x0, y0, x1, y1 = plan["core"]
    areas = [("core", (x0, y0, x1, y1), None)]
    areas += [(f"region {name}", box, name) for name, _, box in plan["regions"]]
    means = []
    for label, (left, bottom, right, top), region in areas:
        free = (right - left) * (top - bottom)
        for _, _, _, _, (mx0, my0, mx1, my1) in plan["macros"]:
            free -= overlap(mx0, mx1, left, right) * overlap(my0, my1, bottom, top)
        used = sum((cx1 - cx0) * (cy1 - cy0) for name, (cx0, cy0, cx1, cy1) in plan["cells"]
                   if region is None or name == region)
        means.append((label, used / free))
    return means


def density_colour(value):
    for (low, low_colour), (high, high_colour) in zip(DENSITY_STOPS, DENSITY_STOPS[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return pya.QColor(*[round(a + (b - a) * part) for a, b in zip(low_colour, high_colour)])
    return pya.QColor(*DENSITY_STOPS[-1][1])


def macro_label(name):
    parts = [part[2:] if part[:2] in ("u_", "g_") else part for part in name.split(".")]
    parts = [part for part in parts if part != "macro"]
    parts = [part for part in parts
             if not any(other != part and other.startswith(part) for other in parts)]
    words = [re.sub(r"[_\[\]]+", " ", part).strip() for part in parts]
    return words[0], " ".join(words[1:])


def port_groups(plan):
    groups = {}
    for name, box in plan["pins"]:
        key = (len(PORT_GROUPS), name.split("_")[0])
        for index, (pattern, text) in enumerate(PORT_GROUPS):
            match = re.match(pattern, name)
            if match:
                key = (index, text.format(*match.groups()))
                break
        groups.setdefault(key, []).append(box)
    return [(label, boxes) for (_, label), boxes in sorted(groups.items())]


def pin_edge(plan, box):
    die_left, die_bottom, die_right, die_top = plan["die"]
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
    return min(distances, key=distances.get), x, y


def pin_runs(positions, gap=8.0):
    runs = [[positions[0]]]
    for position in positions[1:]:
        if position - runs[-1][-1] > gap:
            runs.append([])
        runs[-1].append(position)
    return runs


def runs_meet(runs, others, margin=1.0):
    return any(run[0] <= other[-1] + margin and run[-1] >= other[0] - margin for run in runs for other in others)


class Picture:
    def __init__(self, plan):
        self.plan = plan
        die_left, die_bottom, die_right, die_top = plan["die"]
        self.scale = (WIDTH - LEFT - RIGHT) / (die_right - die_left)
        self.height = int(TOP + BOTTOM + (die_top - die_bottom) * self.scale)
        self.image = pya.QImage(WIDTH, self.height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor(255, 255, 255))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def x(self, value):
        return LEFT + (value - self.plan["die"][0]) * self.scale

    def y(self, value):
        return TOP + (self.plan["die"][3] - value) * self.scale

    def rect(self, box):
        x0, y0, x1, y1 = box
        return pya.QRectF(self.x(x0), self.y(y1), (x1 - x0) * self.scale, (y1 - y0) * self.scale)

    def pen(self, colour, width=1.0, style=None):
        pen = pya.QPen(pya.QColor(*colour))
        pen.setWidthF(width)
        if style is not None:
            pen.setStyle(style)
        self.painter.setPen(pen)

    def font(self, size, bold=False):
        font = pya.QFont(FONT)
        font.setPixelSize(size)
        font.setBold(bold)
        self.painter.setFont(font)
        return pya.QFontMetricsF(font)

    def text(self, x, y, text, colour=(0, 0, 0), size=13, bold=False, align="left", backdrop=False):
        metrics = self.font(size, bold)
        width = metrics.horizontalAdvance(text)
        left = {"left": x, "center": x - width / 2.0, "right": x - width}[align]
        if backdrop:
            self.painter.fillRect(pya.QRectF(left - 3, y - metrics.ascent() - 2, width + 6, metrics.height() + 4),
                                  pya.QColor(255, 255, 255, 215))
        self.pen(colour)
        self.painter.drawText(pya.QPointF(left, y), text)
        return width

    def draw_density(self):
        self.painter.setPen(pya.Qt.NoPen)
        for left, bottom, value in density_bins(self.plan):
            self.painter.fillRect(self.rect((left, bottom, left + BIN, bottom + BIN)), density_colour(value))

    def draw_blockages(self):
        for kind, box in self.plan["blockages"]:
            self.painter.setBrush(pya.QBrush(pya.QColor(*CHANNEL_COLOUR), pya.Qt.BDiagPattern))
            self.pen(CHANNEL_COLOUR, 1.0, pya.Qt.DotLine if kind == "soft" else pya.Qt.SolidLine)
            self.painter.drawRect(self.rect(box))
        self.painter.setBrush(pya.QBrush())

    def draw_regions(self):
        styles = {"strip": (STRIP_COLOUR, pya.Qt.DashLine), "clamp": (CLAMP_COLOUR, pya.Qt.SolidLine)}
        for name, _, box in self.plan["regions"]:
            colour, style = styles.get(name, ((90, 90, 90), pya.Qt.DashDotLine))
            self.painter.setBrush(pya.QBrush())
            self.pen(colour, 3.0, style)
            self.painter.drawRect(self.rect(box))

    def draw_macros(self):
        for name, master, orient, region, box in self.plan["macros"]:
            rectangle = self.rect(box)
            self.painter.setBrush(pya.QBrush(pya.QColor(*MACRO_FILL)))
            self.pen((40, 50, 70), 1.5)
            self.painter.drawRect(rectangle)
            first, second = macro_label(name)
            lines = [(first, 14, True, (20, 30, 50)), (second, 13, False, (20, 30, 50)),
                     (f"{master} {orient}", 10, False, (70, 80, 100))]
            across, along = rectangle.width, rectangle.height
            if self.lines_width(lines) > across - 6:
                across, along = along, across
            while len(lines) * LINE_STEP > along - 4 or self.lines_width(lines) > across - 6:
                lines.pop()
            self.painter.save()
            self.painter.translate(rectangle.center())
            if across != rectangle.width:
                self.painter.rotate(-90)
            for index, (line, size, bold, colour) in enumerate(lines):
                offset = (index - (len(lines) - 1) / 2.0) * LINE_STEP + size / 2.6
                self.text(0, offset, line, colour, size, bold, "center")
            self.painter.restore()
        self.painter.setBrush(pya.QBrush())

    def lines_width(self, lines):
        return max(self.font(size, bold).horizontalAdvance(line) for line, size, bold, _ in lines)

    def draw_die(self):
        self.painter.setBrush(pya.QBrush())
        self.pen((0, 0, 0), 1.5)
        self.painter.drawRect(self.rect(self.plan["die"]))
        self.pen((150, 150, 150), 1.0, pya.Qt.DotLine)
        self.painter.drawRect(self.rect(self.plan["core"]))

    def draw_pins(self):
        edges = {}
        for index, (label, boxes) in enumerate(port_groups(self.plan)):
            colour = GROUP_COLOURS[index % len(GROUP_COLOURS)]
            sides = {}
            for box in boxes:
                side, x, y = pin_edge(self.plan, box)
                sides.setdefault(side, []).append(x if side in ("north", "south") else y)
            for side, positions in sides.items():
                edges.setdefault(side, []).append({"label": label, "colour": colour, "runs": pin_runs(sorted(positions))})

        # a group keeps one lane along an edge, away from the runs of the groups before it
        for side, groups in edges.items():
            for group in groups:
                lane = 0
                while any(other["lane"] == lane and runs_meet(group["runs"], other["runs"])
                          for other in groups if "lane" in other):
                    lane += 1
                group["lane"] = lane
            if side in ("north", "south"):
                self.draw_horizontal_edge(side, groups)
            else:
                self.draw_vertical_edge(side, groups)

    def lane_box(self, side, lane, low, high):
        die_left, die_bottom, die_right, die_top = self.plan["die"]
        distance = LANE_GAP + lane * LANE_STEP
        if side == "south":
            return pya.QRectF(self.x(low) - 1, self.y(die_bottom) + distance, (high - low) * self.scale + 2, LANE_WIDTH)
        if side == "north":
            return pya.QRectF(self.x(low) - 1, self.y(die_top) - distance - LANE_WIDTH,
                              (high - low) * self.scale + 2, LANE_WIDTH)
        if side == "west":
            return pya.QRectF(self.x(die_left) - distance - LANE_WIDTH, self.y(high) - 1,
                              LANE_WIDTH, (high - low) * self.scale + 2)
        return pya.QRectF(self.x(die_right) + distance, self.y(high) - 1, LANE_WIDTH, (high - low) * self.scale + 2)

    def draw_runs(self, side, group):
        self.pen(group["colour"], 1.0)
        span = self.lane_box(side, group["lane"], group["runs"][0][0], group["runs"][-1][-1])
        if side in ("north", "south"):
            self.painter.drawLine(pya.QLineF(span.left, span.center().y, span.right, span.center().y))
        else:
            self.painter.drawLine(pya.QLineF(span.center().x, span.top, span.center().x, span.bottom))
        for run in group["runs"]:
            box = self.lane_box(side, group["lane"], run[0], run[-1])
            self.painter.fillRect(box, pya.QColor(*group["colour"], 60))
            for position in run:
                if side in ("north", "south"):
                    self.painter.drawLine(pya.QLineF(self.x(position), box.top, self.x(position), box.bottom))
                else:
                    self.painter.drawLine(pya.QLineF(box.left, self.y(position), box.right, self.y(position)))

    def draw_horizontal_edge(self, side, groups):
        # the label goes in its lane before the first run, or past the lanes where that is taken
        lane_count = max(group["lane"] for group in groups) + 1
        taken = []
        outside_row = 0
        for group in sorted(groups, key=lambda group: group["runs"][0][0]):
            self.draw_runs(side, group)
            count = sum(len(run) for run in group["runs"])
            text = f"{group['label']} ({count})"
            width = self.font(LABEL_SIZE, True).horizontalAdvance(text)
            box = self.lane_box(side, group["lane"], group["runs"][0][0], group["runs"][0][0])
            right = box.left - 5
            span = (group["lane"], right - width - 4, right + 4)
            blocked = any(lane == group["lane"] and span[1] < self.x(run[-1]) and span[2] > self.x(run[0])
                          for other in groups for lane in [other["lane"]] for run in other["runs"] if other is not group)
            blocked = blocked or any(lane == span[0] and span[1] < other_right and span[2] > other_left
                                     for lane, other_left, other_right in taken)
            if not blocked:
                taken.append(span)
                self.text(right, box.center().y + LABEL_SIZE / 2.6, text, group["colour"], LABEL_SIZE, True, "right")
                continue
            middle = (self.x(group["runs"][0][0]) + self.x(group["runs"][-1][-1])) / 2.0
            distance = LANE_GAP + lane_count * LANE_STEP + LABEL_SIZE + outside_row * (LABEL_SIZE + 3)
            outside_row += 1
            die_edge = self.y(self.plan["die"][1]) if side == "south" else self.y(self.plan["die"][3])
            baseline = die_edge + distance if side == "south" else die_edge - distance + LABEL_SIZE
            self.text(middle, baseline, text, group["colour"], LABEL_SIZE, True, "center")

    def draw_vertical_edge(self, side, groups):
        # one label a run, beyond the lanes, pushed apart and joined to its run by a line
        lane_count = max(group["lane"] for group in groups) + 1
        outside = LANE_GAP + lane_count * LANE_STEP + 6
        labels = []
        for group in groups:
            self.draw_runs(side, group)
            for run in group["runs"]:
                box = self.lane_box(side, group["lane"], run[0], run[-1])
                anchor = pya.QPointF(box.left if side == "west" else box.right, box.center().y)
                labels.append([anchor.y, f"{group['label']} ({len(run)})", group["colour"], anchor])
        labels.sort(key=lambda label: label[0])
        spacing = LABEL_SIZE + 3
        for previous, current in zip(labels, labels[1:]):
            current[0] = max(current[0], previous[0] + spacing)
        die_x = self.x(self.plan["die"][0]) if side == "west" else self.x(self.plan["die"][2])
        for middle, text, colour, anchor in labels:
            x = die_x - outside if side == "west" else die_x + outside
            self.pen(colour, 1.0)
            self.painter.drawLine(pya.QLineF(x + (3 if side == "west" else -3), middle, anchor.x, anchor.y))
            self.text(x, middle + LABEL_SIZE / 2.6, text, colour, LABEL_SIZE, True,
                      "right" if side == "west" else "left")

    def draw_region_labels(self):
        counts = {}
        for region, _ in self.plan["cells"]:
            counts[region] = counts.get(region, 0) + 1
        for name, kind, box in self.plan["regions"]:
            x0, y0, x1, y1 = box
            links = sorted({macro[0].split(".")[0].replace("u_", "") for macro in self.plan["macros"] if macro[3] == name})
            if name == "strip":
                self.text(self.x(x0) + 10, self.y(y1) + 20, "switched strip", STRIP_COLOUR, 14, True, "left", True)
                text = f"region {name}, {kind.lower()}, {' and '.join(links)}, {counts.get(name, 0):,} cells"
                self.text(self.x(x0) + 10, self.y(y1) + 38, text, STRIP_COLOUR, 13, False, "left", True)
            elif name == "clamp":
                text = f"clamp channel: region {name}, {x1 - x0:.2f} um, {counts.get(name, 0):,} cells"
                baseline = self.y(y1) + 60
                self.pen(CLAMP_COLOUR, 2.0)
                self.painter.drawLine(pya.QLineF(self.x(x0) - 50, baseline - 5, self.x(x0) - 2, baseline + 20))
                self.text(self.x(x0) - 52, baseline, text, (0, 110, 110), 14, True, "right", True)
            else:
                text = f"region {name}, {kind.lower()}, {counts.get(name, 0):,} cells"
                self.text(self.x(x0) + 6, self.y(y0) - 8, text, (90, 90, 90), 13, True, "left", True)

    def draw_legend(self):
        left = WIDTH - RIGHT + 28
        top = TOP + 10
        self.text(left, top, "cell density", (0, 0, 0), 14, True)
        self.text(left, top + 16, f"cell area per {BIN:.2f} um bin", (60, 60, 60), 11)
        bar_top = top + 28
        bar_height = 160
        for step in range(bar_height):
            value = 1.0 - step / (bar_height - 1.0)
            self.painter.fillRect(pya.QRectF(left, bar_top + step, 22, 1.5), density_colour(value))
        self.pen((0, 0, 0), 1.0)
        self.painter.setBrush(pya.QBrush())
        self.painter.drawRect(pya.QRectF(left, bar_top, 22, bar_height))
        for value in (0.0, 0.25, 0.5, 0.75, 1.0):
            y = bar_top + (1.0 - value) * bar_height
            self.painter.drawLine(pya.QLineF(left + 22, y, left + 27, y))
            self.text(left + 31, y + 4, f"{round(value * 100)}%", (0, 0, 0), 12)

        y = bar_top + bar_height + 24
        for name, mean in mean_densities(self.plan):
            self.text(left, y, f"{name}: mean {round(mean * 100)}%", (0, 0, 0), 12)
            y += 15
        y += 20
        self.painter.setBrush(pya.QBrush(pya.QColor(*MACRO_FILL)))
        self.pen((40, 50, 70), 1.5)
        self.painter.drawRect(pya.QRectF(left, y - 11, 22, 14))
        self.text(left + 30, y + 1, f"macro ({len(self.plan['macros'])})", (0, 0, 0), 12)
        y += 24
        self.painter.setBrush(pya.QBrush(pya.QColor(*CHANNEL_COLOUR), pya.Qt.BDiagPattern))
        self.pen(CHANNEL_COLOUR, 1.0, pya.Qt.DotLine)
        self.painter.drawRect(pya.QRectF(left, y - 11, 22, 14))
        self.text(left + 30, y + 1, "macro pin channel", (0, 0, 0), 12)
        self.text(left + 30, y + 15, "(soft blockage)", (0, 0, 0), 12)
        y += 38
        self.painter.setBrush(pya.QBrush())
        self.pen(STRIP_COLOUR, 3.0, pya.Qt.DashLine)
        self.painter.drawRect(pya.QRectF(left, y - 11, 22, 14))
        self.text(left + 30, y + 1, "switched strip", (0, 0, 0), 12)
        y += 24
        self.pen(CLAMP_COLOUR, 3.0)
        self.painter.drawRect(pya.QRectF(left, y - 11, 22, 14))
        self.text(left + 30, y + 1, "clamp channel", (0, 0, 0), 12)
        y += 24
        self.pen((150, 150, 150), 1.0, pya.Qt.DotLine)
        self.painter.drawRect(pya.QRectF(left, y - 11, 22, 14))
        self.text(left + 30, y + 1, "core", (0, 0, 0), 12)
        y += 30
        self.text(left, y, "ports: one tick each,", (0, 0, 0), 12)
        self.text(left, y + 15, "count in parentheses", (0, 0, 0), 12)

        # scale bar
        y += 50
        self.pen((0, 0, 0), 2.0)
        self.painter.drawLine(pya.QLineF(left, y, left + 20 * self.scale, y))
        self.painter.drawLine(pya.QLineF(left, y - 4, left, y + 4))
        self.painter.drawLine(pya.QLineF(left + 20 * self.scale, y - 4, left + 20 * self.scale, y + 4))
        self.text(left, y + 18, "20 um", (0, 0, 0), 12)

    def draw_title(self, cell_count):
        die_left, die_bottom, die_right, die_top = self.plan["die"]
        self.text(14, 24, f"{self.plan['design']} floorplan", (0, 0, 0), 18, True)
        self.text(14, 44, f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um, "
                          f"{len(self.plan['macros'])} macros, {cell_count:,} standard cells without fill and taps, "
                          "M8 and M9 straps left out", (60, 60, 60), 13)

    def save(self, path):
        cell_count = len(self.plan["cells"])
        self.draw_density()
        self.draw_blockages()
        self.draw_die()
        self.draw_regions()
        self.draw_macros()
        self.draw_region_labels()
        self.draw_pins()
        self.draw_legend()
        self.draw_title(cell_count)
        self.painter.end()
        if not self.image.save(path, "PNG"):
            raise SystemExit(f"cannot write {path}")


def main():
    names = globals()
    if "dump" not in names or "out" not in names:
        raise SystemExit("usage: klayout -z -rd dump=FILE -rd out=FILE.png -r scripts/floorplan_picture.py")
    Picture(read_dump(names["dump"])).save(names["out"])
    print(f"floorplan picture: {names['out']}")


# klayout ends with status 0 on SystemExit, so the message and the status are given here
try:
    main()
except SystemExit as stop:
    if stop.code not in (None, 0):
        print(stop.code, file=sys.stderr)
        sys.exit(1)
    raise
