# ============================================================================
# test_io_registers.py : I/O-cell register check on small netlists
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "io_registers.py"


def netlist(output_driver):
    """One output pin SDRAM_CKE, fed by a cell of the given type."""
    return {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"SDRAM_CKE": {"direction": "output", "bits": [10]}},
        "cells": {
            "pad": {"type": "TRELLIS_IO", "port_directions": {"B": "inout", "IOLDO": "input"},
                    "connections": {"B": [10], "IOLDO": [11]}},
            "reg": {"type": output_driver, "port_directions": {"IOLDO": "output"},
                    "connections": {"IOLDO": [11]}},
        }}}}


def run(tmp_path, design):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)


def test_register_in_io_cell_passes(tmp_path):
    result = run(tmp_path, netlist("SIOLOGIC"))
    assert result.returncode == 0, result.stdout
    assert "1 pins, 0 failed" in result.stdout


def test_fabric_register_fails(tmp_path):
    result = run(tmp_path, netlist("TRELLIS_FF"))
    assert result.returncode == 1
    assert "output not from an I/O-cell register" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "routed.json"
    path.write_text("{ not json")
    result = subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)
    assert result.returncode == 1
