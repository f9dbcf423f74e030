#!/usr/bin/env python3
# ============================================================================
# xor_layers.py
# Flat per-layer XOR of two top GDS files
# ============================================================================
# Usage: xor_layers.py OLD.gds NEW.gds [--cell hillas_top] [--out XOR.gds]

import argparse
import collections
import sys

import klayout.db as db


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_index(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        index = layout.insert_layer(db.LayerInfo(*layer))
    return index


def texts(layout, cell, index):
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    found = collections.Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cell", default="hillas_top")
    parser.add_argument("--out")
    parser.add_argument("--tile-size", type=float, default=250.0)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    old = read_layout(options.old)
    new = read_layout(options.new)
    old_top = old.cell(options.cell)
    new_top = new.cell(options.cell)
    if old_top is None or new_top is None or old.dbu != new.dbu:
        print(f"XOR FAIL: no cell {options.cell} in both files at one database unit")
        return 1
    layers = sorted({(info.layer, info.datatype) for layout in (old, new)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Geometry per layer, tiled
    result = db.Layout()
    result.dbu = old.dbu
    result_top = result.create_cell(options.cell)
    differing = 0
    print(f"{'layer':>8} {'old polygons':>13} {'new polygons':>13} {'xor polygons':>13} {'xor area um2':>14}"
          f" {'texts':>16}")
    for layer in layers:
        old_index = layer_index(old, layer)
        new_index = layer_index(new, layer)
        difference = db.Region()
        processor = db.TilingProcessor()
        processor.input("old", old, old_top.cell_index(), old_index)
        processor.input("new", new, new_top.cell_index(), new_index)
        processor.output("xor", difference)
        processor.tile_size(options.tile_size, options.tile_size)
        processor.threads = options.threads
        processor.queue("_output(xor, old ^ new)")
        processor.execute(f"xor {layer[0]}/{layer[1]}")
        difference.merge()

        old_count = db.Region(old_top.begin_shapes_rec(old_index)).count()
        new_count = db.Region(new_top.begin_shapes_rec(new_index)).count()
        old_texts = texts(old, old_top, old_index)
        new_texts = texts(new, new_top, new_index)
        # Labels that only repeat are counted apart from labels that moved or went
        if old_texts == new_texts:
            text_note = "same"
        elif old_texts.keys() == new_texts.keys():
            text_note = f"{sum((old_texts - new_texts).values())} repeats-"
        else:
            text_note = f"{len(old_texts.keys() - new_texts.keys())}-/{len(new_texts.keys() - old_texts.keys())}+"
        area = difference.area() * old.dbu * old.dbu
        print(f"{layer[0]:>4}/{layer[1]:<3} {old_count:>13} {new_count:>13} {difference.count():>13} {area:>14.4f}"
              f" {text_note:>16}")
        if not difference.is_empty() or old_texts.keys() != new_texts.keys():
            differing += 1
            result_top.shapes(result.layer(*layer)).insert(difference)
            sizes = collections.Counter((round(box.width() * old.dbu, 3), round(box.height() * old.dbu, 3))
                                        for box in (polygon.bbox() for polygon in difference.each()))
            for (width, height), count in sizes.most_common(6):
                print(f"{'':>8} {count} pieces of {width:.3f} x {height:.3f} um (bounding box)")

    if options.out:
        result.write(options.out)
    print(f"XOR {len(layers)} layers, {differing} differ")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
