# Picture of a GDS
import sys

import klayout.lay as lay

gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
# Height in pixels, two thirds of the width unless given
height = int(sys.argv[4]) if len(sys.argv) > 4 else int(width * 0.66)

# Load the layout with every level of hierarchy shown
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")

view.save_image(out, width, height)
print(f"gds picture: {out} ({width} pixels wide)")
