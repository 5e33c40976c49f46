#!/usr/bin/env python3
# Scan chain tracer

import argparse
import gzip
import re
import sys
from pathlib import Path

CHAINS = 8
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
SRAM = "fakeram_256x128"
CONSTANTS = {"0", "1", "x"}
PARTITION_ORDER = {"dunlin_fec": ["u_slice0", "u_slice1", "u_seq", "u_slice2", "u_slice3"]}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)",
    re.S,
)


class NetlistError(Exception):
    pass


# Liberty

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, keep):
    """Return {cell: {pin: [direction, function]}} and the set of sequential cells."""
    cells = {}
    flops = set()
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell is None:
                    cell, cell_depth = match.group(1), depth
                    if keep(cell):
                        cells[cell] = {}
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match and cell is not None and pin is None:
                    pin, pin_depth = match.group(1), depth
                    if cell in cells:
                        cells[cell][pin] = [None, None]
                if cell in cells and re.match(r"ff\s*\(", text):
                    flops.add(cell)
                if pin is not None and cell in cells:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        cells[cell][pin][0] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cells[cell][pin][1] = match.group(1).replace(" ", "")
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells, flops


def filter_liberty(source, target, keep):
    """Copy a Liberty file without the cells that keep() rejects."""
    out = []
    skipping = False
    depth = skip_depth = 0
    with open_text(source) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match and not skipping and not keep(match.group(1)):
                skipping, skip_depth = True, depth
            if not skipping:
                out.append(line)
            depth += text.count("{") - text.count("}")
            if skipping and depth <= skip_depth:
                skipping = False
    Path(target).write_text("".join(out))


# Verilog netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb)
        self.widths = {}         # net or port name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [net bits, MSB first]})
        self.assigns = []        # (left bits, right bits)

    def port_bits(self, name):
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def split_statements(text):
    """Yield (token list, start offset, end offset) for every statement."""
    statement = []
    start = None
    for match in TOKEN.finditer(text):
        whole = match.group(0)
        if whole.startswith("//") or whole.startswith("/*"):
            continue
        if start is None:
            start = match.start()
        escaped, constant, word, number, symbol = match.groups()
        if escaped is not None:
            statement.append(("id", escaped))
        elif constant is not None:
            statement.append(("const", constant))
        elif word is not None:
            statement.append(("id", word))
        elif number is not None:
            statement.append(("num", number))
        else:
            statement.append(("sym", symbol))
        if whole == ";" or word == "endmodule":
            yield statement, start, match.end()
            statement = []
            start = None


def parse_range(tokens, index):
    """Parse [msb:lsb] or [bit] at tokens[index]; return (msb, lsb, next index)."""
    if index < len(tokens) and tokens[index] == ("sym", "["):
        msb = int(tokens[index + 1][1])
        if tokens[index + 2] == ("sym", ":"):
            lsb = int(tokens[index + 3][1])
            return msb, lsb, index + 5
        return msb, msb, index + 3
    return None, None, index


def expression_bits(module, tokens):
    """Expand a net expression into bit names, MSB first; constants become '0'/'1'/'x'."""
    bits = []
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "sym" and value in "{},":
            index += 1
            continue
        if kind == "const":
            width, base_digits = value.split("'")
            base, digits = base_digits[0].lower(), base_digits[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.rjust(int(width), "0")[-int(width):]
            bits.extend("x" if b in "xXzZ" else b for b in binary)
            index += 1
            continue
        if kind == "id":
            msb, lsb, after = parse_range(tokens, index + 1)
            if msb is None:
                if value in module.widths and module.widths[value][0] is not None:
                    bits.extend(module.port_bits(value))
                else:
                    bits.append(value)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{i}]" for i in range(msb, lsb + step, step))
            index = after
            continue
        raise NetlistError(f"{module.name}: cannot read the expression {' '.join(t[1] for t in tokens)}")
    return bits


def parse_netlist(text):
    """Parse a structural netlist; return {name: Module} and the statement spans of instances."""
    modules = {}
    module = None
    spans = []
    for tokens, start, end in split_statements(text):
        head = tokens[0][1]
        if head == "module":
            module = Module(tokens[1][1])
            modules[module.name] = module
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            msb, lsb, index = parse_range(tokens, 1)
            for kind, value in tokens[index:]:
                if kind == "id":
                    module.widths[value] = (msb, lsb)
                    if head != "wire":
                        module.ports.append((value, head, msb, lsb))
            continue
        if head == "assign":
            equal = tokens.index(("sym", "="))
            left = expression_bits(module, tokens[1:equal])
            right = expression_bits(module, tokens[equal + 1:-1])
            module.assigns.append((left, right))
            continue
        cell, name = tokens[0][1], tokens[1][1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ("sym", "."):
                pin = tokens[index + 1][1]
                depth = 0
                close = index + 2
                while True:
                    if tokens[close] == ("sym", "("):
                        depth += 1
                    elif tokens[close] == ("sym", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                pins[pin] = expression_bits(module, tokens[index + 3:close])
                index = close + 1
            else:
                index += 1
        module.instances.append((cell, name, pins))
        spans.append((module.name, cell, name, start, end))
    return modules, spans


class Flat:
    """Connectivity of one module: nets joined through its assigns."""

    def __init__(self, module, pin_bits):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            bits = pin_bits(cell, pins)
            self.pins[name] = (cell, bits)
            for pin, net in bits.items():
                if net in CONSTANTS:
                    continue
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        if a in CONSTANTS or b in CONSTANTS:
            return
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, name):
        return self.find(name)

    def on_net(self, net):
        return self.loads.get(self.find(net), [])


class Design:
    def __init__(self, liberty, flops, modules, sram_ports):
        self.liberty = liberty
        self.flops = flops
        self.modules = modules
        self.sram_ports = sram_ports
        self.flat = {}
        self.outputs = {}
        self.drivers = {}
        self.chain_cache = {}
        self.routes = {}

    # Pin widths and directions of every kind of cell
    def cell_ports(self, cell):
        if cell in self.modules:
            return [(name, direction, msb, lsb) for name, direction, msb, lsb in self.modules[cell].ports]
        if cell == SRAM:
            return self.sram_ports
        if cell == CLOCK_GATE:
            return [("GCLK", "output", None, None), ("ENA", "input", None, None),
                    ("SE", "input", None, None), ("CLK", "input", None, None)]
        if cell in self.liberty:
            return [(pin, info[0], None, None) for pin, info in self.liberty[cell].items()]
        raise NetlistError(f"unknown cell {cell}")

    def pin_bits(self, cell, pins):
        ports = {name: (direction, msb, lsb) for name, direction, msb, lsb in self.cell_ports(cell)}
        bits = {}
        for pin, nets in pins.items():
            if pin not in ports:
                raise NetlistError(f"cell {cell} has no pin {pin}")
            direction, msb, lsb = ports[pin]
            if msb is None:
                names = [pin]
            else:
                step = -1 if msb >= lsb else 1
                names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
            if len(nets) != len(names):
                raise NetlistError(f"cell {cell} pin {pin}: {len(nets)} nets for {len(names)} bits")
            bits.update(zip(names, nets))
        return bits

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        for name, direction, msb, lsb in self.cell_ports(cell):
            if name == base:
                return direction
        return None

    def flat_of(self, name):
        if name not in self.flat:
            self.flat[name] = Flat(self.modules[name], self.pin_bits)
        return self.flat[name]

    def outputs_of(self, name):
        if name not in self.outputs:
            flat = self.flat_of(name)
            module = self.modules[name]
            self.outputs[name] = {}
            for port, direction, msb, lsb in module.ports:
                if direction == "output":
                    for bit in module.port_bits(port):
                        self.outputs[name].setdefault(flat.net(bit), []).append(bit)
        return self.outputs[name]

    # Cell kinds
    def buffer_kind(self, cell):
        """Return 0 for a buffer, 1 for an inverter, None otherwise (pins A and Y)."""
        pins = self.liberty.get(cell)
        if not pins or set(pins) != {"A", "Y"}:
            return None
        function = pins["Y"][1]
        if function in ("A", "(A)"):
            return 0
        if function in ("!A", "(!A)", "A'"):
            return 1
        return None

    def is_scan_flop(self, cell):
        pins = self.liberty.get(cell, {})
        return cell in self.flops and {"SI", "SE", "QN"} <= set(pins)

    # Follow a net forward through buffers and inverters to the chain's next stop
    def stops(self, module_name, net):
        flat = self.flat_of(module_name)
        outputs = self.outputs_of(module_name)
        found = []
        seen = set()
        work = [(net, 0, [])]
        while work:
            current, inverted, path = work.pop()
            root = flat.net(current)
            if root in seen:
                continue
            seen.add(root)
            path = path + [root]
            for port in outputs.get(root, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted, path))
            for instance, pin in flat.on_net(root):
                cell, bits = flat.pins[instance]
                kind = self.buffer_kind(cell)
                if kind is not None and pin == "A" and "Y" in bits:
                    work.append((bits["Y"], inverted ^ kind, path))
                elif self.is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, inverted, path))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), inverted, path))
        return found

    def drivers_of(self, name):
        if name not in self.drivers:
            flat = self.flat_of(name)
            module = self.modules[name]
            drivers = {}
            for port, direction, msb, lsb in module.ports:
                if direction == "input":
                    for bit in module.port_bits(port):
                        drivers.setdefault(flat.net(bit), []).append(("port", bit, None))
            for instance, (cell, bits) in flat.pins.items():
                for pin, net in bits.items():
                    if net not in CONSTANTS and self.direction(cell, pin) == "output":
                        drivers.setdefault(flat.net(net), []).append((cell, instance, pin))
            self.drivers[name] = drivers
        return self.drivers[name]

    # Report every net of a link that more than one pin drives
    def check_drivers(self, module_name, index, path):
        drivers = self.drivers_of(module_name)
        for root in path:
            if len(drivers.get(root, [])) > 1:
                names = ", ".join(f"{cell} {instance}" + (f"/{pin}" if pin else "") for cell, instance, pin in drivers[root][:4])
                print(f"scan: chain {index}: net {root} has {len(drivers[root])} drivers: {names}")

    def chain(self, module_name, index):
        """Return (length, inverted) of one chain, or raise NetlistError."""
        key = (module_name, index)
        if key in self.chain_cache:
            return self.chain_cache[key]
        flat = self.flat_of(module_name)
        port = f"scan_in[{index}]"
        net = flat.net(port)
        length = 0
        inverted = 0
        visited = set()
        route = []
        where = port
        while True:
            stops = self.stops(module_name, net)
            if not stops:
                raise NetlistError(f"chain {index} ends after {where}: it reaches no scan input or scan output")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                raise NetlistError(f"chain {index} branches after {where} to {names}")
            kind, target, path_inverted, path = stops[0]
            self.check_drivers(module_name, index, path)
            inverted ^= path_inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends on {target}")
                break
            if kind == "flop":
                if target in visited:
                    raise NetlistError(f"chain {index} loops at {target}")
                visited.add(target)
                cell, bits = flat.pins[target]
                length += 1
                inverted ^= 1
                where = target
                if "QN" not in bits or bits["QN"] in CONSTANTS:
                    raise NetlistError(f"chain {index}: {target} has no QN net")
                net = bits["QN"]
                continue
            instance, pin = target
            cell, bits = flat.pins[instance]
            inner = int(pin[len("scan_in["):-1])
            inner_length, inner_inverted = self.chain(cell, inner)
            route.append((instance, inner))
            length += inner_length
            inverted ^= inner_inverted
            where = f"{instance}/scan_out[{inner}]"
            out = f"scan_out[{inner}]"
            if out not in bits or bits[out] in CONSTANTS:
                raise NetlistError(f"chain {index}: {instance}/{out} is not connected")
            net = bits[out]
            print(f"  chain {index}: {instance} ({cell} chain {inner}, {inner_length} flops)")
        if length == 0:
            raise NetlistError(f"chain {index} has no flops")
        self.chain_cache[key] = (length, inverted)
        self.routes[key] = route
        return length, inverted

    # Check that every scan enable is fed from scan_en through buffers only
    def scan_enable(self, module_name):
        flat = self.flat_of(module_name)
        drivers = self.drivers_of(module_name)
        source = flat.net("scan_en")
        good = 0
        deepest = 0
        bad = []
        for instance, (cell, bits) in flat.pins.items():
            if self.is_scan_flop(cell) or cell == CLOCK_GATE:
                pin = "SE"
            elif cell in self.modules:
                pin = "scan_en"
            else:
                continue
            net = bits.get(pin, "x")
            inverted = 0
            stop = "no driver"
            passed = set()
            while True:
                if net in CONSTANTS:
                    stop = f"constant {net}"
                    break
                root = flat.net(net)
                if root == source:
                    break
                if root in passed:
                    stop = f"loop at {root}"
                    break
                passed.add(root)
                if len(drivers.get(root, [])) != 1:
                    stop = f"{len(drivers.get(root, []))} drivers on {root}"
                    break
                driver_cell, driver, driver_pin = drivers[root][0]
                kind = self.buffer_kind(driver_cell)
                if kind is None:
                    stop = f"{driver_cell} {driver}/{driver_pin}"
                    break
                inverted ^= kind
                net = flat.pins[driver][1].get("A", "x")
            if net not in CONSTANTS and flat.net(net) == source and not inverted:
                good += 1
                deepest = max(deepest, len(passed))
            else:
                bad.append(f"{instance}/{pin} ({stop if flat.net(net) != source else 'inverted'})")
        return good, deepest, bad


def sram_ports(path):
    ports = []
    for match in re.finditer(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", Path(path).read_text()):
        direction, msb, lsb, name = match.groups()
        ports.append((name, direction, int(msb) if msb else None, int(lsb) if lsb else None))
    return ports


def prepare(source, target):
    """Copy a netlist without its physical-only cells; return the copy's text and the count dropped."""
    text = Path(source).read_text()
    modules, spans = parse_netlist(text)
    pieces = []
    last = 0
    dropped = 0
    for module, cell, name, start, end in spans:
        if PHYSICAL.match(cell):
            pieces.append(text[last:start])
            last = end
            dropped += 1
    pieces.append(text[last:])
    text = "".join(pieces)
    Path(target).write_text(text)
    return text, dropped


def wrapper(module, path):
    connections = []
    for name, direction, msb, lsb in module.ports:
        if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(f".{name}({width}'b0)")
        else:
            connections.append(f".{name}()")
    body = ",\n    ".join(connections)
    Path(path).write_text(
        "// Generated by tests/scan/scan_chains.py\n\n"
        "module scan_dut (\n"
        "  input clk,\n  input rst_n,\n  input scan_en,\n"
        "  input [7:0] scan_in,\n  output [7:0] scan_out\n);\n"
        f"  {module.name} u_dut (\n    {body}\n  );\n"
        "endmodule\n"
    )


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    lib = sub.add_parser("liberty")
    lib.add_argument("out")
    lib.add_argument("libs", nargs="+")
    trace = sub.add_parser("trace")
    trace.add_argument("level")
    trace.add_argument("out")
    trace.add_argument("--libs", nargs="+", required=True)
    trace.add_argument("--sram", required=True)
    trace.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    keep = lambda cell: not cell.startswith("ICG")

    if args.command == "liberty":
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for source in args.libs:
            name = Path(source).name.removesuffix(".gz")
            filter_liberty(source, out / name, keep)
            print(f"  {name}")
        return 0

    out = Path(args.out)
    liberty, flops = read_liberty(args.libs, keep)
    print(f"scan: {len(liberty)} cells from the Liberty files, {len(flops)} of them sequential")

    # Copy the netlists without physical cells and read them
    modules = {}
    for number, source in enumerate(args.netlists):
        target = out / f"netlist_{number}.v"
        text, dropped = prepare(source, target)
        parsed, _ = parse_netlist(text)
        modules.update(parsed)
        print(f"scan: {source}: modules {', '.join(parsed)}, {dropped} physical cells left out")
    if args.level not in modules:
        print(f"scan: ERROR no module {args.level} in the netlists")
        return 2
    design = Design(liberty, flops, modules, sram_ports(args.sram))

    # Every cell must have a model
    unknown = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in modules and cell not in liberty and cell not in (CLOCK_GATE, SRAM):
                unknown.add(cell)
    if unknown:
        print(f"scan: ERROR unknown cells: {', '.join(sorted(unknown))}")
        return 2
    for name in modules:
        count = sum(1 for cell, _, _ in modules[name].instances if design.is_scan_flop(cell))
        gates = sum(1 for cell, _, _ in modules[name].instances if cell == CLOCK_GATE)
        print(f"scan: {name}: {len(modules[name].instances)} cells, {count} scan flops, {gates} clock gates")

    # Scan enable fan-out
    enable_ok = True
    for name in modules:
        try:
            good, deepest, bad = design.scan_enable(name)
        except NetlistError as error:
            print(f"scan: ERROR {error}")
            return 2
        if bad:
            enable_ok = False
            print(f"scan: FAIL {name}: {len(bad)} of {good + len(bad)} scan enables not fed from scan_en "
                  f"through buffers: {', '.join(bad[:5])}")
        else:
            print(f"scan: {name}: scan_en reaches all {good} scan enables through buffers only, "
                  f"up to {deepest} in a row")

    # Trace the chains
    plusargs = []
    for index in range(CHAINS):
        try:
            length, inverted = design.chain(args.level, index)
            order = PARTITION_ORDER.get(args.level)
            route = design.routes[(args.level, index)]
            if order and route != [(instance, index) for instance in order]:
                passed = ", ".join(f"{instance} chain {inner}" for instance, inner in route)
                raise NetlistError(f"chain {index} runs through {passed or 'no partition'}, "
                                   f"not chain {index} of {', '.join(order)}")
            print(f"scan: chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}")
        except NetlistError as error:
            length, inverted = 0, 0
            print(f"scan: chain {index}: FAIL {error}")
        plusargs += [f"+length{index}={length}", f"+invert{index}={inverted}"]
    (out / "chains.args").write_text("\n".join(plusargs) + "\n")
    (out / "scan_enable.ok").write_text("1\n" if enable_ok else "0\n")
    wrapper(modules[args.level], out / "scan_dut.v")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"scan: ERROR {error}")
        sys.exit(2)
