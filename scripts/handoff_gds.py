#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py
# Tile and SRAM layout inside the top's GDS
# ============================================================================

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"HANDOFF_GDS FAIL: no klayout module ({error})")
    sys.exit(1)


class CheckError(Exception):
    pass


def drawing_layers(lyp_path, names):
    """Layer and datatype of each NAME.drawing entry in the kit's layer properties."""
    if not os.path.exists(lyp_path):
        raise CheckError(f"missing layer properties {lyp_path}")
    with open(lyp_path) as handle:
        text = handle.read()
    found = {}
    for name in names:
        match = re.search(rf"<name>{name}\.drawing</name>\s*<source>(\d+)/(\d+)", text)
        if not match:
            raise CheckError(f"{lyp_path} has no {name}.drawing layer")
        found[name] = (int(match.group(1)), int(match.group(2)))
    return found


def read_layout(path):
    if not os.path.exists(path):
        raise CheckError(f"missing {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = cell.shapes(index)
    return shapes


def children(cell):
    placed = {}
    for instance in cell.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    return placed


def compare(merged, source):
    """same, duplicated (the same shapes, some twice), covered (the same geometry
    from other shapes too) or different, for one cell without its children"""
    if children(merged) != children(source):
        return "different"
    merged_layers = layer_shapes(merged.layout(), merged)
    source_layers = layer_shapes(source.layout(), source)
    if merged_layers.keys() != source_layers.keys():
        return "different"
    outcome = "same"
    for layer, shapes in source_layers.items():
        theirs = sorted(shape.to_s() for shape in merged_layers[layer])
        ours = sorted(shape.to_s() for shape in shapes)
        if theirs == ours:
            continue
        if set(theirs) == set(ours):
            outcome = "covered" if outcome == "covered" else "duplicated"
            continue
        texts = {shape.to_s() for shape in shapes if shape.is_text()}
        if texts != {shape.to_s() for shape in merged_layers[layer] if shape.is_text()}:
            return "different"
        if not (db.Region(merged_layers[layer]) ^ db.Region(shapes)).is_empty():
            return "different"
        outcome = "covered"
    return outcome


def tree_names(layout, cell):
    names = {cell.name}
    for index in cell.called_cells():
        names.add(layout.cell(index).name)
    return names


def placements(layout, parent, name):
    count = 0
    for instance in parent.each_inst():
        if instance.cell.name == name:
            count += instance.size()
    return count


def front_end_shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    return db.Region(cell.begin_shapes_rec(index)).count()


def check_macro(top_layout, top_cell, name, reference_path, count, front_end, merged):
    """The macro's whole cell tree in the top matches its own GDS, cell for cell."""
    cell = top_layout.cell(name)
    if cell is None:
        raise CheckError(f"the top GDS has no cell {name}")
    placed = placements(top_layout, top_cell, name)
    if placed != count:
        raise CheckError(f"{name} is placed {placed} times in the top, expected {count}")

    reference = read_layout(reference_path)
    source = reference.cell(name)
    if source is None:
        raise CheckError(f"{reference_path} has no cell {name}")
    names = tree_names(reference, source)
    for cell_name in sorted(names):
        if top_layout.cell(cell_name) is None:
            raise CheckError(f"cell {cell_name} of {name} is missing from the top GDS")
        outcome = compare(top_layout.cell(cell_name), reference.cell(cell_name))
        if outcome == "different":
            raise CheckError(f"cell {cell_name} of {name} differs from {reference_path}")
        if outcome != "same":
            merged.setdefault(outcome, set()).add(cell_name)

    counts = {layer: front_end_shapes(top_layout, cell, front_end[layer]) for layer in front_end}
    for layer, shapes in counts.items():
        if shapes == 0:
            raise CheckError(f"{name} in the top GDS has no {layer} shapes, so it is an abstract")
    figures = ", ".join(f"{layer} {shapes}" for layer, shapes in counts.items())
    print(f"HANDOFF_GDS {name}: {placed} placements, {len(names)} cells as in {reference_path}; {figures}")
    return {cell.name for cell in reference.each_cell() if cell.is_empty()}


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--sram", default=os.path.join(kit, "RM_IHPSG13_1P_256x32_c2_bm_bist.gds"))
    parser.add_argument("--sram-name", default="RM_IHPSG13_1P_256x32_c2_bm_bist")
    parser.add_argument("--tiles", type=int, default=6)
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--lyp", default=os.path.join(platform, "sg13g2.lyp"))
    parser.add_argument("--allow-merged-cells", action="store_true",
                        help="pass macro cells that keep their geometry but hold shapes of the top's own cell too")
    options = parser.parse_args()

    try:
        front_end = drawing_layers(options.lyp, ["Activ", "GatPoly"])
        layout = read_layout(options.top)
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != "hillas_top":
            raise CheckError(f"{options.top} has top cells {[cell.name for cell in tops]}, expected hillas_top")

        merged = {}
        empty_there = check_macro(layout, tops[0], "hillas_tile", options.tile, options.tiles, front_end, merged)
        empty_there |= check_macro(layout, tops[0], options.sram_name, options.sram, options.srams, front_end,
                                   merged)

        # A cell without any shape is an abstract that the stream did not fill,
        # unless it is empty in its own GDS too (the kit's SRAM has four such).
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in empty_there)
        if empty:
            raise CheckError(f"{len(empty)} empty cells in {options.top}: {' '.join(empty[:10])}")
        # Cells that both the top and a macro's GDS bring are merged by name.
        # Where both hold the same shapes, each shape is kept twice. Where the
        # top's own cell differs, the merged cell holds both, which keeps the
        # macro's geometry but changes the top's own placements of that cell.
        if merged:
            phrases = {"duplicated": "hold each shape twice", "covered": "hold a second, different definition"}
            message = "; ".join(f"{len(names)} cells {phrases[outcome]} ({' '.join(sorted(names)[:3])}"
                                f"{' ...' if len(names) > 3 else ''})" for outcome, names in sorted(merged.items()))
            message = f"macro cells merged by name with the top's own: {message}"
            if not options.allow_merged_cells:
                raise CheckError(message)
            print(f"HANDOFF_GDS allowed: {message}")
        box = tops[0].dbbox()
        print(f"HANDOFF_GDS hillas_top: {layout.cells()} cells, extent {box.left:.2f} {box.bottom:.2f} "
              f"{box.right:.2f} {box.top:.2f} um")
    except CheckError as error:
        print(f"HANDOFF_GDS FAIL: {error}")
        return 1
    print("HANDOFF_GDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
