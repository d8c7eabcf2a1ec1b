#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

ALLOWED_MASKS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
ALLOWED_TEXT = "Metal1-Metal5 and Via1-Via4"
LISTED_CELLS = 3
GDS_HEADER = bytes([0, 6, 0, 2])


class Fail(Exception):
    pass


def kit_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Fail(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = properties.findtext("source")
        name = properties.findtext("name")
        if source and name:
            layer, datatype = source.split("@")[0].split("/")
            names[int(layer), int(datatype)] = name
    masks = {layer: name.split(".")[0] for (layer, _), name in names.items()}
    missing = [mask for mask in ALLOWED_MASKS if mask not in masks.values()]
    if missing:
        raise Fail(f"no {', '.join(missing)} in the kit's layer properties {path}")
    return names, masks


def read_layout(role, path, top_name):
    # Only GDS is taken, as OASIS can hold irregular arrays that the
    # placement keys do not spell out.
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise Fail(f"cannot read the {role} GDS {path}: {error.strerror}")
    if header != GDS_HEADER:
        raise Fail(f"the {role} file {path} is no GDS")
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Fail(f"cannot read the {role} GDS {path}: {error}")

    # The reader can draw a library or PCell cell anew from its library,
    # which would hide the file's own shapes.
    proxies = [cell.name for cell in layout.each_cell() if cell.is_proxy()]
    if proxies:
        raise Fail(f"the {role} GDS {path} holds library or PCell cells, {', '.join(proxies)}")

    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None:
        if len(tops) != 1:
            raise Fail(f"the {role} GDS {path} has top cells {', '.join(tops) or 'none'}, and no --top was given")
        top_name = tops[0]
    if not layout.has_cell(top_name):
        raise Fail(f"no top cell {top_name} in the {role} GDS {path}")
    if tops != [top_name]:
        raise Fail(f"the {role} GDS {path} has top cells {', '.join(tops)}, where {top_name} alone is expected")
    return layout, top_name


# layer/datatype of every layer index, and of every cell with its subcells
def layer_infos(layout):
    infos = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[index] = (info.layer, info.datatype)
    if len(set(infos.values())) != len(infos):
        raise Fail("a layer/datatype appears twice in one layout")
    return infos


def cell_layers(layout, infos):
    layers = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        held = {infos[index] for index in infos if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            held |= layers[child]
        layers[cell_index] = frozenset(held)
    return {layout.cell(index).name: held for index, held in layers.items()}


def shape_key(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"text {text} {text.size} {text.font} {text.halign} {text.valign}"
    return f"type {shape.type()} {shape}"


def cell_shapes(cell, infos):
    shapes = {}
    for index, info in infos.items():
        if not cell.shapes(index).is_empty():
            shapes[info] = Counter(map(shape_key, cell.shapes(index).each()))
    return shapes


def cell_placements(layout, cell):
    by_child = defaultdict(list)
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = str(array)
        # the string form rounds the angle and magnification
        if array.is_complex():
            transformation = array.cplx_trans
            key += f" {transformation.angle!r} {transformation.mag!r} {transformation.is_mirror()}"
        by_child[array.cell_index].append(key)
    # the cell index that starts the string is the layout's own
    return {layout.cell(child).name: Counter(key.partition(" ")[2] for key in keys)
            for child, keys in by_child.items()}


def multiset_difference(reference, new):
    if reference == new:
        return 0, 0
    return sum((reference - new).values()), sum((new - reference).values())


def compare(reference, new, reference_infos, new_infos):
    reference_layers = cell_layers(reference, reference_infos)
    new_layers = cell_layers(new, new_infos)
    differences = defaultdict(lambda: {"shapes": 0, "placements": 0, "cells": set()})

    def record(info, kind, count, cell_name):
        differences[info][kind] += count
        differences[info]["cells"].add(cell_name)

    # A placement that differs changes every layer its cell holds, down
    # through its subcells. Cells found in one layout alone are reached
    # only through such placements, since each layout has a single top.
    for cell_name in sorted(set(reference_layers) & set(new_layers)):
        reference_cell = reference.cell(cell_name)
        new_cell = new.cell(cell_name)

        reference_shapes = cell_shapes(reference_cell, reference_infos)
        new_shapes = cell_shapes(new_cell, new_infos)
        for info in set(reference_shapes) | set(new_shapes):
            removed, added = multiset_difference(reference_shapes.get(info, Counter()),
                                                 new_shapes.get(info, Counter()))
            if removed + added:
                record(info, "shapes", removed + added, cell_name)

        reference_placements = cell_placements(reference, reference_cell)
        new_placements = cell_placements(new, new_cell)
        for child in set(reference_placements) | set(new_placements):
            removed, added = multiset_difference(reference_placements.get(child, Counter()),
                                                 new_placements.get(child, Counter()))
            for info in reference_layers.get(child, ()) if removed else ():
                record(info, "placements", removed, cell_name)
            for info in new_layers.get(child, ()) if added else ():
                record(info, "placements", added, cell_name)

    only_reference = sorted(set(reference_layers) - set(new_layers))
    only_new = sorted(set(new_layers) - set(reference_layers))
    return differences, only_reference, only_new


def kit_name(info, names, masks):
    layer, datatype = info
    if info in names:
        mask, _, purpose = names[info].partition(".")
        return mask, purpose
    return masks.get(layer, f"layer {layer}"), str(datatype)


def layer_name(info, names, masks):
    if info in names or info[0] in masks:
        return ".".join(kit_name(info, names, masks))
    return f"{info[0]}/{info[1]}"


def mask_list(infos, names, masks):
    return ", ".join(sorted({kit_name(info, names, masks)[0] for info in infos}, key=str.lower))


def main():
    parser = argparse.ArgumentParser(description="Compare a GDS with a reference, layer by layer.")
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--top", help="top cell, by default the reference's only top cell")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                        help="the kit's layer properties, for the layer names")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        names, masks = kit_names(arguments.layers)
        reference, top = read_layout("reference", arguments.reference, arguments.top)
        new, _ = read_layout("new", arguments.new, top)
        if abs(reference.dbu - new.dbu) > 1e-12:
            raise Fail(f"database units differ, {reference.dbu} um in the reference and {new.dbu} um in the new GDS")
        reference_infos = layer_infos(reference)
        new_infos = layer_infos(new)
    except Fail as failure:
        print(f"FAIL gds layers: {failure}")
        return 1
    print(f"reference {arguments.reference}, top {top}, {reference.cells()} cells")
    print(f"new {arguments.new}, top {top}, {new.cells()} cells")

    differences, only_reference, only_new = compare(reference, new, reference_infos, new_infos)
    if only_reference:
        print(f"cells only in the reference: {', '.join(only_reference)}")
    if only_new:
        print(f"cells only in the new GDS: {', '.join(only_new)}")

    allowed = {layer for layer, mask in masks.items() if mask in ALLOWED_MASKS}
    outside = sorted(info for info in differences if info[0] not in allowed)
    if differences:
        print(f"{'layer':<20} {'gds':>7} {'shapes':>9} {'placements':>11}  cells")
    for info in sorted(differences, key=lambda info: layer_name(info, names, masks)):
        entry = differences[info]
        cells = sorted(entry["cells"])
        listed = ", ".join(cells[:LISTED_CELLS])
        if len(cells) > LISTED_CELLS:
            listed += f" and {len(cells) - LISTED_CELLS} more"
        flag = "  outside" if info in outside else ""
        print(f"{layer_name(info, names, masks):<20} {info[0]:>4}/{info[1]:<2} {entry['shapes']:>9} "
              f"{entry['placements']:>11}  {listed}{flag}")
    print(f"read and compared in {time.monotonic() - start:.0f} s")

    if outside:
        print(f"FAIL gds layers: masks {mask_list(differences, names, masks)} differ, "
              f"{mask_list(outside, names, masks)} outside {ALLOWED_TEXT}")
        return 1
    if differences:
        print(f"PASS gds layers: masks {mask_list(differences, names, masks)} differ, all within {ALLOWED_TEXT}")
    else:
        print("PASS gds layers: no mask differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
