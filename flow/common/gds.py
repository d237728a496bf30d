import re
import sys

import pya


def stream(def_file, out_file, top, tech_file, lef_files, cell_gds, allow_empty, block_gds=()):
    # the platform's layer map, with the LEF files given by full path: the
    # technology file's own paths count from the DEF's folder, and a DEF read
    # from elsewhere would lose its vias
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    design = layout.cell(top)
    if design is None:
        print(f"gds: no cell {top} in {def_file}")
        return 1

    # cell abstracts from the LEF give way to the cells' own layouts
    masters = set()
    for name in cell_gds:
        library = pya.Layout()
        library.read(name)
        masters.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and (
                cell.name in masters or re.fullmatch(allow_empty, cell.name)):
            cell.clear()
    for name in cell_gds:
        layout.read(name)

    # a hardened block's own GDS fills its abstract. the kit's cells in it are the ones
    # already read, and its other cells come in anew, renamed where a name is taken
    for name in block_gds:
        block = pya.Layout()
        block.read(name)
        if block.dbu != layout.dbu:
            print(f"gds: {name} has a database unit of {block.dbu}, the layout {layout.dbu}")
            return 1
        block_top = block.top_cell()
        target = layout.cell(block_top.name)
        if target is None:
            print(f"gds: {name} holds {block_top.name}, which {def_file} does not place")
            return 1
        target.clear()
        layers = pya.LayerMapping()
        layers.create_full(layout, block)
        cells = {block_top.cell_index(): target.cell_index()}
        for cell in block.each_cell():
            if cell.cell_index() in cells:
                continue
            if cell.name in masters and layout.has_cell(cell.name):
                cells[cell.cell_index()] = layout.cell(cell.name).cell_index()
            else:
                cells[cell.cell_index()] = layout.create_cell(cell.name).cell_index()
        copied = 0
        for cell in block.each_cell():
            if cell.cell_index() != block_top.cell_index() and cell.name in masters:
                continue
            into = layout.cell(cells[cell.cell_index()])
            into.copy_shapes(cell, layers)
            for inst in cell.each_inst():
                array = inst.cell_inst.dup()
                array.cell_index = cells[inst.cell_index]
                into.insert(array)
            copied += 1
        print(f"gds: {block_top.name} from {name}, {copied} of its cells copied, the kit's taken as read")

    # only the design's own tree goes out, without the libraries' other cells
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(design)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.is_empty():
            print(f"gds: cell {cell.name} stays empty, its layout is not in the kit")
    if result.cell(top).is_empty():
        print(f"gds: {top} is empty")
        errors += 1
    if errors:
        return 1

    result.write(out_file)
    print(f"gds: wrote {out_file} with {result.cells()} cells")
    return 0


sys.exit(stream(def_file, out_file, top, tech_file,  # noqa: F821
                lef_files.split(), cell_gds.split(), allow_empty,  # noqa: F821
                globals().get("block_gds", "").split()))
