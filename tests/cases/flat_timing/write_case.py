#!/usr/bin/env python3
import pathlib

CASE = pathlib.Path(__file__).resolve().parent
TILES = 8
STAGES = 9
CORNERS = ("SS", "TT", "FF")
HEAD = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "11:11:11 Fri 11 11, 1111"
*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


def net(name, driver, loads, cap, res):
    """A star: the driver's pin joined to each load by res, cap shared by all pins. A port is a bare name."""
    pins = [driver, *loads]
    lines = [f"*D_NET {name} {cap}", "*CONN"]
    for pin, way in [(driver, "O"), *[(load, "I") for load in loads]]:
        if ":" in pin:
            lines.append(f"*I {pin} {way}")
        else:
            lines.append(f"*P {pin} {'I' if way == 'O' else 'O'}")
    lines.append("*CAP")
    lines += [f"{index} {pin} {cap / len(pins):.4g}" for index, pin in enumerate(pins, 1)]
    lines.append("*RES")
    lines += [f"{index} {driver} {load} {res}" for index, load in enumerate(loads, 1)]
    return "\n".join(lines + ["*END", "", ""])


def spef(design, ports, nets):
    text = HEAD.format(design=design, ports="\n".join(f"{name} {way}" for name, way in ports)) + "\n"
    return text + "".join(net(*entry) for entry in nets)


# TILE
# sum_d is long, so that a model written without the tile's SPEF is far off.
tile_ports = [("clk", "I"), ("psum_in", "I"), ("psum_out", "O"), ("scan_en", "I"), ("scan_in", "I"), ("scan_out", "O")]
tile_nets = [
    ("clk", "clk", ["u_clock:A"], 0.4, 0.02),
    ("clock_leaf", "u_clock:Y", ["u_sum:CLK"], 0.6, 0.03),
    ("psum_in", "psum_in", ["u_in:A"], 0.4, 0.02),
    ("sum_d", "u_in:Y", ["u_sum:D"], 30.0, 1.0),
    ("scan_en", "scan_en", ["u_sum:SE"], 0.4, 0.02),
    ("scan_in", "scan_in", ["u_scan_in:A"], 0.4, 0.02),
    ("scan_d", "u_scan_in:Y", ["u_sum:SI"], 4.0, 0.2),
    ("sum_qn", "u_sum:QN", ["u_out:A", "u_scan_out:A"], 0.6, 0.02),
    ("psum_out", "u_out:Y", ["psum_out"], 0.4, 0.02),
    ("scan_out", "u_scan_out:Y", ["scan_out"], 0.4, 0.02),
]

# TOP
# The psum cascade and the scan chain run through the tiles in order. The
# input stages outnumber the tiles, so that the register nearest the mean
# clock arrival in the Liberty view is one of the top's.
top_ports = [("clk", "I"), ("data_in", "I"), ("data_out", "O"), ("scan_en", "I"), ("scan_in", "I"), ("scan_out", "O")]
tiles = [f"u_tile_{index}" for index in range(TILES)]
stages = [f"u_stage_{index}" for index in range(STAGES)]
cascade = ["u_launch_out:Y", *[f"{tile}:psum_out" for tile in tiles]]
chain = ["scan_in", *[f"{tile}:scan_out" for tile in tiles]]
top_nets = [
    ("clk", "clk", [*[f"{stage}:CLK" for stage in stages], "u_launch:CLK", *[f"{tile}:clk" for tile in tiles],
                    "u_capture:CLK"], 8.0, 0.05),
    ("data_in", "data_in", ["u_stage_0:D"], 0.4, 0.02),
    *[(f"stage_qn[{index}]", f"{stage}:QN", [f"u_stage_{index + 1}:D" if index < STAGES - 1 else "u_launch:D"], 0.4, 0.02)
      for index, stage in enumerate(stages)],
    ("launch_qn", "u_launch:QN", ["u_launch_out:A"], 0.4, 0.02),
    ("scan_en", "scan_en", [f"{tile}:scan_en" for tile in tiles], 4.0, 0.1),
    ("capture_qn", "u_capture:QN", ["u_data_out:A"], 0.4, 0.02),
    ("data_out", "u_data_out:Y", ["data_out"], 0.4, 0.02),
]
for index in range(TILES + 1):
    load = f"u_tile_{index}:psum_in" if index < TILES else "u_capture:D"
    top_nets.append((f"cascade[{index}]", cascade[index], [load], 1.0, 0.05))
for index in range(TILES):
    name = "scan_in" if index == 0 else f"chain[{index}]"
    top_nets.append((name, chain[index], [f"u_tile_{index}:scan_in"], 1.0, 0.05))
top_nets.append(("scan_out", chain[TILES], ["scan_out"], 1.0, 0.05))

netlist = ["module dbf_top (clk, data_in, data_out, scan_en, scan_in, scan_out);",
           *[f"  {'input' if way == 'I' else 'output'} {name};" for name, way in top_ports], "",
           f"  wire [{TILES}:0] cascade;", f"  wire [{TILES - 1}:1] chain;", f"  wire [{STAGES - 1}:0] stage_qn;",
           "  wire launch_qn;", "  wire capture_qn;", "",
           *[f"  DFFHQNx1_ASAP7_75t_L {stage} (.CLK(clk), .D({'data_in' if index == 0 else f'stage_qn[{index - 1}]'}), "
             f".QN(stage_qn[{index}]));" for index, stage in enumerate(stages)],
           f"  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(stage_qn[{STAGES - 1}]), .QN(launch_qn));",
           "  INVx2_ASAP7_75t_L u_launch_out (.A(launch_qn), .Y(cascade[0]));"]
for index, tile in enumerate(tiles):
    scan_in = "scan_in" if index == 0 else f"chain[{index}]"
    scan_out = "scan_out" if index == TILES - 1 else f"chain[{index + 1}]"
    netlist.append(f"  dbf_tile {tile} (.clk(clk), .psum_in(cascade[{index}]), .psum_out(cascade[{index + 1}]), "
                   f".scan_en(scan_en), .scan_in({scan_in}), .scan_out({scan_out}));")
netlist += [f"  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(cascade[{TILES}]), .QN(capture_qn));",
            "  INVx2_ASAP7_75t_L u_data_out (.A(capture_qn), .Y(data_out));", "endmodule", ""]

# FILES
# ASAP7 has one set of extraction rules, so every corner has the same parasitics.
(CASE / "dbf_top" / "layout" / "final.v").write_text("\n".join(netlist))
for corner in CORNERS:
    (CASE / "dbf_tile" / "parasitics" / f"{corner}.spef").write_text(spef("dbf_tile", tile_ports, tile_nets))
    (CASE / "dbf_top" / "parasitics" / f"{corner}.spef").write_text(spef("dbf_top", top_ports, top_nets))
