import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Streams the routed top to GDS with the cells' layouts and the "
                                     "slice's own GDS at each of its placements.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS")
    parser.add_argument("--block", required=True, help="the hardened block's cell name")
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--placements", type=int, required=True, help="how many times the top places the block")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def same_layout(first, second):
    if first.bbox() != second.bbox() or first.child_cells() != second.child_cells():
        return False
    first_layout, second_layout = first.layout(), second.layout()
    for index in first_layout.layer_indexes():
        count = first.shapes(index).size()
        other = second_layout.find_layer(first_layout.get_info(index))
        if count and (other is None or second.shapes(other).size() != count):
            return False
    return True


def copy_shapes(source, target):
    source_layout, target_layout = source.layout(), target.layout()
    for index in source_layout.layer_indexes():
        if source.shapes(index).size():
            target.shapes(target_layout.layer(source_layout.get_info(index))).insert(source.shapes(index))


def merge_block(layout, cell, block_layout, block_cell):
    """Fills the emptied cell with the block's layout. The kit's cells and the vias that the top has alike are
    shared by name; a cell whose name the top uses for other shapes is copied under a name of its own."""
    mapping = {block_cell.cell_index(): cell.cell_index()}
    copies = []
    renamed = []
    for child_index in block_cell.called_cells():
        child = block_layout.cell(child_index)
        existing = layout.cell(child.name)
        if existing is not None and same_layout(child, existing):
            mapping[child_index] = existing.cell_index()
            continue
        if existing is not None:
            renamed.append(child.name)
        target = layout.create_cell(child.name if existing is None else f"{child.name}_{block_cell.name}")
        mapping[child_index] = target.cell_index()
        copies.append((child, target))
    copies.append((block_cell, cell))
    for source, target in copies:
        copy_shapes(source, target)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)
    return renamed


def macro_size(lefs, name):
    for lef in lefs:
        with open(lef) as text:
            found = re.search(rf"MACRO {re.escape(name)}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text.read(), re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    sys.exit(f"no LEF gives the size of {name}")


def main():
    args = arguments()

    # LEFs are found from the DEF's folder, so they are given here in full paths; one that is not found costs
    # the DEF's vias or a block's size, with a warning alone, and a mirrored block is then shifted by its size
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    if top is None or block is None:
        sys.exit(f"no cell {args.top} or {args.block} in {args.def_file}")
    width, height = macro_size(args.lef[1:], args.block)
    outline = db.DBox(0, 0, width, height)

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
            top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

    # the slice's own layout in place of its abstract, which every placement then shows
    block_layout = db.Layout()
    block_layout.read(args.block_gds)
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{args.block_gds} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
    block_cell = block_layout.cell(args.block)
    if block_cell is None:
        sys.exit(f"no cell {args.block} in {args.block_gds}")
    if block_cell.dbbox() != outline:
        sys.exit(f"{args.block} spans {block_cell.dbbox()} in its GDS and {outline} in its LEF")
    for name in merge_block(layout, block, block_layout, block_cell):
        print(f"{name} of {args.block} differs from the top's and is kept as {name}_{args.block}")

    # the result holds the top and what it places, nothing else
    result = db.Layout()
    result.dbu = layout.dbu
    copy = result.create_cell(args.top)
    copy.copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if cell.name in args.empty:
                print(f"{cell.name} stays empty")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    placed = result.cell(args.block)
    placements = 0 if placed is None else sum(1 for _ in result.cell(args.top).each_inst()
                                               if _.cell_index == placed.cell_index())
    if placements != args.placements:
        print(f"error: {args.block} is placed {placements} times, not {args.placements}")
        errors += 1
    if errors:
        sys.exit(f"{errors} faults, no GDS written")

    result.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells, {args.block} at {placements} places")
    for instance in result.cell(args.top).each_inst():
        if instance.cell_index == placed.cell_index():
            print(f"  {args.block} at {instance.dcplx_trans}")


if __name__ == "__main__":
    main()
