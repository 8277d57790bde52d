import argparse
import re
import sys

CELL = re.compile(
    r"(?P<cell>sg13g2_tie(?:hi|lo))\s+\\u_regs\.g_revision\.u_revision\.g_bit\[(?P<bit>\d)\]\.g_pair\."
    r"(?P<role>u_tie|u_other)\s+\(\s*\.(?P<pin>L_HI|L_LO)\((?P<net>[^)]*)\)\s*\);")


def fail(text):
    print(f"move_wires: {text}")
    sys.exit(1)


def net_uses(text, net):
    # Connections and assignments, without the declaration
    pattern = re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")
    declaration = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(net) + r"\s*;", re.M)
    return len(pattern.findall(text)) - len(declaration.findall(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("revision", type=lambda text: int(text, 0))
    parser.add_argument("bits", help='bit numbers with commas between them, or "none"')
    args = parser.parse_args()
    netlist, out, revision, bits = args.netlist, args.out, args.revision, args.bits
    try:
        moved = [] if bits == "none" else sorted({int(b) for b in bits.split(",")})
    except ValueError:
        fail(f"bits {bits} are no list of numbers")
    if any(b not in range(8) for b in moved):
        fail(f"bits {bits} are not all between 0 and 7")
    text = open(netlist).read()

    # CELLS AND POLARITIES
    # The two cells of a bit are of opposite polarities. Which one is u_tie depends on the
    # revision that the netlist was synthesized for, so the cells are judged by their readers.
    cells = {}
    for match in CELL.finditer(text):
        key = (int(match["bit"]), match["role"])
        if key in cells:
            fail(f"bit {key[0]} has two cells named {key[1]}")
        cells[key] = match
    for bit in range(8):
        for role in ("u_tie", "u_other"):
            if (bit, role) not in cells:
                fail(f"bit {bit} has no {role} cell in {netlist}")
        if cells[(bit, "u_tie")]["cell"] == cells[(bit, "u_other")]["cell"]:
            fail(f"bit {bit}: u_tie and u_other are both {cells[(bit, 'u_tie')]['cell']}")

    # READ WIRES
    # Exactly one cell of each bit drives a net that the read logic takes, and its polarity is
    # the bit's value in the revision. The other cell's output is open or drives a net that
    # nothing reads.
    drivers = {}
    for bit in range(8):
        value = (revision >> bit) & 1
        reading = []
        for role in ("u_tie", "u_other"):
            net = cells[(bit, role)]["net"].strip()
            if net and net_uses(text, net) > 1:
                reading.append(role)
        if not reading:
            fail(f"bit {bit}: neither u_tie nor u_other has a reader")
        if len(reading) > 1:
            fail(f"bit {bit}: u_tie's net and u_other's net both have readers")
        role = reading[0]
        cell = cells[(bit, role)]["cell"]
        if cell != ("sg13g2_tiehi" if value else "sg13g2_tielo"):
            fail(f"bit {bit}: {role} ({cell}) drives the read logic, but bit {bit} of revision {revision:#04x} is {value}")
        drivers[bit] = role

    # MOVE
    # The two cells of a bit swap their output nets, so the read wires go to the cell that did
    # not drive them, and it hands over its open net.
    edits = []
    for bit in moved:
        tie, other = cells[(bit, "u_tie")], cells[(bit, "u_other")]
        edits.append((tie.start("net"), tie.end("net"), other["net"]))
        edits.append((other.start("net"), other.end("net"), tie["net"]))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(out, "w") as file:
        file.write(text)
    changed = revision
    for bit in moved:
        changed ^= 1 << bit
    from_other = [str(bit) for bit in range(8) if drivers[bit] == "u_other"]
    before = f"u_other in bits {','.join(from_other)}" if from_other else "u_tie in every bit"
    print(f"move_wires: bits {bits} moved, revision {revision:#04x} now reads {changed:#04x} (read from {before} before)")


if __name__ == "__main__":
    main()
