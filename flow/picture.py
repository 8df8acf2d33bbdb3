import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    platform = os.environ["PLATFORM_DIR"]
    gds_file, png_file = sys.argv[1], sys.argv[2]
    width = int(os.environ.get("PICTURE_WIDTH", "1200"))

    view = lay.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # VIEW
    # The grid's straps on M5 to M9 and their vias cover the whole die, and the wells and implants fill every row,
    # so only the cells' outlines, M1 to M4 and their vias stay in view.
    shown = {(layer, 0) for layer in (19, 20, 21, 25, 30, 35, 40, 100, 235)}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        info = view.cellview(node.cellview()).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
        if info is None or (info.layer, info.datatype) not in shown:
            node.visible = False
            view.set_layer_properties(layers, node)
        layers.next()

    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"picture.py: {png_file} {width} x {height}")


if __name__ == "__main__":
    main()
