import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
TECH_LEF = os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]

WIDTH = 1200                    # pixels along the longer side
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SRAM = re.compile(r"^fakeram")

# Layer, fill, frame and dither pattern of each kind, drawn in this order
STYLE = {
    "die": (1, 0xffffff, 0x404040, 1),
    "logic": (2, 0x6cbf6c, 0x6cbf6c, 0),
    "flop": (3, 0x1b5e20, 0x1b5e20, 0),
    "block": (4, 0x9db8e8, 0x2a4d8f, 0),
    "sram": (5, 0xf2bd7c, 0xa65f14, 0),
    "new": (7, 0xd62728, 0xd62728, 0),
    "label": (6, 0x000000, 0x000000, 1),
}


def macro_sizes(lef):
    with open(lef) as handle:
        text = handle.read()
    sizes = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size is None:
            sys.exit(f"layout_picture: no SIZE for {name} in {lef}")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Placement only: wires, pins and obstructions stay out, so that the stripes
# and the macros' blockages do not cover the picture. Vias still come in as
# instances, but only components carry a name.
def read_placement(definition, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    for item in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
                 "blockages", "placement_blockages", "labels", "lef_labels", "fills", "regions"):
        setattr(config, "produce_" + item, False)
    layout = db.Layout()
    layout.read(definition, options)
    return layout


# The SRAM wrapper's macro level is dropped and generate indices are kept,
# so g_weight[2].u_weight.u_macro reads weight[2].
def label(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) > 1 and parts[-1] == "u_macro":
        parts.pop()
    indices = "".join(re.findall(r"\[\d+\]", ".".join(parts[:-1])))
    return re.sub(r"^[ug]_", "", parts[-1]) + indices


def macro_label(name, box):
    upright = box.height() > 2 * box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    rotation = db.DTrans.R90 if upright else db.DTrans.R0
    text = db.DText(name, db.DTrans(rotation, box.center().x, box.center().y))
    text.size = min(0.5 * across, 0.7 * along / len(name), 0.15 * along)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    return text


def main():
    # An ECO's picture marks every standard cell that a list of the start
    # database's instances (--released FILE, one name a line) lacks.
    arguments = sys.argv[1:]
    released = None
    if "--released" in arguments:
        at = arguments.index("--released")
        if at + 1 >= len(arguments) or not os.path.isfile(arguments[at + 1]):
            sys.exit("layout_picture: --released needs a list of instance names")
        released = {line.strip().replace("\\", "") for line in open(arguments[at + 1]) if line.strip()}
        del arguments[at:at + 2]
    if len(arguments) < 2:
        sys.exit("usage: layout_picture.py DEF PNG [--released FILE] [MACRO_LEF ...]")
    definition, picture = arguments[0], arguments[1]
    macro_lefs = [os.path.abspath(lef) for lef in arguments[2:]]
    for path in [definition, TECH_LEF, *CELL_LEFS, *macro_lefs]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing input {path}")

    # MASTERS
    cells = {}
    for lef in CELL_LEFS:
        cells.update(macro_sizes(lef))
    macros = {}
    for lef in macro_lefs:
        macros.update(macro_sizes(lef))
    sizes = {**cells, **macros}

    # LEF paths are made absolute, because the reader resolves relative ones
    # against the DEF's folder.
    source = read_placement(definition, [TECH_LEF, *CELL_LEFS, *macro_lefs])
    top = source.top_cell()
    outline = source.find_layer("OUTLINE")
    if outline is None:
        sys.exit(f"layout_picture: no die area read from {definition}")

    # SHAPES
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell(top.name)
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLE.items()}
    cell.shapes(layers["die"]).insert(top.dbbox_per_layer(outline))
    counts = dict.fromkeys(STYLE, 0)
    for instance in top.each_inst():
        master = instance.cell.name
        name = instance.property("name")
        if name is None or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF given for {master} ({name})")
        box = db.DBox(0, 0, *sizes[master]).transformed(instance.dcplx_trans)
        if master in macros:
            kind = "sram" if SRAM.match(master) else "block"
            cell.shapes(layers["label"]).insert(macro_label(label(name), box))
        elif released is not None and name.replace("\\", "") not in released:
            kind = "new"
        else:
            kind = "flop" if SEQUENTIAL.match(master) else "logic"
        cell.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if not counts["logic"]:
        sys.exit(f"layout_picture: no standard cell placed in {definition}")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, pattern in STYLE.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    box = cell.dbbox()
    scale = WIDTH / max(box.width(), box.height())
    view.save_image(picture, round(box.width() * scale), round(box.height() * scale))
    print(f"layout_picture: {picture} from {definition}, " +
          ", ".join(f"{counts[kind]} {kind}" for kind in ("block", "sram", "flop", "logic", "new")))


main()
