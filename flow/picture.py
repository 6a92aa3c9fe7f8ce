import os
import klayout.db as db
import klayout.lay as lay

LAYERS = {          # kind: layer, fill colour
    "core": (1, 0xf4f4f4),
    "cell": (2, 0x7fa7d8),
    "flop": (3, 0x2f5f9f),
    "macro": (4, 0xd9a441),
    "strap": (5, 0xc03030),
    "marked": (6, 0xe0109a),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ovar_dlr")
index = {kind: layout.layer(number, 0) for kind, (number, _) in LAYERS.items()}

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(index[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for kind, (number, colour) in LAYERS.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = kind == "strap"
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "900")), int(os.environ.get("PICTURE_HEIGHT", "620")))
