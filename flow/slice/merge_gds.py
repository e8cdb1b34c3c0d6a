import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS")
    parser.add_argument("--empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()

    # the technology names its LEFs relative to the DEF's folder, so they are given here in full, or the DEF's
    # vias would be lost with a warning alone
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # the cells' abstracts give way to their layouts; vias made from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # pins on the drawn metal too, so that the parent's wires that end on a pin shape meet metal
    pin_datatype = 251
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == pin_datatype:
            drawn = layout.layer(info.layer, 0)
            top.shapes(drawn).insert(top.shapes(index))

    # the result holds the top and what it places, nothing else
    result = db.Layout()
    result.dbu = layout.dbu
    copy = result.create_cell(args.top)
    copy.copy_tree(top)

    errors = 0
    allowed = re.compile(args.empty) if args.empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name} stays empty")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} faults, no GDS written")

    result.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
