# ============================================================================
# asu_gds_picture.py : small PNG of the final top GDS
# ============================================================================
import re
import xml.etree.ElementTree
import pya

# Kit layers by name
kit_layers = {}
for entry in xml.etree.ElementTree.parse(lyp).getroot().iter("properties"):
    words = (entry.findtext("name") or "").split()
    source = (entry.findtext("source") or "").split("@")[0]
    if len(words) >= 5 and "/" in source:
        kit_layers[" ".join(words[3:])] = tuple(int(number) for number in source.split("/"))

# Routing widths
routing_width = {}
with open(tech_lef) as lef_file:
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", lef_file.read(), re.M | re.S):
        width_match = re.search(r"^\s*WIDTH ([0-9.]+) ;", body, re.M)
        if "TYPE ROUTING" in body and width_match:
            routing_width[name] = float(width_match.group(1))

# Final layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Partition layout
# A top GDS written without the partition's layout holds an empty cell for
# it, which is then filled from the partition's own GDS in memory.
partition_cell = layout.cell(partition)
if partition_cell is None:
    raise RuntimeError(f"{gds} has no cell {partition}")
partition_shapes = sum(partition_cell.shapes(index).size() for index in layout.layer_indexes())
if partition_shapes > 0 and not partition_cell.is_ghost_cell():
    print(f"{partition}: {partition_shapes} shapes in {gds}")
else:
    partition_layout = pya.Layout()
    partition_layout.read(partition_gds)
    partition_cell.clear()
    partition_cell.copy_tree(partition_layout.cell(partition))
    print(f"{partition}: empty in {gds}, read from {partition_gds}")

# Macro outlines
# The kit's register files have no GDS, so their cells are empty. Each
# gets the outline of its LEF on a picture layer of its own.
technology = pya.Technology()
technology.load(lyt)
lef_options = technology.load_layout_options
macro_source = (1000, 0)
macro_layer = layout.layer(*macro_source)
for lef in lefs.split():
    lef_layout = pya.Layout()
    lef_layout.read(lef, lef_options)
    outline = [index for index in lef_layout.layer_indexes()
               if lef_layout.get_info(index).name == lef_options.lefdef_config.cell_outline_layer]
    if not outline:
        raise RuntimeError(f"{lef} gives no outline")
    outline_info = lef_layout.get_info(outline[0])
    scale = pya.ICplxTrans(lef_layout.dbu / layout.dbu)
    for lef_cell in lef_layout.each_cell():
        cell = layout.cell(lef_cell.name)
        if cell is None:
            continue
        for shape in lef_cell.shapes(outline[0]).each():
            cell.shapes(macro_layer).insert(shape.polygon.transformed(scale))
        print(f"{lef_cell.name}: outline {cell.dbbox()}")

# Top outline
# The top's die area is the bounding rectangle of the L, so of the die
# outlines only the partitions' are drawn.
top.shapes(layout.layer(outline_info.layer, outline_info.datatype)).clear()

# Filler, tap and via cells
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "DECAP", "TAPCELL", "VIA_")):
        cell.clear_shapes()

# Power straps
# Straps and the patches of the power via stacks share their layers with
# the signal wires, so they are told apart by width. No signal wire of
# either level is wider than its layer's routing width, and every strap or
# patch is.
for metal, wire_width in routing_width.items():
    if f"{metal} drawing" not in kit_layers:
        continue
    index = layout.layer(*kit_layers[f"{metal} drawing"])
    limit = round(wire_width / layout.dbu)
    for cell in layout.each_cell():
        wide = [shape for shape in cell.shapes(index).each()
                if min(shape.bbox().width(), shape.bbox().height()) > limit]
        for shape in wide:
            cell.shapes(index).erase(shape)

# Drawn layers, lowest first
# The kit draws every layer as a pale frame, which vanishes at this scale,
# so the drawn layers get solid colours of their own. The partition outlines
# lie on the layer to which the kit's LEF reader maps outlines.
solid, hollow = 0, 1
drawn = [
    ("cells",    kit_layers["BOUNDARY drawing"],                 "#d4d4d4", solid),
    ("macros",   macro_source,                                   "#606060", solid),
    ("M5",       kit_layers["M5 drawing"],                       "#3a9a3a", solid),
    ("M6",       kit_layers["M6 drawing"],                       "#8a4ab8", solid),
    ("M7",       kit_layers["M7 drawing"],                       "#f5c396", solid),
    ("outlines", (outline_info.layer, outline_info.datatype),    "#404040", hollow),
]

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, (number, datatype), colour, pattern in drawn:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# Picture
box = top.dbbox()
picture_width = int(width)
picture_height = round(picture_width * box.height() / box.width())
view.save_image(png, picture_width, picture_height)
print(f"{png}: {picture_width} x {picture_height} px")
