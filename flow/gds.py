import os
import sys

import klayout.db as db


def main():
    platform = os.environ["PLATFORM_DIR"]
    top = os.environ["TOP"]
    def_file, gds_file = sys.argv[1], sys.argv[2]

    # PLATFORM LAYER MAP
    # The DEF is read with the platform's own reader options, so that wires, vias and pins land on its layers. Its
    # LEF paths are relative to a flow folder, so they are given here in full.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for vt in os.environ["VTS"].split():
        tag = {"LVT": "L", "SLVT": "SL", "RVT": "R"}[vt]
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in os.environ["MACROS"].split()]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    design = layout.cell(top)
    if design is None:
        sys.exit(f"gds.py: {def_file} has no cell {top}")

    # CELL LAYOUTS
    # Each cell that the DEF placed keeps its instances, and its abstract is replaced by the kit's layout.
    sources = []
    for vt in os.environ["VTS"].split():
        tag = {"LVT": "L", "SLVT": "SL", "RVT": "R"}[vt]
        sources.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
    sources += [os.path.join(platform, "gds", f"{macro}.gds") for macro in os.environ["MACROS"].split()]
    used = {layout.cell(index).name for index in design.called_cells()}
    filled = set()
    for source in sources:
        if not os.path.isfile(source):
            continue
        library = db.Layout()
        library.read(source)
        for cell in library.each_cell():
            if cell.name in used and cell.name not in filled:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                filled.add(cell.name)
    missing = sorted(name for name in used - filled if not name.startswith("VIA"))
    print(f"gds.py: {len(filled)} cells from the kit's layouts; without one: {' '.join(missing) or 'none'}")

    layout.write(gds_file)

    # CHECK
    check = db.Layout()
    check.read(gds_file)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [top]:
        sys.exit(f"gds.py: {gds_file} has top cells {tops}, not {top}")
    print(f"gds.py: {gds_file} opens, top cell {top}, {check.cells()} cells")


if __name__ == "__main__":
    main()
