#!/usr/bin/env python3
"""Class table of the hold buffers of one level, from the files of scripts/hold_classes.tcl."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

ORDER = {
    "dpa_panel": ["inputs", "scan_inside", "scan_across", "sram", "output_ports", "registers"],
    "dpa_top": ["panel_inputs", "input_ports", "scan_inside", "scan_across", "scan_partition", "sram",
                "partition_inputs", "partition_outputs", "output_ports", "station", "crossbar", "registers"],
}


def fail(text):
    print(f"CHECK FAIL hold classes: {text}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def tcl_list(text):
    return [item.strip("{}") for item in re.findall(r"\{[^}]*\}|\S+", text)]


def slack(text):
    return float(text) if text != "" else None


def figures(values, margin):
    timed = [value for value in values if value is not None]
    if not timed:
        return ["", "", "", str(len(values))]
    return [f"{min(timed):.1f}", f"{statistics.median(timed):.1f}",
            str(sum(value < margin for value in timed)), str(len(values) - len(timed))]


# clock gates by their unit, bits and partition numbers left out, so that chains group by kind
def plain(detail):
    detail = re.sub(r"gate (\S+?)\.\S*", r"gate \1", detail)
    detail = re.sub(r"\[\d+\]", "", detail)
    return re.sub(r"(u_panel|scan_lockup_)\d+", r"\1N", detail)


# least outside delay per port group of the partition inputs, with the pin that sets it
def budgets(source, target):
    pins = read_tsv(source)
    groups = {}
    untimed = []
    for pin in pins:
        if pin["outside"] == "":
            untimed.append(pin["pin"])
            continue
        group = groups.setdefault(pin["group"], [])
        group.append(pin)
    if not groups:
        fail(f"no timed partition input in {source}")
    fields = ["arrival", "register_clock", "launch_clock", "clock_to_output", "cells", "wires", "hold_buffers"]
    with target.open("w") as stream:
        stream.write("# least outside delay of the partition inputs at FF (extracted parasitics), ps, "
                     "from scripts/hold_classes.py\n")
        stream.write("\t".join(["group", "pins", "outside_min", "outside_median", "pin", "startpoint",
                                 "start_cell", *fields]) + "\n")
        for name, members in sorted(groups.items()):
            least = min(members, key=lambda member: float(member["outside"]))
            median = statistics.median(float(member["outside"]) for member in members)
            unit = re.sub(r"[.\[$].*", "", least["startpoint"])
            stream.write("\t".join([name, str(len(members)), least["outside"], f"{median:.1f}", least["pin"],
                                     f"{unit}: {least['startpoint']}", least["start_cell"],
                                     *[least[field] for field in fields]]) + "\n")
    print(f"partition inputs: {len(pins)} pins, {len(untimed)} without a hold path, such as {untimed[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(ORDER))
    parser.add_argument("work", type=Path)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    chains = read_tsv(options.work / "chains.tsv")
    extracted = {row["pin"]: slack(row["slack"]) for row in read_tsv(options.work / "ends_extracted.tsv")}

    classes = {}
    details = {}
    for chain in chains:
        name = chain["class"]
        if name not in ORDER[options.level]:
            fail(f"chain {chain['chain']} has the unknown class {name}")
        entry = classes.setdefault(name, {"chains": 0, "buffers": 0, "x2": 0, "x4": 0, "area": 0.0, "ends": []})
        masters = chain["masters"].split()
        entry["chains"] += 1
        entry["buffers"] += len(masters)
        entry["x2"] += sum(master.startswith("BUFx2") for master in masters)
        entry["x4"] += sum(master.startswith("BUFx4") for master in masters)
        entry["area"] += float(chain["area"])
        ends = tcl_list(chain["ends"])
        for end in ends:
            if end not in extracted:
                fail(f"end pin {end} has no extracted slack")
        entry["ends"].extend(ends)
        key = (name, plain(chain["detail"].split("/")[0] if name == "sram" else chain["detail"]))
        detail = details.setdefault(key, {"buffers": 0, "ends": []})
        detail["buffers"] += len(masters)
        detail["ends"].extend(ends)
    if not classes:
        fail("no hold buffer chain")

    missing = []
    rows = []
    for name in ORDER[options.level]:
        if name not in classes:
            continue
        entry = classes[name]
        with_spef = [extracted[pin] for pin in entry["ends"]]
        removed = options.work / f"removed_{name}.tsv"
        if removed.is_file():
            timed = {row["pin"]: row for row in read_tsv(removed)}
            lost = [pin for pin in entry["ends"] if pin not in timed]
            if lost:
                fail(f"{removed} lacks {len(lost)} end pins, such as {lost[0]}")
            before = [slack(timed[pin]["with"]) for pin in entry["ends"]]
            after = [slack(timed[pin]["without"]) for pin in entry["ends"]]

            # The buffers' own share, from the two estimated figures, taken off the extracted slack
            shifted = [None if None in (extracted[pin], old, new) else extracted[pin] + new - old
                       for pin, old, new in zip(entry["ends"], before, after)]
            estimated = (figures(before, options.margin)[:3] + figures(after, options.margin)[:3]
                         + figures(shifted, options.margin)[:3])
        else:
            missing.append(name)
            estimated = [""] * 9
        extracted_figures = figures(with_spef, options.margin)
        rows.append([name, entry["chains"], entry["buffers"], entry["x2"], entry["x4"], f"{entry['area']:.2f}",
                     len(entry["ends"]), extracted_figures[3], *extracted_figures[:3], *estimated])

    header = ["class", "chains", "buffers", "BUFx2", "BUFx4", "area_um2", "end_pins", "unconstrained",
              "extracted_worst", "extracted_median", "extracted_below_margin",
              "estimated_worst", "estimated_median", "estimated_below_margin",
              "without_worst", "without_median", "without_below_margin",
              "extracted_less_buffers_worst", "extracted_less_buffers_median", "extracted_less_buffers_below_margin"]
    with options.out.open("w") as stream:
        stream.write(f"# hold buffers of {options.level} by class, hold slack at FF in ps, "
                     f"margin {options.margin:g} ps, from scripts/hold_classes.py\n")
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    total = sum(entry["buffers"] for entry in classes.values())
    area = sum(entry["area"] for entry in classes.values())

    detail_file = options.out.with_name(options.out.stem + "_details.tsv")
    with detail_file.open("w") as stream:
        stream.write(f"# hold buffers of {options.level} by class and kind, extracted hold slack at FF in ps, "
                     "from scripts/hold_classes.py\n")
        stream.write("class\tkind\tbuffers\tend_pins\textracted_worst\textracted_median\n")
        for (name, kind), detail in sorted(details.items(), key=lambda item: (item[0][0], -item[1]["buffers"])):
            worst, median, _, _ = figures([extracted[pin] for pin in detail["ends"]], options.margin)
            stream.write(f"{name}\t{kind}\t{detail['buffers']}\t{len(detail['ends'])}\t{worst}\t{median}\n")

    if options.level == "dpa_top":
        budgets(options.work / "partition_inputs.tsv", options.out.with_name(options.out.stem + "_budgets.tsv"))

    for row in rows:
        print("\t".join(str(field) for field in row))
    print(f"{total} hold buffers, {area:.2f} um2, in {len(chains)} chains")
    if missing:
        fail(f"no timing without the buffers for {', '.join(missing)}")
    print(f"CHECK PASS hold classes: {options.level} in {options.out}")


if __name__ == "__main__":
    main()
