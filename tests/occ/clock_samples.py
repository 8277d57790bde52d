import re
import sys

# DOMAINS
# Each pattern names registers of one clock domain by their RTL path. The first register or
# macro of the netlist that matches is sampled.
PORTS = range(1, 9)      # u_slice[1..8]
GENERATE = range(0, 8)   # g_port[0..7]
SAMPLES = {
    "sys": [rf"u_switch\.u_slice\[{p}\]\.(?!(?:g_buffer_\d+\.)?u_buffer)" for p in PORTS]
    + [rf"u_switch\.u_slice\[{p}\]\.(?:g_buffer_\d+\.)?u_buffer\.u_macro$" for p in PORTS]
    + [r"u_switch\.u_route\.u_table\.u_macro$", r"u_switch\.u_scheduler\.u_slots\.u_macro$",
       r"u_switch\.u_route\.", r"u_switch\.u_scheduler\.", r"u_switch\.u_crossbar\.", r"u_regs\.",
       r"u_sys_reset_sync\.stage2"]
    + [rf"g_port\[{g}\]\.u_tx\.credit\[" for g in GENERATE]
    + [rf"g_port\[{g}\]\.u_tx\.u_fifo\.storage\[" for g in GENERATE],
    "tx": [rf"g_port\[{g}\]\.u_tx\.u_encoder\.ds_d" for g in GENERATE]
    + [rf"g_port\[{g}\]\.u_tx\.u_encoder\.ds_s" for g in GENERATE]
    + [rf"g_port\[{g}\]\.u_tx\.u_fifo\.u_read_pointer\.source_count" for g in GENERATE]
    + [r"u_tx_reset_sync\.stage2"],
    "cfg": [r"u_axi\.write_data", r"u_axi\.s_axi_rdata", r"u_axi\.phase", r"u_axi\.read_address",
            r"u_axi\.u_acknowledge_sync\.stage2", r"u_cfg_reset_sync\.stage2"],
}
CLOCK_PIN = {"sg13g2_": "CLK", "RM_IHPSG13_": "A_CLK"}

netlist, output = sys.argv[1], sys.argv[2]
instance = re.compile(r"^\s*((?:sg13g2_s?dfrbpq?_\d)|(?:RM_IHPSG13_\w+))\s+(\\\S+|\w+)\s*\(")
registers = []
with open(netlist) as text:
    netlist_text = text.read()
for line in netlist_text.splitlines():
    match = instance.match(line)
    if match:
        registers.append((match.group(1), match.group(2).lstrip("\\")))

# GATED CLOCKS
# A register whose clock pin traces back through buffers to a bank's clock gate sees capture
# pulses only while its enable is high.
cell = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
drivers = {}
clock_nets = {}
for match in cell.finditer(netlist_text):
    master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    pins = dict(connection.findall(body))
    if master.startswith("sg13g2_buf_") and "X" in pins:
        drivers[pins["X"]] = ("buffer", pins.get("A"))
    elif "lgcp" in master and "GCLK" in pins:
        drivers[pins["GCLK"]] = ("gate", pins.get("CLK"))
    for pin in ("CLK", "A_CLK"):
        if pin in pins:
            clock_nets[name] = pins[pin]


def behind_gate(name):
    net = clock_nets.get(name)
    for _ in range(64):
        kind, source = drivers.get(net, (None, None))
        if kind == "gate":
            return True
        if kind != "buffer":
            return False
        net = source
    return False


lines = []
missing = []
for domain, patterns in SAMPLES.items():
    chosen = []
    for pattern in patterns:
        found = next((r for r in registers if re.match(pattern, r[1])), None)
        if found is None:
            missing.append(pattern)
            continue
        pin = next(p for prefix, p in CLOCK_PIN.items() if found[0].startswith(prefix))
        chosen.append((found[1], pin, behind_gate(found[1])))
    lines.append(f"localparam int {domain.upper()}_SAMPLES = {len(chosen)};")
    lines.append(f"wire [{domain.upper()}_SAMPLES-1:0] {domain}_clock_pins;")
    for index, (name, pin, gated) in enumerate(chosen):
        lines.append(f"assign {domain}_clock_pins[{index}] = dut.\\{name} .{pin};")
    names = ", ".join(f'"{name}"' for name, _, _ in chosen)
    lines.append(f"string {domain}_sample_names [{domain.upper()}_SAMPLES] = '{{{names}}};")
    flags = ", ".join("1'b1" if gated else "1'b0" for _, _, gated in chosen)
    lines.append(f"bit {domain}_sample_gated [{domain.upper()}_SAMPLES] = '{{{flags}}};")
    lines.append(f"localparam int {domain.upper()}_GATED = {sum(gated for _, _, gated in chosen)};")
    if domain == "sys" and all(gated for _, _, gated in chosen):
        missing.append("a clk_sys register outside every clock gate")
    lines.append("")

if missing:
    sys.exit("no register matches " + ", ".join(missing))
with open(output, "w") as out:
    out.write("\n".join(lines))
print(" ".join(f"{d} {len(p)}" for d, p in SAMPLES.items()))
