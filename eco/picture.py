# Layout picture with the ECO's cells marked: klayout -b -r eco/picture.py -rd boxes=... -rd png=... -rd width=...
import pya

styles = {
    "die": (0x000000, 0xffffff, 0),
    "logic": (0x8fa8d8, 0x8fa8d8, 0),
    "flop": (0x2040a0, 0x2040a0, 0),
    "grouped": (0x20a040, 0x20a040, 0),
    "macro": (0x505050, 0xa0a0a0, 0),
    "region": (0xd02020, 0xd02020, 1),
    "eco": (0xe07000, 0xffa020, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("frla")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles)}
with open(boxes) as text:
    for line in text:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, (frame, fill, hollow) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind)}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if kind == "region" else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, int(width), int(int(width) / 1.5))
