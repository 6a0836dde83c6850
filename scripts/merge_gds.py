"""Stream the routed DEF to GDS with the cells' and SRAMs' own layouts in place of their LEF views.

Run with the klayout Python module: merge_gds.py DEF GDS TOP TECH_LYT LEF... -- LAYOUT_GDS...
"""
import os
import sys

import klayout.db as db


def main(argv):
    if len(argv) < 6 or "--" not in argv:
        sys.stderr.write("usage: merge_gds.py DEF GDS TOP TECH_LYT LEF... -- LAYOUT_GDS...\n")
        return 2
    split = argv.index("--")
    def_file, gds_file, top, lyt = argv[1:5]
    lef_files = [os.path.abspath(path) for path in argv[5:split]]
    layout_files = [os.path.abspath(path) for path in argv[split + 1:]]
    for path in [def_file, lyt] + lef_files + layout_files:
        if not os.path.isfile(path):
            sys.stderr.write(f"merge_gds: missing {path}\n")
            return 1

    # The technology names its layer map relative to itself; every path is made absolute so that
    # the DEF's own folder plays no part, or the signal vias are lost with only a warning.
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), config.map_file)
    config.lef_files = lef_files
    config.read_lef_with_def = True
    config.macro_layout_files = layout_files

    layout = db.Layout()
    layout.read(def_file, options)

    # Every cell must come with its drawn layout: an empty one means a view is missing.
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.stderr.write(f"merge_gds: no cell {top} in {def_file}\n")
        return 1
    empty = []
    for index in top_cell.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_instances() == 0 and not cell.name.startswith("RM_IHPSG13_") and "BITKIT" not in cell.name:
            empty.append(cell.name)
    if empty:
        sys.stderr.write(f"merge_gds: {len(empty)} cells without layout, e.g. {sorted(empty)[:5]}\n")
        return 1

    layout.write(gds_file)
    print(f"merge_gds: {gds_file} written, {len(list(top_cell.called_cells()))} cells below {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
