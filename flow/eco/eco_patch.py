#!/usr/bin/env python3
"""Functional patch of a routed netlist: the fan-in cones of changed endpoints.

We compare the netlist that the frozen layout was built from with the netlist of
the changed RTL, endpoint by endpoint. An endpoint is an input of a register, clock
gate, latch or macro, or an output port. Both netlists are simulated from the same
random values at their leaves (registers, macros, input ports and constants), 12,288
patterns at a time: a third at even odds, a third mostly 0 and a third mostly 1. An endpoint whose values differ, whose cone reaches a new
register, or that belongs to a new register, gets its cone from the new netlist. The copy stops at any net whose
values equal a net that the layout still has and that no new register feeds, so
unchanged logic is reused. Nets
that hardly ever toggle are never taken as equal, since their values say little.
The result is a Tcl file of lists that flow/eco/eco_apply.tcl carries out on
the routed database. Sign-off's equivalence check then proves the patched netlist
against the new one.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.setrecursionlimit(200000)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import NetlistError, bits_of, read_netlists  # noqa: E402

BLOCK = 4096
WIDTH = 3 * BLOCK
MASK = (1 << WIDTH) - 1
RARE = 32
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def leaf_patterns(leaf):
    """Values of a leaf: a block at even odds, one mostly 0 and one mostly 1, so
    that wide AND and OR terms and equality compares are also exercised."""
    draw = random.Random(leaf).getrandbits
    even = draw(BLOCK)
    sparse = draw(BLOCK) & draw(BLOCK) & draw(BLOCK)
    dense = draw(BLOCK) | draw(BLOCK) | draw(BLOCK)
    return even | (sparse << BLOCK) | (dense << (2 * BLOCK))


def read_libraries(paths):
    """Output pins and their functions, as Python expressions, of every cell."""
    functions = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            outputs.setdefault(cell, set())
            functions.setdefault(cell, {})
            for pin_match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                pin_start = pin_match.end()
                pin_end = re.search(r"\n\s*(pin|bus)\s*\(", body[pin_start:])
                pin_body = body[pin_start:pin_start + pin_end.start()] if pin_end else body[pin_start:]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction or direction.group(1) != "output":
                    continue
                pin = pin_match.group(2)
                if pin_match.group(1) == "bus":
                    outputs[cell].add(pin + "[")
                    continue
                outputs[cell].add(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[cell][pin] = compile_function(function.group(1))
    return outputs, functions


def compile_function(text):
    """A Liberty function as a Python expression over the dictionary v."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return compile("(%s) & MASK" % expression, text, "eval")


class Netlist:
    """Drivers, loads and simulated values of one flat netlist."""

    def __init__(self, path, top, outputs):
        modules = read_netlists([path])
        if top not in modules:
            raise NetlistError("%s has no module %s" % (path, top))
        module = modules[top]
        self.module = module
        self.outputs = outputs
        self.masters = {}
        self.inputs = {}
        self.output_pins = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                self.alias[plain(target)] = plain(source)
        for master, name, pins in module.instances:
            name = plain(name)
            if master not in outputs:
                raise NetlistError("cell %s of %s has no Liberty view" % (master, name))
            self.masters[name] = master
            self.inputs[name] = {}
            self.output_pins[name] = {}
            for bus, expression in pins.items():
                bits = bits_of(module, expression)
                if len(bits) == 1:
                    pairs = [(bus, bits[0])]
                else:
                    pairs = [("%s[%d]" % (bus, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]
                for pin, bit in pairs:
                    self.connect(name, master, pin, bit)
        self.in_ports = []
        self.out_ports = []
        for port, direction in module.ports.items():
            for bit in bits_of(module, ("name", port)):
                (self.in_ports if direction == "input" else self.out_ports).append(plain(bit))
        self.values = {}
        self.reach = {}

    def connect(self, name, master, pin, bit):
        net = self.resolve(bit)
        base = pin.split("[")[0] + "[" if "[" in pin else pin
        if pin in self.outputs[master] or base in self.outputs[master]:
            if net in self.driver:
                raise NetlistError("net %s has two drivers" % net)
            self.driver[net] = (name, pin)
            self.output_pins[name][pin] = net
        else:
            self.inputs[name][pin] = net
            self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        net = plain(net)
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def leaf(self, net):
        """The leaf that drives a net, or None for a combinational driver."""
        if net.startswith("1'b"):
            return "const:" + net[3:]
        if net in self.driver:
            name, pin = self.driver[net]
            if SEQUENTIAL.match(self.masters[name]):
                return "out:%s/%s" % (name, pin)
            return None
        if net in self.in_ports:
            return "port:" + net
        return "undriven:" + net

    def value(self, net, functions):
        """Simulated values of a net, one bit a pattern."""
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf == "const:0":
                result = 0
            elif leaf == "const:1":
                result = MASK
            else:
                result = leaf_patterns(leaf)
        else:
            name, pin = self.driver[net]
            master = self.masters[name]
            if pin not in functions[master]:
                raise NetlistError("no function for %s/%s (%s)" % (name, pin, master))
            pins = {input_pin: self.value(input_net, functions)
                    for input_pin, input_net in self.inputs[name].items()}
            result = eval(functions[master][pin], {"MASK": MASK}, {"v": pins})
        self.values[net] = result
        return result

    def reaches(self, net, leaves):
        """Whether the cone of a net reaches one of the given leaves."""
        if net in self.reach:
            return self.reach[net]
        self.reach[net] = False
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf in leaves
        else:
            name, _ = self.driver[net]
            result = any(self.reaches(source, leaves) for source in self.inputs[name].values())
        self.reach[net] = result
        return result

    def endpoints(self):
        """Every endpoint, with the net that feeds it."""
        found = {}
        for name, master in self.masters.items():
            if SEQUENTIAL.match(master):
                for pin, net in self.inputs[name].items():
                    found["pin:%s/%s" % (name, pin)] = net
        for port in self.out_ports:
            found["port:" + port] = self.resolve(port)
        return found


def plain(name):
    """A name without the backslash of an escaped Verilog identifier."""
    return name[1:] if name.startswith("\\") else name


def escape(name):
    """A netlist name as the layout database keeps it."""
    name = plain(name)
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    return "\n".join("  {%s}" % " ".join("{%s}" % escape(str(field)) for field in item) for item in items)


def fail(text):
    print("ECO PATCH FAIL: %s" % text)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout's synthesis")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="the patch, as Tcl lists")
    parser.add_argument("--max-cells", type=int, default=3000, help="fail above this many new cells")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout drives and the RTL does not (scan), as patterns")
    arguments = parser.parse_args()

    try:
        outputs, functions = read_libraries(arguments.liberty)
        frozen = Netlist(arguments.frozen, arguments.top, outputs)
        changed = Netlist(arguments.changed, arguments.top, outputs)
        layout = Netlist(arguments.layout, arguments.top, outputs)
        if set(frozen.module.ports) != set(changed.module.ports) or \
           set(frozen.module.ports) != set(layout.module.ports):
            return fail("the ports differ")

        # Endpoints whose values differ from the routed layout's, and those of new
        # registers. The layout is simulated itself, since its repairs may have
        # rebuilt or inverted a net that keeps its name from synthesis.
        old_endpoints = layout.endpoints()
        new_endpoints = changed.endpoints()
        new_registers = sorted(name for name, master in changed.masters.items()
                               if SEQUENTIAL.match(master) and name not in frozen.masters)
        new_leaves = {"out:%s/%s" % (name, pin) for name in new_registers for pin in changed.output_pins[name]}
        changed_endpoints = []
        for endpoint, net in sorted(new_endpoints.items()):
            if endpoint.startswith("port:") and \
               any(fnmatch.fnmatchcase(endpoint[5:], pattern) for pattern in arguments.inserted):
                continue
            if endpoint not in old_endpoints or changed.reaches(net, new_leaves) or \
               changed.value(net, functions) != layout.value(old_endpoints[endpoint], functions):
                changed_endpoints.append((endpoint, net))
        dropped_registers = sorted(name for name, master in frozen.masters.items()
                                   if SEQUENTIAL.match(master) and name not in changed.masters)

        # nets of the layout, by their values
        reusable = {}
        for net, (name, pin) in sorted(layout.driver.items()):
            if SEQUENTIAL.match(layout.masters[name]):
                continue
            values = layout.value(net, functions)
            count = bin(values).count("1")
            if RARE <= count <= WIDTH - RARE:
                reusable.setdefault(values, net)
    except (NetlistError, OSError) as error:
        return fail(error)

    for name in new_registers:
        if not changed.masters[name].startswith("DFFHQN"):
            return fail("new register %s is a %s; only DFFHQN flip-flops can be added" % (name, changed.masters[name]))
    for name in set(changed.masters) & set(frozen.masters):
        if SEQUENTIAL.match(changed.masters[name]) and \
           re.sub(r"x\d.*", "", changed.masters[name]) != re.sub(r"x\d.*", "", frozen.masters[name]):
            return fail("%s changed from %s to %s" % (name, frozen.masters[name], changed.masters[name]))

    # where a net of the new netlist comes from in the layout
    register_net = {}
    for index, name in enumerate(new_registers):
        for pin, net in changed.output_pins[name].items():
            register_net[net] = ("%sreg_net_%d" % (arguments.prefix, index), name, pin)

    def layout_source(net):
        """The layout's net for a leaf or a reusable net of the new netlist, or None."""
        if net in register_net:
            return register_net[net][0]
        leaf = changed.leaf(net)
        if leaf is not None:
            kind, _, rest = leaf.partition(":")
            if kind == "out":
                instance, pin = rest.rsplit("/", 1)
                if instance not in layout.output_pins or pin not in layout.output_pins[instance]:
                    raise NetlistError("the layout has no output %s/%s" % (instance, pin))
                return layout.output_pins[instance][pin]
            if kind == "port":
                loads = layout.loads.get(rest, [])
                if len(loads) == 1 and re.match(r"^BUF", layout.masters[loads[0][0]]):
                    return list(layout.output_pins[loads[0][0]].values())[0]
                return rest
            if kind == "const":
                return None
            raise NetlistError("net %s of the new netlist has no driver" % net)
        # A net that a new register feeds is never taken as equal to a frozen one: its
        # values can match only because the patterns missed the new register's effect.
        if changed.reaches(net, new_leaves):
            return None
        values = changed.value(net, functions)
        return reusable.get(values)

    # the copy: cells of the new netlist down to reusable nets and leaves
    cells = []
    copied = set()
    new_nets = {}
    constants = {}
    try:
        stack = [net for _, net in changed_endpoints]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            leaf = changed.leaf(net)
            if leaf in ("const:0", "const:1"):
                constants.setdefault(leaf, None)
                continue
            if layout_source(net) is not None:
                continue
            name, _ = changed.driver[net]
            if name in copied:
                continue
            copied.add(name)
            cells.append(name)
            stack.extend(changed.inputs[name].values())
    except NetlistError as error:
        return fail(error)
    if len(cells) > arguments.max_cells:
        return fail("%d cells to copy, more than %d" % (len(cells), arguments.max_cells))

    cell_name = {name: "%scell_%d" % (arguments.prefix, index) for index, name in enumerate(sorted(cells))}
    for name in sorted(cells):
        for net in changed.output_pins[name].values():
            new_nets[net] = "%snet_%d" % (arguments.prefix, len(new_nets))
    cell_rows = [(cell_name[name], changed.masters[name]) for name in sorted(cells)]
    for index, leaf in enumerate(sorted(constants)):
        tie = "%stie_%d" % (arguments.prefix, index)
        constants[leaf] = (tie, "%stie_net_%d" % (arguments.prefix, index))
        cell_rows.append((tie, "TIELOx1_ASAP7_75t_R" if leaf == "const:0" else "TIEHIx1_ASAP7_75t_R"))

    def net_of(net):
        """The layout net that a load of the copy connects to, and whether it is new."""
        if net in new_nets:
            return new_nets[net], "new"
        leaf = changed.leaf(net)
        if leaf in constants:
            return constants[leaf][1], "new"
        if net in register_net:
            return register_net[net][0], "new"
        return layout_source(net), "old"

    connection_rows = []
    for name in sorted(cells):
        for pin, net in sorted(changed.output_pins[name].items()):
            connection_rows.append((cell_name[name], pin, new_nets[net], "new"))
        for pin, net in sorted(changed.inputs[name].items()):
            connection_rows.append((cell_name[name], pin) + net_of(net))
    for leaf, (tie, tie_net) in sorted(constants.items()):
        connection_rows.append((tie, "H" if leaf == "const:1" else "L", tie_net, "new"))

    # endpoints: a pin of the layout, or the buffer in front of an output port
    endpoint_rows = []
    for endpoint, net in changed_endpoints:
        kind, _, rest = endpoint.partition(":")
        target, state = net_of(net)
        if kind == "pin":
            instance, pin = rest.rsplit("/", 1)
            if instance in new_registers and pin == "CLK":
                continue
            if instance not in new_registers and (instance not in layout.inputs or pin not in layout.inputs[instance]):
                return fail("the layout has no input %s/%s" % (instance, pin))
            endpoint_rows.append((instance, pin, target, state))
        else:
            driver = layout.driver.get(rest)
            if driver and re.match(r"^BUF", layout.masters[driver[0]]):
                endpoint_rows.append((driver[0], list(layout.inputs[driver[0]])[0], target, state))
            else:
                return fail("output port %s has no buffer in the layout" % rest)

    # new registers: their clock comes from the leaf net of a register with the same source
    clock_of = {}
    for name, master in changed.masters.items():
        if SEQUENTIAL.match(master) and "CLK" in changed.inputs[name]:
            clock_of.setdefault(clock_source(changed, changed.inputs[name]["CLK"]), []).append(name)
    register_rows = []
    for name in new_registers:
        source = clock_source(changed, changed.inputs[name]["CLK"])
        peers = sorted(peer for peer in clock_of.get(source, []) if peer in layout.masters and peer not in new_registers)
        if not peers:
            return fail("no register of the layout shares the clock %s of %s" % (source, name))
        (pin, _), = changed.output_pins[name].items()
        scan_master = changed.masters[name].replace("DFFHQNx1", "SDFHx1").replace("DFFHQNx2", "SDFHx2")
        register_rows.append((name, scan_master, pin, register_net[changed.output_pins[name][pin]][0], source))

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/eco/eco_patch.py from %s, %s and %s\n"
                     % tuple(os.path.basename(path) for path in (arguments.frozen, arguments.changed, arguments.layout)))
        handle.write("set eco_cells {\n%s\n}\n" % tcl_list(cell_rows))
        handle.write("set eco_connections {\n%s\n}\n" % tcl_list(connection_rows))
        handle.write("set eco_registers {\n%s\n}\n" % tcl_list(register_rows))
        handle.write("set eco_endpoints {\n%s\n}\n" % tcl_list(endpoint_rows))
        handle.write("set eco_dropped {\n%s\n}\n" % tcl_list([(name,) for name in dropped_registers]))

    print("ECO PATCH: %d endpoints changed, %d cells and %d ties copied, %d new registers, %d registers dropped"
          % (len(changed_endpoints), len(cells), len(constants), len(new_registers), len(dropped_registers)))
    for endpoint, net in changed_endpoints:
        print("  changed %s from %s" % (endpoint, net_of(net)[0]))
    for name in new_registers:
        print("  new register %s" % name)
    for name in dropped_registers:
        print("  dropped register %s" % name)
    return 0


def clock_source(netlist, net):
    """The clock gate output or port that clocks a register, through buffers."""
    leaf = netlist.leaf(net)
    while leaf is None:
        name, _ = netlist.driver[net]
        (net,) = netlist.inputs[name].values()
        leaf = netlist.leaf(net)
    return leaf


if __name__ == "__main__":
    sys.exit(main())
