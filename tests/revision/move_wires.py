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
    cells = {}
    for match in CELL.finditer(text):
        key = (int(match["bit"]), match["role"])
        if key in cells:
            fail(f"bit {key[0]} has two cells named {key[1]}")
        cells[key] = match
    for bit in range(8):
        value = (revision >> bit) & 1
        for role, wanted in (("u_tie", value), ("u_other", 1 - value)):
            match = cells.get((bit, role))
            if match is None:
                fail(f"bit {bit} has no {role} cell in {netlist}")
            if match["cell"] != ("sg13g2_tiehi" if wanted else "sg13g2_tielo"):
                fail(f"bit {bit}: {role} is {match['cell']}, revision {revision:#04x} needs the other polarity")

    # READ WIRES
    # Each u_tie drives a net that the read logic takes, and each u_other's output is open or
    # drives a net that nothing reads.
    for bit in range(8):
        tie_net = cells[(bit, "u_tie")]["net"].strip()
        other_net = cells[(bit, "u_other")]["net"].strip()
        if not tie_net or net_uses(text, tie_net) < 2:
            fail(f"bit {bit}: u_tie's net {tie_net or '(open)'} has no reader")
        if other_net and net_uses(text, other_net) != 1:
            fail(f"bit {bit}: u_other's net {other_net} is read by other cells")

    # MOVE
    # The two cells of a bit swap their output nets, so u_tie keeps the open one.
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
    print(f"move_wires: bits {bits} moved, revision {revision:#04x} now reads {changed:#04x}")


if __name__ == "__main__":
    main()
