#!/usr/bin/env python3
"""Clock paths of one fast domain for the timed capture check"""

import argparse
import re
import sys
from collections import deque

MODULE = re.compile(r"^\s*module\s+(\w+)")
OUTPUT = re.compile(r"^\s*output\s+([^;]+);")
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(\([^()]*\))(?:\s+(\([^()]*\)))?\s*\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([^()]*\))(?:\s+(\([^()]*\)))?\s*\)")
SPECIFY_PATH = re.compile(r"^\s*(?:if\s*\((.*)\)\s*|(ifnone)\s+)?\((?:(posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)[^=]*=\s*0\s*;\s*$")
CLOCK_BUFFERS = ("BUF", "INV", "HB")
REGISTERS = ("DFF", "SDF")
# on-chip variation of the mode constraints
DERATE_EARLY = 0.95
DERATE_LATE = 1.05


def fail(message):
    sys.exit(f"occ_timed_extract: {message}")


# cell models
def read_models(paths):
    outputs = {}
    text = {}
    for path in paths:
        module = None
        lines = []
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    lines = []
                if module:
                    lines.append(line)
                    match = OUTPUT.match(line)
                    if match:
                        names = re.sub(r"\[[^]]*\]", "", match.group(1))
                        outputs[module].update(name.strip() for name in names.split(",") if name.strip())
                    if line.strip().startswith("endmodule"):
                        text[module] = "".join(lines)
                        module = None
    return outputs, text


# flat netlist
def split_statements(body):
    statement = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1


def split_pins(text):
    pins = {}
    index = 0
    while index < len(text):
        if text[index] != ".":
            if not text[index].isspace() and text[index] != ",":
                fail(f"unparsed pin list near: {text[index:index + 60]}")
            index += 1
            continue
        match = re.match(r"\.(\w+)\s*\(", text[index:])
        if not match:
            fail(f"unparsed pin near: {text[index:index + 60]}")
        pin = match.group(1)
        index += match.end()
        depth = 1
        start = index
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[pin] = text[start:index - 1].strip()
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header_end = text.index(";")
    body = text[header_end + 1:text.rindex("endmodule")]
    ports = {}
    cells = {}
    for statement in split_statements(body):
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = PORT_DECLARATION.match(statement)
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        if word in ("wire", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        name = match.group(2).lstrip("\\").strip()
        cells[name] = (match.group(1), split_pins(match.group(3)))
    return ports, cells


def net_name(expression):
    return expression.lstrip("\\").strip()


def plain_name(name):
    return name.replace(".", "__").replace("[", "_").replace("]", "_")


# SDF of the chosen cells and their nets
def sdf_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_split_pin(name):
    # the last unescaped divider separates instance and pin
    for index in range(len(name) - 1, -1, -1):
        if name[index] == "." and (index == 0 or name[index - 1] != "\\"):
            return sdf_unescape(name[:index]), name[index + 1:]
    return None, sdf_unescape(name)


def pick(triple, choice):
    inner = triple.strip()[1:-1].strip()
    if not inner:
        return None
    parts = inner.split(":")
    if len(parts) != 3:
        fail(f"unexpected SDF value {triple}")
    value = {"min": parts[0], "typ": parts[1], "max": parts[2]}[choice]
    if not value:
        fail(f"no {choice} value in {triple}")
    return float(value)


def early_and_late(triple):
    if not triple.strip()[1:-1].strip():
        return None
    return {choice: pick(triple, choice) for choice in ("min", "max")}


def read_sdf(path, instances, skipped):
    header = []
    interconnects = []
    delays = {name: [] for name in instances}
    cell_types = {}
    current = None
    condition = None
    checks = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None and not interconnects and stripped.startswith(("(SDFVERSION", "(DESIGN", "(DIVIDER", "(VOLTAGE", "(PROCESS", "(TEMPERATURE", "(TIMESCALE")):
                header.append(stripped)
            if stripped.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(stripped)
                if not match:
                    fail(f"unparsed SDF line: {stripped}")
                source = sdf_split_pin(match.group(1))
                sink = sdf_split_pin(match.group(2))
                if sink[0] in instances and (source[0] is None or source[0] in instances) and sink not in skipped:
                    interconnects.append((source, sink, early_and_late(match.group(3)),
                                          early_and_late(match.group(4) or match.group(3))))
                continue
            if stripped.startswith("(CELLTYPE"):
                cell_type = stripped.split('"')[1]
                checks = False
                continue
            if stripped.startswith("(INSTANCE"):
                name = sdf_unescape(stripped[len("(INSTANCE"):-1].strip())
                current = name if name in instances else None
                if current:
                    cell_types[current] = cell_type
                continue
            if current is None or checks:
                continue
            if stripped.startswith("(TIMINGCHECK"):
                checks = True
                continue
            if stripped.startswith("(COND"):
                condition = stripped[len("(COND"):].strip()
                continue
            if stripped.startswith("(IOPATH"):
                match = IOPATH.match(stripped)
                if not match:
                    fail(f"unparsed SDF line in {current}: {stripped}")
                delays[current].append((condition, match.group(1), match.group(2), early_and_late(match.group(3)),
                                        early_and_late(match.group(4) or match.group(3))))
                condition = None
                continue
            if stripped not in ("(DELAY", "(ABSOLUTE", ")", "(CELL"):
                fail(f"unparsed SDF line in {current}: {stripped}")
    if "(TIMESCALE 1ps)" not in header:
        fail(f"{path} is not in picoseconds")
    return header, interconnects, delays, cell_types


def take_column(interconnects, delays, choice):
    def value(pair):
        return None if pair is None else pair[choice]

    return ([(source, sink, value(rise), value(fall)) for source, sink, rise, fall in interconnects],
            {name: [(condition, source, sink, value(rise), value(fall)) for condition, source, sink, rise, fall in arcs]
             for name, arcs in delays.items()})


def single(pair, choice):
    value = value_text(pick(f"({pair})", choice))
    return f"{value}:{value}:{value}"


def normal_condition(text):
    text = re.sub(r"\s+", "", text)
    while text.startswith("(") and text.endswith(")"):
        depth = 0
        for index, char in enumerate(text):
            depth += char == "("
            depth -= char == ")"
            if depth == 0 and index < len(text) - 1:
                return text
        text = text[1:-1]
    return text


def value_text(value):
    return f"{value:.4f}"


# A cell whose SDF has state-dependent arcs gets a model of its own with every arc's delay written in,
# because the simulator's SDF reader rejects COND. Its IOPATH entries then leave the annotated file.
def specialize(model, module, delays, instance):
    plain = {}
    conditional = {}
    for condition, source, sink, rise, fall in delays:
        key = (source.strip("()").split()[-1], sink)
        if condition is None:
            plain[key] = (rise, fall)
        else:
            conditional[(normal_condition(condition),) + key] = (rise, fall)
    used = set()
    lines = []
    pending = None
    for line in model.splitlines():
        if pending is not None:
            line = pending + " " + line.strip()
            pending = None
        if re.match(r"^\s*if\s*\(.*\)\s*$", line):
            pending = line.rstrip()
            continue
        match = SPECIFY_PATH.match(line)
        if match:
            key = (match.group(4), match.group(5))
            if key not in plain:
                fail(f"{instance}: no SDF delay for {key[0]} -> {key[1]}")
            rise, fall = plain[key]
            if match.group(1) is not None:
                condition_key = (normal_condition(match.group(1)),) + key
                if condition_key in conditional:
                    used.add(condition_key)
                    rise = conditional[condition_key][0] if conditional[condition_key][0] is not None else rise
                    fall = conditional[condition_key][1] if conditional[condition_key][1] is not None else fall
            if rise is None or fall is None:
                fail(f"{instance}: {key[0]} -> {key[1]} lacks a rise or fall delay")
            line = re.sub(r"=\s*0\s*;", f"= ({value_text(rise)}, {value_text(fall)});", line)
        lines.append(line)
    missing = set(conditional) - used
    if missing:
        fail(f"{instance}: SDF conditions without a model path: {sorted(missing)}")
    text = "\n".join(lines) + "\n"
    return re.sub(r"^(\s*module\s+)\w+", r"\g<1>" + module, text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--domain", required=True, choices=("spec", "fit"))
    parser.add_argument("--pick", required=True, choices=("min", "max"))
    parser.add_argument("--leaf", help="leaf register, by default the deepest one below the root gate")
    parser.add_argument("--spoil-window", action="store_true", help="load the pulse register with 01")
    parser.add_argument("--pulse-gate-test-low", action="store_true",
                        help="tie the test enable of the controller's pulse gate low, as in the RTL")
    parser.add_argument("--out", required=True, help="folder for the netlist, SDF and models")
    args = parser.parse_args()

    outputs, model_text = read_models(args.models)
    ports, cells = read_netlist(args.netlist)
    print(f"Read {len(cells)} cells and {len(ports)} port bits from {args.netlist}")

    # find each net's driver and loads
    driver = {}
    loads = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            fail(f"no model for {name} of type {master}")
        for pin, expression in pins.items():
            if expression.startswith("{") or not expression:
                continue
            net = net_name(expression)
            if pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    controller = f"u_occ_{args.domain}"
    root_gate = f"u_root_gate_{args.domain}.u_icg"
    if root_gate not in cells:
        fail(f"no root gate {root_gate}")
    root_output = net_name(cells[root_gate][1]["GCLK"])

    # walk the gated tree through buffers and inverters to its registers
    depth = {root_output: 0}
    parent = {}
    queue = deque([root_output])
    leaves = []
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if master.startswith(CLOCK_BUFFERS):
                output_pin = next(iter(outputs[master]))
                if output_pin not in cells[name][1]:
                    continue
                output = net_name(cells[name][1][output_pin])
                if output not in depth:
                    depth[output] = depth[net] + 1
                    parent[output] = (name, net)
                    queue.append(output)
            elif master.startswith(REGISTERS) and pin == "CLK":
                leaves.append((depth[net], name))
    if not leaves:
        fail(f"no register below {root_gate}")
    if args.leaf:
        matches = [leaf for leaf in leaves if leaf[1] == args.leaf]
        if not matches:
            fail(f"{args.leaf} is not a register below {root_gate} through buffers")
        leaf = matches[0][1]
    else:
        deepest = max(level for level, _ in leaves)
        leaf = sorted(name for level, name in leaves if level == deepest)[0]
    print(f"{len(leaves)} registers below {root_gate} through buffers, leaf {leaf}")

    # take the fan-in of the leaf clock pin back to the ports
    # The root gate's enable is left as an input, because test_mode opens the gate through its test
    # enable and the enable logic reaches far into the domain.
    cut = {(root_gate, "ENA")}
    chosen = {leaf}
    inputs = set()
    pending = deque([net_name(cells[leaf][1]["CLK"])])
    seen = set()
    while pending:
        net = pending.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            inputs.add(net)
            continue
        if net not in driver:
            fail(f"net {net} has no driver")
        name = driver[net][0]
        chosen.add(name)
        master, pins = cells[name]
        for pin, expression in pins.items():
            if pin in outputs[master] or (name, pin) in cut:
                continue
            pending.append(net_name(expression))
    missing = [name for name in cells if name.startswith(controller + ".") and name not in chosen]
    if missing:
        fail(f"controller cells outside the fan-in of the leaf: {missing}")
    if root_gate not in chosen:
        fail(f"{root_gate} is not on the clock path of {leaf}")

    # list the clock path from the root gate to the leaf
    path = []
    net = net_name(cells[leaf][1]["CLK"])
    while net in parent:
        name, net = parent[net]
        path.append(name)
    path.reverse()

    # The simulator splits SDF instance names at every dot, even an escaped one, so each instance
    # takes a plain name of its own.
    names = {name: plain_name(name) for name in chosen}
    if len(set(names.values())) != len(names):
        fail("instance names collide once made plain")

    # tie the spoiled pins low, when asked
    ties = {}
    if args.spoil_window:
        target = f"{controller}.pulse_window[1]_reg"
        if target not in cells:
            fail(f"no {target} to spoil")
        ties[(target, "D")] = "spoil_low"
    if args.pulse_gate_test_low:
        ties[(f"{controller}.u_pulse_gate.u_icg", "SE")] = "spoil_low"

    # Drop the SDF wires into the pins that the testbench drives, because Icarus rejects a wire whose
    # sink is no longer on its source's net. The leaf's SE pin can sit on the scan_en port net.
    driven = set(ties) | cut
    driven.update((leaf, pin) for pin in cells[leaf][1] if pin != "CLK" and pin not in outputs[cells[leaf][0]])

    # read the SDF of the chosen cells and write the models of state-dependent cells
    header, sdf_wires, sdf_arcs, cell_types = read_sdf(args.sdf, set(chosen), driven)
    columns = {choice: take_column(sdf_wires, sdf_arcs, choice) for choice in ("min", "max")}
    interconnects, delays = columns[args.pick]
    for name in chosen:
        if name not in cell_types and cells[name][0].startswith(("TIEHI", "TIELO")):
            continue
        if cell_types.get(name) != cells[name][0]:
            fail(f"SDF cell type of {name} is {cell_types.get(name)}, netlist has {cells[name][0]}")
    special = {}
    with open(f"{args.out}/cell_models.v", "w") as handle:
        handle.write(f"// State-dependent cells of clk_{args.domain}, generated by occ_timed_extract.py from {args.sdf}\n")
        for name in sorted(chosen):
            if any(condition is not None for condition, *_ in delays[name]):
                master = cells[name][0]
                special[name] = f"{master}__{names[name]}"
                text = specialize(model_text[master], special[name], delays[name], name)
                handle.write("`timescale 1ps/1fs\n`celldefine\n" + text + "`endcelldefine\n")

    # every input pin of the paths must have its wire delay
    wired = {sink for _, sink, _, _ in interconnects}
    for name in chosen:
        master, pins = cells[name]
        for pin in pins:
            if pin in outputs[master] or (name, pin) in ties or (name, pin) in cut:
                continue
            if name == leaf and pin != "CLK":
                continue
            if (name, pin) not in wired:
                fail(f"no SDF wire delay into {name}.{pin}")

    # write the netlist
    module = f"occ_paths_{args.domain}"
    cut_inputs = sorted(net_name(cells[name][1][pin]) for name, pin in cut)
    port_list = sorted(inputs) + cut_inputs + ["leaf_low"] + (["spoil_low"] if ties else [])
    nets = set()
    body = []
    for name in sorted(chosen):
        master, pins = cells[name]
        connections = []
        for pin, expression in pins.items():
            if expression.startswith("{"):
                fail(f"bus pin {name}.{pin} on a clock path")
            net = net_name(expression)
            if (name, pin) in ties:
                connections.append(f".{pin}({ties[(name, pin)]})")
                continue
            if name == leaf and pin != "CLK" and pin not in outputs[master]:
                connections.append(f".{pin}(leaf_low)")
                continue
            if net in inputs or net in cut_inputs:
                connections.append(f".{pin}({plain_name(net)})")
                continue
            if pin not in outputs[master] and driver.get(net, (None,))[0] not in chosen:
                fail(f"{name}.{pin} reads {net} from outside the extracted paths")
            nets.add(net)
            connections.append(f".{pin}({plain_name(net)})")
        body.append(f"  {special.get(name, master)} {names[name]} ({', '.join(connections)});")
    with open(f"{args.out}/{module}.v", "w") as handle:
        handle.write(f"// Clock paths of clk_{args.domain}, generated by occ_timed_extract.py from {args.netlist}\n")
        handle.write("`timescale 1ps/1fs\n")
        handle.write(f"module {module} ({', '.join(plain_name(port) for port in port_list)});\n")
        for port in port_list:
            handle.write(f"  input {plain_name(port)};\n")
        for net in sorted(nets - set(port_list)):
            handle.write(f"  wire {plain_name(net)};\n")
        handle.write("\n".join(body) + "\n")
        handle.write("endmodule\n")

    # write the SDF of the paths
    def sdf_pin(pair):
        instance, pin = pair
        return plain_name(pin) if instance is None else f"{names[instance]}.{pin}"

    with open(f"{args.out}/{module}.sdf", "w") as handle:
        handle.write("(DELAYFILE\n")
        for line in header:
            if line.startswith("(DESIGN"):
                line = f'(DESIGN "{module}")'
            # give the operating conditions a typical value, which the reader needs
            line = re.sub(r"-?[\d.]+::-?[\d.]+", lambda match: single(match.group(0), args.pick), line)
            handle.write(f" {line}\n")
        handle.write(f' (CELL\n  (CELLTYPE "{module}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        for source, sink, rise, fall in interconnects:
            handle.write(f"    (INTERCONNECT {sdf_pin(source)} {sdf_pin(sink)} ({value_text(rise)}:{value_text(rise)}:{value_text(rise)}) "
                         f"({value_text(fall)}:{value_text(fall)}:{value_text(fall)}))\n")
        handle.write("   )\n  )\n )\n")
        for name in sorted(chosen):
            if name in special or not delays[name]:
                continue
            handle.write(f' (CELL\n  (CELLTYPE "{cells[name][0]}")\n  (INSTANCE {names[name]})\n  (DELAY\n   (ABSOLUTE\n')
            for _, source, sink, rise, fall in delays[name]:
                rise_text = "()" if rise is None else f"({value_text(rise)}:{value_text(rise)}:{value_text(rise)})"
                fall_text = "()" if fall is None else f"({value_text(fall)}:{value_text(fall)}:{value_text(fall)})"
                handle.write(f"    (IOPATH {source} {sink} {rise_text} {fall_text})\n")
            handle.write("   )\n  )\n )\n")
        handle.write(")\n")

    # sum the SDF delays of each clock path, over every state-dependent arc
    wire_delays = {choice: {sink: (source, rise, fall) for source, sink, rise, fall in columns[choice][0]}
                   for choice in columns}

    def arrival(point, choices, column=args.pick):
        wire_delay = wire_delays[column]
        delays = columns[column][1]
        low = {"rise": 0.0, "fall": 0.0}
        high = {"rise": 0.0, "fall": 0.0}
        instance, pin = point
        while True:
            master, pins = cells[instance]
            if pin in outputs[master]:
                source = choices.get(instance, "CLK" if "CLK" in pins else "A")
                arcs = [arc for arc in delays[instance] if arc[1].strip("()").split()[-1] == source and arc[2] == pin]
                if not arcs:
                    fail(f"no SDF arc {source} -> {pin} of {instance}")
                for edge, index in (("rise", 3), ("fall", 4)):
                    values = [arc[index] for arc in arcs if arc[index] is not None]
                    low[edge] += min(values)
                    high[edge] += max(values)
                pin = source
                continue
            if (instance, pin) not in wire_delay:
                fail(f"no SDF wire delay into {instance}.{pin}")
            (source_instance, source_pin), rise, fall = wire_delay[(instance, pin)]
            low["rise"] += rise
            high["rise"] += rise
            low["fall"] += fall
            high["fall"] += fall
            if source_instance is None:
                return low, high
            instance, pin = source_instance, source_pin

    # Name each mux input by its role: A1 and B1 the clocks, A2 the inverted select and B2 the select.
    # Timing repair may swap the two inputs of an AND pair (run 12 has the clk_fit test mux's capture
    # clock on A2), so the roles come from the nets: the select inverter's output in pair A, and the
    # clock in pair B, since the select there can come from another leaf of the scan_en tree than the
    # inverter's input.
    def mux_roles(mux, clock_b):
        pins = cells[mux][1]
        inverter = f"{mux.rsplit('.', 1)[0]}.u_select_inv"
        if inverter not in cells:
            fail(f"no select inverter {inverter} beside {mux}")
        select_n = net_name(cells[inverter][1]["Y"])
        on_select = [pin for pin in ("A1", "A2") if net_name(pins[pin]) == select_n]
        on_clock = [pin for pin in ("B1", "B2") if net_name(pins[pin]) == clock_b]
        if len(on_select) != 1 or len(on_clock) != 1:
            fail(f"{mux}: {len(on_select)} pins of pair A on {select_n}, {len(on_clock)} of pair B on {clock_b}")
        return {"A1": "A2" if on_select[0] == "A1" else "A1", "A2": on_select[0],
                "B1": on_clock[0], "B2": "B2" if on_clock[0] == "B1" else "B1"}

    mode_mux = f"{controller}.u_mode_mux.u_mux"
    test_mux = f"{controller}.u_test_mux.u_mux"
    test_roles = mux_roles(test_mux, "scan_clk")
    mode_roles = mux_roles(mode_mux, net_name(cells[test_mux][1]["Y"]))
    for mux, roles in ((mode_mux, mode_roles), (test_mux, test_roles)):
        swapped = [f"{role} on {pin}" for role, pin in roles.items() if role != pin]
        if swapped:
            print(f"{mux}: inputs swapped by the layout, {', '.join(swapped)}")
    paths = {
        "FUNC": {mode_mux: mode_roles["A1"]},
        "CAPTURE": {mode_mux: mode_roles["B1"], test_mux: test_roles["A1"]},
        "SHIFT": {mode_mux: mode_roles["B1"], test_mux: test_roles["B1"]},
    }
    points = {"CONTROLLER": (mode_mux, "Y"), "ROOT": (root_gate, "GCLK"), "LEAF": (leaf, "CLK")}
    bounds = {}
    for point_name, point in points.items():
        parameters = []
        for path_name, choices in paths.items():
            low, high = arrival(point, choices)
            for edge in ("rise", "fall"):
                parameters.append(f".{path_name}_{edge.upper()}_LO({low[edge]:.4f})")
                parameters.append(f".{path_name}_{edge.upper()}_HI({high[edge]:.4f})")
                bounds[(point_name, path_name, edge)] = (low[edge], high[edge])
        bounds[point_name] = ", " + ", ".join(parameters)

    # time scan_en and scan_clk to the test mux, whose skew sets the spacing that the tester needs
    for pin, signal in (("B2", "scan_en"), ("B1", "scan_clk")):
        low, high = arrival((test_mux, test_roles[pin]), {})
        for edge in ("rise", "fall"):
            bounds[("mux", pin.lower(), signal, edge)] = (low[edge], high[edge])

    # A scan_en edge must reach the test mux before the next scan_clk rise does. The worst case pairs the
    # late scan_en path with the early scan_clk path, with and without the derate.
    scan_clk_rise = arrival((test_mux, test_roles["B1"]), {}, "min")[0]["rise"]
    spacings = []
    for edge in ("fall", "rise"):
        scan_en_edge = arrival((test_mux, test_roles["B2"]), {}, "max")[1][edge]
        spacings.append((edge, scan_en_edge, scan_clk_rise, scan_en_edge - scan_clk_rise,
                         DERATE_LATE * scan_en_edge - DERATE_EARLY * scan_clk_rise))

    # name the probes for the testbench
    clock_port = f"clk_{args.domain}"
    connections = [f".{clock_port}(clk_pll)", ".scan_clk(scan_clk)", ".scan_en(scan_en)", ".test_mode(test_mode)",
                   f".{plain_name(cut_inputs[0])}(gate_enable)", ".leaf_low(1'b0)"]
    if ties:
        connections.append(".spoil_low(1'b0)")
    if sorted(inputs) != sorted([clock_port, "scan_clk", "scan_en", "test_mode"]):
        fail(f"the paths read the ports {sorted(inputs)}")
    with open(f"{args.out}/probes.svh", "w") as handle:
        handle.write(f"// Probes of clk_{args.domain}, generated by occ_timed_extract.py\n")
        handle.write(f"`define DUT_MODULE {module}\n")
        handle.write(f"`define DUT_PORTS {', '.join(connections)}\n")
        handle.write(f"`define PROBE_CONTROLLER dut.{names[mode_mux]}.Y\n")
        handle.write(f"`define PROBE_ROOT dut.{names[root_gate]}.GCLK\n")
        handle.write(f"`define PROBE_LEAF dut.{names[leaf]}.CLK\n")
        for pin in ("A1", "A2", "B1", "B2"):
            handle.write(f"`define PROBE_MUX_{pin} dut.{names[test_mux]}.{test_roles[pin]}\n")
        for point_name in points:
            handle.write(f"`define {point_name}_BOUNDS {bounds[point_name]}\n")
        handle.write(f'`define LEAF_NAME "{leaf}"\n')
        handle.write(f"`define LEAF_DEPTH {len(path)}\n")
        if ties:
            notes = []
            if args.spoil_window:
                notes.append("pulse register loads 01")
            if args.pulse_gate_test_low:
                notes.append("pulse gate test enable tied low")
            handle.write("`define SPOIL_LOW\n")
            handle.write(f'`define SPOIL_NOTE "{", ".join(notes)}"\n')

    # report what was taken
    kinds = {}
    for name in chosen:
        kinds[cells[name][0]] = kinds.get(cells[name][0], 0) + 1
    with open(f"{args.out}/{module}_cells.txt", "w") as handle:
        handle.write(f"leaf {leaf}\n")
        handle.write(f"clock path below the root gate: {' '.join(path)}\n")
        handle.write(f"inputs: {' '.join(port_list)}\n")
        for name in sorted(chosen):
            handle.write(f"cell {names[name]} {cells[name][0]} {name}{' state-dependent' if name in special else ''}\n")
        for source, sink, rise, fall in interconnects:
            handle.write(f"wire {sdf_pin(source)} {sdf_pin(sink)} {rise:.4f} {fall:.4f}\n")
        for key, (low, high) in sorted((key, value) for key, value in bounds.items() if isinstance(key, tuple)):
            handle.write(f"arrival {' '.join(key).lower()} {low:.4f} {high:.4f}\n")
        for edge, scan_en_edge, scan_clk_edge, difference, derated in spacings:
            handle.write(f"spacing scan_en {edge} late {scan_en_edge:.4f} scan_clk rise early {scan_clk_edge:.4f} "
                         f"difference {difference:.4f} derated {derated:.4f}\n")
    for edge, scan_en_edge, scan_clk_edge, difference, derated in spacings:
        print(f"At the test mux a late scan_en {edge} ({scan_en_edge:.2f} ps) lags an early scan_clk rise "
              f"({scan_clk_edge:.2f} ps) by {difference:.2f} ps, {derated:.2f} ps with the derate")
    print(f"Extracted {len(chosen)} cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(interconnects)} wire delays and {len(special)} state-dependent cells into {args.out}/{module}.v")
    print(f"Leaf {leaf} is {len(path)} buffers below {root_gate}")


if __name__ == "__main__":
    main()
