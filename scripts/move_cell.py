import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="copy of a layout with one instance moved along its row")
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", default="evb")
parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the instance to move")
parser.add_argument("--step", type=float, default=0.48, help="move in um, one site by default")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
master = layout.cell(arguments.cell)
if top is None or master is None:
    sys.exit(f"move_cell: no cell {arguments.top} or {arguments.cell} in {arguments.gds}")

# the lowest, then leftmost instance of the master, so that the same one is taken on every run
instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
if not instances:
    sys.exit(f"move_cell: {arguments.top} places no {arguments.cell}")
instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
origin = instance.dtrans.disp
instance.transform(db.DTrans(arguments.step, 0))
layout.write(arguments.output)
print(f"move_cell: {arguments.cell} at ({origin.x:.3f}, {origin.y:.3f}) um moved by {arguments.step} um in x, "
      f"written to {arguments.output}")
