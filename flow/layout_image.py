"""Picture of the final layout."""

import os
import sys

import klayout.db as kdb
import klayout.lay as klay


def main():
    gds, image = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Draw the whole die with the kit's layer colours, without the cells'
    # insides, so that the routing and the macros stand out
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(image, 1600, 1040)
    print(f"image: wrote {image}")


if __name__ == "__main__":
    main()
