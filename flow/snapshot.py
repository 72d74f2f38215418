# Layout picture of a design, for klayout -zz

import re

import pya

# Optional settings
hide = globals().get("hide", "")
layers = globals().get("layers", "").split()
macros = globals().get("macros", "")
cells = globals().get("cells", "")
oversampling = int(globals().get("oversampling", "1"))
width = int(width)

ROUTE_COLORS = {"Metal4": 0x6f9be0, "Metal5": 0xe8866a, "TopMetal1": 0xb8860b}


def add_layer(view, source, color, frame=None, pattern=0, line=1, name=None):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = pattern
    node.width = line
    if name:
        node.name = name
    view.insert_layer(view.end_layers(), node)


def new_view():
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    return view


# Cell table from flow/units.py, coloured by class with a legend beside the die
def draw_table(path):
    view = new_view()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    top = layout.create_cell("picture")
    view.active_cellview().cell = top

    # Read the table
    classes, rows = [], []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "dbu":
                layout.dbu = 1.0 / int(fields[1])
            elif fields[0] == "die":
                die = pya.Box(*map(int, fields[1:5]))
            elif fields[0] == "class":
                classes.append((fields[1], int(fields[2][1:], 16), " ".join(fields[3:])))
            else:
                rows.append((fields[0], fields[1], pya.Box(*map(int, fields[2:6]))))
    print(f"snapshot: {len(rows)} shapes in {len(classes)} classes from {path}")

    # Put the cells and the macros of each class on layers of their own
    layer_of = {}
    for number, (key, color, label) in enumerate(classes):
        layer_of["cell", key] = layout.layer(number + 1, 0)
        layer_of["macro", key] = layout.layer(number + 1, 1)
    fence_layer = layout.layer(100, 0)
    for kind, key, box in rows:
        if kind == "fence":
            top.shapes(fence_layer).insert(box)
        else:
            top.shapes(layer_of[kind, key]).insert(box)
    top.shapes(layout.layer(101, 0)).insert(die)

    # Stack the legend right of the die
    step = die.height() // 14
    mark = step * 3 // 5
    left = die.right + die.width() // 30
    text_layer = layout.layer(102, 0)
    for row, (key, color, label) in enumerate(classes + [("fence", None, "channel fence")]):
        y = die.top - step * (row + 1)
        box = pya.Box(left, y - mark // 2, left + mark, y + mark // 2)
        top.shapes(fence_layer if key == "fence" else layer_of["cell", key]).insert(box)
        text = pya.Text(label, pya.Trans(pya.Point(left + mark * 3 // 2, y)))
        text.valign = pya.Text.VAlignCenter
        top.shapes(text_layer).insert(text)

    # Order the layers from the macros up to the legend
    # The legend layer is white and the text colour black, which hides the origin marks of the texts.
    for number, (key, color, label) in enumerate(classes):
        add_layer(view, f"{number + 1}/1", color, pattern=5, line=2, name=label)
    for number, (key, color, label) in enumerate(classes):
        add_layer(view, f"{number + 1}/0", color, name=label)
    add_layer(view, "100/0", 0x000000, pattern=1, line=2, name="fence")
    add_layer(view, "101/0", 0x808080, pattern=1, name="die")
    add_layer(view, "102/0", 0xffffff, pattern=1, name="legend")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")

    margin = die.width() // 60
    area = pya.Box(die.left - margin, die.bottom - margin, left + die.width() * 8 // 25, die.top + margin)
    view.max_hier()
    view.zoom_box(area.to_dtype(layout.dbu))
    return view, round(width * area.height() / area.width())


# DEF with its LEFs, less the hidden cells and layers
def draw_def(path):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = [lef for lef in lefs_list.split() if lef]
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    view = new_view()
    index = view.load_layout(path, options, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    # Delete the hidden cells with their instances
    if hide:
        hidden = [cell.cell_index() for cell in layout.each_cell() if re.match(hide, cell.name)]
        for cell_index in hidden:
            layout.delete_cell(cell_index)
        print(f"snapshot: {len(hidden)} cell masters matching {hide} left out")

    # Copy the macro outlines to a layer of their own
    if macros:
        macro_layer = layout.layer(pya.LayerInfo("MACRO"))
        for instance in top.each_inst():
            if re.match(macros, instance.cell.name):
                top.shapes(macro_layer).insert(instance.bbox())
        count = top.shapes(macro_layer).size()
        print(f"snapshot: {count} macros matching {macros}")
        if count == 0:
            raise RuntimeError(f"snapshot: FAIL, no instance in {path} matches {macros}")

    # Move the die area off the cell outline layer
    outline = layout.find_layer("OUTLINE")
    if outline is not None:
        top.shapes(layout.layer(pya.LayerInfo("DIE"))).insert(top.shapes(outline))
        top.shapes(outline).clear()

    # List the layers to draw, bottom to top
    view.clear_layers()
    if layers:
        add_layer(view, "DIE", 0x808080, pattern=1)
        shown = ["OUTLINE"] + (["MACRO"] if macros else []) + layers
        for name in shown:
            if layout.find_layer(name) is None:
                raise RuntimeError(f"snapshot: FAIL, {path} has no layer {name}")
            info = layout.get_info(layout.find_layer(name))
            source = f"{info.layer}/{info.datatype}" if info.layer >= 0 else name
            if name == "OUTLINE":
                add_layer(view, source, 0xd8d8d8)
            elif name == "MACRO":
                add_layer(view, source, 0x9a9a9a, frame=0x404040, pattern=5)
            else:
                add_layer(view, source, ROUTE_COLORS.get(name, 0x000000))
    else:
        view.add_missing_layers()
    view.max_hier()
    view.zoom_fit()
    return view, width * 2 // 3


if cells:
    view, height = draw_table(cells)
    source = cells
else:
    view, height = draw_def(def_file)
    source = def_file
print(f"snapshot: {source} to {image}, {width} x {height}")
view.save_image_with_options(image, width, height, 0, oversampling, 0, pya.DBox(), False)
