#!/usr/bin/env python3
"""Proves the product registers of a routed partition against a reference of their RTL."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
FIELD = re.compile(r"^(\w+)=(.+)\[(\d+):(\d+)\]$")
COMPLEMENTS = [("XNOR2", "XOR2"), ("XOR2", "XNOR2"), ("NAND", "AND"), ("AND", "NAND"), ("NOR", "OR"),
               ("OR", "NOR"), ("AOI", "AO"), ("OAI", "OA"), ("AO", "AOI"), ("OA", "OAI"),
               ("INV", "BUF"), ("BUF", "INV")]


def fail(text):
    print(f"CHECK FAIL {text}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# pin directions and state of the library cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            pins = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                found = re.search(r"direction\s*:\s*(\w+)", body)
                if found:
                    pins[pin] = found.group(1)
            state = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", block) is not None
            cells[name] = {"pins": pins, "state": state}
    return cells


def read_netlist(path, top):
    text = Path(path).read_text()
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        fail(f"no module {top} in {path}")
    body = text[text.index(";", start) + 1:text.index("endmodule", start)]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name.strip()] = {"cell": cell, "pins": {pin: net.strip() for pin, net in PIN.findall(pins)}}
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which this reader does not follow")
    return text, instances


def register_name(instance):
    # \u_cordic.side[15][44]$_DFF_P_ is bit 44 of u_cordic.side[15]
    name = instance.lstrip("\\")
    name = re.sub(r"\$_\w+_$", "", name)
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    if not found:
        return name, None
    return found.group(1), int(found.group(2))


def parse_fields(items, kind):
    fields = []
    for item in items:
        found = FIELD.match(item)
        if not found:
            fail(f"{kind} {item} is not PORT=REGISTER[MSB:LSB]")
        port, register, msb, lsb = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        fields.append((port, register, msb, lsb))
    return fields


def find_register_bits(instances, fields, kind):
    bits = {}
    for port, register, msb, lsb in fields:
        for bit in range(lsb, msb + 1):
            matches = [name for name in instances if register_name(name) == (register, bit)]
            if len(matches) != 1:
                fail(f"{kind} {register}[{bit}]: {len(matches)} registers of that name in the netlist")
            bits[(port, bit - lsb)] = matches[0]
    return bits


# the cell output that drives each net
def drivers(instances, cells):
    driven = {}
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        if cell is None:
            fail(f"cell {instance['cell']} of {name} is in no library")
        for pin, net in instance["pins"].items():
            if cell["pins"].get(pin) == "output":
                if net in driven:
                    fail(f"net {net} has two drivers, {driven[net][0]} and {name}")
                driven[net] = (name, pin)
    return driven


def constant(net):
    return re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net) is not None


def output_pin(instance, cells):
    outputs = [pin for pin in instance["pins"] if cells[instance["cell"]]["pins"].get(pin) == "output"]
    if len(outputs) != 1:
        fail(f"{instance['cell']} has {len(outputs)} connected outputs")
    return outputs[0]


# A copy of the netlist in which the cell that drives one register's data pin gives the complement
def break_register(text, instances, cells, register, out):
    found = re.match(r"^(.*)\[(\d+)\]$", register)
    if not found:
        fail(f"--break {register} names no register bit")
    targets = [name for name in instances if register_name(name) == (found.group(1), int(found.group(2)))]
    if len(targets) != 1:
        fail(f"--break {register}: {len(targets)} registers of that name")
    data = instances[targets[0]]["pins"].get("D")
    driver = drivers(instances, cells).get(data)
    if driver is None:
        fail(f"--break {register}: no cell drives its D pin")
    name = driver[0]
    old = instances[name]["cell"]
    new = None
    for prefix, replacement in COMPLEMENTS:
        if old.startswith(prefix):
            candidate = replacement + old[len(prefix):]
            if candidate in cells and set(cells[candidate]["pins"]) == set(cells[old]["pins"]):
                new = candidate
                break
    if new is None:
        fail(f"--break {register}: no complement of {old} with the same pins")
    pattern = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+)" + re.escape(name) + r"(\s)", re.M)
    broken, count = pattern.subn(lambda m: m.group(1) + new + m.group(2) + name + m.group(3), text)
    if count != 1:
        fail(f"--break {register}: {count} lines name the instance {name}")
    Path(out).write_text(broken)
    print(f"changed {name} from {old} to {new}, the driver of {register} D")
    return out


def escaped(net):
    if constant(net) or re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return "\\" + net.lstrip("\\") + " "


# The cells between the cut registers and the data pins of the points, as a module of its own
def write_cones(instances, cells, cuts, points, module, widths, out):
    driven = drivers(instances, cells)
    cut_nets = {}
    for (port, bit), name in cuts.items():
        instance = instances[name]
        pin = output_pin(instance, cells)
        if pin not in ("Q", "QN"):
            fail(f"cut register {name} drives from pin {pin}")
        cut_nets[instance["pins"][pin]] = (port, bit, pin == "QN")

    cone = set()
    stack = []
    for (port, bit), name in points.items():
        data = instances[name]["pins"].get("D")
        if data is None:
            fail(f"point register {name} has no D pin")
        stack.append(data)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in cut_nets or constant(net):
            continue
        seen.add(net)
        driver = driven.get(net)
        if driver is None:
            fail(f"the cone reaches {net}, which no cell drives: a port or a constant outside the cut")
        name = driver[0]
        instance = instances[name]
        if cells[instance["cell"]]["state"]:
            fail(f"the cone reaches register {name}, which is no cut")
        if name in cone:
            continue
        cone.add(name)
        for pin, input_net in instance["pins"].items():
            direction = cells[instance["cell"]]["pins"].get(pin)
            if direction not in ("input", "output"):
                fail(f"pin {pin} of {instance['cell']} has the direction {direction}")
            if direction == "input":
                stack.append(input_net)

    read = {net for name in cone for pin, net in instances[name]["pins"].items()
            if cells[instances[name]["cell"]]["pins"].get(pin) == "input"}
    missing = [f"{port}[{bit}]" for net, (port, bit, _) in cut_nets.items() if net not in read]
    if missing:
        fail(f"the cone does not read the cut bits {', '.join(sorted(missing))}")

    nets = {net for name in cone for net in instances[name]["pins"].values() if not constant(net)}
    clashes = nets & set(widths)
    if clashes:
        fail(f"nets named like ports of the reference: {', '.join(sorted(clashes))}")
    lines = [f"module {module} ("]
    ports = [f"  input [{widths[port] - 1}:0] {port}" for port in sorted({port for port, _ in cuts})]
    ports += [f"  output [{widths[port] - 1}:0] {port}" for port in sorted({port for port, _ in points})]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(nets):
        lines.append(f"  wire {escaped(net)};")
    lines.append("")
    # The scan flops of the kit have only QN, so an inverter gives the register's value.
    for index, (net, (port, bit, inverted)) in enumerate(sorted(cut_nets.items())):
        cell = "INVx1_ASAP7_75t_R" if inverted else "BUFx2_ASAP7_75t_R"
        lines.append(f"  {cell} cut_{index} (.A({port}[{bit}]), .Y({escaped(net)}));")
    lines.append("")
    for name in sorted(cone):
        instance = instances[name]
        pins = ", ".join(f".{pin}({escaped(net)})" for pin, net in instance["pins"].items())
        lines.append(f"  {instance['cell']} {escaped(name)} ({pins});")
    lines.append("")
    for (port, bit), name in sorted(points.items()):
        lines.append(f"  assign {port}[{bit}] = {escaped(instances[name]['pins']['D'])};")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    return len(cone)


def take_off_port(text, top, port):
    header_end = text.index(");", text.index(f"module {top}"))
    header = text[:header_end]
    header, count = re.subn(r"\n\s*" + re.escape(port) + r",(?=\n)", "", header)
    if count != 1:
        header, count = re.subn(r",\s*" + re.escape(port) + r"\s*$", "", header)
    if count != 1:
        fail(f"port {port} is not in the port list of {top}")
    declaration = re.compile(r"^(\s*)output(\s+(\[[^]]*\]\s*)?)" + re.escape(port) + ";", re.M)
    rest, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";",
                                   text[header_end:], count=1)
    if count != 1:
        fail(f"no output declaration of {port} in {top}")
    return header + rest


def write_reference(command, top, sources, out, extra=()):
    inputs = out / "in"
    reference = subprocess.run(command.split() + ["--top", top, *extra, "-o", str(inputs / "reference.v"),
                                                  "--findings", str(inputs / "reference.found"), *sources],
                               capture_output=True, text=True)
    (out / "reference.log").write_text(reference.stdout + reference.stderr)
    if reference.returncode != 0:
        fail(f"the reference was not written (exit {reference.returncode}), log {out / 'reference.log'}")
    return [line for line in (inputs / "reference.found").read_text().splitlines()
            if line.split(" ")[0] not in ("wire", "memory", "module", "file")]


# exit 0 alone passes
def prove(args, out, job, expected_points=None):
    (out / "job.yaml").write_text(job)
    for stale in ("report.json", "eqcheck.log"):
        (out / stale).unlink(missing_ok=True)
    start = time.monotonic()
    try:
        run = subprocess.run(args.equivalence_command.split() + ["job.yaml"], cwd=out,
                             capture_output=True, text=True, timeout=args.seconds + 120)
    except subprocess.TimeoutExpired:
        fail(f"no verdict within {args.seconds + 120} s")
    seconds = time.monotonic() - start
    (out / "run.log").write_text(run.stdout + run.stderr)
    verdicts = [line for line in (run.stdout + run.stderr).splitlines() if "Verdict:" in line]
    for line in verdicts[-1:]:
        print(line[line.index("Verdict:"):])
    if not (out / "report.json").exists():
        fail(f"no report after exit {run.returncode}, log {out / 'run.log'}")
    report = json.loads((out / "report.json").read_text())
    comparison = report.get("comparison", {})
    for difference in comparison.get("differences", [])[:16]:
        print(f"difference at {difference.get('golden')} (candidate {difference.get('candidate')})")
    if run.returncode != 0 or report.get("verdict") != "EQUIVALENT":
        fail(f"{report.get('verdict')} (exit {run.returncode}) after {seconds:.1f} s: {report.get('why', '')}")
    compared = comparison.get("compare_points_compared", 0)
    if expected_points is not None and compared != expected_points:
        fail(f"{compared} points compared, {expected_points} expected")
    return compared, seconds


def prove_cones(args, out, text, instances, cells):
    cut_fields = parse_fields(args.cut, "cut")
    point_fields = parse_fields(args.point, "point")
    widths = {port: msb - lsb + 1 for port, _, msb, lsb in cut_fields + point_fields}
    cuts = find_register_bits(instances, cut_fields, "cut")
    points = find_register_bits(instances, point_fields, "point")
    cone_cells = write_cones(instances, cells, cuts, points, args.module, widths, out / "in" / "cones.v")
    print(f"cones: {cone_cells} cells between {len(cuts)} cut bits and {len(points)} register bits")

    findings = write_reference(args.reference_command, args.module, [os.path.realpath(args.reference)], out)
    if findings:
        fail(f"the reference has findings: {'; '.join(findings)}")

    liberty = ", ".join(f"'{path}'" for path in args.liberty)
    job = Path(args.job).read_text().replace("@LIBERTY@", liberty).replace("@TOP@", args.module) \
        .replace("@THREADS@", str(args.threads)).replace("@SECONDS@", str(args.seconds))
    compared, seconds = prove(args, out, job, len(points))
    print(f"FIGURE {compared} of {len(points)} product register bits proved in {seconds:.1f} s "
          f"({cone_cells} cells of {Path(args.netlist).name})")


# The whole netlist against the RTL, as the placed one is proved, with the scan outputs off
def prove_whole(args, out, text):
    inputs = out / "in"
    for port in args.remove_port:
        text = take_off_port(text, args.top, port)
    (inputs / "netlist.v").write_text(text)
    for folder in args.hints:
        subprocess.run(["cp", "-r", folder, str(inputs)], check=True)
    extra = [item for lib in args.liberty for item in ("--lib", lib)]
    extra += [item for port in args.remove_port for item in ("--remove-port", port)]
    write_reference(args.reference_command, args.top, [os.path.realpath(source) for source in args.sources],
                    out, extra)

    liberty = ", ".join(f"'{path}'" for path in args.liberty)
    constants = ", ".join(f"{name}: 0" for name in args.low)
    job = Path(args.job).read_text().replace("@LIBERTY@", liberty) \
        .replace("@CONSTANTS@", f"constants: {{{constants}}}" if constants else "") \
        .replace("@THREADS@", str(args.threads))
    job, count = re.subn(r"^budget_wall_s:.*$", f"budget_wall_s: {args.seconds}", job, flags=re.M)
    if count != 1:
        fail(f"{args.job} sets no budget_wall_s")
    compared, seconds = prove(args, out, job)
    print(f"FIGURE {Path(args.netlist).name} equal to the RTL at {compared} compare points "
          f"in {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=["cones", "whole"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dpa_panel")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--job", required=True, help="template of the equivalence job")
    parser.add_argument("--reference-command", required=True)
    parser.add_argument("--equivalence-command", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--break", dest="break_register", help="complement the data of this register bit first")
    parser.add_argument("--out", required=True)
    # cones
    parser.add_argument("--reference", help="SystemVerilog of the products, cut at the registers")
    parser.add_argument("--module", default="products")
    parser.add_argument("--cut", nargs="+", default=[], help="PORT=REGISTER[MSB:LSB] of the reference's inputs")
    parser.add_argument("--point", nargs="+", default=[], help="PORT=REGISTER[MSB:LSB] of its outputs")
    # whole netlist
    parser.add_argument("--sources", nargs="+", default=[])
    parser.add_argument("--hints", nargs="+", default=[])
    parser.add_argument("--remove-port", nargs="+", default=[])
    parser.add_argument("--low", nargs="+", default=[], help="inputs held at 0")
    args = parser.parse_args()

    out = Path(os.path.realpath(args.out))
    subprocess.run(["rm", "-rf", str(out)], check=True)
    (out / "in").mkdir(parents=True)
    cells = read_liberty(args.liberty)
    text, instances = read_netlist(args.netlist, args.top)
    print(f"netlist {args.netlist}: {len(instances)} instances")

    # bad input
    if args.break_register:
        broken = break_register(text, instances, cells, args.break_register, out / "in" / "broken.v")
        text, instances = read_netlist(broken, args.top)

    if args.proof == "cones":
        if not (args.reference and args.cut and args.point):
            fail("cones needs --reference, --cut and --point")
        prove_cones(args, out, text, instances, cells)
    else:
        if not args.sources:
            fail("whole needs --sources")
        prove_whole(args, out, text)
    print("CHECK PASS")


if __name__ == "__main__":
    main()
