#!/usr/bin/env python3
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# The gate that ends a chain: the chain enters on A, and B is scan_en, high in shift.
END_GATE = re.compile(r"^AND2x")
SCAN_FLOP = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name: direction
        self.instances = {}    # instance: (master, {pin: net})
        self.parent = {}       # net aliases from assign statements
        self.loads = None

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def index(self):
        self.loads = {}
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((instance, pin))


def parse(paths):
    modules = {}
    statement_pattern = re.compile(
        r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            module = Module(name_of(match.group(1)))
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                words = statement.split(None, 1)
                if words[0] in ("input", "output", "inout"):
                    declared = re.sub(r"\b(wire|logic)\b", "", words[1])
                    bounds = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", declared)
                    declared = declared[bounds.end():] if bounds else declared
                    for port in re.split(r"\s*,\s*", declared):
                        port = name_of(port)
                        if not port:
                            continue
                        if bounds:
                            low, high = sorted(int(bound) for bound in bounds.groups())
                            for bit in range(low, high + 1):
                                module.ports[f"{port}[{bit}]"] = words[0]
                        else:
                            module.ports[port] = words[0]
                    continue
                if words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                    continue
                if words[0] == "assign":
                    left, right = (name_of(side) for side in words[1].split("=", 1))
                    if not re.match(r"^\d+'[bhd]", right):
                        module.parent[module.find(left)] = module.find(right)
                    continue
                found = statement_pattern.match(statement)
                if not found:
                    continue
                pins = {pin: name_of(net) for pin, net in pin_pattern.findall(found.group(3))
                        if net and not net.startswith("{")}
                module.instances[name_of(found.group(2))] = (name_of(found.group(1)), pins)
            modules[module.name] = module
    for module in modules.values():
        module.index()
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.blocks = {}

    def successors(self, module, net, out_port, inverted, seen):
        """Scan elements fed from a net, through buffers and inverters."""
        found = []
        net = module.find(net)
        if net == module.find(out_port):
            found.append(("port", out_port, inverted))
        for instance, pin in module.loads.get(net, []):
            master = module.instances[instance][0]
            if master in self.modules:
                if pin == "scan_in":
                    found.append(("block", instance, inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master) or END_GATE.match(master)) \
                    and pin == "A" and instance not in seen:
                seen.add(instance)
                output = module.instances[instance][1].get("Y")
                if output:
                    flip = inverted ^ bool(INVERTER.match(master))
                    found.extend(self.successors(module, output, out_port, flip, seen))
        return found

    def trace(self, module, in_port, out_port):
        """Flops and inversions from in_port to out_port, or NetlistError."""
        net = in_port
        length = 0
        inverted = False
        visited = set()
        while True:
            following = self.successors(module, net, out_port, False, set())
            if not following:
                raise NetlistError(f"{module.name}: {in_port} -> {out_port} breaks after {length} flops at net {net}")
            if len(following) > 1:
                names = ", ".join(name for _, name, _ in following[:4])
                raise NetlistError(f"{module.name}: {in_port} -> {out_port} forks at net {net} into {names}")
            kind, name, flip = following[0]
            inverted ^= flip
            if kind == "port":
                return length, inverted
            if name in visited:
                raise NetlistError(f"{module.name}: {in_port} -> {out_port} loops at {name}")
            visited.add(name)
            master, pins = module.instances[name]
            if kind == "flop":
                length += 1
                inverted = not inverted
                net = pins.get("QN")
            else:
                inner_length, inner_inverted = self.block(master)
                length += inner_length
                inverted ^= inner_inverted
                net = pins.get("scan_out")
            if not net:
                raise NetlistError(f"{module.name}: {in_port} -> {out_port} ends at {name}, whose scan output is unconnected")

    def block(self, master):
        if master not in self.blocks:
            self.blocks[master] = self.trace(self.modules[master], "scan_in", "scan_out")
        return self.blocks[master]


def main():
    if len(sys.argv) < 3:
        print("usage: scan_chains.py TOP NETLIST...", file=sys.stderr)
        return 2
    top = sys.argv[1]
    try:
        modules = parse(sys.argv[2:])
        if top not in modules:
            raise NetlistError(f"no module {top} in {' '.join(sys.argv[2:])}")
        module = modules[top]
        chains = []
        for port in module.ports:
            found = re.match(r"^scan_in(\[(\d+)\])?$", port)
            if found:
                chains.append((int(found.group(2) or 0), port, "scan_out" + (found.group(1) or "")))
        if not chains:
            raise NetlistError(f"{top} has no scan_in port")
        tracer = Tracer(modules)
        # One line a chain: index, ports, flops, and 1 where scan_out shows the complement of scan_in
        for index, in_port, out_port in sorted(chains):
            length, inverted = tracer.trace(module, in_port, out_port)
            if length == 0:
                raise NetlistError(f"{top}: {in_port} -> {out_port} holds no scan flop")
            print(f"chain {index} {in_port} {out_port} {length} {int(inverted)}")
    except NetlistError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
