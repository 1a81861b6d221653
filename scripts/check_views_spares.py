import csv
import re
import sys
from collections import defaultdict

import check_lines
from check_lines import finish, listed, result

list_file, def_file, placed_file, netlist_file, cell_lef, settings_file = sys.argv[1:7]
top_name = "evb"
columns = ["instance", "cell", "x_um", "y_um", "orientation", "group",
           "clock_leaf", "leaf_clock", "leaf_gate", "leaf_sinks", "leaf_distance_um",
           "ungated_leaf", "ungated_clock", "ungated_sinks", "ungated_distance_um", "used_by"]
# the router's orientations in DEF's names
def_orient = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def stop(text):
    result(False, text)
    print(f"check_views_spares: {check_lines.failures} checks failed")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(f"{path} can't be read ({error.strerror})")


def plain(name):
    return name.replace("\\", "").strip()


def setting(name):
    found = re.search(rf"^set {name} (\d+)\s*$", read(settings_file), re.M)
    if not found:
        stop(f"{settings_file} sets no {name}")
    return int(found.group(1))


tie_fanout = setting("spare_tie_fanout")
leaf_limit = setting("clock_cluster_size")

# pin directions and sizes of the cells
directions = defaultdict(dict)
sizes = {}
macro = pin = None
for line in read(cell_lef).splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE" and macro:
        sizes[macro] = (float(words[1]), float(words[3]))
    elif words[0] == "PIN" and macro:
        pin = words[1]
    elif words[0] == "DIRECTION" and pin:
        directions[macro][pin] = words[1]
    elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
        directions[macro].pop(pin, None)
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None

# components of the layout
text = read(def_file)
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    stop(f"{def_file} has no units or no components")
scale = int(units.group(1))
components = {}
unread = []
for statement in section.group(1).split(";"):
    if not statement.strip():
        continue
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    place = re.search(r"\+\s*(FIXED|PLACED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", statement)
    if not match or not place:
        unread.append(statement.strip()[:40])
        continue
    x = int(place.group(2)) / scale if place.group(2) else None
    y = int(place.group(3)) / scale if place.group(3) else None
    components[plain(match.group(1))] = (match.group(2), x, y, place.group(4), place.group(1))
del text
result(not unread, f"{def_file}: every component read{listed(unread)}")
spares = {name: item for name, item in components.items() if name.startswith("spare_")}
unfixed = [name for name, item in spares.items() if item[4] != "FIXED"]
result(spares and not unfixed, f"{def_file}: {len(spares)} spare cells, each fixed{listed(unfixed)}")


def centre(name):
    cell, x, y, orient, status = components[name]
    width, height = sizes.get(cell, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x + width / 2, y + height / 2


def group_of(name):
    found = re.match(r"spare_(g\d+)_", name)
    return found.group(1) if found else None


def same_place(first, second):
    return abs(first[0] - second[0]) < 0.005 and abs(first[1] - second[1]) < 0.005


# the hand-off list
rows = {}
bad_lines = []
reader = csv.reader(read(list_file).splitlines())
header = next(reader, None)
result(header == columns, f"{list_file}: columns {', '.join(columns)}")
for number, fields in enumerate(reader, 2):
    try:
        if len(fields) != len(columns) or fields[0] in rows:
            raise ValueError
        row = dict(zip(columns, fields))
        row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        rows[row["instance"]] = row
    except ValueError:
        bad_lines.append(f"line {number}")
result(rows and not bad_lines, f"{list_file}: {len(rows)} cells in {len({row['group'] for row in rows.values()})} "
       f"groups, every line read{listed(bad_lines)}")

# list against the layout
missing = spares.keys() - rows.keys()
extra = rows.keys() - spares.keys()
result(not missing, f"every spare cell of {def_file} is listed{', missing' + listed(missing) if missing else ''}")
result(not extra, f"every listed cell is a spare cell of {def_file}{', extra' + listed(extra) if extra else ''}")
common = sorted(rows.keys() & spares.keys())
resized = [f"{name} ({rows[name]['cell']}, {spares[name][0]})" for name in common
           if rows[name]["cell"] != spares[name][0]]
moved = [f"{name} ({rows[name]['x']:.2f} {rows[name]['y']:.2f}, {spares[name][1]:.2f} {spares[name][2]:.2f})"
         for name in common if not same_place((rows[name]["x"], rows[name]["y"]), spares[name][1:3])]
turned = [f"{name} ({rows[name]['orientation']}, {spares[name][3]})" for name in common
          if rows[name]["orientation"] != spares[name][3]]
grouped = [name for name, row in rows.items() if row["group"] != group_of(name)]
result(not resized, f"listed cells as in {def_file}{listed(resized)}")
result(not moved, f"listed locations as in {def_file}{listed(moved)}")
result(not turned, f"listed orientations as in {def_file}{listed(turned)}")
result(not grouped, f"each listed cell in the group of its name{listed(grouped)}")

# layout against the repair stage's placement
placed = {}
groups = set()
unread = []
for line in read(placed_file).splitlines():
    words = line.split()
    if not words or words[0] == "#":
        continue
    try:
        if words[0] == "group" and len(words) >= 5:
            groups.add(words[1])
            float(words[2]), float(words[3])
        elif words[0] == "cell" and len(words) == 6 and words[5] in def_orient:
            placed[words[1]] = (words[2], float(words[3]), float(words[4]), def_orient[words[5]])
        else:
            raise ValueError
    except ValueError:
        unread.append(line[:40])
result(placed and not unread, f"{placed_file}: {len(placed)} cells in {len(groups)} groups, every line "
       f"read{listed(unread)}")
removed = placed.keys() - spares.keys()
added = spares.keys() - placed.keys()
kept = sorted(placed.keys() & spares.keys())
changed = [f"{name} ({placed[name][0]}, {spares[name][0]})" for name in kept if placed[name][0] != spares[name][0]]
shifted = [f"{name} ({placed[name][1]:.2f} {placed[name][2]:.2f} {placed[name][3]}, {spares[name][1]:.2f} "
           f"{spares[name][2]:.2f} {spares[name][3]})" for name in kept
           if not same_place(placed[name][1:3], spares[name][1:3]) or placed[name][3] != spares[name][3]]
strays = [name for name in spares if group_of(name) not in groups]
result(not removed, f"every placed spare cell is still in {def_file}{listed(removed)}")
result(not added, f"no spare cell added after placement{listed(added)}")
result(not changed, f"spare cells keep their placed cell{listed(changed)}")
result(not shifted, f"spare cells keep their placed location and orientation{listed(shifted)}")
result(not strays, f"every spare cell in a placed group{listed(strays)}")

# connections in the netlist
text = read(netlist_file)
module = re.search(rf"\bmodule\s+{top_name}\b(.*?)\bendmodule\b", text, re.S)
if not module:
    stop(f"{netlist_file} has no module {top_name}")
instances = {}
loads = defaultdict(list)
drivers = defaultdict(list)
assigned = set()
for statement in re.split(r";\s*\n", module.group(1)):
    statement = statement.strip()
    if not statement or re.match(r"(input|output|inout|wire|module)\b", statement):
        continue
    if statement.startswith("assign"):
        assigned.update(plain(name) for name in re.findall(r"(\\\S+\s|[A-Za-z_][\w$]*)", statement[6:]))
        continue
    found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
    if not found:
        continue
    cell, name = found.group(1), plain(found.group(2))
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", found.group(3))}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if not net:
            continue
        direction = directions.get(cell, {}).get(pin)
        if direction == "OUTPUT":
            drivers[net].append(f"{name}/{pin}")
        elif direction == "INPUT":
            loads[net].append(f"{name}/{pin}")
del text

netlist_spares = {name for name in instances if name.startswith("spare_")}
unmatched = sorted((netlist_spares ^ spares.keys()) | {name for name in netlist_spares & spares.keys()
                                                       if instances[name][0] != spares[name][0]})
result(not unmatched, f"{netlist_file}: the spare cells of {def_file}{listed(unmatched)}")

# Spares that a change on the metal layers used are listed with the net that they drive, and every input is
# connected. The others stay tied and open.
used = {name: row["used_by"] for name, row in rows.items() if row["used_by"]}
wrong_use = []
for name, net in sorted(used.items()):
    cell, pins = instances.get(name, (None, {}))
    outputs = [pins.get(pin, "") for pin, direction in directions.get(cell, {}).items() if direction == "OUTPUT"]
    inputs = [pin for pin, direction in directions.get(cell, {}).items() if direction == "INPUT" and not pins.get(pin)]
    if outputs != [net] or inputs or "tielo" in (cell or ""):
        wrong_use.append(f"{name} (listed {net}, drives {', '.join(outputs) or 'nothing'}, open inputs "
                         f"{', '.join(inputs) or 'none'})")
result(not wrong_use, f"{len(used)} spare cells listed as used, each driving its listed net with every input "
       f"connected{listed(wrong_use)}")
untied = []
connected = []
tie_nets = set()
for name in sorted(netlist_spares - used.keys()):
    cell, pins = instances[name]
    if cell not in directions:
        untied.append(f"{name} ({cell} not in {cell_lef})")
        continue
    for pin, direction in directions[cell].items():
        net = pins.get(pin, "")
        if direction == "INPUT":
            if not re.fullmatch(rf"spare_{group_of(name)}_tie_\d+", net):
                untied.append(f"{name}/{pin} ({net or 'open'})")
            else:
                tie_nets.add(net)
        elif direction == "OUTPUT" and "tielo" in cell:
            tie = re.fullmatch(r"spare_(g\d+)_tielo_(\d+)", name)
            if not tie or net != f"spare_{tie.group(1)}_tie_{tie.group(2)}":
                connected.append(f"{name}/{pin} ({net or 'open'})")
        elif net:
            connected.append(f"{name}/{pin} ({net})")
result(netlist_spares and not untied, f"every unused spare input on a tie net of its group{listed(untied)}")
result(netlist_spares and not connected, f"every unused spare output open, each tie cell on its own tie "
       f"net{listed(connected)}")
faulty_ties = []
for net in sorted(tie_nets | {net for net in set(loads) | set(drivers) if net.startswith("spare_")}):
    group = re.match(r"spare_(g\d+)_tie_(\d+)$", net)
    owner = f"spare_{group.group(1)}_tielo_{group.group(2)}/L_LO" if group else None
    others = [load for load in loads[net] if group_of(load) != (group.group(1) if group else None)]
    if not group or drivers[net] != [owner] or others or len(loads[net]) > tie_fanout or net in assigned:
        faulty_ties.append(f"{net} ({len(drivers[net])} drivers, {len(loads[net])} loads, {len(others)} "
                           f"outside the group)")
result(tie_nets and not faulty_ties, f"{len(tie_nets)} tie nets, each driven by its tie cell alone with at most "
       f"{tie_fanout} loads of its group{listed(faulty_ties)}")

# clock leaves of the spare flip-flops
leaf_faults = []
flops = 0
for name, row in sorted(rows.items()):
    flop = "CLK" in directions.get(row["cell"], {})
    fields = [row[column] for column in columns[6:15]]
    if not flop:
        if any(fields):
            leaf_faults.append(f"{name} (leaf given for a {row['cell']})")
        continue
    flops += 1
    for kind, leaf, sinks, distance in (("leaf", row["clock_leaf"], row["leaf_sinks"], row["leaf_distance_um"]),
                                        ("ungated leaf", row["ungated_leaf"], row["ungated_sinks"],
                                         row["ungated_distance_um"])):
        if leaf not in components or leaf not in instances or name not in components:
            leaf_faults.append(f"{name} ({leaf or 'no leaf'} not in the layout)")
            continue
        output = [net for pin, net in instances[leaf][1].items()
                  if directions.get(instances[leaf][0], {}).get(pin) == "OUTPUT"]
        count = len(loads[output[0]]) if output else 0
        leaf_x, leaf_y = centre(leaf)
        spare_x, spare_y = centre(name)
        measured = abs(leaf_x - spare_x) + abs(leaf_y - spare_y)
        try:
            if str(count) != sinks or count >= leaf_limit or abs(float(distance) - measured) > 0.1:
                raise ValueError
        except ValueError:
            leaf_faults.append(f"{name} ({kind} {leaf}: {sinks} sinks, {count} in the netlist; {distance} um, "
                               f"{measured:.1f} in the layout)")
result(flops and not leaf_faults, f"{flops} spare flip-flops, each with leaves that drive fewer than {leaf_limit} "
       f"sinks at the listed distance{listed(leaf_faults)}")

finish("check_views_spares")
