# ----------------------------------------------------------------------------
# test_unit_cells.py : cell attribution of the per-unit counts
# ----------------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def net(*bits):
    return {"hide_name": 0, "bits": list(bits), "attributes": {}}


def cell(kind, **pins):
    return {"hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {pin: direction for pin, (direction, _) in pins.items()},
            "connections": {pin: bits for pin, (_, bits) in pins.items()}}


def netlist(tmp_path):
    # Net 10 is the packetizer RAM output, which is also the filter's input
    # port; net 11 is a register file output that the filter reads.
    netnames = {
        "u_pkt.memory_out": net(10),
        "g_filter[0].u_filter.ro_data": net(10),
        "g_filter[0].u_filter.window": net(12),
        "u_regs.bg_scale": net(11),
        "g_filter[0].u_filter.bg_scale": net(11),
        "u_pkt.write_data": net(13),
    }
    cells = {
        "u_pkt.memory.0.0": cell("TRELLIS_DPR16X4", DO=("output", [10]), DI=("input", [13])),
        "u_regs.bg_scale_TRELLIS_FF_Q": cell("TRELLIS_FF", Q=("output", [11]), DI=("input", [13])),
        "g_filter[0].u_filter.window_TRELLIS_FF_Q": cell("TRELLIS_FF", Q=("output", [12]), DI=("input", [10])),
        "g_filter[0].u_filter.level_LUT4_Z": cell("LUT4", Z=("output", [12]), A=("input", [11])),
    }
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {},
           "cells": cells, "netnames": netnames}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"altimeter_top": top}}))
    return path


def counts(tmp_path, *units):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "unit_cells.py"),
                             str(netlist(tmp_path)), "--units", *units],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    row = next(line for line in result.stdout.splitlines() if line.startswith(f"| {units[0]} |"))
    return [int(field.replace(",", "")) for field in row.strip("|").split("|")[1:]]


def test_neighbour_cells_stay_with_their_unit(tmp_path):
    lut, flops, _, _, ram, _ = counts(tmp_path, "g_filter[0]")
    assert (lut, flops, ram) == (1, 1, 0)


def test_unit_with_no_cells_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "unit_cells.py"),
                             str(netlist(tmp_path)), "--units", "u_table"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
