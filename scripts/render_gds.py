#!/usr/bin/env python3
# ============================================================================
# render_gds.py : layout picture of a GDS for the documents
# ============================================================================
# Usage: render_gds.py GDS PNG WIDTH HEIGHT LAYERS
#
# Draws the whole hierarchy with KLayout's default colours on white, showing
# only LAYERS (comma-separated layer/datatype pairs), without texts or cell
# frames. Run with the Python that has the klayout module.

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: render_gds.py GDS PNG WIDTH HEIGHT LAYERS")
    gds, png, width, height, layers = sys.argv[1:]
    keep = {tuple(int(n) for n in pair.split("/")) for pair in layers.split(",")}

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds)
    view.max_hier()
    shown = 0
    entry = view.begin_layers()
    while not entry.at_end():
        props = entry.current()
        props.visible = (props.source_layer, props.source_datatype) in keep
        shown += props.visible
        view.set_layer_properties(entry, props)
        entry.next()
    if shown == 0:
        sys.exit(f"render_gds: none of the layers {layers} is in {gds}")
    view.zoom_fit()
    view.save_image(png, int(width), int(height))
    print(f"render_gds: {png}, {shown} layers of {gds}")


if __name__ == "__main__":
    main()
