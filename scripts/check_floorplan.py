#!/usr/bin/env python3
"""Holds a placed dpa_panel and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# floorplan targets, from the floorplan document
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
SRAM_MASTER = "fakeram_256x64"
SRAM_COUNT = 4
SRAM_HALO_UM = 1.08
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_PIN_LAYER = "M6"
CHAIN_COUNT = 8
SCAN_MASTER = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# planned edge of every port, groups in west-to-east order
NORTH_GROUPS = [
    ("ingress", r"in_(data\[\d+\]|valid|last|ready)"),
    ("reference", r"ref_(req|rsp)_\w+(\[\d+\])?"),
    ("core and test", r"(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])"),
    ("coefficient", r"cb_\w+(\[\d+\])?"),
    ("slot", r"slot_\w+(\[\d+\])?"),
    ("accumulator", r"acc_\w+(\[\d+\])?"),
]
SOUTH_GROUPS = [
    ("egress", r"out_(data\[\d+\]|tag\[\d+\]|valid|ready)"),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return sizes, pins


def statements(text, section):
    """The statements of one DEF section, each joined into one line."""
    match = re.search(r"^%s \d+ ;\s*$(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit("check_floorplan: no %s section in the DEF" % section)
    body = match.group(1)
    return [" ".join(part.split()) for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise SystemExit("check_floorplan: the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in area.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count_x, step_x / scale))
    design["rows"] = rows

    components = {}
    for line in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            if re.match(r"- (\S+) (\S+)", line):
                name = line.split()[1]
                components[name] = (line.split()[2], None, None, None)
                continue
            raise SystemExit("check_floorplan: unread component: %s" % line[:120])
        name, master, _, x, y, orientation = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)
    design["components"] = components

    pins = {}
    for line in statements(text, "PINS"):
        name = line.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        special = "+ SPECIAL" in line
        shapes = []
        if place:
            x0, y0 = int(place.group(2)), int(place.group(3))
            for layer, a, b, c, d in layers:
                shapes.append((layer, (x0 + int(a)) / scale, (y0 + int(b)) / scale, (x0 + int(c)) / scale, (y0 + int(d)) / scale))
        pins[name] = (special, shapes)
    design["pins"] = pins

    nets = {}
    for line in statements(text, "NETS"):
        name = line.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", line)
    design["nets"] = nets

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+|Pad)", "\n".join(statements(text, "SPECIALNETS"))))
    design["special_layers"] = special_layers
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(statements(text, "NETS"))))
    return design


def check_settings(settings, failures, design):
    failures.check(settings.get("MIN_ROUTING_LAYER") in ROUTING_LAYERS,
                   "MIN_ROUTING_LAYER is %s, outside %s-%s" % (settings.get("MIN_ROUTING_LAYER"), ROUTING_LAYERS[0], ROUTING_LAYERS[-1]))
    failures.check(settings.get("MAX_ROUTING_LAYER") == ROUTING_LAYERS[-1],
                   "MAX_ROUTING_LAYER is %s, the partition routes up to %s" % (settings.get("MAX_ROUTING_LAYER"), ROUTING_LAYERS[-1]))
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = settings.get(name)
        failures.check(value is not None and float(value) >= SRAM_HALO_UM,
                       "%s is %s, the planned halo is %.2f um" % (name, value, SRAM_HALO_UM))
    die = settings.get("DIE_AREA")
    if failures.check(die is not None, "DIE_AREA is not set in the configuration"):
        planned = tuple(float(value) for value in die.split())
        failures.check(all(abs(a - b) < 0.001 for a, b in zip(planned, design["die"])),
                       "die area %s differs from the configuration's %s" % (design["die"], planned))


def core_area(settings, design):
    core = settings.get("CORE_AREA")
    if core:
        return tuple(float(value) for value in core.split())
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)


def check_utilization(design, sizes, core, failures):
    area = 0.0
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in sizes:
            failures.check(False, "no LEF size for %s (%s)" % (master, name))
            continue
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        area += width * height
    core_um2 = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_um2
    print("utilization: %.1f%% (%.0f um2 of cells and macros in a core of %.0f um2)" % (utilization, area, core_um2))
    failures.check(utilization >= UTILIZATION_PCT - UTILIZATION_TOLERANCE,
                   "utilization %.1f%% is below %.0f - %.0f%%" % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE))
    failures.check(utilization <= UTILIZATION_PCT + UTILIZATION_TOLERANCE,
                   "utilization %.1f%% is above %.0f + %.0f%%" % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE))


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orientation) in design["components"].items():
        if master == SRAM_MASTER:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orientation)
    return boxes


def check_macros(design, sizes, core, failures):
    boxes = macro_boxes(design, sizes)
    if not failures.check(len(boxes) == SRAM_COUNT, "%d %s instances, planned %d" % (len(boxes), SRAM_MASTER, SRAM_COUNT)):
        return boxes
    for name, (x0, y0, x1, y1, orientation) in sorted(boxes.items()):
        failures.check(x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6,
                       "%s at (%.3f %.3f %.3f %.3f) is not inside the core" % (name, x0, y0, x1, y1))

    # two columns, pins (west edge at R0) facing a shared channel
    lefts = sorted(set(round(box[0], 3) for box in boxes.values()))
    if not failures.check(len(lefts) == 2, "SRAMs stand in %d columns, planned 2" % len(lefts)):
        return boxes
    for name, (x0, y0, x1, y1, orientation) in sorted(boxes.items()):
        west = round(x0, 3) == lefts[0]
        planned = "FN" if west else "N"
        failures.check(orientation == planned,
                       "%s has orientation %s, planned %s (MY in the west column, R0 in the east)" % (name, orientation, planned))
    east_right = max(box[2] for box in boxes.values())
    failures.check(abs(east_right - core[2]) < 0.01, "the SRAM cluster does not reach the core's east edge")
    channel = lefts[1] - max(box[2] for box in boxes.values() if round(box[0], 3) == lefts[0])
    print("SRAM channel: %.2f um" % channel)
    failures.check(channel > 2 * SRAM_HALO_UM, "the SRAM channel is %.2f um wide" % channel)
    return boxes


def check_halos(design, sizes, boxes, failures):
    crowded = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master == SRAM_MASTER or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, (x0, y0, x1, y1, _) in boxes.items():
            if (x < x1 + SRAM_HALO_UM - 1e-6 and x + width > x0 - SRAM_HALO_UM + 1e-6
                    and y < y1 + SRAM_HALO_UM - 1e-6 and y + height > y0 - SRAM_HALO_UM + 1e-6):
                crowded.append("%s in the halo of %s" % (name, macro))
    failures.check(not crowded, "%d cells inside SRAM halos, such as %s" % (len(crowded), crowded[:3]))


def check_pins(design, failures):
    x0, y0, x1, y1 = design["die"]
    edges = {"north": NORTH_GROUPS, "south": SOUTH_GROUPS}
    planned = {}
    for edge, groups in edges.items():
        for group, pattern in groups:
            planned[group] = (edge, re.compile(pattern + "$"))

    placed = {}
    for name, (special, shapes) in design["pins"].items():
        if special:
            layers = set(shape[0] for shape in shapes)
            failures.check(layers == {SUPPLY_PIN_LAYER}, "supply pin %s on %s, planned %s" % (name, sorted(layers), SUPPLY_PIN_LAYER))
            continue
        groups = [group for group, (edge, pattern) in planned.items() if pattern.match(name)]
        if not failures.check(len(groups) == 1, "port %s belongs to %d planned groups" % (name, len(groups))):
            continue
        if not failures.check(len(shapes) == 1, "port %s has %d pin shapes" % (name, len(shapes))):
            continue
        layer, a, b, c, d = shapes[0]
        failures.check(layer in ROUTING_LAYERS, "port %s on %s" % (name, layer))
        if abs(d - y1) < 1e-6:
            edge = "north"
        elif abs(b - y0) < 1e-6:
            edge = "south"
        elif abs(a - x0) < 1e-6:
            edge = "west"
        elif abs(c - x1) < 1e-6:
            edge = "east"
        else:
            edge = "inside"
        group = groups[0]
        failures.check(edge == planned[group][0], "port %s is on the %s edge, planned %s" % (name, edge, planned[group][0]))
        placed.setdefault((planned[group][0], group), []).append((a + c) / 2)

    for edge, groups in edges.items():
        previous = None
        for group, _ in groups:
            positions = placed.get((edge, group))
            if not failures.check(positions, "no %s pins on the %s edge" % (group, edge)):
                continue
            if previous is not None:
                failures.check(min(positions) > previous[1],
                               "%s pins overlap the %s pins on the %s edge" % (group, previous[0], edge))
            previous = (group, max(positions))


def check_layers(design, failures):
    high = sorted(layer for layer in design["special_layers"] | design["signal_layers"]
                  if layer.startswith("M") and layer not in ROUTING_LAYERS)
    failures.check(not high, "wires on %s, above the partition's layers" % high)


def check_chains(design, lef_pins, failures):
    masters = {name: entry[0] for name, entry in design["components"].items()}
    loads = {}
    driven = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            direction = lef_pins.get(masters.get(instance), {}).get(pin)
            if direction == "OUTPUT":
                driven[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_nets = {pin: net for net, connections in design["nets"].items() for instance, pin in connections if instance == "PIN"}

    def successors(net, seen):
        """The scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = masters.get(instance, "")
            if SCAN_MASTER.match(master) and pin == "SI":
                found.append((instance, pin))
            elif PASS_THROUGH.match(master) and instance not in seen:
                seen.add(instance)
                outputs = [driven[key] for key in driven if key[0] == instance]
                for output in outputs:
                    found.extend(successors(output, seen))
        return found

    scan_flops = {name for name, master in masters.items() if SCAN_MASTER.match(master)}
    on_chain = {}
    for chain in range(CHAIN_COUNT):
        port = "scan_in[%d]" % chain
        net = port_nets.get(port)
        if not failures.check(net is not None, "%s has no net" % port):
            continue
        length = 0
        ended = None
        while True:
            steps = successors(net, set())
            if not failures.check(len(steps) == 1, "chain %d forks or breaks after %d flops (%d next steps)" % (chain, length, len(steps))):
                break
            instance, pin = steps[0]
            if instance == "PIN":
                ended = pin
                break
            if not failures.check(instance not in on_chain, "%s is on chains %s and %d" % (instance, on_chain.get(instance), chain)):
                break
            on_chain[instance] = chain
            length += 1
            net = driven.get((instance, "QN"))
            if not failures.check(net is not None, "%s drives no net from QN" % instance):
                break
        print("scan chain %d: %d flops, ends at %s" % (chain, length, ended))
        failures.check(ended == "scan_out[%d]" % chain, "chain %d ends at %s, not scan_out[%d]" % (chain, ended, chain))
    missing = scan_flops - set(on_chain)
    failures.check(not missing, "%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    plain = sorted(name for name, master in masters.items() if re.match(r"^DFF", master) and not name.startswith("spare_"))
    failures.check(not plain, "%d flops without scan, such as %s" % (len(plain), plain[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.config):
        if not os.path.isfile(path):
            raise SystemExit("check_floorplan: missing %s" % path)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(args.platform, "lef", SRAM_MASTER + ".lef"))
    for path in lefs:
        if not os.path.isfile(path):
            raise SystemExit("check_floorplan: missing %s" % path)

    settings = read_config(args.config)
    sizes, lef_pins = read_lefs(lefs)
    design = read_def(args.def_file)
    core = core_area(settings, design)
    failures = Failures()

    check_settings(settings, failures, design)
    check_utilization(design, sizes, core, failures)
    boxes = check_macros(design, sizes, core, failures)
    check_halos(design, sizes, boxes, failures)
    check_pins(design, failures)
    check_layers(design, failures)
    check_chains(design, lef_pins, failures)

    for item in failures.items:
        print("FAIL: " + item)
    if failures.items:
        print("check_floorplan: %d failures" % len(failures.items))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
