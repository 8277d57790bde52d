#!/usr/bin/env python3

import argparse
import collections
import csv
import json
import re
import statistics
import sys
from pathlib import Path

ROOTS = ["clk_sys=u_occ_sys.u_clock_mux.u_cell", "clk_tx=u_occ_tx.u_clock_mux.u_cell",
         "clk_cfg=u_cfg_clock_mux.u_cell"]
CLOCK_PORTS = ["clk_sys", "clk_tx", "clk_cfg", "scan_clk"]
ENABLE_TAG = "$_DFFE_"
GOAL_MW = 26.0
GATE_UW = 4.0
RULE_OF_THUMB_UW = 4.35
MIN_BANK = 8
MAX_DUTY = 0.5

# a flop name belongs to the first unit whose pattern matches
UNITS = [
    ("u_switch.u_slice*", r"u_switch\.u_slice\["),
    ("u_switch.u_route", r"u_switch\.u_route\."),
    ("u_switch.u_scheduler", r"u_switch\.u_scheduler\."),
    ("u_switch.u_crossbar*", r"u_switch\.u_crossbar\."),
    ("g_port*.u_tx.u_fifo storage", r"g_port\[\d+\]\.u_tx\.u_fifo\.storage\["),
    ("g_port*.u_tx other", r"g_port\[\d+\]\.u_tx\."),
    ("u_regs", r"u_regs\."),
    ("u_axi", r"u_axi\."),
]

# enables that stay ungated, by RTL name, first match wins
EXCLUDED = [
    ("transaction timer", r"u_scheduler\.(remaining|fraction|timer_on|expired)\["),
    ("FCT or Gray count", r"\.(u_fct_count|u_read_pointer|u_write_pointer)\.|\.fct_sent\["),
    ("reset synchronizer", r"reset_sync\.stage\d"),
    ("synchronizer", r"_sync\.stage\d"),
    ("clock controller", r"^u_occ_"),
    ("D/S flop", r"\.u_encoder\.ds_[ds]$"),
]

TCL_ESCAPE = re.compile(r"\\(.)")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LIBERTY

def parse_function(text):
    """A Liberty boolean function as a callable on bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            left, right = node, xor_term()
            node = lambda values, mask, left=left, right=right: left(values, mask) | right(values, mask)
        return node

    def xor_term():
        node = and_term()
        while peek() == "^":
            take()
            left, right = node, and_term()
            node = lambda values, mask, left=left, right=right: left(values, mask) ^ right(values, mask)
        return node

    def and_term():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left, right = node, factor()
            node = lambda values, mask, left=left, right=right: left(values, mask) & right(values, mask)
        return node

    def factor():
        if peek() == "!":
            take()
            inner = factor()
            return lambda values, mask: ~inner(values, mask) & mask
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise InputError(f"unbalanced Liberty function {text!r}")
        elif token == "0":
            node = lambda values, mask: 0
        elif token == "1":
            node = lambda values, mask: mask
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise InputError(f"unreadable Liberty function {text!r}")
        else:
            node = lambda values, mask, name=token: values[name]
        while peek() == "'":
            take()
            node = lambda values, mask, inner=node: ~inner(values, mask) & mask
        return node

    node = expression()
    if position != len(tokens):
        raise InputError(f"unreadable Liberty function {text!r}")
    return node, sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})


def read_liberty(paths):
    cells = {}
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in pattern.finditer(text):
            group, name, close, attribute, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = cells[name] = {"pins": {}, "kind": None}
                elif cell is not None and len(stack) == 3:
                    if group in ("pin", "bus"):
                        for pin in name.split(","):
                            cell["pins"][pin.strip().strip('"')] = {}
                    elif group == "ff":
                        cell["kind"] = "flop"
                    elif group == "memory":
                        cell["kind"] = "memory"
                    elif group in ("latch", "statetable") and cell["kind"] is None:
                        cell["kind"] = "latch"
                continue
            if close:
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 2:
                    cell = None
                continue
            value = value.strip().strip('"')
            if cell is None:
                continue
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus") and attribute in ("direction", "function", "clock"):
                for pin in stack[2][1].split(","):
                    cell["pins"][pin.strip().strip('"')][attribute] = value
        if stack:
            raise InputError(f"{path}: truncated, {len(stack)} groups left open")
    if not cells:
        raise InputError("no cells in the Liberty files")

    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        cell["inputs"], cell["outputs"] = inputs, outputs
        cell["clock_pins"] = [pin for pin in inputs if cell["pins"][pin].get("clock") == "true"]
        if cell["kind"]:
            continue
        functions = {pin: cell["pins"][pin].get("function") for pin in outputs}
        if not outputs:
            cell["kind"] = "physical"
        elif len(outputs) == 1 and functions[outputs[0]] in ("0", "1"):
            cell["kind"] = "tie"
        elif len(outputs) == 1 and functions[outputs[0]]:
            cell["function"] = parse_function(functions[outputs[0]])
            single = len(inputs) == 1 and cell["function"][1] == inputs
            response = cell["function"][0]({inputs[0]: 0b10}, 0b11) if single else None
            cell["kind"] = {0b10: "buffer", 0b01: "inverter"}.get(response, "logic")
        else:
            cell["kind"] = "other"
    return cells


# NETLIST

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bhdBHD][0-9a-fA-FxzXZ_]+)|([().{},])"
                           r"|\[(\d+):(\d+)\]")


def read_netlist(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise InputError(f"{path}: no endmodule, the netlist is truncated")
    instances = {}
    ports = {}
    modules = 0
    for statement in text.split(";"):
        tokens = []
        for match in NETLIST_TOKEN.finditer(statement):
            escaped, plain, constant, punctuation, high, _ = match.groups()
            if high is not None:
                tokens.append(("range", int(match.group(5)), int(match.group(6))))
            else:
                tokens.append(escaped or plain or constant or punctuation)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            modules += 1
            continue
        if tokens[0] in ("input", "output", "inout"):
            bits = None
            for token in tokens[1:]:
                if isinstance(token, tuple):
                    bits = range(min(token[1:]), max(token[1:]) + 1)
                elif token != ",":
                    for net in ([f"{token}[{bit}]" for bit in bits] if bits else [token]):
                        ports[net] = tokens[0]
            continue
        if tokens[0] in ("wire", "assign", "supply0", "supply1"):
            if tokens[0] == "assign":
                raise InputError(f"{path}: assign statements are not supported")
            continue
        cell, name = tokens[0], tokens[1]
        if cell not in cells:
            raise InputError(f"{path}: cell {cell} of {name} is in none of the Liberty files")
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth, index, nets = 1, index + 3, []
            while depth:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(token)
                index += 1
            pins[pin] = nets
        if name in instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1:
        raise InputError(f"{path}: expected one flat module, found {modules}")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, ports


class Design:
    def __init__(self, instances, ports, cells):
        self.instances, self.ports, self.cells = instances, ports, cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = set(cells[cell]["outputs"])
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if "'" in net:
                        continue
                    if pin in outputs:
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    else:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def output(self, name):
        outputs = [pin for pin in self.cells[self.instances[name][0]]["outputs"] if pin in self.instances[name][1]]
        return self.net(name, outputs[0]) if len(outputs) == 1 else None


# POWER AND ACTIVITY

def read_power(path, design):
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {' '.join(header)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
        try:
            power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
        except ValueError:
            raise InputError(f"{path}:{number}: a power figure is not a number")
    missing = [name for name in design.instances if name not in power]
    extra = [name for name in power if name not in design.instances]
    if missing or extra:
        raise InputError(f"{path}: {len(missing)} netlist instances have no power figure and {len(extra)} figures "
                         f"have no instance (first: {(missing + extra)[0]}), so the file is not this netlist's")
    wrong = [name for name, figures in power.items() if figures[0] != design.instances[name][0]]
    if wrong:
        raise InputError(f"{path}: {len(wrong)} instances have another cell than in the netlist (first: {wrong[0]})")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unreadable activity line")
        try:
            activity[TCL_ESCAPE.sub(r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: activity is not a number")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def net_activity(design, activity, net):
    """Toggle rate and duty of a net, from its driver pin or port."""
    if net in design.ports and net in activity:
        return activity[net]
    driver = design.driver.get(net)
    if driver and f"{driver[0]}.{driver[1]}" in activity:
        return activity[f"{driver[0]}.{driver[1]}"]
    for name, pin in design.loads.get(net, []):
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"]
    return None


# CLOCK TREES

def trace_clocks(design, roots):
    """Clock tree nodes, levels counted from the leaves, and the tree of every clock sink."""
    node_tree, sink_tree, sink_driver, others = {}, {}, {}, collections.Counter()
    children = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    root_cells = {cell for cell, _ in roots.values()}

    def walk(net, tree, parent, stop):
        stack = [(net, parent)]
        while stack:
            net, parent = stack.pop()
            for name, pin in design.loads.get(net, []):
                kind = design.kind(name)
                cell = design.cells[design.instances[name][0]]
                if name in stop or (name in node_tree and kind in ("buffer", "inverter", "clock gate")):
                    continue
                if kind in ("buffer", "inverter") or (kind == "clock gate" and pin in cell["clock_pins"]):
                    node_tree[name] = tree
                    children[parent].append(name)
                    stack.append((design.output(name), name))
                elif pin in cell["clock_pins"] and kind in ("flop", "memory", "latch"):
                    if name not in sink_tree:
                        sink_tree[name], sink_driver[name] = tree, parent
                        sinks[parent].append(name)
                elif name not in root_cells:
                    others[(tree, kind)] += 1

    for tree, (cell, net) in roots.items():
        walk(net, tree, cell, root_cells)
    for port in CLOCK_PORTS:
        if port in design.ports:
            walk(port, f"{port} above the controllers", port, root_cells | set(node_tree))

    level = {}

    def height(name):
        if name not in level:
            level[name] = 1 + max((height(child) for child in children.get(name, [])), default=0)
        return level[name]

    for name in node_tree:
        height(name)
    return node_tree, level, sink_tree, sink_driver, sinks, others


# ENABLES

def cone(design, d_net, max_leaves, max_depth):
    """The logic cone of a flop's data pin: gates by output net, leaves and depth of every net."""
    gates, leaves, depth = {}, [d_net], {d_net: 0}
    queue = collections.deque([d_net])
    while queue:
        net = queue.popleft()
        if depth[net] >= max_depth or net not in design.driver:
            continue
        name, pin = design.driver[net]
        cell = design.cells[design.instances[name][0]]
        if cell["kind"] not in ("buffer", "inverter", "logic", "tie"):
            continue
        inputs = {} if cell["kind"] == "tie" else {
            variable: design.net(name, variable) for variable in cell["function"][1]}
        if None in inputs.values():
            continue
        new = {input_net for input_net in inputs.values() if input_net not in depth}
        if len(leaves) - 1 + len(new) > max_leaves:
            continue
        leaves.remove(net)
        gates[net] = (name, cell, inputs)
        for input_net in sorted(new):
            depth[input_net] = depth[net] + 1
            leaves.append(input_net)
            queue.append(input_net)
    return gates, leaves, depth


def evaluate(gates, leaves):
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    values = {}
    for index, net in enumerate(leaves):
        period = 1 << (index + 1)
        block = ((1 << (period // 2)) - 1) << (period // 2)
        values[net] = block * (mask // ((1 << period) - 1))

    def value(net):
        if net not in values:
            name, cell, inputs = gates[net]
            if cell["kind"] == "tie":
                values[net] = mask if cell["pins"][cell["outputs"][0]]["function"] == "1" else 0
            else:
                inputs = {variable: value(input_net) for variable, input_net in inputs.items()}
                values[net] = cell["function"][0](inputs, mask)
        return values[net]

    for net in gates:
        value(net)
    return values, mask


def trace_root(design, net, asserted):
    """Follow an enable back through buffers and inverters; the root net and its asserted value."""
    seen = set()
    while net in design.driver and net not in seen:
        seen.add(net)
        name, _ = design.driver[net]
        kind = design.kind(name)
        if kind not in ("buffer", "inverter"):
            break
        net = design.net(name, design.cells[design.instances[name][0]]["inputs"][0])
        asserted ^= kind == "inverter"
    return net, asserted


def find_enables(design, flop, max_leaves, max_depth):
    """Conditions under which the flop holds (D equals Q), as root literals, with the cells between Q and D.

    A condition is one net at one value or, when no single net holds the flop, two nets at once.
    Each comes with its share of the cone's input space and its depth from D.
    """
    cell = design.cells[design.instances[flop][0]]
    q_pins = [pin for pin in cell["outputs"] if cell["pins"][pin].get("function") in ("IQ", "IQN")]
    if "D" not in cell["inputs"] or not q_pins:
        return [], []
    d_net, q_net = design.net(flop, "D"), design.net(flop, q_pins[0])
    gates, leaves, depth = cone(design, d_net, max_leaves, max_depth)
    if q_net not in leaves:
        return [], []
    values, mask = evaluate(gates, leaves)
    q_value = values[q_net] ^ (mask if cell["pins"][q_pins[0]]["function"] == "IQN" else 0)
    moves = values[d_net] ^ q_value
    size = mask.bit_length()

    fed_by_q = {q_net}
    changed = True
    while changed:
        changed = False
        for net, (_, _, inputs) in gates.items():
            if net not in fed_by_q and any(input_net in fed_by_q for input_net in inputs.values()):
                fed_by_q.add(net)
                changed = True
    nets = sorted((net for net in list(gates) + leaves if net not in fed_by_q), key=lambda net: (depth[net], net))
    literals = [(net, held, values[net] if held else ~values[net] & mask) for net in nets for held in (0, 1)]

    found = {}

    def keep(terms, where):
        key = tuple(sorted({trace_root(design, net, 1 - held) for net, held in terms}))
        score = (bin(where).count("1") / size, -max(depth[net] for net, _ in terms))
        if key not in found or score > found[key]:
            found[key] = score

    for net, held, where in literals:
        if where and not where & moves:
            keep([(net, held)], where)
    if not found:
        for first in range(len(literals)):
            for second in range(first + 1, len(literals)):
                if literals[first][0] == literals[second][0]:
                    continue
                where = literals[first][2] & literals[second][2]
                if where and not where & moves:
                    keep([literals[first][:2], literals[second][:2]], where)
    mux = sorted(gates[net][0] for net in gates if net in fed_by_q)
    return [(key, *score) for key, score in found.items()], mux


# NAMES

def unit_of(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return "other"


def register_of(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def bank_name(flops):
    registers = sorted({register_of(flop) for flop in flops})
    if len(registers) == 1:
        return registers[0]
    parts = [register.split(".") for register in registers]
    common = []
    for pieces in zip(*parts):
        if len(set(pieces)) > 1:
            break
        common.append(pieces[0])
    rest = sorted({".".join(piece[len(common):]) for piece in parts})
    shown = ", ".join(rest[:3]) + (f" and {len(rest) - 3} more" if len(rest) > 3 else "")
    return ".".join(common + ["{" + shown + "}"])


def excluded_by(flop, tree, gate_cfg):
    for reason, pattern in EXCLUDED:
        if re.search(pattern, flop.split("$")[0]):
            return reason
    if tree is None:
        return "clock not traced"
    if tree == "clk_tx":
        return "on clk_tx"
    if tree == "clk_cfg" and not gate_cfg:
        return "AXI4-Lite slave on clk_cfg" if flop.startswith("u_axi.") else "on clk_cfg"
    if tree not in ("clk_sys", "clk_cfg"):
        return f"on {tree}"
    return None


def size_of(cell):
    match = re.search(r"_(\d+)$", cell)
    stem = re.sub(r"^sg13g2_", "", cell)
    return stem if stem.startswith(("dlygate", "inv")) or not match else f"buf_{match.group(1)}"


# REPORT

def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows, output):
    print(f"\n{title}", file=output)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line, file=output)
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip(), file=output)
        if index == 0:
            print(line, file=output)
    print(line, file=output)


def write_csv(path, header, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(
        description="Break sign-off's power of a final layout down by unit, clock tree level and enable bank.")
    parser.add_argument("--netlist", required=True, help="final netlist, flat")
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--activity", required=True, help="sign-off's workload activity on the final netlist")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty of the cells and macros")
    parser.add_argument("--report", help="sign-off's report.json, to compare the total with its figure")
    parser.add_argument("--root", action="append", help=f"clock tree root as TREE=INSTANCE (default {' '.join(ROOTS)})")
    parser.add_argument("--after", action="store_true",
                        help="gated release: banks are found by their clock gates, and at least one must exist")
    parser.add_argument("--gate-cfg", action="store_true", help="treat clk_cfg enables as candidates")
    parser.add_argument("--goal-mw", type=float, default=GOAL_MW)
    parser.add_argument("--gate-uw", type=float, default=GATE_UW, help="power of one bank gate")
    parser.add_argument("--max-leaves", type=int, default=18, help="cone inputs when a flop is looked at again")
    parser.add_argument("--max-depth", type=int, default=10, help="cone depth when a flop is looked at again")
    parser.add_argument("--banks", type=int, default=40, help="banks listed one by one, the rest by unit")
    parser.add_argument("--csv", help="folder for CSV tables")
    parser.add_argument("--json", help="file for a summary in JSON")
    parser.add_argument("--reference", help="categories.csv of another layout, compared row by row")
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, counted apart")
    arguments = parser.parse_args()
    output = sys.stdout

    # INPUTS
    cells = read_liberty(arguments.liberty)
    instances, ports = read_netlist(arguments.netlist, cells)
    design = Design(instances, ports, cells)
    power = read_power(arguments.power, design)
    activity = read_activity(arguments.activity)
    total = sum(figures[4] for figures in power.values())
    if total <= 0:
        raise InputError(f"{arguments.power}: total power is {total} W")
    if arguments.report:
        try:
            signed = json.loads(read_text(arguments.report))["figures"]["power_mw"] * 1e-3
        except (ValueError, KeyError, TypeError):
            raise InputError(f"{arguments.report}: no figures.power_mw")
        if abs(signed - total) > 1e-6 * signed:
            raise InputError(f"instance power adds to {mw(total)} mW, sign-off reports {mw(signed)} mW")
    else:
        signed = None

    roots = {}
    for text in arguments.root or ROOTS:
        tree, _, name = text.partition("=")
        if name not in instances:
            raise InputError(f"clock root {name} ({tree}) is not in the netlist")
        net = design.output(name)
        if not net or not design.loads.get(net):
            raise InputError(f"clock root {name} ({tree}) drives nothing")
        if net_activity(design, activity, net) is None:
            raise InputError(f"clock root {name} ({tree}) has no activity, so the activity is not this netlist's")
        roots[tree] = (name, net)

    # CLOCK TREES
    node_tree, level, sink_tree, sink_driver, sinks, others = trace_clocks(design, roots)
    spares = {name for name in instances if arguments.spare_prefix and name.startswith(arguments.spare_prefix)}
    flops = sorted(name for name in instances if design.kind(name) == "flop" and name not in spares)
    if not flops:
        raise InputError("no flops in the netlist")
    for tree, (name, _) in roots.items():
        if not any(sink_tree.get(flop) == tree for flop in flops):
            raise InputError(f"clock root {name} ({tree}) reaches no flop")
    bank_gates = sorted(name for name in node_tree
                        if design.kind(name) == "clock gate" and node_tree[name] in roots)
    if arguments.after and not bank_gates:
        raise InputError("no clock gate below a clock root, so this is not a gated netlist")

    # CATEGORIES
    root_cells = {name for name, _ in roots.values()}
    category = {}
    for name in instances:
        kind = design.kind(name)
        if name in spares:
            category[name] = ("spare cells", "", "")
        elif kind == "flop":
            tree = sink_tree.get(name, "untraced")
            category[name] = ("flops", unit_of(name), tree)
        elif kind == "memory":
            category[name] = ("SRAMs", "", "")
        elif name in root_cells or (kind == "clock gate" and name not in bank_gates):
            category[name] = ("clock controllers' gates and muxes", "", "")
        elif kind == "clock gate":
            category[name] = ("bank clock gates", node_tree[name], f"level {level[name]}")
        elif name in node_tree:
            tree = node_tree[name]
            category[name] = ("clock buffers", tree, "trunk" if tree not in roots else f"level {level[name]}")
        elif kind in ("physical", "tie"):
            category[name] = ("fill, decap, antenna and tie cells", "", "")
        elif kind in ("buffer", "inverter"):
            category[name] = ("combinational logic", "buffers, inverters and delay cells", "")
        else:
            category[name] = ("combinational logic", "gates", "")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, key in category.items():
        entry = sums[key]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[name][index + 1]

    def add(keys):
        entry = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            entry = [a + b for a, b in zip(entry, sums[key])]
        return entry

    order = ["flops", "clock buffers", "bank clock gates", "clock controllers' gates and muxes",
             "combinational logic", "SRAMs", "fill, decap, antenna and tie cells", "spare cells"]
    header = ["category", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    rows, csv_rows = [], []
    for group in order:
        entry = add(key for key in sums if key[0] == group)
        if not entry[0]:
            continue
        rows.append([group, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                     f"{100 * entry[4] / total:.1f}"])
        csv_rows.append([group, "", "", *entry])
    every = add(sums)
    residual = total - every[4]
    rows.append(["sum", every[0], mw(every[1]), mw(every[2]), mw(every[3]), mw(every[4]), "100.0"])
    print(f"Power of sign-off's workload by category: {mw(total)} mW over {len(instances)} instances"
          + (f", sign-off reports {mw(signed)} mW" if signed else ""), file=output)
    table("Categories (leakage stays in each row and is totalled below)", header, rows, output)
    print(f"Leakage total {mw(every[3])} mW. Residual against the instance total {residual * 1e3:.6f} mW"
          + (f", against sign-off's figure {(signed - every[4]) * 1e3:.6f} mW." if signed else "."), file=output)

    unit_labels = [label for label, _ in UNITS] + ["other"]
    trees = sorted({key[2] for key in sums if key[0] == "flops"})
    rows = []
    for label in unit_labels:
        for tree in trees:
            entry = sums.get(("flops", label, tree))
            if entry:
                rows.append([label, tree, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])])
                csv_rows.append(["flops", label, tree, *entry])
    table("Flops by unit and clock", ["unit", "clock", "flops", "internal mW", "switching mW", "leakage mW",
                                       "total mW"], rows, output)

    sizes = collections.defaultdict(collections.Counter)
    for name in node_tree:
        if category[name][0] == "clock buffers":
            sizes[category[name][1:]][size_of(instances[name][0])] += 1
    rows = []
    for key in sorted((key for key in sums if key[0] in ("clock buffers", "bank clock gates")),
                      key=lambda key: (key[1] not in roots, key[1], key[0], key[2] != "trunk",
                                       -int(key[2].split()[-1]) if key[2].startswith("level") else 0)):
        entry = sums[key]
        mix = " ".join(f"{size}:{count}" for size, count in sorted(
            sizes[key[1:]].items(), key=lambda item: (item[0][:3], int(re.sub(r"\D", "", item[0]) or 0))))
        rows.append([key[1], key[2] + (" gates" if key[0] == "bank clock gates" else ""), entry[0], mix or "-",
                     mw(entry[1] + entry[2]), mw(entry[4])])
        csv_rows.append(list(key) + entry)
    table("Clock buffers by tree and level (level 1 drives the clock pins)",
          ["tree", "level", "cells", "sizes", "dynamic mW", "total mW"], rows, output)
    if others:
        print("Clock nets also drive: " + ", ".join(f"{count} {kind} pins on {tree}"
                                                    for (tree, kind), count in sorted(others.items())), file=output)
    untraced = [flop for flop in flops if flop not in sink_tree]
    print(f"{len(untraced)} flops have no traced clock.", file=output)

    # CLOCK PIN AND LEAF SHARES
    def pin_activity(name, pin):
        net = design.net(name, pin)
        found = net_activity(design, activity, net) if net else None
        return found if found else (0.0, 0.0)

    clock_energy = {}
    for cell in sorted({instances[flop][0] for flop in flops}):
        quiet = [power[flop][1] / pin_activity(flop, "CLK")[0] for flop in flops
                 if instances[flop][0] == cell and pin_activity(flop, "CLK")[0] > 0
                 and pin_activity(flop, "D")[0] == 0 and pin_activity(flop, "Q")[0] == 0]
        if quiet:
            clock_energy[cell] = statistics.median(quiet)
    if not clock_energy:
        raise InputError("no flop holds still through the workload, so the clock-pin power cannot be measured")
    fallback = statistics.median(clock_energy.values())

    def clock_pin(flop):
        energy = clock_energy.get(instances[flop][0], fallback)
        return min(power[flop][1], energy * pin_activity(flop, "CLK")[0])

    def leaf_share(flop):
        parent = sink_driver.get(flop)
        if parent in node_tree and level[parent] == 1 and design.kind(parent) in ("buffer", "inverter"):
            return power[parent][4] / len(sinks[parent])
        return 0.0

    sys_flops = [flop for flop in flops if sink_tree.get(flop) == "clk_sys"]
    leaves = [name for name in node_tree if node_tree[name] == "clk_sys" and level[name] == 1]
    print(f"\nClock-pin internal power of a held flop: " + ", ".join(
        f"{cell} {energy * 2e8 * 1e6:.2f} uW" for cell, energy in clock_energy.items())
        + " at 2e8 clock toggles per second (10 ns).", file=output)
    print(f"On clk_sys: {len(sys_flops)} flops, clock pins {mw(sum(map(clock_pin, sys_flops)))} mW "
          f"({1e6 * sum(map(clock_pin, sys_flops)) / len(sys_flops):.2f} uW each); {len(leaves)} leaf buffers "
          f"{mw(sum(power[name][4] for name in leaves))} mW over {sum(len(sinks[name]) for name in leaves)} sinks "
          f"({1e6 * sum(power[name][4] for name in leaves) / max(1, sum(len(sinks[name]) for name in leaves)):.2f}"
          " uW a sink).", file=output)

    # ENABLE BANKS
    enable_flops = [flop for flop in flops if ENABLE_TAG in flop]
    conditions, mux_cells = {}, {}
    for flop in enable_flops:
        conditions[flop], mux_cells[flop] = find_enables(design, flop, 16, 6)

    # Every flop first takes its widest hold condition, its hold mux's select. A counter's bits hold on their
    # own carries, so a flop left in a bank under the minimum looks again in a larger cone and moves to the
    # widest condition that enough enable flops share, which is the counter's enable.
    widest = lambda found: (found[1], found[2], found[0])
    choice = {flop: max(found, key=widest)[0] for flop, found in conditions.items() if found}
    sizes = collections.Counter(choice.values())
    again = [flop for flop in enable_flops if flop not in choice or sizes[choice[flop]] < MIN_BANK]
    for flop in again:
        conditions[flop], mux_cells[flop] = find_enables(design, flop, arguments.max_leaves, arguments.max_depth)
    shared = collections.Counter(key for found in conditions.values() for key, _, _ in found)
    for flop in again:
        common = [found for found in conditions[flop] if shared[found[0]] >= MIN_BANK]
        if common or conditions[flop]:
            choice[flop] = max(common or conditions[flop], key=widest)[0]

    banks = {}
    structures = collections.Counter()
    unknown = []
    for flop in enable_flops:
        tree = sink_tree.get(flop)
        reason = excluded_by(flop, tree, arguments.gate_cfg)
        if flop not in choice:
            unknown.append((flop, reason))
            continue
        structures[" + ".join(sorted(re.sub(r"^sg13g2_", "", instances[name][0]) for name in mux_cells[flop]))] += 1
        banks.setdefault((choice[flop], reason or "", tree or ""), []).append(flop)

    table("Hold structures found between Q and D (cells fed by the flop's own Q)",
          ["cells", "flops"], [[text or "(none)", count] for text, count in structures.most_common(12)], output)
    if len(structures) > 12:
        print(f"and {sum(count for _, count in structures.most_common()[12:])} flops in "
              f"{len(structures) - 12} other structures.", file=output)

    records = []
    for (key, reason, tree), members in banks.items():
        duties = []
        for root, asserted in key:
            found = net_activity(design, activity, root)
            duties.append(None if found is None else (found[1] if asserted else 1 - found[1]))
        # two nets at once: the enable is their OR, whose duty is taken at its bound, the sum
        duty = None if None in duties else min(1.0, sum(duties))
        units = collections.Counter(unit_of(flop) for flop in members)
        qualifies = not reason and duty is not None and len(members) >= MIN_BANK and duty < MAX_DUTY
        clock_power = sum(clock_pin(flop) for flop in members)
        leaf_power = sum(leaf_share(flop) for flop in members)
        mux_set = {name for flop in members for name in mux_cells[flop]}
        mux_power = sum(power[name][4] for name in mux_set)
        saving = 0.0
        if qualifies:
            saving = (clock_power + leaf_power) * (1 - duty) + mux_power - arguments.gate_uw * 1e-6
        records.append({
            "unit": units.most_common(1)[0][0], "bank": bank_name(members), "clock": tree,
            "enable": " | ".join(root + ("" if asserted else " low") for root, asserted in key),
            "flops": len(members), "duty": duty, "power": sum(power[flop][4] for flop in members),
            "clock_pin": clock_power, "leaf": leaf_power, "mux": mux_power, "excluded": reason,
            "qualifies": qualifies, "saving": saving})
    missing_duty = [record for record in records if record["duty"] is None]
    if missing_duty:
        raise InputError(f"{len(missing_duty)} enable roots have no activity (first: {missing_duty[0]['enable']})")
    records.sort(key=lambda record: (not record["qualifies"], record["excluded"], -record["power"]))

    found_flops = sum(record["flops"] for record in records)
    enable_power = sum(power[flop][4] for flop in enable_flops)
    print(f"\n{len(enable_flops)} flops load through an enable ({ENABLE_TAG} in their names), "
          f"{mw(enable_power)} mW. Enables found for {found_flops}, "
          f"not identified for {len(unknown)}.", file=output)
    if unknown:
        reasons = collections.Counter(reason or "candidates" for _, reason in unknown)
        print("Not identified: " + ", ".join(f"{count} {reason}" for reason, count in reasons.most_common())
              + ". The candidates among them count as ungated: "
              + ", ".join(f"{count} {register}" for register, count in collections.Counter(
                  re.sub(r"\[\d+\]", "[*]", register_of(flop)) for flop, reason in unknown if not reason).most_common())
              + ".", file=output)

    excluded = collections.defaultdict(lambda: [0, 0, 0.0])
    for record in records:
        if record["excluded"]:
            entry = excluded[record["excluded"]]
            entry[0] += 1
            entry[1] += record["flops"]
            entry[2] += record["power"]
    table("Enable flops left ungated by rule (name or clock)", ["reason", "enables", "flops", "power mW"],
          [[reason, *entry[:2], mw(entry[2])]
           for reason, entry in sorted(excluded.items(), key=lambda item: -item[1][1])],
          output)

    candidates = [record for record in records if not record["excluded"]]
    qualifying = [record for record in candidates if record["qualifies"]]
    header = ["unit", "bank", "flops", "enable duty", "power uW", "clock pins uW", "leaf uW", "saving uW", "qualifies"]

    def row(record):
        return [record["unit"], record["bank"], record["flops"], f"{record['duty']:.3f}",
                f"{record['power'] * 1e6:.1f}", f"{record['clock_pin'] * 1e6:.1f}", f"{record['leaf'] * 1e6:.1f}",
                f"{record['saving'] * 1e6:.1f}", "yes" if record["qualifies"] else "no"]

    shown = sorted(candidates, key=lambda record: -record["power"])[:arguments.banks]
    table(f"Candidate banks, the {len(shown)} of most power", header, [row(record) for record in shown], output)
    rows = []
    for label in unit_labels:
        group = [record for record in candidates if record["unit"] == label]
        if not group:
            continue
        passing = [record for record in group if record["qualifies"]]
        rows.append([label, len(group), sum(record["flops"] for record in group),
                     mw(sum(record["power"] for record in group)), len(passing),
                     sum(record["flops"] for record in passing), mw(sum(record["power"] for record in passing)),
                     mw(sum(record["saving"] for record in passing))])
    passing_flops = sum(record["flops"] for record in qualifying)
    rows.append(["sum", len(candidates), sum(record["flops"] for record in candidates),
                 mw(sum(record["power"] for record in candidates)), len(qualifying), passing_flops,
                 mw(sum(record["power"] for record in qualifying)), mw(sum(record["saving"] for record in qualifying))])
    table("Candidate banks by unit", ["unit", "banks", "flops", "power mW", "qualifying banks", "flops", "power mW",
                                      "saving mW"], rows, output)
    small = [record for record in candidates if not record["qualifies"]]
    print(f"Not qualifying: {sum(record['flops'] < MIN_BANK for record in small)} banks under {MIN_BANK} flops, "
          f"{sum(record['flops'] >= MIN_BANK and record['duty'] >= MAX_DUTY for record in small)} enabled "
          f"in half the cycles or more.", file=output)

    # PROJECTION
    saving = sum(record["saving"] for record in qualifying)
    parts = {name: sum(record[name] * (1 - record["duty"]) for record in qualifying) for name in ("clock_pin", "leaf")}
    muxes = sum(record["mux"] for record in qualifying)
    gates = len(qualifying) * arguments.gate_uw * 1e-6
    rule = passing_flops * RULE_OF_THUMB_UW * 1e-6
    print(f"\nProjection at the workload's activity, one gate per qualifying bank"
          + (" still on an enable:" if bank_gates else ":"), file=output)
    print(f"  clock pins {mw(parts['clock_pin'])} mW + leaf buffers {mw(parts['leaf'])} mW, each scaled by "
          f"(1 - enable duty), + hold logic removed {mw(muxes)} mW - {len(qualifying)} gates at "
          f"{arguments.gate_uw:g} uW {mw(gates)} mW = saving {mw(saving)} mW", file=output)
    print(f"  {mw(total)} - {mw(saving)} = {mw(total - saving)} mW against the goal of {arguments.goal_mw:.1f} mW "
          f"({(total - saving) * 1e3 - arguments.goal_mw:+.3f} mW)", file=output)
    print(f"  rule of thumb: {passing_flops} flops x {RULE_OF_THUMB_UW} uW = {mw(rule)} mW, "
          f"giving {mw(total - rule)} mW", file=output)

    # GATED BANKS
    gate_records = []
    for gate in bank_gates:
        below, stack, buffers = [], [gate], []
        while stack:
            node = stack.pop()
            below += [sink for sink in sinks.get(node, []) if design.kind(sink) == "flop"]
            children = [name for name, _ in design.loads.get(design.output(node), []) if name in node_tree]
            buffers += [child for child in children if design.kind(child) in ("buffer", "inverter")]
            stack += children
        enable = design.net(gate, "GATE")
        found = net_activity(design, activity, enable) if enable else None
        if found is None:
            raise InputError(f"clock gate {gate} has no activity on its enable")
        gate_records.append({
            "gate": gate, "tree": node_tree[gate], "level": level[gate], "bank": bank_name(below) if below else "-",
            "unit": collections.Counter(unit_of(flop) for flop in below).most_common(1)[0][0] if below else "-",
            "flops": len(below), "duty": found[1], "power": sum(power[flop][4] for flop in below),
            "buffers": sum(power[name][4] for name in buffers), "gate_power": power[gate][4]})
    if gate_records:
        rows = [[record["unit"], record["bank"], record["flops"], f"{record['duty']:.3f}",
                 f"{record['power'] * 1e6:.1f}", f"{record['buffers'] * 1e6:.1f}", f"{record['gate_power'] * 1e6:.2f}"]
                for record in sorted(gate_records, key=lambda record: -record["power"])]
        rows.append(["sum", f"{len(gate_records)} gates", sum(record["flops"] for record in gate_records), "",
                     f"{sum(record['power'] for record in gate_records) * 1e6:.1f}",
                     f"{sum(record['buffers'] for record in gate_records) * 1e6:.1f}",
                     f"{sum(record['gate_power'] for record in gate_records) * 1e6:.2f}"])
        table("Gated banks by clock gate", ["unit", "bank", "flops", "enable duty", "flops uW", "buffers below uW",
                                            "gate uW"], rows, output)
        print(f"Sign-off total {mw(total)} mW against the goal of {arguments.goal_mw:.1f} mW.", file=output)

    # AGAINST A REFERENCE
    if arguments.reference:
        reference = {}
        try:
            with open(arguments.reference, newline="") as file:
                for row in csv.DictReader(file):
                    reference[(row["category"], row["group"], row["level"])] = (int(row["cells"]), float(row["total_w"]))
        except (OSError, KeyError, ValueError) as error:
            raise InputError(f"{arguments.reference}: {error}")
        if not reference:
            raise InputError(f"{arguments.reference}: no rows")
        current = {(row[0], row[1], row[2]): (int(row[3]), float(row[7])) for row in csv_rows}
        rows = []
        for key in list(reference) + [key for key in current if key not in reference]:
            before = reference.get(key, (0, 0.0))
            after = current.get(key, (0, 0.0))
            rows.append([key[0], key[1], key[2], before[0], after[0], f"{before[1] * 1e3:.3f}", f"{after[1] * 1e3:.3f}",
                         f"{(after[1] - before[1]) * 1e3:+.3f}"])
        table(f"Against {arguments.reference}", ["category", "group", "level", "cells before", "cells", "before mW",
                                                 "mW", "change mW"], rows, output)

    # FILES
    if arguments.csv:
        folder = Path(arguments.csv)
        folder.mkdir(parents=True, exist_ok=True)
        write_csv(folder / "categories.csv", ["category", "group", "level", "cells", "internal_w", "switching_w",
                                              "leakage_w", "total_w"], csv_rows)
        fields = ["unit", "bank", "clock", "enable", "flops", "duty", "power", "clock_pin", "leaf", "mux",
                  "excluded", "qualifies", "saving"]
        write_csv(folder / "banks.csv", fields, [[record[field] for field in fields] for record in records])
        if gate_records:
            fields = list(gate_records[0])
            write_csv(folder / "gates.csv", fields, [[record[field] for field in fields] for record in gate_records])
    if arguments.json:
        summary = {
            "total_mw": total * 1e3, "signoff_mw": signed * 1e3 if signed else None, "residual_mw": residual * 1e3,
            "leakage_mw": every[3] * 1e3, "enable_flops": len(enable_flops), "enable_flops_mw": enable_power * 1e3,
            "enables_not_identified": len(unknown), "candidate_banks": len(candidates),
            "candidate_flops": sum(record["flops"] for record in candidates), "qualifying_banks": len(qualifying),
            "qualifying_flops": passing_flops, "saving_mw": saving * 1e3, "projected_mw": (total - saving) * 1e3,
            "rule_of_thumb_mw": rule * 1e3, "goal_mw": arguments.goal_mw, "bank_gates": len(gate_records)}
        Path(arguments.json).write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_banks: {error}", file=sys.stderr)
        sys.exit(1)
