#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed DEF before the change")
parser.add_argument("--final", required=True, help="routed DEF after the change")
parser.add_argument("--output", required=True)
parser.add_argument("--nets", help="file that gets, for each net whose shapes changed, the layers")
args = parser.parse_args()

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return tuple(tuple(interval) for interval in merged)


def routes(path):
    """Shapes of every regular net by layer: wires merged along their centre
    lines, so that a wire cut in two at a new junction counts as unchanged,
    vias by name and place on their cut layer and both metal layers, and
    patches by their rectangles."""
    raw = {}
    name = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                raw[name] = defaultdict(lambda: {"wires": defaultdict(list), "other": []})
            if name is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*?)\s*;?\s*$", line)
            if not match:
                continue
            layer, rest = match.groups()
            # a taper back to the default width marks a wire of a net with a
            # non-default rule; the rule is the net's, so the mark is dropped
            rest = re.sub(r"^TAPER\s+", "", rest)
            points = []
            for x, y, extension in re.findall(POINT, rest):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
                if extension:
                    raise SystemExit(f"{path}: an extension value is not read: {line.strip()}")
            tail = re.sub(POINT, "", rest).strip()
            via = re.fullmatch(r"(VIA(\d)(\d)\w*)", tail)
            if via:
                # a via draws its cut and a pad on the metal below and above
                for level in (f"V{via.group(2)}", f"M{via.group(2)}", f"M{via.group(3)}"):
                    raw[name][level]["other"].append((via.group(1), *points[0]))
                continue
            if tail.startswith("RECT"):
                x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", tail))
                x, y = points[0]
                raw[name][layer]["other"].append(("RECT", x + x1, y + y1, x + x2, y + y2))
                continue
            if tail or len(points) != 2:
                raise SystemExit(f"{path}: unread routing: {line.strip()}")
            (x1, y1), (x2, y2) = points
            if y1 == y2:
                raw[name][layer]["wires"][("H", y1)].append((min(x1, x2), max(x1, x2)))
            else:
                raw[name][layer]["wires"][("V", x1)].append((min(y1, y2), max(y1, y2)))
    if not raw:
        raise SystemExit(f"{path} has no routed nets")
    nets = {}
    for name, layers in raw.items():
        nets[name] = {}
        for layer, shapes in layers.items():
            wires = tuple(sorted((key, merge(intervals)) for key, intervals in shapes["wires"].items()))
            nets[name][layer] = (wires, tuple(sorted(set(shapes["other"]))))
    return nets


start = routes(args.start)
final = routes(args.final)
changed = defaultdict(set)
by_net = defaultdict(set)
empty = ((), ())
for name in set(start) | set(final):
    before = start.get(name, {})
    after = final.get(name, {})
    for layer in set(before) | set(after):
        if before.get(layer, empty) != after.get(layer, empty):
            changed[layer].add(name)
            by_net[name].add(layer)


def order(layer):
    return (int(layer[1:]), layer[0] == "M")


with open(args.output, "w") as report:
    report.write("layer  nets whose shapes changed\n")
    for layer in sorted(changed, key=order):
        report.write(f"{layer:6} {len(changed[layer])}\n")
    report.write(f"nets whose shapes changed: {len(by_net)}\n")
    held = [f"{kind}{index}" for index in range(1, 10) for kind in "VM"
            if f"{kind}{index}" not in changed and not (kind == "V" and index == 9)]
    report.write(f"unchanged: {' '.join(sorted(held, key=order))}\n")
if args.nets:
    with open(args.nets, "w") as listing:
        for name in sorted(by_net):
            listing.write(f"{name} {' '.join(sorted(by_net[name], key=order))}\n")
print(open(args.output).read(), end="")
