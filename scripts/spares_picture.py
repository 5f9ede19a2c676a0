#!/usr/bin/env python3
"""Draw the spare clusters and clock groups of a placed DEF over its floorplan
as a PNG.

Every cluster and group is drawn as a box of at least 3 x 3 um around its
cells, so that it shows at the scale of the die. Given a metal-only change's record,
the clusters whose spares it uses are red, with the used cells marked in
yellow, and the others green. Macros are grey and every register is a faint
dot.
"""

import argparse
import glob
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import REGISTER, SPARE, SPARE_GROUP, CheckError, box, is_spare, read_def, read_lefs  # noqa: E402

CLUSTER_UM = 3.0
USED_UM = 0.7
DOT_UM = 0.5
RING_UM = 2.0
LABEL_UM = 3.2
LEGEND_UM = 3.0

# name: layer, fill, frame, dither pattern (0 solid, 1 hollow), frame width;
# the view draws them in this order, each over the ones before it
STYLES = {
    "die": ((1, 0), 0xffffff, 0x202020, 1, 2),
    "registers": ((2, 0), 0xc3c9d8, 0xc3c9d8, 0, 0),
    "macros": ((3, 0), 0xa0a0a0, 0x707070, 0, 1),
    "unused": ((4, 0), 0x2ca02c, 0x16601a, 0, 1),
    "used": ((5, 0), 0xe02020, 0x8c0000, 0, 1),
    "ring": ((7, 0), 0xffffff, 0xe02020, 1, 2),
    "cells": ((6, 0), 0xffd21f, 0xffd21f, 0, 1),
    "backing": ((9, 0), 0xffffff, 0xffffff, 0, 0),
    "text": ((10, 0), 0x000000, 0x000000, 0, 0),
}


def read_used(path):
    with open(path) as handle:
        used = {line.split()[1] for line in handle if line.startswith("spare ") and len(line.split()) > 1}
    if not used:
        raise CheckError(f"{path} names no spare in use")
    return used


def grown(bounds, size):
    left, bottom, right, top = bounds
    x = (left + right) / 2
    y = (bottom + top) / 2
    half_width = max(right - left, size) / 2
    half_height = max(top - bottom, size) / 2
    return kdb.DBox(x - half_width, y - half_height, x + half_width, y + half_height)


class Canvas:
    def __init__(self, dbu):
        self.layout = kdb.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("spares")
        self.shapes = {name: self.top.shapes(self.layout.layer(*style[0])) for name, style in STYLES.items()}
        self.font = kdb.TextGenerator.default_generator()

    def text(self, string, height):
        # the font's own polygons, so that text scales with the picture
        scale = height / (self.font.height() * self.font.dbu())
        return self.font.text(string, self.layout.dbu, scale)

    def put_text(self, region, x, y):
        self.shapes["text"].insert(region.moved(kdb.DVector(x, y).to_itype(self.layout.dbu)))


def place_label(canvas, region, outline, blocked, die):
    size = region.bbox().to_dtype(canvas.layout.dbu)
    width = size.width()
    height = size.height()
    gap = 1.2
    middle = outline.center().y - height / 2
    centre = outline.center().x - width / 2
    candidates = [(outline.right + gap, middle + shift) for shift in (0, height, -height)]
    candidates += [(outline.left - gap - width, middle + shift) for shift in (0, height, -height)]
    candidates += [(centre + shift, outline.top + gap) for shift in (0, width / 3, -width / 3)]
    candidates += [(centre + shift, outline.bottom - gap - height) for shift in (0, width / 3, -width / 3)]
    # a label with no free place goes right of its cluster, over what lies there
    for x, y in candidates + candidates[:1]:
        area = kdb.DBox(x, y, x + width, y + height).enlarged(0.5, 0.5)
        if die.contains(area.p1) and die.contains(area.p2) and not any(area.overlaps(b) for b in blocked):
            break
    canvas.shapes["backing"].insert(area)
    canvas.put_text(region, x, y)
    blocked.append(area)


def draw(design, masters, used, captions):
    dbu = design["dbu"]
    canvas = Canvas(1.0 / dbu)
    shapes = canvas.shapes
    die = kdb.DBox(*(value / dbu for value in design["die"]))
    shapes["die"].insert(die)

    # macros, registers and the spare clusters
    clusters = {}
    blocked = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters or masters[master]["size"] is None:
            raise CheckError(f"{name}: master {master} has no size in the LEFs")
        match = SPARE.match(name)
        group = SPARE_GROUP.match(name)
        if match or group:
            clusters.setdefault(match.group(1) if match else group.group(1) + group.group(2), []).append(name)
        elif masters[master]["class"].startswith("BLOCK"):
            macro = kdb.DBox(*box(design, masters, name))
            shapes["macros"].insert(macro)
            blocked.append(macro)
        elif REGISTER.match(master):
            centre = kdb.DBox(*box(design, masters, name)).center()
            shapes["registers"].insert(kdb.DBox(centre, centre).enlarged(DOT_UM / 2, DOT_UM / 2))
    if not clusters:
        raise CheckError("the DEF has no spare cell (no instance named spare_NN_*)")
    missing = sorted(used - set(design["components"]))
    if missing:
        raise CheckError(f"spares of the record missing from the DEF: {', '.join(missing)}")
    strays = sorted(name for name in used if not is_spare(name))
    if strays:
        raise CheckError(f"the record names cells that are no spare: {', '.join(strays)}")

    # a used cell keeps its place in the cluster, stretched with the
    # cluster to its drawn box
    outlines = {}
    taken = {}
    for number, names in sorted(clusters.items()):
        boxes = [box(design, masters, name) for name in names]
        bounds = kdb.DBox(min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes))
        outline = grown((bounds.left, bounds.bottom, bounds.right, bounds.top), CLUSTER_UM)
        outlines[number] = outline
        blocked.append(outline)
        taken[number] = sorted(name for name in names if name in used)
        shapes["used" if taken[number] else "unused"].insert(outline)
        if taken[number]:
            shapes["ring"].insert(outline.enlarged(RING_UM, RING_UM))
        x_scale = outline.width() / bounds.width()
        y_scale = outline.height() / bounds.height()
        for name in taken[number]:
            left, bottom, right, top = box(design, masters, name)
            mark = (outline.left + (left - bounds.left) * x_scale, outline.bottom + (bottom - bounds.bottom) * y_scale,
                    outline.left + (right - bounds.left) * x_scale, outline.bottom + (top - bounds.bottom) * y_scale)
            shapes["cells"].insert(grown(mark, USED_UM).enlarged(-0.05, -0.05))
    for number in sorted(outlines, key=lambda n: -outlines[n].center().y):
        if taken[number]:
            label = canvas.text(f"spare_{number}, {len(taken[number])} used", LABEL_UM)
            place_label(canvas, label, outlines[number].enlarged(RING_UM, RING_UM), blocked, die)

    # legend under the die
    counts = {"used": sum(1 for n in taken if taken[n]), "unused": sum(1 for n in taken if not taken[n])}
    entries = [("unused", f"unused spare cluster or group ({counts['unused']})"),
               ("used", f"cluster in use ({counts['used']})"),
               ("cells", f"used spare ({len(used)})"),
               ("macros", "macro"),
               ("registers", "register")]
    x = die.left
    y = die.bottom - 3.0 - LEGEND_UM
    for kind, words in entries:
        swatch = kdb.DBox(x, y, x + LEGEND_UM, y + LEGEND_UM)
        if kind == "registers":
            swatch = kdb.DBox(swatch.center(), swatch.center()).enlarged(DOT_UM, DOT_UM)
        shapes[kind].insert(swatch)
        region = canvas.text(words, LEGEND_UM * 0.8)
        canvas.put_text(region, x + LEGEND_UM + 1.2, y + LEGEND_UM * 0.1)
        x += LEGEND_UM + 1.2 + region.bbox().width() * canvas.layout.dbu + 6.0
    caption = canvas.text(", ".join(captions), LEGEND_UM * 0.8)
    canvas.put_text(caption, die.right - caption.bbox().width() * canvas.layout.dbu, y + LEGEND_UM * 0.1)
    return canvas, die, counts


def render(canvas, die, path, width, height):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.set_config("text-visible", "false")
    index = view.show_layout(canvas.layout, False)
    view.active_cellview().cell = canvas.top
    view.clear_layers()
    for name, (layer, fill, frame, dither, frame_width) in STYLES.items():
        node = klay.LayerProperties()
        node.source = f"{layer[0]}/{layer[1]}@{index + 1}"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(kdb.DBox(die.left - 3.0, die.bottom - 10.0, die.right + 3.0, die.top + 3.0))
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser(description="picture of the spare clusters on a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", help="a metal-only change's record, whose 'spare NAME' lines name the spares it uses")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--height", type=int, default=720)
    arguments = parser.parse_args()

    try:
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(arguments.platform, "lef", f"{m}.lef")
                 for m in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")]
        if len(lefs) < 3:
            raise CheckError(f"no cell LEF under {arguments.platform}")
        masters = read_lefs(lefs)
        design = read_def(arguments.def_file)
        used = read_used(arguments.record) if arguments.record else set()
        captions = [os.path.basename(path) for path in (arguments.def_file, arguments.record) if path]
        canvas, die, counts = draw(design, masters, used, captions)
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        render(canvas, die, arguments.out, arguments.width, arguments.height)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"spares picture failed: {error}", file=sys.stderr)
        return 1
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        print(f"spares picture failed: {arguments.out} was not written", file=sys.stderr)
        return 1
    print(f"{arguments.out}: {counts['unused'] + counts['used']} spare clusters, {counts['used']} of them with "
          f"{len(used)} used spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
