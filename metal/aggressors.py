#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["through", "table"])
parser.add_argument("--after", required=True, help="timing report of the changed layout")
parser.add_argument("--before", help="the same paths in the layout before the change")
parser.add_argument("--through", help="pins of each path, one path a line")
parser.add_argument("--spef-before")
parser.add_argument("--spef-after")
parser.add_argument("--def-before")
parser.add_argument("--def-after")
parser.add_argument("--touched", help="nets that the change touches")
parser.add_argument("--least-ff", type=float, default=0.001,
                    help="smallest added coupling, in fF, that the table lists")
parser.add_argument("--output")
parser.add_argument("--aggressors", help="file that gets the touched aggressor nets")
parser.add_argument("--victims", help="file that gets the launch clock, data and side input nets of the paths")
args = parser.parse_args()

NUMBER = r"-?\d+\.\d+"
KNOWN = [
    r"Startpoint: .*", r"Endpoint: .*", r"\(.*\)", r"Path Group: \S+", r"Path Type: max", r"",
    r"Cap\s+Slew\s+Delay\s+Time\s+Description", r"-+",
    rf"({NUMBER}\s+)+(clock \S+ \((rise|fall) edge\)|clock source latency|clock uncertainty|"
    r"clock reconvergence pessimism|library setup time|input external delay|data required time|"
    r"data arrival time|slack \((MET|VIOLATED)\))",
    rf"{NUMBER}\s+data (required|arrival) time",
    rf"{NUMBER}\s+slack \((MET|VIOLATED)\)",
]


def read_paths(path):
    """Each path of a full report with input pins, nets, loads and slews:
    its rows (section, pin, net, delay, arrival, load, slew) and its slack."""
    paths = []
    current = None
    section = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith("Startpoint:"):
                current = {"start": text.split()[1], "rows": [], "slack": None}
                paths.append(current)
                section = "launch clock"
                continue
            if current is None:
                if text:
                    raise SystemExit(f"{path}:{number}: unread line: {text}")
                continue
            pin = re.fullmatch(rf"((?:{NUMBER}\s+){{2,4}})([\^v])\s+(\S+)\s+\((.*)\)", text)
            if pin:
                values = [float(value) for value in pin.group(1).split()]
                name = pin.group(3)
                row = {"section": section, "pin": name, "net": None, "delay": values[-2],
                       "arrival": values[-1], "slew": values[-3],
                       "load": values[-4] if len(values) == 4 else None}
                current["rows"].append(row)
                if section == "launch clock" and name.startswith(current["start"] + "/"):
                    section = "data"
                continue
            net = re.fullmatch(r"(\S+) \(net\)", text)
            if net:
                if not current["rows"]:
                    raise SystemExit(f"{path}:{number}: a net before any pin")
                current["rows"][-1]["net"] = net.group(1)
                continue
            if text.endswith("data arrival time"):
                section = "capture clock"
            slack = re.fullmatch(rf"({NUMBER})\s+slack \((MET|VIOLATED)\)", text)
            if slack:
                current["slack"] = float(slack.group(1))
                current = None
                continue
            if not any(re.fullmatch(pattern, text) for pattern in KNOWN):
                raise SystemExit(f"{path}:{number}: unread line: {text}")
    for entry in paths:
        if entry["slack"] is None:
            raise SystemExit(f"{path}: the path from {entry['start']} has no slack")
        # an input pin's row follows its net's driver, and takes the net
        driver_net = None
        for row in entry["rows"]:
            if row["net"] is not None:
                driver_net = row["net"]
            elif row["load"] is None:
                row["net"] = driver_net
    return paths


def path_key(entry):
    return tuple(row["pin"] for row in entry["rows"] if row["section"] == "data")


after = read_paths(args.after)
if not after:
    raise SystemExit(f"{args.after} holds no path")

if args.step == "through":
    with open(args.through, "w") as listing:
        for entry in after:
            pins = [row["pin"] for row in entry["rows"] if row["section"] != "capture clock"]
            data = [row["pin"] for row in entry["rows"] if row["section"] == "data"]
            # from the launching clock pin, through every data pin
            listing.write(" ".join(pins[len(pins) - len(data) - 1:]) + "\n")
    raise SystemExit(0)

before = {path_key(entry): entry for entry in read_paths(args.before)}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, wanted):
    """Ground and coupling capacitance (fF) and pins of the wanted nets. A
    coupling capacitor joins a node of the net to a node of another net or to
    a pin of another net, which the pins of every net resolve."""
    names = {}
    nets = {}
    owner = {}
    raw = []
    current = None
    name = None
    part = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                word = line.split()
                name = names.get(word[1], word[1])
                current = None
                if name in wanted:
                    current = nets[name] = {"ground": 0.0, "coupling": defaultdict(float), "pins": set(), "id": word[1]}
                part = "*D_NET"
                continue
            if line.startswith("*"):
                match = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
                if match and part is None:
                    names[f"*{match.group(1)}"] = unescape(match.group(2))
                    continue
                tag = line.split()[0]
                if tag in ("*CONN", "*CAP", "*RES", "*END"):
                    part = tag
                    continue
                if part == "*CONN" and tag in ("*I", "*P"):
                    node = line.split()[1]
                    owner[node] = name
                    if current is not None:
                        instance, _, terminal = node.rpartition(":")
                        current["pins"].add(f"{names.get(instance, instance)}/{terminal}" if instance else node)
                continue
            if current is None or part != "*CAP":
                continue
            word = line.split()
            if len(word) == 3:
                current["ground"] += float(word[2]) * 1000
            elif len(word) == 4:
                raw.append((name, word[1], word[2], float(word[3]) * 1000))
            else:
                raise SystemExit(f"{path}: unread capacitance: {line.strip()}")

    def net_of(node):
        if node in owner:
            return owner[node]
        identifier = node.split(":")[0]
        if identifier not in names:
            raise SystemExit(f"{path}: coupling node {node} belongs to no net")
        return names[identifier]

    for name, first, second, value in raw:
        ends = [net_of(first), net_of(second)]
        if name not in ends:
            raise SystemExit(f"{path}: a coupling capacitor of {name} joins {ends[0]} and {ends[1]}")
        ends.remove(name)
        nets[name]["coupling"][ends[0]] += value
    return nets


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def read_wires(path, wanted):
    """Centre lines of the wanted nets' wires by layer, and the tracks."""
    wires = defaultdict(lambda: defaultdict(list))
    pitch = {}
    name = None
    inside = False
    with open(path) as source:
        for line in source:
            track = re.match(r"TRACKS ([XY]) \S+ DO \S+ STEP (\d+) LAYER (M\d)", line)
            if track and (track.group(1) == "Y") == (int(track.group(3)[1:]) % 2 == 0):
                pitch[track.group(3)] = int(track.group(2))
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
            if name not in wanted:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*?)\s*;?\s*$", line)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for x, y, _ in re.findall(POINT, rest):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            if len(points) != 2 or points[0] == points[1]:
                continue
            (x1, y1), (x2, y2) = points
            if y1 == y2:
                wires[name][layer].append(("H", y1, min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                wires[name][layer].append(("V", x1, min(y1, y2), max(y1, y2)))
    return wires, pitch


def read_connections(path, instances):
    """The nets on the pins of the given instances."""
    connections = defaultdict(dict)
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
                name = unescape(match.group(1))
            if "ROUTED" in line or line.lstrip().startswith("NEW"):
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                instance = unescape(instance)
                if instance in instances:
                    connections[instance][pin] = name
    return connections


def new_pieces(before_wires, after_wires):
    """Stretches of wire in the changed layout that the earlier one lacks."""
    pieces = []
    for line in after_wires:
        kind, offset, low, high = line
        covered = sorted((l, h) for k, o, l, h in before_wires if k == kind and o == offset and h > low and l < high)
        position = low
        for l, h in covered:
            if l > position:
                pieces.append((kind, offset, position, min(l, high)))
            position = max(position, h)
        if position < high:
            pieces.append((kind, offset, position, high))
    return pieces


def parallel_runs(victim, aggressor, pitch):
    """Length and spacing in tracks of each run where new aggressor wire lies
    beside the victim's wire on one layer, up to three tracks apart."""
    runs = []
    for kind, offset, low, high in aggressor:
        for v_kind, v_offset, v_low, v_high in victim:
            if v_kind != kind:
                continue
            tracks = abs(v_offset - offset) / pitch
            if tracks == 0 or tracks > 3:
                continue
            overlap = min(high, v_high) - max(low, v_low)
            if overlap > 0:
                runs.append((tracks, overlap))
    return runs


def crossings(victim, aggressor):
    """Places where new aggressor wire crosses the victim's wire."""
    count = 0
    for kind, offset, low, high in aggressor:
        for v_kind, v_offset, v_low, v_high in victim:
            if v_kind != kind and low <= v_offset <= high and v_low <= offset <= v_high:
                count += 1
    return count


# the rows of each path of the changed layout against the same path before
touched = set()
if args.touched:
    touched = {line.split()[0] for line in open(args.touched) if line.strip()}
path_nets = set()
pairs = []
for entry in after:
    earlier = before.get(path_key(entry))
    if earlier is None:
        raise SystemExit(f"{args.before} lacks the path from {entry['start']} to {entry['rows'][-1]['pin']}")
    old_rows = {(row["section"], row["pin"]): row for row in earlier["rows"]}
    for row in entry["rows"]:
        old = old_rows.get((row["section"], row["pin"]))
        if old is None:
            raise SystemExit(f"{args.before}: the path from {entry['start']} lacks {row['pin']}")
        row["change"] = row["delay"] - old["delay"]
        if row["net"]:
            path_nets.add(row["net"])
    pairs.append((entry, earlier))

# the other nets on the cells of the paths: a slower slew at a side input
# slows the output, since the timer keeps the worst slew at each pin
path_instances = {row["pin"].rpartition("/")[0] for entry, _ in pairs for row in entry["rows"]
                  if row["section"] == "data" and "/" in row["pin"]}
side_nets = {}
for instance, pins in read_connections(args.def_after, path_instances).items():
    for pin, net in pins.items():
        if net not in path_nets:
            side_nets.setdefault(net, f"{instance}/{pin}")
path_nets |= set(side_nets)

spef_before = read_spef(args.spef_before, path_nets)
spef_after = read_spef(args.spef_after, path_nets)
aggressor_names = set()
for net in path_nets:
    if net not in spef_after or net not in spef_before:
        raise SystemExit(f"{net} is missing from the parasitics")
    for other, value in spef_after[net]["coupling"].items():
        if value - spef_before[net]["coupling"].get(other, 0.0) >= args.least_ff:
            aggressor_names.add(other)
wires_before, pitch = read_wires(args.def_before, path_nets | aggressor_names | touched)
wires_after, _ = read_wires(args.def_after, path_nets | aggressor_names | touched)


def nearby(net, other):
    """New wire of another net beside the net on its layer, or across it on
    the layers above and below."""
    runs = []
    for layer in sorted(wires_after[other]):
        fresh = new_pieces(wires_before[other].get(layer, []), wires_after[other][layer])
        if not fresh:
            continue
        if layer in wires_after[net]:
            for tracks, length in parallel_runs(wires_after[net][layer], fresh, pitch[layer]):
                runs.append(f"{layer} {length / 1000:.2f} um at {tracks:g} tracks")
        for level in (int(layer[1:]) - 1, int(layer[1:]) + 1):
            count = crossings(wires_after[net].get(f"M{level}", []), fresh)
            if count:
                runs.append(f"{layer} across M{level} {count} times")
        # parallel wire two layers apart, which the extraction sees through
        # the gaps of the layer between
        for level in (int(layer[1:]) - 2, int(layer[1:]) + 2):
            length = 0
            for kind, offset, low, high in fresh:
                for v_kind, v_offset, v_low, v_high in wires_after[net].get(f"M{level}", []):
                    if v_kind == kind and abs(v_offset - offset) <= 500:
                        length += max(0, min(high, v_high) - max(low, v_low))
            if length >= 10:
                place = "under" if level > int(layer[1:]) else "over"
                runs.append(f"{layer} {length / 1000:.2f} um {place} M{level}")
    return runs


aggressors = set()


def changes(net):
    """Capacitance added to a net, its new pins, and the touched nets whose
    new wire couples to it or lies near it."""
    old, new = spef_before[net], spef_after[net]
    ground = new["ground"] - old["ground"]
    coupling = sum(new["coupling"].values()) - sum(old["coupling"].values())
    notes = [f"pin {name} added" for name in sorted(new["pins"] - old["pins"])]
    notes += [f"pin {name} removed" for name in sorted(old["pins"] - new["pins"])]
    for other in sorted(new["coupling"], key=lambda o: old["coupling"].get(o, 0.0) - new["coupling"][o]):
        added = new["coupling"][other] - old["coupling"].get(other, 0.0)
        if added < args.least_ff:
            continue
        runs = nearby(net, other)
        notes.append(f"{other} +{added:.4f} fF ({'; '.join(runs) if runs else 'no new wire beside it or across it'})")
        if other in touched:
            aggressors.add(other)
    # wire near the net that the extraction lumps into its ground capacitance
    if abs(ground) >= args.least_ff:
        listed = {note.split()[0] for note in notes}
        for other in sorted(touched - listed - {net}):
            runs = nearby(net, other)
            if runs:
                notes.append(f"{other} in ground ({'; '.join(runs)})")
    return ground, coupling, notes


def add_rows(section, net, middle, ground, coupling, notes):
    lines.append(f"  {section:14} {net:44} {middle:>8} {ground:+8.4f} {coupling:+8.4f}  "
                 + (notes[0] if notes else ""))
    for note in notes[1:]:
        lines.append(f"  {'':14} {'':44} {'':8} {'':8} {'':8}  {note}")


lines = []
for entry, earlier in pairs:
    data = [row for row in entry["rows"] if row["section"] == "data"]
    lines.append(f"path {entry['start']} -> {data[-1]['pin']}")
    lines.append(f"  slack {earlier['slack']:.4f} -> {entry['slack']:.4f} ps ({entry['slack'] - earlier['slack']:+.4f})")
    lines.append(f"  {'section':14} {'net':44} {'delay':>8} {'ground':>8} {'coupling':>8}  new pins, added coupling")
    seen = set()
    for row in entry["rows"]:
        net = row["net"]
        if not net or (row["section"], net) in seen:
            continue
        seen.add((row["section"], net))
        change = sum(r["change"] for r in entry["rows"] if r["net"] == net and r["section"] == row["section"])
        ground, coupling, notes = changes(net)
        if abs(change) >= 0.0005 or notes:
            add_rows(row["section"], net, f"{change:+.4f}", ground, coupling, notes)
    instances = {row["pin"].rpartition("/")[0] for row in data}
    for net, pin in sorted(side_nets.items(), key=lambda item: item[1]):
        if pin.rpartition("/")[0] not in instances:
            continue
        ground, coupling, notes = changes(net)
        if notes or abs(ground + coupling) >= args.least_ff:
            add_rows("side input", net, pin.rpartition("/")[2], ground, coupling, notes)
    lines.append("")

text = "\n".join(lines) + "\n"
if args.output:
    with open(args.output, "w") as output:
        output.write(text)
print(text, end="")
if args.aggressors:
    with open(args.aggressors, "w") as listing:
        listing.writelines(f"{name}\n" for name in sorted(aggressors))
if args.victims:
    with open(args.victims, "w") as listing:
        # coupling on a capture clock alone delays the capture, which these
        # paths gain by
        capture_only = {row["net"] for entry, _ in pairs for row in entry["rows"] if row["section"] == "capture clock"}
        capture_only -= {row["net"] for entry, _ in pairs for row in entry["rows"] if row["section"] != "capture clock"}
        listing.writelines(f"{name}\n" for name in sorted(path_nets - capture_only))
