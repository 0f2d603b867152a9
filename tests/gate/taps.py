#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# taps.py : resolve and check the gate-level testbench taps
# ----------------------------------------------------------------------------
# usage: taps.py JSON NETLIST TAPS_OUT BENCH_FILE...
import json
import re
import sys

json_path, netlist_path, taps_path, *bench_files = sys.argv[1:]
errors = []

# ============================================================================
# Netlist
# ============================================================================
module = json.load(open(json_path))["modules"]["altimeter_top"]
netnames = module["netnames"]
cells = module["cells"]

driven = set()
for cell in cells.values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            driven.update(bit for bit in bits if isinstance(bit, int))
for port in module["ports"].values():
    if port["direction"] == "input":
        driven.update(bit for bit in port["bits"] if isinstance(bit, int))

names_of_bit = {}
for name, net in netnames.items():
    if not name.startswith("$"):
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names_of_bit.setdefault(bit, []).append((name, offset))

declared = {}
for width, name in re.findall(r"^\s*wire (?:\[(\d+):0\] )?\\?(\S+) ;$", open(netlist_path).read(), re.M):
    declared[name] = int(width or 0) + 1


def bits(name):
    if name not in netnames:
        errors.append(f"{name}: not in the netlist")
        return None
    return netnames[name]["bits"]


def is_driven(bit):
    return isinstance(bit, str) and bit in "01" or bit in driven


def reference(bit, home):
    if isinstance(bit, str):
        return f"1'b{bit}"
    # RTL names of the readout come first, to keep the taps readable
    def rank(entry):
        generated = re.search(r"_(LUT4|CCU2C|TRELLIS|DO\b)", entry[0]) is not None
        return (not entry[0].startswith(home), generated, len(entry[0]), entry)

    ranked = sorted(names_of_bit.get(bit, []), key=rank)
    for name, offset in ranked:
        net = netnames[name]
        if net.get("offset", 0) != 0 or net.get("upto", 0) or declared.get(name) != len(net["bits"]):
            continue
        select = "" if len(net["bits"]) == 1 else f"[{offset}]"
        return f"tb_top.dut.\\{name} {select}"
    errors.append(f"bit {bit}: no declared name in {netlist_path}")
    return "1'bx"


# ============================================================================
# Bench taps by name, inside GATE_LEVEL branches only
# ============================================================================
def gate_level_text(path):
    kept = []
    stack = []  # per open conditional: [branch is gate-level, else branch is gate-level]
    for line in open(path):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", line)
        if directive:
            word, macro = directive.groups()
            gate = macro == "GATE_LEVEL"
            if word == "ifdef":
                stack.append([gate, False])
            elif word == "ifndef":
                stack.append([False, gate])
            elif word == "elsif" and stack:
                stack[-1] = [gate, stack[-1][1] and not gate]
            elif word == "else" and stack:
                stack[-1] = [stack[-1][1], False]
            elif word == "endif" and stack:
                stack.pop()
            continue
        if any(entry[0] for entry in stack):
            kept.append(line)
    return "".join(kept)


tapped = 0
for path in bench_files:
    text = gate_level_text(path)
    for escaped, plain in re.findall(r"\bdut\.(?:\\(\S+)|(\w+))", text):
        name = escaped or plain
        tapped += 1
        if name in cells:
            continue
        net = bits(name)
        if net is None:
            continue
        loose = [str(index) for index, bit in enumerate(net) if not is_driven(bit)]
        if loose:
            errors.append(f"{path}: {name} has no driver on bit {','.join(loose)}")
if tapped == 0:
    errors.append("no gate-level taps found in the bench files")

# ============================================================================
# Histogram readout, one side each
# ============================================================================
# The buffer entry is {status, index[11:0], beam[1:0], data[31:0], last,
# search[23:0]}. Each field bit is taken from the buffer RAM output that
# stores the same bit of push_entry, because Yosys can leave the RTL names
# of a RAM output on a wire without a driver.
FIELDS = [("status", 71, 1), ("index", 59, 12), ("beam", 57, 2), ("data", 25, 32), ("last", 24, 1)]

lines = []
for side, label in ((0, "left"), (1, "right")):
    prefix = f"u_hist_{label}.readout"
    home = f"u_hist_{label}."
    push_entry = bits(f"{prefix}.push_entry")
    head = bits(f"{prefix}.head")
    pop = bits(f"{prefix}.pop")
    high_beam = bits(f"u_hist_{label}.ro_beam")
    if None in (push_entry, head, pop, high_beam):
        continue

    rams = {name: cell for name, cell in cells.items()
            if name.startswith(f"{prefix}.buffer") and cell["type"] == "TRELLIS_DPR16X4"}
    if not rams:
        errors.append(f"{prefix}: no TRELLIS_DPR16X4 buffer cells")
        continue
    shared = all(len({str(cell["connections"][port]) for cell in rams.values()}) == 1
                 for port in ("RAD", "WAD", "WRE", "WCK"))
    if not shared:
        errors.append(f"{prefix}: buffer RAMs differ in address, write enable or clock")
        continue

    stored = {}
    for name, cell in rams.items():
        for data_in, data_out in zip(cell["connections"]["DI"], cell["connections"]["DO"]):
            stored.setdefault(data_in, []).append(data_out)

    resolved = {}
    for position in range(24, 72):
        outputs = set(stored.get(push_entry[position], []))
        if len(outputs) == 1:
            bit = outputs.pop()
            if is_driven(head[position]) and head[position] != bit:
                errors.append(f"{prefix}.head[{position}] is driven but not by the buffer RAM")
        elif not outputs and is_driven(head[position]):
            bit = head[position]
        else:
            errors.append(f"{prefix}.head[{position}]: {len(outputs)} buffer RAM outputs hold it")
            bit = "x"
        if not is_driven(bit):
            errors.append(f"{prefix}.head[{position}] has no driver")
        resolved[position] = bit

    if not is_driven(pop[0]) or not is_driven(high_beam[2]):
        errors.append(f"u_hist_{label}: pop or ro_beam[2] has no driver")
        continue

    lines.append(f"  // {label} side")
    lines.append(f"  assign pop[{side}]      = {reference(pop[0], home)};")
    lines.append(f"  assign beam[{side}][2]  = {reference(high_beam[2], home)};")
    for field, low, width in FIELDS:
        parts = [reference(resolved[position], home) for position in range(low + width - 1, low - 1, -1)]
        target = f"{field}[{side}]" + ("[1:0]" if field == "beam" else "")
        body = ",\n    ".join(parts)
        lines.append(f"  assign {target} = {{\n    {body}}};")
    lines.append("")

# ============================================================================
# Verdict and tap module
# ============================================================================
if errors:
    for error in errors:
        print(f"FAIL taps: {error}")
    sys.exit(1)

with open(taps_path, "w") as out:
    out.write(f"""// ----------------------------------------------------------------------------
// {taps_path.split('/')[-1]} : readout taps, generated by tests/gate/taps.py
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_gate_taps (
  output logic [1:0]       pop,
  output logic [1:0]       status,
  output logic [1:0][11:0] index,
  output logic [1:0][2:0]  beam,
  output logic [1:0][31:0] data,
  output logic [1:0]       last
);

""")
    out.write("\n".join(lines))
    out.write("endmodule\n")
print(f"taps: {tapped} bench taps driven, readout taps written to {taps_path}")
