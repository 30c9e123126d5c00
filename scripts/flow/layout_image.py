# Layout picture of the GDS
#
# Run with: klayout -zz -r scripts/flow/layout_image.py -rd gds=GDS -rd lyp=LYP -rd png=PNG
# Optional: -rd layers="M4 M5 M6" draws only the drawing purpose of those
# layers, -rd width=1600.

import pya

gds = globals()["gds"]
lyp = globals()["lyp"]
png = globals()["png"]
width = int(globals().get("width", "1600"))
layers = globals().get("layers", "").split()

# Load the layout and its colours
print(f"[layout_image] loading {gds}")
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Keep the chosen layers only, in solid colours
colours = [0x1f77b4, 0x2ca02c, 0xd62728, 0xff7f0e, 0x9467bd, 0x7f7f7f, 0x17becf, 0x8c564b]
if layers:
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        words = (node.name or "").split()
        visible = "drawing" in words and any(layer in words for layer in layers)
        node.visible = visible
        if visible:
            colour = colours[[layer in words for layer in layers].index(True) % len(colours)]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.transparent = False
        shown += visible
        iterator.next()
    if shown == 0:
        raise SystemExit(f"[layout_image] no layer matches {layers}")

# Draw the whole die
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
print(f"[layout_image] writing {png}, {width} x {height} pixels")
view.save_image(png, width, height)

# Name the generator in the PNG
import struct
import zlib

with open(png, "rb") as handle:
    data = handle.read()
text = b"Software\x00written by scripts/flow/layout_image.py"
body = b"tEXt" + text
chunk = struct.pack(">I", len(text)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
end_of_header = 8 + 8 + 13 + 4
with open(png, "wb") as handle:
    handle.write(data[:end_of_header] + chunk + data[end_of_header:])
