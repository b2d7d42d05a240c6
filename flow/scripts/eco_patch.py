#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch from a new netlist into a layout
# ==============================================================================

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.compiled = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    masters = {}
    group_open = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        with open_text(path) as text:
            for line in text:
                opened = group_open.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell":
                        masters[name] = Master(name)
                    elif kind in ("ff", "latch", "statetable") and len(stack) == 3:
                        masters[stack[1][1]].sequential = True
                    closes = line.count("}")
                    if closes:
                        del stack[len(stack) - closes:]
                    continue
                if len(stack) >= 2 and stack[1][0] == "cell":
                    found = attribute.match(line)
                    if found:
                        key, value = found.group(1), found.group(2).strip()
                        master = masters[stack[1][1]]
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            master.sequential = True
                        elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                            pin = stack[2][1]
                            if key == "direction":
                                master.directions[pin] = value
                            elif key == "function":
                                master.functions[pin] = value
                            elif key == "clock" and value == "true":
                                master.clocks.add(pin)
                closes = line.count("}") - line.count("{")
                if closes > 0:
                    del stack[len(stack) - closes:]
                elif closes < 0:
                    stack.append(("group", ""))
    return masters


def compile_function(expression, pins):
    # Liberty operators to Python's, pins to a lookup
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", python)
    python = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", python))
    return eval(f"lambda v, mask: ({python}) & mask")

# ------------------------------------------------------------------------------
# Verilog netlists
# ------------------------------------------------------------------------------


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.alias = {}

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def bit_names(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_verilog(path):
    netlist = Netlist()
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text.read(), flags=re.S)
        tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", source))
    position = 0

    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        position += 1
        if re.match(r"\d+'[bh]", token):
            width, value = token.split("'")
            digits = bin(int(value[1:], 16))[2:] if value[0] == "h" else value[1:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"const:{digit}" for digit in digits]
        name = clean(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                msb, lsb = int(index), int(tokens[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            position += 3
            return [f"{name}[{index}]"]
        return bit_names(name, netlist.widths)

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = clean(tokens[position])
                    if width:
                        netlist.widths[name] = width
                    if token == "input":
                        netlist.inputs.extend(bit_names(name, netlist.widths))
                    elif token == "output":
                        netlist.outputs.extend(bit_names(name, netlist.widths))
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                netlist.alias[target] = source
        elif token in ("module", "endmodule"):
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
        elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            master, name = token, clean(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    pins[pin] = [] if tokens[position] == ")" else expression()
                    position += 1
                else:
                    position += 1
            position += 2
            netlist.instances[name] = (master, pins)
        else:
            raise SystemExit(f"eco_patch: unexpected token {token!r} in {path}")
    return netlist

# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------


class Design:
    """A netlist with its drivers, loads and a random signature per net."""

    def __init__(self, netlist, masters, width):
        self.netlist = netlist
        self.masters = masters
        self.mask = (1 << width) - 1
        self.width = width
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for name, (master_name, pins) in netlist.instances.items():
            master = masters.get(master_name)
            if master is None:
                raise SystemExit(f"eco_patch: no Liberty cell {master_name} for {name}")
            for pin, bits in pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master_name} has no pin {pin}")
                for index, bit in enumerate(bits):
                    net = netlist.resolve(bit)
                    key = (name, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    self.pin_net[key] = net
                    if direction == "output":
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        self.signature = {}

    def leaf(self, label):
        seed = int.from_bytes(hashlib.sha256(label.encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(self.width)

    def is_sequential(self, instance):
        return self.masters[self.netlist.instances[instance][0]].sequential or \
            not self.masters[self.netlist.instances[instance][0]].functions

    def evaluate(self):
        inputs = set(self.netlist.inputs)
        order = []
        state = {}
        for start in list(self.driver) + list(self.loads):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                driver = self.driver.get(net)
                if driver and not self.is_sequential(driver[0]):
                    for pin, bits in self.netlist.instances[driver[0]][1].items():
                        if self.masters[self.netlist.instances[driver[0]][0]].directions[pin] != "output":
                            for bit in bits:
                                source = self.netlist.resolve(bit)
                                if state.get(source) == 1:
                                    raise SystemExit(f"eco_patch: combinational loop at {source}")
                                if not state.get(source):
                                    stack.append((source, False))
        for net in order:
            driver = self.driver.get(net)
            if net.startswith("const:"):
                value = self.mask if net.endswith("1") else 0
            elif driver is None:
                value = self.leaf(f"port:{net}") if net in inputs else 0
            elif self.is_sequential(driver[0]):
                instance, pin, bit = driver
                value = self.leaf(f"{instance}/{pin}" + ("" if bit is None else f"[{bit}]"))
            else:
                instance, pin, _ = driver
                master = self.masters[self.netlist.instances[instance][0]]
                function = master.compiled.get(pin)
                if function is None:
                    function = compile_function(master.functions[pin], master.directions)
                    master.compiled[pin] = function
                values = {}
                for input_pin, bits in self.netlist.instances[instance][1].items():
                    if master.directions[input_pin] != "output" and bits:
                        values[input_pin] = self.signature[self.netlist.resolve(bits[0])]
                value = function(values, self.mask)
            self.signature[net] = value

    def nontrivial(self, value, margin):
        ones = bin(value).count("1")
        return margin <= ones <= self.width - margin

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="functional patch of a layout netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--skip-port", action="append", default=[], help="ports left out, by prefix")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--margin", type=int, default=32, help="least ones and zeros of a reused net")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    masters = read_liberty(options.liberty)
    layout = Design(read_verilog(options.layout), masters, options.patterns)
    new = Design(read_verilog(options.new), masters, options.patterns)
    layout.evaluate()
    new.evaluate()

    # Layout nets by signature, logic drivers ahead of buffers
    buffers = {name for name, master in masters.items()
               if len(master.functions) == 1 and list(master.functions.values())[0].strip("() ") in
               [pin for pin, direction in master.directions.items() if direction == "input"]}
    # A port's own net is taken last, so that its buffer stays its only load.
    reusable = {}
    for net, value in layout.signature.items():
        if net.startswith("const:") or not layout.nontrivial(value, options.margin):
            continue
        driver = layout.driver.get(net)
        if driver is None:
            rank = 2
        elif layout.netlist.instances[driver[0]][0] in buffers:
            rank = 1
        else:
            rank = 0
        if value not in reusable or rank < reusable[value][1]:
            reusable[value] = (net, rank)

    commands = []
    made = {}
    copied = []
    used = set()

    def layout_net(net):
        """The layout's net that carries a net of the new netlist, made if needed."""
        if net in made:
            return made[net]
        value = new.signature.get(net)
        if value is not None and value in reusable and not net.startswith("const:"):
            made[net] = reusable[value][0]
            used.add(made[net])
            return made[net]
        driver = new.driver.get(net)
        if driver is None or new.is_sequential(driver[0]):
            raise SystemExit(f"eco_patch: {net} has no match in the layout and is not logic")
        instance = driver[0]
        master_name, pins = new.netlist.instances[instance]
        master = masters[master_name]
        connections = []
        for pin, bits in pins.items():
            if master.directions[pin] == "output" and bits:
                output = new.netlist.resolve(bits[0])
                made[output] = f"eco_{output}"
                commands.append(f"eco_net {made[output]}")
        for pin, bits in pins.items():
            if not bits:
                continue
            connections += [pin, layout_net(new.netlist.resolve(bits[0]))]
        commands.append(f"eco_cell {master_name} eco_{instance} {tcl_list(connections)}")
        copied.append(master_name)
        return made[net]

    # Registers of the new netlist: new ones, and those whose inputs changed
    registers_added = []
    endpoints_changed = []
    for instance, (master_name, pins) in sorted(new.netlist.instances.items()):
        master = masters[master_name]
        if not new.is_sequential(instance):
            continue
        if instance in layout.netlist.instances:
            for pin, bits in pins.items():
                if master.directions[pin] == "output" or pin in master.clocks:
                    continue
                for index, bit in enumerate(bits):
                    key = (instance, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    old = layout.pin_net.get(key)
                    if old is None or layout.signature.get(old) != new.signature[new.netlist.resolve(bit)]:
                        endpoints_changed.append((key, new.netlist.resolve(bit)))
        else:
            registers_added.append(instance)
            for pin, bits in pins.items():
                if master.directions[pin] == "output" and bits:
                    output = new.netlist.resolve(bits[0])
                    made[output] = f"eco_{output}"

    # Clock gates that the tree builder cloned keep their original's name
    # with a suffix.
    def original(name):
        return re.sub(r"_copy\d+$", "", name)

    removed = [name for name in layout.netlist.instances
               if layout.is_sequential(name) and original(name) not in new.netlist.instances]
    if removed:
        raise SystemExit(f"eco_patch: registers or macros of the layout missing in the new netlist: {removed[:5]}")

    # Clock source of each new register: a clock gate or a port
    def clock_source(design, instance, pin):
        net = design.pin_net[(instance, pin, None)]
        while True:
            driver = design.driver.get(net)
            if driver is None:
                return f"port:{net}"
            name = driver[0]
            master = masters[design.netlist.instances[name][0]]
            if master.sequential:
                return f"gate:{original(name)}"
            inputs = [bits for p, bits in design.netlist.instances[name][1].items()
                      if master.directions[p] == "input" and bits]
            if len(inputs) != 1:
                return f"logic:{name}"
            net = design.netlist.resolve(inputs[0][0])

    for net in [f"eco_{n}" for n in sorted(k for k, v in made.items())]:
        commands.append(f"eco_net {net}")
    for instance in registers_added:
        master_name, pins = new.netlist.instances[instance]
        master = masters[master_name]
        connections = []
        clock = None
        for pin, bits in pins.items():
            if not bits:
                continue
            if pin in master.clocks:
                clock = clock_source(new, instance, pin)
                continue
            net = new.netlist.resolve(bits[0])
            connections += [pin, made[net] if master.directions[pin] == "output" else layout_net(net)]
        commands.append(f"eco_register {master_name} {{{instance}}} {tcl_list(connections)} {{{clock}}}")

    for (instance, pin, bit), net in endpoints_changed:
        if bit is not None:
            raise SystemExit(f"eco_patch: changed bus pin {instance}/{pin}[{bit}] of a macro")
        commands.append(f"eco_reconnect {{{instance}}} {pin} {layout_net(net)}")

    # Output ports
    ports_added = []
    ports_changed = []
    layout_outputs = set(layout.netlist.outputs)
    for port in new.netlist.outputs:
        if any(port.startswith(prefix) for prefix in options.skip_port):
            continue
        net = new.netlist.resolve(port)
        if port in layout_outputs:
            if layout.signature.get(layout.netlist.resolve(port)) != new.signature.get(net):
                ports_changed.append(port)
                commands.append(f"eco_reconnect_port {{{port}}} {layout_net(net)}")
        else:
            ports_added.append(port)
            commands.append(f"eco_output {{{port}}} {layout_net(net)}")

    # Clock peers: the layout's registers on the same source
    sources = {}
    for line in commands:
        if line.startswith("eco_register"):
            sources[line.rsplit("{", 1)[1].rstrip("}")] = []
    for instance in layout.netlist.instances:
        master = masters[layout.netlist.instances[instance][0]]
        if master.sequential and master.clocks and not master.name.startswith("ICG"):
            source = clock_source(layout, instance, sorted(master.clocks)[0])
            if source in sources:
                sources[source].append(instance)
    for source, peers in sources.items():
        if not peers:
            raise SystemExit(f"eco_patch: no register of the layout on clock source {source}")

    with open(options.tcl, "w") as tcl:
        tcl.write("# Generated by flow/scripts/eco_patch.py; not edited by hand\n")
        for source, peers in sorted(sources.items()):
            tcl.write(f"eco_clock_peers {{{source}}} {tcl_list(peers)}\n")
        # Nets first, then cells, registers and the changed connections
        for line in sorted(commands, key=lambda line: not line.startswith("eco_net")):
            tcl.write(line + "\n")

    counts = defaultdict(int)
    for name in copied:
        counts[name] += 1
    with open(options.report, "w") as report:
        report.write(f"patterns            {options.patterns}\n")
        report.write(f"layout nets         {len(layout.signature)}\n")
        report.write(f"new netlist nets    {len(new.signature)}\n")
        report.write(f"registers added     {len(registers_added)}\n")
        report.write(f"endpoints changed   {len(endpoints_changed)}\n")
        report.write(f"ports added         {len(ports_added)}\n")
        report.write(f"ports changed       {len(ports_changed)}\n")
        report.write(f"logic cells copied  {len(copied)}\n")
        report.write(f"layout nets reused  {len(used)}\n")
        for instance in registers_added:
            report.write(f"  register added    {instance}\n")
        for (instance, pin, _), _ in endpoints_changed:
            report.write(f"  endpoint changed  {instance}/{pin}\n")
        for port in ports_added:
            report.write(f"  port added        {port}\n")
        for port in ports_changed:
            report.write(f"  port changed      {port}\n")
        for name, count in sorted(counts.items()):
            report.write(f"  copied            {count:5d} {name}\n")


if __name__ == "__main__":
    main()
