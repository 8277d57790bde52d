import os
import re
import sys
from collections import defaultdict

SCAN_PORTS = 16
CHAIN_LIMIT = int(os.environ.get("SCAN_CHAIN_LIMIT", "400"))   # release 1.6 sets 420
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(")

netlist, chain_file, output = sys.argv[1:4]

scan_flops = set()
with open(netlist) as text:
    for line in text:
        match = SCAN_FLOP.match(line)
        if match:
            scan_flops.add(match.group(2).lstrip("\\"))

# CHAIN FILE
chains = defaultdict(dict)
domains = {}
left_off = []
faults = []
with open(chain_file) as text:
    for number, line in enumerate(text, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4:
            sys.exit(f"{chain_file}:{number}: expected chain, position, domain and instance")
        chain, position, domain, name = fields
        name = name.replace("\\", "")
        if chain == "-":
            left_off.append(name)
            continue
        chain = int(chain)
        position = int(position)
        if position in chains[chain]:
            faults.append(f"chain {chain} lists position {position} twice")
        chains[chain][position] = name
        if domains.setdefault(chain, domain) != domain:
            faults.append(f"chain {chain} mixes {domains[chain]} and {domain}")

if sorted(chains) != list(range(SCAN_PORTS)):
    sys.exit(f"{chain_file} describes chains {sorted(chains)}, expected 0 to {SCAN_PORTS - 1}")

on_chains = set()
for chain, positions in chains.items():
    if len(positions) > CHAIN_LIMIT:
        faults.append(f"chain {chain} holds {len(positions)} flops, more than {CHAIN_LIMIT}")
    if sorted(positions) != list(range(len(positions))):
        faults.append(f"chain {chain} has gaps in its positions")
    for name in positions.values():
        if name not in scan_flops:
            faults.append(f"chain {chain} lists {name}, which is no scan flop of the netlist")
        on_chains.add(name)

for chain, positions in chains.items():
    last = positions.get(len(positions) - 1, "")
    if ".stage1" in last:
        faults.append(f"chain {chain} ends on the synchronizer stage {last}")

# Spare flops of a release that has them (SCAN_SPARE_PREFIX) stay off every chain.
spare_prefix = os.environ.get("SCAN_SPARE_PREFIX", "")
if spare_prefix:
    spares = {name for name in scan_flops if name.startswith(spare_prefix)}
    if not spares:
        faults.append(f"no spare flop named {spare_prefix}* in the netlist")
    for name in sorted(spares & on_chains):
        faults.append(f"spare flop {name} is on a chain")
    scan_flops -= spares

missing = sorted(scan_flops - on_chains)
if missing:
    faults.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

# TESTBENCH INCLUDE
# The testbench compares every listed flop's output with its place in the chain.
lengths = [len(chains[chain]) for chain in range(SCAN_PORTS)]
lines = [f"localparam int CHAIN_LENGTH [{SCAN_PORTS}] = '{{{', '.join(map(str, lengths))}}};",
         f"localparam int LONGEST_CHAIN = {max(lengths)};",
         f"string chain_domain [{SCAN_PORTS}] = '{{{', '.join(chr(34) + domains[c] + chr(34) for c in range(SCAN_PORTS))}}};",
         "",
         "task automatic check_chain_contents(int shifts);"]
for chain in range(SCAN_PORTS):
    for position in range(lengths[chain]):
        name = chains[chain][position]
        lines.append(f'  check_flop({chain}, {position}, shifts, dut.\\{name} .Q, "{name}");')
lines.append("endtask")
with open(output, "w") as out:
    out.write("\n".join(lines) + "\n")

print(f"chains {SCAN_PORTS}, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops on chains, "
      f"{len(left_off)} listed off the chains")
for fault in faults:
    print(f"FAULT {fault}")
sys.exit(2 if faults else 0)
