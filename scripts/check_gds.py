"""Hand-off GDS read back"""

import argparse
import os
import sys

import klayout.db as db

failures = 0


# print one rule's verdict
def check(passed, message):
    global failures
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures += 1


# count the DEF's placements of each master
def placements(def_file, masters):
    counts = dict.fromkeys(masters, 0)
    in_components = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return counts
            elif in_components:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-" and fields[2] in counts:
                    counts[fields[2]] += 1
    sys.exit(f"check_gds: {def_file} has no complete COMPONENTS section")


# find the GDS layer numbers that the layer map gives a layer
def map_layers(layer_map, name):
    numbers = set()
    with open(layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) < 4 or line.startswith("#"):
                continue
            if fields[0] == name or (fields[0] == "NAME" and fields[1].startswith(name + "/")):
                numbers.add(int(fields[-2]))
    return numbers


# count the shapes of a cell and its subcells
def shape_count(layout, cell):
    return sum(1 for li in layout.layer_indexes() for _ in cell.begin_shapes_rec(li))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()

    # read the layout
    print(f"check_gds: reading {args.gds} ({os.path.getsize(args.gds)} bytes)")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [args.top], f"the only top cell is {args.top} (found {', '.join(tops) or 'none'})")
    if args.top not in tops:
        sys.exit(1)
    top = layout.cell(args.top)

    # count the placements of each macro
    print(f"check_gds: reading {args.def_file}")
    placed = placements(args.def_file, args.macro)
    check(bool(args.macro) and sum(placed.values()) > 0,
          "the DEF places " + ", ".join(f"{count} {name}" for name, count in placed.items()))
    instances = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        instances[name] = instances.get(name, 0) + inst.size()

    # each placed macro in the GDS, with or without its layout
    for name, count in placed.items():
        if count == 0:
            continue
        cell = layout.cell(name)
        if cell is None:
            check(False, f"{name}: no cell of that name in the GDS")
            continue
        check(instances.get(name, 0) == count,
              f"{name}: {instances.get(name, 0)} instances in {args.top}, the DEF places {count}")
        shapes = 0 if cell.is_ghost_cell() else shape_count(layout, cell)
        if shapes:
            print(f"{name}: contained, {shapes} shapes in the cell and its "
                  f"{len(cell.called_cells())} subcells")
        else:
            print(f"{name}: referenced only, the GDS holds no shape of it")

    # cells that a chip would have to supply
    # A reference without a structure is read as a ghost cell. A cell placed
    # in the top with an empty structure needs a layout from the chip as well.
    # Empty structures further down belong to a cell's own layout (the SRAMs
    # hold a few), so they are listed apart.
    used = [layout.cell(index) for index in top.called_cells()]
    placed_cells = set(instances)
    supply = sorted(cell.name for cell in used
                    if cell.is_ghost_cell() or (cell.name in placed_cells and cell.bbox().empty()))
    hollow = sorted(cell.name for cell in used if cell.name not in supply and cell.bbox().empty())
    standard = [cell for cell in used if cell.name.startswith("sg13g2_")]
    print(f"check_gds: {len(used)} cells under {args.top}, {len(standard)} of them standard cells, "
          f"{sum(1 for cell in standard if not cell.bbox().empty())} of those with layout")
    print(f"check_gds: cells referenced without layout, which the chip must supply: {', '.join(supply) or 'none'}")
    print(f"check_gds: empty structures inside other cells: {', '.join(hollow) or 'none'}")

    # nothing on TopMetal2
    numbers = map_layers(args.layer_map, "TopMetal2")
    check(bool(numbers), f"the layer map gives TopMetal2 as GDS layer {', '.join(map(str, sorted(numbers))) or 'none'}")
    found = {}
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        if info.layer in numbers:
            count = sum(1 for _ in top.begin_shapes_rec(li))
            if count:
                found[f"{info.layer}/{info.datatype}"] = count
    check(bool(numbers) and not found,
          f"no shape on TopMetal2 ({', '.join(f'{count} on {key}' for key, count in found.items()) or 'none'})")

    print(f"check_gds: {failures} rules failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
