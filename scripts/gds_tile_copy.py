#!/usr/bin/env python3
# ============================================================================
# gds_tile_copy.py
# Tile GDS with its own cells renamed for the top
# ============================================================================
# Usage: gds_tile_copy.py TILE.gds OUTPUT.gds [--keep-standard-cells]
#
# The top's stream reads this copy into a layout that already holds the top's
# own vias and the kit's standard cells, and KLayout adds the shapes of a cell
# to any cell of the same name. The tile's own cells are therefore renamed,
# and its standard cells are written empty, so the kit's GDS alone defines
# them; that is done only where they match the kit's cells shape for shape.
# With --keep-standard-cells the copy serves as the reference of the top's
# GDS check and must never be streamed.

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"GDS_TILE_COPY FAIL: no klayout module ({error})")
    sys.exit(1)


class CopyError(Exception):
    pass


def read_layout(path):
    if not os.path.exists(path):
        raise CopyError(f"missing {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def content(cell, names=None):
    """Shapes per layer and placements of one cell, as sorted text, with the
    children named through NAMES where given"""
    layout = cell.layout()
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = sorted(shape.to_s() for shape in shapes.each())
    placed = []
    for instance in cell.each_inst():
        name = instance.cell.name
        if names is not None:
            name = names.get(name, name)
        array = ""
        if instance.is_regular_array():
            array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
        placed.append(f"{name} {instance.cplx_trans}{array}")
    return layers, sorted(placed)


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser()
    parser.add_argument("tile")
    parser.add_argument("output")
    parser.add_argument("--top", default="hillas_tile")
    parser.add_argument("--prefix", default="hillas_tile_")
    parser.add_argument("--standard-prefix", default="sg13g2_")
    parser.add_argument("--kit", default=os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
    parser.add_argument("--keep-standard-cells", action="store_true")
    options = parser.parse_args()

    try:
        # Source and kit
        layout = read_layout(options.tile)
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != options.top:
            raise CopyError(f"{options.tile} has top cells {[cell.name for cell in tops]}, expected {options.top}")
        kit = read_layout(options.kit)

        standard = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith(options.standard_prefix))
        own = sorted(cell.name for cell in layout.each_cell()
                     if cell.name != options.top and not cell.name.startswith(options.standard_prefix))

        # Standard cells against the kit
        for name in standard:
            reference = kit.cell(name)
            if reference is None:
                raise CopyError(f"standard cell {name} of {options.tile} is not in {options.kit}")
            if content(layout.cell(name)) != content(reference):
                raise CopyError(f"standard cell {name} of {options.tile} differs from {options.kit}")

        # Renaming
        names = {name: options.prefix + name for name in own}
        taken = sorted(new for new in names.values() if layout.cell(new) is not None)
        if taken:
            raise CopyError(f"renamed cells would collide with cells of {options.tile}: {' '.join(taken[:5])}")
        for old, new in names.items():
            layout.rename_cell(layout.cell(old).cell_index(), new)
        if not options.keep_standard_cells:
            for name in standard:
                layout.cell(name).clear()

        output_folder = os.path.dirname(os.path.abspath(options.output))
        os.makedirs(output_folder, exist_ok=True)
        layout.write(options.output)

        # Read-back against the source
        source = read_layout(options.tile)
        copy = read_layout(options.output)
        expected = {options.top} | set(standard) | set(names.values())
        found = {cell.name for cell in copy.each_cell()}
        if found != expected:
            raise CopyError(f"{options.output} holds cells {' '.join(sorted(found ^ expected)[:5])} unexpectedly")
        if [cell.name for cell in copy.top_cells()] != [options.top]:
            raise CopyError(f"{options.output} has top cells {[cell.name for cell in copy.top_cells()]}")
        for name in [options.top] + own:
            if content(copy.cell(names.get(name, name))) != content(source.cell(name), names):
                raise CopyError(f"cell {name} of {options.tile} changed in {options.output}")
        for name in standard:
            written = content(copy.cell(name))
            if options.keep_standard_cells and written != content(source.cell(name)):
                raise CopyError(f"standard cell {name} changed in {options.output}")
            if not options.keep_standard_cells and written != ({}, []):
                raise CopyError(f"standard cell {name} is not empty in {options.output}")
    except CopyError as error:
        if os.path.exists(options.output):
            os.remove(options.output)
        print(f"GDS_TILE_COPY FAIL: {error}")
        return 1

    held = "in full" if options.keep_standard_cells else "empty, as in the kit"
    print(f"GDS_TILE_COPY {options.output}: {len(names)} cells renamed to {options.prefix}*, "
          f"{len(standard)} standard cells {held}")
    print("GDS_TILE_COPY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
