"""Stream a routed DEF to GDS with the cells' and macros' own layouts"""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_gds.py DEF OUTPUT.gds MAP LEF... -- GDS...")
    def_file, output, layer_map = sys.argv[1:4]
    rest = sys.argv[4:]
    if "--" not in rest:
        sys.exit("merge_gds: give the LEF files, then --, then the GDS files")
    lef_files = rest[:rest.index("--")]
    gds_files = rest[rest.index("--") + 1:]

    # read the DEF with the LEF abstracts, leaving the cells empty
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(layer_map)
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.macro_resolution_mode = 2
    config.dbu = 0.001
    layout = db.Layout()
    print(f"merge_gds: reading {def_file}")
    layout.read(def_file, options)
    top_name = layout.top_cell().name

    # fill the cells from their own layouts
    for gds in gds_files:
        print(f"merge_gds: reading {gds}")
        layout.read(gds)

    # drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.delete_cell_rec(cell.cell_index())
    top = layout.cell(top_name)

    # every placed cell must have a layout now
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).is_ghost_cell()})
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {empty[:5]}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"merge_gds: the layout has several top cells: {tops[:5]}")

    layout.write(output)
    print(f"merge_gds: wrote {output}, top cell {top.name}")


if __name__ == "__main__":
    main()
