import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

layout_file, image_file = sys.argv[1:3]
width, height = (int(value) for value in sys.argv[3:5]) if len(sys.argv) > 4 else (900, 620)
config = tkinter.Tcl()
config.eval("source flow/config.tcl")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = list(config.splitlist(config.eval("set lefs")))
options.lefdef_config.macro_resolution_mode = 1
routed = db.Layout()
routed.read(layout_file, options)
top = routed.top_cell()

picture = db.Layout()
picture.dbu = routed.dbu
cell = picture.create_cell(top.name)


def layer_of(name):
    index = routed.find_layer(name)
    if index is None:
        sys.exit(f"error: {layout_file} has no layer {name}")
    return index


# routing, macros, outline and pins on layers of their own
wires = picture.layer(1, 0)
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    cell.shapes(wires).insert(top.shapes(layer_of(name)))

macros = picture.layer(2, 0)
macro_count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        cell.shapes(macros).insert(instance.bbox())
        macro_count += 1
if macro_count != 10:
    sys.exit(f"error: {macro_count} SRAM macros in {layout_file}, expected 10")

outline = picture.layer(3, 0)
cell.shapes(outline).insert(top.shapes(layer_of("OUTLINE")))
if cell.shapes(outline).is_empty():
    sys.exit(f"error: {layout_file} has no outline")

# pins are drawn as 24 um squares, so that the pin edges show at this scale
groups = {
    4: ("clk", "rst_n", "tile_", "cand_"),
    5: ("kp_",),
    6: ("hclk", "hresetn", "h", "test_mode", "scan_"),
}
pin_layers = {number: picture.layer(number, 0) for number in groups}
half = int(12 / picture.dbu)
pin_count = 0
for name in ("Metal2.LABEL", "Metal3.LABEL"):
    for shape in top.shapes(layer_of(name)).each():
        if not shape.is_text():
            continue
        port = shape.text_string
        number = next(number for number, prefixes in groups.items() if port.startswith(prefixes))
        x, y = shape.text_pos.x, shape.text_pos.y
        cell.shapes(pin_layers[number]).insert(db.Box(x - half, y - half, x + half, y + half))
        pin_count += 1
if pin_count < 270:
    sys.exit(f"error: {pin_count} signal pins found in {layout_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [
    (1, "#c8c8c8", 0, 0),
    (3, "#202020", 1, 2),
    (2, "#3f6fb5", 0, 1),
    (4, "#d62728", 0, 1),
    (5, "#ff8c00", 0, 1),
    (6, "#2ca02c", 0, 1),
]
for number, color, hollow, frame_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = 0x202020 if number == 2 else int(color[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, width, height)
