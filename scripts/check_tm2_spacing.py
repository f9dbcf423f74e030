#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py
# Wide TopMetal2 line spacing on a GDS
# ============================================================================

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"TM2_SPACING FAIL: no klayout module ({error})")
    sys.exit(1)

LAYER_NAME = "TopMetal2"


class CheckError(Exception):
    pass


def topmetal2_layer(map_path):
    """Layer and datatype of TopMetal2 wires in the kit's layer map."""
    if not os.path.exists(map_path):
        raise CheckError(f"missing layer map {map_path}")
    found = []
    with open(map_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields or fields[0] != LAYER_NAME:
                continue
            if len(fields) != 4:
                raise CheckError(f"unparsed line {number} of {map_path}: {line.strip()!r}")
            if "NET" in fields[1].split(","):
                found.append((int(fields[2]), int(fields[3])))
    if len(found) != 1:
        raise CheckError(f"{map_path} gives {len(found)} {LAYER_NAME} NET entries, expected 1")
    return found[0]


def closest_pair(pairs, dbu):
    closest = None
    for pair in pairs.each():
        distance = pair.distance() * dbu
        if closest is None or distance < closest[0]:
            closest = (distance, pair.bbox().center())
    return closest


def check(gds_path, layer, options):
    if not os.path.exists(gds_path):
        raise CheckError(f"missing layout {gds_path}")

    # Read TopMetal2 only
    load = db.LoadLayoutOptions()
    load.layer_map = db.LayerMap()
    load.layer_map.map(db.LayerInfo(*layer), 0)
    load.create_other_layers = False

    # A DEF is read through the same layer map, so its layers carry GDS numbers
    if gds_path.endswith(".def"):
        if not os.path.exists(options.lef):
            raise CheckError(f"missing technology LEF {options.lef}")
        config = load.lefdef_config
        config.map_file = options.map
        config.lef_files = [options.lef]
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        load.lefdef_config = config
    layout = db.Layout()
    layout.read(gds_path, load)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds_path} has {len(tops)} top cells, expected 1")
    top = tops[0]
    index = layout.find_layer(db.LayerInfo(*layer))

    dbu = layout.dbu
    space = round(options.space / dbu)
    half_width = round(options.width / 2 / dbu)
    run = round(options.run / dbu) + 1

    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))

    # Drawn shapes wider than the width, each taken alone
    drawn = metal.dup()
    drawn.merged_semantics = False
    wide_drawn = drawn.sized(-half_width).count()
    metal.merge()

    # Opening by half the width keeps the parts wider than the width
    wide = metal.sized(-half_width).sized(half_width) & metal

    # Shielding is off because the wide lines lie on the metal itself, and
    # their coincident edges would otherwise hide every neighbour.
    violations = metal.separation_check(
        wide, space, metrics=db.Region.Projection, min_projection=run, shielded=False)
    # Every close pair is found from both sides
    places = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                     for pair in violations.each()})

    # Closest neighbour of a wide line over the same parallel run
    search = round(options.search / dbu)
    nearby = metal.separation_check(
        wide, search, metrics=db.Region.Projection, min_projection=run, shielded=False)
    closest = closest_pair(nearby, dbu)

    # The same for any two lines, as the margin should a strap grow wide
    closest_any = closest_pair(
        metal.space_check(search, metrics=db.Region.Projection, min_projection=run), dbu)

    name = top.name
    print(f"{name}: {drawn.count()} drawn {LAYER_NAME} shapes, {wide_drawn} wider than "
          f"{options.width:g} um, {metal.count()} after merging")
    print(f"{name}: {len(places)} close pairs under {options.space:g} um "
          f"over a run of more than {options.run:g} um")
    for label, pair in (("a wide line", closest), ("any two lines", closest_any)):
        if pair is None:
            print(f"{name}: closest spacing of {label}: none within {options.search:g} um "
                  f"over more than {options.run:g} um")
        else:
            print(f"{name}: closest spacing of {label}: {pair[0]:.3f} um at "
                  f"({pair[1].x * dbu:.3f}, {pair[1].y * dbu:.3f})")
    for count, (left, bottom, right, top_edge) in enumerate(places):
        if count == options.show:
            print(f"{name}: {len(places) - count} more")
            break
        print(f"{name}: close pair in box ({left * dbu:.3f}, {bottom * dbu:.3f}) "
              f"({right * dbu:.3f}, {top_edge * dbu:.3f})")

    if options.require_shapes and metal.is_empty():
        raise CheckError(f"{gds_path} holds no {LAYER_NAME} shapes")
    return len(places)


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"))
    parser.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        help="technology LEF, for a DEF input")
    parser.add_argument("--space", type=float, default=5.0, help="um")
    parser.add_argument("--width", type=float, default=5.0, help="um")
    parser.add_argument("--run", type=float, default=50.0, help="um")
    parser.add_argument("--search", type=float, default=50.0, help="um")
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--require-shapes", action="store_true")
    options = parser.parse_args()

    failures = 0
    try:
        layer = topmetal2_layer(options.map)
        print(f"{LAYER_NAME} is layer {layer[0]}/{layer[1]} in {options.map}")
        for gds_path in options.gds:
            failures += check(gds_path, layer, options)
    except Exception as error:
        print(f"TM2_SPACING FAIL: {error}")
        return 1

    if failures:
        print(f"TM2_SPACING FAIL: {failures} close pairs under {options.space:g} um")
        return 1
    print("TM2_SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
