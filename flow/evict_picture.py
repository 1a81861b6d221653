import re

import klayout.db as db
import klayout.lay as lay

# routing layers by GDS number, drawing datatype
wiring = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
    "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126,
}
cell_layers = {"Activ": 1, "GatPoly": 5}

report = open(eco_report).read()
cells = re.findall(r"^  (spare_\S+) (sg13g2_\S+) at ([0-9.]+) ([0-9.]+)$", report, re.M)
if not cells:
    raise RuntimeError(f"no spare cell in {eco_report}")

after = db.Layout()
after.read(after_gds)
before = db.Layout()
before.read(before_gds)
top_after = after.top_cell()
top_before = before.top_cell()
dbu = after.dbu

# The wiring is compared within 300 um of the change's cells, which holds the registers that it taps, and the
# picture shows the changed wiring with a margin of 20 um.
xs = [float(x) for _, _, x, _ in cells]
ys = [float(y) for _, _, _, y in cells]
margin = 300.0
area = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
clip = db.Region(area.to_itype(dbu))

# picture: cell layers and wiring dimmed, new and removed wiring bright, used spare cells outlined
picture = db.Layout()
picture.dbu = dbu
top = picture.create_cell("change")
for name, number in list(cell_layers.items()) + list(wiring.items()):
    layer = after.find_layer(number, 0)
    if layer is None:
        continue
    shapes = db.Region(top_after.begin_shapes_rec_touching(layer, area.to_itype(dbu))) & clip
    top.shapes(picture.layer(number, 0)).insert(shapes)
    if name in wiring:
        old_layer = before.find_layer(number, 0)
        old = db.Region()
        if old_layer is not None:
            old = db.Region(top_before.begin_shapes_rec_touching(old_layer, area.to_itype(dbu))) & clip
        top.shapes(picture.layer(1000, 0)).insert(shapes ^ old)
outline = picture.layer(1001, 0)
# each cell by its master and the placement corner that its outline holds
wanted = {(master, db.Point(round(float(x) / dbu) + 100, round(float(y) / dbu) + 100)) for _, master, x, y in cells}
for instance in top_after.each_inst():
    for item in list(wanted):
        if instance.cell.name == item[0] and instance.bbox().contains(item[1]):
            top.shapes(outline).insert(instance.bbox())
            wanted.discard(item)
if wanted:
    raise RuntimeError(f"spare cells not found in {after_gds}: {sorted(master for master, _ in wanted)}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout_into = None
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "change"


def show(number, colour, dither, width=0, transparent=True):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = width
    props.transparent = transparent
    view.insert_layer(view.end_layers(), props)


for name, number in cell_layers.items():
    show(number, 0xdddddd, 2)
for name, number in wiring.items():
    show(number, 0xc8c8d8, 1)
show(1000, 0xd00000, 0, 2, False)
show(1001, 0x0060ff, 1, 3)
view.max_hier()


def save(box, width, path):
    view.zoom_box(box)
    view.save_image(path, width, int(width * box.height() / box.width()))


changed = db.Region(top.begin_shapes_rec(picture.layer(1000, 0)))
if changed.is_empty():
    raise RuntimeError(f"no wiring differs between {before_gds} and {after_gds}")
save(changed.bbox().to_dtype(dbu).enlarged(20.0, 20.0), 1600, picture_path)
register = cells[0]
x, y = float(register[2]), float(register[3])
save(db.DBox(x - 30.0, y - 20.0, x + 30.0, y + 20.0), 1200, zoom_path)
