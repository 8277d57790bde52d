#!/usr/bin/env python3
"""Smallest gate-level patch of a metal-only ECO, from the nets of a routed netlist.

The routed release netlist is compared with the synthesis of the patched RTL, register by
register, on random values of every register, port and macro output. Revision pairs whose cell
polarity differs between the two netlists are first moved in the release, as the ECO moves their
read wires. Each register input that still differs is then rebuilt from the release's own nets
by the fewest spare gates: none if a net already carries the new function, then one two-input
gate or a two-input mux, then one gate with an inverter on an input. Every solution of the least cost is written,
so that the layout stage can choose the one nearest a free spare.
"""
import argparse
import importlib.util
import json
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
_spec = importlib.util.spec_from_file_location("netlist_patch", os.path.join(HERE, "..", "find_patch.py"))
base = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(base)

REVISION_CELL = re.compile(r"u_revision\.g_bit\[(\d+)\]\.g_pair\.u_(tie|other)$")
POLARITY = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}

# Spare gates by function, each over two nets a and b
GATES = {
    "nand2": lambda a, b: ~(a & b),
    "nor2": lambda a, b: ~(a | b),
    "and2": lambda a, b: a & b,
    "or2": lambda a, b: a | b,
    "xor2": lambda a, b: a ^ b,
}
SYMMETRIC = set(GATES)


def revision_pairs(netlist):
    pairs = defaultdict(dict)
    for name, instance in netlist.instances.items():
        match = REVISION_CELL.search(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = instance
    return pairs


def read_nets(netlist):
    """Nets that some pin other than a tie cell's output, an output port or an assign reads."""
    nets = set(netlist.outputs())
    for instance in netlist.instances.values():
        for pin, bits in instance.pins.items():
            if instance.master in POLARITY:
                continue
            nets.update(net for net in bits if net is not None)
    nets.update(rhs for _, rhs in netlist.assigns)
    return nets


def driver_polarity(pair, loaded):
    """The polarity of the pair's cell whose output net has loads, and that cell's role."""
    driving = []
    for role, instance in pair.items():
        pin = "L_HI" if instance.master == "sg13g2_tiehi" else "L_LO"
        nets = instance.pins.get(pin) or [None]
        if nets[0] is not None and nets[0] in loaded:
            driving.append(role)
    if len(driving) != 1:
        raise base.PatchError(f"revision pair {sorted(pair)} has {len(driving)} driving cells")
    role = driving[0]
    return POLARITY[pair[role].master], role


def move_revision(release, patched):
    """Moves, in a copy of the release, each revision bit's net to the pair's other cell where the
    patched synthesis reads the other polarity. Returns the copy and the moves."""
    release_pairs = revision_pairs(release)
    patched_pairs = revision_pairs(patched)
    if sorted(release_pairs) != list(range(8)) or sorted(patched_pairs) != list(range(8)):
        raise base.PatchError("both netlists need revision pairs for bits 0 to 7")
    moved = release.copy()
    moves = []
    release_loaded = read_nets(release)
    patched_loaded = read_nets(patched)
    for bit in range(8):
        old, role = driver_polarity(release_pairs[bit], release_loaded)
        new, _ = driver_polarity(patched_pairs[bit], patched_loaded)
        if old == new:
            continue
        other_role = "other" if role == "tie" else "tie"
        source = release_pairs[bit][role]
        target = release_pairs[bit][other_role]
        if POLARITY[target.master] != new:
            raise base.PatchError(f"revision bit {bit}: no cell of polarity {new} in the pair")
        source_pin = "L_HI" if source.master == "sg13g2_tiehi" else "L_LO"
        target_pin = "L_HI" if target.master == "sg13g2_tiehi" else "L_LO"
        net = source.pins[source_pin][0]
        moved.instances[source.name] = base.Instance(source.name, source.master, {source_pin: [None]})
        moved.instances[target.name] = base.Instance(target.name, target.master, {target_pin: [net]})
        moves.append({"bit": bit, "net": net, "from": source.name, "from_pin": source_pin,
                      "to": target.name, "to_pin": target_pin, "polarity": new})
    return moved, moves


def compare(release, patched, stimulus):
    """Release values, and the next states and outputs that differ from the patched synthesis.
    Clock pins are left out: the layout's clock gate copies and buffers give the release other
    clock cells than synthesis, and a metal-only ECO changes no clock."""
    def compared(circuit):
        return {point.key: index for index, point in enumerate(circuit.points)
                if point.key[0] == "output" or point.key[1] in ("next_state", "clear", "preset")}
    release_keys = compared(release)
    patched_keys = compared(patched)
    if set(release_keys) != set(patched_keys):
        only_release = sorted(str(key) for key in set(release_keys) - set(patched_keys))
        only_patched = sorted(str(key) for key in set(patched_keys) - set(release_keys))
        raise base.PatchError("the netlists have different registers or outputs: "
                              f"only in the release {only_release[:5]}, only in the patched {only_patched[:5]}")
    release_values = release.simulate(stimulus)
    release_points = release.point_values(release_values)
    patched_points = patched.point_values(patched.simulate(stimulus))
    target = np.zeros_like(release_points)
    changed = []
    for key, index in release_keys.items():
        target[index] = patched_points[patched_keys[key]]
        if (release_points[index] != target[index]).any():
            changed.append(index)
    return release_values, target, changed


def signature_key(row):
    return row.tobytes()


class Search:
    """Nets of a region of the release, by signature, and gate searches over them."""

    def __init__(self, circuit, values, nets):
        self.circuit = circuit
        self.nets = sorted(nets)
        self.rows = values[self.nets]
        self.index = defaultdict(list)
        for position, net in enumerate(self.nets):
            self.index[signature_key(self.rows[position])].append(net)

    def name(self, net):
        return self.circuit.net_names[net]

    def equal(self, target):
        return self.index.get(signature_key(target), [])

    def one_gate(self, target, inverted_inputs=False):
        """(gate, a, b, inverted) with gate(a, b) == target, inverted naming inputs taken through
        an inverter."""
        rows = self.rows
        inverse = ~rows
        found = []
        sources = [(rows, False)] + ([(inverse, True)] if inverted_inputs else [])
        for gate in GATES:
            for a_rows, a_inverted in sources:
                for b_rows, b_inverted in sources:
                    if inverted_inputs and not (a_inverted or b_inverted):
                        continue
                    if gate in SYMMETRIC and a_inverted and not b_inverted:
                        continue
                    found.extend(self.pairs(gate, target, a_rows, b_rows, a_inverted, b_inverted))
        return found

    def mux(self, target):
        """(mux2, a0, a1, s) with s ? a1 : a0 == target"""
        rows = self.rows
        found = []
        difference = rows ^ target
        for position in range(len(self.nets)):
            select = rows[position]
            if not select.any() or not (~select).any():
                continue
            ones = np.nonzero(((difference & select) == 0).all(axis=1))[0]
            if not len(ones):
                continue
            zeros = np.nonzero(((difference & ~select) == 0).all(axis=1))[0]
            for zero in zeros:
                for one in ones:
                    if zero != one and zero != position and one != position:
                        found.append(("mux2", self.nets[zero], self.nets[one], self.nets[position]))
        return found

    def pairs(self, gate, target, a_rows, b_rows, a_inverted, b_inverted):
        found = []
        same = a_inverted == b_inverted
        if gate == "xor2":
            other = {signature_key(row): position for position, row in enumerate(b_rows)}
            for position in range(len(self.nets)):
                match = other.get(signature_key(a_rows[position] ^ target))
                if match is not None and (not same or match > position):
                    found.append((gate, self.nets[position], self.nets[match], a_inverted, b_inverted))
            return found
        # AND-like gates need target within both inputs, OR-like gates both inputs within target.
        want = ~target if gate in ("nand2", "nor2") else target
        if gate in ("and2", "nand2"):
            a_ok = np.nonzero(((want & ~a_rows) == 0).all(axis=1))[0]
            b_ok = np.nonzero(((want & ~b_rows) == 0).all(axis=1))[0]
            combine = np.bitwise_and
        else:
            a_ok = np.nonzero(((a_rows & ~want) == 0).all(axis=1))[0]
            b_ok = np.nonzero(((b_rows & ~want) == 0).all(axis=1))[0]
            combine = np.bitwise_or
        if not len(a_ok) or not len(b_ok):
            return found
        b_block = b_rows[b_ok]
        for position in a_ok:
            hits = np.nonzero((combine(b_block, a_rows[position]) == want).all(axis=1))[0]
            for hit in hits:
                other = b_ok[hit]
                if same and other <= position:
                    continue
                found.append((gate, self.nets[position], self.nets[other], a_inverted, b_inverted))
        return found


def main():
    parser = argparse.ArgumentParser(description="Find the spare-gate patch of a metal-only ECO.")
    parser.add_argument("release", help="release routed netlist (final.v)")
    parser.add_argument("patched", help="synthesis of the patched RTL (synth.v)")
    default_liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                   "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--liberty", action="append", help=f"cell library (default {default_liberty})")
    parser.add_argument("-o", "--output", default="spare_patch.json")
    parser.add_argument("--words", type=int, default=256, help="64-bit random words per signal")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--confirm", type=int, default=4, help="further seeds that every patch must hold for")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--max-solutions", type=int, default=200, help="solutions kept per register")
    arguments = parser.parse_args()

    started = time.time()
    constants = {"scan_en": 0, "test_mode": 0}
    ignored = ["scan_out"]
    library = base.Library(arguments.liberty or [default_liberty])
    release_netlist = base.read_verilog(arguments.release)
    patched_netlist = base.read_verilog(arguments.patched)
    moved_netlist, moves = move_revision(release_netlist, patched_netlist)
    print(f"revision wires moved: {len(moves)}")
    for move in moves:
        print(f"  bit {move['bit']}: {move['net']} from {move['from']} to {move['to']} (polarity {move['polarity']})")

    spares = [name for name in moved_netlist.instances if name.startswith(arguments.spare_prefix)]
    for name in spares:
        del moved_netlist.instances[name]
    print(f"spare cells left out of the comparison: {len(spares)}")
    release = base.Circuit(moved_netlist, library, constants, ignored)
    patched = base.Circuit(patched_netlist, library, constants, ignored)
    stimulus = base.Stimulus(arguments.seed, arguments.words)
    release_values, target, changed = compare(release, patched, stimulus)
    print(f"registers and outputs that differ after the revision moves: {len(changed)} of {len(release.points)}")

    # Each changed point must be a flop's next state through its D pin, with scan held off.
    ports = []
    for index in sorted(changed, key=lambda item: release.points[item].label):
        point = release.points[index]
        if point.key[1] != "next_state" or point.pin != "D":
            raise base.PatchError(f"{point.label} differs, and only register D inputs are patched here")
        d_net = point.reads[point.pins.index("D")]
        ports.append((point, d_net, target[index]))
        print(f"  {point.label} (D net {release.net_names[d_net]})")
    if not ports:
        raise base.PatchError("no register differs after the revision moves")

    # The slice's logic: the combinational fan-in of every register of the same unit
    results = []
    for point, d_net, wanted in ports:
        match = re.match(r"(.*?\.u_slice\[\d+\]\.)", point.cell)
        if not match:
            raise base.PatchError(f"{point.cell} is in no slice")
        prefix = match.group(1)
        reads = [net for other in release.points if other.cell and other.cell.startswith(prefix) for net in other.reads]
        _, region = release.cone(reads)
        region = {net for net in region if net not in release.constant and
                  not release.net_names[net].startswith("<open ")}
        search = Search(release, release_values, region)
        solutions = []
        cost = None
        if search.equal(wanted):
            cost = 0
            solutions = [{"gate": "wire", "inputs": [search.name(net)], "inverted": [False]}
                         for net in search.equal(wanted)]
        muxes = []
        if cost is None:
            found = search.one_gate(wanted)
            found += [("inv", net, None, True, False) for net in search.equal(~wanted)]
            muxes = search.mux(wanted)
            if found or muxes:
                cost = 1
        if cost is None:
            found = search.one_gate(wanted, inverted_inputs=True)
            if found:
                cost = 2
        if cost is None:
            raise base.PatchError(f"{point.label}: no patch of two spare gates or fewer")
        if cost > 0:
            for gate, a, b, a_inverted, b_inverted in found:
                inputs = [search.name(a)] + ([search.name(b)] if b is not None else [])
                inverted = [a_inverted] + ([b_inverted] if b is not None else [])
                if gate == "inv":
                    inverted = [False]
                solutions.append({"gate": gate, "inputs": inputs, "inverted": inverted})
            for gate, zero, one, select in muxes:
                solutions.append({"gate": gate, "inputs": [search.name(zero), search.name(one), search.name(select)],
                                  "inverted": [False, False, False]})
        # Nets that are already loaded by the old D cone first, then by name, so that runs repeat
        solutions.sort(key=lambda item: (item["gate"], item["inputs"]))
        kept = solutions[:arguments.max_solutions]
        results.append({
            "register": point.cell,
            "pin": "D",
            "old_net": release.net_names[d_net],
            "region_nets": len(search.nets),
            "cost": cost,
            "solutions_found": len(solutions),
            "solutions": kept,
        })
        gates = sorted({item["gate"] for item in solutions})
        print(f"{point.cell}: {len(search.nets)} nets in the slice, no net carries the new D; "
              f"{len(solutions)} patches of {cost} gate{'s' if cost != 1 else ''} ({', '.join(gates)})")

    # CONFIRMATION
    # Every solution is evaluated again on further seeds, and one that misses is dropped.
    # The first solution of each register, applied to the netlist, must then equal the patched
    # synthesis at every point for the same seeds.
    confirm = range(arguments.seed + 1, arguments.seed + 1 + arguments.confirm)
    for seed in confirm:
        values, again, left = compare(release, patched, base.Stimulus(seed, arguments.words))
        for result in results:
            index = [i for i in left if release.points[i].cell == result["register"]]
            if len(index) != 1:
                raise base.PatchError(f"{result['register']} does not differ with seed {seed}")
            wanted = again[index[0]]
            kept = []
            for solution in result["solutions"]:
                rows = [values[release.net_ids[name]] for name in solution["inputs"]]
                rows = [~row if inverted else row for row, inverted in zip(rows, solution["inverted"])]
                if solution["gate"] == "mux2":
                    value = (rows[0] & ~rows[2]) | (rows[1] & rows[2])
                elif solution["gate"] == "inv":
                    value = ~rows[0]
                elif solution["gate"] == "wire":
                    value = rows[0]
                else:
                    value = GATES[solution["gate"]](rows[0], rows[1])
                if (value == wanted).all():
                    kept.append(solution)
                else:
                    print(f"{result['register']}: {solution['gate']} {solution['inputs']} misses with seed {seed}")
            result["solutions"] = kept
            if not kept:
                raise base.PatchError(f"{result['register']}: no patch holds with seed {seed}")
    confirmed = moved_netlist.copy()
    for number, result in enumerate(results):
        solution = result["solutions"][0]
        confirmed = apply(confirmed, result, solution, library, f"confirm{number}")
    circuit = base.Circuit(confirmed, library, constants, ignored)
    for seed in confirm:
        _, _, left = compare(circuit, patched, base.Stimulus(seed, arguments.words))
        if left:
            raise base.PatchError(f"the first patches still differ at {len(left)} points with seed {seed}")
    with open(arguments.output, "w") as handle:
        json.dump({"format": 1, "release_netlist": os.path.abspath(arguments.release),
                   "patched_netlist": os.path.abspath(arguments.patched), "revision_moves": moves,
                   "registers": results}, handle, indent=1)
        handle.write("\n")
    print(f"confirmed with seeds {confirm.start} to {confirm.stop - 1}: the first patch of every "
          f"register and the revision moves make the release equal to the patched synthesis; "
          f"wrote {arguments.output} in {time.time() - started:.0f} s")


MASTERS = {"nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"), "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
           "and2": ("sg13g2_and2_1", ["A", "B"], "X"), "or2": ("sg13g2_or2_1", ["A", "B"], "X"),
           "xor2": ("sg13g2_xor2_1", ["A", "B"], "X"), "inv": ("sg13g2_inv_1", ["A"], "Y"),
           "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X")}


def apply(netlist, result, solution, library, tag):
    """The netlist with one solution wired in front of the register's D pin."""
    patched = netlist.copy()
    register = patched.instances[result["register"]]
    if solution["gate"] == "wire":
        pins = dict(register.pins)
        pins["D"] = [solution["inputs"][0]]
        patched.instances[register.name] = base.Instance(register.name, register.master, pins)
        return patched
    inputs = []
    for position, (net, inverted) in enumerate(zip(solution["inputs"], solution["inverted"])):
        if inverted:
            master, pins, output = MASTERS["inv"]
            name = f"{tag}_inv{position}"
            patched.instances[name] = base.Instance(name, master, {pins[0]: [net], output: [f"{name}_y"]})
            net = f"{name}_y"
        inputs.append(net)
    master, pins, output = MASTERS[solution["gate"]]
    name = f"{tag}_{solution['gate']}"
    connections = {pin: [net] for pin, net in zip(pins, inputs)}
    connections[output] = [f"{name}_y"]
    patched.instances[name] = base.Instance(name, master, connections)
    pins = dict(register.pins)
    pins["D"] = [f"{name}_y"]
    patched.instances[register.name] = base.Instance(register.name, register.master, pins)
    return patched


if __name__ == "__main__":
    try:
        main()
    except (base.PatchError, OSError) as error:
        print(f"spare_patch: error: {error}", file=sys.stderr)
        sys.exit(1)
