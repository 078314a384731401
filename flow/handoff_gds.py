"""Check a level's GDS for hand-off: its top cell, and the blocks it holds against their own GDS."""
import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    """Shapes under a cell, its whole tree, by GDS layer and datatype."""
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = cell.begin_shapes_rec(layer_index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def own_counts(layout, cell):
    """Shapes of a cell itself, by GDS layer and datatype."""
    counts = {}
    for layer_index in layout.layer_indexes():
        size = cell.shapes(layer_index).size()
        if size:
            info = layout.get_info(layer_index)
            counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + size
    return counts


def restream(source, top_name, library_gds, block_gds, target):
    """Copy a level's GDS with one copy of each leaf cell's layout.

    When the flow streams the top, KLayout adds the tile GDS's copies of the
    standard cells and vias to the top's own, so each of those cells holds
    every shape twice. Here they are cleared and filled again from one source:
    the library for standard cells, the block's GDS for the rest.
    """
    layout = db.Layout()
    layout.read(source)
    library_names = set()
    for path in library_gds:
        library = db.Layout()
        library.read(path)
        library_names.update(cell.name for cell in library.each_cell())
    blocks = []
    for path in block_gds:
        block = db.Layout()
        block.read(path)
        blocks.append(block)

    before = {}
    for cell in layout.each_cell():
        if cell.child_cells() > 0 or cell.name == top_name:
            continue
        in_block = any(block.cell(cell.name) is not None for block in blocks)
        if cell.name in library_names or in_block:
            before[cell.name] = own_counts(layout, cell)
            cell.clear_shapes()
    for path in library_gds:
        layout.read(path)
    for block in blocks:
        mapping = db.LayerMapping()
        mapping.create_full(layout, block)
        for name in before:
            source_cell = block.cell(name)
            if name in library_names or source_cell is None:
                continue
            layout.cell(name).copy_shapes(source_cell, mapping)

    # Each cell must have held its one layout once or twice, never anything else.
    doubled = 0
    for name, counts in before.items():
        after = own_counts(layout, layout.cell(name))
        if counts == {key: 2 * value for key, value in after.items()}:
            doubled += 1
        elif counts != after:
            sys.exit("error: %s: cell %s holds %s, not once or twice %s" % (source, name, counts, after))

    top = layout.cell(top_name)
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)
    merged.write(target)
    print("%s: %d leaf cells filled again, %d of them had every shape twice" % (target, len(before), doubled))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--restream", metavar="SOURCE", help="write GDS from SOURCE with library cells read once")
    parser.add_argument("--library", action="append", default=[], help="GDS of a cell library, for --restream")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block whose own GDS the level must hold unchanged")
    parser.add_argument("--black-box", action="append", default=[], help="macro left without layout")
    arguments = parser.parse_args()

    if arguments.restream:
        restream(arguments.restream, arguments.top, arguments.library,
                 [block.split("=", 1)[1] for block in arguments.block], arguments.gds)

    layout = db.Layout()
    layout.read(arguments.gds)
    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        errors.append("top cells %s, not %s alone" % (tops, arguments.top))
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name not in arguments.black_box:
            errors.append("cell %s has no layout" % cell.name)

    for block in arguments.block:
        name, path = block.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            errors.append("no cell %s" % name)
            continue
        own = db.Layout()
        own.read(path)
        own_cell = own.cell(name)
        if own_cell is None:
            errors.append("%s holds no cell %s" % (path, name))
            continue
        held = shape_counts(layout, cell)
        given = shape_counts(own, own_cell)
        if held != given or cell.bbox() != own_cell.bbox():
            layers = sorted(key for key in set(held) | set(given) if held.get(key) != given.get(key))
            errors.append("%s differs from %s: bounding box %s against %s, layers %s" %
                          (name, path, cell.bbox(), own_cell.bbox(), layers[:6]))
        else:
            print("%s matches %s: %d shapes on %d layers" % (name, path, sum(held.values()), len(held)))

    top = layout.cell(arguments.top)
    if top is not None:
        print("%s: top %s, %.3f x %.3f um, %d cells" % (arguments.gds, arguments.top, top.dbbox().width(),
                                                       top.dbbox().height(), layout.cells()))
    for error in errors:
        print("error: %s: %s" % (arguments.gds, error))
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
