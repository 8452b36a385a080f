"""Tests of release 1.1's netlist patch derivation, on a hand-written case
(tests/cases/derive_patch/). Run with the release 1.1 ECO, outside CI."""
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


# ECO PATCH DERIVATION
# A one-gate top, released with an AND2 before r1/D and patched with an OR2.
# The equivalence report (tests/cases/derive_patch/changed.txt) leaves r1/D
# unproven; the derivation copies the OR2 and reconnects r1/D. A point that is
# not a released cell's input, a line of another form, or a count that differs
# from the points listed stops it.

def eco_netlist(path, gate_type):
    path.write_text(json.dumps({"modules": {"dbf_top": {
        "ports": {"a": {"direction": "input", "bits": [2]}, "b": {"direction": "input", "bits": [3]},
                  "clk": {"direction": "input", "bits": [4]}, "q": {"direction": "output", "bits": [6]}},
        "cells": {
            "g1": {"type": gate_type, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                   "connections": {"A": [2], "B": [3], "Y": [5]}},
            "r1": {"type": "DFFHQNx1_ASAP7_75t_L", "port_directions": {"CLK": "input", "D": "input", "QN": "output"},
                   "connections": {"CLK": [4], "D": [5], "QN": [6]}}}}}}))


def derive_patch(tmp_path, changed):
    eco_netlist(tmp_path / "released.json", "AND2x2_ASAP7_75t_L")
    eco_netlist(tmp_path / "patched.json", "OR2x2_ASAP7_75t_L")
    (tmp_path / "instances.txt").write_text("g1\nr1\n")
    (tmp_path / "changed.txt").write_text(changed)
    return subprocess.run([sys.executable, str(ROOT / "flow" / "dbf_top_eco1" / "derive_patch.py"),
                           "--gold", str(tmp_path / "released.json"), "--gate", str(tmp_path / "patched.json"),
                           "--instances", str(tmp_path / "instances.txt"), "--changed", str(tmp_path / "changed.txt"),
                           "--out", str(tmp_path / "patch.json")], capture_output=True, text=True)


def test_derive_patch_reconnects_the_unproven_input(tmp_path):
    result = derive_patch(tmp_path, (CASES / "derive_patch" / "changed.txt").read_text())
    assert result.returncode == 0, result.stdout
    assert "1 new cells, 1 released pins reconnected" in result.stdout
    patch = json.loads((tmp_path / "patch.json").read_text())
    assert patch["new_cells"][0]["master"] == "OR2x2_ASAP7_75t_L"
    assert patch["reconnect"] == [{"inst": "r1", "pin": "D", "ref": {"kind": "new", "inst": "eco1_g1", "pin": "Y"}}]


def test_derive_patch_stops_on_a_point_it_cannot_make(tmp_path):
    case = (CASES / "derive_patch" / "changed.txt").read_text()
    bad = {
        "an output port": (case.replace(r"\r1.D_gold", r"\q_gold"), "unknown form"),
        "no released cell": (case.replace(r"\r1.D_gold", r"\r9.D_gold"), "not a cell of the released netlist"),
        "a count that differs": (case.replace("and 1 are unproven", "and 2 are unproven"), "gives 2 unproven points but lists 1"),
        "no summary": (case.replace("Of those cells", "Of these"), "no equivalence summary"),
    }
    for name, (changed, message) in bad.items():
        result = derive_patch(tmp_path, changed)
        assert result.returncode != 0, name
        assert message in result.stdout, (name, result.stdout)
