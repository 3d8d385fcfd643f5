# ============================================================================
# route_image.py                 Routed top for the datasheet
# ============================================================================

# Usage: $PYTHON_EXE route_image.py FINAL.gds OUT.png
# Cells show by their active area, macros by outline and name, and the
# TopMetal grid is drawn lightly over them.

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: route_image.py FINAL.gds OUT.png")
gds, out = sys.argv[1:]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Macro outlines and names on layers of their own
outline = layout.layer(1000, 0)
label = layout.layer(1001, 0)
macros = [instance for instance in top.each_inst()
          if instance.cell.name.startswith("RM_IHPSG13") or instance.cell.name == "rbs_lane"]
lanes = sorted((instance for instance in macros if instance.cell.name == "rbs_lane"),
               key=lambda instance: instance.bbox().left)
for instance in macros:
    box = instance.bbox()
    corners = [box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1]
    top.shapes(outline).insert(db.Path(corners, 4000))
    if instance.cell.name == "rbs_lane":
        text = f"lane {lanes.index(instance)}"
    elif "512x32" in instance.cell.name:
        text = "bank 512x32"
    else:
        text = "slot map 256x32"
    name = db.Text(text, db.Trans(box.center()), 40000, -1)
    name.halign = db.HAlign.HAlignCenter
    name.valign = db.VAlign.VAlignCenter
    top.shapes(label).insert(name)

# SRAM and filler contents are left out, so that only logic cells show
for cell in list(layout.each_cell()):
    if cell.name.startswith("RM_IHPSG13") or cell.name.startswith("sg13g2_fill"):
        cell.clear()

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
view.max_hier()

styles = {
    (1, 0): (0x3a9a3a, 0x3a9a3a, 0),       # Activ
    (126, 0): (0x505070, 0x505070, 1),     # TopMetal1
    (134, 0): (0x705050, 0x705050, 1),     # TopMetal2
    (1000, 0): (0xffffff, 0xffffff, 0),    # macro outline
    (1001, 0): (0xffffff, 0xffffff, 0),    # macro name
}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    style = styles.get((info.layer, info.datatype))
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.visible = style is not None
    if style:
        properties.frame_color, properties.fill_color, properties.dither_pattern = style
        properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#101018")
view.set_config("text-font", "1")
view.zoom_fit()
view.save_image(out, 1000, 420)
