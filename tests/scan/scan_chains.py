import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL|SDF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


# NETLIST READER
def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(COMMENT.sub("", handle.read()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in "(,":
                        module.ports.append(tokens[position].lstrip("\\"))
                    position += 1
            position = tokens.index(";", position) + 1
            position = read_body(tokens, position, module)
            modules[module.name] = module
    return modules


def read_body(tokens, position, module):
    pending = []
    while tokens[position] != "endmodule":
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = statement[1:]
            bus = None
            if names and names[0] == "[":
                bus = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if bus:
                    module.ranges[name] = bus
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            target, _ = parse_expression(statement, 1, module)
            source, _ = parse_expression(statement, equal + 1, module)
            pending.append(("assign", target, source))
        else:
            pending.append(("instance", statement))
    for entry in pending:
        if entry[0] == "assign":
            _, target, source = entry
            for bit_target, bit_source in zip(target, source):
                instance = Instance(f"assign:{bit_target}", "assign")
                instance.pins = {"A": bit_source, "Y": bit_target}
                module.instances[instance.name] = instance
        else:
            statement = entry[1]
            instance = Instance(statement[1].lstrip("\\"), statement[0])
            cursor = 3
            while cursor < len(statement) - 1:
                if statement[cursor] == ".":
                    pin = statement[cursor + 1].lstrip("\\")
                    cursor += 3
                    if statement[cursor] == ")":
                        bits = []
                    else:
                        bits, cursor = parse_expression(statement, cursor, module)
                    instance.pins[pin] = bits
                cursor += 1
            module.instances[instance.name] = instance
    return position + 1


def connect(modules):
    for module in modules.values():
        for instance in module.instances.values():
            child = modules.get(instance.cell)
            flat = {}
            for pin, bits in instance.pins.items():
                if isinstance(bits, str):
                    flat[pin] = bits
                    continue
                names = child.bits(pin) if child else [pin] if len(bits) == 1 else \
                    [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for name, bit in zip(names, bits):
                    flat[name] = bit
            instance.pins = flat
            for pin, net in flat.items():
                base = pin.split("[")[0]
                output = child.directions.get(base) == "output" if child else base in OUTPUT_PINS
                if output:
                    module.drivers[net] = (instance, pin)
                else:
                    module.loads[net].append((instance, pin))


# CHAIN TRACING
class ChainError(Exception):
    pass


def next_stages(module, modules, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        base = current.split("[")[0]
        if module.directions.get(base) == "output" and base == "scan_out":
            found.append(("port", current, inverted))
        for instance, pin in module.loads.get(current, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append(("flop", instance, inverted))
            elif cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                stack.append((instance.pins["Y"], inverted))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((instance.pins["Y"], inverted ^ 1))
            elif cell in modules and pin.startswith("scan_in["):
                found.append(("partition", (instance, int(pin[8:-1])), inverted))
    return found


def clock_root(module, net, cache):
    start = net
    for _ in range(64):
        if net in cache:
            break
        driver = module.drivers.get(net)
        if driver is None:
            cache[start] = net
            return net
        instance, pin = driver
        cell = instance.cell
        if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
            net = instance.pins["A"]
        elif CLOCK_GATE.match(cell):
            net = instance.pins["CLK"]
        else:
            cache[start] = f"{cell} {instance.name}"
            return cache[start]
    cache[start] = cache.get(net, net)
    return cache[start]


def trace(module, modules, traced):
    if module.name in traced:
        return traced[module.name]
    scan_in = module.bits("scan_in")
    count = len(scan_in)
    chains = []
    errors = []
    owner = {}
    clock_cache = {}
    for chain in range(count):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        flops = 0
        route = []
        clocks = set()
        try:
            while True:
                stages = next_stages(module, modules, net)
                if not stages:
                    tied = module.drivers.get(f"scan_out[{chain}]")
                    if length == 0 and tied and tied[0].cell.startswith("TIE"):
                        raise ChainError(f"scan_out[{chain}] is tied off and scan_in[{chain}] reaches no scan "
                                         "flop, so the chain is not stitched in this netlist")
                    raise ChainError(f"net {net} after {length} flops reaches no scan flop and no scan_out")
                if len(stages) > 1:
                    names = ", ".join(describe(stage) for stage in stages[:4])
                    raise ChainError(f"net {net} after {length} flops branches to {names}")
                kind, target, inverted = stages[0]
                inversions += inverted
                if kind == "port":
                    if target != f"scan_out[{chain}]":
                        raise ChainError(f"ends at {target}, not at scan_out[{chain}]")
                    break
                if kind == "flop":
                    if target.name in owner:
                        raise ChainError(f"reaches {target.name} a second time (chain {owner[target.name]})")
                    owner[target.name] = chain
                    length += 1
                    flops += 1
                    inversions += 1
                    clocks.add(clock_root(module, target.pins["CLK"], clock_cache))
                    net = target.pins["QN"]
                else:
                    instance, inner = target
                    child = trace(modules[instance.cell], modules, traced)
                    if child["errors"]:
                        raise ChainError(f"passes {instance.name}, whose chain {inner} is broken")
                    part = child["chains"][inner]
                    length += part["length"]
                    inversions += part["inversions"]
                    route.append(f"{instance.name}:{inner}")
                    for port in part["clocks"]:
                        clocks.add(clock_root(module, instance.pins.get(port, port), clock_cache))
                    net = instance.pins[f"scan_out[{inner}]"]
        except ChainError as error:
            errors.append(f"chain {chain}: {error}")
            length = None
        chains.append({"chain": chain, "length": length, "own": flops, "inversions": inversions,
                       "route": route, "clocks": sorted(clocks)})
    scan_flops = [name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.cell)]
    plain_flops = [name for name, instance in module.instances.items()
                   if PLAIN_FLOP.match(instance.cell) and not SCAN_FLOP.match(instance.cell)]
    result = {"chains": chains, "errors": errors, "scan_flops": scan_flops, "plain_flops": plain_flops,
              "chained": len(owner)}
    traced[module.name] = result
    return result


def describe(stage):
    kind, target, _ = stage
    if kind == "flop":
        return target.name
    if kind == "partition":
        return f"{target[0].name} scan_in[{target[1]}]"
    return target


# CHECKS AGAINST THE STITCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--even-split", action="store_true",
                        help="own chains are cut evenly from all scan flops, as the partition stitch does")
    parser.add_argument("--partition", help="instance name pattern with {index}, one per group of chains")
    parser.add_argument("--table", required=True, help="chain, length and inversion parity, one chain a line")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"SCAN CHAINS FAIL: no module {arguments.top} in {' '.join(arguments.netlists)}")
    connect(modules)
    result = trace(modules[arguments.top], modules, {})
    errors = list(result["errors"])
    chains = result["chains"]
    own = [entry for entry in chains if not entry["route"]]
    scan_total = len(result["scan_flops"])
    if scan_total == 0 and result["plain_flops"]:
        errors.append(f"{arguments.top} has no scan flops among its {len(result['plain_flops'])} flops, "
                      "so its own chains are not stitched in this netlist")
    if result["chained"] != scan_total:
        errors.append(f"{result['chained']} of {scan_total} scan flops of {arguments.top} are on a chain")
    if arguments.even_split and not errors:
        for index, entry in enumerate(own):
            expected = (index + 1) * scan_total // len(own) - index * scan_total // len(own)
            if entry["own"] != expected:
                errors.append(f"chain {entry['chain']}: {entry['own']} flops, the stitch cuts {expected}")
    if arguments.partition:
        top = modules[arguments.top]
        first = top.instances.get(arguments.partition.format(index=0))
        if first is None or first.cell not in modules:
            sys.exit(f"SCAN CHAINS FAIL: no partition {arguments.partition.format(index=0)} in {arguments.top}")
        per_partition = len(modules[first.cell].bits("scan_in"))
        for entry in chains:
            name = arguments.partition.format(index=entry["chain"] // per_partition)
            if name not in top.instances or entry["length"] is None:
                continue
            expected = f"{name}:{entry['chain'] % per_partition}"
            if entry["route"] != [expected] or entry["own"]:
                errors.append(f"chain {entry['chain']}: runs through {' '.join(entry['route']) or 'no partition'} "
                              f"and {entry['own']} flops of the top, not through {expected} alone")
    for entry in chains:
        if len(entry["clocks"]) > 1:
            errors.append(f"chain {entry['chain']}: mixes clocks {', '.join(entry['clocks'])}")

    for entry in chains:
        if entry["length"] is None:
            continue
        route = " ".join(entry["route"]) or "-"
        print(f"chain {entry['chain']:3d}: {entry['length']:5d} flops ({entry['own']} own), "
              f"{entry['inversions']:5d} inversions, through {route}, clock {' '.join(entry['clocks'])}")
    print(f"{result['chained']} of {scan_total} scan flops of {arguments.top} on its chains, "
          f"{len(result['plain_flops'])} flops without scan")
    # A chain that could not be traced gets length 0, so that the simulation still runs the others.
    with open(arguments.table, "w") as handle:
        for entry in chains:
            handle.write(f"{entry['chain']} {entry['length'] or 0} {entry['inversions'] % 2}\n")
    for error in errors:
        print(f"SCAN CHAINS FAIL: {error}")
    if errors:
        sys.exit(1)
    print(f"SCAN CHAINS PASS: {len(chains)} chains traced from scan_in to scan_out")


if __name__ == "__main__":
    main()
