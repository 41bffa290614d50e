#!/usr/bin/env python3
"""Holds a placed or routed dpa_top and its flow settings to the top's floorplan targets."""

import argparse
import glob
import math
import os
import re
import sys

sys.dont_write_bytecode = True

from check_floorplan import Failures, core_area, read_config, read_lefs, statements

# floorplan targets, from the floorplan document and the specification
OUTLINE_RATIO = 1.6
OUTLINE_TOLERANCE = 0.05
PANEL_MASTER = "dpa_panel"
PANELS = ["u_panel0", "u_panel1", "u_panel2", "u_panel3"]
SOUTH_STRIP_MAX_UM = 5.0
CHANNEL_MAX_UM = 12.0
REFERENCE_SRAM = "fakeram7_256x256"
PANEL_SRAM = "fakeram_256x64"
# bank 0 to 3 from west to east, pin edges of each pair facing (DEF FN is MY, N is R0)
REFERENCE_ORIENTATIONS = ["FN", "N", "FN", "N"]
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
RESERVED_LAYER = "M7"
RESERVED_SHARE = 1.0 / 3
STRIPE_TRACKS = 16
STRIPE_PERIOD = 48
PANEL_UTILIZATION_PCT = 54.0
PANEL_UTILIZATION_TOLERANCE = 2.0
# grids and core margin of the top's floorplan script, for the planned die
PANEL_GRID_UM = 0.432
ROW_UM = 0.270
SRAM_GRID_UM = 0.048
MARGIN_UM = 1.080
DIE_SETTINGS = ["PANEL_CHANNEL", "PANEL_END", "PANEL_SOUTH", "STRIP_HEIGHT"]

# planned edge of every port; groups of an ordered edge run from west to east
PORT_GROUPS = [
    ("north", "core clock and reset", r"(clk|rst_n)", False),
    ("north", "pnl0", r"pnl0_\w+(\[\d+\])?", True),
    ("north", "pnl1", r"pnl1_\w+(\[\d+\])?", True),
    ("north", "pnl2", r"pnl2_\w+(\[\d+\])?", True),
    ("north", "pnl3", r"pnl3_\w+(\[\d+\])?", True),
    ("south", "bf0", r"bf0_\w+(\[\d+\])?", True),
    ("south", "bf1", r"bf1_\w+(\[\d+\])?", True),
    ("south", "bf2", r"bf2_\w+(\[\d+\])?", True),
    ("south", "bf3", r"bf3_\w+(\[\d+\])?", True),
    ("west", "AXI4-Lite", r"s_axi_\w+(\[\d+\])?", False),
    ("west", "test", r"(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])", False),
]

POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
POINT_GROUP = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"


def section(text, name):
    match = re.search(r"^%s \d+ ;\s*$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise SystemExit("CHECK FAIL top floorplan: the DEF has no units or die area")
    design["scale"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in area.groups())

    tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % RESERVED_LAYER, text, re.M)
    if not tracks:
        raise SystemExit("CHECK FAIL top floorplan: no vertical %s tracks in the DEF" % RESERVED_LAYER)
    design["tracks"] = tuple(int(value) for value in tracks.groups())

    # partitions and macros only; every other component is a standard cell
    macros = {}
    for line in statements(text, "COMPONENTS"):
        words = line.split()
        if words[2] not in (PANEL_MASTER, REFERENCE_SRAM):
            continue
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            raise SystemExit("CHECK FAIL top floorplan: %s is not placed" % words[1])
        macros[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
    design["macros"] = macros

    pins = {}
    for line in statements(text, "PINS"):
        name = line.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        special = "+ SPECIAL" in line or "+ USE POWER" in line or "+ USE GROUND" in line
        shapes = []
        if place and place.group(4) != "N":
            raise SystemExit("CHECK FAIL top floorplan: pin %s has orientation %s, which the check does not read"
                             % (name, place.group(4)))
        if place:
            x0, y0 = int(place.group(2)), int(place.group(3))
            for layer, a, b, c, d in layers:
                shapes.append((layer, x0 + int(a), y0 + int(b), x0 + int(c), y0 + int(d)))
        pins[name] = (special, shapes)
    design["pins"] = pins

    blockages = []
    body = section(text, "BLOCKAGES")
    for statement in (body or "").split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- LAYER"):
            continue
        match = re.match(r"- LAYER (\S+)(?: \+ \S+(?: \d+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", statement)
        if not match:
            raise SystemExit("CHECK FAIL top floorplan: unread blockage: %s" % statement[:120])
        blockages.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    design["blockages"] = blockages

    vias = {}
    body = section(text, "VIAS")
    for statement in (body or "").split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            vias[statement.split()[1]] = statement
    design["vias"] = vias
    design["nets"] = section(text, "NETS")
    design["special_nets"] = section(text, "SPECIALNETS")
    if design["nets"] is None:
        raise SystemExit("CHECK FAIL top floorplan: no NETS section in the DEF")
    return design


def read_tech_vias(path, scale):
    """The reserved layer's extent in x (database units) of each technology via, None without a shape there."""
    extents = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                extents[name] = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer == RESERVED_LAYER:
                low, high = round(float(words[1]) * scale), round(float(words[3]) * scale)
                if extents[name] is not None:
                    low, high = min(low, extents[name][0]), max(high, extents[name][1])
                extents[name] = (low, high)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                layer = None
    return extents


def via_extent(name, design, tech_vias):
    """The reserved layer's extent in x of a via, or None where the via has no shape there."""
    if name in tech_vias:
        return tech_vias[name]
    statement = design["vias"].get(name)
    if statement is None:
        raise SystemExit("CHECK FAIL top floorplan: via %s is defined nowhere" % name)
    rects = re.findall(r"\+ RECT %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % RESERVED_LAYER, statement)
    if rects:
        return (min(int(rect[0]) for rect in rects), max(int(rect[2]) for rect in rects))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) \S+ (\S+) .*\+ CUTSPACING (\d+) (\d+) .*"
                     r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*\+ ROWCOL (\d+) (\d+)", statement)
    if "+ RECT" in statement and not rule:
        return None
    if not rule or "+ OFFSET" in statement or "+ ORIGIN" in statement:
        raise SystemExit("CHECK FAIL top floorplan: via %s is not read: %s" % (name, statement[:160]))
    cut_x, _, bottom, top, space_x, _, bottom_x, _, top_x, _, _, columns = rule.groups()
    if RESERVED_LAYER not in (bottom, top):
        return None
    enclosure = int(bottom_x) if bottom == RESERVED_LAYER else int(top_x)
    half = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / 2 + enclosure
    return (-half, half)


def route_shapes(body, special, design, tech_vias, layer_use, reserved):
    """Counts wires by layer and collects the x extents of everything on the reserved layer."""
    default_width = design["reserved_width"]
    pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)(?: TAPER| TAPERRULE \S+)?((?: \d+)?)((?: \+ SHAPE \S+)?)((?: %s)+)"
                         r"(?: (RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|(?!(?:NEW|ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b)[A-Za-z]\S*))?" % POINT_GROUP)
    body = " ".join(body.split())
    expected = len(re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) ", body))
    read = 0
    for match in pattern.finditer(body):
        read += 1
        layer, width, _, points, tail = match.groups()
        coordinates = re.findall(POINT, points)
        if not re.match(r"^M\d+$", layer):
            raise SystemExit("CHECK FAIL top floorplan: unread route on %s near %s" % (layer, match.group(0)[:80]))
        wire = len(coordinates) >= 2
        key = (layer, "wire" if wire else "point")
        layer_use[key] = layer_use.get(key, 0) + 1

        x_values = []
        previous = None
        for x, _ in coordinates:
            value = previous if x == "*" else int(x)
            x_values.append(value)
            previous = value
        if layer == RESERVED_LAYER and wire:
            half = (int(width) if special and width.strip() else default_width) / 2
            reserved.append((min(x_values) - half, max(x_values) + half))
        if tail and tail.startswith("RECT") and layer == RESERVED_LAYER:
            a, _, c, _ = (int(value) for value in re.findall(r"-?\d+", tail))
            reserved.append((x_values[-1] + a, x_values[-1] + c))
        elif tail and not tail.startswith("RECT") and tail not in ("VIRTUAL", "MASK"):
            extent = via_extent(tail, design, tech_vias)
            if extent is not None:
                reserved.append((x_values[-1] + extent[0], x_values[-1] + extent[1]))
    if read != expected:
        raise SystemExit("CHECK FAIL top floorplan: %d route statements in %s, %d of them read"
                         % (expected, "SPECIALNETS" if special else "NETS", read))


def check_panel_utilization(path, config, platform, failures):
    """Cells, taps and SRAMs of the partition's DEF over its core; fill and decap cells do not count."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("CHECK FAIL top floorplan: the partition DEF has no units")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count, step / scale))
    masters = [line.split()[2] for line in statements(text, "COMPONENTS")]
    del text

    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, "lef", PANEL_SRAM + ".lef"))
    sizes, _ = read_lefs(lefs)
    area = 0.0
    unknown = set()
    for master in masters:
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    failures.check(not unknown, "no LEF size for the partition's masters %s" % sorted(unknown)[:5])
    core = core_area(read_config(config), {"rows": rows})
    core_um2 = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_um2
    print("partition utilization: %.1f%% (%.0f um2 of cells, taps and SRAMs in a core of %.0f um2, %d components)"
          % (utilization, area, core_um2, len(masters)))
    print("FIGURE panel_utilization_pct %.2f" % utilization)
    failures.check(utilization >= PANEL_UTILIZATION_PCT - PANEL_UTILIZATION_TOLERANCE,
                   "partition utilization %.1f%% is below %.0f - %.0f%%"
                   % (utilization, PANEL_UTILIZATION_PCT, PANEL_UTILIZATION_TOLERANCE))
    failures.check(utilization <= PANEL_UTILIZATION_PCT + PANEL_UTILIZATION_TOLERANCE,
                   "partition utilization %.1f%% is above %.0f + %.0f%%"
                   % (utilization, PANEL_UTILIZATION_PCT, PANEL_UTILIZATION_TOLERANCE))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def planned_die(settings, width, height, sram_height):
    """Width and height of the die as the top's floorplan derives them from the partition."""
    channel, end, south, strip = (float(settings[name]) for name in DIE_SETTINGS)
    pitch = snap_up(width + channel, PANEL_GRID_UM)
    die_width = 2 * snap_up(end, PANEL_GRID_UM) + 3 * pitch + width
    bottom = MARGIN_UM + snap_up(south - MARGIN_UM, ROW_UM)
    sram_y = snap_up(bottom + height + strip, SRAM_GRID_UM)
    die_height = snap_up(sram_y + sram_height - MARGIN_UM, ROW_UM) + 2 * MARGIN_UM
    return die_width, die_height


def check_outline(design, settings, panel_settings, sizes, failures):
    x0, y0, x1, y1 = (value / design["scale"] for value in design["die"])
    ratio = (x1 - x0) / (y1 - y0)
    print("outline: %.3f x %.3f um, %.0f um2, ratio %.3f to 1" % (x1 - x0, y1 - y0, (x1 - x0) * (y1 - y0), ratio))
    failures.check(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE,
                   "outline ratio %.3f is outside %.2f +- %.2f" % (ratio, OUTLINE_RATIO, OUTLINE_TOLERANCE))

    # partition outline, configured and abstract
    outline = panel_settings.get("DIE_AREA")
    if not failures.check(outline is not None, "DIE_AREA is not set in the partition's configuration"):
        return
    a, b, c, d = (float(value) for value in outline.split())
    width, height = c - a, d - b
    failures.check(abs(sizes[PANEL_MASTER][0] - width) < 0.0005 and abs(sizes[PANEL_MASTER][1] - height) < 0.0005,
                   "the partition's abstract is %.3f x %.3f um, its configured outline %.3f x %.3f um"
                   % (sizes[PANEL_MASTER] + (width, height)))

    # die from the partition outline and the top's settings
    missing = [name for name in DIE_SETTINGS if name not in settings]
    if not failures.check(not missing, "%s not set in the top's configuration" % ", ".join(missing)):
        return
    die_width, die_height = planned_die(settings, width, height, sizes[REFERENCE_SRAM][1])
    print("planned die: %.3f x %.3f um, %.0f um2, from the %.3f x %.3f um partition outline"
          % (die_width, die_height, die_width * die_height, width, height))
    failures.check(x0 == 0 and y0 == 0 and abs(x1 - die_width) < 0.0005 and abs(y1 - die_height) < 0.0005,
                   "die (%.3f %.3f) to (%.3f %.3f) differs from the planned 0 0 %.3f %.3f"
                   % (x0, y0, x1, y1, die_width, die_height))


def check_partitions(design, sizes, failures):
    scale = design["scale"]
    die = design["die"]
    width, height = sizes[PANEL_MASTER]
    found = sorted(name for name, entry in design["macros"].items() if entry[0] == PANEL_MASTER)
    if not failures.check(found == PANELS, "partitions %s, planned %s" % (found, PANELS)):
        return []
    boxes = []
    for name in PANELS:
        master, x, y, orientation = design["macros"][name]
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        boxes.append(box)
        print("%s: (%.3f %.3f) to (%.3f %.3f) %s" % ((name,) + box + (orientation,)))
        failures.check(orientation == "N", "%s has orientation %s, planned R0 (N)" % (name, orientation))
        failures.check(box[1] - die[1] / scale <= SOUTH_STRIP_MAX_UM,
                       "%s is not in the row along the south edge: its lower edge is %.3f um above it"
                       % (name, box[1] - die[1] / scale))
        failures.check(box[0] >= die[0] / scale and box[2] <= die[2] / scale and box[3] <= die[3] / scale,
                       "%s is not inside the die" % name)
    failures.check(len(set(round(box[1], 3) for box in boxes)) == 1,
                   "the partitions do not stand in one row: lower edges at %s um" % sorted(set(round(box[1], 3) for box in boxes)))
    for index in range(1, len(PANELS)):
        channel = boxes[index][0] - boxes[index - 1][2]
        print("channel %s to %s: %.3f um" % (PANELS[index - 1], PANELS[index], channel))
        failures.check(0 < channel <= CHANNEL_MAX_UM,
                       "the channel from %s to %s is %.3f um, not within 0 to %.0f um (panel order west to east)"
                       % (PANELS[index - 1], PANELS[index], channel, CHANNEL_MAX_UM))
    return boxes


def check_sram_orientations(design, sizes, partitions, failures):
    scale = design["scale"]
    banks = sorted((name for name, entry in design["macros"].items() if entry[0] == REFERENCE_SRAM),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not failures.check(len(banks) == len(REFERENCE_ORIENTATIONS),
                          "%d %s instances, planned %d" % (len(banks), REFERENCE_SRAM, len(REFERENCE_ORIENTATIONS))):
        return
    width, height = sizes[REFERENCE_SRAM]
    lefts = []
    for bank, (name, planned) in enumerate(zip(banks, REFERENCE_ORIENTATIONS)):
        _, x, y, orientation = design["macros"][name]
        lefts.append(x / scale)
        print("reference bank %d: %s at (%.3f %.3f) %s" % (bank, name, x / scale, y / scale, orientation))
        failures.check(orientation == planned, "reference bank %d (%s) has orientation %s, planned %s"
                       % (bank, name, orientation, planned))
        for panel, box in zip(PANELS, partitions):
            overlap = (x / scale < box[2] and x / scale + width > box[0] and y / scale < box[3] and y / scale + height > box[1])
            failures.check(not overlap, "reference bank %d overlaps %s" % (bank, panel))
    failures.check(lefts == sorted(lefts), "the reference banks do not run from west to east in bank order")


def check_pins(design, failures):
    x0, y0, x1, y1 = design["die"]
    groups = [(edge, label, re.compile(pattern + "$"), ordered) for edge, label, pattern, ordered in PORT_GROUPS]
    spans = {}
    for name, (special, shapes) in sorted(design["pins"].items()):
        if special:
            continue
        matched = [group for group in groups if group[2].match(name)]
        if not failures.check(len(matched) == 1, "port %s belongs to %d planned groups" % (name, len(matched))):
            continue
        edge, label, _, _ = matched[0]
        if not failures.check(len(shapes) >= 1, "port %s is not placed" % name):
            continue
        layer, a, b, c, d = shapes[0]
        failures.check(layer in ROUTING_LAYERS, "port %s is on %s, outside %s-%s" % (name, layer, ROUTING_LAYERS[0], ROUTING_LAYERS[-1]))
        if d == y1:
            found = "north"
        elif b == y0:
            found = "south"
        elif a == x0:
            found = "west"
        elif c == x1:
            found = "east"
        else:
            found = "inside"
        failures.check(found == edge, "port %s is on the %s edge, planned %s" % (name, found, edge))
        along = (a + c) / 2 if edge in ("north", "south") else (b + d) / 2
        low, high = spans.get(label, (along, along))
        spans[label] = (min(low, along), max(high, along))

    scale = design["scale"]
    for edge in ("north", "south", "west"):
        previous = None
        for group_edge, label, _, ordered in groups:
            if group_edge != edge:
                continue
            if not failures.check(label in spans, "no %s ports" % label):
                continue
            low, high = spans[label]
            print("%s pins: %s edge, %.3f to %.3f um" % (label, edge, low / scale, high / scale))
            if not ordered:
                continue
            if previous is not None:
                failures.check(low > previous[1], "%s pins are not east of the %s pins on the %s edge (panel order)"
                               % (label, previous[0], edge))
            previous = (label, high)


def check_layers(design, settings, failures, routed):
    failures.check(settings.get("MIN_ROUTING_LAYER") == ROUTING_LAYERS[0],
                   "MIN_ROUTING_LAYER is %s, planned %s" % (settings.get("MIN_ROUTING_LAYER"), ROUTING_LAYERS[0]))
    failures.check(settings.get("MAX_ROUTING_LAYER") == ROUTING_LAYERS[-1],
                   "MAX_ROUTING_LAYER is %s, planned %s" % (settings.get("MAX_ROUTING_LAYER"), ROUTING_LAYERS[-1]))
    wires = sorted(layer for (layer, kind), count in design["signal_use"].items() if kind == "wire")
    print("signal wires on: %s" % (", ".join(wires) if wires else "none"))
    if routed:
        failures.check(wires, "the DEF holds no signal wires, so it is not routed")
    else:
        print("note: placed DEF, so the routing layers are held to the settings only")
    outside = sorted(set(wires) - set(ROUTING_LAYERS))
    failures.check(not outside, "signal wires on %s, outside %s-%s" % (outside, ROUTING_LAYERS[0], ROUTING_LAYERS[-1]))
    vias = sorted(layer for (layer, kind), count in design["signal_use"].items()
                  if kind == "point" and layer not in ["M1"] + ROUTING_LAYERS)
    failures.check(not vias, "signal vias on %s, above %s" % (vias, ROUTING_LAYERS[-1]))


def check_reservation(design, failures):
    """Tracks of the reserved layer that no shape touches over the die's full height."""
    origin, count, step = design["tracks"]
    half = design["reserved_width"] / 2
    die = design["die"]
    stripes = [b for b in design["blockages"] if b[0] == RESERVED_LAYER]
    last = origin + (count - 1) * step
    failures.check(origin - die[0] < step and die[2] - last < step,
                   "the %s tracks run from %.3f to %.3f um, not across the die"
                   % (RESERVED_LAYER, origin / design["scale"], last / design["scale"]))

    def covered(centre):
        spans = sorted((b[2], b[4]) for b in stripes if b[1] <= centre - half and b[3] >= centre + half)
        reach = die[1]
        for low, high in spans:
            if low > reach:
                return False
            reach = max(reach, high)
        return reach >= die[3]

    # A DEF written after routing lacks the blockages, so the planned stripes stand in for them.
    if stripes:
        reserved = [index for index in range(count) if covered(origin + index * step)]
        source = "%d blockages" % len(stripes)
    else:
        reserved = [index for index in range(count) if index % STRIPE_PERIOD < STRIPE_TRACKS]
        source = "the planned stripes of %d tracks in every %d (the DEF has no %s blockages)" % (
            STRIPE_TRACKS, STRIPE_PERIOD, RESERVED_LAYER)

    used = set()
    for low, high in design["reserved_shapes"]:
        first = max(0, math.floor((low - half - origin) / step) + 1)
        last = min(count - 1, math.ceil((high + half - origin) / step) - 1)
        used.update(range(first, last + 1))
    taken = sorted(set(reserved) & used)
    kept = len(reserved) - len(taken)
    share = kept / count
    free_share = (count - len(used)) / count
    print("%s reservation from %s: %d of %d tracks reserved, %d of them crossed by shapes, %d kept free (%.2f%%)"
          % (RESERVED_LAYER, source, len(reserved), count, len(taken), kept, 100 * share))
    print("%s tracks free of shapes anywhere: %d of %d (%.2f%%)" % (RESERVED_LAYER, count - len(used), count, 100 * free_share))
    print("FIGURE top_m7_reserved_pct %.2f" % (100 * share))
    print("FIGURE top_m7_free_pct %.2f" % (100 * free_share))
    if taken:
        print("  crossed tracks, such as x = %s um" % ", ".join("%.3f" % ((origin + index * step) / design["scale"]) for index in taken[:5]))
    failures.check(share >= RESERVED_SHARE, "%.2f%% of the %s tracks are kept free, the specification asks for a third"
                   % (100 * share, RESERVED_LAYER))
    failures.check(not taken, "%d reserved %s tracks carry shapes of the top" % (len(taken), RESERVED_LAYER))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--panel-lef", required=True)
    parser.add_argument("--panel-def", required=True, help="the partition's DEF, for its utilization")
    parser.add_argument("--panel-config", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF must hold the signal routes")
    args = parser.parse_args()

    tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    sram_lef = os.path.join(args.platform, "lef", REFERENCE_SRAM + ".lef")
    for path in (args.def_file, args.config, args.panel_lef, args.panel_def, args.panel_config, tech_lef, sram_lef):
        if not os.path.isfile(path):
            print("CHECK FAIL top floorplan: missing %s" % path)
            return 1

    settings = read_config(args.config)
    sizes, _ = read_lefs([sram_lef, args.panel_lef])
    for master in (PANEL_MASTER, REFERENCE_SRAM):
        if master not in sizes:
            print("CHECK FAIL top floorplan: no size of %s in the LEFs" % master)
            return 1
    design = read_def(args.def_file)
    tech_vias = read_tech_vias(tech_lef, design["scale"])
    with open(tech_lef) as handle:
        width = re.search(r"^LAYER %s\s.*?^\s*WIDTH ([\d.]+) ;" % RESERVED_LAYER, handle.read(), re.S | re.M)
    if not width:
        print("CHECK FAIL top floorplan: no %s width in %s" % (RESERVED_LAYER, tech_lef))
        return 1
    design["reserved_width"] = round(float(width.group(1)) * design["scale"])

    design["signal_use"] = {}
    design["reserved_shapes"] = []
    route_shapes(design["nets"], False, design, tech_vias, design["signal_use"], design["reserved_shapes"])
    route_shapes(design["special_nets"] or "", True, design, tech_vias, {}, design["reserved_shapes"])

    failures = Failures()
    check_panel_utilization(args.panel_def, args.panel_config, args.platform, failures)
    check_outline(design, settings, read_config(args.panel_config), sizes, failures)
    partitions = check_partitions(design, sizes, failures)
    check_sram_orientations(design, sizes, partitions, failures)
    check_pins(design, failures)
    check_layers(design, settings, failures, args.routed)
    check_reservation(design, failures)

    for item in failures.items:
        print("CHECK FAIL top floorplan: " + item)
    if failures.items:
        return 1
    print("CHECK PASS top floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
