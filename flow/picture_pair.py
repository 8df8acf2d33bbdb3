import os
import sys

import klayout.db as db
import klayout.lay as lay

GAP_UM = 20.0


def main():
    platform = os.environ["PLATFORM_DIR"]
    left_gds, right_gds, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
    width = int(os.environ.get("PICTURE_WIDTH", "1200"))

    # LAYOUT
    # Both slices stand side by side at one scale, bottoms aligned, under a top cell of their own. Their top cells
    # must have different names, as the hand-off GDS files have.
    layout = db.Layout()
    layout.read(left_gds)
    left = layout.top_cell()
    layout.read(right_gds)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 2:
        sys.exit(f"picture_pair.py: expected two top cells, found {[cell.name for cell in tops]}")
    right = next(cell for cell in tops if cell.cell_index() != left.cell_index())
    pair = layout.create_cell("slices")
    pair.insert(db.DCellInstArray(left.cell_index(), db.DTrans(0, 0)))
    shift = left.dbbox().right + GAP_UM
    pair.insert(db.DCellInstArray(right.cell_index(), db.DTrans(shift, 0)))

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # VIEW
    # As in the single picture: active areas and M4 only.
    colours = {(11, 0): 0xe0a030, (40, 0): 0x2850b0}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        key = (info.layer, info.datatype) if info is not None else None
        if key in colours:
            node.fill_color = colours[key]
            node.frame_color = colours[key]
            node.dither_pattern = 0
        else:
            node.visible = False
        view.set_layer_properties(layers, node)
        layers.next()

    view.select_cell(pair.cell_index(), 0)
    view.zoom_fit()
    box = pair.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"picture_pair.py: {png_file} {width} x {height}, {left.name} left, {right.name} right")


if __name__ == "__main__":
    main()
