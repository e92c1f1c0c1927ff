import pya

# pale layout under the spare groups: cell outlines and signal routing, without supply wiring or fill
STYLES = {
    "OUTLINE": (0xc8c8c8, 1),
    "Metal2": (0xc6dbef, 0),
    "Metal3": (0xc7e9c0, 0),
    "Metal4": (0xfcbba1, 0),
    "Metal5": (0xdadaeb, 0),
}
MARK_COLOR = 0xd62728
MARK_RADIUS = 14.0

groups = {}
with open(spares) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "instance":
            continue
        if len(fields) != 6:
            raise RuntimeError(f"spare image: unparsed line in {spares}: {line.rstrip()}")
        groups.setdefault(fields[5], []).append((fields[1], float(fields[2]), float(fields[3])))
if not groups:
    raise RuntimeError(f"spare image: no spare cell in {spares}")

view = pya.LayoutView()
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
view.load_layout(layout, options, True)
view.clear_layers()

loaded = view.cellview(0).layout()
top = view.cellview(0).cell
for index in loaded.layer_indexes():
    info = loaded.get_info(index)
    if info.name not in STYLES:
        continue
    color, pattern = STYLES[info.name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = info.name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

# group centre from the cells' centres, with the cell sizes from the loaded masters
marks = loaded.layer(pya.LayerInfo(10000, 0, "spare_groups"))
for group, cells in sorted(groups.items()):
    xs = []
    ys = []
    for cell, x, y in cells:
        master = loaded.cell(cell)
        if master is None:
            raise RuntimeError(f"spare image: no master {cell} in the layout")
        box = master.dbbox()
        xs.append(x + box.width() / 2)
        ys.append(y + box.height() / 2)
    cx = sum(xs) / len(xs)
    cy = sum(ys) / len(ys)
    circle = pya.DBox(cx - MARK_RADIUS, cy - MARK_RADIUS, cx + MARK_RADIUS, cy + MARK_RADIUS)
    top.shapes(marks).insert(pya.DPolygon.ellipse(circle, 24))
    top.shapes(marks).insert(pya.DText(str(int(group)), pya.DTrans(cx + MARK_RADIUS + 2, cy)))
node = pya.LayerPropertiesNode()
node.source = "10000/0@1"
node.name = "spare_groups"
node.fill_color = MARK_COLOR
node.frame_color = MARK_COLOR
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "30")
view.set_config("text-font", "1")
view.set_config("ghost-cells-visible", "false")
view.save_image(image, int(size), int(size))
print(f"spare group picture {image}: {len(groups)} groups")
