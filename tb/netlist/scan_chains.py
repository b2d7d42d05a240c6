#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chains traced through a layout netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
CHAIN_LINE = re.compile(r"Scan chain (\d+) on (\S+): (\d+) flops")

BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")


class NetlistError(Exception):
    pass


# Only * and ? are wild, since instance names hold brackets
def name_matches(name, pattern):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                         for char in pattern)
    return re.fullmatch(expression, name) is not None


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"`[^\n]*", " ", text)


def tokens_of(path):
    with open(path) as source:
        text = strip_comments(source.read())
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(path):
    statement = []
    for token in tokens_of(path):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive", "endspecify", "endtable"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        close = words.index("]", index)
        msb, lsb = "".join(words[index + 1:close]).split(":")
        return (int(msb), int(lsb)), close + 1
    return None, index


def bits_of_range(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def declare(module, words, direction):
    index = 1
    while index < len(words) and words[index] in ("wire", "reg", "logic", "signed"):
        index += 1
    bounds, index = parse_range(words, index)
    for word in words[index:]:
        if word in (",", ")", "("):
            continue
        if re.match(r"[A-Za-z_]", word):
            module.ranges[word] = bounds
            if direction:
                module.ports[word] = direction


def read_verilog(paths, with_instances):
    modules = {}
    for path in paths:
        module = None
        skipping = False
        for words in statements(path):
            head = words[0]
            if head in ("primitive", "specify", "table"):
                skipping = True
                continue
            if head in ("endprimitive", "endspecify", "endtable"):
                skipping = False
                continue
            if skipping:
                continue
            if head == "module":
                module = Module(words[1])
                modules[module.name] = module
                declare_header(module, words)
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout"):
                declare(module, words, head)
            elif head in ("wire", "reg", "logic"):
                declare(module, words, None)
            elif head == "assign" and with_instances:
                equals = words.index("=")
                module.aliases.append((words[1:equals], words[equals + 1:]))
            elif with_instances and len(words) > 2 and "(" in words:
                parse_instance(module, words)
    return modules


# ANSI ports in the header, as the behavioural models declare them
def declare_header(module, words):
    direction = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "inout"):
            direction = word
            group = [word]
            index += 1
            while index < len(words) and words[index] not in (",", ")"):
                group.append(words[index])
                index += 1
            declare(module, group, direction)
        index += 1


def parse_instance(module, words):
    cell = words[0]
    index = 1
    if words[index] == "#":
        depth = 0
        while True:
            if words[index] == "(":
                depth += 1
            elif words[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 1
    name = words[index]
    connections = {}
    index += 2
    while index < len(words):
        if words[index] == ".":
            pin = words[index + 1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = words[start + 1:end]
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, name, connections))


# ------------------------------------------------------------------------------
# Nets of one module, bit by bit
# ------------------------------------------------------------------------------

def expand(module, expression):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        depth = 0
        for word in expression[1:-1]:
            if word == "," and depth == 0:
                bits.extend(expand(module, part))
                part = []
                continue
            depth += word == "{"
            depth -= word == "}"
            part.append(word)
        bits.extend(expand(module, part))
        return bits
    name = expression[0]
    if "'" in name:
        found = re.match(r"(\d*)'[sS]?[bB]([01xXzZ_]+)$", name)
        if not found:
            raise NetlistError(f"constant {name} is not binary")
        width, value = found.groups()
        value = value.replace("_", "")
        width = int(width) if width else len(value)
        value = value.rjust(width, "0")
        return [f"const{bit}" for bit in value]
    if len(expression) >= 4 and expression[1] == "[":
        inner = "".join(expression[2:expression.index("]")])
        if ":" in inner:
            msb, lsb = (int(value) for value in inner.split(":"))
            return bits_of_range(name, (msb, lsb))
        return [f"{name}[{inner}]"]
    return bits_of_range(name, module.ranges.get(name))


class Nets:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pins = {}
        self.cells = {}

        for left, right in module.aliases:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.union(a, b)

        for cell, name, connections in module.instances:
            self.cells[name] = cell
            if cell not in library:
                raise NetlistError(f"no model of cell {cell} (instance {name})")
            master = library[cell]
            pins = {}
            for pin, expression in connections.items():
                bits = expand(module, expression)
                if not bits:
                    continue
                direction = master.ports.get(pin)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin} (instance {name})")
                for position, pin_bit in enumerate(bits_of_range(pin, master.ranges.get(pin))):
                    if position >= len(bits):
                        break
                    net = self.find(bits[position])
                    pins[pin_bit] = net
                    if direction == "output":
                        self.drivers[net].append((name, pin_bit))
                    else:
                        self.loads[net].append((name, pin_bit))
            self.pins[name] = pins

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def is_sequential(cell, master):
    return "CLK" in master.ports and not cell.startswith("ICG")


def single_stage(cell, master):
    inputs = [pin for pin, direction in master.ports.items() if direction == "input"]
    outputs = [pin for pin, direction in master.ports.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "CLK" in master.ports:
        return None
    if cell.startswith(INVERTERS):
        return inputs[0], outputs[0], 1
    if cell.startswith(BUFFERS):
        return inputs[0], outputs[0], 0
    return None


class Level:
    """Chains of one module, with those of its partitions folded in."""

    def __init__(self, name, modules, library, scan_in, scan_out):
        self.name = name
        self.module = modules[name]
        self.library = dict(library)
        self.library.update(modules)
        self.nets = Nets(self.module, self.library)
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.children = {}
        for cell, instance, _ in self.module.instances:
            if cell in modules:
                if cell not in self.children:
                    self.children[cell] = Level(cell, modules, library, scan_in, scan_out)
        self.output_ports = {}
        for port, direction in self.module.ports.items():
            if direction == "output":
                for bit in bits_of_range(port, self.module.ranges.get(port)):
                    self.output_ports.setdefault(self.nets.find(bit), []).append(bit)
        self.input_ports = {}
        for port, direction in self.module.ports.items():
            if direction == "input":
                for bit in bits_of_range(port, self.module.ranges.get(port)):
                    self.input_ports[self.nets.find(bit)] = bit
        self.chains = self.trace_all()

    def master(self, instance):
        return self.library[self.nets.cells[instance]]

    # The chain's next stop behind a net, through buffers and inverters
    def next_stops(self, net):
        stops = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            net, inversion = queue.popleft()
            for port in self.output_ports.get(net, []):
                if port.startswith(self.scan_out + "["):
                    stops.append(("port", port, None, inversion))
            for instance, pin in self.nets.loads[net]:
                cell = self.nets.cells[instance]
                master = self.master(instance)
                if cell in self.children and pin.startswith(self.scan_in + "["):
                    stops.append(("partition", instance, pin, inversion))
                elif pin == "SI" and "SE" in master.ports:
                    stops.append(("flop", instance, pin, inversion))
                else:
                    stage = single_stage(cell, master)
                    if stage and pin == stage[0]:
                        out = self.nets.pins[instance].get(stage[1])
                        if out is not None and out not in seen:
                            seen.add(out)
                            queue.append((out, inversion ^ stage[2]))
        return stops

    def clock_source(self, net):
        for _ in range(256):
            if net in self.input_ports:
                return self.input_ports[net]
            drivers = self.nets.drivers[net]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            cell = self.nets.cells[instance]
            master = self.master(instance)
            if cell.startswith("ICG") and pin == "GCLK":
                net = self.nets.pins[instance].get("CLK")
                continue
            stage = single_stage(cell, master)
            if stage is None:
                return None
            net = self.nets.pins[instance].get(stage[0])
            if net is None:
                return None
        return None

    def trace_all(self):
        ports = bits_of_range(self.scan_in, self.module.ranges.get(self.scan_in))
        chains = {}
        self.members = {}
        for port in ports:
            index = int(re.search(r"\[(\d+)\]", port).group(1))
            chains[index] = self.trace(index, port)
        return chains

    def trace(self, index, port):
        chain = {"index": index, "length": 0, "own": 0, "inverts": 0, "clocks": set(),
                 "through": [], "errors": []}
        net = self.nets.find(port)
        visited = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
                chain["errors"].append(f"chain {index} of {self.name}: net {net} leads to {where}")
                return chain
            kind, name, pin, inversion = stops[0]
            chain["inverts"] ^= inversion
            if kind == "port":
                expected = f"{self.scan_out}[{index}]"
                if name != expected:
                    chain["errors"].append(f"chain {index} of {self.name} ends at {name}, not {expected}")
                return chain
            if name in visited:
                chain["errors"].append(f"chain {index} of {self.name} loops at {name}")
                return chain
            visited.add(name)
            if kind == "flop":
                master = self.master(name)
                output = "QN" if "QN" in master.ports else "Q"
                chain["length"] += 1
                chain["own"] += 1
                chain["inverts"] ^= output == "QN"
                clock_net = self.nets.pins[name].get("CLK")
                chain["clocks"].add(self.clock_source(clock_net) if clock_net else None)
                self.members[name] = index
                net = self.nets.pins[name].get(output)
                if net is None:
                    chain["errors"].append(f"chain {index} of {self.name}: {name} has no {output} net")
                    return chain
            else:
                child = self.children[self.nets.cells[name]]
                child_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner = child.chains[child_index]
                chain["length"] += inner["length"]
                chain["inverts"] ^= inner["inverts"]
                chain["through"].append((name, child_index))
                for clock in inner["clocks"]:
                    clock_net = self.nets.pins[name].get(clock) if clock else None
                    chain["clocks"].add(self.clock_source(clock_net) if clock_net else None)
                net = self.nets.pins[name].get(f"{self.scan_out}[{child_index}]")
                if net is None:
                    chain["errors"].append(f"chain {index} of {self.name}: {name} has no scan output {child_index}")
                    return chain

    def unchained(self, exempt):
        flops = []
        for cell, name, _ in self.module.instances:
            master = self.library[cell]
            if cell in self.children or not is_sequential(cell, master):
                continue
            if name in self.members:
                continue
            allowed = "SI" not in master.ports and ("RESETN" in master.ports or "SETN" in master.ports) \
                and any(name_matches(name, pattern) for pattern in exempt)
            flops.append((name, cell, allowed))
        return flops

    def unused_partition_chains(self):
        used = {entry for chain in self.chains.values() for entry in chain["through"]}
        missing = []
        for cell, name, _ in self.module.instances:
            if cell in self.children:
                for index in self.children[cell].chains:
                    if (name, index) not in used:
                        missing.append(f"{name} chain {index}")
        return missing


# ------------------------------------------------------------------------------
# Stitch report
# ------------------------------------------------------------------------------

def read_stitch_log(path):
    entries = {}
    with open(path) as log:
        for line in log:
            found = CHAIN_LINE.search(line)
            if found:
                entries[int(found.group(1))] = (found.group(2), int(found.group(3)))
    if not entries:
        raise NetlistError(f"{path} holds no scan chain lines")
    return entries


def compare_with_stitch(level, entries, errors):
    for index, chain in sorted(level.chains.items()):
        if index in entries:
            clock, count = entries[index]
            if chain["own"] != count:
                errors.append(f"chain {index} of {level.name}: {chain['own']} flops traced, "
                              f"{count} stitched")
            if chain["clocks"] != {clock}:
                errors.append(f"chain {index} of {level.name}: clocks {sorted(map(str, chain['clocks']))} "
                              f"traced, {clock} stitched")
        elif chain["own"] or len(chain["through"]) != 1:
            errors.append(f"chain {index} of {level.name} is not in the stitch report and does not "
                          f"pass through exactly one partition chain")
    for index in entries:
        if index not in level.chains:
            errors.append(f"stitch report names chain {index}, which {level.name} lacks")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--clocks", nargs="+", required=True, help="the bench's clock order")
    parser.add_argument("--stitch", nargs="*", default=[], metavar="MODULE=LOG")
    parser.add_argument("--exempt", nargs="*", default=[], help="flops allowed off every chain")
    parser.add_argument("--partition-chains", nargs="*", default=[], metavar="INSTANCE=FIRST",
                        help="the level's chain that takes each partition's chain 0")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--header", required=True, help="package of chain lengths for the bench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    errors = []
    lines = []
    try:
        library = read_verilog(args.cells, with_instances=False)
        modules = read_verilog(args.netlist, with_instances=True)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is not in {' '.join(args.netlist)}")
        top = Level(args.top, modules, library, args.scan_in, args.scan_out)
        levels = [top] + list(top.children.values())
        stitch = dict(entry.split("=", 1) for entry in args.stitch)
        for level in levels:
            if level.name not in stitch:
                raise NetlistError(f"no stitch report given for {level.name}")
            compare_with_stitch(level, read_stitch_log(stitch[level.name]), errors)
    except (NetlistError, OSError, ValueError) as problem:
        print(f"FAIL scan chains: {problem}")
        return 1

    for level in levels:
        lines.append(f"{level.name}")
        for index, chain in sorted(level.chains.items()):
            errors.extend(chain["errors"])
            clocks = " ".join(sorted(str(clock) for clock in chain["clocks"]))
            via = " ".join(f"{name}:{inner}" for name, inner in chain["through"])
            lines.append(f"  chain {index:2d}  length {chain['length']:6d}  own {chain['own']:6d}  "
                         f"{'inverting' if chain['inverts'] else 'true     '}  {clocks:12s} {via}")
            if chain["length"] == 0 and not chain["errors"]:
                errors.append(f"chain {index} of {level.name} has length zero")
            if len(chain["clocks"]) != 1 or None in chain["clocks"]:
                errors.append(f"chain {index} of {level.name} has clocks {clocks or 'none'}")
        stray = []
        for name, cell, exempt in level.unchained(args.exempt):
            if exempt:
                lines.append(f"  off chain, exempt: {name} ({cell})")
            else:
                stray.append(f"flop {name} ({cell}) of {level.name} is on no chain")
        errors.extend(stray[:10])
        if len(stray) > 10:
            errors.append(f"{len(stray) - 10} more flops of {level.name} are on no chain")
        for entry in args.partition_chains if level is top else []:
            instance, first = entry.split("=")
            for index, chain in sorted(level.chains.items()):
                for name, inner in chain["through"]:
                    if name == instance and index != int(first) + inner:
                        errors.append(f"chain {index} of {level.name} takes {name} chain {inner}, "
                                      f"planned as chain {int(first) + inner}")
        for missing in level.unused_partition_chains():
            errors.append(f"{missing} of {level.name} is on no chain of the level")

    header = ["// Generated by tb/netlist/scan_chains.py from " + " ".join(args.netlist),
              "package scan_chains_pkg;"]
    chains = [top.chains[index] for index in sorted(top.chains)]
    clock_index = []
    for chain in chains:
        clock = next(iter(chain["clocks"])) if len(chain["clocks"]) == 1 else None
        if clock not in args.clocks:
            errors.append(f"chain {chain['index']} runs on {clock}, which the bench does not drive")
            clock_index.append(0)
        else:
            clock_index.append(args.clocks.index(clock))
    header.append(f"    localparam int CHAIN_COUNT = {len(chains)};")
    header.append("    localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                  + ", ".join(str(chain["length"]) for chain in chains) + "};")
    header.append("    localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
                  + ", ".join(str(chain["inverts"]) for chain in chains) + "};")
    header.append("    localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{"
                  + ", ".join(str(index) for index in clock_index) + "};")
    header.append("endpackage")
    with open(args.header, "w") as output:
        output.write("\n".join(header) + "\n")

    with open(args.report, "w") as output:
        output.write("\n".join(lines + [f"error: {error}" for error in errors]) + "\n")
    print("\n".join(lines))
    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"FAIL scan chains: {len(errors)} errors")
        return 1
    print(f"PASS scan chains: {len(chains)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
