# Picture of the release 1.4 revision's routed nets, for klayout -zz

import re

import pya

# Keep the cells and the routed nets of the router's DEF, and leave the held nets out
with open(def_file) as handle:
    text = handle.read()
text = re.sub(r"\nSPECIALNETS \d+ ;.*?\nEND SPECIALNETS", "", text, flags=re.S)
trimmed = image + ".def"
with open(trimmed, "w") as handle:
    handle.write(text)

# Find the used spares and their outlines
with open(spares) as handle:
    used = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
sizes = {}
for lef in lefs_list.split():
    with open(lef) as handle:
        for macro, width_um, height_um in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
            sizes[macro] = (float(width_um), float(height_um))
places = {}
for name, master, x, y in re.findall(r"- (spare_\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
    if name in used:
        places[name] = (master, int(x), int(y))
if len(places) != len(used):
    raise RuntimeError(f"revision_picture: FAIL, found {len(places)} of the {len(used)} used spares in {def_file}")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef for lef in lefs_list.split() if lef]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(trimmed, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Mark the used spares on a layer of their own
used_layer = layout.layer(pya.LayerInfo("USED"))
for name, (master, x, y) in places.items():
    width_um, height_um = sizes[master]
    box = pya.DBox(x / 1000.0, y / 1000.0, x / 1000.0 + width_um, y / 1000.0 + height_um)
    top.shapes(used_layer).insert(box)

# Draw the cells, the spares and the new wires, bottom to top
view.clear_layers()
for name, color, pattern in (("OUTLINE", 0xdcdcdc, 1), ("USED", 0x2e8b57, 0),
                             ("Metal1", 0x9467bd, 1), ("Metal2", 0x1f77b4, 1), ("Metal3", 0xd62728, 1)):
    if layout.find_layer(name) is None:
        raise RuntimeError(f"revision_picture: FAIL, {trimmed} has no layer {name}")
    info = layout.get_info(layout.find_layer(name))
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}" if info.layer >= 0 else name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

# Frame the routed wires
area = pya.DBox()
for name in ("Metal2", "Metal3"):
    for shape in top.shapes(layout.find_layer(name)).each():
        area += shape.dbbox()
area = area.enlarged(15, 15)
view.max_hier()
view.zoom_box(area)
height = round(int(width) * area.height() / area.width())
print(f"revision_picture: {len(places)} used spares, window {area}, {width} x {height}")
view.save_image_with_options(image, int(width), height, 0, 2, 0, pya.DBox(), False)
