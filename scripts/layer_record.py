import argparse
import hashlib
import multiprocessing
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

# the routing metals and vias, which a change on the metal layers redraws in every datatype
ROUTING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                  "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

parser = argparse.ArgumentParser(description="one line per GDS layer of a layout's top cell, flattened and merged")
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--layer-names", required=True, help="layer properties (.lyp) that name the layers")
parser.add_argument("--top", default="evb")
parser.add_argument("--base", action="store_true", help="only the layers that the routing leaves alone")
parser.add_argument("--title", default="", help="first line of the record, as a comment")
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()

started = time.time()


def log(text):
    print(f"layer_record: {time.time() - started:6.1f} s  {text}", file=sys.stderr, flush=True)


# layer names by number
layer_names = {}
for entry in xml.etree.ElementTree.parse(arguments.layer_names).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source:
        number, datatype = source.split("@")[0].split("/")
        layer_names.setdefault((int(number), int(datatype)), name)
routing_numbers = {number for (number, _), name in layer_names.items() if name.split(".")[0] in ROUTING_LAYERS}
if len(routing_numbers) != len(ROUTING_LAYERS):
    sys.exit(f"layer_record: {arguments.layer_names} names {len(routing_numbers)} of the "
             f"{len(ROUTING_LAYERS)} routing layers")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"layer_record: no cell {arguments.top} in {arguments.gds}")
log(f"read {arguments.gds}, {top.child_instances()} instances in {arguments.top}")

layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if arguments.base and info.layer in routing_numbers:
        continue
    if top.bbox(index).empty():
        continue
    layers.append((info.layer, info.datatype, index))
layers.sort()


# Shapes are taken without their properties (the DEF's net names on the wires), so that touching wires of
# two nets merge as they do on the mask. Layers are flattened before the merge, because a deep region's merge
# can leave touching pieces of one polygon apart in different cells, and the count and digest would then
# follow the hierarchy and not the mask.
# A polygon is taken as klayout writes it, hull and holes normalized, so its text depends on its shape
# alone. The merge gives polygons in no defined order, so they are sorted by that text.
def record(job):
    number, datatype, index = job
    begun = time.time()
    polygons = db.Region(top.begin_shapes_rec(index))
    polygons.merge()
    texts = db.Texts(top.begin_shapes_rec(index))
    lines = polygons.to_s(polygons.count() + 1)[1:-1].split(");(") if not polygons.is_empty() else []
    lines.sort()
    labels = sorted(f"{text.string}@{text.x},{text.y}" for text in texts.each())
    digest = hashlib.sha256()
    for line in lines:
        digest.update(f"P {line}\n".encode())
    for label in labels:
        digest.update(f"T {label}\n".encode())
    log(f"{number}/{datatype}: {len(lines)} polygons, {len(labels)} texts in {time.time() - begun:.1f} s")
    return number, datatype, len(lines) + len(labels), digest.hexdigest()


# Workers are forked after the read, so each shares the parent's layout and reads no file of its own.
if arguments.threads > 1:
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = pool.map(record, layers, chunksize=1)
else:
    results = [record(job) for job in layers]

with open(arguments.output, "w") as output:
    if arguments.title:
        output.write(f"# {arguments.title}\n")
    output.write(f"# top {arguments.top}, {'base' if arguments.base else 'all'} layers, "
                 f"coordinates in units of {layout.dbu:g} um\n")
    for number, datatype, count, digest in results:
        name = layer_names.get((number, datatype), "-")
        output.write(f"{name:<22} {f'{number}/{datatype}':>7} {count:>8} {digest}\n")
log(f"{len(results)} layers written to {arguments.output}")
