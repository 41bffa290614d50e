#!/usr/bin/env python3
"""Power and cell breakdown of one level, from its sign-off power run, its DEF and its synthesized netlist."""

import argparse
import collections
import glob
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists  # noqa: E402

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "cell_area_um2", "placed_cells")

CLASSES = ("registers", "clock gates", "clock tree", "hold buffers", "repair buffers", "port buffers",
           "reset delay buffers", "spares", "logic", "fill and taps", "macros")

# flow-named cells, class by name
NAMED = [
    ("fill and taps", re.compile(r"^(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_[0-9_A-Za-z]+$")),
    ("spares", re.compile(r"^spare_\w+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("reset delay buffers", re.compile(r"^reset_delay\w*$")),
    ("clock tree", re.compile(r"^(clkbuf_\w+|clkload\d+|sram_clock_buffer_\d+|axi_clock_delay_\d+)$")),
]

# names without hierarchy whose class follows from the master
BY_MASTER = [
    ("synthesis cell", re.compile(r"^_\d+_$")),
    ("synthesis register", re.compile(r"^[A-Za-z_]\w*(\[\d+\])*\$_\w+$")),
    ("ECO cell", re.compile(r"^eco_cell_\d+$")),
    ("remapped logic", re.compile(r"^remap\d+$")),
    ("scan lockup latch", re.compile(r"^scan_lockup_\w+$")),
    ("partition or its tie cell", re.compile(r"^u_panel\d+(_\d+)?$")),
]

BUFFER = re.compile(r"^(BUF|INV|CKINVDC|HB)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
QUIET_SHARE = 0.01


class BreakdownError(Exception):
    pass


def mw(watts):
    return watts * 1e3


# library views

def read_lefs(paths):
    masters = {}
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += sorted(glob.glob(os.path.join(path, "*.lef")))
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise BreakdownError("no LEF at %s" % path)
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": None, "size": None, "pins": {}}
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        old = masters.get(name)
                        if old is not None and old["size"] != macro["size"]:
                            raise BreakdownError("%s: %s has the size %s here and %s before"
                                                 % (path, name, macro["size"], old["size"]))
                        masters[name] = macro
                        macro = pin = None
    if not masters:
        raise BreakdownError("no MACRO in the LEFs %s" % ", ".join(paths))
    return masters


# layout

def read_def(path, lefs):
    components = {}
    nets = {}
    connections = collections.defaultdict(dict)
    section = None
    declared = {}
    pending = ""
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;$", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if text == "END " + section:
                section = None
                continue

            if section == "COMPONENTS":
                pending = (pending + " " + text).strip()
                if not pending.endswith(";"):
                    continue
                match = re.match(r"^-\s+(\S+)\s+(\S+)(\s.*)?;$", pending)
                if not match:
                    raise BreakdownError("%s:%d: unread component %r" % (path, number, pending[:80]))
                name, master = match.group(1).replace("\\", ""), match.group(2)
                if master not in lefs or lefs[master]["size"] is None:
                    raise BreakdownError("%s:%d: %s is a %s, which has no SIZE in the LEFs"
                                         % (path, number, name, master))
                if name in components:
                    raise BreakdownError("%s:%d: %s is placed twice" % (path, number, name))
                components[name] = master
                pending = ""
                continue

            # nets, whose connections come before the first option
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                nets[net] = {"use": "SIGNAL", "pins": []}
                open_list = True
            elif net is None:
                raise BreakdownError("%s:%d: net text outside a net: %r" % (path, number, text[:80]))
            if open_list:
                head = text.split(" + ", 1)[0] if not text.startswith("+") else ""
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    instance = instance.replace("\\", "")
                    nets[net]["pins"].append((instance, pin))
                    if instance != "PIN":
                        connections[instance][pin] = net
                if "+" in text or text.endswith(";"):
                    open_list = False
            if "+ USE " in text:
                nets[net]["use"] = text.split("+ USE ", 1)[1].split()[0]
            if text.endswith(";"):
                net = None
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            raise BreakdownError("%s: no %s section" % (path, section))
        if declared[section] != count:
            raise BreakdownError("%s: %s says %d, %d read" % (path, section, declared[section], count))
    return components, nets, connections


# sign-off run

def read_report(run):
    path = os.path.join(run, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError("%s: no figure %s" % (path, ", ".join(missing)))
    return report


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise BreakdownError("%s: header %s, expected %s" % (path, header, expected))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError("%s:%d: %d fields" % (path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError("%s:%d: unread number in %r" % (path, number, line.strip()))
            power[fields[0]] = (fields[1], values)
    return power


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError("%s:%d: unread activity %r" % (path, number, line[:80]))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError("%s: no activity" % path)
    return activity


# classes

def prefix_of(name):
    if "." in name:
        return name.split(".", 1)[0] + "."
    if "$" in name:
        return "*$" + name.split("$", 1)[1]
    return re.sub(r"\d+", "N", name)


def classify(components, lefs, nets, connections):
    classes = {}
    for name, master in components.items():
        base = FLAVOUR.sub("", master)
        named = None
        if "." not in name:
            for category, pattern in NAMED:
                if pattern.match(name):
                    named = category
                    break
            else:
                if not any(pattern.match(name) for _, pattern in BY_MASTER):
                    raise BreakdownError("%s (%s) has a name of no known origin" % (name, master))

        if PHYSICAL.match(base):
            category = "fill and taps"
        elif lefs[master]["class"] == "BLOCK":
            category = "macros"
        elif named == "fill and taps":
            raise BreakdownError("%s is named as fill but is a %s" % (name, master))
        elif named == "spares":
            category = named
        elif named is not None:
            if not BUFFER.match(base):
                raise BreakdownError("%s is named as one of the %s but is a %s" % (name, named, master))
            category = named
        elif REGISTER.match(base):
            category = "registers"
        elif GATE.match(base):
            category = "clock gates"
        elif BUFFER.match(base) and any(nets[net]["use"] == "CLOCK" for net in connections[name].values()):
            category = "clock tree"
        else:
            category = "logic"
        classes[name] = category
    return classes


def unit_of(name, category):
    if category == "macros":
        return "macro " + name
    if "." in name:
        return name.split(".", 1)[0]
    return "(%s)" % category


def flavour_of(master):
    match = FLAVOUR.search(master)
    if not match:
        raise BreakdownError("%s has no threshold-voltage flavour" % master)
    return match.group(1)


# tables

def close(left, right, what):
    if abs(left - right) > max(0.005, 0.002 * abs(right)):
        raise BreakdownError("%s: %.4f mW from the instances, %.4f mW in report.json" % (what, left, right))


def write_table(prefix, key, title, header, rows):
    path = "%s.%s.tsv" % (prefix, key)
    lines = ["\t".join(header)] + ["\t".join(str(value) for value in row) for row in rows]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("== %s (%s)" % (title, path))
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()


def fixed(value, places=4):
    return "%.*f" % (places, value)


def share(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off power run of the level")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the level's layout")
    parser.add_argument("--synth", help="synthesized netlist, for the cells that the layout adds")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF file or folder, e.g. the partition's abstract at the top")
    parser.add_argument("--out", required=True, help="prefix of the TSV files")
    args = parser.parse_args()
    try:
        run(args)
    except (BreakdownError, NetlistError, OSError, ValueError, KeyError) as error:
        print("power_breakdown: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


def run(args):
    lefs = read_lefs([PLATFORM_LEF] + args.lef)
    report = read_report(args.run)
    figures = report["figures"]
    components, nets, connections = read_def(args.layout, lefs)
    classes = classify(components, lefs, nets, connections)
    power = read_instances(args.run)
    activity = read_activity(args.run)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    print("%s: run %s, layout %s, %d instances, %d nets"
          % (report.get("name"), args.run, args.layout, len(components), len(nets)))
    print()

    # layout against power run
    missing = [name for name in components if name not in power]
    extra = [name for name in power if name not in components]
    if missing or extra:
        raise BreakdownError("%d instances of the DEF lack power (e.g. %s), %d of the power run are not placed (e.g. %s)"
                             % (len(missing), missing[:1], len(extra), extra[:1]))
    for name, master in components.items():
        if power[name][0] != master:
            raise BreakdownError("%s is a %s in the DEF and a %s in the power run" % (name, master, power[name][0]))

    area = {name: lefs[master]["size"][0] * lefs[master]["size"][1] for name, master in components.items()}

    # sign-off figures, checked against the instances
    sums = collections.Counter()
    for name, (master, values) in power.items():
        for index, key in enumerate(("internal", "switching", "leakage", "total")):
            sums[key] += values[index]
            if classes[name] != "macros":
                sums["outside " + key] += values[index]
    outside = figures["power_mw"] - figures["macro_power_mw"]
    close(mw(sums["internal"]), figures["internal_power_mw"], "internal power")
    close(mw(sums["switching"]), figures["switching_power_mw"], "switching power")
    close(mw(sums["leakage"]), figures["leakage_power_mw"], "leakage power")
    close(mw(sums["outside total"]), outside, "power outside the macros")
    groups = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                          "combinational_power_mw", "macro_power_mw"))
    close(groups, figures["power_mw"], "clock, sequential, combinational and macro groups")
    placed = sum(1 for category in classes.values() if category not in ("fill and taps", "macros"))
    if placed != figures["placed_cells"]:
        raise BreakdownError("%d cells placed without fill, taps and macros, report.json says %d"
                             % (placed, figures["placed_cells"]))
    stated = figures["power_mw"] - mw(sums["total"])
    cell_area = sum(area[name] for name, category in classes.items() if category not in ("fill and taps", "macros"))
    if abs(cell_area - figures["cell_area_um2"]) > 0.001 * figures["cell_area_um2"]:
        raise BreakdownError("cell area %.3f um2 from the LEF sizes, report.json says %.3f"
                             % (cell_area, figures["cell_area_um2"]))

    # the classes against the sign-off's power groups
    clock_cells = sum(power[name][1][3] for name, category in classes.items()
                      if category in ("clock tree", "clock gates"))
    close(mw(clock_cells), figures["clock_power_mw"], "clock tree and clock gates against the clock group")
    sequential = sum(power[name][1][3] for name, category in classes.items()
                     if category == "registers" or (category == "spares" and REGISTER.match(components[name])))
    close(mw(sequential), figures["sequential_power_mw"], "registers and spare registers against the sequential group")

    rows = [(key, fixed(figures[key])) for key in FIGURES[:8]]
    rows += [("outside_macros_mw", fixed(outside)),
             ("liberty_instances_mw", fixed(mw(sums["total"]))),
             ("macro_stated_beyond_liberty_mw", fixed(stated))]
    write_table(args.out, "components", "power by component (mW)", ("figure", "mW"), rows)

    # by unit
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, category in classes.items():
        if category == "fill and taps":
            continue
        entry = units[unit_of(name, category)]
        entry[0] += 1
        for index, value in enumerate(power[name][1]):
            entry[index + 1] += value
    rows = []
    ordered = sorted(units, key=lambda unit: (unit.startswith("macro "), unit.startswith("("), -units[unit][4]))
    for unit in ordered:
        count, internal, switching, leakage, total = units[unit]
        base = mw(sums["total"]) if unit.startswith("macro ") else outside
        rows.append((unit, count, fixed(mw(total)), fixed(mw(internal)), fixed(mw(switching)),
                     fixed(mw(leakage)), share(mw(total), base)))
    totals = [sum(entry[index] for entry in units.values()) for index in range(5)]
    rows.append(("total", totals[0], fixed(mw(totals[4])), fixed(mw(totals[1])), fixed(mw(totals[2])),
                 fixed(mw(totals[3])), "-"))
    write_table(args.out, "units", "power by unit (mW, share of the power outside the macros, for a macro "
                "of the Liberty total)", ("unit", "cells", "total", "internal", "switching", "leakage", "share_pct"),
                rows)

    # by class, and the names behind each class
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, category in classes.items():
        entry = by_class[category]
        entry[0] += 1
        entry[1] += area[name]
        for index, value in enumerate(power[name][1]):
            entry[index + 2] += value
    rows = []
    for category in CLASSES:
        count, cells_area, internal, switching, leakage, total = by_class.get(category, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        base = mw(sums["total"]) if category == "macros" else outside
        rows.append((category, count, fixed(cells_area, 3), fixed(mw(total)), fixed(mw(internal)),
                     fixed(mw(switching)), fixed(mw(leakage)), share(mw(total), base)))
    unknown = set(by_class) - set(CLASSES)
    if unknown:
        raise BreakdownError("classes outside the table: %s" % sorted(unknown))
    write_table(args.out, "classes", "power and cells by class (mW, um2)",
                ("class", "cells", "area_um2", "total", "internal", "switching", "leakage", "share_pct"), rows)

    # cells the layout adds
    synth_names = None
    if args.synth:
        modules = read_netlists([args.synth])
        top = report.get("top")
        if top not in modules:
            raise BreakdownError("%s: no module %s" % (args.synth, top))
        synth_names = {name.lstrip("\\").strip() for _, name, _ in modules[top].instances}

    prefixes = collections.Counter()
    prefix_added = collections.Counter()
    for name, category in classes.items():
        key = (prefix_of(name), category)
        prefixes[key] += 1
        if synth_names is not None and name not in synth_names:
            prefix_added[key] += 1
    rows = [(prefix, category, prefixes[(prefix, category)],
             prefix_added[(prefix, category)] if synth_names is not None else "-")
            for prefix, category in sorted(prefixes, key=lambda key: (CLASSES.index(key[1]), key[0]))]
    write_table(args.out, "prefixes", "instance name prefixes by class (digits shown as N)",
                ("prefix", "class", "cells", "added_by_layout"), rows)
    for category in ("repair buffers", "clock tree", "hold buffers", "port buffers", "reset delay buffers"):
        names = sorted({prefix for prefix, kind in prefixes if kind == category})
        print("%s: %s" % (category, ", ".join(names) if names else "none"))
    print()

    if synth_names is None:
        print("== cells that the layout adds: not run, no synthesized netlist given")
        print()
    else:
        added = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, category in classes.items():
            if name not in synth_names:
                added[category][0] += 1
                added[category][1] += area[name]
                added[category][2] += power[name][1][3]
        gone = collections.Counter()
        for master, name, _ in modules[report.get("top")].instances:
            if name.lstrip("\\").strip() not in components:
                gone[FLAVOUR.sub("", master)] += 1
        rows = [(category, added[category][0], fixed(added[category][1], 3), fixed(mw(added[category][2])))
                for category in CLASSES if category in added]
        rows.append(("total", sum(entry[0] for entry in added.values()),
                     fixed(sum(entry[1] for entry in added.values()), 3),
                     fixed(mw(sum(entry[2] for entry in added.values())))))
        write_table(args.out, "added", "cells in the layout that the synthesized netlist lacks",
                    ("class", "cells", "area_um2", "total_mw"), rows)
        print("synthesized cells not in the layout: %d (%s)"
              % (sum(gone.values()), ", ".join("%s %d" % item for item in gone.most_common(8)) or "none"))
        print()

    # threshold-voltage mix
    mix = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, category in classes.items():
        if category in ("fill and taps", "macros"):
            continue
        group = {"registers": "registers", "clock gates": "clock cells",
                 "clock tree": "clock cells"}.get(category, "other cells")
        entry = mix[(group, flavour_of(components[name]))]
        entry[0] += 1
        entry[1] += area[name]
        entry[2] += power[name][1][3]
    rows = []
    for group in ("registers", "clock cells", "other cells"):
        cells = sum(mix[(group, flavour)][0] for flavour in ("L", "R", "SL"))
        for flavour in ("L", "R", "SL"):
            count, cells_area, total = mix[(group, flavour)]
            rows.append((group, flavour, count, share(count, cells), fixed(cells_area, 3), fixed(mw(total))))
    write_table(args.out, "vt", "threshold-voltage mix without fill, taps and macros",
                ("group", "flavour", "cells", "cells_pct", "area_um2", "total_mw"), rows)

    gating(args.out, components, classes, nets, connections, lefs, power, activity)


def clock_source(name, nets, connections, components, lefs, classes):
    """Nearest clock gate or other source of a cell's CLK pin, through buffers and inverters."""
    net = connections[name].get("CLK")
    if net is None:
        raise BreakdownError("%s (%s) has no connected CLK pin" % (name, components[name]))
    for _ in range(64):
        drivers = []
        for instance, pin in nets[net]["pins"]:
            if instance == "PIN":
                drivers.append(("port", pin))
                continue
            master = components[instance]
            direction = lefs[master]["pins"].get(pin)
            if direction == "OUTPUT" or (direction is None and pin in OUTPUT_PINS):
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise BreakdownError("clock net %s of %s has %d drivers" % (net, name, len(drivers)))
        instance, pin = drivers[0]
        if instance == "port":
            return ("port", pin)
        base = FLAVOUR.sub("", components[instance])
        if classes[instance] == "clock gates":
            return ("gate", instance)
        if not BUFFER.match(base):
            return ("cell", instance)
        net = connections[instance].get("A")
        if net is None:
            raise BreakdownError("buffer %s on the clock of %s has no input net" % (instance, name))
    raise BreakdownError("clock of %s runs through more than 64 buffers" % name)


def gating(prefix, components, classes, nets, connections, lefs, power, activity):
    registers = [name for name, category in classes.items() if category == "registers"]
    behind = collections.defaultdict(list)
    sources = collections.Counter()
    per_unit = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0])
    candidates = []
    for name in registers:
        kind, source = clock_source(name, nets, connections, components, lefs, classes)
        unit = unit_of(name, "registers")
        entry = per_unit[unit]
        entry[0] += 1
        if kind == "gate":
            behind[source].append(name)
            entry[1] += 1
            sources["clock gate"] += 1
            continue
        sources["port %s" % source if kind == "port" else "cell %s" % components[source]] += 1

        # Cycles come from the register's own clock pin, because the AXI clock runs at half the core clock.
        clock = activity.get(name + ".CLK")
        outputs = [pin for pin in ("Q", "QN") if pin in connections[name]]
        if clock is None or not outputs:
            raise BreakdownError("%s: no activity on CLK or no connected Q/QN" % name)
        toggles = [activity.get(name + "." + pin) for pin in outputs]
        if None in toggles:
            raise BreakdownError("%s: no activity on %s" % (name, "/".join(outputs)))
        cycles = clock[0] / 2.0
        rate = max(toggle[0] for toggle in toggles) / cycles if cycles else 0.0
        entry[2] += 1
        if rate < QUIET_SHARE:
            entry[3] += 1
            entry[4] += power[name][1][3]
            candidates.append((unit, name, components[name], "%.2e" % cycles, "%.5f" % rate,
                               fixed(mw(power[name][1][3]), 6)))
    print("clock sources of the registers: %s" % ", ".join("%s %d" % item for item in sorted(sources.items())))
    print()

    rows = []
    for unit in sorted(per_unit, key=lambda unit: (unit.startswith("("), unit)):
        count, gated, ungated, quiet, quiet_power = per_unit[unit]
        rows.append((unit, count, gated, share(gated, count), ungated, quiet, fixed(mw(quiet_power))))
    totals = [sum(entry[index] for entry in per_unit.values()) for index in range(5)]
    rows.append(("total", totals[0], totals[1], share(totals[1], totals[0]), totals[2], totals[3],
                 fixed(mw(totals[4]))))
    write_table(prefix, "gating", "clock gating by unit (quiet: ungated, Q/QN toggles in under 1% of cycles)",
                ("unit", "registers", "gated", "gated_pct", "ungated", "quiet_ungated", "quiet_mw"), rows)

    rows = []
    for name in sorted(n for n, category in classes.items() if category == "clock gates"):
        enable = activity.get(name + ".ENA")
        if enable is None:
            raise BreakdownError("clock gate %s: no activity on ENA" % name)
        flops = behind.get(name, [])
        rows.append((name, unit_of(name, "clock gates"), "%.4f" % enable[1], len(flops),
                     fixed(mw(power[name][1][3]), 5), fixed(mw(sum(power[flop][1][3] for flop in flops)))))
    write_table(prefix, "gates", "clock gates: enable duty and the registers behind each",
                ("gate", "unit", "ena_duty", "registers", "gate_mw", "registers_mw"), rows)

    path = prefix + ".candidates.tsv"
    with open(path, "w") as handle:
        handle.write("unit\tregister\tcell\tcycles_per_s\ttoggles_per_cycle\ttotal_mw\n")
        for row in sorted(candidates):
            handle.write("\t".join(row) + "\n")
    print("quiet ungated registers listed in %s (%d)" % (path, len(candidates)))


if __name__ == "__main__":
    sys.exit(main())
