# Picture of a GDS
import sys

import klayout.lay as lay

gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Load the layout with every level of hierarchy shown
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")

# Save the picture at two thirds of its width in height
view.save_image(out, width, int(width * 0.66))
print(f"gds picture: {out} ({width} pixels wide)")
