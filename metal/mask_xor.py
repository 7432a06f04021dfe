#!/usr/bin/env python3
"""Compare two layouts mask by mask: the merged shapes of each layer, drawn
and pin purposes together, by an exclusive or."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer names")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--boxes", help="file that gets the bounding box of each differing shape")
args = parser.parse_args()

# layer names of the kit; label purposes carry text alone and make no mask
names = {}
with open(args.tech) as tech:
    for mapping in re.findall(r"layer_map\((.*?)\)</layer-map>", tech.read()):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapping):
            names[(int(layer), int(datatype))] = name
if not names:
    raise SystemExit(f"{args.tech} maps no layers")


def mask_of(layer, datatype):
    name = names.get((layer, datatype))
    if name is None:
        return f"{layer}/{datatype}"
    if name.endswith(".LABEL"):
        return None
    return name.split(".")[0]


def masks(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path} has {len(tops)} top cells")
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        mask = mask_of(info.layer, info.datatype)
        if mask is None:
            continue
        region = db.Region(tops[0].begin_shapes_rec(index))
        regions.setdefault(mask, db.Region()).insert(region)
    for region in regions.values():
        region.merge()
    return layout.dbu, tops[0].name, regions


dbu_before, top_before, before = masks(args.before)
dbu_after, top_after, after = masks(args.after)
if dbu_before != dbu_after:
    raise SystemExit(f"the layouts have database units {dbu_before} and {dbu_after}")
if top_before != top_after:
    raise SystemExit(f"the layouts' top cells are {top_before} and {top_after}")


def order(mask):
    found = re.fullmatch(r"([MV])(\d+)", mask)
    if found:
        return (0, int(found.group(2)), found.group(1) == "M")
    return (1, 0, mask)


rows = []
boxes = []
for mask in sorted(set(before) | set(after), key=order):
    difference = before.get(mask, db.Region()) ^ after.get(mask, db.Region())
    difference.merge()
    area = difference.area() * dbu_before * dbu_before
    rows.append((mask, before.get(mask, db.Region()).count(), after.get(mask, db.Region()).count(),
                 difference.count(), area))
    for polygon in difference.each():
        box = polygon.bbox()
        boxes.append(f"{mask} {box.left * dbu_before:.3f} {box.bottom * dbu_before:.3f} "
                     f"{box.right * dbu_before:.3f} {box.top * dbu_before:.3f}")

changed = [row[0] for row in rows if row[3] > 0]
with open(args.output, "w") as report:
    report.write(f"mask data of {args.after} against {args.before}\n")
    report.write(f"{'mask':10} {'shapes before':>14} {'shapes after':>13} {'differing':>10} {'area um2':>10}\n")
    for mask, count_before, count_after, count, area in rows:
        report.write(f"{mask:10} {count_before:14} {count_after:13} {count:10} {area:10.4f}\n")
    report.write(f"masks changed: {len(changed)} ({' '.join(changed) or 'none'})\n")
if args.boxes:
    with open(args.boxes, "w") as listing:
        listing.write("\n".join(boxes) + ("\n" if boxes else ""))
print(open(args.output).read(), end="")
