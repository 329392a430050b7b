"""Layout picture of tsu for the README, from the streamed GDS."""

import os
import sys

import klayout.lay as lay

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build = os.environ.get("TSU_BUILD_DIR") or os.path.join(root, "build", "tsu")
gds = os.path.join(build, "final.gds")
picture = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "runs", "tsu_layout.png")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Metal drawing layers and the die area only; cell boundaries, wells, implants and Vt layers hide the wiring
shown = {(layer, 0) for layer in (20, 30, 40, 50, 60, 70, 80, 90)} | {(235, 5)}
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(entry, props)
    entry.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 800, 1280)
print(f"picture: {picture}")
