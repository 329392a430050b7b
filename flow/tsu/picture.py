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

# Signal metals M3 to M7 only, each in a colour of its own. M1, M2 and the supply mesh on M8 and M9 cover
# the cells at this scale, and the macros have no layout of their own, so they show as dark columns.
colours = {30: 0x2f6fff, 40: 0xff3b3b, 50: 0x2fbf4f, 60: 0xffb000, 70: 0xc050ff}
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current()
    layer = props.source_layer
    props.visible = props.source_datatype == 0 and layer in colours
    if props.visible:
        props.fill_color = colours[layer]
        props.frame_color = colours[layer]
        props.dither_pattern = 0
        props.transparent = True
    view.set_layer_properties(entry, props)
    entry.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 800, 1280)
print(f"picture: {picture}")
