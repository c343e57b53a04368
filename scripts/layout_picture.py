import os
import re

import klayout.db as db
import klayout.lay as lay

# LAYOUT
gds = os.environ["LAYOUT_GDS"]
def_file = os.environ["LAYOUT_DEF"]
png = os.environ["LAYOUT_PNG"]
width = int(os.environ.get("LAYOUT_WIDTH", "1000"))
layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.load_layout(gds, True)
view.load_layer_props(layer_file)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# LAYERS SHOWN
# At this scale a cell is under a pixel, so Metal1 stands for the placed cells, the SRAMs and the
# partitions are drawn as boxes on spare layers, and TopMetal1 shows the straps.
kept = {(8, 0): 0xc8c8c8, (126, 0): 0xe08000}
for node in view.each_layer():
    key = (node.source_layer, node.source_datatype)
    node.visible = key in kept
    if key in kept:
        node.fill_color = kept[key]
        node.frame_color = kept[key]
        node.dither_pattern = 0

sram_layer = layout.layer(250, 0)
block_layer = layout.layer(251, 0)
for instance in top.begin_instances_rec():
    name = layout.cell(instance.inst_cell().cell_index()).name
    box = instance.inst_dtrans() * instance.inst_cell().dbbox()
    box = (instance.dtrans() * box) if hasattr(instance, "dtrans") else box
    if name.startswith("RM_IHPSG13_2P"):
        top.shapes(sram_layer).insert(box)
    elif name == "s4rx_port":
        top.shapes(block_layer).insert(box)

# PLACED INSTANCES FROM THE DEF
dbu = 1000.0
text = open(def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = {}
for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", components):
    placed[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)


# LABELS
# Each label is a text on a spare layer at the centre of the group it names.
label_layer = layout.layer(255, 0)
view.add_missing_layers()
spare = {(250, 0): (0x3070d0, 1), (251, 0): (0x000000, None), (255, 0): (0x000000, 1)}
for node in view.each_layer():
    key = (node.source_layer, node.source_datatype)
    if key in spare:
        node.visible = True
        node.fill_color = spare[key][0]
        node.frame_color = spare[key][0]
        node.width = 2
        if spare[key][1] is None:
            node.dither_pattern = 1
        else:
            node.dither_pattern = 0


text_size = float(os.environ.get("LAYOUT_TEXT_UM", "30"))


def label(name, x, y):
    mark = db.DText(name, db.DTrans(db.DVector(x, y)), text_size, 0)
    mark.halign = db.HAlign.HAlignCenter
    mark.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(mark)


def macro_size(master):
    cell = layout.cell(master)
    box = cell.dbbox()
    return box.width(), box.height()


def centre(prefix):
    xs = [x for name, (master, x, y) in placed.items() if name.startswith(prefix) and not master.startswith("sg13g2_fill")]
    ys = [y for name, (master, x, y) in placed.items() if name.startswith(prefix) and not master.startswith("sg13g2_fill")]
    if not xs:
        raise SystemExit(f"no placed cells under {prefix}")
    return sum(xs) / len(xs), sum(ys) / len(ys)


level = top.name
if level == "s4rx":
    for name, (master, x, y) in sorted(placed.items()):
        if master == "s4rx_port":
            w, h = macro_size(master)
            label(name, x + 0.83 * w, y + 0.5 * h)
            label("SRAM column", x + 0.34 * w, y + 0.47 * h)
        elif master.startswith("RM_IHPSG13") and name.startswith("u_stats"):
            w, h = macro_size(master)
            label(name.split(".")[1].replace("u_", "").replace("_ram", " RAM"), x + 0.5 * w, y + 0.5 * h)
    x, y = centre("u_stats.")
    label("statistics engine", x, y + 60)
    x, y = centre("u_ahb.")
    label("AHB slave", min(x, top.dbbox().right - 150), y)
    for band in range(4):
        x, y = centre(f"u_band{band}.")
        label(f"band {band}", x, y + 20)
else:
    for name, (master, x, y) in sorted(placed.items()):
        if master.startswith("RM_IHPSG13"):
            w, h = macro_size(master)
            label(name.split(".")[-2].replace("u_", ""), x + 0.4 * w, y + 0.5 * h)
    for unit in ["u_path.u_input.", "u_path.u_cq.", "u_path.u_reader.", "u_status.", "u_regs.", "u_events."]:
        label(unit.split(".")[-2].replace("u_", ""), *centre(unit))

# PICTURE
die = top.dbbox()
view.zoom_box(die)
height = int(width * die.height() / die.width())
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height} px) from {gds}")
