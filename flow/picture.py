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
    # The grid's straps on M5 to M9 cover the whole die, and the wells, implants and fillers fill every row. Only
    # the active areas, which fillers lack, and M4, which shows the macros and the wires beside them, stay in view,
    # in colours of their own.
    colours = {(11, 0): 0xe0a030, (40, 0): 0x2850b0}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        info = view.cellview(node.cellview()).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
        key = (info.layer, info.datatype) if info is not None else None
        if key in colours:
            node.fill_color = colours[key]
            node.frame_color = colours[key]
            node.dither_pattern = 0
        else:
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
