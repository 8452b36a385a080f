#!/usr/bin/env python3
"""Write measured port tables into a block's timing view, or the view's early derate.

Usage: view_tables.py MODEL_LIB PORTS OUT_LIB
       view_tables.py --derate OUT_SDC CELL PORTS...

MODEL_LIB is the view that write_timing_model gave: its pins, buses, pin
capacitances and clock tree paths are kept. PORTS is the measurement that
flow/stages/views.tcl writes after it: its corner, a line for each clock port
with its period, and one line a port and point:

    corner CORNER
    clock CLOCK_PORT PERIOD
    in  PORT CLOCK_PORT CLOCK_SLEW DATA_SLEW  slack: max rise, max fall, min rise, min fall
    out PORT CLOCK_PORT CLOCK_SLEW LOAD       slack: max rise, max fall, min rise, min fall
                                              slew:  max rise, max fall, min rise, min fall

(in ps and fF, with an input or output delay of 0 against the port's clock).
Each input's setup and hold groups become tables over data slew and clock slew:
setup is the clock's period less the setup slack, hold the negated hold slack.
Each output's clock-to-output group becomes tables over clock slew and load,
from the late arrival and slew, beside the model's combinational arcs into it.
Every measured arc names the port's clock port as its related pin. An output pin's capacitance is set to 0, because its internal wire
is inside the measured arc and would otherwise load it twice.

A Liberty arc has one table for early and late paths. The script prints the
ratio of early to late clock-to-output. The derate form writes an SDC that
derates the view's cell early by 0.95, the SDC's early derate, times the lowest
of the corners' median ratios, rounded down to 0.01. One factor cannot fit every
output: on the tile at SS the ratio runs from 0.918 (psum_out at the smallest
load) to about 0.95 (scan_out), and a factor taken from the lowest ratio made
the scan hops between tiles read up to 10.9 ps earlier than flat timing. A line
that does not parse, a pin that is not measured, or a table with a missing point
fails.
"""
import math
import os
import re
import statistics
import sys


def fail(message):
    sys.exit(f"view_tables: FAIL, {message}")


AXES = ("clock_slews", "data_slews", "loads")


def read_ports(path):
    """Corner, clock periods by clock port, axes, and points by port."""
    corner, clocks, axes = None, {}, {}
    points = {"in": {}, "out": {}}
    try:
        ports = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with ports:
        for line_number, line in enumerate(ports, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "corner" and len(fields) == 2:
                corner = fields[1]
            elif kind == "clock" and len(fields) == 3 and number(fields[2], path) is not None:
                clocks[fields[1]] = float(fields[2])
            elif kind in AXES and len(fields) >= 2:
                axes[kind] = fields[1:]
            elif (kind, len(fields)) in (("in", 9), ("out", 13)):
                if fields[2] not in clocks:
                    fail(f"{path} line {line_number}: {fields[2]} has no clock line before it")
                port = points[kind].setdefault(fields[1], {"clock": fields[2], "points": {}})
                if port["clock"] != fields[2]:
                    fail(f"{path} line {line_number} does not parse: {fields[2]} is not the clock of {fields[1]}")
                port["points"][tuple(fields[3:5])] = fields[5:]
            else:
                fail(f"{path} line {line_number} does not parse: {line.strip()}")
    if corner is None:
        fail(f"{path} has no corner line")
    if not clocks:
        fail(f"{path} has no clock line")
    for name in AXES:
        if name not in axes:
            fail(f"{path} has no {name} line")
    return corner, clocks, axes, points


def number(text, where):
    if text == "NA":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text} is not a number")


def table(name, template, rows):
    body = ", \\\n            ".join('"' + ", ".join(f"{value:.4f}" for value in row) + '"' for row in rows)
    return f"        {name}({template}) {{\n          values({body});\n        }}\n"


def check_groups(port, measured, clocks, axes):
    """Hold and setup groups of one input, or '' where no path reaches it."""
    clock, measured = measured["clock"], measured["points"]
    period = clocks[clock]
    text = ""
    for kind in ("hold", "setup"):
        tables = ""
        for edge, column in (("rise", 0), ("fall", 1)):
            if kind == "hold":
                column += 2
            rows = []
            for data_slew in axes["data_slews"]:
                row = []
                for clock_slew in axes["clock_slews"]:
                    point = measured.get((clock_slew, data_slew))
                    if point is None:
                        fail(f"{port} has no point at clock slew {clock_slew}, data slew {data_slew}")
                    slack = number(point[column], port)
                    row.append(None if slack is None else (period - slack if kind == "setup" else -slack))
                rows.append(row)
            values = [value for row in rows for value in row]
            if all(value is None for value in values):
                continue
            if any(value is None for value in values):
                fail(f"{port} {kind} {edge}: some points have no path")
            tables += table(f"{edge}_constraint", "check_template", rows)
        if tables:
            text += (f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : {kind}_rising;\n'
                     f"{tables}      }}\n")
    return text


def clock_to_output(port, measured, clocks, axes):
    """Late delay and slew tables of one output, rise and fall, and its early to late ratios."""
    period = clocks[measured["clock"]]
    tables, ratios = {}, []
    for edge, late, early, slew in (("rise", 0, 2, 4), ("fall", 1, 3, 5)):
        delays, slews = [], []
        for clock_slew in axes["clock_slews"]:
            delay_row, slew_row = [], []
            for load in axes["loads"]:
                point = measured["points"].get((clock_slew, load))
                if point is None:
                    fail(f"{port} has no point at clock slew {clock_slew}, load {load}")
                values = [number(point[index], port) for index in (late, early, slew)]
                if None in values:
                    fail(f"{port} {edge}: no path at clock slew {clock_slew}, load {load}")
                late_arrival = period - values[0]
                delay_row.append(late_arrival)
                slew_row.append(values[2])
                ratios.append(values[1] / late_arrival)
            delays.append(delay_row)
            slews.append(slew_row)
        tables[edge] = (delays, slews)
    return tables, ratios


def delay_group(port, measured, clocks, axes, ratios):
    tables, port_ratios = clock_to_output(port, measured, clocks, axes)
    ratios.extend(port_ratios)
    text = f'      timing() {{\n        related_pin : "{measured["clock"]}";\n        timing_type : rising_edge;\n'
    for edge, (delays, slews) in tables.items():
        text += table(f"cell_{edge}", "delay_template", delays)
        text += table(f"{edge}_transition", "delay_template", slews)
    return text + "      }\n"


def write_derate(out_path, cell, ports_paths):
    lines = ["# Generated by scripts/view_tables.py from the port measurements of flow/stages/views.tcl. Do not edit.\n"]
    medians, corners = [], set()
    for path in ports_paths:
        corner, clocks, axes, points = read_ports(path)
        if corner in corners:
            fail(f"{path}: corner {corner} is given twice")
        corners.add(corner)
        if not points["out"]:
            fail(f"{path} has no output")
        ratios = []
        for port, measured in points["out"].items():
            ratios.extend(clock_to_output(port, measured, clocks, axes)[1])
        lines.append(f"# {corner}: early to late clock-to-output of {len(points['out'])} outputs, "
                     f"lowest {min(ratios):.3f}, median {statistics.median(ratios):.3f}\n")
        medians.append(statistics.median(ratios))
    # Rounded down, with a little room for the binary sum.
    derate = math.floor(0.95 * min(medians) * 100 + 1e-9) / 100
    lines.append(f"set_timing_derate -early -cell_delay {derate:.2f} [get_lib_cells -quiet */{cell}]\n")
    with open(out_path + ".part", "w") as out:
        out.write("".join(lines))
    os.replace(out_path + ".part", out_path)
    print(f"view_tables: {out_path}: early derate {derate:.2f} on {cell}, 0.95 times the lowest median {min(medians):.3f}")


def main():
    usage = "usage: view_tables.py MODEL_LIB PORTS OUT_LIB, or view_tables.py --derate OUT_SDC CELL PORTS..."
    if sys.argv[1:2] == ["--derate"]:
        if len(sys.argv) < 5:
            fail(usage)
        write_derate(sys.argv[2], sys.argv[3], sys.argv[4:])
        return
    if len(sys.argv) != 4:
        fail(usage)
    model_path, ports_path, out_path = sys.argv[1:]
    corner, clocks, axes, points = read_ports(ports_path)
    with open(model_path) as model:
        lib = model.read()

    anchor = "  lu_table_template(template_1) {"
    if anchor not in lib:
        fail(f"{model_path} has no template_1")
    templates = (
        "  lu_table_template(check_template) {\n"
        "    variable_1 : constrained_pin_transition;\n"
        "    variable_2 : related_pin_transition;\n"
        f'    index_1("{", ".join(axes["data_slews"])}");\n'
        f'    index_2("{", ".join(axes["clock_slews"])}");\n'
        "  }\n"
        "  lu_table_template(delay_template) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f'    index_1("{", ".join(axes["clock_slews"])}");\n'
        f'    index_2("{", ".join(axes["loads"])}");\n'
        "  }\n")
    lib = lib.replace(anchor, templates + anchor, 1)

    pieces, position, written, ratios = [], 0, set(), []
    counts = {"in": 0, "out": 0}
    for match in re.finditer(r'    pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', lib, re.S):
        name, body = match.group(1), match.group(2)
        pieces.append(lib[position:match.start()])
        position = match.end()
        measured_in = name in points["in"]
        measured_out = name in points["out"]
        if name in clocks or (not measured_in and not measured_out and "timing()" not in body):
            pieces.append(match.group(0))
            continue
        head = body.split("      timing() {")[0].rstrip("\n") + "\n"
        if measured_in:
            groups = check_groups(name, points["in"][name], clocks, axes)
            counts["in"] += 1
        elif measured_out:
            head = re.sub(r"capacitance : [0-9.]+;", "capacitance : 0.0000;", head)
            model_groups = re.findall(r"      timing\(\) \{\n.*?\n      \}\n", body + "\n", re.S)
            groups = "".join(group for group in model_groups if "timing_type : combinational;" in group)
            groups += delay_group(name, points["out"][name], clocks, axes, ratios)
            counts["out"] += 1
        else:
            fail(f"pin {name} has timing in the model and was not measured")
        pieces.append(f'    pin("{name}") {{\n{head}{groups}    }}\n')
        written.add(name)
    pieces.append(lib[position:])

    missing = (set(points["in"]) | set(points["out"])) - written
    if missing:
        fail(f"{len(missing)} measured ports are not in the model, first {sorted(missing)[0]}")
    if not counts["in"] or not counts["out"]:
        fail("no input or no output was measured")
    # Written aside and renamed, so that a reader never finds half a view.
    with open(out_path + ".part", "w") as out:
        out.write("".join(pieces))
    os.replace(out_path + ".part", out_path)
    print(f"view_tables: {out_path}: {counts['in']} inputs with check tables, {counts['out']} outputs "
          f"with clock-to-output tables; early to late clock-to-output, median {statistics.median(ratios):.3f}, "
          f"range {min(ratios):.3f} to {max(ratios):.3f}")


if __name__ == "__main__":
    main()
