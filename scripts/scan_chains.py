#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes the shift bench's design include."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True

from netlist import NetlistError, bits_of, read_netlists

SCAN_CELL = re.compile(r"^SDF")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")


class Design:
    """Connectivity of one module, with its submodules known by name."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.pin_net = {}
        self.net_loads = {}
        self.masters = {}
        for master, name, pins in module.instances:
            self.masters[name] = master
            sub = modules.get(master)
            for pin, expression in pins.items():
                width = None
                if sub is not None and sub.ranges.get(pin) is not None:
                    high, low = sub.ranges[pin]
                    width = abs(high - low) + 1
                bits = bits_of(module, expression, width)
                if sub is not None and sub.ranges.get(pin) is not None:
                    high, low = sub.ranges[pin]
                    step = -1 if high >= low else 1
                    names = ["%s[%d]" % (pin, index) for index in range(high, low + step, step)]
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = ["%s[%d]" % (pin, index) for index in reversed(range(len(bits)))]
                if len(names) != len(bits):
                    raise NetlistError("%s: pin %s of %s has %d bits, its connection %d" % (module.name, pin, name, len(names), len(bits)))
                for pin_bit, net in zip(names, bits):
                    self.pin_net[(name, pin_bit)] = net
                    self.net_loads.setdefault(net, []).append((name, pin_bit))
        self.aliases = {}
        for left, right in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right, len(left_bits))
            for target, source in zip(left_bits, right_bits):
                self.aliases.setdefault(source, []).append(target)
        self.port_bits = set()
        for port in module.ports:
            self.port_bits.update(bits_of(module, ("name", port)))

    def stops(self, net, wanted_port):
        """Scan inputs and ports reached from a net through buffers, inverters and assigns."""
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.port_bits and wanted_port.match(current):
                found.append(("port", current, parity))
            for target in self.aliases.get(current, []):
                pending.append((target, parity))
            for instance, pin in self.net_loads.get(current, []):
                master = self.masters[instance]
                if SCAN_CELL.match(master) and pin == "SI":
                    found.append(("cell", instance, parity))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, parity))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(master))))
        return found

    def scan_enable_nets(self):
        reached = {}
        pending = [(net, 0) for net in self.port_bits if net == "scan_en"]
        while pending:
            current, parity = pending.pop()
            if current in reached:
                continue
            reached[current] = parity
            for target in self.aliases.get(current, []):
                pending.append((target, parity))
            for instance, pin in self.net_loads.get(current, []):
                master = self.masters[instance]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(master))))
        return {net for net, parity in reached.items() if parity == 0}


class Tracer:
    def __init__(self, modules, off_chain=None):
        self.modules = modules
        self.off_chain = off_chain
        self.designs = {}
        self.failures = []
        self.checked_modules = set()
        self.on_chain = {}
        self.lockups = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules)
        return self.designs[name]

    def fail(self, text):
        self.failures.append(text)
        print("  fault: %s" % text)

    def trace(self, module_name, start_port, prefix=""):
        """Follows one chain from a scan input port; returns (flops, inversion, end, complete)."""
        design = self.design(module_name)
        net = start_port
        flops = 0
        parity = 0
        visited = set()
        end_port = re.compile(r"^scan_out\[\d+\]$")
        while True:
            steps = design.stops(net, end_port)
            if len(steps) != 1:
                self.fail("%s%s: the chain %s after %d flops (%d next steps from net %s)"
                          % (prefix, start_port, "breaks" if not steps else "forks", flops, len(steps), net))
                return flops, parity, None, False
            kind, where, path_parity = steps[0]
            parity ^= path_parity
            if kind == "port":
                return flops, parity, where, True
            if kind == "latch":
                # A lockup latch passes the bit on within the same cycle, so it adds no flop.
                if where in visited:
                    self.fail("%s%s: the chain passes %s twice" % (prefix, start_port, where))
                    return flops, parity, None, False
                visited.add(where)
                self.lockups.setdefault(module_name, {})[where] = start_port
                net = design.pin_net.get((where, "Q"))
                if net is None:
                    self.fail("%s%s: lockup latch %s drives nothing" % (prefix, start_port, where))
                    return flops, parity, None, False
                continue
            if kind == "cell":
                if where in visited:
                    self.fail("%s%s: the chain passes %s twice" % (prefix, start_port, where))
                    return flops, parity, None, False
                visited.add(where)
                self.on_chain.setdefault(module_name, {})[where] = start_port
                flops += 1
                if (where, "QN") in design.pin_net:
                    parity ^= 1
                    net = design.pin_net[(where, "QN")]
                elif (where, "Q") in design.pin_net:
                    net = design.pin_net[(where, "Q")]
                else:
                    self.fail("%s%s: %s drives nothing" % (prefix, start_port, where))
                    return flops, parity, None, False
                continue
            instance, pin = where
            sub_flops, sub_parity, sub_end, complete = self.trace(design.masters[instance], pin, prefix + instance + ".")
            flops += sub_flops
            parity ^= sub_parity
            if not complete:
                return flops, parity, None, False
            if sub_end != pin.replace("scan_in", "scan_out"):
                self.fail("%s%s.%s ends at %s" % (prefix, instance, pin, sub_end))
                return flops, parity, None, False
            net = design.pin_net.get((instance, sub_end))
            if net is None:
                self.fail("%s%s: %s.%s is not connected" % (prefix, start_port, instance, sub_end))
                return flops, parity, None, False

    def check_module(self, module_name, chain_count):
        """Every scan flop on a chain, no plain flop, every scan enable from scan_en."""
        if module_name in self.checked_modules:
            return
        self.checked_modules.add(module_name)
        design = self.design(module_name)
        on_chain = self.on_chain.get(module_name, {})
        scan_cells = [name for name, master in design.masters.items() if SCAN_CELL.match(master)]
        missing = sorted(set(scan_cells) - set(on_chain))
        if missing:
            self.fail("%s: %d scan flops on no chain, such as %s" % (module_name, len(missing), missing[:3]))
        lockups = self.lockups.get(module_name, {})
        plain = sorted(name for name, master in design.masters.items()
                       if PLAIN_SEQUENTIAL.match(master) and name not in lockups)
        spares = [name for name in plain if name.startswith("spare_")]
        plain = [name for name in plain if not name.startswith("spare_")]
        if self.off_chain is not None:
            left = [name for name in plain if self.off_chain.search(name)]
            plain = [name for name in plain if name not in left]
            if left:
                print("%s: %d flops left off the chains as named, %s" % (module_name, len(left), ", ".join(left)))
        if plain:
            self.fail("%s: %d flops or latches without scan, such as %s" % (module_name, len(plain), plain[:3]))
        enable = design.scan_enable_nets()
        loose = sorted(name for name in scan_cells if design.pin_net.get((name, "SE")) not in enable)
        if loose:
            self.fail("%s: %d scan flops whose SE is not scan_en, such as %s" % (module_name, len(loose), loose[:3]))
        print("%s: %d scan flops, %d lockup latches, %d spare flops outside the chains"
              % (module_name, len(scan_cells), len(lockups), len(spares)))
        for master in sorted({design.masters[name] for name in design.masters} & set(self.modules)):
            self.check_module(master, chain_count)


def bench_include(path, top, chains, shift_cycles, clocks, high, sources):
    """Chain figures and the design instance for the shift bench."""
    count = len(chains)
    lines = ["// Generated by scripts/scan_chains.py from %s; not edited by hand" % ", ".join(sources)]
    lines.append("localparam int CHAIN_COUNT = %d;" % count)
    lines.append("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};" % ", ".join(str(chain[0]) for chain in chains))
    lines.append("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{%s};" % ", ".join(str(chain[1]) for chain in chains))
    lines.append("localparam int SHIFT_CYCLES = %d;" % shift_cycles)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    connections = []
    for port in top.port_order:
        direction = top.ports.get(port)
        if port in clocks:
            value = "shift_clock"
        elif port == "scan_en":
            value = "scan_enable"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in high:
            value = "'1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("  .%s (%s)" % (port, value))
    instance = os.path.join(os.path.dirname(path), "scan_dut.svh")
    with open(instance, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from %s; not edited by hand\n" % ", ".join(sources))
        handle.write("%s dut (\n%s\n);\n" % (top.name, ",\n".join(connections)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; several for a hierarchy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", action="append", default=[], help="input driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1 during the shift")
    parser.add_argument("--include", required=True, help="bench include to write (scan_chains.svh)")
    parser.add_argument("--off-chain", help="pattern of instances that stay off the chains, such as reset synchronizers")
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            print("CHECK FAIL scan chains: missing netlist %s" % path)
            return 1
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        print("CHECK FAIL scan chains: no module %s in the netlist" % args.top)
        return 1
    top = modules[args.top]
    for port in ["scan_en", "scan_in", "scan_out"] + args.clock:
        if port not in top.ports:
            print("CHECK FAIL scan chains: %s has no port %s" % (args.top, port))
            return 1

    tracer = Tracer(modules, re.compile(args.off_chain) if args.off_chain else None)
    chains = []
    longest = 0
    for chain in range(args.chains):
        start = "scan_in[%d]" % chain
        flops, parity, end, complete = tracer.trace(args.top, start)
        longest = max(longest, flops)
        if complete and end != "scan_out[%d]" % chain:
            tracer.fail("%s ends at %s" % (start, end))
            complete = False
        print("chain %d: %d flops, %s, %s" % (chain, flops, "inverting" if parity else "not inverting",
                                              "ends at %s" % end if end else "incomplete"))
        chains.append((flops if complete else -1, parity))
    tracer.check_module(args.top, args.chains)
    total = sum(length for length, _ in chains if length > 0)
    print("scan flops on the chains: %d" % total)

    shift_cycles = max(2 * longest + 256, 512)
    bench_include(args.include, top, chains, shift_cycles, set(args.clock), set(args.high), args.netlist)
    if tracer.failures:
        print("CHECK FAIL scan chains: %d structural faults" % len(tracer.failures))
        return 1
    print("scan chains traced")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, ValueError, KeyError, OSError) as error:
        print("CHECK FAIL scan chains: %s" % error)
        sys.exit(1)
