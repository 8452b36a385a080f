#!/usr/bin/env python3
"""Write measured port tables into a block's timing view.

Usage: view_tables.py MODEL_LIB PORTS OUT_LIB

MODEL_LIB is the view that write_timing_model gave: its pins, buses, pin
capacitances and clock tree paths are kept. PORTS is the measurement that
flow/stages/views.tcl writes after it, one line a port and point:

    in  PORT CLOCK_SLEW DATA_SLEW  slack: max rise, max fall, min rise, min fall
    out PORT CLOCK_SLEW LOAD       slack: max rise, max fall, min rise, min fall
                                   slew:  max rise, max fall, min rise, min fall

(in ps and fF, with an input or output delay of 0 against the clock port).
Each input's setup and hold groups become tables over data slew and clock slew:
setup is the period less the setup slack, hold the negated hold slack. Each
output's clock-to-output group becomes tables over clock slew and load, from the
late arrival and slew. An output pin's capacitance is set to 0, because its
internal wire is inside the measured arc and would otherwise load it twice.

A Liberty arc has one table for early and late paths. The script prints the
median ratio of early to late clock-to-output, which the top's SDC carries as
an early derate on the view (constraints/dbf_top/func.sdc). A line that does not
parse, a pin that is not measured, or a table with a missing point fails.
"""
import os
import re
import statistics
import sys


def fail(message):
    sys.exit(f"view_tables: FAIL, {message}")


def read_ports(path):
    axes = {}
    points = {"in": {}, "out": {}}
    with open(path) as ports:
        for number, line in enumerate(ports, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind in ("period", "clock_slews", "data_slews", "loads") and len(fields) >= 2:
                axes[kind] = fields[1:]
            elif kind == "in" and len(fields) == 8:
                points["in"].setdefault(fields[1], {})[tuple(fields[2:4])] = fields[4:]
            elif kind == "out" and len(fields) == 12:
                points["out"].setdefault(fields[1], {})[tuple(fields[2:4])] = fields[4:]
            else:
                fail(f"{path} line {number} does not parse: {line.strip()}")
    for name in ("period", "clock_slews", "data_slews", "loads"):
        if name not in axes:
            fail(f"{path} has no {name} line")
    return axes, points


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


def check_groups(port, measured, axes):
    """Hold and setup groups of one input, or '' where no path reaches it."""
    period = float(axes["period"][0])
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
            text += (f'      timing() {{\n        related_pin : "clk";\n        timing_type : {kind}_rising;\n'
                     f"{tables}      }}\n")
    return text


def delay_group(port, measured, axes, ratios):
    period = float(axes["period"][0])
    text = '      timing() {\n        related_pin : "clk";\n        timing_type : rising_edge;\n'
    for edge, late, early, slew in (("rise", 0, 2, 4), ("fall", 1, 3, 5)):
        delays, slews = [], []
        for clock_slew in axes["clock_slews"]:
            delay_row, slew_row = [], []
            for load in axes["loads"]:
                point = measured.get((clock_slew, load))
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
        text += table(f"cell_{edge}", "delay_template", delays)
        text += table(f"{edge}_transition", "delay_template", slews)
    return text + "      }\n"


def main():
    if len(sys.argv) != 4:
        fail("usage: view_tables.py MODEL_LIB PORTS OUT_LIB")
    model_path, ports_path, out_path = sys.argv[1:]
    axes, points = read_ports(ports_path)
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
        if name == "clk" or (not measured_in and not measured_out and "timing()" not in body):
            pieces.append(match.group(0))
            continue
        head = body.split("      timing() {")[0].rstrip("\n") + "\n"
        if measured_in:
            groups = check_groups(name, points["in"][name], axes)
            counts["in"] += 1
        elif measured_out:
            head = re.sub(r"capacitance : [0-9.]+;", "capacitance : 0.0000;", head)
            groups = delay_group(name, points["out"][name], axes, ratios)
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
