# Placed layout picture

import pya

# Read the DEF with cell outlines from the LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.produce_via_geometry = False
options.lefdef_config = config
source = pya.Layout()
source.read(def_file, options)
design = source.top_cell()
print("IMAGE read", def_file, "with", design.child_instances(), "instances")

# Copy cells, macros, supply straps and signal pins to a flat picture of four layers
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell(design.name)
die = picture.layer(1, 0)
cells = picture.layer(2, 0)
macros = picture.layer(3, 0)
straps = picture.layer(4, 0)
pins = picture.layer(5, 0)
top.shapes(die).insert(design.bbox())
outlines = {}
for line in open(macro_file):
    name, x1, y1, x2, y2 = line.split()
    outlines[name] = pya.Box(int(x1), int(y1), int(x2), int(y2))
for box in outlines.values():
    top.shapes(macros).insert(box)
for instance in design.each_inst():
    box = instance.bbox()
    if not box.empty() and box.width() < 50 / source.dbu:
        top.shapes(cells).insert(box)
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name in ("Metal5", "TopMetal1", "TopMetal2"):
        top.shapes(straps).insert(design.shapes(index))
    if name in ("Metal2.PIN", "Metal3.PIN", "Metal4.PIN"):
        for shape in design.shapes(index).each():
            top.shapes(pins).insert(shape.bbox().enlarged(int(4 / source.dbu)))

# Mark each router violation of a report, grown so that it shows at the picture's scale
markers = picture.layer(6, 0)
marker_count = 0
if "markers_file" in globals() and markers_file:
    import re
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    for line in open(markers_file):
        found = pattern.search(line)
        if found:
            x1, y1, x2, y2 = (int(round(float(value) / source.dbu)) for value in found.groups())
            top.shapes(markers).insert(pya.Box(x1, y1, x2, y2).enlarged(int(3 / source.dbu)))
            marker_count += 1
    if marker_count == 0:
        raise RuntimeError("no violation boxes in " + markers_file)
    print("IMAGE marked", marker_count, "violations from", markers_file)

view = pya.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

# Colour each layer
def show(layer, fill, frame, pattern, width):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (layer, index + 1)
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)

show(5, 0xe02020, 0xe02020, 0, 1)
show(3, 0x56657a, 0x1c2530, 0, 2)
show(4, 0xf0cf90, 0xf0cf90, 0, 0)
show(2, 0x8fb0dc, 0x4a6da5, 0, 0)
show(1, 0xffffff, 0x000000, 1, 2)
show(6, 0xd000d0, 0xd000d0, 0, 1)

# Fit and write the picture
view.max_hier()
view.zoom_fit()
box = picture.top_cell().dbbox()
width = int(width)
height = int(round(width * box.height() / box.width()))
view.save_image(out_file, width, height)
print("IMAGE wrote", out_file, width, "x", height)
