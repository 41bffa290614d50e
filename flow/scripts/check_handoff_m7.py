#!/usr/bin/env python3
"""Holds the top's hand-off DEF and abstract to the M7 reservation."""

import argparse
import bisect
import re
import sys

LAYER = "M7"
RESERVED_SHARE = 1.0 / 3


class Failed(Exception):
    pass


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_tech(path):
    """Width and spacing of the layer, and the layer's rectangles of each fixed via, in microns."""
    with open(path) as handle:
        text = handle.read()
    layer = re.search(r"^LAYER %s\s*$(.*?)^END %s" % (LAYER, LAYER), text, re.S | re.M)
    if not layer:
        raise Failed("no layer %s in %s" % (LAYER, path))
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", layer.group(1), re.M)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", layer.group(1), re.M)
    if not width or not spacing:
        raise Failed("no width or spacing of %s in %s" % (LAYER, path))
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*$(.*?)^END \1", text, re.S | re.M):
        vias[match.group(1)] = fixed_via(match.group(2))
    return float(width.group(1)), float(spacing.group(1)), vias


def fixed_via(body):
    rects = []
    layer = None
    for words in statements(body):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == LAYER:
            rects.append(tuple(float(value) for value in words[-4:]))
    return rects


def generated_via(name, body):
    """The layer's rectangle of a via made from a via rule, about its origin."""
    fields = {words[0]: words[1:] for words in statements(body)}
    unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
    if unknown:
        raise Failed("via %s has %s, which the check does not read" % (name, " ".join(sorted(unknown))))
    layers = fields["LAYERS"]
    if LAYER not in (layers[0], layers[2]):
        return []
    cut_x, cut_y = (float(value) for value in fields["CUTSIZE"])
    space_x, space_y = (float(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    enclosure = [float(value) for value in fields["ENCLOSURE"]]
    reach_x, reach_y = enclosure[0:2] if layers[0] == LAYER else enclosure[2:4]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + reach_x
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + reach_y
    return [(-half_x, -half_y, half_x, half_y)]


def read_def(path):
    """Units, die, the layer's tracks and its blockages, in DEF units."""
    scale = die = tracks = None
    blockages = []
    in_blockages = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if in_blockages:
                if line.startswith("END BLOCKAGES"):
                    break
                pending += " " + line.strip()
                if ";" not in line:
                    continue
                statement = " ".join(pending.split())
                pending = ""
                match = re.match(r"- LAYER (\S+)(?: \+ \S+(?: \d+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$",
                                 statement)
                if match:
                    if match.group(1) == LAYER:
                        blockages.append(tuple(int(value) for value in match.groups()[1:]))
                elif ("LAYER %s " % LAYER) in statement:
                    raise Failed("unread %s blockage: %s" % (LAYER, statement[:120]))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
            elif line.startswith("TRACKS X") and line.split()[-2] == LAYER:
                words = line.split()
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
    if scale is None or die is None:
        raise Failed("%s has no units or die area" % path)
    if tracks is None:
        raise Failed("%s has no vertical %s tracks" % (path, LAYER))
    return scale, die, tracks, blockages


def read_abstract(path, tech_vias, scale):
    """The layer's rectangles of the abstract's pins and obstructions, in DEF units."""
    with open(path) as handle:
        text = handle.read()
    vias = dict(tech_vias)
    for match in re.finditer(r"^VIA (\S+)[^\n]*$(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        vias[match.group(1)] = generated_via(match.group(1), body) if "VIARULE" in body else fixed_via(body)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise Failed("no macro in %s" % path)
    body = macro.group(2)
    if not re.search(r"^\s*OBS\s*$", body, re.M):
        raise Failed("%s has no obstruction section" % path)

    shapes = []
    layer = None
    obstructions = 0
    in_obstruction = False
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("PIN", "OBS"):
            in_obstruction = keyword == "OBS"
            layer = None
        elif keyword == "END" and len(words) == 1:
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            if words[-1] != ";":
                raise Failed("unread line of %s: %s" % (path, line.strip()))
            values = words[1:-1]
            if values[0] == "MASK":
                values = values[2:]
            if keyword == "VIA":
                x, y, name = float(values[0]), float(values[1]), values[2]
                if name not in vias:
                    raise Failed("via %s of %s is defined nowhere" % (name, path))
                for x0, y0, x1, y1 in vias[name]:
                    shapes.append((x + x0, y + y0, x + x1, y + y1))
            elif layer == LAYER:
                if keyword == "PATH":
                    raise Failed("a %s path of %s, which the check does not read" % (LAYER, path))
                numbers = [float(value) for value in values]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((min(xs), min(ys), max(xs), max(ys)))
                obstructions += in_obstruction
            elif layer is None:
                raise Failed("a shape of %s has no layer: %s" % (path, line.strip()))
    return [tuple(round(value * scale) for value in shape) for shape in shapes], obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        width, spacing, tech_vias = read_tech(args.tech_lef)
        scale, die, (origin, count, step), stripes = read_def(args.def_file)
        if not stripes:
            raise Failed("the DEF has no %s blockage" % LAYER)
        full = sorted((x0, x1) for x0, y0, x1, y1 in stripes if y0 <= die[1] and y1 >= die[3])
        half = round(width * scale / 2)
        reserved = 0
        for index in range(count):
            centre = origin + index * step
            if any(x0 <= centre - half and x1 >= centre + half for x0, x1 in full):
                reserved += 1
        share = reserved / count
        print("DEF: %d %s blockages, %d over the full height; %d of %d tracks reserved (%.2f%%)"
              % (len(stripes), LAYER, len(full), reserved, count, 100 * share))
        if share < RESERVED_SHARE:
            raise Failed("the DEF reserves %.2f%% of the %s tracks, less than a third" % (100 * share, LAYER))

        shapes, obstructions = read_abstract(args.lef, tech_vias, scale)
        gap = round(spacing * scale)
        starts = [stripe[0] for stripe in sorted(stripes)]
        ordered = sorted(stripes)
        nearest = None
        blocked = []
        for x0, y0, x1, y1 in shapes:
            first = max(0, bisect.bisect_left(starts, x0) - 2)
            for sx0, sy0, sx1, sy1 in ordered[first:first + 4]:
                if y0 >= sy1 + gap or y1 <= sy0 - gap:
                    continue
                distance = max(sx0 - x1, x0 - sx1)
                nearest = distance if nearest is None else min(nearest, distance)
                if distance < gap and blocked[-1:] != [(x0, y0, x1, y1)]:
                    blocked.append((x0, y0, x1, y1))
        print("abstract: %d %s shapes, %d of them obstructions; nearest to a stripe %s um"
              % (len(shapes), LAYER, obstructions, "none" if nearest is None else "%.3f" % (nearest / scale)))
        if blocked:
            x0, y0, x1, y1 = blocked[0]
            raise Failed("the abstract has %d %s shapes within %.3f um of a reserved stripe, the first at "
                         "(%.3f %.3f) (%.3f %.3f)" % (len(blocked), LAYER, spacing, x0 / scale, y0 / scale,
                                                      x1 / scale, y1 / scale))
    except (Failed, OSError, ValueError, IndexError, KeyError) as error:
        print("FAIL hand-off %s reservation: %s" % (LAYER, error))
        return 1
    print("PASS hand-off %s reservation" % LAYER)
    return 0


if __name__ == "__main__":
    sys.exit(main())
