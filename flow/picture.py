import pya

# CLASSES
# Drawing order, fill colour and frame colour. Plain logic is grey, so that the units whose
# registers keep their names stand out.
styles = [
    ("die", 0xffffff, 0x000000),
    ("core", 0xf4f4f4, 0x808080),
    ("pad", 0xc8c8c8, 0x707070),
    ("macro", 0x3b5b92, 0x1d2e4a),
    ("logic", 0xbdbdbd, 0xbdbdbd),
    ("clock", 0xe0a000, 0xe0a000),
    ("parser", 0x2e9e5b, 0x2e9e5b),
    ("spi", 0x8e44ad, 0x8e44ad),
    ("flows", 0x17becf, 0x17becf),
    ("counters", 0xd62728, 0xd62728),
    ("matcher", 0xff7f0e, 0xff7f0e),
    ("lanes", 0x000000, 0x000000),
    ("spares", 0xe377c2, 0xe377c2),
    ("kept", 0x606060, 0x606060),
    ("branch", 0x00b000, 0x00b000),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kultarr_fcm")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}

with open(box_file) as boxes:
    for line in boxes:
        name, x0, y0, x1, y1 = line.split()
        if name not in layers:
            raise SystemExit(f"picture: unknown class {name}")
        top.shapes(layers[name]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

# VIEW
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, fill, frame in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{layers[name] + 1}/0"
    props.source_layer = styles.index((name, fill, frame)) + 1
    props.source_datatype = 0
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = 1
    props.name = name
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

die = view.active_cellview().cell.dbbox()
height = int(image_height)
width = int(height * die.width() / die.height())
view.zoom_box(die)
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px")
