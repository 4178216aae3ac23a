# ============================================================================
# picture.py  PNG of the routed chip GDS
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(input_gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(output_png, int(size), int(size))
