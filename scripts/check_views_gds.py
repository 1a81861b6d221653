import re
import sys
from collections import Counter

import klayout.db as db

from check_lines import finish, listed, result

gds_file, netlist_file = sys.argv[1:3]
top_name = "evb"
supply_taps = 5
# GDS layer numbers of the kit, with pin shapes on datatype 2 and labels on datatype 25
layer_numbers = {"Metal3": 30, "Metal4": 50, "TopMetal1": 126}
pin_datatype = 2
label_datatype = 25

# ports of the netlist's top module, bit by bit
with open(netlist_file) as file:
    netlist = file.read()
module = re.search(rf"\bmodule\s+{top_name}\b(.*?)\bendmodule\b", netlist, re.S)
ports = set()
for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1) if module else "", re.M):
    for name in (word.strip() for word in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)

layout = db.Layout()
layout.read(gds_file)
top_cells = [cell.name for cell in layout.top_cells()]
result(top_cells == [top_name], f"{gds_file} has the one top cell {top_name} ({', '.join(top_cells)})")
top = layout.cell(top_name)
if top is None:
    print("check_views_gds: no top cell")
    sys.exit(1)


# edges and layers of the specification's pin table
def expected_layer(name):
    if name.startswith("link_"):
        return "TopMetal1"
    if name == "core_clk" or name.startswith("out_"):
        return "Metal4"
    return "Metal3"


labels = Counter()
off_layer = []
off_pin = []
for layer_name, number in layer_numbers.items():
    pins = db.Region(top.shapes(layout.layer(number, pin_datatype)))
    for shape in top.shapes(layout.layer(number, label_datatype)).each(db.Shapes.STexts):
        name = shape.text_string
        labels[name] += 1
        if name in ("VDD", "VSS"):
            if layer_name != "TopMetal1":
                off_layer.append(f"{name} on {layer_name}")
        elif expected_layer(name) != layer_name:
            off_layer.append(f"{name} on {layer_name}")
        position = shape.text_pos
        probe = db.Region(db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1))
        if (probe & pins).is_empty():
            off_pin.append(name)

signal_labels = {name: count for name, count in labels.items() if name not in ("VDD", "VSS")}
missing = ports - set(signal_labels)
extra = set(signal_labels) - ports
repeated = [name for name, count in signal_labels.items() if count > 1]
result(len(ports) > 0 and not missing, f"a label for each of the {len(ports)} ports of the netlist{listed(missing)}")
result(not extra, f"no label without a port{listed(extra)}")
result(not repeated, f"one label per port{listed(repeated)}")
result(labels["VDD"] == supply_taps and labels["VSS"] == supply_taps,
       f"VDD and VSS labelled on {labels['VDD']} and {labels['VSS']} pins, {supply_taps} each")
result(not off_layer, f"labels on the layer of their pins: links on TopMetal1, core_clk and beats on Metal4, "
       f"the rest on Metal3{listed(off_layer)}")
result(not off_pin, f"every label on a pin shape of its layer{listed(off_pin)}")

finish("check_views_gds")
