#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS of the block, flattened.

Usage: mask_compare.py START_GDS PATCHED_GDS [--out FILE] [--threads N] [--via-change FILE]
"""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 200.0
METAL = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")


class Report:
    def __init__(self, path):
        self.file = open(path, "w") if path else None

    def line(self, text=""):
        print(text, flush=True)
        if self.file:
            self.file.write(text + "\n")

    def verdict(self, passed, text):
        self.line(f"mask compare: {'PASS' if passed else 'FAIL'}: {text}")
        if self.file:
            self.file.close()
        sys.exit(0 if passed else 1)


def kit_layers():
    """Names of the kit's layers by (layer, datatype), and the metal and via layer numbers."""
    tech = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
    names = {}
    for properties in ElementTree.parse(os.path.join(tech, "sg13g2.lyp")).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        found = re.match(r"^(\d+)/(\d+)", source)
        if name and found:
            names[(int(found.group(1)), int(found.group(2)))] = name
    metal_numbers = {}
    with open(os.path.join(tech, "sg13g2.map")) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) >= 4 and not words[0].startswith("#") and METAL.match(words[0]) and words[2].isdigit():
                metal_numbers[int(words[2])] = words[0]
    if not metal_numbers or not names:
        raise SystemExit(f"mask compare: FAIL: no layers read from the kit's map and layer properties in {tech}")
    return names, metal_numbers


def read(path, report):
    if not os.path.isfile(path):
        report.verdict(False, f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        report.verdict(False, f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def multiplicities(layout, top):
    """How often each cell stands in the flat layout under top."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


def flat_count(layout, counts, layer):
    if layer is None:
        return 0
    return sum(times * layout.cell(index).shapes(layer).size() for index, times in counts.items())


def layer_digest(layout, top, layer, held, placements):
    """Digest of a layer through the hierarchy: each cell's own shapes, and the
    placements of the cells whose subtree holds the layer."""
    cell_digest = {}
    for index in layout.each_cell_bottom_up():
        if not held[index] or index == top.cell_index():
            continue
        cell = layout.cell(index)
        shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
        children = sorted(f"{cell_digest[instance.cell_index]} {instance.cplx_trans} {instance.size()}"
                          for instance in cell.each_inst() if held[instance.cell_index])
        cell_digest[index] = hashlib.sha256("\n".join(shapes + children).encode()).hexdigest()
    shapes = sorted(str(shape) for shape in top.shapes(layer).each())
    children = sorted(f"{cell_digest[child]} {trans}" for child, trans in placements if held[child])
    return hashlib.sha256("\n".join(shapes + children).encode()).hexdigest()[:16]


def holds_layer(layout, layer):
    held = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        held[index] = not cell.shapes(layer).is_empty() or any(held[child] for child in cell.each_child_cell())
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--out", help="report file, beside the output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--via-change", help="file of 'LAYER CHANGE' lines from the splice")
    options = parser.parse_args()
    report = Report(options.out)
    began = time.time()

    names, metal_numbers = kit_layers()
    start, start_top = read(options.start, report)
    patched, patched_top = read(options.patched, report)
    if start_top.name != patched_top.name:
        report.verdict(False, f"top cells {start_top.name} and {patched_top.name} differ")
    if abs(start.dbu - patched.dbu) > 1e-12:
        report.verdict(False, f"database units {start.dbu} and {patched.dbu} differ")
    report.line(f"mask compare: {options.start} against {options.patched}, top cell {start_top.name}")

    # Layers of either layout
    keys = sorted({(info.layer, info.datatype) for layout in (start, patched) for info in layout.layer_infos()})
    start_layers = {key: start.find_layer(*key) for key in keys}
    patched_layers = {key: patched.find_layer(*key) for key in keys}
    start_counts = multiplicities(start, start_top)
    patched_counts = multiplicities(patched, patched_top)

    def label(key):
        return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"

    # Every datatype of a metal or via layer counts as metal, its pins, text and
    # fill too. All other layers are base layers, Cont among them, and must
    # come out of a metal-only change unchanged.
    def is_metal(key):
        return key[0] in metal_numbers

    # XOR of every layer in tiles
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = options.threads
    processor.tile_size(TILE_UM, TILE_UM)
    empty = db.Layout()
    empty.dbu = start.dbu
    empty_top = empty.create_cell(start_top.name)
    empty_layer = empty.layer(0, 0)
    results = {}
    for number, key in enumerate(keys):
        for prefix, layout, top, layers in (("a", start, start_top, start_layers), ("b", patched, patched_top, patched_layers)):
            if layers[key] is None:
                processor.input(f"{prefix}{number}", empty, empty_top.cell_index(), empty_layer)
            else:
                processor.input(f"{prefix}{number}", layout, top.cell_index(), layers[key])
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask compare")
    report.line(f"mask compare: {len(keys)} layers compared in {TILE_UM:.0f} um tiles on {options.threads} threads, {time.time() - began:.0f} s")
    report.line(f"base layers: {', '.join(label(key) for key in keys if not is_metal(key))}")

    # Differences
    report.line("")
    report.line(f"{'layer':<28} {'class':<6} {'start shapes':>13} {'patched shapes':>15} {'XOR area um2':>13} {'XOR shapes':>11}")
    base_differences = []
    metal_differences = []
    flat = {}
    for key in keys:
        flat[key] = (flat_count(start, start_counts, start_layers[key]), flat_count(patched, patched_counts, patched_layers[key]))
        difference = results[key].merged()
        area = difference.area() * start.dbu * start.dbu
        if difference.is_empty() and flat[key][0] == flat[key][1]:
            continue
        kind = "metal" if is_metal(key) else "base"
        report.line(f"{label(key):<28} {kind:<6} {flat[key][0]:>13} {flat[key][1]:>15} {area:>13.3f} {difference.count():>11}")
        (metal_differences if is_metal(key) else base_differences).append(label(key))
    if not base_differences and not metal_differences:
        report.line("(no layer differs)")

    # Cut shapes by via layer
    report.line("")
    via_faults = []
    expected = {}
    if options.via_change:
        try:
            for line in open(options.via_change):
                if line.strip():
                    layer_name, change = line.split()
                    expected[layer_name] = int(change)
        except (OSError, ValueError) as error:
            report.verdict(False, f"cannot read {options.via_change}: {error}")
    for number, layer_name in sorted(metal_numbers.items()):
        if not layer_name.startswith(("Via", "TopVia")):
            continue
        before, after = flat.get((number, 0), (0, 0))
        line = f"cuts {layer_name:<8} start {before:>8}  patched {after:>8}  change {after - before:+d}"
        if options.via_change:
            want = expected.pop(layer_name, 0)
            line += f"  (splice {want:+d})"
            if after - before != want:
                via_faults.append(f"{layer_name} changed by {after - before:+d}, the splice by {want:+d}")
        if before and not after:
            via_faults.append(f"{layer_name} has no cut in the patched GDS")
        report.line(line)
    for layer_name in expected:
        via_faults.append(f"the splice names {layer_name}, which is no via layer of the kit")

    # Digests of the patched metal and via layers
    report.line("")
    placements = []
    for instance in patched_top.each_inst():
        text = str(instance.cplx_trans)
        if instance.size() != 1:
            text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
        placements.append((instance.cell_index, text))
    for key in keys:
        if is_metal(key) and patched_layers[key] is not None:
            held = holds_layer(patched, patched_layers[key])
            digest = layer_digest(patched, patched_top, patched_layers[key], held, placements)
            report.line(f"digest {label(key):<28} {flat[key][1]:>9} shapes  {digest}")

    elapsed = time.time() - began
    report.line("")
    changed = ", ".join(metal_differences) if metal_differences else "none"
    if base_differences:
        report.verdict(False, f"base layers differ: {', '.join(base_differences)} (metal and via layers changed: {changed}; {elapsed:.0f} s)")
    if via_faults:
        report.verdict(False, f"{'; '.join(via_faults)} ({elapsed:.0f} s)")
    report.verdict(True, f"{len([key for key in keys if not is_metal(key)])} base layers equal; metal and via layers changed: {changed} ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
