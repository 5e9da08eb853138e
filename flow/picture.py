"""Layout picture of a placed level."""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    lef_files = [os.path.abspath(name) for name in sys.argv[3:]]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 900, 700)
    print(f"picture: wrote {os.path.basename(png_file)}")


if __name__ == "__main__":
    main()
