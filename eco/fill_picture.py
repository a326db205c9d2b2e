# Picture of a GDS in the kit's layer colours with only some layers shown and the fill in red, for klayout -zz
# Variables (-rd): gds, layers (the kit's .lyp), picture, shown ("LAYER/DATATYPE ..."), box (x1,y1,x2,y2 in um,
# optional), width
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
wanted = {tuple(int(value) for value in item.split("/")) for item in shown.split()}
found = set()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    pair = (properties.source_layer, properties.source_datatype)
    properties.visible = pair in wanted
    if pair in wanted:
        found.add(pair)
        properties.dither_pattern = 0
        if pair[1] == 22:
            properties.fill_color = properties.frame_color = 0xffd04040
    view.set_layer_properties(node, properties)
    node.next()
if found != wanted:
    raise SystemExit(f"picture: no layer properties for {sorted(wanted - found)}")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if "box" in globals() and box:
    view.zoom_box(pya.DBox(*(float(value) for value in box.split(","))))
else:
    view.zoom_fit()
size = int(width) if "width" in globals() else 800
view.save_image(picture, size, size)
print(f"picture: {picture}")
