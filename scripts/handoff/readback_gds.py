import sys

import klayout.db as db

gds, counts = sys.argv[1], sys.argv[2]
expected = {}
with open(counts) as file:
    for line in file:
        fields = line.split()
        if len(fields) >= 2:
            expected[fields[0]] = fields[1:]

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL: {gds}: {error}")
    sys.exit(1)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["nilgai_cse"]:
    print(f"FAIL: top cells {tops}, not nilgai_cse alone")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
width, height = (float(value) for value in expected["die_um"])
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    failures.append(f"top cell is {box.width():.3f} x {box.height():.3f} um, the die {width} x {height}")

# the fakerams have no layout in the kit; each must stand as an empty cell, a black box for the chip
macros = 0
for cell in layout.each_cell():
    if not cell.name.startswith("fakeram"):
        continue
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    placed = sum(1 for _ in cell.each_parent_inst())
    macros += placed
    print(f"{cell.name}: {placed} placed, {shapes} shapes, {cell.child_cells()} child cells")
    if shapes or cell.child_cells():
        failures.append(f"{cell.name} is not empty")
if macros != int(expected["macros"][0]):
    failures.append(f"{macros} SRAMs placed, the database has {expected['macros'][0]}")

print(f"top cell nilgai_cse, {box.width():.3f} x {box.height():.3f} um, {top.child_cells()} child cells")
for message in failures:
    print(f"FAIL: {message}")
if failures:
    sys.exit(1)
print(f"PASS: KLayout reads {gds}, with the SRAMs as empty cells")
