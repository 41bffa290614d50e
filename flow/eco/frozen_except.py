#!/usr/bin/env python3
"""Writes the patched partition's [frozen] except list from the patch round's report."""

import argparse
import re
import sys


def removed_cells(report):
    names = []
    with open(report) as handle:
        for line in handle:
            match = re.match(r"removed (\S+) (\S+)\s*$", line)
            if match:
                # the report escapes brackets as DEF does; the sign-off names them plainly
                names.append(match.group(1).replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="6_eco_apply.txt of the patch round")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    args = parser.parse_args()

    names = removed_cells(args.report)
    if not names:
        print("frozen_except: no removed cells in %s" % args.report, file=sys.stderr)
        return 1

    with open(args.config) as handle:
        text = handle.read()
    comment = re.compile(r"^# the \d+ cells that flow/eco/eco_apply\.tcl reports as removed", re.M)
    if len(comment.findall(text)) != 1:
        print("frozen_except: %s has no single comment line to renew" % args.config, file=sys.stderr)
        return 1
    lines = []
    line = "except = ["
    for index, name in enumerate(names):
        item = '"%s"' % name + ("," if index < len(names) - 1 else "]")
        if len(line) + len(item) + 1 > 100:
            lines.append(line.rstrip())
            line = "  "
        line += item + " "
    lines.append(line.rstrip())
    start = text.find("\nexcept = [")
    if start < 0 or text.count("\nexcept = [") != 1:
        print("frozen_except: %s has no single except list" % args.config, file=sys.stderr)
        return 1
    end = start + 1
    while True:
        stop = text.find("\n", end)
        current = text[end:stop if stop >= 0 else len(text)]
        if current.rstrip().endswith("]") and not current.lstrip().startswith("#"):
            break
        if stop < 0:
            print("frozen_except: the except list of %s does not end" % args.config, file=sys.stderr)
            return 1
        end = stop + 1
    text = text[:start + 1] + "\n".join(lines) + text[stop if stop >= 0 else len(text):]
    text = comment.sub("# the %d cells that flow/eco/eco_apply.tcl reports as removed" % len(names), text)
    with open(args.config, "w") as handle:
        handle.write(text)
    print("frozen_except: %d removed cells written to %s" % (len(names), args.config))
    return 0


if __name__ == "__main__":
    sys.exit(main())
