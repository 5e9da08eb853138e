"""Layout picture of a routed level."""

import os
import sys

import klayout.lay as lay


def main():
    gds_file, png_file, layer_file = sys.argv[1], sys.argv[2], sys.argv[3]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_file)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1000, 800)
    print(f"picture: wrote {os.path.basename(png_file)}")


if __name__ == "__main__":
    main()
