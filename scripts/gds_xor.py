#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : layers below M1 equal in two GDS files
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# M1 and every metal and via above it may change in a metal-only respin.
UPPER_NAME = re.compile(r"^[MV][1-9]$")


def fail(message):
    print(f"gds_xor: FAIL: {message}")
    sys.exit(1)


def read_layer_map(path):
    names = {}
    upper = set()
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"layer map {path} can't be read ({error})")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
        name, purpose, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
        names[(layer, datatype)] = f"{name} {purpose}"
        if UPPER_NAME.match(name):
            upper.add(layer)
    if not any(name.startswith("M1 ") for name in names.values()):
        fail(f"layer map {path} has no M1")
    return names, upper


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def layer_xor(first, second, spec, threads, tile_um):
    result = db.Region()
    processor = db.TilingProcessor()
    for label, layout in (("a", first), ("b", second)):
        index = layout.find_layer(*spec)
        if index is None:
            processor.input(label, db.Region())
        else:
            processor.input(label, layout.top_cell().begin_shapes_rec(index))
    processor.output("x", result)
    processor.dbu = first.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(x, (a ^ b) & _tile, false)")
    processor.execute(f"XOR of {spec[0]}/{spec[1]}")
    return result.merged().count()


def main():
    parser = argparse.ArgumentParser(description="Compare every layer below M1 of two GDS files.")
    parser.add_argument("reference", help="GDS of the earlier revision")
    parser.add_argument("revised", help="GDS of the metal-only revision")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=40.0)
    args = parser.parse_args()

    names, upper = read_layer_map(args.layer_map)
    first = read_layout(args.reference)
    second = read_layout(args.revised)
    if first.top_cell().name != second.top_cell().name:
        fail(f"top cells differ: {first.top_cell().name} and {second.top_cell().name}")
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} and {second.dbu}")

    # Layers of either file and of the map, less those from M1 up. A layer
    # that the map does not list is compared too.
    present = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    compared = sorted(spec for spec in present | set(names) if spec[0] not in upper)
    skipped = sorted(spec for spec in present if spec[0] in upper)

    print(f"gds_xor: {args.reference} against {args.revised}, top cell {first.top_cell().name}")
    print(f"{'layer':<9}{'name':<24}{'differing shapes'}")
    differing = 0
    unread = 0
    for spec in compared:
        label = f"{spec[0]}/{spec[1]}"
        name = names.get(spec, "(not in the layer map)")
        if spec not in present:
            print(f"{label:<9}{name:<24}0, in neither file")
            continue
        try:
            count = layer_xor(first, second, spec, args.threads, args.tile_um)
        except RuntimeError as error:
            print(f"{label:<9}{name:<24}can't be read ({error})")
            unread += 1
            continue
        print(f"{label:<9}{name:<24}{count}")
        if count:
            differing += 1

    print("gds_xor: not compared, M1 and above: " + " ".join(f"{layer}/{datatype}" for layer, datatype in skipped))
    if differing or unread:
        fail(f"{differing} layers below M1 differ and {unread} can't be read")
    print(f"gds_xor: pass, {len(compared)} layers below M1 equal")


if __name__ == "__main__":
    main()
