#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prune = commands.add_parser("prune", help="take off the branches that served the pins a net lost")
prune.add_argument("--def", dest="def_file", required=True)
prune.add_argument("--lost", required=True, help="lines of net, cell and pin")
prune.add_argument("--lef", nargs="+", required=True)
prune.add_argument("--output", required=True)
prune.add_argument("--report", required=True)
split = commands.add_parser("split", help="part the touched nets by whether they have wire above a layer")
split.add_argument("--def", dest="def_file", required=True)
split.add_argument("--touched", required=True)
split.add_argument("--gained", required=True, help="lines of net, cell and pin")
split.add_argument("--top", required=True)
split.add_argument("--low", required=True, help="file that gets the nets without wire above the layer")
split.add_argument("--high", required=True, help="file that gets the nets with wire above it")
split.add_argument("--windows", required=True, help="file that gets the cells of the new pins of those nets")
splice = commands.add_parser("splice", help="put the touched nets' routes into the held design")
splice.add_argument("--held", required=True, help="DEF whose untouched nets keep their wires")
splice.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets")
splice.add_argument("--touched", required=True)
splice.add_argument("--output", required=True)
args = parser.parse_args()


def read_nets(lines):
    """Line ranges of each regular net in the NETS section."""
    nets = {}
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index + 1
            break
    if start is None:
        raise SystemExit("no NETS section")
    name = None
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            return nets, start, index
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            nets[name] = [index, index + 1]
        elif name is not None:
            nets[name][1] = index + 1
    raise SystemExit("NETS section has no end")


# pin shapes of the cells, in microns
def read_pins(paths):
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    pins.setdefault((macro, pin), []).append((layer, *map(float, words[1:5])))
                elif words[0] == "POLYGON" and pin:
                    raise SystemExit(f"{macro} {pin} has a polygon, which this script does not read")
    return pins, sizes


def read_components(lines):
    cells = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
    return cells


def pin_boxes(cell, pin, cells, pins, sizes, dbu):
    master, x, y, orient = cells[cell]
    width, height = (round(value * dbu) for value in sizes[master])
    boxes = []
    for layer, x1, y1, x2, y2 in pins[(master, pin)]:
        x1, y1, x2, y2 = (round(value * dbu) for value in (x1, y1, x2, y2))
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            raise SystemExit(f"{cell} has the orientation {orient}, which this script does not read")
        boxes.append((layer, box))
    return boxes


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def parse_route(text):
    """Elements of a net's route, one a line: segments, vias and patches."""
    elements = []
    for line in text:
        match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*?)\s*;?\s*$", line)
        if not match:
            continue
        layer, rest = match.groups()
        if re.search(r"\b(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL)\b", rest):
            raise SystemExit(f"unread routing: {line.strip()}")
        points = re.findall(POINT, rest)
        coordinates = []
        for px, py in points:
            x = coordinates[-1][0] if px == "*" else int(px)
            y = coordinates[-1][1] if py == "*" else int(py)
            coordinates.append((x, y))
        tail = re.sub(POINT, "", rest).strip()
        if len(coordinates) == 2 and tail == "":
            elements.append(("wire", layer, coordinates, line))
        elif len(coordinates) == 1 and re.fullmatch(r"VIA(\d)(\d)\w*", tail):
            low, high = re.fullmatch(r"VIA(\d)(\d)\w*", tail).groups()
            elements.append(("via", layer, coordinates, line, f"M{low}", f"M{high}"))
        elif len(coordinates) == 1 and tail.startswith("RECT"):
            elements.append(("patch", layer, coordinates, line))
        else:
            raise SystemExit(f"unread routing: {line.strip()}")
    return elements


def above(line, top):
    """Whether a routing line has metal or a cut above the layer top."""
    match = re.search(r"(?:ROUTED|NEW)\s+M(\d+)\s+(.*)", line)
    if not match:
        return False
    via = re.search(r"\bVIA(\d)(\d)", match.group(2))
    level = int(via.group(2)) if via else int(match.group(1))
    return level > top


def routing_start(text):
    return next((i for i, line in enumerate(text) if re.search(r"\+\s*ROUTED", line)), len(text))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def prune_net(name, text, kept_pins):
    """Removes wire that leads nowhere once the lost pins are gone.

    Wires are cut at every point where another element meets them, and then
    pieces and vias with an end that meets nothing and no kept pin go, until
    none is left. A cut wire keeps its pieces that still serve."""
    elements = parse_route(text)
    nodes = defaultdict(set)
    for index, element in enumerate(elements):
        if element[0] == "via":
            x, y = element[2][0]
            nodes[(element[4], x, y)].add(index)
            nodes[(element[5], x, y)].add(index)
        else:
            for x, y in element[2]:
                nodes[(element[1], x, y)].add(index)

    # pieces of each wire between the points that meet it
    pieces = []
    for index, element in enumerate(elements):
        if element[0] != "wire":
            continue
        (x1, y1), (x2, y2) = element[2]
        layer = element[1]
        cuts = {(x1, y1), (x2, y2)}
        for (node_layer, x, y) in list(nodes):
            if node_layer == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) \
                    and (x1 == x2 == x or y1 == y2 == y):
                cuts.add((x, y))
        ordered = sorted(cuts)
        for first, second in zip(ordered, ordered[1:]):
            pieces.append((index, layer, first, second))

    piece_nodes = defaultdict(set)
    for number, (index, layer, first, second) in enumerate(pieces):
        piece_nodes[(layer, *first)].add(("piece", number))
        piece_nodes[(layer, *second)].add(("piece", number))
    for index, element in enumerate(elements):
        if element[0] == "via":
            x, y = element[2][0]
            piece_nodes[(element[4], x, y)].add(("via", index))
            piece_nodes[(element[5], x, y)].add(("via", index))
        elif element[0] == "patch":
            x, y = element[2][0]
            piece_nodes[(element[1], x, y)].add(("patch", index))

    def ends(item):
        kind, number = item
        if kind == "piece":
            _, layer, first, second = pieces[number]
            return [(layer, *first), (layer, *second)]
        element = elements[number]
        x, y = element[2][0]
        if kind == "via":
            return [(element[4], x, y), (element[5], x, y)]
        return [(element[1], x, y)]

    def held(node, item):
        layer, x, y = node
        if any(other != item and other[0] != "patch" for other in piece_nodes[node]):
            return True
        return any(pin_layer == layer and inside((x, y), box) for pin_layer, box in kept_pins)

    removed = set()
    changed = True
    while changed:
        changed = False
        for node in list(piece_nodes):
            for item in list(piece_nodes[node]):
                if item in removed:
                    continue
                if item[0] == "patch":
                    free = not any(other[0] != "patch" for other in piece_nodes[node])
                else:
                    free = not all(held(end, item) for end in ends(item))
                if free:
                    removed.add(item)
                    for end in ends(item):
                        piece_nodes[end].discard(item)
                    changed = True

    # the route again, with whole wires kept as they were
    kept_lines = []
    taken = defaultdict(list)
    for number, piece in enumerate(pieces):
        if ("piece", number) in removed:
            taken[piece[0]].append(number)
    layers = set()
    for index, element in enumerate(elements):
        if element[0] == "wire":
            own = [number for number, piece in enumerate(pieces) if piece[0] == index]
            if not taken[index]:
                kept_lines.append(element)
                continue
            layers.add(element[1])
            runs = []
            for number in own:
                if ("piece", number) in removed:
                    continue
                _, layer, first, second = pieces[number]
                if runs and runs[-1][1] == first:
                    runs[-1][1] = second
                else:
                    runs.append([first, second])
            for first, second in runs:
                kept_lines.append(("wire", element[1], [first, second], None))
        elif (element[0], index) in removed:
            layers.add(element[1] if element[0] == "patch" else f"V{element[4][1:]}")
        else:
            kept_lines.append(element)
    return kept_lines, len(removed), layers


def write_route(name, header, kept):
    out = header[:]
    first = True
    for element in kept:
        if element[3] is not None:
            body = re.sub(r"^\s*\+?\s*(ROUTED|NEW)\s+", "", element[3].rstrip().rstrip(";").rstrip())
        else:
            (x1, y1), (x2, y2) = element[2]
            second = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
            body = f"{element[1]} ( {x1} {y1} ) {second}"
        out.append(("      + ROUTED " if first else "      NEW ") + body + "\n")
        first = False
    if out:
        out[-1] = out[-1].rstrip("\n") + " ;\n"
    return out


if args.command == "prune":
    with open(args.def_file) as source:
        lines = source.readlines()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:40])).group(1))
    pins, sizes = read_pins(args.lef)
    cells = read_components(lines)
    nets, start, end = read_nets(lines)
    lost = defaultdict(list)
    with open(args.lost) as source:
        for line in source:
            if line.strip():
                net, cell, pin = line.split()
                lost[net].append((cell, pin))

    replacements = {}
    report = ["net  lost pins  pieces taken off  layers whose shapes changed"]
    for net, gone in sorted(lost.items()):
        if net not in nets:
            raise SystemExit(f"net {net} is not in {args.def_file}")
        first, last = nets[net]
        text = lines[first:last]
        joined = "".join(text)
        header_end = next((i for i, line in enumerate(text) if re.search(r"\+\s*ROUTED", line)), len(text))
        header = text[:header_end]
        if header_end == len(text):
            report.append(f"{net}  {len(gone)}  0  (no wire)")
            continue
        if "( PIN " in joined:
            raise SystemExit(f"net {net} has a port, which this script does not prune")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(header))
        kept_pins = []
        for cell, pin in connections:
            if cell == "*" or re.fullmatch(r"-?\d+", cell):
                continue
            if (cell, pin) in gone:
                raise SystemExit(f"{net} still lists the lost pin {cell} {pin}")
            kept_pins.extend(pin_boxes(cell, pin, cells, pins, sizes, dbu))
        header[-1] = header[-1].rstrip().rstrip(";").rstrip() + "\n"
        kept, count, layers = prune_net(net, text[header_end:], kept_pins)
        replacements[net] = write_route(net, header, kept)
        report.append(f"{net}  {len(gone)}  {count}  {' '.join(sorted(layers)) or '-'}")

    out = []
    index = 0
    ranges = sorted((nets[net][0], nets[net][1], net) for net in replacements)
    for first, last, net in ranges:
        out.extend(lines[index:first])
        out.extend(replacements[net])
        index = last
    out.extend(lines[index:])
    with open(args.output, "w") as target:
        target.writelines(out)
    with open(args.report, "w") as target:
        target.write("\n".join(report) + "\n")
    print("\n".join(report))

elif args.command == "split":
    with open(args.def_file) as source:
        lines = source.readlines()
    nets, _, _ = read_nets(lines)
    top = int(args.top[1:])
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    high = [net for net in touched if net in nets
            and any(above(line, top) for line in lines[nets[net][0]:nets[net][1]])]
    low = [net for net in touched if net not in high]
    cells = set()
    for line in open(args.gained):
        if line.strip():
            net, cell, pin = line.split()
            if net in high:
                cells.add(cell)
    for path, names in ((args.low, low), (args.high, high), (args.windows, sorted(cells))):
        with open(path, "w") as target:
            target.write("".join(f"{name}\n" for name in names))
    print(f"{len(low)} touched nets lie on {args.top} and below, {len(high)} reach above")

else:
    with open(args.held) as source:
        held = source.readlines()
    with open(args.routed) as source:
        routed = source.readlines()
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    held_nets, held_start, held_end = read_nets(held)
    routed_nets, _, _ = read_nets(routed)
    # a net that the session held as special wiring has no entry there
    routed_nets = {net: routed_nets.get(net, (0, 0)) for net in touched}
    new = [net for net in touched if net not in held_nets]
    if new:
        raise SystemExit(f"the held DEF lacks touched nets: {new[:10]}")
    # a touched net takes its whole entry from the routing session, in which
    # its wire was loaded as it was and the new pins joined to it
    out = []
    index = 0
    drawn = 0
    for first, last, net in sorted((held_nets[net][0], held_nets[net][1], net) for net in touched):
        out.extend(held[index:first])
        begin, end = routed_nets[net]
        if end > begin:
            out.extend(routed[begin:end])
            drawn += 1
        else:
            out.extend(held[first:last])
        index = last
    out.extend(held[index:])
    with open(args.output, "w") as target:
        target.writelines(out)
    print(f"{drawn} of {len(touched)} touched nets taken from {args.routed}")
