#!/usr/bin/env python3
"""Hold buffers in the final DEF of one level, against a limit."""

import argparse
import re
import sys

sys.dont_write_bytecode = True

# instances of the hold repair are named hold<N>; the kit's own hold cells are HB<N>xp67
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d+xp67_")
FAMILIES = ("BUFx*", "HB*xp67", "other")


class DefError(Exception):
    pass


def read_components(path):
    """Names and masters of the COMPONENTS section; every line of it must be read."""
    components = []
    divider = "/"
    declared = None
    inside = False
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r'^DIVIDERCHAR\s+"(.)"\s*;$', text)
                if match:
                    divider = match.group(1)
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
                raise DefError("%s:%d: unread component %r" % (path, number, pending[:80]))
            components.append((match.group(1), match.group(2)))
            pending = ""
    if declared is None:
        raise DefError("%s: no COMPONENTS section" % path)
    if inside:
        raise DefError("%s: COMPONENTS section without its END" % path)
    if declared != len(components):
        raise DefError("%s: COMPONENTS says %d, %d read" % (path, declared, len(components)))
    return components, divider


def split_scope(name, divider):
    """Scope and leaf of a flat instance name; an escaped divider is part of the name."""
    position = len(name)
    while True:
        position = name.rfind(divider, 0, position)
        if position <= 0 or name[position - 1] != "\\":
            break
    if position <= 0:
        return "the top level", name
    return name[:position], name[position + 1:]


def family(master):
    if master.startswith("BUFx"):
        return "BUFx*"
    if HOLD_MASTER.match(master):
        return "HB*xp67"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="final DEF of one level")
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--reference", type=int, help="count of the reference release, for the report")
    args = parser.parse_args()

    components, divider = read_components(args.design)
    if not components:
        raise DefError("%s: COMPONENTS section is empty" % args.design)

    # hold repair names first, then kit hold cells under any other name
    groups = {"hold repair (hold*)": {}, "HB*xp67, other names": {}}
    masters = {}
    places = {}
    for name, master in components:
        scope, leaf = split_scope(name, divider)
        if HOLD_NAME.match(leaf):
            group = "hold repair (hold*)"
        elif HOLD_MASTER.match(master):
            group = "HB*xp67, other names"
        else:
            continue
        counts = groups[group]
        counts[family(master)] = counts.get(family(master), 0) + 1
        masters[master] = masters.get(master, 0) + 1
        places[(group, scope)] = places.get((group, scope), 0) + 1

    total = sum(masters.values())
    reference = "" if args.reference is None else ", release 1.0.1 had %d" % args.reference
    print("%s: %d components, %d hold buffers%s" % (args.design, len(components), total, reference))
    print("%-24s %8s %8s %8s %8s" % (("",) + FAMILIES + ("total",)))
    for group, counts in groups.items():
        row = [counts.get(name, 0) for name in FAMILIES]
        print("%-24s %8d %8d %8d %8d" % tuple([group] + row + [sum(row)]))
    print("masters: %s" % (", ".join("%d %s" % (count, master) for master, count in sorted(masters.items())) or "none"))
    for (group, scope), count in sorted(places.items()):
        print("place: %d %s at %s" % (count, group, scope))
    renamed = sum(groups["HB*xp67, other names"].values())
    if renamed:
        print("note: %d HB*xp67 instances are not named hold*, and they are counted" % renamed)

    print("FIGURE hold_buffers %d" % total)
    if total > args.limit:
        print("CHECK FAIL hold buffers: %d, above the limit of %d" % (total, args.limit))
        return 1
    print("CHECK PASS hold buffers: %d (limit %d)" % (total, args.limit))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, ValueError, OSError, UnicodeDecodeError) as error:
        print("CHECK FAIL hold buffers: %s" % error)
        sys.exit(1)
