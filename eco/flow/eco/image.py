# ECO layout picture with the patch and the spares marked

import os

import pya

lefs = [os.path.abspath(path) for path in os.environ["IMAGE_LEFS"].split()]
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
layout = view.active_cellview().layout()
top = layout.top_cell()
print(f"image: read {def_file}, top cell {top.name}")


def cell_boxes(report):
    """Boxes in um of the cells a report lists by name, master and lower-left corner."""
    boxes = []
    with open(report) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            name, master, x, y = line.split()[:4]
            cell = layout.cell(master)
            if cell is None:
                raise SystemExit(f"image: {report} names master {master}, which the layout lacks")
            width = cell.dbbox().width()
            boxes.append(pya.DBox(float(x), float(y), float(x) + width, float(y) + 3.78))
    return boxes


# Mark each new cell with a square large enough to see on the whole die
marks = (("patch", cells_report, 0xd00000), ("spares", spares_report, 0x0050ff))
for label, report, colour in marks:
    index = layout.layer(pya.LayerInfo(1000 + len(label), 0, label))
    for cell_box in cell_boxes(report):
        centre = cell_box.center()
        top.shapes(index).insert(pya.DBox(centre.x - 9.0, centre.y - 9.0, centre.x + 9.0, centre.y + 9.0))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + len(label)}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"image: {label} marked from {report}")

# Draw every level on a white background, the whole die or the box given as -rd box=x1,y1,x2,y2 (um)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
if "box" in globals():
    x1, y1, x2, y2 = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
size = [int(value) for value in globals().get("size", "1600x1400").split("x")]
view.save_image(out_file, size[0], size[1])
print(f"image: wrote {out_file}")
