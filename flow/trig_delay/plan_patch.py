#!/usr/bin/env python3
"""Plan a functional patch of the routed top from two synthesized netlists.

Synthesis maps unchanged logic differently once anything changes, so the patch is found by
function. Both netlists are simulated from the same random values at the registers, ports and
partition pins that they share, and a register, partition pin or output port whose input differs
in any vector has changed. The patched netlist's fan-in cones of those inputs are copied into the
layout, except for gates that equal a released gate cell for cell from the same inputs, and the
released gates that feed nothing unchanged any more are the dead gates. The plan is written as Tcl
lists for the layout script, which finds each object in the routed database by name. Equivalence
of the patched layout to the patched RTL is proved separately.
"""
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = set()
CLOCK_PORTS = ("clk_core", "clk_fabric")


# CELL PINS
def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin.split("[")[0])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# CELL FUNCTIONS
def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text, separator):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def read_netlist(path, module):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        sys.exit(f"plan: no module {module} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            direction = declaration.group(1)
            for name in declaration.group(5).split(","):
                name = clean(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        if re.match(r"^(wire|reg|assign|module|\()", statement):
            if statement.startswith("assign"):
                sys.exit(f"plan: assign statements are not expected in {path}: {statement[:80]}")
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"plan: cannot read statement in {path}: {statement[:120]}")
        cell, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        pins = {}
        for connection in split_top(connections, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin:
                sys.exit(f"plan: cannot read pin of {name}: {connection[:80]}")
            pin_name, expression = pin.group(1), pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [clean(part) for part in split_top(expression[1:-1], ",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin_name}[{width - 1 - index}]"] = bit
            else:
                pins[pin_name] = clean(expression)
        cells[name] = (cell, pins)
    return ports, cells


# BUFFERS
# Synthesis buffers large fanouts anew whenever a load count changes, so buffers are taken out of
# both netlists before matching: each load joins the net at the root of its buffer tree, and the
# layout's repair buffers it again.
def is_buffer(cell):
    return cell.startswith("BUF")


def remove_buffers(netlist):
    ports, cells = netlist
    through = {}
    for name, (cell, pins) in cells.items():
        if is_buffer(cell):
            through[pins["Y"]] = pins["A"]

    def root(net):
        seen = 0
        while net in through:
            net = through[net]
            seen += 1
            if seen > 1000:
                sys.exit(f"plan: buffer loop at {net}")
        return net

    kept = {}
    for name, (cell, pins) in cells.items():
        if is_buffer(cell):
            continue
        kept[name] = (cell, {pin: root(net) for pin, net in pins.items()})
    port_roots = {port: root(port) for port, direction in ports.items() if direction == "output"}
    return (ports, kept), port_roots


# CLASSES OF CELLS
def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def pin_is_output(cell, pin, outputs):
    base = pin.split("[")[0]
    return base in outputs.get(cell, set())


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


def input_key(cell, inputs):
    """Inputs in a canonical order: interchangeable pins are sorted by their nets."""
    if SYMMETRIC.match(cell):
        return tuple(sorted(net for _, net in inputs))
    groups = {}
    for pin, net in inputs:
        group = re.sub(r"\d+$", "", pin)
        groups.setdefault(group, []).append(net)
    return tuple((group, tuple(sorted(nets))) for group, nets in sorted(groups.items()))


# MATCHING
# Synthesis appends the kind of flop to a register's name ($_SDFFE_PP0P_), which can change with
# the logic in front of it, so registers are matched by the name before that suffix.
def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def counterparts(old_cells, new_cells, outputs):
    """Cells of the patched netlist that the released one holds: name in the new -> name in the old."""
    old_by_base = {}
    for name, (cell, _) in old_cells.items():
        if not combinational(cell, outputs):
            old_by_base[register_base(name)] = name
    pairs = {}
    for name, (cell, _) in new_cells.items():
        if not combinational(cell, outputs) and register_base(name) in old_by_base:
            pairs[name] = old_by_base[register_base(name)]
    return pairs


def drivers(cells, ports, outputs):
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin_is_output(cell, pin, outputs):
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("<port>", port)
    return driver


def match(old, new, outputs):
    old_ports, old_cells = old
    new_ports, new_cells = new
    new_to_old = {}

    # Boundaries: input ports, registers and partitions that both netlists hold.
    for port, direction in new_ports.items():
        if direction == "input" and old_ports.get(port) == "input":
            new_to_old[port] = port
    for name, old_name in counterparts(old_cells, new_cells, outputs).items():
        cell, pins = new_cells[name]
        old_pins = old_cells[old_name][1]
        for pin, net in pins.items():
            if pin_is_output(cell, pin, outputs) and pin in old_pins:
                new_to_old[net] = old_pins[pin]

    # Gates: a gate whose cell and mapped inputs equal an old gate's takes its outputs.
    old_index = {}
    for name, (cell, pins) in old_cells.items():
        if not combinational(cell, outputs):
            continue
        inputs = [(pin, net) for pin, net in pins.items() if not pin_is_output(cell, pin, outputs)]
        old_index.setdefault((cell, input_key(cell, inputs)), []).append(name)

    new_driver = drivers(new_cells, new_ports, outputs)
    order = topological(new_cells, new_driver, outputs)
    matched = {}
    used = set()
    for name in order:
        cell, pins = new_cells[name]
        inputs = [(pin, net) for pin, net in pins.items() if not pin_is_output(cell, pin, outputs)]
        if any(net not in new_to_old for _, net in inputs):
            continue
        key = (cell, input_key(cell, [(pin, new_to_old[net]) for pin, net in inputs]))
        candidates = old_index.get(key)
        if not candidates:
            continue
        old_name = next((candidate for candidate in candidates if candidate not in used), candidates[0])
        used.add(old_name)
        matched[name] = old_name
        old_pins = old_cells[old_name][1]
        for pin, net in pins.items():
            if pin_is_output(cell, pin, outputs):
                new_to_old[net] = old_pins[pin]
    return new_to_old, matched


def combinational(cell, outputs):
    return cell in outputs and not is_register(cell) and not cell.startswith(("sde_", "fakeram"))


def topological(cells, driver, outputs):
    gates = [name for name, (cell, _) in cells.items() if combinational(cell, outputs)]
    gate_set = set(gates)
    fanin = {}
    for name in gates:
        cell, pins = cells[name]
        fanin[name] = {driver[net][0] for pin, net in pins.items()
                       if not pin_is_output(cell, pin, outputs) and net in driver and driver[net][0] in gate_set}
    order = []
    done = set()
    pending = list(gates)
    while pending:
        ready = [name for name in pending if fanin[name] <= done]
        if not ready:
            sys.exit(f"plan: combinational loop through {pending[:5]}")
        order.extend(ready)
        done.update(ready)
        pending = [name for name in pending if name not in done]
    return order


# DATABASE NAMES
def db_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


def tcl(word):
    if re.search(r"[{}\s]", word):
        sys.exit(f"plan: name cannot be written as a Tcl word: {word}")
    return "{" + word + "}"


def cone_gates(cells, driver, outputs, nets, stop):
    """Gates in the fan-in of nets, up to registers, ports, partitions and nets in stop."""
    gates = set()
    todo = list(nets)
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen or net in stop:
            continue
        seen.add(net)
        source = driver.get(net)
        if not source or source[0] == "<port>":
            continue
        cell, pins = cells[source[0]]
        if not combinational(cell, outputs):
            continue
        gates.add(source[0])
        for pin, input_net in pins.items():
            if not pin_is_output(cell, pin, outputs):
                todo.append(input_net)
    return gates


def simulate(cells, driver, outputs, functions, boundary, mask):
    values = dict(boundary)
    for name in topological(cells, driver, outputs):
        cell, pins = cells[name]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not pin_is_output(cell, pin, outputs)}
        for pin, net in pins.items():
            if pin_is_output(cell, pin, outputs):
                values[net] = eval(functions[cell][pin], {}, inputs) & mask
    return values


# PROOF
# The inputs found unchanged by simulation are proved unchanged with ABC's combinational
# equivalence check, on both netlists cut at the shared boundaries. An input that it finds
# different joins the changed ones, and the check runs again.
def truth_rows(code, pins):
    rows = []
    for value in range(1 << len(pins)):
        inputs = {pin: -((value >> index) & 1) for index, pin in enumerate(pins)}
        if eval(code, {}, inputs) & 1:
            rows.append("".join(str((value >> index) & 1) for index in range(len(pins))))
    return rows


def write_blif(path, cells, outputs, functions, boundary_names, sink_names):
    names = {}

    def blif_net(net):
        if net in boundary_names:
            return boundary_names[net]
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    inputs = sorted(set(boundary_names.values()))
    lines = [".model cut", ".inputs " + " ".join(inputs), ".outputs " + " ".join(sorted(sink_names))]
    for name, (cell, pins) in cells.items():
        if not combinational(cell, outputs):
            continue
        in_pins = sorted(pin for pin in pins if not pin_is_output(cell, pin, outputs))
        for pin, net in pins.items():
            if not pin_is_output(cell, pin, outputs):
                continue
            lines.append(".names " + " ".join([blif_net(pins[p]) for p in in_pins] + [blif_net(net)]))
            rows = truth_rows(functions[cell][pin], in_pins)
            lines.extend(f"{row} 1" if in_pins else "1" for row in rows)
    for sink, net in sorted(sink_names.items()):
        lines.append(f".names {blif_net(net)} {sink}")
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as blif:
        blif.write("\n".join(lines) + "\n")


def prove(old, new, outputs, functions, old_bounds, new_bounds, old_sinks, new_sinks):
    """ABC's verdict on the sinks: the names it finds different, or [] when all are equal."""
    with tempfile.TemporaryDirectory() as folder:
        write_blif(f"{folder}/released.blif", old[1], outputs, functions, old_bounds, old_sinks)
        write_blif(f"{folder}/patched.blif", new[1], outputs, functions, new_bounds, new_sinks)
        result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/released.blif {folder}/patched.blif"],
                                capture_output=True, text=True, timeout=1800)
    text = result.stdout
    if "Networks are equivalent" in text:
        return []
    found = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
    if not found:
        sys.exit("plan: ABC gave no verdict:\n" + text[-2000:])
    return found.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="netlist the routed layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and partition LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the functions")
    parser.add_argument("--top", default="sde_top")
    parser.add_argument("--prefix", default="eco_td_", help="name prefix of new gates and nets")
    parser.add_argument("--vectors", type=int, default=1024, help="random vectors, a multiple of 64")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        lefs.extend(sorted(glob.glob(pattern)))
    outputs = read_lef_outputs(lefs)
    liberty_files = []
    for pattern in args.liberty:
        liberty_files.extend(sorted(glob.glob(pattern)))
    functions = read_liberty_functions(liberty_files)

    escaped_old = escaped_names(args.released)
    escaped_new = escaped_names(args.patched)
    old, old_port_roots = remove_buffers(read_netlist(args.released, args.top))
    new, new_port_roots = remove_buffers(read_netlist(args.patched, args.top))
    old_ports, old_cells = old
    new_ports, new_cells = new
    missing = {cell for cell, _ in list(old_cells.values()) + list(new_cells.values()) if cell not in outputs}
    if missing:
        sys.exit(f"plan: no LEF for {sorted(missing)}")
    missing = {cell for cell, _ in list(old_cells.values()) + list(new_cells.values())
               if combinational(cell, outputs) and cell not in functions}
    if missing:
        sys.exit(f"plan: no Liberty function for {sorted(missing)}")
    if old_ports != new_ports:
        sys.exit("plan: the patched top has other ports")

    pairs = counterparts(old_cells, new_cells, outputs)
    kept = set(pairs.values())
    added_registers = sorted(name for name, (cell, _) in new_cells.items() if is_register(cell) and name not in pairs)
    removed = sorted(name for name, (cell, _) in old_cells.items() if not combinational(cell, outputs) and name not in kept)
    if removed:
        sys.exit(f"plan: registers or partitions of the released netlist are gone: {removed[:10]}")
    old_driver = drivers(old_cells, old_ports, outputs)
    new_driver = drivers(new_cells, new_ports, outputs)

    # SINKS BY FUNCTION
    # The same random value drives a port or shared register output in both netlists; new
    # registers get values of their own. Clock pins are left out.
    generator = random.Random(1)
    words = max(1, args.vectors // 64)
    mask = (1 << 64 * words) - 1
    old_boundary = {}
    new_boundary = {}
    for port, direction in sorted(new_ports.items()):
        if direction == "input" and port not in CLOCK_PORTS:
            value = generator.getrandbits(64 * words)
            old_boundary[port] = value
            new_boundary[port] = value
    for name, old_name in sorted(pairs.items()):
        cell, pins = new_cells[name]
        old_pins = old_cells[old_name][1]
        for pin, net in sorted(pins.items()):
            if pin_is_output(cell, pin, outputs):
                value = generator.getrandbits(64 * words)
                new_boundary[net] = value
                old_boundary[old_pins[pin]] = value
    for name in added_registers:
        cell, pins = new_cells[name]
        for pin, net in sorted(pins.items()):
            if pin_is_output(cell, pin, outputs):
                new_boundary[net] = generator.getrandbits(64 * words)
    old_values = simulate(old_cells, old_driver, outputs, functions, old_boundary, mask)
    new_values = simulate(new_cells, new_driver, outputs, functions, new_boundary, mask)

    changed = []                     # (name in the released netlist, pin, net in the patched one)
    unchanged_old_nets = []
    for name, old_name in sorted(pairs.items()):
        cell, pins = new_cells[name]
        old_pins = old_cells[old_name][1]
        for pin, net in sorted(pins.items()):
            if pin_is_output(cell, pin, outputs) or pin == "CLK" or net in CLOCK_PORTS:
                continue
            if pin not in old_pins:
                sys.exit(f"plan: {name}/{pin} is new")
            if new_values.get(net) != old_values.get(old_pins[pin]):
                changed.append((old_name, pin, net))
            else:
                unchanged_old_nets.append(old_pins[pin])
    changed_ports = []
    for port, direction in sorted(new_ports.items()):
        if direction != "output":
            continue
        if new_values.get(new_port_roots[port]) != old_values.get(old_port_roots[port]):
            changed_ports.append(port)
        else:
            unchanged_old_nets.append(old_port_roots[port])
    # Proof of the unchanged inputs, with each one that fails moved to the changed ones.
    old_bounds = {}
    new_bounds = {}
    for port, direction in new_ports.items():
        if direction == "input" and port not in CLOCK_PORTS:
            old_bounds[port] = new_bounds[port] = "p_" + sanitize(port)
    for name, old_name in pairs.items():
        cell, pins = new_cells[name]
        old_pins = old_cells[old_name][1]
        for pin, net in pins.items():
            if pin_is_output(cell, pin, outputs):
                old_bounds[old_pins[pin]] = new_bounds[net] = "r_" + sanitize(f"{old_name}/{pin}")
    for name in added_registers:
        cell, pins = new_cells[name]
        for pin, net in pins.items():
            if pin_is_output(cell, pin, outputs):
                new_bounds[net] = "n_" + sanitize(f"{name}/{pin}")
    for extra in set(new_bounds.values()) - set(old_bounds.values()):
        old_bounds[extra] = extra
    for extra in set(old_bounds.values()) - set(new_bounds.values()):
        new_bounds[extra] = extra
    unchanged = {}
    for name, old_name in pairs.items():
        cell, pins = new_cells[name]
        old_pins = old_cells[old_name][1]
        for pin, net in pins.items():
            if pin_is_output(cell, pin, outputs) or pin == "CLK" or net in CLOCK_PORTS:
                continue
            if (old_name, pin, net) not in changed:
                unchanged["s_" + sanitize(f"{old_name}/{pin}")] = (old_name, pin, net, old_pins[pin])
    for port, direction in new_ports.items():
        if direction == "output" and port not in changed_ports:
            unchanged["o_" + sanitize(port)] = ("<port>", port, new_port_roots[port], old_port_roots[port])
    proof_rounds = 0
    while True:
        proof_rounds += 1
        failing = prove(old, new, outputs, functions, old_bounds, new_bounds,
                        {sink: item[3] for sink, item in unchanged.items()},
                        {sink: item[2] for sink, item in unchanged.items()})
        if not failing:
            break
        for sink in failing:
            if sink not in unchanged:
                sys.exit(f"plan: ABC names an unknown output {sink}")
            name, pin, net, old_net = unchanged.pop(sink)
            if name == "<port>":
                changed_ports.append(pin)
            else:
                changed.append((name, pin, net))
        if proof_rounds > 200:
            sys.exit("plan: the proof does not settle")
    unchanged_old_nets = [item[3] for item in unchanged.values()]

    new_sink_nets = [net for _, _, net in changed] + [new_port_roots[port] for port in changed_ports]
    for name in added_registers:
        cell, pins = new_cells[name]
        new_sink_nets.extend(net for pin, net in pins.items()
                             if not pin_is_output(cell, pin, outputs) and net not in CLOCK_PORTS)

    # CONES
    # Nets that equal a released net cell for cell are taken from the layout; the rest of the
    # changed inputs' cones is copied.
    new_to_old, matched = match(old, new, outputs)
    new_gates = sorted(cone_gates(new_cells, new_driver, outputs, new_sink_nets, set(new_to_old)))
    live = cone_gates(old_cells, old_driver, outputs, unchanged_old_nets, set())
    used_old = set()

    def source(net):
        if net in CLOCK_PORTS:
            return f"clock {tcl(net)}"
        if net in new_to_old:
            old_net = new_to_old[net]
            name, pin = old_driver[old_net]
            if name == "<port>":
                return f"port {tcl(pin)}"
            used_old.add(name)
            return f"pin {tcl(db_name(name, name in escaped_old))} {tcl(pin)} {tcl(db_name(old_net, old_net in escaped_old))}"
        if net not in new_driver:
            sys.exit(f"plan: net {net} of the patched netlist has no driver")
        return f"net {tcl(args.prefix + sanitize(net))}"

    new_nets = set()
    cell_lines = []
    for name in new_gates + added_registers:
        cell, pins = new_cells[name]
        instance = db_name(name, name in escaped_new) if name in added_registers else args.prefix + sanitize(name)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin_is_output(cell, pin, outputs):
                new_nets.add(args.prefix + sanitize(net))
                connections.append(f"{{{pin} {{net {tcl(args.prefix + sanitize(net))}}}}}")
            else:
                connections.append(f"{{{pin} {{{source(net)}}}}}")
        kind = "register" if name in added_registers else "gate"
        cell_lines.append(f"  {{{tcl(instance)} {cell} {kind} {{{' '.join(connections)}}}}}")
    rewire_lines = [f"  {{{tcl(db_name(name, name in escaped_old))} {pin} {{{source(net)}}}}}" for name, pin, net in changed]
    port_lines = [f"  {{{tcl(port)} {{{source(new_port_roots[port])}}}}}" for port in changed_ports]

    # Dead gates: released gates that feed no unchanged input and are no source of the patch.
    dead_gates = sorted(name for name, (cell, _) in old_cells.items()
                        if combinational(cell, outputs) and name not in live and name not in used_old)

    lines = ["# generated by flow/trig_delay/plan_patch.py", ""]
    lines.append("set eco_remove {")
    lines.extend("  " + tcl(db_name(name, name in escaped_old)) for name in dead_gates)
    lines.append("}")
    lines.append("set eco_cells {")
    lines.extend(cell_lines)
    lines.append("}")
    lines.append("set eco_rewire {")
    lines.extend(rewire_lines)
    lines.append("}")
    lines.append("set eco_port_rewire {")
    lines.extend(port_lines)
    lines.append("}")
    lines.append("set eco_nets {")
    lines.extend("  " + tcl(net) for net in sorted(new_nets))
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"released netlist: {len(old_cells)} cells; patched netlist: {len(new_cells)} cells, buffers left out\n")
        report.write(f"random vectors: {64 * words}; equivalence rounds of ABC to prove the rest unchanged: {proof_rounds}\n")
        report.write(f"changed register and partition inputs: {len(changed)}\n")
        for name, pin, _ in changed:
            report.write(f"  changed {name}/{pin}\n")
        report.write(f"changed output ports: {len(changed_ports)}\n")
        for port in changed_ports:
            report.write(f"  changed port {port}\n")
        report.write(f"new registers: {len(added_registers)}\n")
        report.write(f"new gates: {len(new_gates)}\n")
        report.write(f"released gates used by the patch: {len(used_old)}\n")
        report.write(f"dead gates: {len(dead_gates)}\n")
        cells_by_type = {}
        for name in new_gates + added_registers:
            cells_by_type[new_cells[name][0]] = cells_by_type.get(new_cells[name][0], 0) + 1
        for cell, count in sorted(cells_by_type.items()):
            report.write(f"  new {cell}: {count}\n")
    print(open(args.report).read(), end="")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def escaped_names(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            for found in re.findall(r"\\(\S+)", line):
                names.add(found)
    return names


if __name__ == "__main__":
    main()
