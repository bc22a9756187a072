import pya

colours = {
    "die": 0x000000, "other": 0xb0b0b0, "regs": 0x8e44ad, "ingress": 0x16a085, "sharpen": 0x27ae60,
    "idft": 0x2980b9, "ppn": 0xd35400, "coef_port": 0xc0392b, "commutator": 0xf1c40f, "egress": 0x7f8c8d,
    "blockage": 0xff9900, "macro": 0x2c3e50, "pin": 0xff0000, "new": 0xff00ff, "spare": 0x00d0d0,
    "wire": 0x0040ff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mykonos_sfb")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(colours)}
window = None
with open(shapes_file) as shapes:
    for line in shapes:
        name, *box = line.split()
        if name == "window":
            window = pya.DBox(*[int(value) * layout.dbu for value in box])
            continue
        top.shapes(layers[name]).insert(pya.Box(*map(int, box)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()
names = list(colours)
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current().dup()
    name = names[props.source_layer]
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = {"die": 1, "blockage": 9}.get(name, 0)
    view.set_layer_properties(entry, props)
    entry.next()
view.max_hier()
if window:
    view.zoom_box(window)
    view.save_image(image_file, int(width), int(int(width) * window.height() / window.width()))
else:
    view.zoom_fit()
    view.save_image(image_file, int(width), int(width) // 2)
