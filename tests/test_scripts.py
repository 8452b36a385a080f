"""Tests of the flow's own text tools on hand-written cases (tests/cases/)."""
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                          capture_output=True, text=True)


# DEF SHORT ENDS

def test_def_short_ends_folds_draws_and_keeps(tmp_path):
    out = tmp_path / "out.def"
    result = run("def_short_ends.py", CASES / "def_short_ends" / "short_ends.def", out)
    assert result.returncode == 0, result.stderr
    assert "1 short end segments folded, 1 one-segment wires drawn as rectangles, 1 end segments" in result.stdout
    text = out.read_text()
    # A short unextended end is left out; the segment before it keeps its extension.
    assert "+ ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;" in text
    # A wire of one short segment is the rectangle it covers: the start extended
    # by half the M3 width, the end not at all.
    assert "+ ROUTED M3 ( 3000 3000 ) RECT ( -9 -9 9 5 ) ;" in text
    # A long end segment and an extended one stay as they were.
    assert "( 6000 * ) ( 5950 * 0 ) ;" in text
    assert "( 8000 * ) ( 7998 * ) ;" in text


def test_def_short_ends_fails_without_nets(tmp_path):
    source = tmp_path / "no_nets.def"
    source.write_text("VERSION 5.8 ;\nDESIGN case ;\nEND DESIGN\n")
    result = run("def_short_ends.py", source, tmp_path / "out.def")
    assert result.returncode != 0
    assert "no NETS section" in result.stdout


# VIEW TABLES

def values_of(text, pin, group):
    """The rows of one table of one pin, as lists of floats."""
    body = re.search(r'pin\("%s"\) \{(.*?)\n    \}\n' % re.escape(pin), text, re.S).group(1)
    rows = re.search(r"%s\(\w+\) \{\s*values\((.*?)\);" % group, body, re.S).group(1)
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]


def test_view_tables_writes_measured_tables(tmp_path):
    out = tmp_path / "blk_ss.lib"
    case = CASES / "view_tables"
    result = run("view_tables.py", case / "model.lib", case / "ports.txt", out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 inputs with check tables, 1 outputs" in result.stdout
    text = out.read_text()
    assert "variable_1 : constrained_pin_transition;" in text
    assert "variable_1 : input_net_transition;" in text
    # Setup: the period less the setup slack; rows are data slews, columns clock slews.
    body = text[text.index('pin("d")'):text.index('pin("q")')]
    setup = body[body.index("setup_rising"):]
    hold = body[body.index("hold_rising"):body.index("setup_rising")]
    assert re.findall(r'"([^"]*)"', setup.split("fall_constraint")[0]) == ["40.0000, 38.0000", "60.0000, 58.0000"]
    assert re.findall(r'"([^"]*)"', setup.split("fall_constraint")[1]) == ["50.0000, 48.0000", "70.0000, 68.0000"]
    # Hold: the hold slack negated.
    assert re.findall(r'"([^"]*)"', hold.split("fall_constraint")[0]) == ["3.0000, 5.0000", "1.0000, 3.0000"]
    # Clock to output: the late arrival; rows are clock slews, columns loads.
    assert values_of(text, "q", "cell_rise") == [[120.0, 140.0], [130.0, 150.0]]
    assert values_of(text, "q", "cell_fall") == [[115.0, 135.0], [125.0, 145.0]]
    assert values_of(text, "q", "rise_transition") == [[20.0, 40.0], [21.0, 41.0]]
    # The output's internal wire is inside the arc, so the pin loads nothing.
    q = text[text.index('pin("q")'):]
    assert "capacitance : 0.0000;" in q.split("timing()")[0]
    # The supply pin is kept as it was.
    assert 'pin("VDD")' in text


def bad_ports(tmp_path, edit):
    lines = (CASES / "view_tables" / "ports.txt").read_text().splitlines()
    path = tmp_path / "ports.txt"
    path.write_text("\n".join(edit(lines)) + "\n")
    return path


def test_view_tables_fails_on_bad_input(tmp_path):
    case = CASES / "view_tables"
    cases = {
        "does not parse": lambda lines: lines + ["in d 10"],
        "has no point": lambda lines: [line for line in lines if not line.startswith("in d clk 50 100")],
        "was not measured": lambda lines: [line for line in lines if not line.startswith("out q")],
        "no path": lambda lines: [line.replace("out q clk 50 4 850", "out q clk 50 4 NA") for line in lines],
        "has no clock line": lambda lines: [line for line in lines if not line.startswith("clock ")],
        "is not the clock of d": lambda lines: ["clock hclk 2500"] + [line.replace("in d clk 10 5", "in d hclk 10 5")
                                                                      for line in lines],
    }
    for message, edit in cases.items():
        result = run("view_tables.py", case / "model.lib", bad_ports(tmp_path, edit), tmp_path / "out.lib")
        assert result.returncode != 0, message
        assert "view_tables: FAIL" in result.stdout + result.stderr and message in result.stdout + result.stderr, message


def test_view_tables_names_each_port_clock(tmp_path):
    out = tmp_path / "blk2_ss.lib"
    case = CASES / "view_tables"
    result = run("view_tables.py", case / "model_two_clocks.lib", case / "ports_two_clocks.txt", out)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    d = text[text.index('pin("d")'):text.index('pin("hq")')]
    hq = text[text.index('pin("hq")'):]
    assert d.count('related_pin : "clk";') == 2 and "hclk" not in d and "combinational" not in d
    assert hq.count('related_pin : "hclk";') == 1
    # The model's combinational arc from d stays ahead of the measured arc.
    assert hq.index('related_pin : "d";') < hq.index('related_pin : "hclk";')
    assert 'values("70.00000,80.00000");' in hq
    # Clock-to-output counts from the hclk edge, setup from the clk period.
    assert values_of(text, "hq", "cell_rise") == [[120.0, 140.0], [130.0, 150.0]]
    setup = d[d.index("setup_rising"):]
    assert re.findall(r'"([^"]*)"', setup.split("fall_constraint")[0]) == ["40.0000, 38.0000", "60.0000, 58.0000"]
    assert 'pin("hclk") {\n      direction : input;\n      clock : true;' in text


# VIEW DERATE

def test_view_derate_takes_lowest_median_of_all_corners(tmp_path):
    out = tmp_path / "blk_early_derate.sdc"
    case = CASES / "view_tables"
    result = run("view_tables.py", "--derate", out, "blk", case / "ports.txt", case / "ports_fast.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = out.read_text().splitlines()
    assert lines[0].startswith("# Generated by scripts/view_tables.py") and "Do not edit" in lines[0]
    # Slow: median 0.913; fast: median 0.9325. 0.95 times 0.913 is 0.867, rounded down.
    assert lines[1] == "# slow: early to late clock-to-output of 1 outputs, lowest 0.900, median 0.913"
    assert lines[2].startswith("# fast: early to late clock-to-output of 1 outputs, lowest 0.860")
    assert lines[3] == "set_timing_derate -early -cell_delay 0.86 [get_lib_cells -quiet */blk]"
    assert len(lines) == 4
    # Fast alone: 0.95 times 0.9325 is 0.886, where its lowest ratio would give 0.81.
    result = run("view_tables.py", "--derate", out, "blk", case / "ports_fast.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_text().splitlines()[-1] == "set_timing_derate -early -cell_delay 0.88 [get_lib_cells -quiet */blk]"


def test_view_derate_fails_on_bad_input(tmp_path):
    case = CASES / "view_tables"
    out = tmp_path / "blk_early_derate.sdc"
    cases = {
        "has no output": lambda: [case / "ports.txt", case / "ports_no_output.txt"],
        "No such file": lambda: [case / "ports.txt", case / "ports_typical.txt"],
        "does not parse": lambda: [bad_ports(tmp_path, lambda lines: lines + ["out q clk 10 1 880"])],
        "given twice": lambda: [case / "ports.txt", case / "ports.txt"],
        "has no corner line": lambda: [bad_ports(tmp_path, lambda lines: [line for line in lines
                                                                          if not line.startswith("corner")])],
        "no path": lambda: [bad_ports(tmp_path, lambda lines: [line.replace("850 855 138", "850 855 NA") for line in lines])],
    }
    for message, ports in cases.items():
        result = run("view_tables.py", "--derate", out, "blk", *ports())
        assert result.returncode != 0, message
        assert result.stderr.startswith("view_tables: FAIL") and message in result.stderr, message
        assert not out.exists(), message


# FLAT TIMING
# Eight one-flop tiles in a psum cascade and a scan chain, written by
# tests/cases/flat_timing/write_case.py. views/ is the tile's model written
# with its parasitics, views_no_parasitics/ without them (write_views.tcl in
# the same folder). Each call runs 36 sta sessions.

FLAT = CASES / "flat_timing"
PAIRS = [(corner, mode) for mode in ("func", "scan") for corner in ("SS", "TT", "FF")]


def flat_timing(tmp_path, **settings):
    env = {name: value for name, value in os.environ.items() if not name.startswith("FLAT_")}
    env.update({"FLAT_TOP_DIR": FLAT / "dbf_top", "FLAT_TILE_DIR": FLAT / "dbf_tile", "TILE_VIEWS": FLAT / "views",
                "FLAT_FUNC_SDC": FLAT / "top.sdc", "FLAT_SCAN_SDC": FLAT / "top_scan.sdc",
                "FLAT_LOG_DIR": tmp_path / "logs"}, **settings)
    return subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")], cwd=ROOT,
                          env={name: str(value) for name, value in env.items()}, capture_output=True, text=True,
                          timeout=1800)


def pair_lines(output):
    """{(corner, mode): the worst difference line's difference and verdict}."""
    found = {}
    for corner, mode, difference, verdict in re.findall(
            r"^flat_timing: (\w+) (\w+) worst difference ([\d.]+) ps \(.*\), 40 tile ports, (?:.*, )?(pass|FAIL)$",
            output, re.M):
        found[corner, mode] = (float(difference), verdict)
    return found


def test_flat_timing_passes_at_every_corner_and_mode(tmp_path):
    result = flat_timing(tmp_path)
    assert result.returncode == 0, result.stdout[-3000:]
    lines = pair_lines(result.stdout)
    assert sorted(lines) == sorted(PAIRS)
    assert all(verdict == "pass" and difference <= 10.0 for difference, verdict in lines.values()), lines
    assert result.stdout.splitlines()[-1] == \
        "flat_timing: PASS, every tile port path within 10.0 ps of the Liberty model at SS, TT and FF in func and scan"
    assert "clk ports at TT in scan count from u_capture/CLK" in result.stdout
    assert "FAIL" not in result.stdout


def test_flat_timing_fails_on_a_bad_typical_view(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    for suffix in ("ss", "ff"):
        shutil.copy(FLAT / "views" / f"dbf_tile_{suffix}.lib", views)
    shutil.copy(FLAT / "views_no_parasitics" / "dbf_tile_tt.lib", views)
    result = flat_timing(tmp_path, TILE_VIEWS=views)
    assert result.returncode != 0
    lines = pair_lines(result.stdout)
    assert sorted(lines) == sorted(PAIRS)
    for (corner, mode), (difference, verdict) in lines.items():
        assert (verdict == "FAIL") == (corner == "TT") and (difference > 10.0) == (corner == "TT"), (corner, mode)
    assert "u_tile_0/psum_in TT func setup: flat" in result.stdout
    assert result.stdout.splitlines()[-1] == "flat_timing: FAIL, 2 of 6 corners and modes fail (TT func, TT scan)"


def test_flat_timing_fails_where_runs_fail(tmp_path):
    # A net of the tile's SS parasitics that is not in its netlist: every flat
    # run at SS loses it. The scan SDC times scan enable as data, as release
    # 1.2's does, so its tile pins are compared too.
    tile = tmp_path / "dbf_tile"
    shutil.copytree(FLAT / "dbf_tile", tile)
    spef = tile / "parasitics" / "SS.spef"
    spef.write_text(spef.read_text().replace("*D_NET sum_d ", "*D_NET sum_late "))
    result = flat_timing(tmp_path, FLAT_TILE_DIR=tile, FLAT_SCAN_SDC=FLAT / "top_scan_enable.sdc")
    assert result.returncode != 0
    for mode in ("func", "scan"):
        assert re.search(rf"^flat_timing: SS {mode} FAIL, \d+ parasitic entries of the flat run on tiles 0 1 name no object",
                         result.stdout, re.M), mode
    lines = pair_lines(result.stdout)
    assert sorted(lines) == sorted(pair for pair in PAIRS if pair[0] != "SS")
    assert all(verdict == "pass" for difference, verdict in lines.values()), lines
    assert result.stdout.splitlines()[-1] == "flat_timing: FAIL, 2 of 6 corners and modes fail (SS func, SS scan)"
    for view in ("flat_TT_scan_01", "liberty_TT_scan_01234567"):
        log = (tmp_path / "logs" / f"{view}.log").read_text()
        assert re.search(r"^port u_tile_0/scan_en input [\d.]+ [\d.]+$", log, re.M), view


def test_flat_timing_fails_without_a_port_reference_in_scan(tmp_path):
    result = flat_timing(tmp_path, FLAT_SCAN_SDC=FLAT / "top_no_reference.sdc")
    assert result.returncode != 0
    for corner in ("SS", "TT", "FF"):
        assert f"flat_timing: {corner} scan FAIL, the reference run printed no port reference for clk" in result.stdout
    assert "func FAIL" not in result.stdout
    assert result.stdout.splitlines()[-1] == "flat_timing: FAIL, 3 of 6 reference runs gave no port references"


def test_flat_timing_fails_on_a_tile_clock_pin_as_port_reference(tmp_path):
    # Without the input stages the tiles' clock pins are most of the registers
    # in the Liberty view, and the mean clock arrival falls on one of them.
    top = tmp_path / "dbf_top"
    shutil.copytree(FLAT / "dbf_top", top)
    netlist = top / "layout" / "final.v"
    lines = [line for line in netlist.read_text().splitlines() if "u_stage_" not in line]
    netlist.write_text("\n".join(lines).replace(".D(stage_qn[8])", ".D(data_in)") + "\n")
    result = flat_timing(tmp_path, FLAT_TOP_DIR=top)
    assert result.returncode != 0
    assert re.search(r"^flat_timing: FAIL, clk ports at SS count from the tile pin u_tile_\d/clk", result.stdout, re.M)
    assert result.stdout.splitlines()[-1] == "flat_timing: FAIL, 3 of 6 reference runs gave no port references"


def test_flat_timing_fails_on_missing_inputs(tmp_path):
    top = tmp_path / "dbf_top"
    shutil.copytree(FLAT / "dbf_top", top)
    (top / "parasitics" / "TT.spef").unlink()
    cases = {
        "missing input " + str(top / "parasitics" / "TT.spef"): {"FLAT_TOP_DIR": top},
        "missing input " + str(tmp_path / "scan.sdc"): {"FLAT_SCAN_SDC": tmp_path / "scan.sdc"},
        "FLAT_SDC is no longer read": {"FLAT_SDC": FLAT / "top.sdc"},
    }
    for message, settings in cases.items():
        result = flat_timing(tmp_path, **settings)
        assert result.returncode != 0, message
        assert message in result.stdout and "flat_timing: FAIL" in result.stdout, (message, result.stdout[-2000:])


# RESET X-CHECK: SOURCES WITHOUT CONCURRENT ASSERTIONS

def xcheck_module():
    sys.path.insert(0, str(ROOT / "scripts"))
    try:
        import reset_xcheck
    finally:
        sys.path.pop(0)
    return reset_xcheck


def test_reset_xcheck_drops_labelled_assertion(tmp_path):
    xcheck = xcheck_module()
    case = CASES / "reset_xcheck_assertions" / "labelled.sv"
    [copy] = xcheck.without_assertions([case], tmp_path)
    text = copy.read_text()
    assert "assert" not in text and "$stable" not in text
    assert "always_ff @(posedge clk) q <= a;" in text and "endmodule" in text


def test_reset_xcheck_fails_on_assertion_it_cannot_drop(tmp_path, capsys):
    xcheck = xcheck_module()
    for name, message in (("unlabelled.sv", "is not of the form"), ("unended.sv", "has no end")):
        with pytest.raises(SystemExit) as stop:
            xcheck.without_assertions([CASES / "reset_xcheck_assertions" / name], tmp_path)
        assert stop.value.code == 1, name
        assert message in capsys.readouterr().out, name


# ECO DESIGN FILE

ECO_DESIGN = CASES / "eco_design"


def eco_design(tmp_path, *flow):
    out = tmp_path / "design.json"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_design.py"), ECO_DESIGN / "design.json",
                             ECO_DESIGN.relative_to(ROOT) / "copy", out, *flow],
                            capture_output=True, text=True, cwd=ROOT)
    return result, out


def test_eco_design_moves_paths_and_names_the_copy_flow(tmp_path):
    copy = "tests/cases/eco_design/copy"
    result, out = eco_design(tmp_path, "--flow-config", "tests/cases/eco_design/flow/setup.tcl",
                             "--flow-sdc", "tests/cases/eco_design/flow/func.sdc")
    assert result.returncode == 0, result.stdout + result.stderr
    design = json.loads(out.read_text())
    assert design["files"] == [f"{copy}/rtl/blk.sv"]
    assert design["bench"]["files"] == [f"{copy}/tb/blk_tb.sv"]
    assert design["bench"]["plusargs"] == [f"+test=a +cases={copy}/tests/cases"]
    assert design["flow"] == {"config": "tests/cases/eco_design/flow/setup.tcl",
                              "sdc": ["tests/cases/eco_design/flow/func.sdc"]}


def test_eco_design_keeps_the_flow_without_options(tmp_path):
    result, out = eco_design(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert json.loads(out.read_text())["flow"] == {"config": "flow/blk/setup.tcl",
                                                   "sdc": ["constraints/blk/func.sdc"]}


def test_eco_design_fails_on_a_missing_flow_sdc(tmp_path):
    result, out = eco_design(tmp_path, "--flow-sdc", "tests/cases/eco_design/flow/scan.sdc")
    assert result.returncode != 0
    assert "eco design: FAIL, tests/cases/eco_design/flow/scan.sdc does not exist" in result.stdout
    assert not out.exists()
