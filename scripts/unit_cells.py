#!/usr/bin/env python3
"""Cells per RTL unit of both levels, from the synthesized and the final netlists."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, bits_of, read_netlists  # noqa: E402

LEVELS = ("dpa_panel", "dpa_top")
BLOCKS = {"dpa_top": "dpa_panel"}
OWN = "(own)"

LOGIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|INV|BUF|CKINVDC|AO|AOI|OA|OAI|MAJ|FA|HA)\d*x")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = re.compile(r"^([A-E]\d?|CI|CLK|ENA|SE|SI|RESETN|SETN|addr_in|ce_in|clk|wd_in|we_in)$")

# cells that the layout flow adds, by instance name
ADDED = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length)\d+$")),
    ("remapped logic", re.compile(r"^remap\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_\S+|sram_clock_buffer_\d+|axi_clock_delay_\d+)$")),
    ("lockup latches", re.compile(r"^scan_lockup_\S+$")),
    ("spare cells", re.compile(r"^spare_\S+$")),
]


def kind_of(master, blocks):
    if master in blocks:
        return "block"
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if base.startswith("fakeram"):
        return "macro"
    if re.match(r"^(DFF|SDF)", base):
        return "flop"
    if re.match(r"^(DLL|DHL)x", base):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("TIE"):
        return "tie"
    if re.match(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", base):
        return "fill"
    if LOGIC.match(base):
        return "logic"
    raise NetlistError("cell %s is of no known kind" % master)


def unit_of(name):
    if name.startswith("_") or "." not in name:
        return None
    return name.split(".", 1)[0]


class Level:
    def __init__(self, path, top, block_modules):
        modules = read_netlists([path])
        if top not in modules:
            raise NetlistError("%s: no module %s" % (path, top))
        self.module = modules[top]
        self.blocks = block_modules
        self.cells = {}
        for master, name, pins in self.module.instances:
            self.cells[name.lstrip("\\")] = (master, kind_of(master, block_modules), pins)

    def pin_direction(self, master, kind, pin):
        if kind == "block":
            direction = self.blocks[master].ports.get(pin)
            if direction is None:
                raise NetlistError("%s has no port %s" % (master, pin))
            return direction
        if pin in OUTPUT_PINS:
            return "output"
        if INPUT_PINS.match(pin):
            return "input"
        raise NetlistError("pin %s of %s has no known direction" % (pin, master))

    def connectivity(self):
        drivers = {}
        loads = collections.defaultdict(list)
        for name, (master, kind, pins) in self.cells.items():
            for pin, expression in pins.items():
                direction = self.pin_direction(master, kind, pin)
                for net in bits_of(self.module, expression):
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        drivers[net] = name
                    else:
                        loads[net].append(name)
        for port, direction in self.module.ports.items():
            for net in bits_of(self.module, ("name", port)):
                if direction == "output":
                    loads[net].append(None)
        for left, right in self.module.assigns:
            for target, source in zip(bits_of(self.module, left), bits_of(self.module, right)):
                loads[source].append(("assign", target))
        return drivers, loads


def majority(labels):
    if not labels:
        return None
    counts = collections.Counter(labels)
    best = max(counts.values())
    tied = sorted(label for label, count in counts.items() if count == best)
    named = [label for label in tied if label != OWN]
    return (named or tied)[0]


def attribute(level):
    """Unit of every cell: by name where it has one, else by the units its output feeds."""
    drivers, loads = level.connectivity()
    fixed = {}
    open_cells = []
    for name, (master, kind, pins) in level.cells.items():
        unit = unit_of(name)
        if kind == "block":
            fixed[name] = OWN
        elif unit is not None:
            fixed[name] = unit
        elif kind in ("logic", "tie"):
            open_cells.append(name)
        else:
            fixed[name] = OWN

    def sinks_of(name):
        master, kind, pins = level.cells[name]
        result = []
        for pin, expression in pins.items():
            if level.pin_direction(master, kind, pin) != "output":
                continue
            pending = [net for net in bits_of(level.module, expression)]
            while pending:
                net = pending.pop()
                for load in loads.get(net, []):
                    if isinstance(load, tuple):
                        pending.append(load[1])
                    else:
                        result.append(load)
        return result

    # reverse topological order over the combinational cells
    sinks = {name: sinks_of(name) for name in open_cells}
    waiting = {name: sum(1 for sink in sinks[name] if sink in sinks) for name in open_cells}
    readers = collections.defaultdict(list)
    for name in open_cells:
        for sink in sinks[name]:
            if sink in sinks:
                readers[sink].append(name)
    ready = [name for name in open_cells if waiting[name] == 0]
    label = dict(fixed)
    shared = 0
    while ready:
        name = ready.pop()
        units = [OWN if sink is None else label[sink] for sink in sinks[name]]
        units = [unit for unit in units if unit is not None]
        label[name] = majority(units)
        shared += len(set(units)) > 1
        for reader in readers[name]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    stuck = [name for name in open_cells if name not in label]
    if stuck:
        raise NetlistError("combinational loop through %d cells, e.g. %s" % (len(stuck), stuck[0]))
    unloaded = sum(1 for name in open_cells if label[name] is None)

    # Logic that feeds only the level's own pin registers, ports or partitions is
    # mostly a unit's output logic (a read multiplexer, an inverter after QN), so it
    # goes with the units that drive it.
    boundary = [name for name in open_cells if label[name] in (None, OWN)]
    inside = set(boundary)
    sources = {}
    for name in boundary:
        master, kind, pins = level.cells[name]
        sources[name] = [drivers.get(net) for pin, expression in pins.items()
                         if level.pin_direction(master, kind, pin) == "input"
                         for net in bits_of(level.module, expression) if not net.startswith("1'b")]
    waiting = {name: sum(1 for source in sources[name] if source in inside) for name in boundary}
    readers = collections.defaultdict(list)
    for name in boundary:
        for source in sources[name]:
            if source in inside:
                readers[source].append(name)
    ready = [name for name in boundary if waiting[name] == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        label[name] = majority([OWN if source is None else label[source] for source in sources[name]]) or OWN
        for reader in readers[name]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if done != len(boundary):
        raise NetlistError("combinational loop among the boundary cells")
    return label, shared, unloaded


def unit_table(level):
    label, shared, unloaded = attribute(level)
    table = collections.defaultdict(collections.Counter)
    for name, (master, kind, pins) in level.cells.items():
        if kind in ("block", "macro"):
            continue
        column = {"flop": "flip-flops", "gate": "clock gates", "latch": "latches", "fill": "fill"}.get(kind, "logic")
        table[label[name]][column] += 1
    return table, shared, unloaded


def added_cells(synth, final):
    added = collections.Counter()
    for name, (master, kind, pins) in final.cells.items():
        if name in synth.cells:
            continue
        for category, pattern in ADDED:
            if pattern.match(name):
                added[category] += 1
                break
        else:
            if kind in ("tie", "fill"):
                added["tie cells" if kind == "tie" else "tap and fill cells"] += 1
                continue
            raise NetlistError("cell %s (%s) of the final netlist has no known origin" % (name, master))
    removed = collections.Counter()
    for name, (master, kind, pins) in synth.cells.items():
        if name not in final.cells:
            removed["tie cells" if kind == "tie" else "remapped logic"] -= 1
    return added, removed


def scan_flops(synth, final):
    """Flip-flops of the final netlist by unit, and how many of them are scan flip-flops."""
    flops = collections.Counter()
    scan = collections.Counter()
    for name, (master, kind, pins) in final.cells.items():
        if kind != "flop" or name not in synth.cells:
            continue
        unit = unit_of(name) or OWN
        flops[unit] += 1
        scan[unit] += "SE" in pins and "SI" in pins
    return flops, scan


def standard_cells(level):
    return sum(1 for master, kind, pins in level.cells.values() if kind not in ("block", "macro"))


def report(build, top):
    block = BLOCKS.get(top)
    block_modules = {}
    if block:
        block_modules = {block: read_netlists([os.path.join(build, block, "synth", block + ".v")])[block]}
    synth = Level(os.path.join(build, top, "synth", top + ".v"), top, block_modules)
    final = Level(os.path.join(build, top, "final", top + ".v"), top, block_modules)
    table, shared, unloaded = unit_table(synth)
    flops, scan = scan_flops(synth, final)
    added, removed = added_cells(synth, final)

    print("%s, synthesized netlist: %d standard cells" % (top, standard_cells(synth)))
    print()
    header = ("unit", "logic", "flip-flops", "clock gates", "cells", "scan flip-flops")
    print("%-16s %8s %11s %12s %8s %16s" % header)
    totals = collections.Counter()
    for unit in sorted(table, key=lambda unit: (unit == OWN, unit)):
        counts = table[unit]
        cells = sum(counts.values())
        row = (unit, counts["logic"], counts["flip-flops"], counts["clock gates"], cells, scan[unit])
        print("%-16s %8d %11d %12d %8d %16d" % row)
        totals.update(counts)
        totals["cells"] += cells
        totals["scan"] += scan[unit]
        if flops[unit] != counts["flip-flops"]:
            raise NetlistError("%s: %d flip-flops after synthesis, %d in the final netlist"
                               % (unit, counts["flip-flops"], flops[unit]))
    print("%-16s %8d %11d %12d %8d %16d" % ("total", totals["logic"], totals["flip-flops"],
                                             totals["clock gates"], totals["cells"], totals["scan"]))
    if totals["latches"] or totals["fill"]:
        print("of them latches %d, tap and fill %d" % (totals["latches"], totals["fill"]))
    print()
    print("logic cells whose fan-out reaches more than one unit: %d (counted with the unit that takes most of it)"
          % shared)
    print("logic cells without a load: %d" % unloaded)
    print()
    print("%s, final netlist: %d standard cells" % (top, standard_cells(final)))
    net = 0
    for category in [category for category, _ in ADDED] + ["tie cells", "tap and fill cells"]:
        change = added[category] + removed[category]
        net += change
        detail = ""
        if removed[category]:
            detail = " (%d added, %d removed)" % (added[category], -removed[category])
        print("  %-20s %+6d%s" % (category, change, detail))
    print("  %-20s %+6d" % ("total", net))
    if standard_cells(synth) + net != standard_cells(final):
        raise NetlistError("%s: %d + %d differs from the final %d cells"
                           % (top, standard_cells(synth), net, standard_cells(final)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder with <level>/synth/<level>.v and <level>/final/<level>.v")
    parser.add_argument("--level", choices=LEVELS, action="append")
    arguments = parser.parse_args()
    try:
        for top in arguments.level or LEVELS:
            report(arguments.build, top)
    except (NetlistError, OSError) as error:
        print("unit_cells: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
