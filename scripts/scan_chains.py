#!/usr/bin/env python3
"""Traces the scan chains of a mapped netlist and prints each chain's length and inversion.

Usage: scan_chains.py NETLIST --top MODULE --cells MODEL... [--block-netlist NETLIST --block NAME=CHAINFILE
       --block-instance u_partition_%d]
A hardened block's chains are taken from the chain file that this script wrote for it. Fails on a netlist
line that it can't read, a chain's net with two drivers, a broken chain and a flop on no chain.
"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            # An escaped name that is a plain identifier is that identifier
            yield ("name", escaped if re.fullmatch(r"[A-Za-z_][\w$]*", escaped) else "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Stream:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            context = " ".join(str(i[1]) for i in self.items[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.source}: expected {value or kind}, found {item[1]!r} near: {context}")
        self.position += 1
        return item[1]

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False


def read_range(stream):
    if not stream.accept("["):
        return None
    high = stream.take("number")
    stream.take("symbol", ":")
    low = stream.take("number")
    stream.take("symbol", "]")
    return high, low


def bits_of(range_):
    if range_ is None:
        return [None]
    high, low = range_
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, range)
        self.wires = {}        # name -> range
        self.instances = []    # (master, name, {pin: [bit keys, msb first]})
        self.assigns = []      # (left bits, right bits)

    def key(self, name, index=None):
        if index is None:
            return name
        return f"{name}[{index}]"

    def width_bits(self, name):
        range_ = self.ports[name][1] if name in self.ports else self.wires.get(name)
        return [self.key(name, bit) for bit in bits_of(range_)]


def read_expression(stream, module):
    """Returns the bits of a connection, most significant first."""
    kind, value = stream.peek()
    if kind == "symbol" and value == "{":
        stream.take()
        bits = []
        while True:
            bits += read_expression(stream, module)
            if stream.accept("}"):
                return bits
            stream.take("symbol", ",")
    if kind == "symbol" and value == ")":
        return []
    if kind == "constant":
        stream.take()
        size, digits = value.split("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base != "b":
            raise NetlistError(f"{stream.source}: constant {value} is not binary")
        digits = digits.rjust(int(size), "0")
        return [f"constant:{digit.lower()}" for digit in digits]
    name = stream.take("name")
    if stream.peek() == ("symbol", "["):
        stream.take()
        high = stream.take("number")
        if stream.accept(":"):
            low = stream.take("number")
            stream.take("symbol", "]")
            return [module.key(name, bit) for bit in bits_of((high, low))]
        stream.take("symbol", "]")
        return [module.key(name, high)]
    if name in module.ports or name in module.wires:
        return module.width_bits(name)
    # An undeclared name in a connection is an implicit scalar wire
    return [name]


def read_modules(path):
    with open(path) as handle:
        stream = Stream(handle.read(), path)
    modules = {}
    while stream.peek()[0] != "end":
        stream.take("name", "module")
        module = Module(stream.take("name"))
        stream.take("symbol", "(")
        while not stream.accept(")"):
            stream.take()
        stream.take("symbol", ";")
        while not (stream.peek() == ("name", "endmodule")):
            kind, word = stream.peek()
            if kind != "name":
                raise NetlistError(f"{path}: unexpected {word!r} in module {module.name}")
            stream.take()
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                range_ = read_range(stream)
                while True:
                    name = stream.take("name")
                    if word in ("input", "output", "inout"):
                        module.ports[name] = (word, range_)
                    else:
                        module.wires[name] = range_
                    if stream.accept(";"):
                        break
                    stream.take("symbol", ",")
            elif word == "assign":
                left = read_expression(stream, module)
                stream.take("symbol", "=")
                right = read_expression(stream, module)
                stream.take("symbol", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            else:
                master = word
                if stream.accept("#"):
                    raise NetlistError(f"{path}: parameters on instance of {master} are not read")
                name = stream.take("name")
                pins = {}
                stream.take("symbol", "(")
                while not stream.accept(")"):
                    stream.take("symbol", ".")
                    pin = stream.take("name")
                    stream.take("symbol", "(")
                    pins[pin] = read_expression(stream, module)
                    stream.take("symbol", ")")
                    if not stream.peek() == ("symbol", ")"):
                        stream.take("symbol", ",")
                stream.take("symbol", ";")
                module.instances.append((master, name, pins))
        stream.take("name", "endmodule")
        modules[module.name] = module
    return modules


def read_directions(paths):
    """Pin directions and widths of cell and macro models, from their port declarations."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            pins = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)(?=[;)]|\b(?:input|output|inout)\b)",
                    body):
                direction, _, high, low, names = declaration.groups()
                range_ = (int(high), int(low)) if high is not None else None
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        pins[pin] = (direction, range_)
            directions[name] = pins
    return directions


class Nets:
    """Nets of one module after its assigns are merged, with their drivers and loads."""

    def __init__(self, module, directions):
        self.directions = directions
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if not b.startswith("constant:"):
                    self.union(b, a)
        self.drivers = {}
        self.loads = {}
        for name, (direction, range_) in module.ports.items():
            for bit in bits_of(range_):
                key = self.find(module.key(name, bit))
                if direction == "input":
                    self.drivers.setdefault(key, []).append(("port", name, bit))
                else:
                    self.loads.setdefault(key, []).append(("port", name, bit))
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if b.startswith("constant:"):
                    self.drivers.setdefault(self.find(a), []).append(("constant", b, None))
        self.instances = {}
        for master, name, pins in module.instances:
            if master not in directions:
                raise NetlistError(f"no model gives the pins of {master} (instance {name})")
            self.instances[name] = (master, pins)
            for pin, connection in pins.items():
                if pin not in directions[master]:
                    raise NetlistError(f"{master} has no pin {pin} (instance {name})")
                direction, range_ = directions[master][pin]
                expected = len(bits_of(range_))
                if connection and len(connection) != expected:
                    raise NetlistError(f"{name}.{pin} has {len(connection)} bits, {master} gives {expected}")
                for bit, net in zip(bits_of(range_), connection):
                    if net.startswith("constant:"):
                        continue
                    key = self.find(net)
                    end = ("pin", name, pin if bit is None else f"{pin}[{bit}]")
                    if direction == "output":
                        self.drivers.setdefault(key, []).append(end)
                    else:
                        self.loads.setdefault(key, []).append(end)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def pin_net(self, instance, pin):
        master, pins = self.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            name, bit = match.group(1), int(match.group(2))
            connection = pins.get(name, [])
            # Connections are listed most significant bit first
            bits = bits_of(self.directions[master][name][1])
            net = connection[bits.index(bit)] if connection else None
        else:
            connection = pins.get(pin, [])
            net = connection[0] if connection else None
        if net is None or net.startswith("constant:"):
            return None
        return self.find(net)


def trace(module, directions, blocks, block_instance):
    nets = Nets(module, directions)
    problems = []

    scan_flops = {name for name, (master, _) in nets.instances.items() if SCAN_FLOPS.match(master)}
    plain_flops = [name for name, (master, _) in nets.instances.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")

    # A net of a chain with two drivers shifts unknown values, however the chain is traced
    fighting = set()

    def successors(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = nets.drivers.get(net, [])
            if len(drivers) > 1 and net not in fighting:
                fighting.add(net)
                names = ", ".join(f"{d[1]}.{d[2]}" if d[0] == "pin" else f"{d[0]} {d[1]}" for d in drivers[:4])
                problems.append(f"net {net} of a chain has {len(drivers)} drivers: {names}")
            for load in nets.loads.get(net, []):
                if load[0] == "port":
                    if load[1] == "scan_out":
                        found.append(("out", load[2], inverters))
                    continue
                _, instance, pin = load
                master = nets.instances[instance][0]
                if BUFFERS.match(master) or INVERTERS.match(master):
                    output = nets.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, inverters + (1 if INVERTERS.match(master) else 0)))
                elif SCAN_FLOPS.match(master) and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, int(pin[8:-1])), inverters))
        return found

    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    chains = []
    visited = set()
    for chain in sorted(bits_of(module.ports["scan_in"][1])):
        net = nets.find(module.key("scan_in", chain))
        flops = 0
        inverters = 0
        parts = []
        end = None
        while end is None:
            links = successors(net)
            if len(links) != 1:
                end = f"{len(links)} scan successors after {flops} flops"
                break
            kind, item, path_inverters = links[0]
            inverters += path_inverters
            if kind == "out":
                end = "ok" if item == chain else f"scan_out[{item}]"
            elif kind == "flop":
                if item in visited:
                    end = f"flop {item} a second time"
                    break
                visited.add(item)
                flops += 1
                # SDFH has only QN, so every scan flop inverts
                inverters += 1
                net = nets.pin_net(item, "QN")
                if net is None:
                    end = f"flop {item} with QN open"
            else:
                instance, index = item
                if item in visited:
                    end = f"{instance} chain {index} a second time"
                    break
                visited.add(item)
                block_flops, block_inverters = blocks[nets.instances[instance][0]][index]
                flops += block_flops
                inverters += block_inverters
                parts.append(f"{instance}:{index}")
                net = nets.pin_net(instance, f"scan_out[{index}]")
                if net is None:
                    end = f"{instance} scan_out[{index}] open"
        if end != "ok":
            problems.append(f"chain {chain} ends at {end}")
        if block_instance:
            instance = block_instance % chain
            if instance not in nets.instances or nets.instances[instance][0] not in blocks:
                raise NetlistError(f"no hardened block {instance} for chain {chain}")
            expected = [f"{instance}:{index}" for index in range(len(blocks[nets.instances[instance][0]]))]
            if parts != expected:
                problems.append(f"chain {chain} runs through {' '.join(parts) or 'no block'}, not {' '.join(expected)}")
        chains.append((chain, flops, inverters, parts))

    missed = scan_flops - visited
    if missed:
        problems.append(f"{len(missed)} of {len(scan_flops)} scan flops on no chain, such as {sorted(missed)[0]}")
    for instance, (master, _) in nets.instances.items():
        if master in blocks:
            for index in range(len(blocks[master])):
                if (instance, index) not in visited:
                    problems.append(f"{instance} chain {index} is on no chain")
    return chains, len(scan_flops), problems


def read_chain_file(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if len(fields) < 4 or fields[0] != "chain":
                raise NetlistError(f"{path}: unread line {line.strip()!r}")
            chains.append((int(fields[2]), int(fields[3])))
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--block", action="append", default=[], help="NAME=CHAINFILE of a hardened block")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist that defines a block's pins")
    parser.add_argument("--block-instance", help="the block that chain c starts with, as u_partition_%%d")
    args = parser.parse_args()

    try:
        directions = read_directions(args.cells)
        for path in args.block_netlist:
            for name, module in read_modules(path).items():
                directions[name] = module.ports
        blocks = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            blocks[name] = read_chain_file(path)
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} has no module {args.top}")
        chains, scan_flops, problems = trace(modules[args.top], directions, blocks, args.block_instance)
    except (NetlistError, OSError) as error:
        sys.exit(f"scan_chains: {error}")

    print(f"# {args.top}: {scan_flops} scan flops of its own")
    print("# chain index, flops, inversions, hardened chains on the way")
    for chain, flops, inverters, parts in chains:
        print(f"chain {chain} {flops} {inverters} {' '.join(parts)}".rstrip())
    for problem in problems:
        print(f"scan_chains: {problem}", file=sys.stderr)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
