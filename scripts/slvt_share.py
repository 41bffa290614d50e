#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, against the specification's 25%."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True

from netlist import NetlistError, read_netlists

LIMIT_PCT = 25.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    """Masters of the COMPONENTS section; every line of it must be read."""
    masters = []
    declared = None
    inside = False
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                inside = False
                break
            pending = (pending + " " + text).strip()
            if not pending.endswith(";"):
                continue
            match = re.match(r"^-\s+(\S+)\s+(\S+)(\s.*)?;$", pending)
            if not match:
                raise NetlistError("%s:%d: unread component %r" % (path, number, pending[:80]))
            masters.append(match.group(2))
            pending = ""
    if declared is None or inside:
        raise NetlistError("%s: no complete COMPONENTS section" % path)
    if declared != len(masters):
        raise NetlistError("%s: COMPONENTS says %d, %d read" % (path, declared, len(masters)))
    return masters


def netlist_masters(path, top):
    modules = read_netlists([path])
    if top is None:
        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError("%s: give --top, the file has the tops %s" % (path, tops))
        top = tops[0]
    if top not in modules:
        raise NetlistError("%s: no module %s" % (path, top))
    return [master for master, _, _ in modules[top].instances]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def) of one level")
    parser.add_argument("--top", help="module of the level, where the netlist holds several")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print("CHECK FAIL SLVT share: missing %s" % args.design)
        return 1
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        masters = netlist_masters(args.design, args.top)

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    others = {}
    for master in masters:
        match = STANDARD_CELL.search(master)
        if match and PHYSICAL_ONLY.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1

    total = sum(counts.values())
    print("%s: %d standard cells: LVT %d, RVT %d, SLVT %d" % (args.design, total, counts["L"], counts["R"], counts["SL"]))
    print("not counted: %d physical-only cells, %s" % (physical, ", ".join("%d %s" % (count, name) for name, count in sorted(others.items())) or "no other masters"))
    if total == 0:
        print("CHECK FAIL SLVT share: no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / total
    print("FIGURE slvt_pct %.2f" % share)
    if share > LIMIT_PCT:
        print("CHECK FAIL SLVT share: %.2f%% of the standard cells, above the limit of %.0f%%" % (share, LIMIT_PCT))
        return 1
    print("CHECK PASS SLVT share: %.2f%% of the standard cells (limit %.0f%%)" % (share, LIMIT_PCT))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, ValueError, OSError) as error:
        print("CHECK FAIL SLVT share: %s" % error)
        sys.exit(1)
