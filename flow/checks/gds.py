#!/usr/bin/env python3
"""Streamed GDS against what the database should have put in it: top cell, vias, pins, cell layouts."""

import argparse
import sys

import klayout.db as db

# sky130 cut layers drawn by the router and the grid
VIA_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
PIN_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
LABEL_DATATYPE = 5


def routing_shapes(layout, top, layer):
    """Shapes on a layer in the top cell and its VIA_ cells, leaving out every cell layout."""
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(top.name)
    shapes.select_cells("VIA_*")
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def top_texts(layout, top):
    texts = set()
    for datatype_layer in layout.layer_indexes():
        info = layout.get_info(datatype_layer)
        if info.datatype != LABEL_DATATYPE and info.datatype != PIN_DATATYPE:
            continue
        for shape in top.shapes(datatype_layer).each(db.Shapes.STexts):
            texts.add(shape.text.string)
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", help="file with one port name a line, each of which needs a label")
    parser.add_argument("--macro", action="append", default=[], help="macro whose layout must be present")
    parser.add_argument("--cuts", nargs="*", default=[], metavar="LAYER=COUNT",
                        help="via cuts in the database's wires, signal and supply, by cut layer")
    parser.add_argument("--cell-prefix", default="sky130_fd_sc_hd__")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    def verdict(name, passed, figure):
        print(f"gds check: {'PASS' if passed else 'FAIL'} {name}: {figure}")
        if not passed:
            failures.append(name)

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    verdict("top", tops == [args.top], f"top cells {', '.join(tops) or 'none'}")
    if not layout.has_cell(args.top):
        return 1
    top = layout.cell(args.top)

    # Vias outside the cell layouts
    # The grid's vias are defined in the DEF and survive a LEF that KLayout did not find, while the router's
    # vanish, so each cut layer must hold exactly the database's cuts and mcon must hold some.
    expected = {}
    for item in args.cuts:
        layer, count = item.split("=")
        expected[layer] = int(count)
    for name, layer in VIA_LAYERS.items():
        count = routing_shapes(layout, top, layer)
        figure = f"{count} shapes on {layer[0]}/{layer[1]}"
        if args.cuts:
            figure += f", {expected.get(name, 0)} cuts in the database"
        verdict(f"vias {name}", count > 0 and (not args.cuts or count == expected.get(name, 0)), figure)

    # Pins and labels
    pin_shapes = 0
    for number in PIN_LAYERS:
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            pin_shapes += top.shapes(index).size()
    verdict("pins", pin_shapes > 0, f"{pin_shapes} pin shapes in the top cell")
    texts = top_texts(layout, top)
    if args.ports:
        with open(args.ports) as handle:
            ports = [line.strip() for line in handle if line.strip()]
        missing = [port for port in ports if port not in texts]
        figure = f"{len(ports) - len(missing)} of {len(ports)} ports labelled"
        if missing:
            figure += f", missing {' '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}"
        verdict("labels", bool(ports) and not missing, figure)
    else:
        verdict("labels", bool(texts), f"{len(texts)} labels in the top cell")

    # Cell layouts
    children = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.name.startswith("VIA_"):
            children[cell.name] = cell
    empty = sorted(name for name, cell in children.items() if cell.bbox().empty())
    verdict("subcells", bool(children) and not empty,
            f"{len(children)} cells placed, {len(empty)} empty{': ' + ' '.join(empty[:8]) if empty else ''}")
    standard = [name for name in children if name.startswith(args.cell_prefix)]
    verdict("standard cells", bool(standard), f"{len(standard)} {args.cell_prefix}* cells")
    for macro in args.macro:
        cell = children.get(macro)
        figure = "not placed" if cell is None else f"bbox {cell.bbox()}, {cell.child_instances()} instances"
        verdict(f"macro {macro}", cell is not None and not cell.bbox().empty(), figure)

    print(f"gds check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
